# Full-size run 17: system clock missed on seeds 1 and 37

Run 17 was made with `make full` on commit `a72a663`, with the floorplan of
commit `f497a01`, `--placer static --router router1`, seeds 1 (committed),
11, 23 and 37 and the routing limit raised to 10,800 s. Against run 16 it
registers the lanes aligned, bank clear and link lost crossings (review row
C13), releases the configuration reset through two system flops (C14),
registers the readout framer's block RAM write port and stores the register
access response length with each request. The netlist scan found every
crossing listed and no decoded crossing input.

## Figures

Packing placed 63,372 LUT cells (75.8%) and 51,020 flip-flops (61.0%).
Routed frequencies in MHz from the nextpnr logs:

| Clock | Target | Seed 1 (committed) | Seed 11 | Seed 23 | Seed 37 |
|---|---|---|---|---|---|
| engine | 80 | 101.01 | 103.63 | 83.20 | 98.81 |
| bunch gearing | 100 | 121.04 | 123.70 | 125.08 | 118.55 |
| system | 125 | **120.21 (fail)** | 127.34 | 126.21 | **122.90 (fail)** |
| RGMII receive | 125 | 169.75 | 165.21 | 164.93 | 165.81 |
| hit gearing, lowest | 100 | 136.93 | 128.24 | 131.11 | 126.44 |
| router1 | | 2,363 s | 3,628 s | 3,606 s | 4,738 s |

Seed 37 routed this time, in 4,738 s. The netlist smoke test passed (1,370
crossings of `segment_select` in 855 s, three candidates, four register
writes and four readout frames). The report, image, bitstream and four-state
steps were not reached, because the committed seed failed.

## Causes

```
seed 1   network.framer.word_index -> network.framer.write_data_q   8.32 ns, 6.16 ns routing
seed 37  system reset flop (21,7)  -> clocks.monitor[3].activity_meta (114,85)   8.14 ns, 7.45 ns routing
seed 23  system reset flop (22,7)  -> clocks.monitor[3].activity_meta (123,81)   7.92 ns
seed 11  engine_copy.held          -> engine_copy.slice_differs     7.85 ns
seed 23  engine: station[0] calibration setup_flight -> queue      12.02 ns
```

Registering the framer's write port moved the end of its worst path from
the block RAM to flops but left the decode in front of it: the 9-bit word
index compared with the buffer limit on a carry chain and with the header
positions, then five LUT levels into the write data, spread over 30
columns. The system reset drove 5,526 flops from one register near the
RGMII pins, over 1,000 of them more than 50 tiles away (counter bank,
transmitter, control registers, clock monitors near their pins), and its
release alone took 7.45 ns of routing. The quasi-static copy compared its
held bus in 32-bit slices. The engine path of seed 23 is the calibration
queue of station 0 placed across 40 columns.

## Fixes

- Commit `6bae086` decodes the framer's header words and buffer limit one
  word ahead into a one-hot word register and an in-range flag. Run 18 was
  started on it and stopped after the seed 37 result above showed the reset
  route, which it does not change.
- Commit `be275cc` gives every system unit, each clock monitor and the
  counter bank a local reset copy released one cycle after the system reset
  (review row C22), and compares the held bus in 16-bit slices.
- Commit `df2c7f6` matches the system reset flop of crossing 24 by its RTL
  line, because it now takes the name of a copy's net. Run 19 is made on it.

A run of seed 37 on the netlist of run 16 with no time limit was also
started, to see whether it would have finished. It was stopped after 111
minutes, with router1 at 5,883 s and 53,387 arcs left and still falling,
so whether it would have met its clocks is not known.

The placement image of seed 1 is `2026-12-22-full-17-placement.png`.
