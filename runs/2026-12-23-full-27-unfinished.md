# Full-size run 27: heap placer without regions

Run 27 places and routes the netlist of run 26 (commit `f9b7890`, 70,732
logic cells, 84%) with the settings that came out of run 26's experiments:
no placement regions and the heap placer. Its four seeds were started by
hand at 08:03 (seed 1) and 08:23 (seeds 11, 23 and 37) with the command of
the `make full` recipe of commit `15d4b82`. The floorplan script they ran
held an empty region list where the committed one holds none, which places
the same cells on the same sites, and seed 1 ran without
`--detailed-timing-report`, which the crossing check does not read. Seed 1
was also placed with the static placer and no regions for comparison.

No seed had finished routing when the runs were stopped at 09:47, so run 27
gives no routed timing, crossing figure, placement picture or bitstream,
because nextpnr writes its design only at the end.

## Placement

Every seed legalized and finished its refinement. The placement estimates of
nextpnr are listed below in MHz, with seed 1 of run 25 (static placer with
regions, 76% of the logic cells) for comparison. They are estimates before
routing, which in runs 23 to 25 came out 19 to 28% below the routed figures.

| Clock (target) | Run 25 seed 1 | Seed 1 | Seed 11 | Seed 23 | Seed 37 | Seed 1, static |
|---|---|---|---|---|---|---|
| engine (80) | 81.9 | 74.4 | 69.9 | 72.4 | 71.2 | 65.9 |
| system (125) | 110.5 | 97.2 | 97.2 | 91.1 | 98.8 | 95.4 |
| bunch gearing (100) | 115.2 | 99.7 | 93.1 | 91.7 | 99.1 | 110.1 |
| hit gearing 0, 1, 2 (100) | 134.2, 130.0, 126.0 | 129.2, 126.7, 93.2 | 128.5, 133.2, 89.1 | 141.2, 134.1, 99.5 | 124.1, 131.7, 94.8 | 82.7, 70.0, 96.8 |
| RGMII receive (125) | 152.3 | 113.5 | 107.5 | 124.0 | 95.9 | 150.7 |

Without its region, hit link 2 lost about a quarter of its estimate on every
heap seed, and the links on the left side lost more with the static placer.
Every estimate of the engine and system clocks lies 10 to 20% below that of
run 25.

## Routing

router1 slowed on every seed once fewer than about 100,000 arcs were left,
with batches of 1,000 arcs taking up to 423 s.
The last router1 line of each seed before the runs were stopped at 09:47 is
listed below.

| Seed | Placer | Arcs processed | Arcs left | Router time | Last 1,000 arcs |
|---|---|---|---|---|---|
| 1 | heap | 497,000 | 44,827 | 3,808 s | 26 s |
| 11 | heap | 383,000 | 92,626 | 1,880 s | 106 s |
| 23 | heap | 343,000 | 105,817 | 2,255 s | 423 s |
| 37 | heap | 337,000 | 103,148 | 2,771 s | 184 s |
| 1 | static | 544,000 | 36,237 | 3,550 s | 5 s |

## Cause and next step

The design is too full for nextpnr-ecp5 at 84% of the logic cells with
these placers. The neighbour tie rule alone adds about 6,300 logic cells and
6,150 flops. The next run needs the area back near the 76% of run 25, for
example with a peak unit that keeps a three-beat window of five beats
delivered by the rasterizer, or with the link regions restored once the
device has room for them.
