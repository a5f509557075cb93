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
| control_clk | 100 MHz (needs 67) | 131.75 MHz | 139.02 MHz |
| core_clk | 100 MHz | 252.65 MHz | 263.09 MHz |
| memory, tx, rx, link clocks | 100 MHz | above 600 MHz | above 600 MHz |

| Resource | Used | Estimate in the requirements |
|---|---|---|
| LUT4 (nextpnr total, carry cells twice) | 2,617 | 1,500 |
| Flip-flops | 1,460 | |
| Distributed RAM (TRELLIS_DPR16X4, trigger FIFO) | 14 | |
| EBR, multipliers | 0, 0 | 0, 0 |

The worst control path runs from the latched bus address through the local
read multiplexer into the read-data register, 7.6 ns of a 20 ns period with
1.08 ns of logic and the rest routing. The largest delays between clock nets
are below 2.7 ns on both seeds, against at least two destination cycles for
every synchronized crossing.

The unit uses about 1,100 LUTs more than the estimate. Most of it is counters:
eight 24-bit stable-time counters with their compares, eight 16-bit exclusion
counters, three 32-bit trigger counters and the 32-bit time stamp. A shared microsecond
tick would cut the stable-time counters to 16 bits if the space is needed.

Not run: the full device. A first place-and-route of the whole top level with
every unit as it stood (physics image, seed 1) was stopped after packing,
because it needs 98,056 logic cells of the 83,640 on the device (117 %).
