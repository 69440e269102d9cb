# Full-size run 38: seeds 1 and 11 meet every clock, seed 23 misses the system clock by 1.5%, seed 37 the engine clock

Run 38 is `make full` on commit `f272b1a`. It holds the system clock changes
made after run 34: the flash unit decodes its strobes into flops from the
bus inputs and registers its start checks and read length in a check state,
the request checks take the targets' answers from flops with a settle
cycle, the boot control takes the image flag and the request and response
strobes from flops, the record FIFO's block RAM output passes a register
slice, the identity ROM word passes a second register, and register access
registers its wait and high-address compares a cycle ahead.

## Cause

`make paths` did not exist for run 34. The listing of `flow/paths.py` on
run 34's routed seeds showed, beyond the one path per clock that nextpnr
reports, 66 system endpoints at or above 7.27 ns (10% margin) on seed 11,
in these groups: the flash unit's bus address through its write decode into
the sequencer and the boot control (8.04 ns, 8 logic cells), the record
FIFO's block RAM into the framer's state (8.03 ns, 2 cells, of which
4.26 ns is the RAM's clock-to-out), register access's word address through
the targets' check decode into the verdict (8.08 ns on seed 23, 9 cells),
its execute state into the request register's enables (8.06 ns on seed 23),
the network dispatch's request strobe into the boot control (7.63 ns on
seed 37) and the identity ROM into the image and build words (7.49 ns, the
RAM's clock-to-out and one route).

Two earlier attempts stopped before placement: run 35 was stopped by hand
when the second set of changes was ready, and runs 36 (`95d5670`) and 37
(`97c262a`) stopped at the crossing scan, first on the slice's valid flag
and then on the record FIFO's hold flop, which Yosys had renamed after the
new `fifo_record_held` net. Both are now first flops of row 28.

## Timing

Seeds 1, 23 and 37 routed with no hold violation. Seed 1 took 676 s of
placement and 2,255 s of router1. The seeds started at 16:05 UTC and ended
from 16:58 to 17:16. The routed figures are listed below in MHz.

| Clock (target) | Seed 1 (committed) | Seed 23 | Seed 37 |
|---|---|---|---|
| engine (80) | 99.70 (24.6%) | 103.28 (29.1%) | 74.01 (-7.5%) |
| system (125) | 132.45 (6.0%) | 123.14 (-1.5%) | 134.10 (7.3%) |
| bunch gearing (100) | 114.61 (14.6%) | 108.59 (8.6%) | 115.35 (15.4%) |
| hit gearing 0 (100) | 143.88 (43.9%) | 146.18 (46.2%) | 146.01 (46.0%) |
| hit gearing 1 (100) | 138.48 (38.5%) | 141.22 (41.2%) | 135.39 (35.4%) |
| hit gearing 2 (100) | 142.41 (42.4%) | 139.88 (39.9%) | 136.99 (37.0%) |
| RGMII receive (125) | 164.20 (31.4%) | 172.65 (38.1%) | 160.00 (28.0%) |

Seed 1 passed `flow/report.py` with all 81 lines of the crossing table met
(62 with a bound, closest row 28 system to hit gearing at 6.04 of 8 ns, and
the MISO line of row 36 met by the input register of the `flash_miso` I/O
cell). The design packs to 72,980 logic cells (87.3%), 57,037 flops,
168 DP16KD and 72 multipliers.

Seed 11 took 6,352 s of router1 and ended at 18:22 UTC. It meets every
clock: engine 101.12 (26.4%), system 126.68 (1.3%), bunch gearing 125.36
(25.4%), hit gearing 137.46, 141.40 and 130.84 (30.8% or more), RGMII
receive 155.55 MHz (24.4%), hold 0, with all 81 crossing lines met (closest
row 28 at 5.72 of 8 ns). The report then passed seeds 1 and 11, and
`make full` went on in 145 min 48 s in all: the bitstream and flash file
of seed 1 (the flash check reads back BUILD 0xf272b1a3 in both images), the
four-state run (`xcheck` passed, and the copy without the PHY reset failed
with 5,365 unknown values) and coverage at 94.6% (5,327 of 5,633 lines).

## What limits the clocks

On seed 23 the system clock is limited by the control registers: from the
registered bus address through the shared address decode (8 logic cells)
into the enables of the 136 road row flops, 8.12 ns, with 56 endpoints of
that group at or above 7.27 ns. Commit `3ae0ee8` decodes the eight road row
enables from the bus inputs into flops of the bus stage. The other groups
at or above 7.27 ns on seeds 1, 23 and 37 are the lookup's decision into
its entry update (7.38 ns), the transmit stage's last-word flag of
register access (7.46 ns) and the counter read path (7.34 ns). The groups
of run 34 listed above are gone from the listing.

On seed 37 the engine clock misses in station 0's calibration unit: the
placer put its queue and the fabric part of its y multiplication at X63 to
X86, in station 1's columns, while the rest of the unit sits at X2 to X40,
so the path from the setup flag through the queue pop and the slot pick
into the first stage's slot register runs four routes of 2.1 to 3.0 ns
(13.5 ns, 12.2 ns of routing). Run 34 had the same spread at 3.2 ns on one
route and met the clock on every seed. No change was made for it.

The placement picture of seed 1 is `2026-12-24-full-38-placement.png`.
