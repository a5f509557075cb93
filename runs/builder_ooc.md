# Event builder and SDRAM buffer, out of context

Both units were placed and routed alone with the project script, two seeds side
by side, at a third above their clocks: the event builder at 100 MHz (core
75 MHz), the buffer at 133 MHz (SDRAM 100 MHz; its core and eth_tx sides are
timed at the same 133 MHz).

```
flow/ooc.sh event_builder 100 "1 2" build/builder/ooc_event_builder \
  rtl/common/tpc_pkg.sv rtl/common/sync_fifo.sv rtl/common/ram_sdp.sv \
  rtl/builder/builder_link.sv rtl/builder/event_builder.sv
flow/ooc.sh sdram_buffer 133 "1 2" build/sdram/ooc_sdram_buffer \
  rtl/common/reset_sync.sv rtl/common/sync_bits.sv rtl/common/async_fifo.sv \
  rtl/sdram/value_handshake.sv rtl/sdram/sdram_buffer.sv
```

The script runs `yosys read_slang; synth_ecp5 -nowidelut` and then
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static`.
Figures below are the routed `Max frequency` lines of `pnr_<seed>.log` and the
cell counts of `stat.txt`.

## Event builder

The first version missed badly. Its queue arbiter was combinational from the
FIFO fill through a rotating priority search into the link state, about twenty
levels, and it kept per-event results and "written" bits in LUTs (a 256-entry
table behind a 16-to-1 multiplexer, and a 32 x 8 flag array). We moved the
results and trigger stamps into one EBR whose entries are cleared when a
trigger opens the slot, let each link report itself done with an event through
its expected number, and registered the grant. Then the long paths were, in
turn, the per-link timeout compare, the fragment-start compare (24-bit offset
to the expected number) and the EBR clock-to-output (5 ns) into the link
multiplexer. Each is now registered: a timeout match is dropped if the
expected number may have moved, a start is taken one cycle after its compare,
and the block buffer word is registered in the link.

| Step | Fmax seed 1 / 2 (MHz) | LUT4 | CCU2C | FF | EBR | DPR16X4 | MULT18 |
|---|---|---|---|---|---|---|---|
| first version | 49.0 / 50.0 | 9,165 | 1,358 | 3,721 | 16 | 197 | 2 |
| results in EBR, registered grant | 54.9 / 50.7 | 7,498 | 1,009 | 3,333 | 17 | 69 | 0 |
| record written from the stream, timeout match registered | 73.9 / 79.0 | 6,713 | 1,001 | 2,957 | 17 | 83 | 0 |
| summary no longer waits on later entries | 78.2 / 79.3 | 6,556 | 1,001 | 2,981 | 17 | 83 | 0 |
| start compare registered | 84.3 / 86.9 | 6,555 | 1,001 | 3,013 | 17 | 83 | 0 |
| buffer word registered in the link | 81.4 / 83.8 | 6,571 | 1,003 | 3,309 | 17 | 83 | 0 |
| arbiter chooses, then takes the entry a cycle later | 93.6 / 103.4 | 6,570 | 1,003 | 3,321 | 17 | 83 | 0 |

The last run passes on seed 2 and misses on seed 1:

```
seed 1: ERROR: Max frequency for clock 'clk': 93.56 MHz (FAIL at 100.00 MHz)
seed 2: Info: Max frequency for clock 'clk': 103.35 MHz (PASS at 100.00 MHz)
```

The seed 1 path stays inside one link: a state register, the item-taking
decision (eight LUT levels with the exclusion, rejoin and timeout terms) and
the next-state logic of the same link, 10.7 ns with 6 ns of it routing. The
next step is to register the taking decision for records, which arrive every
third cycle anyway.

## SDRAM buffer

The first version chose its next burst in the same cycle as the ACTIVATE: the
block FIFO fill, the reserve subtraction, the burst length, the ring room
compare and the bank compare formed one path. The choice is now made from
state three cycles old, which is safe because bursts start at least eight
cycles apart, and room is asked for a whole burst of eight.

| Step | sdram_clk seed 1 / 2 (MHz) | core_clk | tx_clk | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|---|---|---|
| first version | 53.8 and 55.3 | 160 | 139 | 600 | 199 | 836 | 2 |
| burst chosen a cycle ahead | 80.9 and 84.6 | | | | | | |
| three-stage choice | 128.1 / 122.6 | | | | | | |
| room of a whole burst | 129.8 / 132.6 | 189 | 183 | 567 | 221 | 951 | 2 |
| reserve as two counts, acknowledge check registered | 120.2 and 123.4 | | | | | | |
| next addresses chosen with the burst | 126.1 / 129.1 | 179 | 192 | 578 | 231 | 1,047 | 2 |
| word range chosen with the burst, reads in flight as two counts | 127.4 / 134.6 | 178 / 170 | 170 / 148 | 570 | 243 | 1,064 | 2 |

Where the seed of a run was not kept, its two figures are given with "and".

```
seed 1: ERROR: Max frequency for clock 'sdram_clk': 127.39 MHz (FAIL at 133.00 MHz)
seed 2: Info: Max frequency for clock 'sdram_clk': 134.57 MHz (PASS at 133.00 MHz)
```

The seed 1 path is the read burst length (a 10-bit compare of the words left
in the request) feeding the next read address. We tried taking the next
addresses from the registered burst lengths instead; every SDRAM scenario then
failed with wrong block headers, because a burst that becomes possible when
data arrives starts before the derived addresses catch up. That change was
dropped, and the figures above are for the version without it.

The crossings report 1.2 to 1.5 ns between clocks in every run; they are
synchronizer first stages and Gray or held values, bounded by the cells in
`rtl/common`, and carry no timing exception.

## Rates

From `tb/builder/run.sh` and `tb/sdram/run.sh` (Verilator, behavioural SDRAM
model with timing checks):

| Measurement | Result |
|---|---|
| builder input, eight links offering records back to back | 2.57 records per core cycle until the block buffers fill |
| builder input, sustained | 0.34 records per core cycle (output bound, 1.02 words per cycle) |
| SDRAM writes, input faster than the SDRAM | 3.18 Gb/s (99% of 3.2 Gb/s) |
| SDRAM writes, core at 75 MHz | 2.40 Gb/s, reads 0.61 Gb/s alongside |
| SDRAM reads alone | 3.0 Gb/s |

The specification's capacity needs 2.24 Gb/s of writes during readout; the
controller sustains 3.18 Gb/s, and in the system the builder output (one word
per 75 MHz cycle, 2.40 Gb/s) is the limit.

## Not met or not checked

* The event builder misses 100 MHz on seed 1 (93.6 MHz) and meets it on
  seed 2 (103.4 MHz). It meets its 75 MHz clock on both.
* The buffer misses 133 MHz on seed 1 (127.4 MHz) and meets it on seed 2
  (134.6 MHz). It meets its 100 MHz clock on both.
* The builder uses 6,555 LUT4 and 1,001 CCU2C against the 2,500 LUTs of the
  resource estimate, and 17 EBRs against 16. The eight copies of the link
  state (event-number compare, counters, block registers) and the 8-to-1
  multiplexers for queue entries and buffer words dominate. This stays a known
  issue.
* No run of the full device was made with these units placed in their shell
  regions.
