# Full-size run 33: the committed seed meets every clock, three seeds miss the system clock

Run 33 is `make full` on commit `e53f5b2`, made in a fresh build folder with
the static placer. Against run 32 it registers the comma flags of every lane
receiver from the word before the window, places each calibration
multiplier beside its block RAMs and moves the flash page buffer from the
flash pins to the sites beside register access
(`runs/2026-12-24-full-32-floorplan.md`).

The netlist has 48,615 LUT4, 8,980 carry cells, 56,955 flops, 168 DP16KD and
72 MULT18X18D, and packs to 72,883 logic cells (87.1%).

## Timing

All four seeds routed, in 2,096 to 2,669 s of router1, and none showed a
hold violation. The routed figures are listed below in MHz with their
margins.

| Clock (target) | Seed 1 (committed) | Seed 11 | Seed 23 | Seed 37 |
|---|---|---|---|---|
| engine (80) | 100.02 (25.0%) | 100.34 (25.4%) | 102.59 (28.2%) | 99.92 (24.9%) |
| system (125) | 125.31 (0.2%) | 121.62 (-2.7%) | 114.21 (-8.6%) | 122.41 (-2.1%) |
| bunch gearing (100) | 120.13 (20.1%) | 123.43 (23.4%) | 120.37 (20.4%) | 113.58 (13.6%) |
| hit gearing 0 (100) | 124.12 (24.1%) | 130.19 (30.2%) | 129.30 (29.3%) | 139.28 (39.3%) |
| hit gearing 1 (100) | 137.57 (37.6%) | 126.74 (26.7%) | 136.67 (36.7%) | 128.53 (28.5%) |
| hit gearing 2 (100) | 142.51 (42.5%) | 138.95 (39.0%) | 139.94 (39.9%) | 142.03 (42.0%) |
| RGMII receive (125) | 162.71 (30.2%) | 154.89 (23.9%) | 161.79 (29.4%) | 176.93 (41.5%) |
| router1 time (s) | 2,096 | 2,669 | 2,375 | 2,107 |

The comma flags took the lane search off the top of every gearing clock:
hit gearing 2 went from 81.03 to 95.14 MHz in run 32 to 138.95 to 142.51
MHz, and every gearing clock now keeps 13.6% or more on every seed.

## Causes of the system misses

- Seed 23: from the bunch status flop of the hold-over supervisor, beside
  the bunch clock pin at (117,64), to the readout framer at (52,19),
  8.76 ns with 7.46 ns of routing.
- Seed 11: from the identity ROM, which the placer put 48 columns away at
  (88,37), into the boot control's PROGRAMN enable, 8.22 ns with 6.55 ns of
  routing.
- Seed 37: inside the flash unit, from the boot control's request state
  through the start checks into the transfer length of the next command,
  8.17 ns with 6.33 ns of routing and eight LUT levels.
- Seed 1 passes with 7.98 ns, from the flash unit's bus address into the
  boot control.

Commit `d7a00e5` registers the bunch status at the framer's input and
places the identity ROM beside the page buffer. The flash unit's start
path is not changed.

## Crossing check and other results

`make full` stopped at the report, which found the worst system-to-async
path of seed 1 (the SPI clock into USRMCLK, 4.49 ns) in no row, and row 36
(the MISO sample) without a first flop, because that sample is an input
register of the I/O cell. Commit `ecc9103` makes row 36 the SPI clock path.
With that table `flow/report.py` passes seed 1: every clock met, 80 lines of
the crossing table within their bounds, the closest row 28 (system to hit
gearing) at 5.33 ns of 8 ns. The report checks the rows only on seeds that
meet every clock, so seeds 11, 23 and 37 have no row figures.

The bitstream and the flash file of seed 1 were then made by hand with
`make bitstream flash-image`:

```
flash_check: golden    0x000100-0x235c58  boot 0x400000  IMAGE 0x53490100  BUILD 0xe53f5b2e  EBR 166  168 EBR writes
flash_check: updatable 0x400100-0x635c58  boot 0x000000  IMAGE 0x53490101  BUILD 0xe53f5b2e  EBR 166  168 EBR writes
```

Both gate-level runs passed beside the placement: the smoke test in 1,139 s
(11 checks) and the event run in 1,721 s (5 checks). The four-state run and
coverage of `make full` were not made for this run. The placement picture
of seed 1 is `runs/2026-12-24-full-33-placement.png`.
