# Model resolution run

The bit-exact model was run on generated roads to check the segment
resolution and the search-space coverage against the specification's targets
(σθ ≤ 1 mrad and σr ≤ 1 mm on the central 95% of segments, the true segment
inside the search space in at least 95% of roads). Both targets are met with
the release 1.0 peak rule and with the neighbour tie rule that replaced it.

## 1. Release 1.0 run

The first run was made at commit `559725f44b44a4db93b5fc64c83e0c4956f656b1`.
The model, its scripts and its tests were not yet committed at that time, so
the working tree held them as untracked files. The commands were:

```
python3 model/resolution.py --roads 10000 --seed 1
python3 model/resolution.py --roads 10000 --seed 1 --rate 0
```

Each run draws 10,000 seeds, so 30,000 station roads. The first run adds
16 M background hits/s per station, the specification's maximum. The seed
smearing is the assumed coarse-trigger figure (σ 4 mm, σ 10 mrad, 2% outliers)
and was not changed. σ is the standard deviation after the lowest and highest
2.5% of the valid segments are removed. The run gave σθ = 0.231 mrad,
σr = 0.035 mm and 97.84% of roads inside the search space, and 0.223 mrad,
0.034 mm and 97.79% without background. Background costs little because a
road of ±36 mm and 32 crossings of drift time takes in about one background
hit at the full rate. The roads outside the search space are the seed
outliers, and almost every invalid segment belongs to one of them.

## 2. Cause of the tail

The central 95% hides a tail, so the script now also counts the valid
segments beyond 1 mrad and beyond 1 mm, and the misses beyond 0.6 mrad or
0.2 mm. Its `--exact` option finds every hit with its true radius and puts
the seed on the track, without background. With the 1.0 rule, 1,000 exact
seeds (3,000 roads) gave 82 misses, 11 of them among the first 300 roads. The
record of release 1.0 counted 9 of 300 with a check that was not committed,
so that figure could not be repeated exactly.

Of the 82 misses, 68 are ties. Several columns share the largest count, and
they do not form one run. A ridge of four to six adjacent columns lies around
the true angle, and one or two single columns about 2 mrad away tie with it.
The 1.0 rule takes the lowest tied column, which is often such a single
column. For example, one road had its true line at column 64.1 and a count of
5 in columns 60, 62 to 66 and 68, with column 61 at 4. The peak was column
60, and the refit used all 9 hits but put the smallest drift circle
(0.29 mm) on the wrong side of that line, so the segment was 0.61 mrad off.
A fit from the true cell of the same road is 0.006 mrad off.

The chosen column was a plateau of its own in 10 of the first 11 misses, and
no miss had more than one bin of its count in that column. The centre of the
contiguous plateau in θ and r would therefore have left these segments where
they were. In 9 of the 11, another of the tied columns gives a segment within
0.6 mrad and 0.2 mm.

The other 14 misses are not ties. With the seed exactly on the track, the
true line lies on the corner of four cells (between columns 63 and 64 and on
the lower edge of bin 64), its votes split, and a line about 2 mrad away
collects one vote more. No tie rule changes these roads, and they are rare
with smeared seeds, where the line falls anywhere in its cell.

## 3. Fix

Ties between columns are now broken by the sum of the maximum counts of the
two neighbouring columns, then by the lower column ("Datapath", section 8).
A ridge of tied columns beats a single column of the same count, the peak is
still a cell with the largest count, as in "Fast track segment finding in the
Monitored Drift Tubes of the ATLAS Muon Spectrometer using a Legendre
transform algorithm", section 3.1, and two separate tied peaks are never
averaged into a cell between them. The peak unit ranks the four beats of the
column maxima from a ring of its own, which costs 3 engine cycles and no
longer bank hold ("Sector Trigger Specification", section 7).

The cost out of context (`make ooc UNIT=peak_refit`, 80 MHz) is listed
below for one peak unit. The ring holds 1,792 of the 2,051 added
flip-flops, and the multipliers and block RAMs are unchanged.

| Peak unit | Commit | LUT4 | CCU2C | Logic cells | Flip-flops | MULT18 | EBR | Fmax |
|---|---|---|---|---|---|---|---|---|
| Release 1.0 rule | `12ed1b6` | 2,097 | 516 | 3,395 | 1,784 | 6 | 2 | 114.5 MHz |
| Neighbour rule | `393d075` | 3,513 | 796 | 5,503 | 3,835 | 6 | 2 | 107.9 MHz |

The worst path of the unit runs from the registered slot through the
neighbour select, the 8-bit sum and the first compare of the tree (9.26 ns
of 12.5 ns). The three stations add about 6,300 logic cells and 6,150
flip-flops to the image. The synthesis and packing of the whole design at
commit `393d075` (`make synth`, `make pack`) give the figures below, next to
those recorded for run 25.

| Whole design | LUT4 | CCU2C | Packed logic cells | Flip-flops | MULT18 | EBR |
|---|---|---|---|---|---|---|
| Commit `82f93bf` (run 25) | 42,210 | 7,780 | 63,486 (76%) | 51,119 (61%) | 72 | 157 |
| Commit `393d075` | 46,945 | 8,549 | 70,143 (84%) | 57,272 (68%) | 72 | 157 |

Four other rules were compared on the same histograms with a study script
that is not part of the repository. On 3,000 exact roads and 30,000 smeared
roads at 16 M hits/s they gave the misses and tails listed below.

| Rule | Exact misses | Beyond 1 mrad | Beyond 1 mm |
|---|---|---|---|
| Lowest tied column (1.0) | 82 | 1.91% | 0.33% |
| Centre of the longest run of tied columns | 18 | 0.88% | 0.13% |
| Median of all tied columns | 18 | 0.74% | 0.11% |
| Count weighted 1, 2, 1 over three columns | 11 | 0.72% | 0.12% |
| Neighbour sum on ties (chosen) | 15 | 0.74% | 0.12% |

The median of all tied columns can fall between two separate peaks, so it is
not allowed. The weighted count can move the peak off the largest count, and
it gains only on exact roads. Taking the centre of the offset plateau in the
peak column as well changed no miss.

## 4. Result

The figures below were made with the script of commit `4d69f8a` and the
datapath of release 1.0, then on commit `fe3ee78` with the new rule. The
commands were those of section 1 and `--roads 1000 --seed 1 --exact`. The
tails are fractions of the valid segments.

| Run | Rule | Valid | σθ | σr | Inside | Beyond 1 mrad | Beyond 1 mm | Misses |
|---|---|---|---|---|---|---|---|---|
| 16 M hits/s, 30,000 roads | 1.0 | 98.08% | 0.2306 mrad | 0.0347 mm | 97.84% | 1.91% | 0.33% | 1,230 |
| 16 M hits/s, 30,000 roads | neighbour | 98.08% | 0.2203 mrad | 0.0335 mm | 97.84% | 0.74% | 0.12% | 826 |
| No background, 30,000 roads | 1.0 | 98.03% | 0.2229 mrad | 0.0336 mm | 97.79% | 1.74% | 0.24% | 1,045 |
| No background, 30,000 roads | neighbour | 98.03% | 0.2139 mrad | 0.0325 mm | 97.79% | 0.65% | 0.12% | 661 |
| Exact, 3,000 roads | 1.0 | 100% | 0.0818 mrad | 0.0085 mm | 100% | 1.13% | 0.10% | 82 |
| Exact, 3,000 roads | neighbour | 100% | 0.0220 mrad | 0.0052 mm | 100% | 0.10% | 0.10% | 15 |
| Target | | | ≤ 1 mrad | ≤ 1 mm | ≥ 95% | | | |

On the first 300 exact roads the misses fall from 11 to 2. The report lines
of the 16 M run with the new rule are:

```
station  roads    valid   kept sigma_mrad  sigma_mm   inside  overflow   >1mrad     >1mm  misses
inner    10000   0.9805   9315     0.2183    0.0331   0.9781         0   0.0065   0.0011     262
middle   10000   0.9829   9337     0.2202    0.0336   0.9808         0   0.0080   0.0014     266
outer    10000   0.9790   9300     0.2224    0.0337   0.9764         0   0.0076   0.0011     298
all      30000   0.9808  27952     0.2203    0.0335   0.9784         0   0.0074   0.0012     826
result: PASS
```

Of the 15 exact misses left, 14 are the split votes of section 2 and one is
a tie. In the 16 M run, 217 segments lie beyond 1 mrad, against 563 before,
and 31 of them belong to roads whose true segment is outside the search
space.

## 5. Not checked

The 186 segments beyond 1 mrad with the true segment inside the search space
were not classified further. Only random seed 1 was run at full size. The
full-size image was not placed and routed with the new peak unit, so the
effect of 84% packed logic cells on the engine clock margin and on
congestion is not known.
Multiple scattering, delta rays and dead tubes are not modelled, and the seed
figures are assumptions that the coarse trigger must confirm.
