# Full-size run 39: three seeds meet every clock, seed 11 misses the system clock by 1.4%

Run 39 is `make full` on commit `3ae0ee8`, which adds to run 38
(`runs/2026-12-24-full-38-system-paths.md`) the road row write enables
decoded from the bus inputs into flops of the control registers' bus stage.

## Cause and fix

On seed 23 of run 38 the system clock missed by 1.5% on the road row
enables: from the registered bus address through the shared address decode
(8 logic cells) to the 136 road row flops, 8.12 ns, 56 endpoints at or above
7.27 ns in `make paths`. The eight enables are now flops, set in the same
cycle as the bus stage, so each write lands in the same cycle as before.

## Timing

Seeds 1, 23 and 37 routed with no hold violation and meet every clock. Seed
11 took 3,802 s of router1 and ended at 18:59 UTC. `make full` waited for
it, so the report, bitstream and flash file of seeds 1, 23 and 37 below were
first made by hand with the same commands, and then again by `make full`. The routed figures are listed
below in MHz.

| Clock (target) | Seed 1 (committed) | Seed 11 | Seed 23 | Seed 37 |
|---|---|---|---|---|
| engine (80) | 103.37 (29.2%) | 102.77 (28.5%) | 88.63 (10.8%) | 104.13 (30.2%) |
| system (125) | 131.68 (5.3%) | 123.30 (-1.4%) | 128.68 (2.9%) | 129.92 (3.9%) |
| bunch gearing (100) | 123.20 (23.2%) | 117.41 (17.4%) | 116.47 (16.5%) | 118.13 (18.1%) |
| hit gearing 0 (100) | 134.43 (34.4%) | 139.98 (40.0%) | 142.98 (43.0%) | 136.31 (36.3%) |
| hit gearing 1 (100) | 139.47 (39.5%) | 141.00 (41.0%) | 147.21 (47.2%) | 136.93 (36.9%) |
| hit gearing 2 (100) | 136.97 (37.0%) | 139.33 (39.3%) | 136.48 (36.5%) | 133.58 (33.6%) |
| RGMII receive (125) | 165.81 (32.6%) | 173.82 (39.1%) | 170.77 (36.6%) | 167.08 (33.7%) |

nextpnr ended seed 11 with the system clock error, so the summary of
`make full` lists it as failed with no crossing figures. Its log has no hold
violation line.

`flow/report.py --committed 1` passed all three seeds, each with all 81
lines of the crossing table met. The closest bounded line is row 28 at 6.11,
6.02 and 5.83 of 8 ns on seeds 1, 23 and 37. The MISO line of row 36 is met
by the input register of the `flash_miso` I/O cell on every seed. The design
packs to 72,889 logic cells (87.1%), 57,045 flops, 168 DP16KD and 72
multipliers.

`make bitstream flash-image` on seed 1 packed `smt_top.bit` (1,837,308
bytes) and the flash file, which `flow/flash_check.py` decodes back:

```
flash_check: golden    0x000100-0x235c58  boot 0x400000  IMAGE 0x53490100  BUILD 0x3ae0ee8b  EBR 166  168 EBR writes
flash_check: updatable 0x400100-0x635c58  boot 0x000000  IMAGE 0x53490101  BUILD 0x3ae0ee8b  EBR 166  168 EBR writes
flash_check: file length 0x635c5d
```

Both netlist runs of `make full` passed beside the placement: the smoke
test with 1,372 crossings of `segment_select` in 1,023 s (11 checks, three
candidates, four register writes and four readout frames) and the event run
with 2,474 crossings of `netlist_events` in 1,523 s (5 checks). After seed
11 ended, `make full` passed its report on seeds 1, 23 and 37, packed the
same bitstream and flash file, passed the four-state run (`xcheck`, and the
copy without the PHY reset failed with 5,365 unknown values) and coverage
at 94.6% (5,332 of 5,638 lines), in 103 min 55 s in all.

## What limits the clocks

`make paths` lists 7, 158, 7 and 48 system endpoints at or above 7.27 ns on
seeds 1, 11, 23 and 37. The worst are 7.59, 8.11, 7.77 and 7.70 ns. On seed
11 the bus address flop of the control registers sits at X41/Y65, among the
station blocks, and its path into the lane report read select runs three
routes of 1.5 to 3.0 ns (8.11 ns, 6.99 ns of routing, 4 logic cells). Most run from the
control registers' registered bus address through the shared address
decode (7 or 8 logic cells) into the write enables of the other control
registers (`BOARD_MAC`, `OCCUPANCY_INTERVAL`, `WINDOW`, `ACCEPT_LATENCY`,
`SEED_LATENCY`, `ORBIT`) and into the read select, the same cause as the
road rows. Decoding every write enable and read select into flops of the
bus stage, as for the road rows, is the next fix, not made. The others are
register access's done flag (7.59 ns), its transmit last-word flag
(7.52 ns), the lookup's decision (7.46 ns, 20 logic cells) and one path into
the record slice (7.33 ns).

The engine clock keeps 10.8% on seed 23, where station 0's calibration unit
is again spread from X26 to X81 (queue pop to queue, 11.28 ns with 9.80 ns
of routing). Run 38's seed 37 missed the engine clock on the same unit. No
change was made for it.

The placement picture of seed 1 is `2026-12-24-full-39-placement.png`.
