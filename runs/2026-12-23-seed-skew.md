# Seed skew cases: open eyes in the top-level testbench

The seed skew cases passed with the seed tap correction removed. Both bunch
lanes locked on their stored tap 24, so the correction saw a tap difference
of 0 and had nothing to correct. A probe on the seed lane's IDDRX2F model
showed why a closed eye made no difference:

```
PROBE edge 4905000 mod 0 last_change -1000000000.000000 mod 0 pad_delayed tap 24 window 1500
```

The delayed data changed 1,150 ps into every bit, but the model's
`always @(D)` block never ran under Verilator in the board top level, so its
last change time kept its initial value and no tap of any lane ever failed.
The unit testbenches, built as smaller designs, were not affected. The
change time is now taken on the edges of `D` (commit `0cbd695`), and a change
in the time step of the sampling edge is left to the simulator's order as
before (commit `c19f1c8`), which the DDR start testbench needs.

With the window in effect, the tap geometry limits what the correction can
change. A lane locks on its stored tap or on an eye centre between taps 46
and 98, so two lanes never lock a whole bit apart. The correction then moves
the stamp only when one lane samples across its bit edge and the other does
not. The cases now delay both bunch pairs by 550 ps, which puts the bit edge
at tap 78, and close the seed eye to taps 79 to 118 with a 1,500 ps window.
The seed lane centres on tap 98 and samples one bit earlier at the pins than
the timing lane on tap 24.

```
PROBE 27670000 timing_aligned 1 tap 24 seed_aligned 1 tap 98 window 1500 slip 1
```

The results are compared below.

| Run | seed_skew_early | seed_skew_late |
|---|---|---|
| Both lanes on tap 24, tap correction removed (M021) | not run | 6 passed, 0 failed |
| New cases | 5 passed, 0 failed | 5 passed, 0 failed |
| New cases, tap correction removed (M021) | 0 passed, 10 failed | 0 passed, 10 failed |

Without the correction every candidate leaves one crossing late:

```
FAIL frame in slot 1641: no seed SOF in slot 1321
```

All 34 top-level cases and the five hold runs pass with the window in effect.
The seed lane's full search ends near crossing 1,100, so the new cases place
their seeds from crossing 1,320 on. A tap difference of 50 taps or more with
both lanes on one side of their bit edges, where the correction would pick the
wrong bit, is not tried.
