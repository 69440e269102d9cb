# Full-size run 19: local reset copies, seed 23 short of the system clock

Run 19 was made with `make full` on commit `df2c7f6`, with the floorplan of
commit `f497a01`, `--placer static --router router1` and seeds 1
(committed), 11, 23 and 37. Against run 17 it decodes the framer's header
words one word ahead, gives every system unit, each clock monitor and the
counter bank a local copy of the system reset (review row C22), and
compares the held quasi-static bus in 16-bit slices. CI and the full-length
runs were made on commit `958cce7`, whose RTL is the same.

## Figures

Packing placed 65,312 LUT cells (78.1%), 51,077 flip-flops (61.1%), 157
DP16KD and 72 MULT18X18D. Routed frequencies in MHz, with the margin over
each target, from `flow/report.py`:

| Clock | Target | Seed 1 (committed) | Seed 11 | Seed 23 | Seed 37 |
|---|---|---|---|---|---|
| engine | 80 | 88.55 (10.7%) | 93.16 (16.5%) | 93.36 | 92.28 (15.4%) |
| bunch gearing | 100 | 120.51 (20.5%) | 121.68 (21.7%) | 120.19 | 121.86 (21.9%) |
| system | 125 | 132.82 (6.3%) | 129.07 (3.3%) | **124.30 (fail)** | 129.87 (3.9%) |
| RGMII receive | 125 | 174.34 (39.5%) | 155.26 (24.2%) | 185.84 | 183.28 (46.6%) |
| hit gearing, lowest | 100 | 143.37 (43.4%) | 137.44 (37.4%) | 141.00 | 138.47 (38.5%) |
| hold violations | 0 | 0 | 0 | | 0 |
| router1 | | 1,761 s | 1,346 s | 1,366 s | 1,547 s |

The figures of seed 23 are from its nextpnr log, because the report gives
none for a failed seed. Every reported cross-clock path of the passing seeds
ends on a listed crossing within its bound. The netlist smoke test passed
(1,370 crossings in 898 s, three candidates, four register writes and four
readout frames), the bitstream of seed 1 packed (1,711,874 bytes, not
committed), the four-state run passed, and line coverage is 92.1% (4,311
of 4,681 lines). Routing took half the time of
run 17 on every seed.

## Causes

```
seed 23  register_access lookup id compare -> execute stage     8.05 ns
seed 37  configuration reset copy -> start sequencer             7.70 ns
seed 11  network.dispatch.udp_length -> carry chain              7.75 ns
seed 1   configuration reset copy -> hit sequencer divider reset 7.53 ns
```

No path of the system reset is the worst of any seed now. The failing path
of seed 23 subtracts the stored request id from the new one on a 16-bit
carry chain and decides on the difference through five LUT levels into the
execute stage. The configuration reset, which is timed since it leaves a
flop, reaches the start sequencers beside the edge clocks on both sides of
the device from one place.

## Fixes for run 20

- The lookup registers the id comparison (equal, and older by the sign of
  the difference) with the entry it compares against, in the stage that
  held the stored id, so the decision starts at flops one cycle as before.
- Each start sequencer takes its own copy of the configuration reset, one
  system cycle later, which is also part of its request.
- The receive dispatch works out its protocol matches and the ICMP and
  request lengths in its check stage, two cycles before the decision that
  uses them.

The placement image of seed 1 is `2026-12-22-full-19-placement.png`.
