# Long runs of release 1.2: seven full-length runs with the links 30 µs late

`make long-runs` was run on commit `7a5a40d`, which holds the RTL of
full-size run 33 (`e53f5b2`), with the production eye search and hold-over
constants. Since `e624bd8` the long-run monitor takes its start time from the
links' lead, and the links start 30 µs after the oscillator, as in the
top-level cases. All seven runs match the model on every candidate and
readout frame, and `long_occupancy` compares all 1,728 counts of one
interval at full rate.

```
long_rates: 264 passed, 0 failed, 136 s
long_link_loss: 31 passed, 0 failed, 96 s
long_bunch_loss: 285 passed, 0 failed, 152 s
long_realign_worst: 16 passed, 0 failed, 171 s
long_realign_stop: 16 passed, 0 failed, 183 s
long_realign_all: 16 passed, 0 failed, 180 s
long_occupancy: 278 passed, 0 failed, 155 s
```

The runs took 4 min 36 s together and shared the machine with full-size
run 33.

## Recovery times

Every hit lane locks at tap 31, the centre of its eye at taps 8 to 55, on
the first search and after each realignment. The figures are listed below
against those of release 1.1 (`runs/2026-12-23-long-release-1.1.md`).

| Run | Link | Figure | Release 1.1 (µs) | Release 1.2 (µs) |
|---|---|---|---|---|
| long_link_loss | 1 | first word after the link returns | 7.6 | 7.6 |
| long_realign_worst | 1 | first word after the link returns | 135.2 | 134.7 |
| long_realign_stop | 1 | gearing reset released after the forwarded clock | 8.6 | 3.1 |
| long_realign_stop | 1 | first word after the valid line | 167.1 | 170.9 |
| long_realign_stop | 1 | first word after the forwarded clock | 191.9 | 193.5 |
| long_realign_all | 0, 1, 2 | gearing reset released after the forwarded clock | 8.6 | 3.1 |
| long_realign_all | 0, 1, 2 | first word after the valid line | 168.7 to 170.3 | 169.2 to 170.9 |
| long_realign_all | 0, 1, 2 | first word after the forwarded clock | 193.5 to 195.2 | 191.9 to 193.5 |
| long_bunch_loss | | engine reset released after the bunch clock returns | 24.7 | 24.7 |
| long_bunch_loss | | first candidate on a valid count after the return | 119.6 | 119.5 |

The realignment figures move by up to 3.8 µs because the link clocks now
start at another phase against the oscillator, which changes where the
presence windows fall (3.1 µs against 8.6 µs for the gearing reset) and
which comma ends a search. Every recovery is below the 1 ms of the
requirement, and every sum of reset release and realignment (at most
174.0 µs) is below the 337.1 µs bound of "Sector Trigger Specification",
section 11.2. `long_realign_worst` gives 151.1 µs with the two clock windows
of 16.4 µs added.

## Not covered

The presence windows run at a fixed phase in simulation, and the seed and
timing lanes keep an ideal eye in every run.
