# Full-size run 24: all four seeds meet every clock

Run 24 was made with `make full` on commit `867abaf`, with the floorplan of
commit `f497a01`, `--placer static --router router1` and seeds 1
(committed), 11, 23 and 37. Against run 23 it registers the receive
dispatch's frame type with the second EtherType byte, so the enables of
the ARP and IPv4 address fields read a flop instead of the type compare
(seed 23's system path of run 23). `.ci/run` and `make long-runs` were made
on the same commit.

## Figures

Synthesis gave 42,272 LUT4 and 7,782 CCU2C. Packing placed 63,552 LUT
cells (76.0%), 51,106 flip-flops (61.1%), 157 DP16KD and 72 MULT18X18D.
Routed frequencies in MHz from the nextpnr logs, with the margin over each
target:

| Clock | Target | Seed 1 (committed) | Seed 11 | Seed 23 | Seed 37 |
|---|---|---|---|---|---|
| engine | 80 | 96.51 (20.6%) | 103.48 (29.4%) | 91.80 (14.7%) | 99.15 (23.9%) |
| bunch gearing | 100 | 130.36 (30.4%) | 123.15 (23.2%) | 121.36 (21.4%) | 129.28 (29.3%) |
| system | 125 | 134.86 (7.9%) | 144.32 (15.5%) | 133.48 (6.8%) | 138.70 (11.0%) |
| RGMII receive | 125 | 178.35 (42.7%) | 162.97 (30.4%) | 161.26 (29.0%) | 164.42 (31.5%) |
| hit gearing, lowest | 100 | 137.27 (37.3%) | 135.23 (35.2%) | 123.02 (23.0%) | 134.70 (34.7%) |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| SA placement | | 867 s | 787 s | 649 s | 933 s |
| router1 | | 3,003 s | 3,685 s | 2,884 s | 2,110 s |

All four seeds meet every clock with no hold violation, and the summary
passes every seed: every reported cross-clock path ends on a listed
crossing within its bound, and no bounded row was left unchecked. The
committed seed keeps 7.9% on the system clock, below the 10% aimed at, and
20.6% or more on every other clock.

`make full` ended with exit status 0 after 111 min. It packed the
bitstream of seed 1 (1,695,365 bytes, not committed). The netlist smoke
test passed: 1,370 crossings of `segment_select` in 1,050 s, three
candidates, four register writes and four readout frames matched, 11
checks. The four-state run passed (the copy without the PHY reset caught
with 11,265 unknown values), and line coverage reached 92.1% (4,341 of
4,715 lines). `.ci/run` from a clean clone with an empty HOME passed on the
same commit in 30 min 55 s while the synthesis and placement of this run
shared the machine, with 14 of 14 planted faults caught. `make long-runs`
passed, with logs and reports identical to those of commit `7ff1ad6`
(`2026-12-22-long-release.md`).

## Worst paths

Cells were traced to the RTL by their `src` attributes in `routed.json`.

```
seed 1   system  response bytes left (reg_access tx stage) -> last-byte compare
                 -> network response -> entry release -> entry held flag        7.41 ns (5.76 ns routing)
seed 23  system  register write stage (control_regs) -> sticky clear decode
                 -> sticky status bits                                          7.49 ns (5.81 ns routing)
seed 37  system  execute word address -> address map check -> check flag       7.21 ns (5.42 ns routing)
seed 23  engine  engine ready and seed FIFO stamp -> seed gate -> seed lookup
                 register enable (high fan-out)                                10.89 ns (9.09 ns routing)
```

The dispatch path of run 23 no longer appears. The system paths of the
three seeds below 11% lie in register access and the register file, with
three quarters of each path in routing. The engine path of seed 23 ends on
the enable of the 144 flops of the seed lookup's seed register.

## Routing time

Router1 took 2,110 to 3,685 s, and no seed came near the 10,800 s limit.
Seed 11 fell from 16,667 arcs left at 3,535 s to none at 3,685 s, where in
run 23 it stalled near 28,600 arcs.

The placement image of seed 1 is `2026-12-22-full-24-placement.png`.
