# Full-size run 31: release 1.2 misses the system clock and three seeds do not route

Run 31 is `make full` on commit `b16b81b`, the first full-size run with the
flash unit, the boot control, the tube masks and the tube occupancy in place,
and with the register bus stage and the registered entry pick of register
access. It was made in a fresh build folder with the static placer.

## Failed starts

The first start, on `44686bc`, stopped at the crossing scan after synthesis:
one flop of the readout's system reset synchronizer had been named after the
record FIFO's clear net, so no pattern of row 27 matched it. Commit
`f56ca69` names both flops by attribute. The second start, on `f56ca69`,
stopped every seed in the floorplan script, because the flash page buffer
and the identity ROM had no site. Commit `b16b81b` leaves both to the
placer. Neither start reached placement.

## Netlist

The netlist has 48,525 LUT4, 8,989 carry cells, 56,912 flops, 168 DP16KD and
72 MULT18X18D, against 45,487 LUT4, 54,281 flops and 157 DP16KD in run 30.
It packs to 72,815 logic cells, 87% of the device (82% in run 30).

## Timing

The committed seed 1 routed in 3,338 s with no hold violation and missed the
system clock. Its figures are listed below in MHz with their margins.

| Clock (target) | Run 30, seed 1 | Run 31, seed 1 |
|---|---|---|
| engine (80) | 108.71 (35.9%) | 96.57 (20.7%) |
| system (125) | 126.92 (1.5%) | 114.35 (-8.5%) |
| bunch gearing (100) | 113.17 (13.2%) | 109.63 (9.6%) |
| hit gearing 0 (100) | 112.22 (12.2%) | 105.45 (5.5%) |
| hit gearing 1 (100) | 139.84 (39.8%) | 127.21 (27.2%) |
| hit gearing 2 (100) | 139.45 (39.4%) | 130.34 (30.3%) |
| RGMII receive (125) | 156.45 (25.2%) | 166.42 (33.1%) |

```
ERROR: Max frequency for clock              '$glbnet$system_clk': 114.35 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock              '$glbnet$engine_clk': 96.57 MHz (PASS at 80.00 MHz)
Info: Router1 time 3337.88s
```

Seeds 11, 23 and 37 did not finish. The 3-hour limit stopped each of them
(exit 124) in router1, whose last reports are listed below, and `make full`
ended with an error after 180 min 13 s. Run 30 routed those seeds in 3,359
to 3,827 s.

| Seed | Router1 time at the last report (s) | Arcs left | Time of the last 1,000 iterations (s) |
|---|---|---|---|
| 11 | 9,760 | 40,920 | 53.05 |
| 23 | 9,784 | 31,216 | 45.60 |
| 37 | 9,695 | 83,990 | 208.32 |

The placement estimates of these seeds gave the system clock 75.4 to 82.3
MHz, against 74.3 MHz for seed 1, and every seed estimated hit gearing 1
at 72 to 91 MHz, so their routing fought congestion on several clocks at
once.

## Cause

The worst system path of seed 1 runs from the read address of the network
transmitter through the offset adder of the receive dispatch into the
address of the dispatch's frame buffer, 8.74 ns with 6.59 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source network.transmitter.read_address_TRELLIS_FF_Q_1.Q
Info:    routing  3.11  3.51 Net network.read_address[2] (40,5) -> (45,20)
```

The transmitter's flops sit beside the RGMII pins in row 5 and the buffer in
row 20, and the adder of `11'd34 + reply_address` in `net_rx.sv` lies
between them. The path is unchanged since release 1.0, and the register bus
and entry claim paths of run 30 no longer appear at the top. The
extra 3,900 logic cells make every route longer: the engine clock lost 12
points of margin on a path inside the occupancy bank of station 0 (10.35 ns,
8.31 ns of routing), and hit gearing 0 and bunch gearing fell below 10%.

The next fix is to compute the buffer address one cycle ahead in the
transmitter, so that the dispatch buffer takes it from a flop beside it. The
occupancy banks are left to the placer and could be placed beside their
station's calibration unit. Neither change is made.

## Flash file

`make full` stops after the report when the committed seed fails, so the
bitstream, the flash file, the four-state run and coverage were not made by
it. The flash-file steps of `make flash-image` were run by hand on the
routed configuration of seed 1, which shows that they work at full size,
although this configuration misses the system clock:

```
flash_check: golden    0x000100-0x235c58  boot 0x400000  IMAGE 0x53490100  BUILD 0xb16b81b1  EBR 166  168 EBR writes
flash_check: updatable 0x400100-0x635c58  boot 0x000000  IMAGE 0x53490101  BUILD 0xb16b81b1  EBR 166  168 EBR writes
```

Each image takes 2,317,144 bytes of its 4 MB slot in the flash file, and
each compressed bitstream from ecppack is 1,838,331 bytes.

## Netlist runs

Both gate-level runs passed beside the placement: the smoke test took 995 s
for 1,372 crossings of `segment_select` (three candidates, four register
writes, four readout frames, 11 checks), and the event run 1,547 s for 2,474
crossings of `netlist_events` (three candidates, two counter reads, 5
checks), both with the oscillator 30 µs ahead of the links.

## Not checked

The crossing rows were not checked against the routed delays, because the
report stops at the failed committed seed, and no seed other than seed 1
has routed figures. The placement picture is
`runs/2026-12-24-full-31-placement.png`.
