# Release checks: four-state run and gate-level smoke test

Both checks were run on the tree of commit 1d9303b (the base of this
branch) with Yosys 0.69, Icarus Verilog 13 and Verilator 5.046.

## Four-state run in Icarus

`tb/xcheck/run.sh VARIANT` converts the whole top level with Yosys and
simulates it in Icarus with the primitive models of `tb/primitives`:

```
yosys -p "read_slang --empty-blackboxes -G VARIANT=<n> --top tpc_top \
    $(yosys-config --datdir)/ecp5/cells_bb.v <rtl files>
  hierarchy -top tpc_top; proc; memory_collect; opt_clean
  write_verilog -noattr build/xcheck/v<n>/tpc_top_proc.v"
iverilog -g2012 -s tb_xcheck build/xcheck/v<n>/tpc_top_proc.v \
  $(yosys-config --datdir)/simlib.v tb/primitives/*.v tb/xcheck/tb_xcheck.sv
vvp -n build/xcheck/v<n>/xcheck.vvp
```

No technology mapping is done, so every register keeps the reset of the RTL
and nothing else: a register without a reset starts as X. The 173 memories
stay arrays. `write_verilog` leaves 19 bit-wise multiplexers as `$bwmux`
cells, which come from Yosys's own `simlib.v`.

The bench drives the 50 MHz oscillator, eight link clocks near 120 MHz with
their own offsets and the idle word 0x0BC on every pair, RXC at 125 MHz with
RX_CTL low, no trigger and MISO high. The SDRAM data bus and MDIO have weak
pull-ups. Every 1 ns from 5.8 us to 235.8 us it samples the SDRAM command,
address, DQM, CKE and clock pins, the RGMII transmit pins, busy, the four
front-end command lines, flash select and MOSI, PHY reset, PROGRAMN and the
LEDs. The SDRAM data pins and the flash clock (USRMCLK has no port) are
checked only while their output enables are low, and the enables always.
A sample that holds an X or Z fails the run. The window covers the SDRAM
controller's 200 us power-up wait, its precharge, eight refreshes and the
mode register write.

### When reset has ended

The Resets section of the specification gives the order of the releases but
no times, so the time comes from the reset controller
(`rtl/control/reset_controller.sv`):

| Step | Time |
|---|---|
| PLL lock (model: 16 input periods measured, then 3 us) | 3,330 ns |
| control released, three-stage synchronizer on the 50 MHz control clock | + 40 ns |
| startup count (64 control clocks) and the registered request | + 65 x 20 ns = 1,300 ns |
| domain synchronizers, three clocks of the slowest domain (75 MHz) | + 40 ns |
| last release, worst case | 4,710 ns |

The bench checks at 4,800 ns that every domain reset (control, sdram, core,
eth_tx, eth_rx and the eight links) has been released, fails otherwise, and
opens the window 1 us later. It saw the releases at 3,370 ns (control),
4,690 ns (eth_tx), 4,692 ns (eth_rx), 4,694 ns (last link), 4,700 ns (sdram)
and 4,703 ns (core).

### A start-up hazard of four-state simulation

The first run failed on eight of twelve output groups. The PLL model sets
LOCK low in an initial block at time zero, which the reset synchronizers'
`negedge arst_n` never sees, so the control reset went from X straight to
released and no control-domain register was ever reset. On the device the
global set/reset at wake-up clears every flip-flop, so this is not an RTL
fault. The bench now drives each PLL's LOCK unknown for 1 ps and then low
again, which gives the synchronizers the edge that wake-up gives them, and
initialises nothing else.

### Results

| Run | Icarus build | Simulation | Unknown output samples |
|---|---|---|---|
| physics, first run (no LOCK edge, 40 us window) | 251 s | 58 s | 8 of 12 groups, every sample |
| physics, LOCK edge, 230 us window | 265 s | 330 s | none |
| physics, reset of `control.run_enable` removed (`tb/xcheck/plant.sh 0`) | 237 s | 320 s | busy_out and led, every sample: fails as it must |
| calibration (`tb/xcheck/run.sh 1`, conversion 10 s) | 231 s | 305 s | none |
| physics again from the committed script (`tb/xcheck/run.sh 0`, conversion 12 s) | 127 s | 303 s | none |
| physics on the area-cut RTL at 2aaa329 (`tb/xcheck/run.sh physics`, conversion 11 s) | 256 s | 530 s | none |

The planted fault is made by `tb/xcheck/plant.sh`, which rewrites the
register's `always` block in a copy of the converted netlist without its
reset branch and expects the check to fail. `run_enable` holds its value
until the host writes it, so busy and the run LED stay unknown.

Lines from the physics run:

```
resets released (ns): control 3370.0 memory 4700.0 core 4703.3 tx 4690.0 rx 4692.0 links 4694.4
230000 samples, SDRAM data driven in 0, 13 SDRAM commands other than NOP
levels at the end: cke 1 cs_n 0 busy 1 fe_command 0000 phy_reset_n 0 flash_cs_n 1 programn 1 led 0101
RESULT PASS
```

What the run does not show:

- The SDRAM data pins were never driven, because no record is written
  without triggers. Their enable was checked on every sample.
- PHY reset is still asserted at the end (2^19 control clocks, 10.5 ms),
  so only its low level was checked.
- The flash controller and the reload are not built: MCLK stays tristated,
  select high and PROGRAMN high, all constants.
- No trigger, register access or Ethernet frame was sent, so registers that
  only a transfer loads were not exercised.

## Gate-level smoke test

`tb/gate/run.sh VARIANT CASE` builds the netlist with the Makefile's rule
(`flow/synth.sh`, Yosys `read_slang` and `synth_ecp5 -nowidelut` to JSON),
writes it as Verilog with `read_json` and `write_verilog -noattr`, and runs
the top-level testbench of `tb/top` on it in place of `rtl/`
(`TB_NETLIST`, a switch in `tb/top/build.sh` and `tb/top/run.sh` that leaves
the default build unchanged). The harness compares every record with the
model as it does for the RTL.

Cell models:

| Cell | Physics | Model |
|---|---|---|
| LUT4 | 49,928 | installed `ecp5/common_sim.vh` |
| TRELLIS_FF | 55,017 | installed `ecp5/common_sim.vh` |
| TRELLIS_DPR16X4 | 1,603 | installed `ecp5/common_sim.vh` |
| CCU2C | 10,462 | installed `ecp5/ccu2c_sim.vh` |
| DP16KD | 124 | `tb/gate/DP16KD.v` |
| MULT18X18D | 88 | `tb/gate/MULT18X18D.v` |
| `$_TBUF_` (SDRAM data, MDIO) | 33 | installed `simcells.v` |
| EHXPLLL, IDDRX1F, ODDRX1F, USRMCLK | 2, 61, 62, 1 | `tb/primitives` |

`cells_sim.v` itself cannot be used: its DP16KD is an empty black box, and
it has no MULT18X18D. The bench reads the two files that `cells_sim.v`
includes and two small models written for it under `tb/gate`. They follow
the port conventions of Yosys's ECP5 memory and multiplier mapping: address
bits by width, byte enables on AD[1:0] at 18 bits and on ADA[3:0] at 36
bits, and the 36-bit word as {DIB, DIA} written on port A and {DOB, DOA}
read on port B. The DP16KD model covers the 1, 2, 4, 9, 18 and 36-bit
widths, chip-select decode, the three write modes, the optional output
register and INITVAL. The images use 36-bit pseudo dual port memories (96 in
both), 18-bit (26 and 34), 9-bit (2 and 34) and, in calibration only, 2-bit
(16). The MULT18X18D model is the combinational product, signed or unsigned,
and stops the simulation if a netlist asks for any of its registers. All 88
multipliers in both images are unregistered and unsigned.

The physics run used the first DP16KD model (commit e986810), which stopped
on the calibration image's 2-bit memories. The model was then rewritten with
one generate loop for both ports and the narrow widths (commit 0d18c31). A
scratch Verilator bench drove the old and new models side by side at 9, 18
and 36 bits with random addresses, data, enables and writes on both ports
for 200,000 cycles and found no difference. With one branch of the old
model's 9-bit write inverted it reported 77,477. A second scratch bench
wrote 3,000 random 2-bit words and read all 8,192 back without error.

The flattened netlist renames or removes the internal signals that the bench
probes for the reset scenarios and the elastic FIFO peak, so under
`GATE_NETLIST` these probes are left out and the FIFO peaks print as 0.

### Results

The physics run was made step by step with the commands that
`tb/gate/run.sh` runs (`flow/synth.sh` into `build/gate/`, then
`TB_NETLIST=... tb/top/build.sh 0` and `TB_NETLIST=... TB_SKIP_BUILD=1
tb/top/run.sh basic_clusters clean`). The calibration run is
`tb/gate/run.sh 1 basic_clusters`. Its first attempt ran the Makefile's
synthesis rule (605 s) and the conversion, and was stopped in the Verilator
build when the 2-bit memories turned up. The second attempt found both up to
date and went on from the build. The script was also seen to fail on a
missing tool (`verilator` not in PATH), on a Verilator build error (the
distribution's older Verilator first in PATH) and on an unknown case, and
the physics script path was run as far as that build error, so its
synthesis rule and conversion ran too.

| Step | Physics | Calibration |
|---|---|---|
| synthesis (`flow/synth.sh`) | 604 s | 605 s |
| netlist to Verilog | 19 s, 95 MB | about 20 s, 99 MB |
| Verilator front end | 13.3 min, 5.4 GB | about 14 min |
| C++ (two units of 59 and 67 MB at -Os, two of 77 and 93 MB at -O1, -j 2) | 29 min | about 22 min |
| whole Verilator build | 2,533 s | 2,169 s |
| basic_clusters, clean (physics) and calibration scenarios | 529 us simulated in 157 s, pass | 1,495 us simulated in 610 s, pass |

The default RTL bench, built after the `GATE_NETLIST` switches went into
`tb_top.sv`, ran the same physics case for comparison:

| basic_clusters, clean | RTL | Netlist |
|---|---|---|
| Verilator build and model, wall | 55 s | 2,533 s |
| 529.0 us simulated, wall | 19.4 s | 156.7 s |
| records matched, links 0 and 1 | 16 and 16 | 16 and 16 |
| result | pass | pass |

The calibration scenario also reads back and checks the histograms of the
channels that the case uses, which is why it runs three times longer.

Lines from the two logs:

```
[529.046 us] link 0: 4 fragments expected, 4 received, 16 records matched
[529.046 us] link 1: 4 fragments expected, 4 received, 16 records matched
TOP.tb_top.memory: 140 commands, 30 refreshes, 0 timing errors
simulated 529.0 us in 156.7 s wall time, SDRAM violations 0
RESULT PASS

[154.408 us] identification 7c500101
[1494.844 us] link 0: 4 fragments expected, 4 received, 16 records matched
[1494.844 us] link 1: 4 fragments expected, 4 received, 16 records matched
TOP.tb_top.memory: 204 commands, 94 refreshes, 0 timing errors
simulated 1494.8 us in 610.3 s wall time, SDRAM violations 0
RESULT PASS
```

To see the gate-level run fail, the bench's planted Ethernet fault was run on
the same netlist (`tb/top/run.sh basic_clusters tx_glitch` with
`TB_NETLIST`). It failed as it must, in 226 s:

```
FAIL [716.040 us] Ethernet: at 238.936 us: TX_CTL dropped inside a frame after 92 of 310 bytes
RESULT FAIL (3 failures)
```

The record plants (`+plant_record=flip` and `remove`) need more than ten
records in link 0's first fragment, and basic_clusters has four, so the flip
run passed without planting anything. No fault was planted in the netlist
itself, because every change to it costs a build of 36 to 42 minutes.

What the gate-level run does not cover:

- One short case, in the clean scenario (physics) and the calibration
  scenario. The reset, loss and drift scenarios were not run on the
  netlist.
- The physics netlist was run with the first DP16KD model, not with the
  committed one (see above), and the script as a whole was not run for
  physics.
- The elastic FIFO peak is not measured (printed as 0).
- The netlist is simulated without delays, so it shows that synthesis kept
  the function, not that timing is met.
- The DP16KD and MULT18X18D models are written here, and a fault in them
  would show as a mismatch in the run, not separately.

## Both checks again at 958c9ce

We ran both checks again on the tree of 958c9ce with the same tool
versions, because the registered multipliers and block RAM outputs, the
registered core boundaries, the finder's space check and the shell timing
fixes all came after 1d9303b. The machine was shared with other jobs, and
our runs used at most four cores together, so the wall times are longer than
on an idle machine.

The gate-level runs took their netlists from a synthesis already made at
this commit (`GATE_JSON`, files written at 15:02 and 15:03 UTC, ten minutes
after the commit). No file under `rtl/` changed after 958c9ce. To tie the
netlists to the tree, both images were synthesized again here with the
Makefile's rule (`make BUILD=build build/synth/<image>/tpc_top.json`, 1.6 min
for the shell, then 6.5 min for physics and 7.3 min for calibration). Both
results are byte-identical to the netlists that were run:

| Image | SHA-256 of `tpc_top.json` | Shell digest |
|---|---|---|
| physics | fb16a37f24ac88ef... | c8f3c6428c4fa04f... |
| calibration | 6114251aeb56768f... | c8f3c6428c4fa04f... |

### Results

| Run | Command | Times | Result |
|---|---|---|---|
| four-state, physics | `tb/xcheck/run.sh physics` | conversion 14 s, Icarus build 153 s, simulation 347 s | pass, no unknown sample in the 12 output groups |
| four-state, calibration | `tb/xcheck/run.sh calibration` | conversion 14 s, Icarus build 181 s, simulation 376 s | pass, no unknown sample in the 12 output groups |
| planted missing reset of `control.run_enable` | `tb/xcheck/plant.sh physics` | Icarus build 153 s, simulation 395 s | the check fails on busy_out and led (230,000 unknown samples each), as it must |
| flash controller, four-state | `tb/control/run_flash.sh four-state` | 278 s | pass |
| gate-level, physics | `GATE_JSON=... tb/gate/run.sh physics basic_clusters` | Verilator build 2,018 s, 534.8 us simulated in 201.5 s | pass, 18 and 18 records matched |
| gate-level, calibration | `GATE_JSON=... tb/gate/run.sh calibration basic_clusters` | Verilator build 1,952 s, 1,538.3 us simulated in 685.6 s | pass, 18 and 18 records matched, histograms read back equal to the model |
| gate-level, planted Ethernet fault | `TB_NETLIST=... TB_SKIP_BUILD=1 tb/top/run.sh basic_clusters tx_glitch` | 215.7 s | fails with 3 failures, as it must |
| RTL, physics | `tb/top/run.sh basic_clusters clean` | 68 s with the build | pass |
| RTL, calibration | `tb/top/run.sh basic_clusters calibration` | 136 s with the build | pass |

The reset releases were the same in both images and the same as at 1d9303b
(control 3,370 ns, the last domain at 4,703 ns). The log of each netlist run
equals the log of the RTL run of the same image line for line, apart from
the wall time and the elastic FIFO peaks (59 and 60 of 1,024 in the RTL, not
probed in the netlist).

Cells of the two netlists:

| Cell | Physics | Calibration |
|---|---|---|
| LUT4 | 42,903 | 45,231 |
| TRELLIS_FF | 60,058 | 61,779 |
| CCU2C | 10,272 | 10,384 |
| TRELLIS_DPR16X4 | 975 | 1,007 |
| DP16KD | 159 | 207 |
| MULT18X18D | 81 | 81 |
| VHI and VLO | 27,277 and 80,449 | 27,766 and 85,685 |

At this commit the DP16KD and MULT18X18D models are those of
`tb/primitives`, which the RTL runs use too, and the multiplier model
carries its input, pipeline and output registers. The joined netlists hold
the core's constants as VHI and VLO cells, which `common_sim.vh` models.

Lines from the runs:

```
resets released (ns): control 3370.0 memory 4700.0 core 4703.3 tx 4690.0 rx 4692.0 links 4694.4
230000 samples, SDRAM data driven in 0, 13 SDRAM commands other than NOP
RESULT PASS
PASS: four-state check, variant 1

busy_out         230000 unknown samples
led              230000 unknown samples
RESULT FAIL (2 output groups unknown after reset)
PASS: the four-state check caught the missing reset of control.run_enable

[1538.291 us] link 0: 4 fragments expected, 4 received, 18 records matched
[1538.291 us] link 1: 4 fragments expected, 4 received, 18 records matched
simulated 1538.3 us in 685.6 s wall time, SDRAM violations 0
PASS: gate-level calibration basic_clusters
```

What these runs do not show:

- The four-state bench sends only idle words, with no trigger, register
  access or frame, so no sample reaches the readout core. The compare flags
  that the finder's time split keeps a stage ahead have no reset, and they
  are never read in this run, so it shows nothing about them either way.
  The same holds for every register that only a transfer loads.
- The missing reset was planted in the physics image only.
- The gate-level runs cover one short case, in the clean scenario (physics)
  and the calibration scenario, without delays. The reset, loss and drift
  scenarios were not run on the netlists, the elastic FIFO peak is not
  probed, and the Ethernet fault was planted in the physics netlist only.
- The full-length rate runs of `make release-checks` (`tb/top/rates.sh`)
  were not run at this commit, and the target was not run as a whole.

## Again on the transmit fixes and the depth-mapped physics core

dfd0b18 carries the RTL of 5797657 (two Ethernet files changed against
958c9ce), and from 7611727 the physics core is mapped with
`SYNTH_LUT_DEPTH=1`. Run on dfd0b18's tree, beside place-and-route runs:

| Check | Result |
|---|---|
| `tb/xcheck/run.sh physics` | PASS (simulation 182 s) |
| `tb/xcheck/run.sh calibration` | PASS (simulation 212 s) |
| `tb/xcheck/plant.sh physics` | PASS, the missing reset of `control.run_enable` caught |
| `GATE_JSON=<the depth-mapped physics netlist> tb/gate/run.sh physics basic_clusters` | PASS: Verilator build 1,113 s, 534.8 us simulated in 113.7 s, no SDRAM violation |
| `tb/gate/run.sh calibration basic_clusters` | PASS: Verilator build 1,253 s, 1,538.3 us simulated in 347.5 s, no SDRAM violation |

The depth-mapped physics netlist is the one the Makefile's rule now writes
(`flow/synth.sh` with `SYNTH_LUT_DEPTH=1` and `SYNTH_TOP=readout_core`,
joined by `flow/join.sh` to the shell); it was made by those commands
outside the Makefile, on the same tree. The limits listed above for
958c9ce hold for these runs too.

## Running both checks

```
tb/xcheck/run.sh physics              # about 8 min, one core
tb/xcheck/plant.sh physics            # after run.sh, must report the fault caught
tb/xcheck/run.sh calibration
tb/gate/run.sh physics basic_clusters       # about 1 h with synthesis, two cores
tb/gate/run.sh calibration basic_clusters   # about 1 h, two cores
GATE_JSON=build/synth/physics/tpc_top.json tb/gate/run.sh physics basic_clusters
```

`GATE_JSON` runs a netlist that is already synthesized instead of the
Makefile's synthesis rule.

Each exits non-zero on a failed check, a missing tool, file, case or
netlist, a build error or a time-out (conversion 20 min, Icarus run 1 h,
Verilator build 2 h, gate-level run `GATE_WALL_LIMIT_S`, 2 h by default).

## Four-state runs on the pipelined shell (7b3511f)

The shell and finder pipelining of round 10 changed the RTL of every
shell unit and of the finders, so the four-state runs and the gate-level
smoke test were made again on 7b3511f, the gate-level runs on the
netlists of `make synth` (physics mapped with `SYNTH_LUT_DEPTH=1`) while
the machine routed the last reference of the round.

| Run | Command | Times | Result |
|---|---|---|---|
| four-state, physics | `tb/xcheck/run.sh physics` | conversion 7 s, Icarus build 56 s, simulation 219 s | pass, no unknown sample in the 12 output groups |
| four-state, calibration | `tb/xcheck/run.sh calibration` | conversion 8 s, Icarus build 57 s, simulation 220 s | pass, no unknown sample in the 12 output groups |
| planted missing reset of `control.run_enable` | `tb/xcheck/plant.sh physics` | Icarus build 60 s, 298 s in all | the check fails on busy_out and led (230,000 unknown samples each), as it must |
| flash controller, four-state | `tb/control/run_flash.sh four-state` | 147 s | pass |
| gate-level, physics | `tb/gate/run.sh physics basic_clusters` | Verilator build 1,334 s, 535.8 us simulated in 120.7 s | pass, 18 and 18 records matched |
| gate-level, calibration | `tb/gate/run.sh calibration basic_clusters` | Verilator build 1,087 s, 1,538.4 us simulated in 312.6 s | pass, 18 and 18 records matched |

## Four-state and rate runs on the mended RTL (1b18ad4)

The mends of the finder's full stored list, the core reset's link handling
and the record sender's go-back changed the RTL of the finders, the link
receivers, the control unit, the FIFO cell and the Ethernet unit, so the
release checks were made again on 1b18ad4 (the RTL of every later commit of
this round), the gate-level runs on the netlists of `make synth`, while the
machine placed and routed the images of round 11 and ran `.ci/run`.

| Run | Command | Times | Result |
|---|---|---|---|
| four-state, physics | `tb/xcheck/run.sh physics` | conversion 14 s, Icarus build 357 s, simulation 426 s | pass, no unknown sample in the 12 output groups |
| four-state, calibration | `tb/xcheck/run.sh calibration` | conversion 21 s, Icarus build 748 s, simulation 731 s | pass, no unknown sample in the 12 output groups |
| planted missing reset of `control.run_enable` | `tb/xcheck/plant.sh physics` | Icarus build 620 s, simulation 732 s | the check fails on busy_out and led, as it must |
| flash controller, four-state | `tb/control/run_flash.sh four-state` | | pass |
| gate-level, physics | `tb/gate/run.sh physics basic_clusters` | Verilator build 3,820 s, 535.8 us simulated in 443.2 s | pass, 18 and 18 records matched |
| gate-level, calibration | `tb/gate/run.sh calibration basic_clusters` | see result | pass, 18 and 18 records matched (1,538.4 us simulated in 1,085.8 s, from a restarted build) |
| rates, `capacity_full` | `tb/top/rates.sh capacity_full` | | pass; 703.73 Mb/s while the links send, 904.56 Mb/s (100.00% of the line limit) after |
| rates, `gigabit_full` | `tb/top/rates.sh gigabit_full +rate_ethernet_with_links` | | pass; 904.56 Mb/s (100.00%) while the links send, no datagram resent |

The first gate-level calibration build was stopped by hand after 40 minutes
to free memory for the routers (47 GB in use); it was started again once
the load fell and reused the objects already compiled. The line coverage
run (`tb/top/coverage.sh`, 20 runs) failed once on the 600 s wall limit of
a run under that load, was stopped, and passed when run again at 96.0%.

## Physics gate-level run in the default mapping (d45461b)

The physics and golden cores moved from the depth mapping to the default
one, so the gate-level smoke test was run again on the physics netlist of
d45461b (`GATE_JSON` naming the netlist of `make synth` with that setting,
`tb/gate/run.sh physics basic_clusters`): 44,383 LUT4, 10,431 CCU2C, 983
TRELLIS_DPR16X4 and 60,838 flip-flops. The Verilator build took 2,413 s
beside nine place-and-route runs, the simulation 260 s, and the run
passed: on both links 4 fragments and 18 records matched the model, with
no SDRAM timing error (`PASS: gate-level physics basic_clusters`). The four-state runs
were not made again; they run on the RTL, which did not change.

## Release checks of the acknowledge mend, the finder area changes and the carry rewrite (1d7277c)

The RTL changed in the record sender, the buffer manager and the finder, and
the joined netlists now go through `flow/carry_ends.py`, so the checks were
run again on the tree of 1d7277c beside the place-and-route runs of round 13
of `runs/locked_shell_pnr.md`.

| Check | Command | Result |
|---|---|---|
| Four-state run, physics | `tb/xcheck/run.sh physics` | PASS (Icarus build 277 s, simulation 377 s) |
| Four-state run, calibration | `tb/xcheck/run.sh calibration` | PASS |
| Planted missing reset | `tb/xcheck/plant.sh physics` | caught (`control.run_enable`, `busy_out` and `led` unknown) |
| Flash controller four-state | `tb/control/run_flash.sh four-state` | PASS (18,797 selects, 5 programs, 4 erases, no protocol error) |
| Gate level, physics | `GATE_JSON=<make synth netlist> tb/gate/run.sh physics basic_clusters` | PASS, 18 records on each of two links (44,309 LUT4, 10,359 CCU2C, 975 DPR16X4, 58,344 FFs; Verilator build 1,885 s) |
| Gate level, calibration | `GATE_JSON=<make synth netlist> tb/gate/run.sh calibration basic_clusters` | PASS, 18 records on each of two links (46,534 LUT4, 10,471 CCU2C, 1,007 DPR16X4, 60,065 FFs; Verilator build 1,952 s, simulation 789 s) |
| Rates, `capacity_full` | `tb/top/rates.sh capacity_full` | PASS: every link at 60.0 M words/s with no word refused, no record missing, 904.56 Mb/s once the links stop, SDRAM busy 96.64% of its clocks at 3.092 Gb/s |
| Rates, `gigabit_full` | `tb/top/rates.sh gigabit_full +rate_ethernet_with_links` | PASS: 904.56 Mb/s of blocks (the line limit) while the links send, no record missing |

The gate-level runs are the first on netlists rewritten by
`flow/carry_ends.py`. `make coverage` gives 96.0% of the RTL's line points
(4,322 of 4,503), with the same five files below 90% as before;
`finder_fifo.sv` is at 79.5% (35 of 44) with its smaller sums FIFO.

## Release checks of the level cuts (f479c8a)

The level cuts changed the async FIFO, the link receiver, the decoder, the
finder, the SDRAM buffer and the Ethernet unit, and the shell now takes the
depth mapping (`runs/shell_levels.md`), so the checks were run again on a
clean clone of f479c8a beside the place-and-route runs of round 14 of
`runs/locked_shell_pnr.md`.

| Check | Command | Result |
|---|---|---|
| Four-state run, physics | `tb/xcheck/run.sh physics` | PASS (Icarus build 312 s, simulation 408 s) |
| Four-state run, calibration | `tb/xcheck/run.sh calibration` | PASS (Icarus build 228 s, simulation 390 s) |
| Planted missing reset | `tb/xcheck/plant.sh physics` | caught (`control.run_enable`, two output groups unknown) |
| Flash controller four-state | `tb/control/run_flash.sh four-state` | PASS (18,797 selects, 5 programs, 4 erases, no protocol error) |
| Gate level, physics | `GATE_JSON=<make synth netlist> tb/gate/run.sh physics basic_clusters` | PASS, 18 records on each of two links (44,245 LUT4, 11,040 CCU2C, 59,056 FFs; Verilator build 2,123 s, simulation 237 s) |
| Gate level, calibration | `GATE_JSON=<make synth netlist> tb/gate/run.sh calibration basic_clusters` | PASS, 18 records on each of two links (46,520 LUT4, 11,152 CCU2C, 1,008 DPR16X4, 60,777 FFs; Verilator build 2,094 s, simulation 891 s) |
| Rates, `capacity_full` | `tb/top/rates.sh capacity_full` | PASS: every link at 60.0 M words/s with no word refused, no record missing, 904.56 Mb/s once the links stop, SDRAM busy 96.64% of its clocks at 3.092 Gb/s |
| Rates, `gigabit_full` | `tb/top/rates.sh gigabit_full +rate_ethernet_with_links` | PASS: 904.56 Mb/s of blocks (the line limit) while the links send, no record missing |

`make coverage` gives 96.0% of the RTL's line points (4,358 of 4,541), with
the same five files below 90% as before; `finder_fifo.sv` is at 81.6% (40 of
49) with its registered unread-word flag.
