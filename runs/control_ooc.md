# Control unit, out of context

The control unit runs on the 50 MHz control clock, with small parts on the
core, memory, transmit, receive and link clocks (reset synchronizers, the
register crossing, the core side of the trigger handshake). flow/ooc.sh applies one
frequency to every clock, so the unit is timed at 100 MHz, which is the 75 MHz
core plus a third and twice the control clock.

```
flow/ooc.sh control_unit 100 "1 2" build/control/ooc_area2 \
  rtl/common/tpc_pkg.sv rtl/common/reset_sync.sv rtl/common/sync_bits.sv \
  rtl/common/pulse_sync.sv rtl/control/control_unit.sv rtl/control/link_monitor.sv \
  rtl/control/register_crossing.sv rtl/control/reset_controller.sv \
  rtl/control/trigger_unit.sv
```

The first version used `rtl/common/async_fifo.sv` in place of
`rtl/common/pulse_sync.sv` and wrote to `build/control/ooc_control_unit`.

## Results

After the second area pass (commit 5adecf2), against the first version:

| Clock | Target | First, seed 1 | First, seed 2 | Now, seed 1 | Now, seed 2 |
|---|---|---|---|---|---|
| control_clk | 100 MHz (needs 67) | 136.04 MHz | 138.33 MHz | 149.05 MHz | 142.67 MHz |
| core_clk | 100 MHz | 267.74 MHz | 224.62 MHz | 313.09 MHz | 300.66 MHz |
| memory, tx, rx, link clocks | 100 MHz | above 600 MHz | above 600 MHz | above 494 MHz | above 433 MHz |

The worst control paths now run from the latched bus address and write flag
into the link monitor and the read-data register:

```
Info:   clk-to-q  0.46  0.46 Source bus_write_..._TRELLIS_FF_Q_3.Q
Info:      setup  0.00  6.71 Source monitor.link[6].healthy_..._TRELLIS_FF_Q.CE
Info: 1.50 ns logic, 5.21 ns routing
```

The largest delay between clock nets is 2.44 ns (core to control, seed 2),
against at least two destination cycles for every synchronized crossing.
The trigger record data (event number and time stamp) leaves the unit from
control-domain registers and is sampled by the event builder in the core
domain. It is held for at least the 26 clocks of the trigger message after
the record pulse, and that path is not constrained.

## Size: cause and fix

The first run used 2,617 LUT4s, about 1,100 more than the estimate in the
requirements. A synthesis of each submodule alone put 1,112 LUT positions in
the link monitor, 320 carry cells of them: per link a 24-bit stable-time
counter with a 24-bit compare, a 7-bit quiet counter and a 7-bit reset
counter, all in control clocks. The monitor now shares one microsecond tick
across the links. The stable time counts down in microseconds from a 16-bit
register and needs no compare, and the quiet and reset counters count two
ticks each. A stopped clock is declared dead after one to two microseconds
instead of 1.28 us, still far inside the 10 us exclusion limit.

| Resource | Before | After | Estimate in the requirements |
|---|---|---|---|
| LUT4 (nextpnr total, carry cells twice) | 2,617 | 2,112 | 1,500 |
| Flip-flops | 1,460 | 1,315 | |
| Distributed RAM (TRELLIS_DPR16X4, trigger FIFO) | 14 | 14 | |
| control_clk, seed 1 and 2 | 131.75, 139.02 MHz | 136.04, 138.33 MHz | 67 MHz needed |

The rest of the excess is the register read multiplexer and the 32-bit
trigger counters and time stamp, which the register map asks for.

Not run: the full device. A first place-and-route of the whole top level with
every unit as it stood (physics image, seed 1) was stopped after packing,
because it needs 98,056 logic cells of the 83,640 on the device (117 %).

## Second area pass

Neither full image fit the device, so the unit was packed alone and cut
without changing a port, a register, an output or a rate. Logic cells are
TRELLIS_COMB, and a distributed RAM costs about seven of them:

```
yosys -p "read_slang --empty-blackboxes --top control_unit \
  $(yosys-config --datdir)/ecp5/cells_bb.v (the files above); \
  synth_ecp5 -nowidelut -top control_unit -json build/control/control_unit.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --pack-only \
  --json build/control/control_unit.json --log build/control/pack.log
```

| Resource, packed alone | Before (1d9303b) | After (5adecf2) |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 2,282 | 1,772 |
| Flip-flops | 1,315 | 1,236 |
| TRELLIS_DPR16X4 | 14 | 0 |
| DP16KD, MULT18X18D | 0, 0 | 0, 0 |

| Step | Logic cells | Cause of the saving |
|---|---|---|
| Trigger records cross as a pulse and an acknowledge (two `pulse_sync` cells) instead of through a 16 x 56 `async_fifo`, local decode on nine address bits | 2,282 to 2,100 | the FIFO's 14 distributed RAMs and Gray pointers |
| Link rejoin by a shared microsecond count and a per-link deadline instead of eight 16-bit down-counters, soft reset pulses timed by 7-bit LFSRs | 2,100 to 1,828 | one deadline adder for all links, an equality compare per link, no carry chain in the eleven pulse timers |
| Exclusion counts selected in the same case as the other local registers | 1,828 to 1,772 | one flat selection instead of a separate eight-way multiplexer ahead of it |

How each change keeps the behaviour:

- The record registers hold still for the 26-clock trigger message, far
  longer than the handshake round trip (about five control clocks), so the
  core samples them directly. trigger_valid still follows the record by four
  core clocks. A record still in flight counts as dead time, and the
  testbench checks at every trigger edge that it is never the only reason
  for a refusal. A new test sends eight triggers 28 clocks apart with no dead
  time and expects all of them in the core domain.
- The LFSR (x^7 + x^6 + 1, period 127) starts at the state that reaches the
  idle state after exactly 64 steps. The testbench now times every soft
  reset pulse, which must last exactly 64 clocks after its last start.
- The deadline is taken from the next cycle's count, so a tick in the
  unhealthy cycle does not count, as before. The new link monitor was run in
  lockstep with the previous one in a throwaway Icarus bench (three seeds of
  400,000 cycles with stopping clocks, lock losses, host resets, enable
  changes and stable times of 0 to 6 us). No output differed in any cycle.
  The bench is not kept in the repository.

Each new check was seen to fail on a planted fault: an acknowledge withheld
for even event numbers, a seed one step short (pulses of 63 clocks), and a
deadline taken from the current count (the lockstep bench differs within
1,000 cycles).

Not done: the exclusion counters (about 150 logic cells of increment and
saturation) and the three trigger counters with their clear (about 190)
stay as they were. By our estimate a shared incrementer with pending counts saves
about 50 once the read path adds the pending counts back, and a reset clear that
reuses the flip-flops' set/reset input would need a synchronous reset.

## Flash controller, MDIO master and buffer window

The control unit gained the flash controller with its 64 x 32 page buffer,
the MDIO master and a second register crossing, to the memory domain
(commit 8eec66e against 29f63cd). It was timed at 66 MHz, the 50 MHz
control clock plus a third, seed 1:

```
flow/ooc.sh control_unit 66 "1" build/control/ooc_new \
  rtl/common/tpc_pkg.sv rtl/common/reset_sync.sv rtl/common/reset_copy.sv \
  rtl/common/sync_bits.sv rtl/common/pulse_sync.sv rtl/common/ram_sdp.sv rtl/control/*.sv
```

| Resource or clock | 29f63cd | 8eec66e |
|---|---|---|
| LUT4 (Yosys) | 1,334 | 2,085 |
| CCU2C (Yosys) | 194 | 256 |
| LUT4 (nextpnr total, carry cells twice) | 1,722 | 2,597 |
| Flip-flops | 1,237 | 1,871 |
| DP16KD | 0 | 1 (page buffer) |
| control_clk | 153.21 MHz | 125.55 MHz |
| core_clk | 302.85 MHz | 284.90 MHz |

The worst control path now starts at the page buffer's block RAM, whose
output register is off (5.05 ns clock-to-output), and ends in the register
read multiplexer:

```
Info:   clk-to-q  5.05  5.05 Source flash.page.g_checked.mem.0.0.DOB7
Info: 5.67 ns logic, 2.30 ns routing
```

In the whole physics image (`make build/synth/physics/tpc_top.json`) the
same change adds 664 LUT4s (40,242 to 40,906), 518 flip-flops (58,073 to
58,591) and one DP16KD. The image has fewer new flip-flops than the unit
alone because the buffer crossing's memory side has no slave yet and is
partly removed.
