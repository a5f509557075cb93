# Control unit, out of context

The control unit runs on the 50 MHz control clock, with small parts on the
core, memory, transmit, receive and link clocks (reset synchronizers, the
register crossing, the trigger FIFO read side). flow/ooc.sh applies one
frequency to every clock, so the unit is timed at 100 MHz, which is the 75 MHz
core plus a third and twice the control clock.

```
flow/ooc.sh control_unit 100 "1 2" build/control/ooc_control_unit \
  rtl/common/tpc_pkg.sv rtl/common/reset_sync.sv rtl/common/sync_bits.sv \
  rtl/common/async_fifo.sv rtl/control/control_unit.sv rtl/control/link_monitor.sv \
  rtl/control/register_crossing.sv rtl/control/reset_controller.sv \
  rtl/control/trigger_unit.sv
```

## Results

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| control_clk | 100 MHz (needs 67) | 136.04 MHz | 138.33 MHz |
| core_clk | 100 MHz | 267.74 MHz | 224.62 MHz |
| memory, tx, rx, link clocks | 100 MHz | above 600 MHz | above 600 MHz |

The worst control path runs from the latched bus address through the local
read multiplexer into the read-data register, 7.35 ns of a 20 ns period on
seed 1, 5.43 ns of it routing. The largest delays between clock nets are below 2.8 ns on
both seeds, against at least two destination cycles for every synchronized
crossing.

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
