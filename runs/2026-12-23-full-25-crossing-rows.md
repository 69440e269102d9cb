# Crossing rows of run 25 against their own routed figures

The crossing check of commit `c6d1079` was run with `flow/report.py` over the
four routed designs of full-size run 25 (commit `82f93bf`, seeds 1, 11, 23
and 37). Run 25 was made without `--detailed-timing-report`, so its reports
hold no net timing. Reloading a routed design with `nextpnr-ecp5 --no-pack
--no-place --no-route --report r.json --detailed-timing-report` finishes in
about 95 s but runs no timing analysis, and its report has an empty
`detailed_net_timings`. The same reload with routing enabled stops on the
global clocks:

```
Info:     routing clock net $glbnet$system_clk using global 1
ERROR: cannot route global from X0/Y0/G_CLKO_TDCC0 to X0/Y0/G_ULPCLK1.
```

The net delays were therefore taken from the SDF that the first form writes
with `--sdf routed.sdf`. Its interconnect figures are the routed delays of
the reports. The routing steps of 1.157 ns and 0.487 ns on the RGMII receive
path of seed 1 read `(921:1039:1157)` and `(425:456:487)` in the SDF. On all
four seeds every cross-clock worst path of the report, recomputed by the
check from the SDF, equals the reported delay to the picosecond once the
clock arrival allowance is taken off.

The netlist of run 25 predates the crossing attributes of commit `383df9f`.
The table used for it was the committed one with the four attribute patterns
replaced by the names of the cells that carried the old RTL lines (66 and 129
of `reg_bridge.sv`, 111 of `dcfifo.sv`, 115 of `seed_loss.sv`) in that
netlist. That table was generated in the build folder and is not committed.

## Figures

All four seeds pass every line. The worst figure of each line in ns, with the
clock arrival allowance of 0.5 ns included, is listed below. Inputs are the
first-flop inputs that the line matches and paths the launching cells that
reach them from the line's source domain.

| Row | From | To | Inputs | Paths | Seed 1 | Seed 11 | Seed 23 | Seed 37 | Bound |
|---|---|---|---|---|---|---|---|---|---|
| 1 | hit_gear | engine | 207 | 111 | 1.68 | 1.94 | 1.68 | 1.89 | 10.00 |
| 1 | engine | hit_gear | 15 | 15 | 1.94 | 2.36 | 2.26 | 1.82 | 10.00 |
| 2 | hit_gear | engine | 55 | 6 | 2.08 | 1.79 | 2.07 | 2.00 | 10.00 |
| 3 | bunch_gear | engine | 270 | 135 | 1.62 | 1.62 | 1.62 | 1.84 | 10.00 |
| 3 | engine | bunch_gear | 7 | 3 | 2.06 | 1.71 | 2.06 | 2.16 | 10.00 |
| 4 | bunch_gear | engine | 104 | 52 | 1.64 | 2.28 | 1.62 | 2.03 | 10.00 |
| 4 | engine | bunch_gear | 3 | 3 | 2.10 | 2.41 | 1.65 | 2.78 | 10.00 |
| 5 | bunch_gear | engine | 4 | 4 | 1.70 | 1.64 | 1.61 | 1.63 | 10.00 |
| 6 | bunch_gear | engine | 4 | 2 | 1.82 | 2.10 | 1.88 | 1.92 | 5.00 |
| 7 | engine | bunch_gear | 147 | 75 | 1.72 | 1.62 | 1.66 | 1.96 | 10.00 |
| 7 | bunch_gear | engine | 3 | 3 | 1.80 | 1.62 | 1.61 | 1.95 | 10.00 |
| 8 | engine | system | 10 | 10 | 1.93 | 3.20 | 1.82 | 1.84 | 8.00 |
| 8 | system | engine | 10 | 10 | 2.08 | 2.33 | 1.89 | 2.11 | 8.00 |
| 9 | rgmii_rx | system | 12 | 12 | 2.33 | 1.63 | 1.83 | 1.76 | 8.00 |
| 9 | system | rgmii_rx | 12 | 12 | 2.83 | 2.12 | 1.77 | 1.89 | 8.00 |
| 10 | system | engine | 596 | 298 | 3.94 | 3.50 | 3.06 | 3.33 | 8.00 |
| 10 | engine | system | 2 | 1 | 2.29 | 2.27 | 2.02 | 1.89 | 8.00 |
| 11 | system | bunch_gear | 84 | 26 | 3.94 | 3.98 | 3.89 | 3.56 | 8.00 |
| 11 | bunch_gear | system | 2 | 1 | 1.61 | 1.41 | 1.66 | 2.11 | 8.00 |
| 12 | system | rgmii_rx | 98 | 49 | 2.91 | 3.20 | 2.98 | 3.12 | 8.00 |
| 12 | rgmii_rx | system | 2 | 1 | 2.08 | 1.56 | 1.62 | 1.54 | 8.00 |
| 13 | system | engine | 121 | 38 | 2.64 | 2.53 | 2.29 | 2.22 | 8.00 |
| 13 | engine | system | 127 | 21 | 2.74 | 2.52 | 2.78 | 2.14 | 8.00 |
| 14 | engine | system | 168 | 48 | 2.13 | 2.13 | 2.12 | 1.95 | 8.00 |
| 14 | bunch_gear | system | 168 | 40 | 2.17 | 1.86 | 2.15 | 2.41 | 8.00 |
| 14 | hit_gear | system | 168 | 60 | 1.85 | 1.87 | 1.91 | 2.03 | 8.00 |
| 14 | rgmii_rx | system | 168 | 20 | 1.67 | 2.12 | 1.63 | 1.78 | 8.00 |
| 15 | bunch_gear | system | 4 | 3 | 2.17 | 1.97 | 2.46 | 2.62 | 8.00 |
| 16 | engine | system | 11 | 5 | 2.22 | 2.76 | 2.36 | 2.08 | 8.00 |
| 17 | hit_gear | system | 6 | 3 | 2.11 | 2.13 | 2.08 | 2.13 | 8.00 |
| 18 | hit_gear | system | 5 | 3 | 1.93 | 1.75 | 2.14 | 1.90 | 8.00 |
| 18 | bunch_gear | system | 5 | 1 | 2.32 | 2.38 | 2.25 | 2.47 | 8.00 |
| 18 | rgmii_rx | system | 5 | 1 | 1.44 | 1.41 | 1.26 | 1.70 | 8.00 |
| 19 | engine | system | 6 | 1 | 2.50 | 1.89 | 2.55 | 1.89 | 8.00 |
| 19 | bunch_gear | system | 6 | 1 | 2.74 | 1.89 | 3.07 | 3.37 | 8.00 |
| 19 | hit_gear | system | 6 | 3 | 2.40 | 2.37 | 2.62 | 2.89 | 8.00 |
| 19 | rgmii_rx | system | 6 | 1 | 1.91 | 1.72 | 2.11 | 1.70 | 8.00 |
| 20 | async | system | 37 | 1 | 4.36 | 3.88 | 4.34 | 4.06 | none |
| 21 | async | system | 11 | 1 | 4.36 | 4.28 | 3.86 | 4.07 | none |
| 22 | system | async | 13 | 1 | 6.35 | 5.52 | 6.24 | 6.50 | none |
| 23 | system | async | 12 | 8 | 3.08 | 2.95 | 3.03 | 2.63 | 64.00 |
| 23 | system | bunch_gear | 22 | 5 | 3.62 | 3.97 | 3.98 | 3.62 | 64.00 |
| 23 | system | hit_gear | 30 | 6 | 2.70 | 2.52 | 3.27 | 2.52 | 64.00 |
| 24 | system | engine | 3 | 6 | 4.90 | 4.78 | 3.94 | 4.67 | none |
| 24 | system | bunch_gear | 3 | 9 | 3.74 | 3.51 | 3.97 | 4.08 | none |
| 24 | system | hit_gear | 9 | 36 | 4.05 | 4.34 | 4.35 | 3.56 | none |
| 24 | system | rgmii_rx | 3 | 6 | 3.08 | 3.85 | 3.42 | 3.56 | none |
| 24 | async | system | 2 | 2 | 2.37 | 2.69 | 2.66 | 2.93 | none |
| 24 | async | rgmii_rx | 3 | 3 | 5.93 | 5.86 | 5.80 | 5.90 | none |
| 25 | bunch_gear | engine | 3 | 3 | 3.68 | 3.94 | 3.53 | 5.43 | none |
| 26 | engine | bunch_gear | 17 | 3 | 4.90 | 5.72 | 5.00 | 5.53 | none |
| 27 | system | engine | 3 | 2 | 2.38 | 2.29 | 1.92 | 1.71 | none |
| 28 | engine | hit_gear | 24 | 6 | 4.66 | 4.71 | 4.40 | 4.82 | 8.00 |
| 28 | hit_gear | engine | 6 | 6 | 2.59 | 1.90 | 2.66 | 2.10 | 8.00 |
| 28 | bunch_gear | engine | 1 | 1 | 3.21 | 3.24 | 2.95 | 4.42 | 8.00 |
| 28 | engine | bunch_gear | 1 | 1 | 4.88 | 5.27 | 4.97 | 5.03 | 8.00 |
| 28 | engine | system | 4 | 6 | 5.36 | 5.17 | 5.05 | 4.45 | 8.00 |
| 28 | system | engine | 15 | 4 | 3.43 | 3.98 | 3.58 | 3.98 | 8.00 |
| 28 | bunch_gear | system | 2 | 2 | 2.10 | 2.11 | 2.30 | 2.58 | 8.00 |
| 28 | rgmii_rx | system | 2 | 2 | 3.11 | 2.36 | 1.92 | 1.87 | 8.00 |
| 28 | system | rgmii_rx | 25 | 2 | 3.23 | 3.31 | 3.77 | 4.32 | 8.00 |
| 28 | engine | hit_gear | 3 | 3 | 4.70 | 5.13 | 4.67 | 5.37 | 8.00 |
| 28 | engine | bunch_gear | 2 | 2 | 6.81 | 6.43 | 5.97 | 6.11 | 8.00 |
| 28 | bunch_gear | engine | 2 | 1 | 4.39 | 4.70 | 4.24 | 5.83 | 8.00 |
| 28 | system | engine | 2 | 1 | 2.35 | 3.28 | 2.65 | 2.69 | 8.00 |
| 28 | system | rgmii_rx | 1 | 1 | 3.88 | 4.09 | 3.80 | 3.75 | 8.00 |
| 29 | system | hit_gear | 12 | 12 | 5.10 | 5.36 | 5.14 | 5.52 | none |
| 29 | system | rgmii_rx | 4 | 4 | 4.28 | 4.49 | 4.27 | 4.75 | none |
| 30 | async | system | 1 | 1 | 3.06 | 2.87 | 2.95 | 3.40 | none |
| 31 | system | rgmii_tx | 3 | 1 | 3.57 | 3.10 | 3.19 | 3.53 | 8.00 |
| 32 | bunch_gear | engine | 8 | 8 | 2.05 | 1.84 | 1.76 | 1.73 | 10.00 |
| 33 | bunch_gear | engine | 10 | 5 | 3.68 | 3.94 | 3.53 | 5.43 | none |

The rows closest to their bounds are the reset paths of row 28, all into
the registered write ready of a FIFO or its reset synchronizers.

| Line | Worst | Seed | Bound | Margin |
|---|---|---|---|---|
| 28, engine to bunch gearing, accept FIFO write ready | 6.81 | 1 | 8 | 15% |
| 28, bunch gearing to engine, candidate FIFO write ready | 5.83 | 37 | 8 | 27% |
| 28, engine to hit gearing, hit FIFO write ready | 5.37 | 37 | 8 | 33% |
| 28, engine to system, record FIFO write reset synchronizer | 5.36 | 1 | 8 | 33% |
| 11, system to bunch gearing, quasi-static copy | 3.98 | 11 | 8 | 50% |
| 10, system to engine, quasi-static copy | 3.94 | 1 | 8 | 51% |
| 6, bunch gearing to engine, crossing toggle and marker | 2.10 | 11 | 5 | 58% |

Row 6 of seed 37, which the earlier check left unchecked because a path of
row 28 was the worst of that clock pair, is 1.92 ns against its 5 ns. The
earlier check gave 21 of the 33 rows no reported path of their own on any
seed.

| Check | Rows with a figure of their own | Row 6, seed 37 |
|---|---|---|
| worst path of each clock pair (run 25 summary) | 12 of 33 | not checked |
| every line against its routed figure | 33 of 33 (72 lines) | 1.92 ns of 5 ns |

## Checks seen to fail

With the bound of row 6 set to 1.5 ns in a copy of the table, every seed
failed on that line alone and `report.py` ended with status 1:

```
== seed 1 (committed): FAIL
      6 bunch_gear engine         4      2    1.82    1.50  over bound  FAILED
== seed 11: FAIL
      6 bunch_gear engine         4      2    2.10    1.50  over bound  FAILED
report: committed seed does not close
```

With the committed table, whose attribute patterns find no cell in the
netlist of run 25, seeds 1 and 11 failed on the seven lines of rows 13 and
28 that name attributed flops, and on the worst paths that end on them:

```
     13 system     engine         0      0       -    8.00  no first flop matches  FAILED
     28 engine     bunch_gear     0      0       -    8.00  no first flop matches  FAILED
      clocks.engine_rst_TRELLIS_FF_Q -> readout.accept_fifo.ready_clear_TRELLIS_FF_LSR.LSR is no listed crossing  FAILED
```

Row 33 still matched there, because four of its five hold flops also carry
the register name `loss.bunch_hold` on their outputs.

## Detailed net timing

Seed 37 was placed and routed again from the netlist of run 25 with
`--detailed-timing-report` added. Its router log matches that of run 25
line for line and its frequencies are the same, so the routing is the same.
The detailed net timing held 47,446 nets, against 357,587 net arcs in the
SDF of the same routing. It lists only nets that drive a register input, and
none into logic cells or on the reset and PLL lock paths. Its figure for an
input is the arrival time from the launching clock, for instance:

```
{"driver": "clocks.rgmii_divider_count_LUT4_A_Z_LUT4_Z_1", "endpoints": [{"cell":
 "clocks.rgmii_divider_count_LUT4_A_B_TRELLIS_FF_Q", "delay": [0.773, 1.520], ...
```

Read as net delays, these figures differ from the SDF by up to 9.2 ns, and
18 lines failed for want of net timing (all of rows 24 and 30, six lines of
row 28, rows 20 and 22, and paths of rows 2 and 13). The check therefore takes
its net delays from the SDF, which the full-size runs now write, and the
detailed net timing is kept in the report only. With the SDF, seed 37 gives
the same 72 figures as above.

## Not checked

The clock arrival allowance (0.25 ns for each clock) and the write-to-read
delay of a distributed RAM (1.0 ns) are assumed, because the device timing of
nextpnr-ecp5 0.11.1 gives every primary clock route 0 ps and has no arc from
WCK to F. No full-size run has yet been made on the netlist with the
crossing attributes, so the committed table has been checked against routed
designs only through the build-folder table described above.
