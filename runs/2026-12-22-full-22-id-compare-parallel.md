# Full-size run 22: three seeds meet every clock, the committed seed misses the system clock

Run 22 was made with `make full` on commit `5c39293`, with the floorplan of
commit `f497a01`, `--placer static --router router1` and seeds 1
(committed), 11, 23 and 37. Against run 21 it compares the request id with
every entry's id in parallel. Commit `06fe4e0` writes the same logic in a
form that Icarus elaborates, and no full-size run of it is recorded.

## Figures

Packing placed 65,335 LUT cells (78%) and 51,091 flip-flops (61%). Routed
frequencies in MHz from the nextpnr logs, with the margin over each target:

| Clock | Target | Seed 1 (committed) | Seed 11 | Seed 23 | Seed 37 |
|---|---|---|---|---|---|
| engine | 80 | 85.50 (6.9%) | 85.30 (6.6%) | 80.31 (0.4%) | 85.04 (6.3%) |
| bunch gearing | 100 | 125.60 (25.6%) | 122.14 (22.1%) | 120.73 (20.7%) | 118.78 (18.8%) |
| system | 125 | **121.57 (fail)** | 135.10 (8.1%) | 135.15 (8.1%) | 131.96 (5.6%) |
| RGMII receive | 125 | 158.68 (26.9%) | 155.62 (24.5%) | 159.52 (27.6%) | 153.33 (22.7%) |
| hit gearing, lowest | 100 | 134.34 (34.3%) | 134.66 (34.7%) | 137.42 (37.4%) | 137.16 (37.2%) |
| hold violations | 0 | | 0 | 0 | 0 |
| router1 | | 684 s | 1,104 s | 1,232 s | 1,180 s |

Seeds 11, 23 and 37 meet every clock with no hold violation, and the
summary checks their cross-clock paths against the crossing table. The
netlist smoke test passed (1,370 crossings in 409 s, 11 checks). `make
full` stopped at the summary because the committed seed failed, so no
bitstream was packed.

## Causes

```
seed 1   network.dispatch udp_length -> seven LUT levels -> is_arp stage   8.23 ns
seed 37  register access lookup -> claim entry carry chain                 7.58 ns
seed 23  station 0 calibration setup_flight -> queue (engine clock)       12.45 ns
```

The id compare is no longer the worst path of any seed. The worst system
path of seeds 1, 11 and 23 runs from the received UDP length through seven
LUT levels into a flop of the dispatch's protocol decision, which commit
`c30b8ad` moved into the check stage but did not shorten. The engine clock
lost margin on every seed against run 21 (85.3 to 85.5 MHz against 90.5 to
98.8), through the calibration queue of station 0 and the combination's
pair index, with no RTL change in those units; the placement of the
engines moved with the 1,900 more LUT cells of this netlist.

## Next fixes

- Split the dispatch's length checks into a compare stage of their own,
  registered before the protocol decision.
- Pipeline the calibration unit's in-flight setup into its queue and the
  combination's pair index, which are within 7% of the engine clock on
  every seed.

The placement image of seed 1 is `2026-12-22-full-22-placement.png`.
