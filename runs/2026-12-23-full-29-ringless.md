# Full-size run 29: ringless peak search at 82% of the logic cells

Run 29 is `make full` on commit `4b3f8a7`, whose rasterizer delivers every
column maximum with the sum of its two neighbouring counts, so the peak unit
keeps no copy of the four beats. The netlist has 45,536 LUT4, 8,623 carry
cells and 54,253 flops, and packs to 68,918 logic cells (82%), against
70,732 (84%) and 58,825 flops at commit `f9b7890`. `make full` ran with the
heap placer of the Makefile at that commit. The same four seeds were placed
side by side with `make pnr-seeds PNR_PLACER=static`, the setting that had
routed in run 28. Both started at 14:16.

## Timing

The routed maximum frequencies are listed below in MHz with their margins.
Seeds 11, 23 and 37 finished with both placers. Seed 1 of the heap placer
still had 39,400 arcs left after 7,257 s of router1 and was stopped at
16:43. Hold showed no violation on any finished seed.

| Clock (target) | Static 1 | Static 11 | Static 23 | Static 37 | Heap 11 | Heap 23 | Heap 37 |
|---|---|---|---|---|---|---|---|
| engine (80) | 107.55 (34.4%) | 109.83 (37.3%) | 105.88 (32.3%) | 108.41 (35.5%) | 105.15 (31.4%) | 102.95 (28.7%) | 101.50 (26.9%) |
| system (125) | 127.80 (2.2%) | 133.40 (6.7%) | **122.96 (−1.6%)** | 131.98 (5.6%) | 132.59 (6.1%) | **121.70 (−2.6%)** | 131.23 (5.0%) |
| bunch gearing (100) | 109.71 (9.7%) | 121.24 (21.2%) | 116.35 (16.3%) | 117.91 (17.9%) | 120.70 (20.7%) | 121.05 (21.0%) | 122.85 (22.8%) |
| hit gearing 0 (100) | **98.41 (−1.6%)** | 116.23 (16.2%) | 110.04 (10.0%) | 128.32 (28.3%) | 142.78 (42.8%) | 141.22 (41.2%) | 143.35 (43.3%) |
| hit gearing 1 (100) | 138.68 (38.7%) | 117.79 (17.8%) | 135.14 (35.1%) | 128.04 (28.0%) | 136.91 (36.9%) | 142.07 (42.1%) | 138.89 (38.9%) |
| hit gearing 2 (100) | 142.55 (42.6%) | 134.99 (35.0%) | 137.40 (37.4%) | 138.29 (38.3%) | 119.65 (19.7%) | 131.87 (31.9%) | 141.46 (41.5%) |
| RGMII receive (125) | 158.15 (26.5%) | 163.40 (30.7%) | 140.39 (12.3%) | 146.39 (17.1%) | 160.80 (28.6%) | 163.43 (30.7%) | 166.44 (33.2%) |
| router1 time (s) | 6,901 | 2,198 | 2,440 | 3,905 | 3,091 | 2,737 | 4,032 |

The engine clock kept 27 to 37% on every seed, against 0.9% on seed 23 of
run 25 and 2.7% on run 28. The engine paths of review row C26 no longer
limit. Seeds 11 and 37 meet every clock with both placers. Two seeds miss:

- Seed 23 misses the system clock with both placers. The static seed's path
  runs from the register access execute stage (`register_access.ex`)
  through nine LUT levels of the register bridge write decision into a flop
  input, 8.13 ns with 6.30 ns of routing. The heap seed's runs from the
  receive dispatch's buffer write flags through the frame type compares
  into the enable of `network.dispatch.is_ipv4`, 8.22 ns with 6.37 ns of
  routing.
- Seed 1 with the static placer misses hit gearing 0. Its path runs from
  the 8b/10b decoder output of lane 0 of link 0 through seven LUT levels
  into the decoder's K flag stage, 10.16 ns with 8.69 ns of routing,
  because without the link regions of run 25 the receiver of link 0 is
  spread out.

```
ERROR: Max frequency for clock              '$glbnet$system_clk': 122.96 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock         '$glbnet$hit_gear_clk[0]': 98.41 MHz (FAIL at 100.00 MHz)
Info: 1.48 ns logic, 8.69 ns routing
```

The committed seed does not close, so `make full` packed no bitstream, and
its summary stops there. The four-state run and coverage were taken from
the clean-clone CI of `b4b8351` instead (93.6%).

## Netlist runs

The smoke test passed in 1,105 s (1,372 crossings of `segment_select`,
11 checks), and the event run in 1,919 s (2,474 crossings of
`netlist_events`, 5 checks), both on the netlist of this run.

## Crossing check

`flow/report.py` was run on the four static seeds. It checks the crossing
table only on seeds that nextpnr finished with exit status 0, so seeds 1 and
23 have no crossing figures. On seeds 11 and 37 every line of the table met
its bound, and hold showed 0 violations. The closest bounded line was row 28
from the engine to hit gearing, 6.55 ns of 8 ns. The line from the system
PLL lock to the hit gearing resets was removed from the table after run 28
(see that record).

```
== seed 1 (committed): FAIL
   nextpnr exit status 1
== seed 11: PASS
   hold violations: 0
== seed 23: FAIL
== seed 37: PASS
   hold violations: 0
report: committed seed does not close
```

## Next fixes

Register the register bridge's write decision and the dispatch's frame type
flags one stage earlier, as for the dispatch paths of runs 22 to 24, and
give the link 0 decoder a region or a pipeline stage in its K flag path.
These need another full run, which this run's time did not leave.

The picture `2026-12-23-full-29-placement.png` shows the placement of
static seed 11, because the committed seed 1 did not close.
