# Full-size run 25: all four seeds meet every clock, the committed seed with 12.4% or more

Run 25 was made with `make full` on commit `82f93bf`, with the floorplan of
commit `f497a01`, `--placer static --router router1` and seeds 1
(committed), 11, 23 and 37. Against run 24 it registers the last-byte flag
of the register access response and decodes the sticky status clear in the
write stage of the register file, both one-for-one rewrites of the logic
on the system paths of seeds 1 and 23 in run 24. Function and latency are
unchanged. `.ci/run` and `make long-runs` were made on the same commit.

## Figures

Synthesis gave 42,210 LUT4 and 7,780 CCU2C. Packing placed 63,486 LUT
cells (75.9%), 51,119 flip-flops (61.1%), 157 DP16KD and 72 MULT18X18D.
Routed frequencies in MHz from the nextpnr logs, with the margin over each
target:

| Clock | Target | Seed 1 (committed) | Seed 11 | Seed 23 | Seed 37 |
|---|---|---|---|---|---|
| engine | 80 | 104.48 (30.6%) | 103.61 (29.5%) | 80.70 (0.9%) | 104.98 (31.2%) |
| bunch gearing | 100 | 126.76 (26.8%) | 132.80 (32.8%) | 123.43 (23.4%) | 125.30 (25.3%) |
| system | 125 | 140.45 (12.4%) | 141.32 (13.1%) | 136.72 (9.4%) | 137.08 (9.7%) |
| RGMII receive | 125 | 156.62 (25.3%) | 164.20 (31.4%) | 169.55 (35.6%) | 160.44 (28.4%) |
| hit gearing, lowest | 100 | 134.01 (34.0%) | 140.45 (40.4%) | 131.48 (31.5%) | 132.84 (32.8%) |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| SA placement | | 684 s | 662 s | 763 s | 617 s |
| router1 | | 3,276 s | 2,773 s | 1,831 s | 2,856 s |

All four seeds meet every clock with no hold violation, and the summary
passes every seed: every reported cross-clock path ends on a listed
crossing within its bound. The committed seed keeps 12.4% or more on every
clock, so the 10% aimed at is reached on it.

Two figures are weaker than in run 24:

- Seed 23 keeps only 0.9% on the engine clock (see the worst paths).
- On seed 37 the summary lists row 6 (the crossing count's toggle and
  marker synchronizers, bunch gearing to engine, bound 5 ns) as not
  checked. The worst path of that clock pair is a FIFO reset path of row
  28 at 5.33 ns, which has no bound of its own, so no reported path shows
  that row 6 stays within its 5 ns on that seed. On seeds 1, 11 and 23, and
  on all four seeds of run 24, every bounded row was covered.

`make full` ended with exit status 0 after 101 min. It packed the
bitstream of seed 1 (1,691,068 bytes, not committed). The netlist smoke
test passed: 1,370 crossings of `segment_select` in 1,101 s, three
candidates, four register writes and four readout frames matched, 11
checks. The four-state run passed (the copy without the PHY reset caught
with 11,265 unknown values), and line coverage reached 92.1% (4,346 of
4,721 lines). `.ci/run` from a clean clone with an empty HOME passed on the
same commit in 28 min 45 s while the synthesis and placement of this run
and the routing of run 24 shared the machine, with 14 of 14 planted faults caught. `make long-runs` passed, with
logs and reports identical to those of commit `7ff1ad6`
(`2026-12-22-long-release.md`).

## Worst paths

Cells were traced to the RTL by their `src` attributes in `routed.json`.

```
seed 1   system  readout record FIFO block RAM output -> network framer
                 record_last                                                    7.12 ns (2.68 ns routing)
seed 23  system  SEED_LATENCY register -> engine copy slice compare
                 (quasi_static)                                                 7.31 ns (5.81 ns routing)
seed 37  system  hold-over PLL lock sample -> hold-over state register enable     7.29 ns (5.26 ns routing)
seed 1   engine  station 2 bank pair mirror write flag -> mirror block RAM data 9.57 ns (6.98 ns routing)
seed 23  engine  station 2 calibration read pointer -> queue pop -> pick slot
                 -> history block RAM address -> history output flop           12.39 ns (10.19 ns routing)
```

The two system paths of run 24 that this run rewrites no longer appear.
The committed seed's system path now starts at the output of a block RAM
and is mostly logic. The engine path of seed 23 lies inside the
calibration unit of station 2, with 82% of it in routing. The floorplan
leaves the calibration units free, because regions for them stalled the
legalizer or drew their logic out in earlier runs (`flow/floorplan.py`),
so on this seed the unit was placed spread out.

The placement image of seed 1 is `2026-12-22-full-25-placement.png`.
