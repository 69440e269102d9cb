# Full-size run 23: three seeds meet every clock, seed 11 does not finish routing

Run 23 was made with `make full` on commit `7ff1ad6`, with the floorplan of
commit `f497a01`, `--placer static --router router1` and seeds 1
(committed), 11, 23 and 37. Against run 22 it registers the receive
dispatch's length sums and frame type before the decision, selects the
combination's pair shift in stage 3 and tests the quantizer's range by the
sign bits, and it holds the Icarus form of the parallel id compare (commit
`06fe4e0`). `.ci/run` and `make long-runs` were made on the same commit.

## Figures

Synthesis gave 42,267 LUT4 and 7,782 CCU2C. Packing placed 63,547 LUT
cells (76%), 51,105 flip-flops (61%), 157 DP16KD and 72 MULT18X18D.
Routed frequencies in MHz from the nextpnr logs, with the margin over each
target:

| Clock | Target | Seed 1 (committed) | Seed 11 | Seed 23 | Seed 37 |
|---|---|---|---|---|---|
| engine | 80 | 103.50 (29.4%) | not routed | 104.67 (30.8%) | 99.63 (24.5%) |
| bunch gearing | 100 | 134.03 (34.0%) | not routed | 131.37 (31.4%) | 127.31 (27.3%) |
| system | 125 | 137.85 (10.3%) | not routed | 129.67 (3.7%) | 142.13 (13.7%) |
| RGMII receive | 125 | 182.92 (46.3%) | not routed | 171.06 (36.8%) | 181.42 (45.1%) |
| hit gearing, lowest | 100 | 132.57 (32.6%) | not routed | 134.03 (34.0%) | 132.14 (32.1%) |
| hold violations | 0 | 0 | | 0 | 0 |
| SA placement | | 994 s | 791 s | 856 s | 1,129 s |
| router1 | | 2,187 s | stopped | 3,124 s | 3,853 s |

Seeds 1, 23 and 37 meet every clock with no hold violation, and every
reported cross-clock path of each ends on a listed crossing within its
bound. The committed seed keeps at least 10.3% on every clock. Seed 11 was
stopped by the 10,800 s limit of `make full` (nextpnr exit status 124) with
28,627 arcs still to route after 9,075 s of router1, so it has no routed
figure; its placement estimates were 78.09 MHz on the engine clock and
103.99 MHz on the system clock, like those of the other seeds (72.97 to
80.63 and 101.33 to 104.73).

The summary passes, because the committed seed passes, and lists seed 11 as
failed. `make full` then packed the bitstream of seed 1 (1,689,185 bytes,
not committed), and the four-state run passed (the copy without the PHY
reset caught with 11,265 unknown values) and line coverage reached 92.1%
(4,339 of 4,713 lines). The netlist smoke test passed: 1,370 crossings of
`segment_select` in 1,266 s, three candidates, four register writes and
four readout frames matched, 11 checks. `.ci/run` from a clean clone with an
empty HOME passed on the same commit in 32 min 44 s while the synthesis and
placement of this run shared the machine, with 14 of 14 planted faults
caught.

## Worst paths

```
seed 1   engine  timing seed FIFO read data -> carry chain -> seed lookup write    9.66 ns (5.59 ns routing)
seed 1   system  bunch reference count -> hold-over late-lock compare              7.25 ns
seed 23  system  dispatch byte position -> eight LUT levels -> header field enable 7.71 ns
seed 37  system  register access match -> claim entry -> decision register        7.04 ns
```

The dispatch length decision of run 22 and the calibration and pair index
paths of the engine clock no longer appear. The engine clock gained 14 to
24 MHz on seeds 1, 23 and 37 against run 22.

The system path of seed 23 runs through eight LUT levels whose cells carry
merged names of the register file and the dispatch. The source attributes
of its end cells place it in the receive dispatch: it starts at the byte
position registers of the field stage and ends on the clock enable of a
header field register (`rtl/net_rx.sv`, field stage and header field
registers). Two of its LUTs carry the name of the frame type compare
(`is_arp`), so the compare and the position enables of the ARP and IPv4
address fields most likely meet on this path; the exact enable was not
traced. Registering the frame type once the Ethernet type bytes are taken
would remove the compare from it; that change has not been made or run.

## Routing time

Router1 took 2,187 to 3,853 s on the three seeds that finished, against
684 to 1,232 s in run 22 and 630 to 2,142 s in run 21, with 1,800 fewer LUT
cells than run 22. To find where seed 11 is congested, seeds 1 and 11 were
placed again outside `make full` with the same options and routed with
router2 and its congestion heat maps for a few iterations, then stopped. At
iteration 3 seed 11 had 36,851 overused wires against 33,752 for seed 1,
and the box of columns X12 to X71 and rows Y16 to Y31 held 16.9% of its
overuse against 11.0% for seed 1. In the placement of seed 1 that box holds
the calibration units of all three stations, the network unit, register
access, the engine copy of the registers and the link receivers of links 0
and 1. The nets that crossed the most overused wires were those of the
three voting units (about 10,000 crossings each), register access and the
calibration units, as in run 9. The overuse is spread over the device, and
no single fix was found that the heat maps justify. The floorplan leaves the
calibration units free because earlier regions for them stalled the
legalizer or drew their logic out (`flow/floorplan.py`).

## Open

- Seed 11 does not finish routing within the 3-hour limit, so every clock
  on all four seeds is not shown for this commit.
- Seed 23 keeps 3.7% on the system clock, below the 10% aimed at.

The placement image of seed 1 is `2026-12-22-full-23-placement.png`.
