# Long runs on the tap-94 trial of the timing lane: all seven pass on `5f58323`

`make long-runs` was run on commit `5f58323`, whose RTL is that of
`4b9aa50`: a lock of the timing lane on a stored tap below 94 is followed by
a trial of tap 94, which decides the launch instead of the high edge kept
from the last full search. The long runs scan every lane from no stored tap.
All seven runs match the model on every candidate and readout frame.

```
long_rates: 264 passed, 0 failed, 91 s
long_link_loss: 31 passed, 0 failed, 60 s
long_bunch_loss: 285 passed, 0 failed, 106 s
long_realign_worst: 16 passed, 0 failed, 120 s
long_realign_stop: 16 passed, 0 failed, 128 s
long_realign_all: 16 passed, 0 failed, 128 s
long_occupancy: 278 passed, 0 failed, 108 s
```

The runs took 3 min 30 s together, with 6 jobs beside the routing of
full-size run 41.

## Candidate SOF and recovery

The bunch pairs reach the pins at the bunch clock edge. The timing lane
searches to tap 47 with its eye at taps 0 to 94, so the launch keeps its
boundaries, and each of the 614 candidate SOFs checked at the pins starts
0 ps after the start of its crossing at `timing_data`. 138 of them follow a
lock on the stored tap 47 after a bunch gearing reset or a bunch clock stop,
where the lane reports its edges stale and the trial of tap 94, the last tap
of the eye, passed each time. Phases off the bit grid and a bunch clock that
returns at another phase are covered by the `sof_phase`, `sof_return` and
`sof_stored_1147` cases of `make sim`, not by these runs.

The hit lanes have no edge trial. The realignment lines equal those of
`runs/2026-12-25-long-0708a75.md`:

```
realign hit link 1: first word taken 134.7 us after the return, limit 1000 us
realign hit link 1: with two clock windows of 16.4 us, 151.1 us against the 800 us target
realign hit link 0: first word taken 169.4 us after the return, limit 1000 us
realign hit link 2: first word taken 170.9 us after the return, limit 1000 us
realign hit link 1: first word taken 193.5 us after the forwarded clock returned
```

Not checked here: the runs keep one phase for the bunch pairs, and the
time from a bunch clock return to the engines' first seed was not taken
from the logs.
