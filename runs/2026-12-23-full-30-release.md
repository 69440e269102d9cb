# Full-size run 30: every clock met on all four seeds

Run 30 is `make full` on commit `966f133`, made in a fresh build folder with
the static placer of the Makefile. It started at 18:13 and ended after
150 min 41 s.

## Cause and fix

Run 29 missed on two seeds. On seed 23 the system clock failed on the
register bridge write decision (the opcode compare of the execute stage
through nine LUT levels) and, with the heap placer, on the receive
dispatch's address checks. On the committed seed 1 hit gearing 0 failed on
the framing of link 0, which started at an 8-bit compare of the decoded
character. Commit `966f133` registers each of these decisions one stage
earlier, without adding a cycle to any path:

- The 8b/10b decoder registers a comma flag (K28.5 without a code or
  disparity error) beside the character, and the framing of `hit_link_rx`
  and the comma search of `lvds_rx_lane` read it.
- The execute stage of register access decodes whether a request writes,
  whether it is a table access and the index of its last word as it takes
  the request.
- The receive dispatch selects the byte of `BOARD_IP` by the byte position
  one cycle ahead and registers the compare with the byte.

The netlist has 45,487 LUT4, 8,629 carry cells, 54,281 flops, 157 DP16KD
and 72 MULT18X18D, and packs to 68,885 logic cells (82%), against 45,536
LUT4 and 68,918 logic cells at `4b3f8a7`.

## Timing

The routed maximum frequencies are listed below in MHz with their margins.
nextpnr finished every seed with exit status 0, and hold showed no
violation on any seed.

| Clock (target) | Seed 1 (committed) | Seed 11 | Seed 23 | Seed 37 |
|---|---|---|---|---|
| engine (80) | 108.71 (35.9%) | 110.39 (38.0%) | 105.88 (32.3%) | 108.60 (35.7%) |
| system (125) | 126.92 (1.5%) | 125.38 (0.3%) | 129.35 (3.5%) | 130.87 (4.7%) |
| bunch gearing (100) | 113.17 (13.2%) | 111.88 (11.9%) | 111.59 (11.6%) | 116.17 (16.2%) |
| hit gearing 0 (100) | 112.22 (12.2%) | 113.03 (13.0%) | 126.42 (26.4%) | 128.97 (29.0%) |
| hit gearing 1 (100) | 139.84 (39.8%) | 130.91 (30.9%) | 131.08 (31.1%) | 138.48 (38.5%) |
| hit gearing 2 (100) | 139.45 (39.4%) | 143.27 (43.3%) | 137.80 (37.8%) | 147.51 (47.5%) |
| RGMII receive (125) | 156.45 (25.2%) | 165.02 (32.0%) | 153.80 (23.0%) | 159.74 (27.8%) |
| router1 time (s) | 5,254 | 3,827 | 3,367 | 3,359 |

```
== seed 1 (committed): PASS
   $glbnet$system_clk                         125.00    126.92  met
   hold violations: 0
Info: Max frequency for clock         '$glbnet$hit_gear_clk[0]': 112.22 MHz (PASS at 100.00 MHz)
Info: Router1 time 5253.69s
```

The paths of run 29 are gone. The 10% margin is met on every clock except
the system clock, which keeps 0.3 to 4.7%. Its worst paths are now these:

- Seeds 1 and 11: from the register bus address (`reg_address`) of the
  register access unit through the write decode of `ORBIT` into the
  `orbit_write` toggle of the top level, 7.88 and 7.98 ns with 6.76 and
  6.86 ns of routing. Synthesis shares the first decode LUT with the decode
  of the control registers, which are placed about 50 columns away, so the
  path crosses the device twice.
- Seed 23: from `reg_address` through the counter read select of the
  control registers into a loss counter, 7.74 ns with 6.26 ns of routing.
- Seed 37: the entry claim of the register access lookup (the free and
  older masks, the oldest entry and its priority encoder, nine LUT levels),
  7.64 ns with 5.79 ns of routing.

Each is 77 to 86% routing. A register stage after the register bus
address, with the decode of each write done once beside its target, and a
registered oldest-entry mask in the lookup are the next fixes. They were not
made, because a further full run did not fit in this run's time.

## Crossing check

`flow/report.py` checked all 62 bounded lines of the crossing table on each
of the four seeds against their own routed figures. Every line met its
bound on every seed. The closest were all on row 28 (FIFO and copy reset
paths, bound 8 ns):

| Seed | Closest line | Routed figure |
|---|---|---|
| 1 | row 28, system to hit gearing | 5.87 ns |
| 11 | row 28, hit gearing to engine | 5.92 ns |
| 23 | row 28, hit gearing to engine | 6.15 ns |
| 37 | row 28, engine to system | 7.10 ns |

## Other results of the run

- The bitstream of seed 1 was packed (`smt_top.bit`, 1,750,924 bytes).
- Netlist smoke test: 1,372 crossings of `segment_select` in 1,307 s,
  11 checks passed. Event run: 2,474 crossings of `netlist_events` in
  2,239 s, 5 checks passed.
- Four-state run passed, and the copy without the PHY reset failed with
  11,265 unknown values. Line coverage 93.6% (4,511 of 4,821 lines).

## Runs beside it on the same commit

- `make long-runs`: all six runs passed. The realignment times of the four
  realignment lines (8.6 µs to the gearing reset release, 167.1 to
  170.3 µs from the return to the first word, 191.9 to 195.2 µs after the
  forwarded clock) and the worst-case 135.2 µs were compared line by line
  with the table of `runs/2026-12-23-long-release-1.1.md` and are the same.
- `.ci/run` from a clean clone with an empty HOME passed in 59 min 54 s,
  while this run shared the machine: 22 of 22 planted faults caught,
  coverage 93.6%.

The picture `2026-12-23-full-30-placement.png` shows the placement of the
committed seed 1.
