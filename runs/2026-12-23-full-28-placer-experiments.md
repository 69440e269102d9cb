# Full-size run 28: placer and region experiments on the netlist of run 26

Run 28 places and routes the netlist of run 26 (commit `f9b7890`, 70,732
logic cells, 84%) once per setting, seed 1 each, to find a setting that
finishes routing. The runs were started by hand with the options of the
`make full` recipe and `--detailed-timing-report --sdf`, one nextpnr process
each, side by side.

| Run | Placer | Regions | Router | Result |
|---|---|---|---|---|
| X1 | heap | none | router2, 4 threads | overuse fell to 9,661 wires at iteration 10, then rose again to 34,949 at iteration 34; stopped |
| X2 | heap | link and bunch timing regions, exclusive | router1 | no legal site for a carry chain cell in the first legalization |
| X3 | static | link and bunch timing regions, exclusive | router1 | strict legalizer still running after about one hour; stopped |
| X4 | static | none | router1 | routed in 4,710 s, every clock met, hold 0 |

The exclusive regions of X2 and X3 held the fabric cells of links 0 and 1 in
columns 1 to 12, link 2 in columns 114 to 125 and the bunch timing unit in
columns 108 to 125, and every other fabric cell outside them. The floorplan
counted the regions at 70 to 80% of their logic cells and the rest of the
device at 86%. Both placers failed to legalize them.

## X4

X4 is the first routed result of the release 1.1 RTL. The placement
estimates after simulated annealing and the routed figures are listed below
in MHz.

| Clock (target) | Estimate | Routed | Margin |
|---|---|---|---|
| engine (80) | 65.9 | 82.19 | 2.7% |
| system (125) | 95.4 | 127.65 | 2.1% |
| bunch gearing (100) | 110.1 | 122.23 | 22.2% |
| hit gearing 0 (100) | 82.7 | 119.15 | 19.2% |
| hit gearing 1 (100) | 70.0 | 105.82 | 5.8% |
| hit gearing 2 (100) | 96.8 | 117.67 | 17.7% |
| RGMII receive (125) | 150.7 | 166.31 | 33.0% |

```
Info: SA placement time 1236.99s
Info: Routing complete.
Info: Router1 time 4709.73s
   hold violations: 0
```

The per-line crossing check first failed on X4 with one line:

```
     24 async      hit_gear       9      0       -    none  no launching cell matches  FAILED
```

That line, from the system PLL lock to the hit gearing resets, had come
back into the crossing table in a merge after the check was written. The
lock reaches those synchronizers only through the configuration reset copies
on the system clock, which the line from the system clock to the hit gearing
covers (worst 5.82 ns). With the line removed, every line of the table met
its bound on X4. The closest bounded lines were row 28 from the engine to
the system clock (5.05 ns of 8 ns) and row 22 (6.38 ns, no bound).

The picture `2026-12-23-full-28-placement.png` shows X4's placement
coloured by unit.

## What follows

Static placement without regions routes at 84%, but with margins of 2 to 3%
on the engine and system clocks. Run 29 takes the ringless peak search
(68,918 logic cells, 82%) through `make full` with the heap placer and, side
by side, its four seeds with the static placer.
