# Full-size run 34: two seeds meet every clock, two miss the system clock by 1%

Run 34 is `make full` on commit `d7a00e5`, which registers the bunch status
at the readout framer's input and places the identity ROM beside the boot
control (`runs/2026-12-24-full-33-lanes.md`). Before its report ran, the
checkout was moved to `ecc9103`, which changes only the crossing table row
36, the report script, its test and a document, so the netlist and the
placement are those of `d7a00e5`.

## Timing

All four seeds routed, in 1,992 to 2,567 s of router1, with no hold
violation. The routed figures are listed below in MHz.

| Clock (target) | Seed 1 (committed) | Seed 11 | Seed 23 | Seed 37 |
|---|---|---|---|---|
| engine (80) | 99.39 (24.2%) | 98.07 (22.6%) | 102.33 (27.9%) | 100.85 (26.1%) |
| system (125) | 128.42 (2.7%) | 124.35 (-0.5%) | 123.76 (-1.0%) | 129.48 (3.6%) |
| bunch gearing (100) | 111.36 (11.4%) | 115.67 (15.7%) | 115.33 (15.3%) | 117.69 (17.7%) |
| hit gearing 0 (100) | 140.67 (40.7%) | 142.55 (42.6%) | 134.88 (34.9%) | 143.18 (43.2%) |
| hit gearing 1 (100) | 135.48 (35.5%) | 132.22 (32.2%) | 130.17 (30.2%) | 131.70 (31.7%) |
| hit gearing 2 (100) | 145.48 (45.5%) | 147.69 (47.7%) | 138.89 (38.9%) | 138.43 (38.4%) |
| RGMII receive (125) | 177.24 (41.8%) | 172.47 (38.0%) | 156.52 (25.2%) | 164.74 (31.8%) |

`flow/report.py` passed seeds 1 and 37, each with every line of the
crossing table within its bound, and failed seeds 11 and 23 on the system
clock, so `make full` stopped after the report. The bitstream, the flash
file, the four-state run and coverage of this run were not made. Both
gate-level runs were made beside the placement.

## Open

The system clock keeps at most 3.6%, against the 10% aim, and misses on two
seeds by 0.5 to 1.0%. Its worst paths were not read for this record. In run
33 they ran through the flash unit's start checks, the boot control's
PROGRAMN enable and the bunch status, all of them long routes at 87% of the
logic cells.
