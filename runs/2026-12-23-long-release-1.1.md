# Long runs of release 1.1: six full-length runs within 1 ms

`make long-runs` was run on commit `47b4b0b` with the production eye search
(`DWELL` 128, `TAP_STEP` 8, `MIN_EYE` 32, `COMMA_TIMEOUT` 160, no stored tap
at power-up) and the production hold-over constants. The commit holds the
RTL of full-size run 26 and the DDR input model that samples its bit edges
in Verilator. All six runs match the model on every candidate and readout
frame.

```
long_rates: 264 passed, 0 failed, 169 s
long_link_loss: 31 passed, 0 failed, 123 s
long_bunch_loss: 285 passed, 0 failed, 186 s
long_realign_worst: 16 passed, 0 failed, 204 s
long_realign_stop: 16 passed, 0 failed, 214 s
long_realign_all: 16 passed, 0 failed, 216 s
```

The runs shared the machine with a full-size run and a CI run.

## Recovery times

The slots come from the monitor notes of each report, and the return is the
slot at which the case restores the link or the bunch clock.

| Run | Event | Return (slot) | Step | After the return |
|---|---|---|---|---|
| long_link_loss | link 1 sends zeros for 100 µs | 24,040 | first word taken by the engine (slot 24,343) | 7.6 µs |
| long_realign_worst | link 1 sends random bits, returns after its scan passed the 48-tap eye | 20,550 | first word taken by the engine | 135.2 µs |
| long_bunch_loss | bunch clock stopped for 100 µs | 31,356 | engine reset released (slot 32,342) | 24.7 µs |
| long_bunch_loss | | | seed and timing lanes aligned (slot 32,588) | 30.8 µs |
| long_bunch_loss | | | first candidate on a valid count (slot 36,138) | 119.6 µs |

The stopped-clock runs are set up as in
`runs/2026-12-23-long-stopped-clock.md`. Their figures are listed below,
with the sum of the reset release and the realignment after the valid line,
which are the terms of the 337.1 µs bound of "Sector Trigger
Specification", section 11.2.

| Run | Link | Gearing reset released after the clock (µs) | First word after the valid line (µs) | Sum (µs) | First word after the clock (µs) |
|---|---|---|---|---|---|
| long_realign_stop | 1 | 8.6 | 167.1 | 175.7 | 191.9 |
| long_realign_all | 0 | 8.6 | 170.3 | 178.9 | 195.2 |
| long_realign_all | 1 | 8.6 | 170.3 | 178.9 | 195.2 |
| long_realign_all | 2 | 8.6 | 168.7 | 177.3 | 193.5 |

Every recovery is below the 1 ms of the requirement and every realignment
below the 337.1 µs bound. `long_realign_worst` gives 151.6 µs with the two
clock windows of 16.4 µs added, which the run does not model. The figures
differ from those of release 1.0 (140.8 µs worst case, 7.8 µs after a
quiet loss) because the DDR input model now samples the bit edges and the
comma timeout is 160 characters. `long_rates` drops nothing, and its deepest
queue is again the record FIFO at 54 of 512 words.

## Not covered

The presence windows run at a fixed phase in simulation, so 8.6 µs was
measured for the gearing reset against its bound of 16.4 µs. The seed and
timing lanes keep an ideal eye in every run.

## Repeat on commit 4b3f8a7

`make long-runs` was repeated on commit `4b3f8a7`, which moves the
neighbour sums of the tie rule into the rasterizer, while place-and-route
seeds shared the machine. All six runs passed.

```
long_rates: 264 passed, 0 failed, 114 s
long_link_loss: 31 passed, 0 failed, 78 s
long_bunch_loss: 285 passed, 0 failed, 136 s
long_realign_worst: 16 passed, 0 failed, 152 s
long_realign_stop: 16 passed, 0 failed, 171 s
long_realign_all: 16 passed, 0 failed, 182 s
```

The recovery times of the tables above were not compared line by line for
this repeat.
