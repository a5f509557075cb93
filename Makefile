# Build, test and full-size runs of the readout FPGA.

BUILD ?= build
export TMPDIR ?= /tmp
VARIANTS := physics calibration
VARIANT_physics := 0
VARIANT_calibration := 1
VARIANT_golden := 2
SEEDS ?= 1 2 3 4
PRIMITIVES := $(sort $(wildcard tb/primitives/*.v))

PACKAGES := rtl/common/tpc_pkg.sv $(filter-out rtl/common/tpc_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
RTL := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*/*.sv)))
LPF := constraints/tpc_top.lpf

.PHONY: pnr-golden-check test lint refmodel model-tests flow-tests unit-tests top-tests mutants synth synth-whole pack shell-tests \
  shell-variants shell-reference pnr coverage release release-checks model clean flash-image

# CI
# make -j4 starts the steps in this order, each once a slot is free, and takes
# up a step whose prerequisites are still being made in its next round. The
# short checks and the model come first, so that synthesis and the unit runs
# hold their slots from the start. The unit runs, the top-level runs and the
# planted faults each run up to JOBS parts side by side, in build folders of
# their own. Six parts a step, beside synthesis, keep the 15 cores of the CI
# machine busy. A top-level testbench build peaks at 1.2 GB and a run at
# 60 MB, so memory does not limit the count.
JOBS ?= 6
test: lint flow-tests shell-tests refmodel pack unit-tests top-tests mutants model-tests
	@echo "make test: all steps passed"

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY -Wno-ZERODLY \
	  -GVARIANT=0 --top-module tpc_top flow/lint.vlt $(PRIMITIVES) $(RTL)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY -Wno-ZERODLY \
	  -GVARIANT=1 --top-module tpc_top flow/lint.vlt $(PRIMITIVES) $(RTL)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY -Wno-ZERODLY \
	  -GVARIANT=2 --top-module tpc_top flow/lint.vlt $(PRIMITIVES) $(RTL)

refmodel:
	$(MAKE) -C model

model-tests: refmodel
	python3 model/tests/run_tests.py
	python3 scripts/pins/test_make_pins.py

# Checks of the flow's own scripts on constructed inputs
flow-tests:
	flow/test_cell_owners.sh
	flow/test_crossing_paths.sh
	flow/test_hold_report.sh
	flow/test_pick_reference.sh
	flow/test_carry_ends.sh
	flow/test_logic_levels.sh

unit-tests: refmodel
	JOBS=$(JOBS) tb/run_units.sh

top-tests: refmodel
	JOBS=$(JOBS) tb/top/regress.sh ci

# The planted faults run on copies of the committed tree.
mutants:
	python3 flow/mutate.py run --jobs $(JOBS)

# SYNTHESIS AND PACKING
# The shell (tpc_top with the readout core as a black box) is synthesized
# once, each image's core on its own, and the two are joined without further
# optimisation, so every image holds the same shell cells.
SPLIT := $(BUILD)/split
SHELL_NETLIST := $(SPLIT)/shell/shell.json
SHELL_FLOW := flow/shell_cells.py flow/shell_netlist.py

synth: $(foreach v,$(VARIANTS) golden,$(BUILD)/synth/$(v)/tpc_top.json)

# The shell takes the depth mapping of flow/lut_depth.ys: in the default
# mapping area recovery let its register inputs grow to the depth of its
# slowest path, up to seven LUT levels on the memory clock, and those paths
# set the shell clocks in the routed images.
$(SHELL_NETLIST): $(RTL) flow/synth_shell.sh flow/lut_depth.ys $(SHELL_FLOW)
	SHELL_LUT_DEPTH=1 flow/synth_shell.sh $(SPLIT)/shell $(RTL)
	python3 flow/logic_levels.py --list 3 --paths 0 $(SHELL_LEVELS) $@

# Every register input of the transmit, memory and link clocks within four
# LUT levels: in the routed images of 1d7277c each level cost 0.21 ns of
# logic and 0.8 to 1.8 ns of routing, and the paths that missed were five to
# seven levels deep.
SHELL_LEVELS := --budget tx_clk=4 --budget memory_clk=4 $(foreach n,0 1 2 3 4 5 6 7,--budget link_clk[$(n)]=4)

# Every core takes the default LUT mapping. The depth mapping of
# flow/lut_depth.ys (SYNTH_LUT_DEPTH=1) gave the physics core a better core
# clock in round 8 and no clear gain in round 9 (runs/locked_shell_pnr.md),
# and costs 1,915 logic cells: physics packs to 79,111 cells (95%) with it
# and 77,196 (92%) without, and at 95% router1 did not finish physics in
# more than four hours (round 12).
LUT_DEPTH_physics := 0
LUT_DEPTH_golden := 0
LUT_DEPTH_calibration := 0

# The mapping file changes only when the core's mapping does, so a core is
# synthesized again after a change of its setting.
.PRECIOUS: $(SPLIT)/core_%/readout_core.json $(SPLIT)/core_%/lut_depth
$(SPLIT)/core_%/lut_depth: FORCE
	@mkdir -p $(@D)
	@echo $(LUT_DEPTH_$*) | cmp -s - $@ || echo $(LUT_DEPTH_$*) > $@

FORCE:

$(SPLIT)/core_%/readout_core.json: $(RTL) flow/synth.sh flow/lut_depth.ys $(SPLIT)/core_%/lut_depth
	SYNTH_LUT_DEPTH=$(LUT_DEPTH_$*) SYNTH_TOP=readout_core flow/synth.sh $(VARIANT_$*) $(SPLIT)/core_$* $(RTL)

$(BUILD)/synth/%/tpc_top.json: $(SHELL_NETLIST) $(SPLIT)/core_%/readout_core.json flow/join.sh $(SHELL_FLOW)
	flow/join.sh $(SHELL_NETLIST) $(SPLIT)/core_$*/readout_core.json $(BUILD)/synth/$*

# Whole-image synthesis, kept for comparison with the joined images.
synth-whole: $(foreach v,$(VARIANTS),$(BUILD)/whole/$(v)/tpc_top.json)

$(BUILD)/whole/%/tpc_top.json: $(RTL) flow/synth.sh
	flow/synth.sh $(VARIANT_$*) $(BUILD)/whole/$* $(RTL)

pack: $(foreach v,$(VARIANTS),$(BUILD)/synth/$(v)/pack.ok)

$(BUILD)/synth/%/pack.ok: $(BUILD)/synth/%/tpc_top.json $(LPF)
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $< --lpf $(LPF) --pack-only \
	  --log $(BUILD)/synth/$*/pack.log --quiet
	python3 flow/pack_check.py $* $(BUILD)/synth/$*/pack.log
	touch $@

# The shell must not depend on the image: synthesized for the calibration
# variant it must equal the shell of every image.
shell-variants: $(SHELL_NETLIST)
	SHELL_LUT_DEPTH=1 SHELL_VARIANT=$(VARIANT_calibration) flow/synth_shell.sh $(SPLIT)/shell_calibration $(RTL)
	python3 flow/shell_netlist.py compare $(SHELL_NETLIST) $(SPLIT)/shell_calibration/shell.json

shell-tests:
	python3 flow/test_shell_check.py

# FULL-SIZE RUNS (outside CI)
# The reference runs place and route one image with the floorplan's
# block RAM and multiplier regions and no bound shell. Estimates after
# placement did not tell which seed's shell would meet its clocks, so the
# seeds are routed and flow/pick_reference.py takes the one that meets every
# shell clock with the most margin. flow/shell_placement.py turns it into
# the committed shell placement, which binds the shell of both images in
# make pnr.
SHELL_PLACEMENT := constraints/shell_placement.tsv
REFERENCE := $(BUILD)/reference
# The committed placement is seed 41 of 5797657, placed and routed with the
# physics core in its default mapping just before the depth mapping became
# the physics default, so this target, run on the same tree, places the
# same shell around a differently mapped core.
REFERENCE_SEEDS ?= 41 43 44 45 46 47

# Only the shell clocks count here, so plain router1 is enough and the rip-up
# pass is left out. A seed whose routing reached its limit has no report and
# is named and left out of the choice. Unseeded placements of the shell of
# 958c9ce all stalled in the static placer's strict legalisation, so by
# default the reference run is seeded from the committed shell placement
# (REFERENCE_FROM): flow/shell_lock.py binds the cells that still exist there
# and leaves the rest to the placer. REFERENCE_FROM= places without a seed.
REFERENCE_FROM ?= $(SHELL_PLACEMENT)
# The floorplan's regions are the same in every image, so any image can be
# the reference. REFERENCE_IMAGE=calibration places the shell around the
# fullest core.
REFERENCE_IMAGE ?= physics
shell-reference: $(BUILD)/synth/$(REFERENCE_IMAGE)/tpc_top.json $(LPF)
	-$(if $(REFERENCE_FROM),SHELL_LOCK_PARTIAL=1 PNR_SHELL_PLACEMENT=$(REFERENCE_FROM)) \
	  PNR_FLOORPLAN=1 PNR_RIPUP=0 flow/pnr.sh $(REFERENCE_IMAGE) $(REFERENCE) "$(REFERENCE_SEEDS)" $< $(LPF)
	routed=$$(for s in $(REFERENCE_SEEDS); do if [ -f $(REFERENCE)/report_$$s.json ]; then echo $$s; else echo "seed $$s has no routed report" >&2; fi; done) && \
	seed=$$(python3 flow/pick_reference.py $(REFERENCE) $$routed) && \
	python3 flow/shell_placement.py $(REFERENCE)/placed_$$seed.json $(SHELL_PLACEMENT) \
	  --run "$(REFERENCE_IMAGE) seed $$seed of $$(git describe --always --dirty), routed: every shell clock met$(if $(REFERENCE_FROM), (seeded from the shell placement before it))"

# With PNR_PLACE_ONLY=1 the placed images are compared instead of the routed.
CHECKED := $(if $(filter 1,$(PNR_PLACE_ONLY)),placed,routed)

pnr: $(foreach v,$(VARIANTS),pnr-$(v))
	python3 flow/shell_check.py --placement $(SHELL_PLACEMENT) \
	  $(BUILD)/pnr/physics/$(CHECKED)_$(firstword $(SEEDS)).json \
	  $(BUILD)/pnr/calibration/$(CHECKED)_$(firstword $(SEEDS)).json

# The golden image holds the same shell and is checked against physics.
pnr-golden-check: pnr-golden
	python3 flow/shell_check.py --placement $(SHELL_PLACEMENT) \
	  $(BUILD)/pnr/physics/$(CHECKED)_$(firstword $(SEEDS)).json \
	  $(BUILD)/pnr/golden/$(CHECKED)_$(firstword $(SEEDS)).json

pnr-%: $(BUILD)/synth/%/tpc_top.json $(LPF) $(SHELL_PLACEMENT)
	PNR_FLOORPLAN=1 PNR_SHELL_PLACEMENT=$(SHELL_PLACEMENT) flow/pnr.sh $* $(BUILD)/pnr/$* "$(SEEDS)" $< $(LPF)

$(SHELL_PLACEMENT):
	@echo "$@ is missing: make shell-reference writes it from the placed physics image"; exit 1

# The golden image is the physics build reporting variant 2, synthesized and
# routed on its own with make pnr-golden.
VARIANT_golden := 2
FLASH_SEED ?= 1
FLASH_CONFIGS ?= $(foreach image,golden physics calibration,$(BUILD)/pnr/$(image)/seed$(FLASH_SEED).config)

flash-image:
	flow/flash_image.sh $(FLASH_CONFIGS) $(BUILD)/flash

coverage: refmodel
	tb/top/coverage.sh

# Four-state runs of the flash controller testbench and of the top level in
# Icarus, with a planted missing reset that must be caught, the top-level
# smoke test on the synthesized netlists, and the full-length rate run of the
# top level (eight links, Ethernet and SDRAM).
release-checks:
	tb/control/run_flash.sh four-state
	tb/xcheck/run.sh physics
	tb/xcheck/plant.sh physics
	tb/xcheck/run.sh calibration
	tb/gate/run.sh physics basic_clusters
	tb/gate/run.sh calibration basic_clusters
	tb/top/rates.sh capacity_full
	tb/top/rates.sh gigabit_full +rate_ethernet_with_links

# Every result that can be rebuilt from the committed files, in one target.
# The flash image takes the first seed of each image.
release: FLASH_SEED = $(firstword $(SEEDS))
release: test model coverage pnr pnr-golden-check flash-image release-checks

# PROTOCOL MODELS (Murphi, outside CI)
model:
	models/run.sh $(BUILD)/murphi

clean:
	rm -rf $(BUILD)/*
