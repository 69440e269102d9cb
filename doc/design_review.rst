===============
Design Review
===============

Each fault below was found by working concrete cases (rates, buffer depths,
clock crossings, resources and pins) through the plan and recomputing its
budgets, and each was shown with a failing case. A fault is critical when the
board misses a requirement in normal operation, major when it misses one in a
reachable case such as a reset, a loss or a boundary, and minor when it costs
margin or affects a narrow case. Rows R1 to R9 come from the first review of
the plan, S1 to S6 from the second, and D1 to D16 from a reading of the
"Sector Trigger Specification". Rows C1 onwards were found by the
testbenches, the full-length runs and the checks of the flow, V1 to V3 by
the review of the release 1.1 plan, and W1 to W5 by the review of the
release 1.2 plan.

1. Results
==========

The faults, their fixes and their coverage are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 15

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - Critical
     - Five gearing dividers were needed but the device has two per side. With
       two hit links on CLKDIV_L0 and CLKDIV_L1 the third had none, and its
       station was never received.
     - Hit links on L0, L1 and R1. Seed, timing and candidate share R0 on the
       bunch edge clock, so the seed transmitter is bunch-synchronous.
     - placement record in ``runs/``, basic
   * - R2
     - Critical
     - Crossing sums did not wrap. A seed at crossing 3,400 got launch crossing
       3,740, which is never reached, and drift times across the orbit
       boundary came out near −3,555.
     - All crossing arithmetic modulo ``ORBIT``, or 4,096 for the free-running
       count. Missed launches are dropped and counted.
     - orbit_wrap, reset_bunch
   * - R3
     - Critical
     - A one-sided FIFO reset replayed stale words. A link reset cleared the
       write pointer while the read pointer stood at 9, and 23 stale words
       were read as new hits.
     - Every dual-clock FIFO is reset as a unit and both ports stay not ready
       until both sides are released.
     - reset_engine, reset_bunch, reset_link0 to reset_link2
   * - R4
     - Critical
     - The window closed 48 crossings after the seed, but 48 hits take 120
       crossings to arrive at 16 M hits/s, so half of a full road was dropped
       unflagged.
     - Window from ``WINDOW_PRE`` before to ``WINDOW_POST`` after the stamp,
       sized from the front-end figures. Voting overlaps arrival.
     - worst_road
   * - R5
     - Major
     - The budget left out the 16-crossing seed frame and the 12-crossing
       pipeline, and the worst case came to 317 to 322 crossings.
     - Latency counted pin to pin and the budget redone.
     - worst_road, candidate slot checked in every case
   * - R6
     - Major
     - After an engine reset the banks kept their votes while the tag counter
       restarted, and the sixth road read 40 stale votes as its own.
     - All 128 words of every bank cleared after every engine reset, history
       index invalidated.
     - stale_votes, ``tb/unit/tb_raster_bank.sv``
   * - R7
     - Major
     - The register response store was lost at a system reset, so a retried
       auto-increment write ran twice and a restarted host got old answers.
     - Store keyed by requester and a session number that changes at every
       system reset. A reset's response is sent before the reset.
     - ``model/protocol`` (make model)
   * - R8
     - Major
     - A multi-bit count copied from 100 MHz to 80 MHz could be read torn
       (0x3FF to 0x400 read as 0x7FF).
     - Launch decided in the bunch gearing domain. The engine copy is
       replaced as in S1.
     - clock_phase
   * - R9
     - Minor
     - The rotation into the seed frame had no multiplier. Borrowing bank
       multiplier time made a hit 9 cycles, 432 against 400 per seed.
     - One time-shared multiplier per station, 115 of 156 in all.
     - synthesis utilization report, worst_road
   * - S1
     - Critical
     - The Gray-coded count is not single-step at the orbit wrap. From 3563 to
       0 seven bits change, and the copy can be captured as 4095.
     - Fixed by design. A one-bit toggle per crossing and a zero marker, with
       the count kept in the engine domain.
     - clock_phase, orbit_wrap
   * - S2
     - Major
     - A crossing is 2.5 gearing words, so a stamp taken on word boundaries
       differed by one crossing between even and odd crossings.
     - Fixed. The stamp compares the bit positions of the seed SOF and the
       timing characters.
     - seed_phase
   * - S3
     - Critical
     - Hits at the burst rate of one per 2 crossings, the last at the window's
       end, put the first hit at 160 − 94 = 66 and the candidate at 324.
     - Fixed in the specification. Front-end spacing of at least 2.5 crossings
       per station and a budget from the latest first hit, 300.5 with a window
       end of 160.
     - worst_road
   * - S4
     - Major
     - A BCR after a bunch gearing reset moved the count under a waiting
       candidate, which left at a wrong crossing, and the next was dropped.
     - Fixed. Launches are timed on the free-running count, which BCR never
       changes.
     - reset_bunch (a seed stamped on the invalid count, then the BCR 80
       crossings later), bcr_after_reset
   * - S5
     - Major
     - Queued accepts could read overwritten history. Sixteen queued full
       events take 89 µs to send, while 1,024 words hold 64 µs of hits.
     - History of 2,048 words per station (128 µs), an overwrite check
       and a flag.
     - accept_burst (16 accepts in neighbouring crossings over full roads,
       none flagged), history_overwrite (the history overwritten and
       flagged)
   * - S6
     - Major
     - The seed's arrival crossing was used as the muon crossing, so drift
       times were 40 crossings short and fell outside the drift range.
     - Fixed. Muon crossing = stamp − ``SEED_LATENCY`` for drift times and
       for the readout's segment selection.
     - basic for drift times, segment_select for the readout (a segment in
       the event of its muon crossing and not in a neighbour's)
   * - D1
     - Major
     - A road hit with its leading edge 41 crossings after the muon crossing
       (t0 of 299 LSB), a front-end latency of 48 and 47 hits ahead of it
       arrives 41 + 48 + 117.5 + 4 − 40 = 170.5 crossings after the stamp,
       after a window end of 160, and is dropped unflagged.
     - The front-end latency is specified as at most 32 crossings (an assumed
       figure), so the latest hit arrives at 157.5 and ``WINDOW_POST`` stays
       160 with a latency budget of 300.5 of 320. A slower front end needs a
       larger ``WINDOW_POST``, up to 177 with the budget of 302.5 crossings of
       release 1.1.
     - worst_road, with its last hits placed near 156 crossings
   * - D2
     - Minor
     - The 2,048-word history alone needs 12 EBR, the whole estimate of the
       readout unit. The index and the segment store need 4 more.
     - Readout budget 16 EBR, device 156 of 208 (75%).
     - synthesis utilization report
   * - D3
     - Major
     - An engine reset restarted the engine copy of the free-running count at
       0, and it stayed wrong until the next zero marker, up to 4,096
       crossings, while a seed 20 crossings after the reset needs exact
       windows.
     - The copy is cleared only by the bunch gearing reset.
     - reset_engine, stale_votes
   * - D4
     - Major
     - One toggle per counted event loses counts. A hit link sending garbage
       gives a code violation on every character of both lanes (80 M/s), and
       two toggles in one system cycle cancel.
     - Every counter is kept in the system domain and fed by a 4-bit Gray
       event count from its source domain, which loses nothing at one event
       per source cycle.
     - counters (every counter read back), bit_errors
   * - D5
     - Major
     - While the bunch clock is lost no accept can be decoded, because the
       timing receiver runs from the bunch PLL, so no packet carries the lost
       bunch clock flag until the clock returns.
     - Status records from the system domain at the loss, every millisecond
       and at the resume.
     - bunch_stop (the bunch clock stopped for 100 µs in traffic, both
       status records, their flags, the loss count and the sequence numbers
       checked)
   * - D6
     - Major
     - After a bunch gearing reset a candidate of a seed stamped before it
       returned through the launch FIFO and was launched at its old stamp plus
       320 on the restarted count.
     - One-bit generation per seed. Candidates of an older generation are
       dropped and counted.
     - reset_bunch
   * - D7
     - Major
     - A seed whose SOF came 325 crossings before an engine reset must get no
       candidate, but its frame started 5 crossings earlier in the bunch
       gearing domain. A seed 10 crossings after the bank clear would have
       been taken.
     - The reset reaches the launch FIFO and cuts the frame in progress. The
       engine discards seeds stamped before its ready crossing plus 20.
     - reset_engine
   * - D8
     - Minor
     - A skew above half a bit between the seed and timing pairs, or lanes on
       eyes one bit apart, moves the stamp by one crossing at seed phases 0
       and 9, and the candidate leaves at 319 or 321.
     - The seed position is corrected by the tap difference of the two bunch
       lanes, rounded to whole bits, so a skew of a bit period or more
       between the pairs moves the stamp with the pins.
     - seed_phase for whole bits, seed_skew_late and seed_skew_early (1.5
       bit periods each way), which pass without the correction too because
       the testbench lanes lock 32 taps apart
   * - D9
     - Minor
     - The toggle and the zero marker can resolve one engine cycle apart, and
       the engine copy is then one crossing off after a realignment.
     - None beyond a 5 ns bound on both paths. The copy is used only where
       one crossing is absorbed, and the launch uses the exact stamp.
     - clock_phase
   * - D10
     - Minor
     - A POS entry (two words) or a seed geometry entry (four words) written
       under traffic could be seen half old and half new.
     - Earlier words staged, one RAM write on the last word. A lookup
       that meets a write of its own word takes the written entry, or the
       write waits for a cycle without a lookup.
     - ``tb/tables/tb_tables.sv`` (tables-unit), with the planted faults of
       tables-broken, and table_write (each table written while roads use
       it, checked against the model)
   * - D11
     - Minor
     - A quasi-static register copied bit by bit into another domain can be
       captured torn (0x0FF to 0x100 seen as 0x1FF).
     - Held bus with an update toggle, one bus per destination domain, so
       all fields of every register change in one cycle.
     - register_change (WINDOW, ROAD_WIDTH, PEAK, SEED_LATENCY,
       ACCEPT_LATENCY, Z0 and SHIFT changed under traffic, checked against
       the model), regs-unit
   * - D12
     - Minor
     - Accepts in consecutive crossings while the queue is full would each ask
       for an empty record, 40 M records/s of 82 bytes, far beyond the link.
     - One empty record per run of such accepts, with the first event number
       and the length of the run.
     - queue_full (accepts in consecutive crossings beyond the queue depth,
       one coalesced record)

The rows below were found after the plan was built and run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 15

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D13
     - Critical
     - With hit link 2 alone in bank 2 and the bunch group alone in bank 3,
       nextpnr-ecp5 numbers each bank's first edge clock 0, so both ask for
       CLKDIV_R0, and packing stops with "failed to route bank 3 ECLK0 to
       X126/Y46/CLKDIV0.CLKI".
     - Hit link 2 moves into bank 3 beside the bunch group, where it takes
       edge clock 1 and CLKDIV_R1. Bank 2 becomes a spare 2.5 V bank.
       ``flow/pinplan.py`` rejects a plan that splits one side's edge clocks
       over two banks.
     - pin-probe, pack, full-size run 2
   * - D14
     - Major
     - No case had more than 48 matched hits in a road, so a road limit of 49
       passed every test (planted fault M003).
     - A case with roads of exactly 49 and of 56 matched hits, spaced so that
       their arrival order is fixed.
     - road_overflow
   * - D15
     - Major
     - A seed stamped between a bunch gearing reset and the next BCR took its
       muon crossing from the restarted count, which depends on lock and
       alignment times, so its candidate could not be predicted.
     - Such a seed carries muon crossing 0 and the counter invalid flag.
     - reset_bunch
   * - D16
     - Major
     - The one-cycle peak search over 128 column maxima held in the
       rasterizer banks limits the engine clock to about 60 MHz on the full
       device.
     - A registered reduction tree of the column maxima, and kept local
       copies of the engine reset and of the maxima load enable.
     - full-size runs 3 and 4, and run 14 with the whole design (engine
       93.35 to 98.35 MHz on all four seeds)
   * - C1
     - Major
     - After a loss of the bunch clock the bunch PLL had to lock from rest.
       Its lock time is not in any copy of the data sheet found, and a lock
       of 2 ms would resume the engines 2.5 ms after the clock's return, past
       the 1 ms of the requirement.
     - The bunch PLL takes its reference through a select that switches to a
       40 MHz local reference, from a third PLL on the system clock, within
       90 ns of the loss. On return only the phase is pulled in, and the
       budget holds for a pull-in of up to 724.0 µs (874.9 µs when the stored
       taps of the bunch lanes pass). A lock not steady within 724.0 µs plus
       the steady window is reported in ``STATUS``, ``STATUS_STICKY``,
       ``BUNCH_LOCK_LATE`` and record flag 0, and the supervisor keeps
       waiting.
     - bunch_stop and bunch_late_lock (a 6 µs pull-in against the
       testbench limit of 256 system cycles), tb_regs late-lock checks, and
       the production-length bunch-loss run in runs/
   * - C2
     - Major
     - With the reference through a DCSC, nextpnr-ecp5 0.11.1 stopped on an
       internal assertion while routing. With a fabric reference it ignored
       the ``LOC`` of the bunch PLL, placed it in the upper right corner, and
       checked the bunch clocks at its 12 MHz default.
     - A LUT as the select, ``BEL`` attributes on the bunch and local PLLs,
       and a ``FREQUENCY NET`` of 40 MHz on the reference.
     - a probe placement of the select, and full-size run 14, which placed
       the bunch PLL at X124/Y94 and the local PLL at X2/Y94 and met the
       bunch gearing clock on all four seeds
   * - C3
     - Major
     - In the vendor's DELAYF cell model a step takes the direction of the
       previous step, and MOVE is ignored at tap 127 going up. After a full
       scan the lane stepped back to its centre from tap 127, so the cell
       stayed at 127 while the lane reported tap 36. With a coarser scan
       the cell ended two taps from the reported centre.
     - The lane reaches its centre by LOADN and counting up from tap 0, and
       never steps back.
     - ``tb/unit/tb_lvds_rx_lane.sv`` (unit), which compares the cell tap
       with the reported tap and fails on the earlier lane
   * - C4
     - Major
     - An IDDRX2F or ODDRX2F released from reset by its domain, with the edge
       clock running, moves its word on the SCLK rising edge, where the
       hardware has no hold margin. Every DDR cell of the design started
       that way.
     - Every edge clock has its own start sequencer in the system domain.
       ECLKSYNCB STOP rises first, the CLKDIVF and DDR cell resets fall
       together while STOP holds, STOP is released, and then the gearing
       domain. The sequencer runs at configuration, at each return of the
       bunch clock or a forwarded clock, and at every link or bunch gearing
       reset request. The X2 cell models end the run on a cell started
       otherwise.
     - ``tb/top/edge_start_check.sv`` in every top-level case (16 failures
       in basic on the earlier RTL), ``tb/unit/tb_clock_reset.sv`` with the
       planted faults ``stop_held`` and ``late_release``, and
       ``tb/unit/tb_ddr_start.sv`` (one good and four bad starts, make unit)
   * - C5
     - Major
     - The DDR cells take 8 bits longer from the input pins to the output
       pins than the earlier testbench models did, one SCLK period each way
       when they are started as planned. Seed to candidate grew by 8 bits,
       and every candidate frame fell off the crossing grid (6 of 6 missing
       in the basic case).
     - The launch puts its character boundary 2 bits later and starts one
       crossing earlier, so that a character loaded for crossing X leaves at
       the start of crossing X + 4 instead of X + 3.
     - every top-level case, run with the corrected models
   * - C6
     - Major
     - A rejected tap that showed its first violation late in the dwell took
       up to 5.0 µs, and the scan tried all 128 taps. A link that came back
       just after its scan had passed the eye, on a line that was not quiet,
       needed the rest of that scan and one whole scan, 1.28 ms against the
       1 ms of the requirement.
     - The lane tries its stored tap first, scans every 8th tap, finds each
       edge in at most 7 fine trials and rejects a run under 32 taps, so a
       scan has at most 30 trials. A quiet line holds the search. The worst
       case is 337.1 µs.
     - long_realign_worst (48-tap eye, rejected trials failing on the last
       character of the dwell, return just after the eye's last coarse tap),
       lane_search_tb with seven planted search faults (unit-broken), and
       ``model/eye_search.py`` over every eye of 48 to 92 taps
   * - C7
     - Major
     - With the lane budget of the technical note the narrowest eye is 48
       taps, and an eye of that width across the end of the tap range leaves
       no part wider than 38 taps, below a minimum of 40.
     - ``MIN_EYE`` of 32 taps.
     - ``tests/test_eye_search.py``, which fails with a minimum of 40
   * - C8
     - Major
     - The MDIO output and enable came from fabric flops through a tristate
       buffer whose enable nextpnr-ecp5 inverts in a LUT, so no register
       reached the pin, against the requirement that all I/O is registered
       in the I/O cells.
     - A ``TRELLIS_IO`` pad with three flops that pack into its IOLOGIC, and
       a port check that follows every port bit to its first or last
       register and fails on a fabric one.
     - make pack, ``tests/test_portcheck.py``, ``make iocell-probe``, and the
       MDIO cases of net-unit
   * - C9
     - Major
     - After a bad character a hit lane drops its framing until the next
       comma, and a word sent directly behind the broken word was lost
       without a count (bit_errors read 3 of 4 on link 0).
     - The lane counts on in its old word grid until the comma and counts
       every word it drops in ``HITS_DROPPED_n``.
     - bit_errors (a broken word and a broken comma ahead of a word pair on
       every link)
   * - C10
     - Minor
     - Seeds held in the seed FIFO, the engines or the launch FIFO at an
       engine reset, and seeds held in the bunch gearing domain at its own
       reset, were not counted in ``SEEDS_LOST_RESET``.
     - A seed loss unit counts the first in flops without reset, and the
       bunch timing unit counts the second the same way.
     - reset_engine (4 lost, 1 counted before), reset_bunch (3 lost, 1
       counted before)
   * - C11
     - Critical
     - At a sustained 16 M hits/s a road's scan stayed one word behind the
       history write pointer, so no road closed. The CI cases have gaps in
       their background and passed.
     - A road closes at the write pointer it latched when its window passed
       (commit ``3fb0e6f``).
     - full_rate in CI (no candidate with the earlier road close), and the
       full-length rates run
   * - C12
     - Major
     - The placement report checked the longest path of each clock pair
       against the shorter period only. A path ending on an unlisted flop,
       or crossing 6 over 5 ns, passed.
     - A crossing table with first-flop patterns (``flow/crossings.txt``), a
       report that fails on an unlisted path and checks each row's bound,
       and a scan of the synthesized netlist that fails on an unlisted
       crossing.
     - ``tests/test_flow_report.py``, ``tests/test_crossing_scan.py``, the
       scan in make full
   * - C13
     - Minor
     - Lanes aligned reached its synchronizers (crossings 2 and 17) from a
       decode of two lane states, so a glitch could be sampled. The scan
       below found the same on crossing 16, where the bank clear was
       decoded from the engine reset and the engines' ready, and link lost
       from eight flops of the link's clock watch.
     - Lanes aligned is registered in the hit gearing domain, and the bank
       clear and link lost status copies in the engine domain. The netlist
       scan fails on a data crossing input that takes more than one flop of
       another clock, which it did on the netlist of commit ``9694304``.
     - ``tests/test_crossing_scan.py``, crossing-scan in CI and make full
   * - C14
     - Minor
     - The configuration reset, the inverted system PLL lock, was released
       without a synchronizer, and the start sequencers took it on their
       data inputs as well.
     - The reset is set by the lock's loss and released through two system
       flops, which are also the sequencers' request.
     - ``tb_clock_reset``, crossing-scan (crossing 30)
   * - C15
     - Major
     - The testbench host took TXD at the exact TXC edges and drove RXD
       centred on RXC, so a TXC moved by up to 2 ns passed every case, and no
       source address of a board frame was checked.
     - The host samples 1,800 ps before or after each TXC edge, moves RXD
       1,000 ps either way with the complement for 600 ps around each
       change, and checks the source MAC, IPv4 source and ARP sender.
     - rgmii-loop, sim-checkers, sim and sim-regproto at both settings
   * - C16
     - Major
     - The local reference PLL had no loop-filter attributes, and the
       configuration left its charge pump and filter fields at zero, so the
       hold-over may not hold the bunch PLL near its frequency.
     - The ``ecppll`` loop-filter settings of the other two PLLs.
     - open on hardware ("Board Bring-Up", section 3.2)
   * - C17
     - Minor
     - The accept path of the bunch timing unit, from the command decode
       through the lag subtraction, took 9.11 to 9.69 ns on run 14 against
       the 10 ns of the bunch gearing clock.
     - Two stages, from counts held in the decode cycle, with the accept
       word one gearing cycle later and no crossing number changed.
     - accept_burst, bunch_stop, counters, and the full-size runs in runs/
   * - C18
     - Minor
     - A CLKDIVF reset that began one system cycle late passed the clock
       unit testbench, which checked only the order of the start steps.
     - The testbench times each edge clock start to the system cycle.
     - unit (tb_clock_reset), planted fault M012
   * - C19
     - Minor
     - A loss monitor block of 127 characters passed the lane unit
       testbench, which put no violations on a block boundary.
     - Violations placed 3 + 1 and 1 + 3 across block boundaries and four
       in one block, counted from the lock comma.
     - unit (tb_lvds_rx_lane), planted fault M014
   * - C20
     - Minor
     - The netlist smoke test showed unknown candidate pins in slots 0 to 2
       and unknown bits in the first readout frame. The ODDRX2F model missed
       its time-zero reset, and the DP16KD model left its output pins
       undriven until a port register changed.
     - The ODDRX2F model starts cleared, as after configuration, and the
       DP16KD outputs are continuous assignments. The checker accepts no
       unknown value in any slot and checks three candidates and the
       readout frames.
     - make netlist-sim (segment_select to crossing 1,370),
       ``tests/test_netlist_check.py``
   * - C21
     - Minor
     - Synthesis merged the equal input stages of the three station engines
       and the seed queue logic behind them, so the queue logic of station 1
       drove the queue of station 0 across the device (run 14, 10.4 to
       10.7 ns against 12.5 ns).
     - The input stages carry the keep attribute. The quasi-static register
       copies of the three engines are still merged.
     - net names of the synthesized netlist, and the full-size runs in
       runs/ after commit ``0d0a1b5``
   * - C22
     - Minor
     - The system reset drove about 5,500 flops on every side of the device
       from one register, and its release took 7.92 ns of the 8 ns system
       cycle on one route (run 17, seed 23).
     - Every system unit, each clock monitor and the counter bank take a
       local reset copy released one cycle after the system reset
       ("Clock and Reset Plan", section 4).
     - every top-level case, ``tb_clock_reset``, ``tb_regs`` and the
       full-size runs 19, 21, 23, 24 and 25 in runs/
   * - V1
     - Critical
     - A check character closing every hit block, with its comma, costs two
       characters a block. At 16 M hits/s with the 2.5-crossing spacing the
       blocks must pair words 4 crossings apart, which gives 13.3 M hits/s,
       and without the spacing rule the full road reaches 324 to 326
       crossings.
     - The hit links keep their format. Timing commands are sent in both
       sub-blocks, and seed and candidate frames carry a CRC-16 before their
       EOF ("Sector Trigger Datapath and Formats", section 3). A hit error
       that decodes as a valid character stays a known issue.
     - ``tests/test_link_errors.py`` (every single line error, seen to fail
       on the release 1.0 encoding), ``link_checks``, ``unit-timing``,
       planted faults M015 to M017 and M019, and ``full_rate`` and
       ``worst_road`` unchanged in rate and latency
   * - V2
     - Major
     - One bit error on the comma between two full 16-word blocks left 129
       characters without a comma, above the comma timeout of 100, so the
       lane left lock and its station fell back.
     - ``COMMA_TIMEOUT`` is 160 characters. The search time bound of
       "Sector Trigger Specification", section 11.2, stays 337.1 µs.
     - ``comma_errors`` (a violation and a flip into data on the comma
       between two full blocks of every hit link, and on idles of the seed
       and timing lanes), the lost comma check of ``tb_lvds_rx_lane`` and
       planted fault M018
   * - V3
     - Major
     - The tie fixes first proposed do not fit. A second fit takes 84 engine
       cycles (a 48-hit road at 344.5 crossings), and a plateau centre over
       tied bins 40 and 60 lands outside the fit window of both peaks.
     - The budget is stated first (at most 8 of the 17.5 crossings of
       margin, bank hold included, one fit pass, plateaus of adjacent bins
       only). The cause was measured, and ties between columns are broken by
       the sum of the two neighbouring column maxima. The rasterizer delivers
       each column with its neighbour sum, so the rule adds no engine cycle
       and no longer bank hold.
     - ``tests/test_datapath.py`` (two separated tied peaks), the peak unit
       testbench with 255 directed ties, ``unit-raster`` (every neighbour sum,
       planted fault M022), ``worst_road`` and ``full_rate`` at
       exactly 320 crossings, ``runs/model-resolution.md``
   * - C23
     - Major
     - The crossings were bounded through the worst path that nextpnr
       reports for each clock pair. On seed 37 of run 25 that path was a
       FIFO reset of row 28, which had no bound, so row 6 went unchecked.
     - Every line of the crossing table is checked on every seed against its
       own routed figure, from the SDF net delays, the cells on the way, the
       launching flop's clock-to-out, setup and an allowance for clock
       arrival. A line without a figure fails. Rows 28 and 31 have bounds,
       and the table matches flops by name or attribute, never by RTL line.
     - ``tests/test_flow_report.py``, the four seeds of run 25
       (``runs/2026-12-23-full-25-crossing-rows.md``), run 28 and seeds 11
       and 37 of run 29, and all four seeds of run 30
       (``runs/2026-12-23-full-30-release.md``), where every one of the 62
       bounded lines met its bound on every seed.
   * - C24
     - Major
     - Under Verilator the IDDRX2F model never ran its ``always @(D)``, so
       no lane tap of any top-level case sampled a bit edge, and the seed
       skew cases passed without the seed stamp correction.
     - The model takes the change time on both edges of D. The skew cases
       put the seed lane across its bit edge (tap 98 against the timing
       lane's 24), so that only the correction stamps them right.
     - ``seed_skew_early``, ``seed_skew_late`` with planted fault M021, and
       ``seed_lane_search``
   * - C25
     - Minor
     - ``make unit-broken-phase`` was no longer caught by the lane
       testbench.
     - The first search must lock within 8 taps of the centre of the
       widest eye, and every relock on the stored tap at each word offset
       must take one trial.
     - ``make unit-broken-phase``
   * - C26
     - Major
     - Seed 23 of run 25 kept 0.9% on the engine clock in a calibration unit
       (slot pointer, pick, history address and the block RAM's collision
       flag, 12.39 ns with 10.19 ns of routing), and seeds 23 and 37 kept
       9.4% and 9.7% on the system clock (register bus into the engine copy
       compare, hold-over count compares into the counter enables).
     - The pick is registered and each slot pointer has its own
       incrementer, the seed lookup loads its seed register in every idle
       cycle, the quasi-static copy samples the register bus before its
       compare, and every hold-over compare is a registered flag.
     - engine unit testbenches, every top-level case and a lockstep run of
       the hold-over against the unit of release 1.0. Run 29 keeps 27 to 37%
       on the engine clock on every seed. The register bridge's write
       decision and the receive dispatch's address checks, which made seed
       23 of run 29 miss the system clock, start at registers since
       ``966f133``, and all four seeds of run 30 meet every clock (engine
       32 to 38%). The register bus is registered at each target and the
       lookup claims from registered flags since ``6665c2a``, and those paths
       are gone from the top of run 31. With the flash unit, masks and
       occupancy the design packs to 87%. ``make paths`` lists every system
       path of a routed seed. From run 34's listing the flash unit's
       strobes, start checks and boot inputs, the request checks, the record
       FIFO output and the identity ROM word were registered
       (``f272b1a``), and those groups are gone from run 38's listing, whose
       committed seed keeps 6.0% on the system clock. The road row
       enables are flops since ``3ae0ee8``, and run 39's seeds 1, 23 and
       37 meet every clock with the system clock at 2.9 to 5.3%, while seed
       11 misses it by 1.4% on the lane report read select. Every other
       write enable and read select of the control registers is a flop set
       from the bus inputs since ``28b3646``, and run 40's seeds 1, 23 and
       37 meet every clock with the system clock at 4.6%, 5.6% and 14.2%.
       Open: the aim of 10% on the system clock on seeds 1 and 23, limited
       by register access's lookup decision (7.65 ns), and the engine clock
       on seeds where the placer spreads station 0's calibration unit (run
       38's seed 37).
   * - C27
     - Minor
     - Eye edges read after a lock on the stored tap would be those of an
       earlier search, because that lock skips the edge trials.
     - ``LANE_EYE_k`` bit 24 marks the edges as older than the current lock.
     - ``unit-search`` with planted faults ``search_stale`` and
       ``search_report``, ``lane_eye``, ``seed_lane_search``
   * - C28
     - Minor
     - A local reference PLL that lost or never reached lock was seen only
       during a bunch clock loss.
     - ``STATUS`` and ``STATUS_STICKY`` bit 12 and ``REFERENCE_LOCK_LOSSES``
       report its lock.
     - ``reference_drop``, ``regs-unit``
   * - C29
     - Minor
     - The LVCMOS outputs kept the device's default drive and slew.
     - Every LVCMOS output has its DRIVE and SLEWRATE in the constraints
       ("Pin and Bank Plan"), and the pin check fails without them.
     - ``tests/test_pinplan.py``, planted fault M020, ``make pack``
   * - C30
     - Minor
     - The RTL cleared the event number at a bunch gearing reset and the
       model did not, so the stop cases sent an event-counter reset only to
       agree.
     - A bunch gearing reset clears the event number ("Sector Trigger
       Specification", section 10.1), in the model too.
     - ``bunch_stop``, ``bunch_late_lock`` and ``reset_bunch`` without the
       extra event-counter reset
   * - C31
     - Minor
     - No case stopped a hit link's forwarded clock, the way a pulled cable
       does, and the worst-case realignment run kept the clock running.
     - Cases stop the clock of each link and of two links under traffic,
       and two long runs stop it at the bound of section 11.2.
     - ``stop_link0`` to ``stop_link2``, ``stop_links``, ``long_realign_stop``
       and ``long_realign_all``
   * - C32
     - Minor
     - The netlist smoke test ran no reset, link loss or register read.
     - A second gate-level run takes a hit link loss and return, an engine
       reset and two counter reads.
     - ``make netlist-events`` in full-size run 26 (three candidates and two
       reads match)
   * - C33
     - Minor
     - ``LINK_LOSSES_n`` counts the loss flagged from configuration until
       the first lock, and every engine reset as a loss of each link, and
       ``STATUS_STICKY`` bits 6 to 8 are set after every start-up.
     - The engine domain sends a link's lost status to the registers only
       when the link has been aligned since the last engine reset, so the
       search after configuration or after an engine reset is no loss. The
       cases no longer clear the counters and the sticky bits after
       start-up.
     - ``startup_status`` with planted fault M024, and the stop cases,
       ``comma_errors``, ``reference_drop`` and ``netlist_events``, which
       read the loss counts and sticky bits from configuration
   * - C34
     - Minor
     - The planted faults of the unit testbenches (``make unit-broken``)
       ran outside ``make ci``, and the text of the saturation fault no
       longer matched the bank, so that fault could not be planted.
     - The fault text matches the bank's saturation compare again, and
       ``make ci`` runs ``unit-broken``, which fails when a fault's text is
       missing.
     - ``make unit-broken`` (24 faults caught), ``make ci``
   * - C36
     - Major
     - No test put a hit exactly on a road edge, so a road check one unit
       too narrow passed every top-level case and the engine benches, which
       also ran outside ``make ci``.
     - The calibration vectors hold directed seeds whose hits lie exactly
       on each road edge or one unit beyond it, and ``make unit`` runs the
       engine benches (``unit-engine``). The case ``road_edges`` puts hits
       on both edges and one unit beyond them in every station.
     - ``unit-engine`` with planted fault M023 (also caught with the other
       edge one unit too narrow), ``road_edges`` with M026, the same fault
   * - C35
     - Major
     - Seed 1 of run 29 missed hit gearing 0 (98.41 MHz) on the word
       framing of link 0, which started at an 8-bit compare of the decoded
       character, with 8.69 ns of routing.
     - The 8b/10b decoder registers a comma flag beside the character, and
       the framing and the comma search read it.
     - ``codec_tb`` and the lane testbench check the flag on every group
       and character, planted fault ``codec_comma``; run 30 keeps 12.2 to
       29.0% on hit gearing 0 on all four seeds
   * - W1
     - Critical
     - With the updatable image at address 0 and the golden image reached
       only when a load fails, an image that loads but does not serve the
       network passes its CRC and is loaded again at every power cycle, so
       the board needs a cable.
     - The golden image is the power-up image at 0 and enters the updatable
       image at 0x400000 only when the confirmation record names it, the CRC
       read back over it matches and no request arrived in the holding
       time. The host clears the confirmation first, boots the new image on
       trial, checks ``IMAGE`` over the network and then confirms. ``IMAGE``
       and ``BUILD`` tell which image runs.
     - flash cases ``trial_boot``, ``confirmed_boot``,
       ``confirmed_corrupt`` and ``hold_request``, ``make update-host``
       (and its corrupted-page run), ``make flash-image-probe`` with both
       boot addresses decoded and ``tests/test_flash_check.py`` failing on a
       wrong one
   * - W2
     - Major
     - A 64 KB block erase takes up to about 2 s. A reboot request during it
       pulls PROGRAMN while the flash ignores reads, and a system reset
       during it leaves the unit reporting its next command done although
       the flash ignored it.
     - A reboot or trial boot is refused and counted while the flash unit
       or the flash is busy. The unit reads the flash status after every
       reset and before every command.
     - flash cases ``reboot_mid_erase`` (planted fault M034),
       ``reset_mid_erase`` (M033) and ``timeout``
   * - W3
     - Major
     - Configuration and every system reset returned ``BOARD_MAC``,
       ``BOARD_IP`` and ``READOUT_IP`` to their defaults, so two boards came
       back from a power failure at one address.
     - The network identity is kept in its own flash sector and loaded
       after configuration and after every system reset before the receiver
       takes frames. A blank or damaged record gives the defaults. The
       confirmation is in another sector.
     - flash case ``identity`` (M035)
   * - W4
     - Major
     - Alternating occupancy banks started an interval with the counts of
       the interval before last, a clearing pass lost hits, and an engine
       reset brought old counts and interval numbers back.
     - Every word carries a tag of its interval and a scrub in free cycles
       retags the counting bank, which finishes within the shortest
       interval. After an engine reset both banks read empty and the first
       interval is flagged incomplete. Interval numbers are kept in flops
       without reset.
     - ``occupancy_interval`` (M030), ``occupancy_reset`` (M029), the
       occupancy bench of ``unit-engine`` (M028) and the full-rate long run
       ``long_occupancy``, which compares every tube of one interval with
       the model
   * - W5
     - Major
     - Claiming the lookup's entry one cycle after the key compare lets two
       new keys take the last free entry, and a repeated page-program start
       would then program the AND of two pages.
     - Each entry registers in every cycle whether it can be claimed and
       which such entries rank below it, and the lookup claims the
       lowest-ranked one in the cycle of its decision, corrected for a claim
       in that cycle.
     - ``make model`` (pipeline model with the store-last-entry case, two
       planted claim faults found), regproto script ``store_last_entry``,
       flash case ``repeat_program``
   * - C37
     - Minor
     - The clock monitors report every clock present until their first
       window ends. A seed or RGMII receive clock that starts after the
       oscillator therefore set ``STATUS_STICKY`` bits 9 and 10 and LED 1 at
       every start-up. The testbench showed it once the oscillator ran
       30 µs ahead of the links.
     - Bits 9 and 10 latch only from 2,048 system cycles after the reset.
     - ``startup_status`` (M036)
   * - C38
     - Minor
     - A bunch clock that first arrived after configuration took the path
       of a returned clock through the hold-over supervisor, so a slow first
       pull-in was counted as a late lock.
     - A switch counts only after the supervisor has once reached its
       normal state.
     - ``startup_slow_lock`` (M037), ``bunch_late_lock``
   * - C39
     - Major
     - A seed geometry entry holds ``ANG`` up to 784,910 µrad as a 20-bit
       magnitude, but the seed lookup, the combination and the model took it
       as a 20-bit signed word. Every slope from 593 to 1023 gave an angle
       2^20 µrad off, so a two-station deflection with one station steeper
       than about 30° was wrong (momentum code 0x2C instead of the table
       entry).
     - The magnitude is carried as a 21-bit signed angle with the sign of the
       slope, in the RTL and in the model, and "Board Interface", section
       2.6, calls the word unsigned.
     - ``steep_slopes`` (slopes 580/600, 592/593 and negative, control
       560/592)
   * - C40
     - Major
     - A seed whose SOF starts 0 to 3 bits after a BCR that ends an invalid
       orbit count completes in the gearing cycle of the BCR and took the
       count before the BCR reached it, so it was flagged invalid with muon
       crossing 0.
     - The stamp takes the count that the BCR of its own cycle sets and is
       valid, as an accept already did.
     - ``bcr_seed0`` to ``bcr_seed3`` (offsets 0 to 3), ``bcr_seed4``
       (control)
   * - C41
     - Major
     - ``CANDIDATES_SENT`` counted a candidate when its SOF was loaded, so a
       frame that an engine or bunch gearing reset cut counted as sent and
       its seed in no counter.
     - A frame counts as sent once its EOF has left the pins, five crossings
       after the EOF is loaded. The seed loss unit takes the same event, and
       a frame on the wire until then counts among the seeds held at a
       bunch gearing reset.
     - ``reset_cut`` (six engine resets across frames, a bunch gearing reset
       across a frame, counters read back)
   * - C42
     - Major
     - The candidate's character boundaries were placed at a fixed distance
       from the timing lane's sampled phase, so for a timing phase whose
       delayed bit edge lay before its sampling edge by less than a bit the
       SOF left in the last bit of crossing ``stamp + 319``, up to 2.1 ns
       early.
     - The boundaries move one bit later when the high edge of the timing
       lane's eye lies below 94 taps, which every lock decides (row C45 and
       "Sector Trigger Specification", section 4.5). The testbench measures
       every SOF at the pins against the timing grid.
     - ``sof_phase_68`` to ``sof_phase_3007``, ``seed_skew_early``,
       ``seed_skew_late``
   * - C43
     - Major
     - ``SEED_LATENCY`` above ``ORBIT`` gave muon crossings above the orbit,
       because the difference was wrapped once.
     - ``SEED_LATENCY`` is reduced modulo the orbit in three registered
       steps before the subtraction.
     - ``latency_wrap`` (``SEED_LATENCY`` 4,000 and 4,095),
       ``latency_short_orbit`` (``ORBIT`` 1,024)
   * - C44
     - Major
     - The bunch PLL ran its VCO at 20 times the reference, 800 MHz at
       40 MHz and up to 822.8 MHz over the references that the hold-over
       accepts, above the 800 MHz of the data sheet, and the bunch clocks
       were timed at the nominal 40 MHz only.
     - The edge clock comes from the bunch PLL at 15 times the reference and
       the engine clock from an engine PLL at 16 times it, both on the same
       reference, and every clock of the bunch reference is constrained at
       41.2 MHz ("Sector Trigger Specification", section 3.3).
     - ``make pll-check`` (fails on the 800 MHz setting), the report's
       required targets (fail on an engine clock at 80 MHz), run 40
   * - C45
     - Major
     - A lock on the stored tap kept the high edge of the timing lane's last
       full search, so after the timing pairs came back at another phase
       against ``bunch_clk`` the SOF left one bit early or late, and a stored
       tap at configuration left no high edge at all.
     - A lock on a stored tap below 94 is followed by one trial of tap 94
       on the same character framing, which passes only when the present
       eye reaches it ("Sector Trigger Specification", section 4.5). The
       testbench no longer writes a high edge into the lane.
     - ``sof_return_4628``, ``sof_return_9621``, ``sof_return_5625``,
       ``sof_return_2528`` (production build), ``sof_stored_1147``,
       ``lane_edge_tb`` and its eight planted faults, M038, run 41

2. Open point
=============

The maximum lock time of the bunch PLL was not found. Recovery from a lost
bunch clock within 1 ms holds if the PLL pulls in within 724.0 µs, or
874.9 µs when the stored taps of the bunch lanes pass. If the device needs longer, the requirement stands
and the conflict is recorded in the "Sector Trigger Specification",
section 12.
