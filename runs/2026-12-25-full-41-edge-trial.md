# Full-size run 41: the tap-94 trial meets every clock on seeds 11, 23 and 37, seed 1 misses the system clock

Run 41 is `make full` on the RTL of commit `4b9aa50`, the last RTL change.
It adds to run 40 (`runs/2026-12-25-full-40-trigger-fixes.md`) one change
to the receive lane and the launch: a lock of the timing lane on a stored
tap below 94 is followed by a trial of tap 94 on the same character
framing, and the candidate boundaries move one bit later when the present
eye does not reach that tap (review row C45).

## Cause and fix

The launch took the high edge of the timing lane's last full search, which
a lock on the stored tap kept. After the timing pairs came back at another
phase against `bunch_clk`, that edge no longer described the eye, and the
SOF left one bit early or late (`sof_return_4628` −78 ps, `sof_return_5625`
2,600 ps on `ea6119c`). A stored tap at configuration left no edge at all,
and the SOF of `sof_stored_1147` left 1,147 ps early. A first mend
(`f5308e2`) scanned the eye above the stored tap for its high edge. In the
shortened search of the top-level testbench that scan made the timing lane
align after the first BCR, so `basic` and `bunch_stop` failed with every
seed count-invalid, and the mend was not laid out. The launch needs only
whether the eye reaches tap 94, which one trial decides (`4b9aa50`).

The first start of `make full` placed, routed and reported the four seeds
with seed 1 committed and stopped at the report, because seed 1 missed the
system clock. The committed seed was then changed to 11 (`777d6a1`, the
four seeds stay 1, 11, 23 and 37), and `make full` was run again on that
commit. It took the netlist and the four routed seeds from the first start,
whose inputs were unchanged, ran both netlist runs again and completed every
step.

## Timing

The routed figures are listed below in MHz, with the margin against the
target.

| Clock (target) | Seed 11 (committed) | Seed 1 | Seed 23 | Seed 37 |
|---|---|---|---|---|
| engine (82.41) | 101.58 (23.3%) | 101.76 (23.5%) | 97.63 (18.5%) | 102.23 (24.1%) |
| system (125) | 132.91 (6.3%) | 114.06 (−8.8%) | 129.05 (3.2%) | 128.90 (3.1%) |
| bunch gearing (103.01) | 116.09 (12.7%) | 114.31 (11.0%) | 113.80 (10.5%) | 109.19 (6.0%) |
| hit gearing 0 (100) | 113.97 (14.0%) | 135.04 (35.0%) | 125.68 (25.7%) | 134.34 (34.3%) |
| hit gearing 1 (100) | 131.96 (32.0%) | 130.65 (30.6%) | 129.68 (29.7%) | 128.52 (28.5%) |
| hit gearing 2 (100) | 143.25 (43.3%) | 129.84 (29.8%) | 142.31 (42.3%) | 135.59 (35.6%) |
| RGMII receive (125) | 153.21 (22.6%) | 163.99 (31.2%) | 164.20 (31.4%) | 142.73 (14.2%) |

`flow/report.py --committed 11` passes seeds 11, 23 and 37 with no hold
violation and all 81 lines of the crossing table met. The closest bounded
lines are row 28 at 6.82, 5.64 and 6.17 of 8 ns. Seed 1 fails:

```
== seed 1: FAIL
   ERROR: Max frequency for clock              '$glbnet$system_clk': 114.06 MHz (FAIL at 125.00 MHz)
```

Router1 took 2,917 s, 3,319 s, 4,361 s and 5,318 s on seeds 11, 1, 23 and
37. The design packs to 73,030 logic cells (87.3%), 57,194 flops, 168 DP16KD,
72 multipliers and four PLLs (run 40: 72,989 and 57,174).

## What limits the clocks

Seed 1's system path is register access's lookup decision, unchanged since
run 40, where it was the worst system path at 7.65 ns:

```
Info:   clk-to-q  0.40  0.40 Source register_access.decided_TRELLIS_FF_DI.Q
...
Info:      setup  0.00  8.77 Source register_access.update_valid_TRELLIS_FF_CE_4.DI
Info: 1.65 ns logic, 7.11 ns routing
```

`make paths` (limit 7.27 ns) lists 10, 45, 6 and 14 system endpoints on
seeds 11, 1, 23 and 37. The lookup decision heads seeds 11 (7.52 ns) and 1
(8.77 ns), the register read value heads seed 23 (7.75 ns) and the engine
register copy's hold compare heads seed 37 (7.76 ns). The bunch gearing
clock of seed 37 is limited by the crossing tick from the timing lane's
character position, not by the new trial. No seed reaches the aim of 10%
on the system clock (run 40: seed 37 at 14.2%).

## Other results

Both netlist runs passed: the smoke test with 1,372 crossings of
`segment_select` in 900 s (11 checks) and the event run with 2,474 crossings
of `netlist_events` in 1,282 s (5 checks), also in the first start (819 s
and 1,213 s). The crossing scan and `make pll-check` passed. `make
bitstream flash-image` packed `smt_top.bit` of seed 11 (1,840,828 bytes) and
the flash file, which `flow/flash_check.py` decodes back:

```
flash_check: golden    0x000100-0x235c58  boot 0x400000  IMAGE 0x53490100  BUILD 0x777d6a1a  EBR 166  168 EBR writes
flash_check: updatable 0x400100-0x635c58  boot 0x000000  IMAGE 0x53490101  BUILD 0x777d6a1a  EBR 166  168 EBR writes
flash_check: file length 0x635c5d
```

`xcheck` passed and its planted fault failed with 5,365 unknown values, and
coverage is 95.0% (5,401 of 5,685 lines).

Not checked here: the bitstream was not loaded on a board, and no fix of
the lookup decision was made or run.

The placement picture of seed 11 is `2026-12-25-full-41-placement.png`.
