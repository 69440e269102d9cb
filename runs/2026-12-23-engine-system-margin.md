# Engine and system margin of seeds 23 and 37: causes, fixes and unit timing

Run 25 met every clock on all four seeds, but seed 23 kept 0.9% on the
engine clock and 9.4% on the system clock, and seed 37 kept 9.7% on the
system clock. The four paths below were traced from the nextpnr logs of run
25 (and of run 24 for the seed lookup) to the RTL by the `src` attributes
of their cells in `routed.json`. Each is fixed at its cause in the unit that
holds it, on commits `ae6db10` to `8bf2126`.

## Causes and fixes

**Engine clock, calibration unit.** The path of seed 23 started at a slot
pointer of station 2's calibration unit (`hit_calib.sv`, slot control),
went through the pointer compare into the road pick, then through the read
address mux of the history EBR into the flag of the read and write
collision check that synthesis adds beside that EBR. It took 12.39 ns, of
which 10.19 ns was routing over seven hops. The pick is now registered
with the read pointer before it addresses the history, and each slot
pointer has its own incrementer, so the pick only selects. The entries are
read in the same order and checked against the same window, and the
calibration testbenches give the same roads. A road ends one engine cycle
later.

**Engine clock, seed lookup.** In run 24 the engine ready and the seed
FIFO stamp compare of the seed gate fanned out to the enable of the 144
flops of the seed register in `seed_geometry` (10.89 ns, seed 23). The
register now takes the seed at its input in every idle cycle, so its
enable depends on the step register alone.

**System clock, quasi-static copy.** The path of seed 23 ran from the
`SEED_LATENCY` register through a 16-bit slice compare of the engine copy
into its `slice_differs` flop (7.31 ns, 5.81 ns routing), with the compare
split between the register file and the held bus 22 columns apart. The
register bus is now sampled in `quasi_static` before the compare, so the
long route ends at a flop and the compare runs between the sample and the
held bus. An update reaches the copies one system cycle later. The flops
of crossings 10, 11 and 12 keep their names.

**System clock, hold-over supervisor.** The path of seed 37 started at a
counter of `bunch_holdover` and went through the edge count range compare
and four LUT levels into the enable of the since-switch counter (7.30 ns,
5.26 ns routing). Every counter compare is now read from a flag that is
loaded with the compare of the counter's next value. The unit was run in
lockstep against its previous version for 4,000,000 system cycles with
random bunch clock stops, period changes, lock drops and resets, with
small limits (1,022 changes of `lock_late`) and with the default ones, and
every output was equal in every cycle. A copy with one flag compare off by
one was caught within its first 4,000 cycles. The lockstep testbench is not
part of the repository.

## Unit timing

Each unit was placed and routed alone with `make ooc`, `--placer static`
and seed 1, before on commit `12ed1b6` and after on commit `8bf2126`. A
unit is held to a third above its clock out of context (107 MHz for the
engine clock and 167 MHz for the system clock). Frequencies are in MHz.

| Unit | Clock | Before | After |
|---|---|---|---|
| hit_calib | engine, 80 | 136.22 | 143.72 |
| seed_geometry | engine, 80 | 128.83 | 125.50 |
| bunch_holdover | system, 125 | 234.19 | 264.69 |
| station_engine | engine, 80 | 114.46 | 111.62 |

The worst path of `hit_calib` alone moved from the pointer loop through the
pick and the incrementer (7.34 ns) to the scan start of the seed queue
(6.96 ns). The seed gate lies outside `seed_geometry`, so its figure alone
does not show the fix and moves within the spread of one placement. A
first form of the hold-over flags, which compared the counter's next value
after its adder, gave 192.42 MHz and was replaced by the compare of the
present count against the constant less one. `quasi_static` has no
out-of-context figure, because its width is set by each instance. Both
figures of `station_engine` are set by the same long adder chain of the
refit (`peak_refit.sv`, line 342), which is not changed here, so they show
the spread between placements and not the calibration unit.

## Floorplan

The calibration units were left free. In run 25 the central 80% of the
cells of every calibration unit spanned 31 to 56 columns and 16 to 36 rows
on all four seeds, and station 2's unit on seed 23 was no wider than on
the seeds that kept 29% or more on the engine clock, as listed below. The
slow path of seed 23 was therefore a long chain of logic placed across its
unit, not a unit drawn out further than on other seeds. Bands for the
station engines stalled the legalizer on the netlist of run 2, and the
calibration units fixed at the middle of their stations in run 10 drew
their logic out over 60 columns, so no region is justified by these
reports.

| Seed | Station 0 | Station 1 | Station 2 |
|---|---|---|---|
| 1 | 51 × 26 | 31 × 36 | 42 × 17 |
| 11 | 53 × 23 | 36 × 35 | 38 × 18 |
| 23 | 56 × 23 | 40 × 33 | 39 × 16 |
| 37 | 55 × 23 | 42 × 36 | 42 × 18 |

The table gives the columns and rows between the 10th and 90th
percentile of the placed cells of each calibration unit.

## Full-size synthesis

The full design was synthesized on commit `8bf2126`. It gave 43,703 LUT4
and 51,529 flip-flops, against 42,210 LUT4 and 51,119 flip-flops for run
25. About 370 of the added flip-flops are the samples of the three
quasi-static copies. During the LUT mapping, ABC stopped on an internal
assertion in its `&mfs` step, and Yosys went on with the mapping written
before that step, so the netlist lacks that optimization, which accounts
for the added LUT4:

```
ABC: + &mfs
ABC: yosys-abc: /.in/yosys/abc/src/misc/util/abc_global.h:312: int abc::Abc_LitIsCompl(int): Assertion `Lit >= 0' failed.
Warning: ABC: execution of command ""/usr/local/bin/yosys-abc" -s -f /tmp/yosys-abc-JULrqE/abc.script 2>&1" failed: return code 134.
```

The synthesis of run 25 shows no such failure, and none of the
out-of-context runs of the changed units does. A second synthesis with the
previous `bunch_holdover.sv` and `quasi_static.sv` and the new
`hit_calib.sv` and `seed_geometry.sv` stopped at the same assertion, so
one of the two engine changes brings it out. Which one was not found.
That netlist gave 43,624 LUT4 and 51,178 flip-flops.

The netlist scan of commit `8bf2126` matched rows 10, 11 and 12 of the
crossing table (299, 27 and 50 paths) but failed on row 26, because the
flop of the engine reset synchronizer in the bunch timing unit took the
name of an unrelated net. The scan of the second netlist passed, with 2
paths on row 26 and the same counts on rows 10 to 12.

```
unlisted engine -> bunch_gear: clocks.engine_rst_TRELLIS_FF_Q rtl/clock_reset.sv:408.3 -> timing.candidate_late_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_Q.LSR rtl/bunch_timing.sv:731.3
```

No full-size placement and routing was made on these commits, so the
margins of seeds 23 and 37 after the fixes are not known.

## Tests

The runs below were made on commit `8bf2126`.

| Run | Result |
|---|---|
| `make lint` | passed, no warning |
| `tb/engine/run.sh` | peak 1,000 roads, calibration 300 and 3 × 150 roads with 0 errors and hits at least 8 cycles apart, seed lookup 2,000 seeds, station engine 3 × 150 seeds with 0 mismatches, all passed |
| `make sim`, six cases | basic 6, worst_road 3, full_rate 22, reset_engine 7, stale_votes 12, segment_select 14 checks passed, 0 failed |
| `make xcheck` | 0 unknown, and the copy without the PHY reset caught with 11,265 unknown values |
| `make unit-clock regs-unit net-unit` | passed under both simulators where built, 6,282 network checks |
| `make crossing-scan` | failed on row 26, see above |

The worst_road and full_rate cases check that every candidate leaves
exactly 320 crossings after its seed. The station engine testbench gives
the longest time from seed to segment of each stream, listed below in
engine cycles. The registered pick adds one cycle before the road buffer,
and the hand-over to the rasterizer follows the free-running rotation
phase, so the longest time grew by 4 cycles on one stream and not on the
other two.

| Stream | Before (`12ed1b6`) | After (`8bf2126`) |
|---|---|---|
| stream | 535 | 535 |
| writes | 533 | 537 |
| close | 623 | 623 |
