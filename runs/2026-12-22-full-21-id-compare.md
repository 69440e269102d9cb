# Full-size run 21: the lookup's id compare short of the system clock

Run 21 was made with `make full` on commit `7e0ee22`, whose RTL is that of
commit `203dc58`, with the floorplan of commit `f497a01`, `--placer static
--router router1` and seeds 1 (committed), 11, 23 and 37. Against run 19 it
registers the lookup's id comparison, gives each start sequencer its own
configuration reset copy and works out the receive dispatch's matches and
lengths in its check stage. CI was made on the same commit.

## Figures

Packing placed 63,454 LUT cells (75%), 51,068 flip-flops (61%), 157 DP16KD
and 72 MULT18X18D. Routed frequencies in MHz from the nextpnr logs, with the
margin over each target:

| Clock | Target | Seed 1 (committed) | Seed 11 | Seed 23 | Seed 37 |
|---|---|---|---|---|---|
| engine | 80 | 91.91 (14.9%) | 90.88 (13.6%) | 90.51 (13.1%) | 98.78 (23.5%) |
| bunch gearing | 100 | 125.50 (25.5%) | 127.50 (27.5%) | 125.63 (25.6%) | 110.46 (10.5%) |
| system | 125 | **121.97 (fail)** | **122.50 (fail)** | 129.22 (3.4%) | **123.59 (fail)** |
| RGMII receive | 125 | 167.87 (34.3%) | 157.13 (25.7%) | 158.10 (26.5%) | 163.21 (30.6%) |
| hit gearing, lowest | 100 | 136.89 (36.9%) | 138.22 (38.2%) | 126.94 (26.9%) | 134.41 (34.4%) |
| router1 | | 630 s | 1,192 s | 1,288 s | 2,142 s |

Seed 23 meets every clock with no hold violation, and every reported
cross-clock path of it ends on a listed crossing within its bound; the
report gives no hold or crossing figures for a failed seed. The netlist
smoke test passed (1,370 crossings in 455 s; three candidates, four register
writes and four readout frames matched, 11 checks). `make full` stopped at the summary because the
committed seed failed, so no bitstream was packed and the four-state run and
coverage ran only in CI on the same commit (coverage 92.1%, 4,321 of 4,691
lines; `.ci/run` with an empty HOME passed in 15 min 52 s).

## Cause

```
seed 1   lookup match -> entry id multiplexer -> id subtract -> register  8.20 ns
seed 11  same path                                                        8.16 ns
seed 37  same path                                                        8.09 ns
seed 23  same path                                                        7.74 ns
```

The worst system path of every seed is the id comparison that run 19's fix
registered. The registered match chose the entry, and its id passed an
eight-way multiplexer before the 16-bit subtract, so four LUT levels and the
carry chain remained in one cycle.

## Fix for run 22

Commit `5c39293` compares the request id with every entry's id in parallel
and selects the registered equal and older results with the highest
registered match, so the subtract starts at flops and the selection is an
AND-OR of eight terms. The decision is the same function of the same
registered values, and `make regs-unit regs-broken` passes, its replay
fault caught.

The placement image of seed 1 is `2026-12-22-full-21-placement.png`.
