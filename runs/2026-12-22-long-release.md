# Long runs of the release candidate: four full-length runs within 1 ms

`make long-runs` was run on commit `1e60a88`, and repeated on commits
`a72a663`, `958cce7` and `203dc58` (sections at the end), with the production eye search
(`DWELL` 128, `TAP_STEP` 8, `MIN_EYE` 32, no stored tap at power-up) and
the production hold-over constants, including the late-lock limit of 90,500
system cycles. All four runs match the model on every candidate and readout
frame.

```
long_rates: 264 passed, 0 failed, 143 s
long_link_loss: 31 passed, 0 failed, 102 s
long_bunch_loss: 285 passed, 0 failed, 168 s
long_realign_worst: 16 passed, 0 failed, 192 s
```

## Recovery times

The slots come from the monitor notes of each log, and the return is the
slot at which the case restores the link or the bunch clock.

| Run | Event | Return (slot) | Step | Slot | After the return |
|---|---|---|---|---|---|
| long_link_loss | link 1 sends zeros for 100 µs | 24,040 | first word taken by the engine | 24,351 | 7.8 µs |
| long_realign_worst | link 1 sends random bits, returns after its scan passed the 48-tap eye | 20,550 | first word taken by the engine | 26,181 | 140.8 µs |
| long_bunch_loss | bunch clock stopped for 100 µs | 31,356 | engine reset released | 32,342 | 24.7 µs |
| long_bunch_loss | | | seed and timing lanes aligned | 32,592 | 30.9 µs |
| long_bunch_loss | | | first candidate on a valid count | 36,136 | 119.5 µs |

Every recovery is below the 1 ms of the requirement. The muted link of
`long_link_loss` leaves a quiet line, so its lanes wait and return on their
stored taps. In `long_realign_worst` the lanes of link 1 were at tap 49 when
the link returned, past the eye of taps 8 to 55, and the rescan locked every
lane at tap 31. Adding the two clock windows of a forwarded clock that was
absent, which the run does not model, gives 157.2 µs against the 800 µs
target and the 337.1 µs bound of "Sector Trigger Specification", section
11.2. The bunch lanes returned on their stored taps. The first candidate
after the bunch clock's return waits for the next BCR, which validates the
orbit count at slot 35,824.

## Queues

`long_rates` sends a word every 2.5 crossings on every link from slot
18,040 to its end at slot 60,440 (1.06 ms), with seeds at 150 kHz and
accepts at 100 kHz, and drops nothing. Its deepest queue is the record FIFO
at 54 of 512 words, and every other queue holds at most half its depth.

## Not covered

The forwarded clock of a hit link is never stopped in these runs. The comma
gaps of the worst-case run are shorter than the 65 characters that the bound
allows, and only link 1 is made absent. The seed and timing lanes keep an
ideal eye in every run.

## Repeat on commit `a72a663`

The four runs were repeated with `make long-runs` on commit `a72a663`,
which registers the lanes aligned, bank clear and link lost crossings, the
configuration reset release, the readout framer's write port and the
register access response length.

```
long_rates: 264 passed, 0 failed, 79 s
long_link_loss: 31 passed, 0 failed, 60 s
long_bunch_loss: 285 passed, 0 failed, 114 s
long_realign_worst: 16 passed, 0 failed, 128 s
```

Every slot of the recovery table is the same as above: the first word of
link 1 at slots 24,351 and 26,181 (7.8 and 140.8 µs), the engine reset
released at slot 32,342, the bunch lanes aligned at 32,592 and the first
candidate on a valid count at 36,136 (119.5 µs). The record FIFO of
`long_rates` again peaks at 54 of 512 words. The lanes aligned flag, now
one hit gearing cycle later, changes no slot of the recovery table.

## Repeat on commit `958cce7`

The four runs were repeated with `make long-runs` on commit `958cce7`,
which adds the framer's header decode one word ahead, the local copies of
the system reset and the 16-bit slices of the quasi-static compare.

```
long_rates: 264 passed, 0 failed, 97 s
long_link_loss: 31 passed, 0 failed, 66 s
long_bunch_loss: 285 passed, 0 failed, 125 s
long_realign_worst: 16 passed, 0 failed, 136 s
```

Every slot of the recovery table and the record FIFO depth of 54 of 512
words are again the same.

## Repeat on commit `203dc58`

The four runs were repeated with `make long-runs` on commit `203dc58`,
which adds the registered id comparison of register access, a copy of the
configuration reset for each start sequencer and the dispatch checks
worked out in the check stage.

```
long_rates: 264 passed, 0 failed, 119 s
long_link_loss: 31 passed, 0 failed, 66 s
long_bunch_loss: 285 passed, 0 failed, 130 s
long_realign_worst: 16 passed, 0 failed, 138 s
```

Every slot of the recovery table and the record FIFO depth of 54 of 512
words are the same again. After the bunch clock's return, link 1 now
resumes one slot earlier than links 0 and 2 (slot 32,345).


## Repeat on commit `7ff1ad6`

The four runs were repeated with `make long-runs` on commit `7ff1ad6`,
which adds the parallel id compare of register access (commits `5c39293`
and `06fe4e0`), the registered length sums and frame type of the receive
dispatch and the combination's pair shift registered in stage 3.

```
long_rates: 264 passed, 0 failed, 109 s
long_link_loss: 31 passed, 0 failed, 84 s
long_bunch_loss: 285 passed, 0 failed, 128 s
long_realign_worst: 16 passed, 0 failed, 151 s
```

Every slot of the recovery table is the same as on commit `203dc58`: the
first word of link 1 at slots 24,351 and 26,181, the engine reset released
at slot 32,342, the bunch lanes aligned at 32,592, link 1 resuming at
32,345 and the first candidate on a valid count at 36,136. The record FIFO
of `long_rates` again peaks at 54 of 512 words.


## Repeat on commit `867abaf`

The four runs were repeated with `make long-runs` on commit `867abaf`,
which registers the receive dispatch's frame type with the second EtherType
byte.

```
long_rates: 264 passed, 0 failed, 112 s
long_link_loss: 31 passed, 0 failed, 72 s
long_bunch_loss: 285 passed, 0 failed, 126 s
long_realign_worst: 16 passed, 0 failed, 150 s
```

The logs and reports of the four runs are byte for byte those of commit
`7ff1ad6`, so every slot of the recovery table and the record FIFO peak of
54 of 512 words are unchanged.


## Repeat on commit `82f93bf`

The four runs were repeated with `make long-runs` on commit `82f93bf`,
which registers the register access response's last-byte flag and the
sticky status clear decode.

```
long_rates: 264 passed, 0 failed, 98 s
long_link_loss: 31 passed, 0 failed, 68 s
long_bunch_loss: 285 passed, 0 failed, 120 s
long_realign_worst: 16 passed, 0 failed, 131 s
```

The logs and reports of the four runs are again byte for byte those of
commit `7ff1ad6`, so every slot of the recovery table and the record FIFO
peak of 54 of 512 words are unchanged.
