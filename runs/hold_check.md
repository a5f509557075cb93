# Hold analysis of nextpnr-ecp5 0.11.1

The routed images print no hold violation, and `flow/summarize.py` fails a
log that reports any. That absence only means something if nextpnr reports a
hold violation where one exists, so `flow/test_hold_report.sh` (in
`make flow-tests`) places and routes a 256-stage shift register
(`tests/cases/hold/`) twice on seed 3:

| Clock net | Hold violations printed |
|---|---|
| fabric routing (`--no-promote-globals`) | 3 |
| global network (default) | 0 |

With the clock on fabric routing the worst path reads:

```
ERROR: Hold/min time violation for clock 'posedge clk$TRELLIS_IO_IN':
Info:   clk-skew -0.55 -0.55 Net clk$TRELLIS_IO_IN (108,87) -> (108,87)
Info:   clk-to-q  0.38 -0.17 Source s_TRELLIS_FF_Q_111.Q
Info:    routing  0.36  0.19 Net s[110] (108,87) -> (108,87)
Info:       hold -0.27 -0.08 Source s_TRELLIS_FF_Q_112.M
```

So within one clock nextpnr does find and print a hold violation, and every
clock of the images is on the global network.

Between related clocks it does not. A second small design (not committed)
drove one register from `clk` and one from `clk` delayed through four LUTs.
nextpnr printed a hold violation of -9.29 ns for the path launched by the
late clock and captured by the early one, which has more hold margin than a
same-clock path, and printed nothing for the opposite path, where the late
capture clock is the real hold risk. This matches the sign error that
nextpnr's pull request "timing: Fix sign of related clock-to-clock delay"
describes, which version 0.11.1 predates. The images derive no clock through
fabric logic, so no image path falls in this case, but nextpnr's hold report
cannot be taken for the memory and capture clocks if it treats them as
related.
