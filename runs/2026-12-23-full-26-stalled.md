# Full-size run 26: strict legalizer stalled at 84% of the logic cells

Run 26 was made with `make full` on commit `f9b7890`, the first commit that
holds every RTL change of release 1.1: the link checks, the lane reports and
reference lock watch, the neighbour tie rule of the peak search, the
registered pick of the calibration unit, the idle seed load, the sampled
register bus of the quasi-static copies and the hold-over compare flags.

Synthesis gave 47,346 LUT4, 8,625 CCU2C and 58,828 flops (run 25: 42,210,
7,780 and 51,119), and packing 70,732 logic cells, 84% of the device against
76% in run 25. The tie rule accounts for about 6,300 logic cells and 6,150
flops of the growth.

```
Info:         TRELLIS_FF:   58825/  83640    70%
Info:       TRELLIS_COMB:   70732/  83640    84%
Info: Strict legalising 78341 cells...
```

On all four seeds the static placer reached its final strict legalization
between 07:11 and 07:15 and printed nothing more. The seeds were stopped at
08:21, after more than an hour in that step. The two netlist runs of the same
`make full` passed before it was stopped: the smoke test in 1,349 s (three
candidates, four register writes and four readout frames) and the event run
in 2,362 s (three candidates and two counter reads). There is no placement,
timing, crossing figure or bitstream.

## Cause

Single-seed experiments on the same netlist (seed 1) separated the
placement regions from the placer.

| Placer | Regions | Result |
|---|---|---|
| static | links and bunch timing | stalled in the strict legalizer (all four seeds) |
| static | links only | stalled in the strict legalizer, stopped after 8 minutes in it |
| heap | links and bunch timing | no legal site for a carry chain of the bunch timing unit after 10,001 attempts |
| heap | links only | no legal site for the reset flop of link 2's lane report copy |
| heap | none | legalized at every iteration and went on to refinement |

The contents of the regions hardly changed from run 25 (the bunch timing
unit keeps 1,798 LUT4 and 1,311 flops against 1,784 and 1,293), so the
regions did not fill from within. The placer failed in them once the whole
device reached 84%.

## Fix

The floorplan keeps the block RAM and multiplier sites of the station
engines and drops the three regions, and the full-size runs use the heap
placer (`PNR_PLACER`). Run 27 is made that way.
