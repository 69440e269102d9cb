# Long runs on the system clock changes: all seven pass on `97c262a`

`make long-runs` was run on commit `97c262a`, which registers the flash
unit's strobes, start checks and boot inputs, answers the request checks
from flops, passes the record FIFO through a register slice and the identity
ROM word through a second register. The links start 30 µs after the
oscillator, as in the top-level cases. All seven runs match the model on
every candidate and readout frame, and `long_occupancy` compares all 1,728
counts of one interval at full rate.

```
long_rates: 264 passed, 0 failed, 98 s
long_link_loss: 31 passed, 0 failed, 64 s
long_bunch_loss: 285 passed, 0 failed, 118 s
long_realign_worst: 16 passed, 0 failed, 142 s
long_realign_stop: 16 passed, 0 failed, 155 s
long_realign_all: 16 passed, 0 failed, 148 s
long_occupancy: 278 passed, 0 failed, 123 s
```

The runs took 4 min 20 s together, beside the synthesis of full-size run 37.

## Recovery times

All 28 lane locks of the seven runs are at tap 31, the centre of the eye at
taps 8 to 55. The realignment lines of the reports are listed below. They
equal those of `runs/2026-12-24-long-release-1.2.md` (`7a5a40d`).

```
realign hit link 1: first word taken 134.7 us after the return, limit 1000 us
realign hit link 1: with two clock windows of 16.4 us, 151.1 us against the 800 us target
realign hit link 1: gearing reset released 3.1 us after the clock returned
realign hit link 1: first word taken 170.9 us after the return, limit 1000 us
realign hit link 1: first word taken 193.5 us after the forwarded clock returned
realign hit link 0: first word taken 169.4 us after the return, limit 1000 us
realign hit link 0: first word taken 192.0 us after the forwarded clock returned
realign hit link 1: first word taken 169.2 us after the return, limit 1000 us
realign hit link 1: first word taken 191.9 us after the forwarded clock returned
realign hit link 2: first word taken 170.9 us after the return, limit 1000 us
realign hit link 2: first word taken 193.5 us after the forwarded clock returned
```

The first three lines are `long_realign_worst` and `long_realign_stop`, the
others `long_realign_all`, where each of the three links reports its gearing
reset 3.1 µs after its clock returned. Every recovery is below the 1 ms of
the requirement.

## Not covered

The presence windows run at a fixed phase in simulation, and the seed and
timing lanes keep an ideal eye in every run.

## Again on `5f66b13`

`make long-runs` was run again on `5f66b13`, whose last RTL change
(`3ae0ee8`) decodes the road row write enables into flops, beside the
routing of full-size run 39 and a clean-clone `.ci/run`. All seven runs pass
with the same counts, all 28 lane locks are at tap 31, and the realignment
lines are the same as above, in 5 min 12 s.

```
long_rates: 264 passed, 0 failed, 137 s
long_link_loss: 31 passed, 0 failed, 98 s
long_bunch_loss: 285 passed, 0 failed, 153 s
long_realign_worst: 16 passed, 0 failed, 172 s
long_realign_stop: 16 passed, 0 failed, 182 s
long_realign_all: 16 passed, 0 failed, 190 s
long_occupancy: 278 passed, 0 failed, 159 s
```
