# Build, test and full-size runs of the readout FPGA.

BUILD ?= build
export TMPDIR ?= /tmp
VARIANTS := physics calibration
VARIANT_physics := 0
VARIANT_calibration := 1
SEEDS ?= 1 2 3 4
PRIMITIVES := $(sort $(wildcard tb/primitives/*.v))

PACKAGES := rtl/common/tpc_pkg.sv $(filter-out rtl/common/tpc_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
RTL := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*/*.sv)))
LPF := constraints/tpc_top.lpf

.PHONY: test lint refmodel model-tests flow-tests unit-tests top-tests mutants synth pack pnr coverage release release-checks model clean flash-image

# CI
test: lint refmodel model-tests flow-tests unit-tests top-tests pack mutants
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
	flow/test_crossing_paths.sh
	flow/test_hold_report.sh

unit-tests: refmodel
	tb/run_units.sh

# The unit and top-level runs share case folders, so they take turns.
top-tests: refmodel unit-tests
	tb/top/regress.sh ci

# The planted faults run on copies of the committed tree, after the unit runs.
mutants: refmodel unit-tests
	python3 flow/mutate.py run --jobs 4

# SYNTHESIS AND PACKING
synth: $(foreach v,$(VARIANTS),$(BUILD)/synth/$(v)/tpc_top.json)

$(BUILD)/synth/%/tpc_top.json: $(RTL) flow/synth.sh
	flow/synth.sh $(VARIANT_$*) $(BUILD)/synth/$* $(RTL)

pack: $(foreach v,$(VARIANTS),$(BUILD)/synth/$(v)/pack.ok)

$(BUILD)/synth/%/pack.ok: $(BUILD)/synth/%/tpc_top.json $(LPF)
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $< --lpf $(LPF) --pack-only \
	  --log $(BUILD)/synth/$*/pack.log --quiet
	python3 flow/pack_check.py $* $(BUILD)/synth/$*/pack.log
	touch $@

# FULL-SIZE RUNS (outside CI)
pnr: $(foreach v,$(VARIANTS),pnr-$(v))

pnr-%: $(BUILD)/synth/%/tpc_top.json $(LPF)
	flow/pnr.sh $* $(BUILD)/pnr/$* "$(SEEDS)" $< $(LPF)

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
# Icarus, with a planted missing reset that must be caught, and the top-level
# smoke test on the synthesized netlists.
release-checks:
	tb/control/run_flash.sh four-state
	tb/xcheck/run.sh physics
	tb/xcheck/plant.sh physics
	tb/xcheck/run.sh calibration
	tb/gate/run.sh physics basic_clusters
	tb/gate/run.sh calibration basic_clusters

# Every result that can be rebuilt from the committed files, in one target.
release: test model coverage pnr release-checks

# PROTOCOL MODELS (Murphi, outside CI)
model:
	models/run.sh $(BUILD)/murphi

clean:
	rm -rf $(BUILD)/*
