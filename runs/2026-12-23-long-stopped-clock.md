# Long runs: hit links whose forwarded clock stops

The worst-case realignment run of release 1.0 kept the forwarded clock of
link 1 running, sent a comma at least every five characters and made only
one link absent, so the bound of "Sector Trigger Specification", section
11.2, was reached by arithmetic in two of its terms. Two runs were added to
`make long-runs` to close that gap, and the four runs of the release were
repeated with them. All six were made on the working copy that became the
commit of this record, with the shared link drivers of commit `62ec7d3` and
the RTL of release 1.0 (`82f93bf`).

```
long_rates: 264 passed, 0 failed, 216 s
long_link_loss: 31 passed, 0 failed, 156 s
long_bunch_loss: 285 passed, 0 failed, 248 s
long_realign_worst: 16 passed, 0 failed, 301 s
long_realign_stop: 16 passed, 0 failed, 296 s
long_realign_all: 16 passed, 0 failed, 313 s
```

The run times are longer than those of the release record because the six
runs shared the machine with other work.

## Setup

Both new runs use the production eye search, the 48-tap eye of taps 8 to 55
on every hit lane and trials outside the eye that fail on the last character
of their dwell, as `long_realign_worst` does. The steps of a stopped link are
listed below.

| Step | Slot |
|---|---|
| Forwarded clock held low and both lanes held, line taken as absent | 20,040 |
| Clock returns with random bits on the line | 22,040 |
| Line valid again once both lanes have passed tap 48 | 22,760 to 26,720 |
| Full blocks on the stopped links, 20 M words/s | 22,040 to 40,720 |
| Seeds | before 19,700 and from 1 ms after slot 26,720 |

`long_realign_stop` stops link 1 and `long_realign_all` stops all three
links together. During the full blocks each lane carries 16 words back to
back and then one comma, so the commas are exactly 65 characters apart on
both lanes of every stopped link (counted from the generated symbol files).
The transmitter model of these runs keeps only 2 crossings between the
starts of successive words and drops the 2.5-crossing spacing of the other
runs, because a comma gap of 65 characters on both lanes needs the full link
capacity.

## Recovery

The report of `long_realign_stop` shows the steps below.

```
NOTE slot 20040: hit link 1 absent, random bits on its line
NOTE slot 20102: hit link 1 lost high
NOTE slot 20395: hit link 1 aligned low
NOTE slot 22040: forwarded clock of hit link 1 returns
realign hit link 1: gearing reset released 8.6 us after the clock returned
NOTE slot 22997: hit link 1 returns, lanes at taps 49 and 49
NOTE slot 29969: hit link 1 lane 0 locked at tap 31, eye 8 to 55
NOTE slot 29971: hit link 1 lane 1 locked at tap 31, eye 8 to 55
realign hit link 1: first word taken 176.1 us after the return, limit 1000 us
realign hit link 1: first word taken 200.0 us after the forwarded clock returned
```

The link was flagged lost 62 crossings after the stop by the engine side's
watch of the gearing clock, and its gearing domain was reset at the end of
the next presence window. After the return the lanes failed their stored tap
on the noise, scanned and were past the eye 957 crossings after the clock
came back. The figures of every stopped link are listed below, with the sum
of the reset release and the realignment after the valid line, which are the
terms of the 337.1 µs bound.

| Run | Link | Gearing reset released after the clock (µs) | First word after the valid line (µs) | Sum (µs) | First word after the clock (µs) |
|---|---|---|---|---|---|
| long_realign_stop | 1 | 8.6 | 176.1 | 184.7 | 200.0 |
| long_realign_all | 0 | 8.6 | 176.1 | 184.7 | 200.1 |
| long_realign_all | 1 | 8.6 | 176.1 | 184.7 | 200.0 |
| long_realign_all | 2 | 8.6 | 176.1 | 184.7 | 200.0 |

Every link realigns within the 337.1 µs bound and the 1 ms of the
requirement, also when counted from the return of the clock. The first word
comes 35.3 µs later after the valid line than in `long_realign_worst`
(140.8 µs), although both runs reject the same 26 trials after the return,
because every trial that starts without held framing now waits up to 65
characters for its comma instead of 5. The three links of `long_realign_all`
lock within 3 crossings of one another.

## Release runs repeated

The recovery slots of the four release runs are those of the release record
on `82f93bf`, so the move of the link drivers changed no stimulus.

| Run | Step | Release record | This run |
|---|---|---|---|
| long_link_loss | first word of link 1 | 24,351 | 24,351 |
| long_realign_worst | first word of link 1 | 26,181 | 26,181 |
| long_bunch_loss | engine reset released | 32,342 | 32,342 |
| long_bunch_loss | link 1 words resume | 32,345 | 32,345 |
| long_bunch_loss | bunch lanes aligned | 32,592 | 32,592 |
| long_bunch_loss | first candidate on a valid count | 36,136 | 36,136 |
| long_rates | deepest record FIFO | 54 of 512 | 54 of 512 |

## Checks seen to fail

`long_realign_all` with `+realign_limit_us=150` gave a FAIL line for each of
the three links. A seed placed at slot 2,300 of a stop case, inside the
uncertain return of the link, was refused by the case generator (`seed at
2300 is ambiguous against the loss of link 1`), and so was a stop of 400
slots, which may leave the clock present. The top-level cases
`stop_link0` to `stop_link2` and `stop_links` fail a link that comes back
through a coarse scan instead of the trial of its stored tap. On a copy of
`rtl/lvds_rx_lane.sv` that never tries the stored tap, `stop_link1` gave
`FAIL slot 3056: hit link 1 scanned after its clock stop` with every
candidate still matching.

## Not checked

The two clock windows were measured at 8.6 µs, not at their bound of
16.4 µs, because the presence windows run at a fixed phase in the
simulation. The comma gaps of 65 characters were run only on the stopped
links and only after the clock's return, and the seed and timing lanes keep
an ideal eye. The `COMMA_TIMEOUT` of release 1.0 (100 characters) was in the
RTL of these runs.
