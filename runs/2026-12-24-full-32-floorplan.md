# Full-size run 32: all four seeds route, the gearing and system clocks miss

Run 32 is `make full` on commit `4e731b0`, made in a fresh build folder with
the static placer. It carries two changes against run 31:

- The receive dispatch stores frame byte n at word n - 34, so the
  transmitter's read address reaches the frame buffer without the offset
  adder that was run 31's worst system path (`4fe677a`).
- The floorplan fixes the block RAMs of each station's calibration and
  occupancy units and of its readout store on the free sites of rows Y22 and
  Y46 nearest to the top of the station's block, and the flash page buffer
  beside the flash pins (`4e731b0`). In run 31 the placer had spread the
  calibration and occupancy block RAMs of one station over 80 to 100
  columns.

The netlist has 48,571 LUT4, 8,974 carry cells, 56,923 flops and 168 DP16KD,
and packs to 72,819 logic cells (87%), as in run 31.

## Routing

All four seeds routed, in 2,705 to 3,771 s of router1, where three seeds of
run 31 were stopped by the 3-hour limit. The machine's disk filled while
seeds 1 and 11 wrote their results, so their reports and routed netlists are
empty and `make full` stopped. Seed 1's log holds its routed figures. Seed
11's log ends after routing, before the timing report. No seed showed a hold
violation in its log.

| Clock (target) | Seed 1 | Seed 11 | Seed 23 | Seed 37 |
|---|---|---|---|---|
| engine (80) | 101.44 (26.8%) | lost | 107.94 (34.9%) | 89.07 (11.3%) |
| system (125) | 115.15 (-7.9%) | lost | 105.91 (-15.3%) | 108.99 (-12.8%) |
| bunch gearing (100) | 113.62 (13.6%) | lost | 114.53 (14.5%) | 115.71 (15.7%) |
| hit gearing 0 (100) | 132.01 (32.0%) | lost | 109.66 (9.7%) | 80.54 (-19.5%) |
| hit gearing 1 (100) | 131.93 (31.9%) | lost | 131.15 (31.2%) | 136.07 (36.1%) |
| hit gearing 2 (100) | 95.14 (-4.9%) | lost | 81.03 (-19.0%) | 82.07 (-17.9%) |
| RGMII receive (125) | 170.07 (36.1%) | lost | 167.11 (33.7%) | 156.30 (25.0%) |
| router1 time (s) | 3,033 | 3,771 | 2,906 | 2,705 |

## Causes

The system paths of all three reported seeds run through the flash unit,
which followed its page buffer to the bottom edge while its registers and
the boot control's identity load connect to register access and the network
at the top:

```
Info:   clk-to-q  0.40  0.40 Source flash.read_valid_TRELLIS_FF_Q.Q
Info:    routing  3.69  8.68 Net flash.boot.magic_ok_..._Z (26,36) -> (102,40)
Info: 0.94 ns logic, 7.75 ns routing
```

On seed 23 the path ran from the flash unit's bus address to its command
write (9.44 ns, 7.58 ns of routing), and on seed 37 from the identity ROM to
the boot control's PROGRAMN flop (9.18 ns, 7.51 ns of routing).

The worst path of every gearing clock that missed, and of bunch gearing, is
the comma search of a lane receiver: from the character window through the
comma compare, the pick of the first comma and its phase compare into
`misaligned_comma` or `symbol_resync`, nine to ten LUT levels with 10.0 to
10.3 ns of routing on hit gearing 2 of seeds 23 and 37. The placer pulled
the lanes of link 2 from their pins (Y47 to Y56) up to the calibration block
RAMs of station 2 in row Y22 and across to X78 to X94.

The engine path of seed 37 ran inside the calibration unit of station 0 to
its multiplier, which the placer had put 50 columns from the unit's block
RAMs (11.23 ns, 9.74 ns of routing).

## Fixes for the next run

Commit `e53f5b2` registers the four comma flags of each lane from the word
before the window, so the slip and misalignment decisions start at flops
with no change of latency, places each calibration multiplier beside its
block RAMs and moves the flash page buffer beside register access. The
placement picture of seed 23 is `runs/2026-12-24-full-32-placement.png`.

## Other results

Both gate-level runs passed beside the placement: the smoke test in 1,090 s
for 1,372 crossings of `segment_select` (11 checks), and the event run in
1,554 s for 2,474 crossings of `netlist_events` (5 checks).

## Not checked

The crossing rows, the bitstream, the flash file, the four-state run and
coverage were not made, because no seed met every clock and the run stopped
when the disk filled.
