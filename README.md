# Sector Muon Trigger Board

This repository holds the production image of a one-sector drift-tube muon
trigger board on the Lattice LFE5U-85F (speed grade 8, CABGA381). Within each
road seeded by the coarse trigger, the board calibrates the drift-tube hits of
three stations, votes them into a 128 by 128 Legendre histogram per station,
refits the peak to the drift circles, forms a momentum estimate from the
sagitta or the deflection angle and sends a candidate exactly 320 crossings
after its seed.

The RTL is SystemVerilog in `rtl/`, the bit-exact reference model is Python in
`model/`, and the testbenches are in `tb/`. The documents are in `doc/`.

| Document | Contents |
|---|---|
| `doc/specification.rst` | function, clocks, crossing arithmetic, windows, latency, rates, readout, resets, recovery, interface budgets |
| `doc/datapath.rst` | link formats, geometry and every integer step of the datapath |
| `doc/interface.rst` | ports with balls and standards, register map, contention outcomes |
| `doc/pin_plan.rst` | pin and bank plan, electrical settings and board routing |
| `doc/clock_reset_plan.rst` | clock inputs, PLL settings, clock crossings and reset tree |
| `doc/bring_up.rst` | board bring-up checklist, measurement of every assumed figure and acceptance limits |
| `doc/microarchitecture.rst` | modules and their boundaries |
| `doc/register_protocol.rst` | register access protocol and its model checks |
| `doc/model.rst` | reference model, track generator, vector and case formats |
| `doc/verification.rst` | case format, checks and planted faults |
| `doc/flow.rst` | build flow and its settings |
| `doc/design_review.rst` | review findings, fixes and covering tests |
| `runs/` | records of the deciding runs |

## Tools

The flow uses Yosys 0.69 (with `read_slang`), nextpnr-ecp5 0.11, ecppack with
the Project Trellis database, Verilator 5.046, Icarus Verilog 13 and Python
3.11 with NumPy. pytest is installed by the CI script. `make model` also needs
rumur (Debian package `rumur`) and a C compiler.

## Build and test

The test command is:

```
make ci
```

It lints the RTL, checks the generated tables and the pin plan, builds and
checks the flash file of the pin probe, runs the model tests, the unit
testbenches of the flash model, bank, rasterizer, station engine, tube
occupancy, lane, eye search, edge trial, FIFO, clocks, timing commands, 8b/10b code,
tables, readout, network and register access together with their planted
faults, the top-level testbench on every case of `tests/cases` (the network
cases at both RGMII timing settings, the `sof_return` cases on a second
build with the board's eye search and hold-over), the flash and boot cases of
`tests/cases/flash` and the host update program against the testbench
board, every register access script through the RGMII pins, the checker
self-tests, the four-state run and line coverage, synthesizes the whole
design, scans it for unlisted clock crossings, checks every PLL's VCO and
phase detector over its accepted references (`make pll-check`), packs it
with the I/O register check and runs the planted-fault check. `.ci/run` installs what CI needs and then runs the same command.
Outputs go to `build/` (`BUILD=<folder>` to change it).

The full-size flow runs outside CI:

```
make full
```

It scans the netlist for unlisted clock crossings, checks the PLL
settings, places and routes four seeds in parallel with the floorplan while the netlist smoke test and the
netlist event run go on beside them, writes a timing, utilization and
clock-crossing summary (every line of the crossing table against its own
routed path from the SDF of each seed) and a placement image coloured by
unit, packs the bitstream of the committed seed, builds and checks the flash
file with the golden and the updatable image (`make flash-image`) and runs
the four-state run and coverage. `make long-runs` runs the seven full-length simulations at the
production eye search,
`make ooc UNIT=<module>` times one module out of context, and `make model`
runs the register protocol model checks. Every result can be rebuilt from
the committed files with these targets.

## Firmware update

The configuration flash holds a golden image at address 0, which the
device loads at power-up, and an updatable image at 0x400000. The golden
image enters the updatable one only when the confirmation sector names it,
the CRC-32 that the board reads back over it matches and no request has
reached the board within the holding time of 10 s after start-up ("Sector
Trigger Specification", section 16). The golden image is written once
with a cable, as the flash file of "Build Flow", section 3.6. Every later
update goes over the network with `host/smt_update.py`, which needs Python
3 and nothing else.

### Commands

The program talks to the register port of the board given with `--board`
(default 10.0.0.2). Its commands are listed below.

| Command | Action |
|---|---|
| `info` | identification, image, build, boot status, flash ID and the stored records |
| `update FILE` | clears the confirmation, writes and verifies the image, boots it on trial, checks its `IMAGE`, confirms it, stores the network identity and reboots into it |
| `confirm FILE` | checks the image in the flash against the file and confirms it |
| `identity` | stores the network identity, from the current registers and the options given |
| `reboot` | restarts the board. The golden image restarts into the updatable one, and the updatable one through the golden one, which enters it again only when it is confirmed |
| `hold` | asks until the board answers (`--limit`, 120 s), so a golden image that is starting stays |

A normal update of a board at 10.0.0.11 is:

```
python3 host/smt_update.py --board 10.0.0.11 info
python3 host/smt_update.py --board 10.0.0.11 --build 1a2b3c4d update updatable.bit
```

`updatable.bit` is the image with boot address 0 from the flash file stage,
and `--build` (optional) is the first 8 hex digits of its commit, which the
program compares with `BUILD` after the trial boot. The program prints every
step with the time it took and stops with exit status 1 and a message on the
first mismatch, refusal or missing answer. It may be run again from the
start after any failure, because the confirmation is cleared before
anything else is written.

`identity` and `update` take `--mac`, `--ip`, `--readout-mac`, `--readout-ip`
and `--readout-port`. The stored identity is loaded at every start and
every system reset, so a board moved to 10.0.0.12 answers only there after
its next reboot:

```
python3 host/smt_update.py --board 10.0.0.11 identity --ip 10.0.0.12 --mac 02:00:00:00:00:0c
python3 host/smt_update.py --board 10.0.0.11 reboot
```

`identity --clear` erases the sector, and the board then starts with the
defaults of release 1.1.

### Recovery

The golden image is never erased, because the board refuses every program
and erase that touches its slot. A new image that fails to load falls back
to the golden image. A confirmed image that loads but cannot be reached is
left by a power cycle with `hold` started before the power returns, since a
request in the holding time keeps the golden image running until the next
start. `update` can then be run again.

A reboot is refused while the flash is busy, and the program reports it.
After a reboot the program sends nothing until the configuration time
(`--config-time`, 2 s), the holding time (`--hold-time`, 10 s) and the
board's CRC-32 of the image have passed, so it never holds the golden
image itself.

### Update time

The time of a full update follows from the assumed typical flash times
(page program 0.7 ms, sector erase 45 ms, block erase 150 ms), a round trip
`R` of 0.5 ms per request on the local network and the program's status
poll every 2 ms. An image with every block RAM initialized has 2.41 MB, which
is 9,415 pages, 36 block erases and 13 sector erases. The steps are listed
below.

| Step | Arithmetic | Time |
|---|---|---|
| erase | 36 × (150 ms + 3R) + 13 × (45 ms + 3R) | 6.1 s |
| program | 9,415 × (5R + 2 ms), buffer write, address, command and two status reads | 42.4 s |
| read-back | 9,415 × 4R, address, command, status and buffer read | 18.8 s |
| CRC-32 | 2.41 MB at 31.25 Mb/s | 0.6 s |
| trial boot | configuration time | 2.0 s |
| records | confirmation and identity, each a sector erase, a program and a read-back | 0.1 s |
| reboot | 2 s + 10 s + 1.5 × 0.6 s silent, then the updatable image's configuration | 15 s |
| total | | about 85 s |

The page program and read-back dominate, and they scale with the round
trip. With a data-sheet maximum page program of 3 ms the program step takes
about 47 s.

## Release 1.2 on main

Release 1.2 adds field operation: firmware update over the network with a
golden and an updatable image, reboot over UDP, a network identity kept in
the flash, tube masks, tube occupancy, a clean status after start-up, and
margin work on the system clock. On top of that, main now mends seven defects
of the trigger path and the bunch PLL (review rows C39 to C45): the seed
angle of steep slopes, a seed in the crossing of a BCR, candidates cut by a
reset, the candidate SOF against the timing phase and after a lock on a
stored tap, `SEED_LATENCY` above `ORBIT`, and a bunch PLL VCO above its
range. The `VERSION` register reads 0x00010002. The last RTL change is
`4b9aa50`, on which full-size run 41 was made
(`runs/2026-12-25-full-41-edge-trial.md`): seeds 11 (committed), 23 and 37
meet every clock with hold 0 and every line of the crossing table, with the
bunch clocks judged at the highest accepted reference, and seed 1 misses
the system clock at 114.06 MHz. The committed seed was 1 until that run.
The figures below come from that run, whose `make full` completed on
`777d6a1`, and from `.ci/run` and `make long-runs` on `5f58323`, whose RTL
is that of `4b9aa50`. The commits after `777d6a1` change run records,
documents and the lane testbenches only, and `.ci/run` passed again on
`cd0d798`.

Tube masks and occupancy are reached through the table windows of "Board
Interface", section 2.6. `host/smt_update.py mask --station n --set L:T
--clear L:T` sets and clears the mask of tube `T` of layer `L` and lists the
masked tubes, and `host/smt_update.py occupancy` prints the counts of every
tube of each station in the last complete interval, read between two equal
status words ("Sector Trigger Specification", section 15.6). The interval is
`OCCUPANCY_INTERVAL` orbits, 1 s by default.

### Changes since release 1.1

The changes are listed below.

| Change | Where it is stated |
|---|---|
| Flash unit on the bank 8 configuration pins and USRMCLK: identification, status, page read and program through a 256-byte buffer, 4 KB and 64 KB erase and a CRC-32 read-back, with timeouts, a status read after every reset and before every command, and refusal of every change to the golden slot or the last sector (`FLASH_*`, `PAGE_BUFFER`, `FLASH_REFUSALS`) | "Sector Trigger Specification", section 16, and "Board Interface", section 2 |
| Golden image at 0 and updatable image at 0x400000 from one routed design, the identity ROM patched for each, the flash file assembled and decoded back by `make flash-image` (`make flash-image-probe` in CI) | "Build Flow", section 3.6 |
| Boot decision with confirmation record, CRC-32 and holding time, trial boot and reboot over UDP refused while the flash is busy, network identity loaded from the flash after every start and system reset (`IMAGE`, `BUILD`, `BOOT_CONTROL`, `BOOT_STATUS`, `REBOOTS_REFUSED`) | "Sector Trigger Specification", sections 16.3 to 16.6, and "Board Bring-Up", section 9 |
| `host/smt_update.py` updates, verifies, confirms and reboots a board with the Python standard library | "Firmware update" above |
| Tube masks (eight tubes a word) keep masked hits out of road matching, and each station counts the hits of every tube per interval in two tagged banks (`OCCUPANCY_INTERVAL`, windows at 0x6000 to 0x6FFF) | "Sector Trigger Specification", section 15, and "Board Interface", section 2.6 |
| A link loss counts only after the link was aligned, the seed and RGMII clock bits wait for the first monitor window, a first bunch clock after configuration is no late lock, and timing commands act only while the timing lane is aligned | "Sector Trigger Specification", and review rows C33, C37 and C38 |
| Each system target registers the register bus at its input, and the lookup claims the lowest-ranked free entry from registered flags | "Sector Trigger Microarchitecture", section 10, and "Register Access Protocol" |
| The request checks take the targets' answers from flops, the flash unit decodes its strobes into flops and registers its start checks, the boot control takes its inputs from flops, the record FIFO passes a register slice and the identity ROM word a second register, all for the system clock | "Sector Trigger Microarchitecture", sections 8.5 and 10, and "Sector Trigger Specification", section 16.4 |
| The crossing table marks an input sampled in its pin's I/O cell as a pad line, and `make paths` lists the worst paths of a clock on every seed, beyond the one that nextpnr reports | "Clock and Reset Plan", sections 3.1 and 3.2, and "Build Flow", section 5 |
| The testbenches start the oscillator 30 µs ahead of the links, the top-level testbench restarts as the chosen image on a PROGRAMN pulse, and a flash model with an assumed configuration model stands for the device | "Sector Trigger Verification", sections 5 and 6 |
| The seed angle `ANG` is carried as a 21-bit signed angle from its 20-bit magnitude, so two-station deflections with a slope above 592 are right, in the RTL and the model (review row C39) | "Sector Trigger Datapath and Formats", section 4, and "Board Interface", section 2.6 |
| A seed in the gearing cycle of a BCR takes the count that the BCR sets and is valid (C40), and `SEED_LATENCY` is reduced modulo the orbit for latencies above `ORBIT` (C43) | "Sector Trigger Specification", sections 4.3 and 4.5 |
| A candidate counts in `CANDIDATES_SENT` once its EOF has left the pins, and the seed of a frame that a reset cuts counts in `SEEDS_LOST_RESET` (C41) | "Sector Trigger Specification", sections 4.7 and 10.4, and "Board Interface", section 2.5 |
| The candidate's character boundaries move one bit later when the eye of the timing lane's present lock ends below tap 94, so the SOF starts 0 to 2.5 ns after its crossing boundary at the pins for every timing phase (C42). A full search gives the edge, and a lock on a stored tap below 94 is followed by one trial of tap 94 on the same framing (`EDGE_TAP`), so the rule also holds after a reset, a bunch clock return at another phase and a stored tap at configuration (C45) | "Sector Trigger Specification", sections 4.5, 11 and 12, and "Board Interface", section 1.2 |
| A second build of the top-level testbench with the board's eye search and hold-over runs the `sof_return` cases in `make sim`, and `lane_edge_tb` checks the tap-94 trial with eight planted faults | "Sector Trigger Verification", sections 2.8 and 4 |
| The committed placement seed is 11, and seeds 1, 11, 23 and 37 are the four reported | "Build Flow", section 3.4, and `runs/2026-12-25-full-41-edge-trial.md` |
| The edge clock comes from the bunch PLL at a 600 MHz VCO and the engine clock from a new engine PLL at 640 MHz on the same reference, every clock of the bunch reference is constrained at 41.2 MHz and judged there by the report, and `make pll-check` checks every VCO and PFD over the accepted references (C44) | "Sector Trigger Specification", section 3.3, "Clock and Reset Plan", sections 1.1 and 1.2, and "Build Flow" |
| Every write enable and read select of the control registers is decoded from the bus inputs into flops, with the same cycle timing | review row C26 |
| The top-level testbench receives candidates on `cand_clk` aligned on commas, measures every SOF against the timing grid at the pins, and accepts a frame cut by a reset against a `cut` entry | "Sector Trigger Verification", sections 1.4 and 2.7 |

### Met

The figures below are met on the commits named.

| Requirement | Figure | Run, commit |
|---|---|---|
| Flash, boot and update cases | all 13 cases of `tests/cases/flash`, two of them under full traffic with every candidate and readout frame as the model; the host program updates the testbench board end to end in 2.99 s of board time and stops on a corrupted page | CI on `97bf5b9` and `f272b1a` |
| Masks, occupancy and start-up status | `tube_mask`, `tube_unmasked`, `tube_mask_write`, `occupancy_interval`, `occupancy_reset`, `startup_status`, `startup_slow_lock`, `timing_search` and `road_edges` as the model | CI on `97bf5b9` and `f272b1a` |
| Bit-exact against the model | all 72 top-level cases at the setup setting of the RGMII host, the network cases again at the hold setting and the four `sof_return` cases on the production build, among them `steep_slopes`, `latency_wrap`, `latency_short_orbit`, `bcr_seed0` to `bcr_seed4`, `reset_cut`, the ten `sof_phase` cases and `sof_stored_1147`, each defect case failing on the RTL before its mend; every candidate SOF measured at the pins | `.ci/run` on `5f58323` |
| Flash file | both images decoded back with their offsets, boot addresses and identity words on the pin probe; a wrong boot address fails the check | CI on `97bf5b9` and `f272b1a` |
| Planted faults | all 38 rows of `tests/mutations.tsv` caught, among them the golden protection removed (M031), a program without write enable (M032), the status read after reset removed (M033), a reboot accepted while busy (M034), the identity load skipped (M035) and the launch kept at the sampled phase (M038) | `.ci/run` on `5f58323` |
| Timing at full size | seeds 11, 23 and 37 of run 41 meet every clock with hold 0 and all 81 lines of the crossing table (closest row 28 at 6.82 of 8 ns), with the engine and bunch gearing clocks judged at 82.41 and 103.01 MHz; committed seed 11: engine 101.58, system 132.91, bunch gearing 116.09, hit gearing 113.97 / 131.96 / 143.25, RGMII receive 153.21 MHz | run 41, `4b9aa50` |
| PLL ranges | every VCO and PFD inside the data sheet's range over every accepted reference (bunch 584.05 to 617.13 MHz, engine 622.98 to 658.27 MHz); the 800 MHz setting fails the check | `make pll-check` in run 41 and `.ci/run` on `5f58323` |
| Bitstream and flash file | `smt_top.bit` of seed 11 (1,840,828 bytes) and the flash file with both images, decoded back with BUILD 0x777d6a1a | `make full` of run 41 on `777d6a1` |
| Netlist runs and four-state run | smoke test 1,372 crossings in 900 s (11 checks), event run 2,474 crossings in 1,282 s (5 checks); `xcheck` passed and its planted fault failed with 5,365 unknown values | run 41 on `777d6a1` and `.ci/run` on `5f58323` |
| Coverage | 95.0% of RTL lines (5,401 of 5,685, target 90%), without the production-build cases | run 41 on `777d6a1` and `.ci/run` on `5f58323` |
| Register protocol models | three models pass, eleven planted protocol faults found, among them a claim one cycle after the decision and a pick not corrected for the claim | `make model` and `make model-broken` on `5e1cbf9` |
| Full-length runs | all seven pass with every lane searched from no stored tap, every candidate SOF at its crossing boundary (138 of them after a lock on the stored tap with its trial of tap 94), realignment lines equal to those of `97c262a` (`runs/2026-12-25-long-5f58323.md`) | `make long-runs` on `5f58323` |
| Clean-clone CI | `.ci/run` with an empty HOME and 6 jobs passed in 19 min 47 s beside the routing of run 41, in 21 min 10 s on `73288f7` and in 21 min 37 s on `cd0d798`, which shares the code of the lane testbenches: 38 of 38 planted faults, every unit testbench's own faults, `make pll-check`, `xcheck`, coverage 95.0%, the crossing scan with every crossing listed | `5f58323`, `73288f7`, `cd0d798` |

### Open

- **Full-size run 41** (`runs/2026-12-25-full-41-edge-trial.md`) on
  `4b9aa50`, the last RTL change: seeds 11 (committed), 23 and 37 meet every
  clock with hold 0 and every line of the crossing table, which meets the
  requirement of the committed seed and one of three others. Seed 1, the
  committed seed until this run, misses the system clock at 114.06 MHz on
  register access's lookup decision (8.77 ns, 7.11 ns of it routing), a
  path that the run did not change, and the committed seed was moved to 11
  after the run. The system clock keeps 6.3%, 3.2% and 3.1% on seeds 11, 23
  and 37, so the aim of 10% is met on no seed (run 40: 14.2% on seed 37).
  `make paths` lists 10, 45, 6 and 14 system endpoints at or above 7.27 ns
  on seeds 11, 1, 23 and 37. A register stage in the lookup decision is the
  next fix and was not made. The bunch gearing clock keeps 6.0% to 12.7%
  (run 40: 16.1% to 21.1%), limited by the crossing tick from the timing
  lane's character position. No layout patch or ECO script exists; every
  layout is a full `make full` run.
- **Area.** The design of run 41 packs to 73,030 logic cells (87.3%),
  57,194 flops, 168 DP16KD, 72 multipliers and all four PLLs against the requirement's
  47,000 LUTs. The netlist of run 33 had 48,615 LUT4 and 8,980 carry
  cells.
- **CI time.** `.ci/run` from a clean clone with an empty HOME and 6 jobs
  passed in 19 min 47 s on `5f58323`, beside the routing of run 41 and the
  long runs, with the production build and its four cases, in 21 min 10 s
  on `73288f7` beside runs of the unit testbenches, and in 21 min 37 s on
  `cd0d798` with the machine to itself, so the 20-minute aim is not met.
  It passed in
  20 min 42 s on `c664ef0` and in 22 min 33 s on `b6db57a`, beside the
  routing of run 40. The table of stages
  below is from `f272b1a` and was not taken again. It passed in 16 min 2 s
  on `a01883c`, beside the last minutes of full-size
  run 39 (its four-state run and coverage), and
  in 24 min 6 s on `f272b1a`, beside the placement and routing of run 38. It took 19 min 54 s on
  `8216446` beside run 34, and 32 min 19 s on `7a5a40d` before the planted
  faults started beside synthesis. `make ci-stages` on `f272b1a` ran every
  stage alone, in order, with 11 jobs beside the routing of run 38, in
  34 min 24 s. The stages are listed below in seconds. A stage that first
  builds a testbench carries its build time.

  | Stage | Time | Stage | Time |
  |---|---|---|---|
  | `synth` | 683 | `mutate` | 459 |
  | `sim-regproto` | 119 | `update-host` | 78 |
  | `flash-model-unit` | 74 | `coverage` | 66 |
  | `test-model` | 61 | `unit-broken` | 50 |
  | `regs-broken` | 45 | `unit` | 41 |
  | `sim` | 40 | `update-cases` | 35 |
  | `xcheck` | 33 | `tables-broken` | 31 |
  | `tables-unit` | 29 | `net-broken` | 29 |
  | `pack` | 26 | `net-unit` | 24 |
  | `sim-checkers` | 23 | `regs-unit` | 22 |
  | `flash-image-probe` | 20 | 9 further stages | 76 in all |

  In `make ci` the planted faults start beside synthesis, and only the rows
  checked by `pack` wait for the netlist, so synthesis (683 s alone) and the
  netlist rows of the planted faults after it set the length of a run. With
  placement and routing beside it the aim is not met. No `.ci/run` was
  timed with the machine to itself.

## Release 1.1

Release 1.1 is commit `bcf8fc6`, whose last RTL change is commit
`966f133`, which registers the comma flag of the 8b/10b decoder, the opcode classes of the register execute stage and the board
address compare of the receive dispatch. Full-size run 30 (`make full`),
`make long-runs` and `.ci/run` from a clean clone were made on `966f133`.
The commits from it to `bcf8fc6` change only tests, test vectors, how CI
runs its tests (`make ci` also runs the unit planted faults and the engine benches, and
runs the cases and planted faults side by side), documents and run records.
`.ci/run` passed again on `13537e6`, the last of those changes. The `VERSION` register
(0x0006) reads 0x00010001, version 1.1, over UDP.

### Changes since release 1.0

The changes are listed below.

| Change | Where it is stated |
|---|---|
| Timing commands carry their three bits in both 8b/10b sub-blocks, and seed and candidate frames a CRC-16 before their EOF; invalid commands and bad seed CRCs are counted (`TIMING_INVALID`, `SEEDS_CRC_ERRORS`) | "Sector Trigger Datapath and Formats", section 3 |
| `COMMA_TIMEOUT` is 160 characters, so one bit error on the comma between two full blocks leaves the lane aligned | "Sector Trigger Specification", sections 11 to 11.2 |
| Every receive lane reports its tap, eye edges, a stale flag and its lock count (`LANE_EYE_k`, `LANE_LOCKS_k`) | "Board Interface", section 2, and "Board Bring-Up", section 5 |
| The local reference PLL lock is watched (`STATUS` and `STATUS_STICKY` bit 12, `REFERENCE_LOCK_LOSSES`) | "Board Interface", section 2.3 |
| Every LVCMOS output has its drive and slew rate in the constraints, checked by the pin check | "Pin and Bank Plan", "Sector Trigger Specification", section 13.3 |
| A bunch gearing reset clears the event number, in the model too | "Sector Trigger Specification", section 10.1 |
| Ties between column maxima are broken by the sum of the two neighbouring columns, which the rasterizer delivers with every column, so no engine cycle is added | "Sector Trigger Datapath and Formats", section 8, and `runs/model-resolution.md` |
| The calibration unit registers its pick, the seed lookup loads its seed in every idle cycle, the quasi-static copies sample the register bus and the hold-over compares are registered | "Sector Trigger Microarchitecture", section 4, and `runs/2026-12-23-engine-system-margin.md` |
| The 8b/10b decoder registers a comma flag, register access decodes its opcode classes as it takes a request, and the receive dispatch registers its board address compare | "Sector Trigger Microarchitecture", sections 8.3 and 9, "Register Access Protocol", section 2.1, and `runs/2026-12-23-full-30-release.md` |
| Every line of the crossing table is checked against its own routed path on every seed, and the table matches flops by name or attribute | "Clock and Reset Plan", section 3.2, and `runs/2026-12-23-full-25-crossing-rows.md` |
| The placement regions are dropped, and the static placer places without them | "Build Flow", section 3.4, and `runs/2026-12-23-full-26-stalled.md` to `runs/2026-12-23-full-30-release.md` |
| New cases stop the forwarded clocks, hit commas and link characters with bit errors, read the lane reports and drop the reference lock, and two long runs stop the forwarded clocks at the bound of section 11.2 | "Sector Trigger Verification" |
| The seed skew cases fail without the stamp correction, the lane testbench catches its comma phase fault, the 8b/10b checks run as `codec_tb`, the link drivers are one shared module, a second netlist run takes a loss, a reset and register reads, and `make ci` runs the unit planted faults | "Sector Trigger Verification", sections 2 and 3, and "Build Flow", section 2 |

### Met

The figures below are met on the commits named.

| Requirement | Figure | Run, commit |
|---|---|---|
| Timing at full size | all four seeds meet every clock with hold 0; engine 32.3 to 38.0%, bunch gearing 11.6 to 16.2%, hit gearing 12.2% or more, RGMII receive 23.0 to 32.0%, system 0.3 to 4.7% (see Open); committed seed 1: engine 108.71, system 126.92, bunch gearing 113.17, hit gearing 112.22 / 139.84 / 139.45, RGMII receive 156.45 MHz | run 30, `966f133` |
| Every crossing bounded by its own routed delay | all 62 bounded lines of the crossing table within their bounds on all four seeds, closest row 28 at 5.87 to 7.10 ns of 8 ns | run 30, `966f133` |
| Bitstream | packed from seed 1 (`smt_top.bit`, 1,750,924 bytes) | run 30, `966f133` |
| Bit-exact against the model | all 43 top-level cases at the setup setting of the RGMII host and the 5 network cases again at the hold setting, every candidate exactly 320 crossings after its seed, every readout frame byte for byte, every candidate's CRC checked by the testbench receiver | CI on `966f133` and `13537e6` |
| Link checks | no single line error turns an idle, a command or a seed frame into another one that is accepted (`tests/test_link_errors.py`, which finds the idle-to-command flips of the release 1.0 encoding); `link_checks` reads `TIMING_INVALID` 2, `SEEDS_CRC_ERRORS` 1 and `SEEDS_MALFORMED` 1 over UDP | CI on `966f133` and `13537e6` |
| A lane survives one bit error on a comma | `comma_errors`: a violation and a flip into data on the comma between two full blocks of every hit link and on idles of both bunch lanes, no loss, counts as the model; fails with the timeout of 100 (M018) | CI on `966f133` and `13537e6` |
| Lane reports and reference lock | `lane_eye` and `seed_lane_search` read every lane's tap, edges, stale flag and lock count as the testbench eye gives them, `reference_drop` the status, sticky bit and counter of a dropped reference lock | CI on `966f133` and `13537e6` |
| Hit link whose forwarded clock stops | `stop_link0` to `stop_link2` and `stop_links` (links 0 and 2): loss flagged, other stations fall back, return through the edge clock start and the stored tap, every candidate and readout frame as the model | CI on `966f133` and `13537e6` |
| Hit link realigns within 1 ms | stopped forwarded clock with full blocks and the narrowest eye: 175.7 µs (link 1) and 177.3 to 178.9 µs (all three links) against the 337.1 µs bound, first word at most 195.2 µs after the clock returns; 135.2 µs in the worst-case run with a running clock; 7.6 µs after a quiet loss | `runs/2026-12-23-long-release-1.1.md` (`47b4b0b`); the same realignment figures on `966f133` (`runs/2026-12-23-full-30-release.md`) |
| Engines resume within 1 ms of the bunch clock's return | engine reset released after 24.7 µs, lanes aligned after 30.8 µs, first candidate on a valid count after 119.6 µs | `runs/2026-12-23-long-release-1.1.md` (`47b4b0b`); `long_bunch_loss` passed again on `966f133` |
| Full rate | 1.06 ms at 16 M hits/s on every link, 150 kHz seeds, 100 kHz accepts, nothing dropped, deepest queue 54 of 512 | `runs/2026-12-23-long-release-1.1.md` (`47b4b0b`); `long_rates` passed again on `966f133` |
| Register access through the RGMII pins | all 12 scripts at both RGMII timing settings | CI on `966f133` and `13537e6` |
| Planted faults | all 23 rows of `tests/mutations.tsv` caught, M023 (a road check one unit too narrow) by `unit-engine`, and every unit testbench catches its own planted faults (42 in all, 24 of them in `make unit-broken`, which `make ci` runs from `6a283f8` on) | CI on `13537e6` |
| Four-state run and line coverage | no unknown control output after reset; 93.6% of RTL lines (4,511 of 4,821, target 90%) | run 30 and CI on `966f133` |
| Netlist runs | smoke test: 1,372 crossings of `segment_select` in 1,307 s, three candidates, four register writes and four readout frames, 11 checks; event run: 2,474 crossings of `netlist_events` in 2,239 s, three candidates and two counter reads, 5 checks | run 30, `966f133` |
| Clean-clone CI | `.ci/run` with an empty HOME passed in 59 min 54 s on `966f133` with 4 jobs, sharing the machine with run 30, in 28 min 51 s on `7783d90` with every core, where the cases, coverage runs and planted faults run side by side, and in 34 min 7 s on `13537e6`, which adds the engine benches to `make unit` (23 of 23 rows and 42 unit testbench faults caught, coverage 93.6%) | `966f133`, `7783d90`, `13537e6` |
| Reference model resolution | σθ = 0.220 mrad, σr = 0.034 mm on the central 95% of 30,000 roads, true segment in the search space in 97.8%; 0.74% of valid segments beyond 1 mrad and 0.12% beyond 1 mm (1.91% and 0.33% with the tie rule of release 1.0) | `runs/model-resolution.md` |
| Register protocol models | three models and nine planted protocol faults | `make model` on `3fb0e6f`, not rerun because the protocol is unchanged |

Every port except the clock inputs and the bunch clock's presence sample is
registered in its I/O cell, every loss is counted, and the design review
table has every row closed with its test or run, or open with its reason
(`doc/design_review.rst`).

### Open

- **System clock margin** (`runs/2026-12-23-full-30-release.md`, review row
  C26). Every seed meets the system clock, but only by 0.3 to 4.7% against
  the aim of 10%. The limit is routing: the worst paths are 77 to 86%
  routing, from the register bus address of register access through the
  write decode of `ORBIT` or the counter read select of the control
  registers, and the entry claim of the register access lookup. A register
  stage after the bus address and a registered oldest-entry mask are the
  next fixes, not yet made or run. Every other clock keeps 11.6% or more on
  every seed.
- **Area.** The design packs to 68,885 logic cells (82%) and 54,281 flops
  against the requirement's 47,000 LUTs (run 30). The neighbour tie rule
  adds about 4,500 logic cells and 1,600 flops for the three peak units, and
  the lane reports 631 LUT4 and 855 flops. The readout uses 18 EBR against a
  budget of 16, and the peak units 18 multipliers against 12 (72 in all,
  within the design's 115).
- **CI time.** `.ci/run` took 28 min 51 s from a clean clone on `7783d90`
  and 34 min 7 s on `13537e6` with the machine to itself, against the
  20 min aim. The planted faults
  wait for the synthesis of the whole design; the time of each stage was not
  measured.
- **Loss counts at start-up** (review row C33). `LINK_LOSSES_n` counts the
  search from configuration to the first lock and every engine reset as a
  loss, and `STATUS_STICKY` bits 6 to 8 are set after every start-up.
- **Assumed figures.** The PLL pull-in time, the DDR cell behaviour and the
  tap of DELAYF, the data valid window at 400 Mb/s, the RGMII device and
  board terms, the drive and slew settings, the eye width per link and the
  front-end and seed latencies are assumed. "Board Bring-Up" gives the
  measurement of each on the board. No hardware result exists.

## Release 1.0

Release 1.0 is commit `82f93bf` with the documents up to `12ed1b6`. Its
figures are recorded in `runs/2026-12-22-full-25-release.md` (all four seeds
met every clock with hold 0, the committed seed kept 12.4% or more on every
clock) and `runs/2026-12-22-long-release.md`.

## Known issues

- **The candidate SOF rests on the timing lane's high edge.** The launch
  moves the candidate's character boundaries one bit later when the eye of
  the timing lane's present lock ends below tap 94 ("Sector Trigger
  Specification", section 4.5). The 150 ps sampling window and the 25 ps
  tap behind that limit are the testbench model's and assumed figures, so a
  bunch pair phase within about one tap of an output bit edge may send the
  SOF one bit early or late on the board. A lock on a stored tap below 94
  decides it from a single trial of tap 94, so an eye that ends near tap 94,
  or a bit error in that trial's dwell, can move the SOF by one bit from one
  lock to the next. The flag is set in the centre step before the lock's
  comma and is not cleared when the lane loses lock. The timing phase
  register follows every good timing character, also while the lane
  searches, so the candidate's boundaries move during a search as well as
  at its end.
- **Launch cases.** The production-build cases `sof_return_<p>` stop the
  bunch clock only, and no case on that build takes a bunch gearing reset
  or a loss of lock of the timing lane, so the tap-94 trial after those
  locks runs only in `lane_edge_tb`. The production cases are not part of
  the coverage run. Three of their first eyes rest on the sampling window
  of the testbench model to within 3 ps. With the trial of tap 94 the
  timing lane of the ordinary build aligned at slot 309.6 in `basic`,
  `bunch_stop`, `lane_eye` and `sof_phase_2107` (a scratch run with a
  print added to the testbench), just ahead of their first BCR at slot
  310, so a slower stored-tap lock would make their seeds count-invalid.
- **Lane testbenches.** `tb/links/lane_line.svh` holds the line model and
  trial tracking of the eye search and edge trial testbenches, and its clock
  start repeats that of `tb_lvds_rx_lane` and `tb_timing_commands`. The
  search testbench's widened eye relies on running after the trial tracking
  on the same MOVE or LOADN edge. `tb_dcfifo` prints different counts under
  Verilator and Icarus and passes in both, which was not looked into.
- **Seed stamp across unequal taps.** The seed stamp corrects the tap
  difference of the two bunch lanes rounded to whole bits, which is exact
  only when both lanes sample at the same point of their eyes. In one
  scratch run at a phase of 2,074 ps, with the timing lane on tap 8 and the
  seed lane on tap 24, every seed was stamped one crossing late. The cases
  give both bunch lanes the same tap, and the trial of tap 94 that places
  the launch is not used for the stamp.
- **The board is silent while it loads its network identity.** After
  configuration and after every system reset the receiver starts only when
  the identity sector has been read, about 12 µs with an idle flash. After a
  system reset in the middle of an erase the unit first waits for the erase
  to end, so the board answers nothing for up to the erase time (up to the
  3 s timeout). The testbenches start the oscillator 30 µs ahead of the
  links and wait for the load after each system reset.
- **The MISO sample line of crossing row 36 has no routed figure.** The
  sample is a flop in the netlist, which the crossing scan checks, and the
  input register of the pin's I/O cell after packing, with no routed net.
  The table marks that line as a pad line, and `flow/report.py` meets it by
  finding an input register of the `flash_miso` I/O cell clocked by the
  system clock (on the routed design of run 34's seed 1 too). Its timing
  rests on the I/O cell and on the SPI budget below, not on a routed path.
- **Flash and boot lines that no case reaches.** The flash cases run on the
  coverage build, and the data of every start is merged with that of the
  top-level cases ("Sector Trigger Verification", section 2.6). On a tree
  with uncommitted changes to the coverage flow on top of `4e731b0`,
  `make coverage` counts 97.2% of the lines of `flash_unit.sv` (345 of
  355), 92.6% of `boot_control.sv` (162 of 175) and 94.5% of the RTL
  (5,248 of 5,554), against 63.1%, 63.4% and 90.9% on `4e731b0` itself. No
  case writes `FLASH_COMMAND` while an operation runs or reads back
  `FLASH_COMMAND`, `FLASH_ADDRESS` or `FLASH_LENGTH`, and no reboot request
  is refused by its own status read or arrives during the boot reads. The
  traffic cases and the host program run on the build without coverage and
  are not counted.
- **Reconfiguration is modelled.** What the device does on PROGRAMN, which
  image a boot address selects and the fallback on a failed load follow the
  assumed configuration model of `tb/top/config_model.sv`, whose images are
  short testbench images with a header of their own ("Sector Trigger
  Verification", section 5). A restart loads every flop with its initial
  value, and an erase still running at the pulse is not carried over. No
  full-size bitstream has been loaded from the flash file.
- **Occupancy at full rate covers one complete interval.** `long_occupancy`
  compares all 1,728 counts of one interval and one layer of two earlier
  intervals with the model at 16 M hits/s per link, with quiet zones around
  every interval end and without readout frames on the wire. `long_rates`
  does not read the occupancy, saturation is checked by the occupancy bench
  only, a hit within two crossings of an interval end can land in either
  interval, and interval numbers wrap after 2^24 intervals.
- **The MISO sample assumes less than 8 ns through USRMCLK.** The delay of
  the configuration clock path and the flash's output time are assumed
  figures and bring-up items, as are the flash's program and erase times,
  the PROGRAMN wiring and the pull-ups on WP# and HOLD# during
  configuration.
- **ecpmulti writes uncompressed images.** Each image takes up to 2.41 MB,
  so the slots are 4 MB and the updatable image starts at 0x400000.
  `flow/flash_check.py` reads the images back with ecpunpack and cannot walk
  compressed frames.

- **Realignment is bounded by arithmetic.** The worst case of 337.1 µs
  ("Sector Trigger Specification", section 11.2) is derived. The runs
  `long_realign_stop` and `long_realign_all` stop the forwarded clock of one
  link and of all three, return it with noise until the scan has passed the
  48-tap eye and send a comma every 65 characters, but their presence
  windows run at a fixed phase, so the 16.4 µs bound of the windows is not
  reached, and the seed and timing lanes keep an ideal eye. The bound
  assumes that a failed trial sees its comma within 65 characters. A trial
  at an eye edge that misses commas can take 7.5 µs, and if every failed
  trial did, the worst case would be 481.1 µs, still within 1 ms.
- **The CI cases start every lane from a configured stored tap**
  (`INITIAL_TAP` 24), because a full scan cannot end before their first
  BCR. In CI the coarse and edge steps of the search run in the lane unit
  testbenches and in `seed_lane_search`, where the seed lane makes a full
  search, and the full-length runs scan from no stored tap.
- **The DDR input model sampled no bit edge in Verilator before release
  1.1.** Its `always @(D)` never ran, so every tap of every top-level case
  passed, and the long runs and cases of release 1.0 rest on a model
  without its sampling window. The model now takes the change time on both
  edges of D and leaves a change in the same time step as the edge to the
  simulator.
- **Bunch-clock recovery rests on an assumed pull-in time.** The 1 ms holds
  for a pull-in of up to 724.0 µs, or 874.9 µs when the stored taps of the
  bunch lanes pass ("Sector Trigger Specification", section 12). A longer
  pull-in is reported as a late lock (`STATUS` bit 11, `BUNCH_LOCK_LATE`,
  record flag 0), and one from 724.0 to 874.9 µs is reported although the
  engines may still resume in time. The production limit of 90,500 system
  cycles has run only in the full-length bunch-loss run, where the lock was
  never late; the late report itself has run with the testbench limit.
- **DDR cell and DELAYF behaviour is not confirmed by the technical note.**
  The copies of the "ECP5 and ECP5-5G High-Speed I/O Interface" technical
  note available hold its timing analysis but not its sections on the DDR
  cells, DELAYF, CLKDIVF and ECLKSYNCB. Bit order, latency, the 25 ps tap
  and the order of the edge clock start follow the vendor's cell models,
  and the waits of the start are assumed. The lane budget uses the note's
  688 ps data valid window and 160 ps transmit skew, quoted at the maximum
  rate and taken unchanged at 400 Mb/s.
- **The RGMII budget rests on assumed device and board terms**
  ("Sector Trigger Specification", section 13.3). The RGMII figures come
  from a PHY data sheet that reproduces them, not from the RGMII document.
  A PHY that holds only to the TskewR window would see the transmit clock
  up to 200 ps late. Only five network cases run at the hold setting of the
  testbench host. A frame cut by a system reset is noted but does not fail a
  case.
- **Candidate link skew** rests on the technical note's ±160 ps and an
  assumed 50 ps of board skew, because nextpnr-ecp5 gives no delay on edge
  clock paths ("Sector Trigger Specification", section 13.2).
- **The bunch clock's presence sample is a fabric flop.** nextpnr-ecp5
  refuses an input register on a pin with a second load (`make
  iocell-probe`). Every other data port is registered in its I/O cell.
- **Local reference PLL.** Its lock is reported in `STATUS` bit 12,
  `STATUS_STICKY` bit 12 and `REFERENCE_LOCK_LOSSES`. A local reference
  that is locked but off frequency still shows only while the bunch clock is
  absent ("Board Bring-Up", section 3.2).
- **The crossing check rests on two assumed figures.** Every line of the
  crossing table is checked against its own routed path, built from the SDF
  that each seed writes, because the detailed net timing of nextpnr-ecp5
  holds only arrival times at register inputs. nextpnr-ecp5 models neither
  clock arrival nor the write-to-read time of distributed RAM, so the check
  assumes 0.5 ns and 1.0 ns for them. It takes the worst over launching
  cells of one clock that the timing data cannot tell apart.
- **Seed stamp correction.** The skew cases fail without the tap
  correction of the stamp (planted fault M021). A difference of 50 taps or
  more with both lanes on one side of their bit edges is not tested.
- **Link loss status after an engine reset** (review row C33). A link is
  reported lost only after it has been aligned since the last engine reset,
  so the search from configuration and an engine reset count no loss. An
  engine reset therefore also clears the status of a link that is still
  lost, and `STATUS` bits 6 to 8 show it again only after it has aligned
  and lost lock once more. A link reset through `RESET_CONTROL` of an
  aligned link counts as a loss, which no case reads back.
- **Road edge** (review row C36). `road_edges` at the top level and the
  calibration vectors of `unit-engine` put hits exactly on each road edge
  and one unit beyond it, but only on level roads and with the default
  `ROAD_WIDTH`.
- **Board address compare.** The receive dispatch compares a target
  address byte with the byte of `BOARD_IP` one cycle before the check reads
  it, so a write of `BOARD_IP` that lands in that cycle of a frame takes
  effect one byte earlier than the checks' position.
- **Lane reports.** The edges in `LANE_EYE_k` come from trials of 128
  characters, so they lie near a 10^-3 error rate, a report can lag a search
  by a few tap steps, and it keeps its last value while the lane's gearing
  clock is stopped. A lock on the stored tap leaves them stale (bit 24), and
  the stored tap survives every reset, so a fresh search needs a new
  configuration.
- **Loss counts at reset boundaries.** A seed that crosses between the bunch
  gearing and engine clocks within a few cycles of a reset can be counted
  twice or not at all in `SEEDS_LOST_RESET`, and a seed that never gets a
  candidate would be counted at the next engine reset. The model keeps seeds
  out of the 600 slots after a bunch gearing reset, where the stored-tap
  trial may already have the lanes back.
- **The netlist runs cover two short cases.** The smoke test runs the first
  1,372 crossings of `segment_select`, and the event run the first 2,474 of
  `netlist_events` (a hit link loss and return, an engine reset and two
  counter reads). The netlist testbench forces only the engine reset, and
  whether the bitstream holds 0 for memory initial bits that synthesis
  leaves undefined was not checked.
- **Synthesis.** ABC stops on an internal assertion in its `&mfs` step on
  the whole design (`Abc_LitIsCompl`), and Yosys takes the mapping without
  that step, so the LUT count may be higher than a working `&mfs` would give.
- **Hit link 2 is in bank 3**, not bank 2 as the architecture planned,
  because nextpnr-ecp5 would give both right-side banks the same divider
  (review finding D13). Bank 2 is a spare 2.5 V bank.
- `make ooc` stops in packing or placement for units with I/O cells
  (`network`, `bunch_timing`, `lvds_rx_lane`, `clock_reset`), which are
  timed with fabric stand-ins (`make net-ooc`, `make lane-ooc`) or not at
  all. The engine quasi-static register copies of the three engines are
  still merged by synthesis.
- The drive and slew settings of the LVCMOS outputs are argued from their
  loads, not measured, and only the attributes of the packed netlist were
  checked, not the decoded bitstream.
- The dual-clock FIFO's write ready is a register and can stay low one write
  clock longer than the FIFO needs. The MDIO output changes one system
  cycle after MDC falls.
- The register change case changes every quasi-static register under
  traffic except `ROAD_Y` and `ORBIT`; a write of `ORBIT` is covered by the
  counter case, where it makes the orbit count invalid.
- The readout repeats the seed and segment pairing of the combination in its
  own segment store, instead of taking the paired result from it.
- **Hit link errors.** A bit error that still decodes as a valid 8b/10b
  character reaches the engine as a corrupted hit word, because the hit
  links keep their format (review row V1). A comma turned into a data
  character can misframe the words up to the next comma, and a flip that
  forms a comma at another bit position reaches only the lane's loss
  monitor, not a violation counter.
- **Seed CRC.** A single line error on a seed frame always leaves a
  disparity error by the K29.7 at the latest, so it is counted in
  `SEEDS_MALFORMED`, and the CRC catches only errors that keep the
  disparity (`link_checks` uses two flips in one sub-block). Timing commands
  are taken only while the timing lane is aligned, which `timing_search`
  tests on the trial of the stored tap only. The timing lane must never
  carry 160 commands in a row.
- After a system reset request the board drops datagrams for about 33 µs
  before the reset ("Register Access Protocol", section 8), and the host of
  the testbench waits 40 µs. A domain that answers after more than 256
  cycles gets a timeout, although its write can still land.
- `RX_FRAMES` is not read back exactly in the counter case, because the frame
  that carries the read may or may not be counted before it is served.
- **The bunch edge clock comes from an odd divider.** The bunch PLL divides
  its 600 MHz VCO by 3, and the 50% duty cycle that the DDR cells need on
  both edges is assumed from the data sheet's output figure and modelled so
  in `tb/ecp5/EHXPLLL.sv`. It must be confirmed on the board ("Sector
  Trigger Specification", section 3.3).
- **PLL check window.** `flow/pll_check.py` computes the accepted bunch
  reference from 320 to 336 edges in 1,024 system cycles at ±100 ppm, and
  does not read the hold-over parameters, so it must follow a change there
  by hand.
- **Latency cases.** `latency_wrap` and `latency_short_orbit` have no
  accepts, so the readout's segment selection with `SEED_LATENCY` above
  `ORBIT` is not tested, and they run on the setup side of the RGMII host
  only. The case generator takes a register line as done by slot
  170 + 80 per line, measured in the testbench, while "Sector Trigger
  Model", section 7, still gives 200 + 20 per line for the readout cases.
- **Segment tails.** With exact hits and seeds, 15 of 3,000 segments lie
  beyond 0.6 mrad or 0.2 mm (82 with the tie rule of release 1.0). In 14 of
  them the true line lies on a cell corner and a line about 2 mrad off gets
  one vote more, which no tie rule changes. The neighbour tie rule costs
  about 1,500 logic cells a station, mostly in the wider compares of the
  peak tree and the neighbour adders of the rasterizer.
- The engine-reset and link-loss outcome rules have a few crossings of
  synchronizer uncertainty at their boundaries, and the cases keep seeds at
  least 10 crossings away from them.
- nextpnr-ecp5 reports hold only as a count of violations, with no slack.
  Placement estimates were 19 to 28% below the routed figures in run 23
  (engine and system clocks of seeds 1, 23 and 37). Router1 took 31 to 61
  minutes a seed in runs 24 and 25 and `make full` 101 to 111 minutes; in
  run 23 seed 11 stalled near 28,600 arcs and was stopped by the 3-hour
  limit, so the routing time of a seed is not predictable from the last run.
- The floorplan fixes block RAMs and multipliers by their synthesized cell
  names. A renamed bank pair stops placement with an error rather than
  leaving the cell free.
- The input stages of the station engines and the readout add one engine
  cycle to the path from a hit, seed or segment to its use, and counter
  events are counted one source cycle later.
- The netlist testbench repeats the frame building of the Ethernet package,
  which Icarus cannot compile, and the candidate receivers of the top-level,
  four-state and netlist testbenches each hold their own CRC-16 step. The input stages of the station engine and
  the readout repeat the same register list, and the start checks of the
  IDDRX2F, ODDRX2F and CLKDIVF models repeat one another.
- The history block RAM of each calibration unit keeps the read and write
  collision logic that Yosys adds beside it, because `no_rw_check` would let
  a 512-entry lag read undefined data.
- The pipeline protocol model takes 176 to 194 s against its 300 s limit.
