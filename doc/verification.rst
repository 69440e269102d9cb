===========================
Sector Trigger Verification
===========================

1. Case files
=============

1.1 Files
---------

The reference model writes every top-level test case into its own folder
``tests/cases/<case>/``. The top-level testbench reads the folder, drives
the links bit by bit at 400 Mb/s and stands for the host on the RGMII port.
The files are listed below.

================== ==============================================================
File               Contents
================== ==============================================================
case.cfg           settings, one ``key value ...`` line each
timing.sym         timing link, one symbol per crossing slot
seed.sym           seed link, one symbol per crossing slot
hit<n>_lane<m>.sym hit link ``n`` (0 to 2), lane ``m`` (0, 1), one symbol per
                   slot of that link's own clock
candidates.exp     one expected candidate frame per line
segments.exp       one line per seed and station, for diagnosis only
readout.exp        one expected readout frame per line, optional
host script        named by the ``host`` key, optional
================== ==============================================================

Lines starting with ``#`` are comments in every case file. A symbol file holds
one 10-bit code group per line as three hex digits. Bit 0 of the value is code
bit ``a`` and is sent first.

1.2 Slots and clocks
--------------------

Crossing slot ``k`` of the bunch clock starts at ``T0 + k·25 ns``, where ``T0``
is the testbench's start time, and bit ``j`` of the timing symbol in slot ``k``
is at the timing input pins from ``T0 + k·25 ns + j·2.5 ns``. The rising edge of
the 40 MHz bunch clock is at the start of every slot. The seed link is delayed
by ``seed_phase_bits`` bit periods against the timing link. Slot ``k`` of hit
link ``n`` starts at ``T0 + hit_offset_ps[n] + k·25 ns·(1 − hit_ppm[n]·10^-6)``,
and its forwarded clock runs at the matching rate with an edge at the centre
of every bit.

The RGMII receive clock ``rgmii_rxc`` runs at
``125 MHz·(1 + rxc_ppm·10^-6)`` from the start of the run. The host places
the pins at one of two settings of the RGMII budget ("Sector Trigger
Specification", section 13.3), chosen with ``+rgmii_timing=setup`` (the
default) or ``+rgmii_timing=hold``, as listed below.

======== ========================================== =============================================
Setting  ``rgmii_txd`` and ``rgmii_tx_ctl`` taken   ``rgmii_rxd`` and ``rgmii_rx_ctl`` change
======== ========================================== =============================================
setup    1,800 ps before each edge of ``rgmii_txc`` 1,000 ps before an edge of ``rgmii_rxc``
hold     1,800 ps after each edge of ``rgmii_txc``  1,000 ps after an edge of ``rgmii_rxc``
======== ========================================== =============================================

For 600 ps before and after each change of ``rgmii_rxd`` and
``rgmii_rx_ctl`` the host drives the complement of the value that an edge in
that window would need, so a board that samples there reads wrong data. With
``+rgmii_tx_sample_ps=N`` and ``+rgmii_rx_delay_ps=N`` a run overrides the
sampling point (negative before the edge) and the delay of the receive data
from the centred position (positive towards the setup side). A loopback run
(section 1.8) samples at the edges, since its data is placed for the board.

1.3 Settings
------------

The settings in ``case.cfg`` are listed below. Numbers of the ``register``
key are decimal, or hexadecimal after ``0x``.

=============================== =====================================================
Key                             Meaning
=============================== =====================================================
``crossings N``                 length of the stimulus in crossing slots
``hit_ppm n V``                 frequency offset of hit link ``n`` in ppm
``hit_offset_ps n V``           start offset of hit link ``n`` in ps
``seed_phase_bits V``           seed link delay in bit periods (0 to 9), for the
                                whole case
``seed_skew_ps V``              further seed link delay in ps (−5,000 to 5,000)
``bunch_data_delay_ps V``       delay of the timing and seed pairs after the bunch
                                clock in ps (0 to 24,999, default 0)
``bunch_stored_tap V``          stored tap of the timing and seed lanes in place of
                                ``INITIAL_TAP`` (0 to 127)
``sample_window_ps LANE V``     sampling window of the IDDRX2F model of the
                                ``timing`` or ``seed`` lane in ps (default 150)
``rxc_ppm V``                   frequency offset of the host's RGMII clock in ppm
                                (−100 to 100, default 0)
``register ADDRESS VALUE``      register write through the RGMII port, in file
                                order (section 1.6)
``host FILE``                   host script in the case folder, run after the
                                register lines (section 1.7)
``event K reset DOMAIN``        reset of one domain from slot ``K`` for 4 slots
                                (``engine``, ``bunch``, ``system``, ``link0`` to
                                ``link2``, ``rgmii``)
``event K mute LINK N``         link ``LINK`` (``link0`` to ``link2``) sends zeros
                                from slot ``K`` for ``N`` slots
``event K stop bunch N``        the bunch clock is held low from slot ``K`` for
                                ``N`` slots while every link keeps running
``event K drop reference N``    the lock output of the local reference PLL model is
                                low from slot ``K`` for ``N`` slots while its loop
                                runs on
``event K stop LINK N``         the forwarded clock of link ``LINK`` (``link0`` to
                                ``link2``) is held low and both its lanes keep
                                their last bit from slot ``K`` for ``N`` slots
``bunch_relock_ps V``           pull-in time of the bunch PLL model in ps after a
                                short reference gap (default 1,000,000)
``bunch_return_shift_ps V``     the bunch clock comes back from every stop ``V`` ps
                                later, or earlier when negative (−12,499 to 12,499),
                                while every pair keeps its timing
``parameters production``       the case runs on the production build (section
                                2.8), and any other build stops at once
``timing_first_lock T L H``     the first lock of the timing lane must follow a full
                                search and report tap ``T`` and eye ``L`` to ``H``
``bunch_stored_lock K``         from slot ``K`` on, both bunch lanes must lock on
                                their stored taps and at least once each, and a
                                coarse scan of either fails the case
=============================== =====================================================

With ``timing_first_lock`` or ``bunch_stored_lock`` every lock of a bunch lane
is reported, a lock on the stored tap with the taps of its trials and their
outcome.

1.4 Candidate frames
--------------------

Each line of ``candidates.exp`` is ``SLOT B0 B1 B2 B3 B4 B5 B6 B7`` with the
slot in decimal and the eight data characters of the frame in hex. ``SLOT`` is
the crossing of the seed's K27.7 plus 320, both on the grid of the timing
link. The frame on the line is 12 characters long, and the two CRC characters
after the data are not listed, because the testbench's candidate receiver
computes the CRC of every frame itself ("Sector Trigger Datapath and
Formats", section 3).

The candidate receiver takes ``cand_data`` at the centre of every bit after
each edge of ``cand_clk`` and aligns the characters on every comma, as the
far end does. Crossing ``n`` starts when the first bit of its timing
character is at the ``timing_data`` pin. The first bit of the candidate's
K27.7 must start at the output pins from ``b·2,500`` to ``(b + 1)·2,500`` ps
after the start of crossing ``SLOT``, where ``b`` is the testbench parameter
``SOF_BIT_OFFSET`` (default 0). Both ends are accepted, because a SOF starts
exactly on a bit edge of the timing link only where the bit edges of the
timing pairs and of ``cand_data`` coincide, as in every case with the bunch
pairs at phase 0. The offset of every SOF is reported with the taps of both
bunch lanes and the eye edges of the timing lane. A frame belongs to the seed whose crossing plus
320 starts nearest to its SOF, within one crossing, so a frame at a wrong
offset is reported as such and its contents are still compared. A comma off
the current character boundaries is reported with the bits sent before it,
and it cuts a frame on the wire. The testbench fails on a missing, extra,
late, early or different frame, on a SOF outside its bit, on a frame of
another length and on a bad CRC.

A line that ends in ``cut`` expects a frame that a reset stops on the wire,
which has no EOF and is no candidate ("Sector Trigger Specification",
section 10.3). Its K27.7 must start in ``SLOT``, and a K28.5 or a group that
is no valid character (the line held low by a bunch gearing reset) must end
it before its EOF. Every character sent until then must be the one listed,
or the CRC computed from the listed bytes. A frame that arrives complete
against a ``cut`` line fails, and so does a cut frame against a line
without it.

The seed frames of ``seed.sym`` are 18 characters long with their CRC, and
the commands of ``timing.sym`` carry the command bits in both sub-blocks. A
case that places an error makes it a code violation, a flip of one bit into
another data character, or a flip of two bits that keeps the weight of one
sub-block ("Reference Model", section 7.4).

1.5 RGMII frames
----------------

The host sends every frame with seven bytes 0x55 and the SFD 0xD5 before it
and at least 12 idle cycles after the previous one. It takes the board's
frames at both edges of ``rgmii_txc``, which is 90° after the data. The
testbench fails a frame from the board on any of the following:

* a preamble other than seven bytes 0x55 followed by 0xD5,
* a bad FCS, or ``TX_ER`` asserted inside the frame,
* fewer than 64 or more than 1,518 bytes from the destination MAC to the
  FCS,
* fewer than 12 idle cycles of ``rgmii_txc`` since the previous frame,
* a source MAC other than ``BOARD_MAC``, an IPv4 source address other than
  ``BOARD_IP``, or an ARP sender other than ``BOARD_MAC`` and ``BOARD_IP``,
  with both registers as the testbench has written them.

A frame cut by a system reset is reported and not checked further, so
readout.exp must not list it. The response to a write of ``BOARD_MAC`` or
``BOARD_IP`` is checked against the old value, and no case makes such a
write.

Each frame from the board is then sorted as listed below. The readout
destination is ``READOUT_IP`` and ``READOUT_PORT`` as the testbench has
written them, starting from the reset values. No frame is a readout frame
while ``READOUT_IP`` is 0.

================= ================================================ =========================
Frame             Rule                                             Checked against
================= ================================================ =========================
Readout           UDP to ``READOUT_IP``, source port                next line of readout.exp
                  ``READOUT_PORT`` 31:16, destination port
                  ``READOUT_PORT`` 15:0
Any other         register responses, ARP and ICMP replies         next ``expect`` or
                                                                   ``expect_frame`` line
================= ================================================ =========================

A line of readout.exp holds one frame in hex, from the destination MAC to the
end of the padding and without the FCS, in the order in which the board must
send the frames. The testbench fails on a missing, extra or different readout
frame, and a case without readout.exp expects none. The run is extended by up
to 50 µs while readout frames are still missing. Any other frame that no line
has taken by the end of the run fails.

1.6 Register lines
------------------

When a case has ``register`` lines or a host script, the testbench sends a
session query from its own key, IPv4 address 10.0.0.1 and UDP port 50000, at
2.5 µs. It takes ``S1`` from the board session field of the response. It then
sends each ``register`` line as a write request of one word in session
``S1``, each after the response to the previous one, and fails a line whose
response is not ``ok``. A request of the testbench's own key is repeated with
the same packet id after 10 µs without a response, at most four times. Scripts
must not use this key, and note that after ``register`` lines it holds one
entry of the response store.

A host with IPv4 address ``a.b.c.d`` has the MAC address
``02:00:a:b:c:d``. Requests go to ``BOARD_MAC`` and ``BOARD_IP`` as the
testbench has written them, by default 02:00:00:00:00:01 and 10.0.0.2. Every
request carries a correct UDP checksum.

1.7 Host scripts
----------------

A host script holds the lines of "Register Access Protocol", section 10, and
the lines listed below. ``HEX`` is a frame in hex without spaces.

====================== ==========================================================
Line                   Meaning
====================== ==========================================================
``at SLOT``            wait until bunch slot ``SLOT`` has started
``frame HEX``          send a frame given from the destination MAC to the end of
                       the payload, padded to 60 bytes and followed by its FCS
``frame_badfcs HEX``   the same with the FCS inverted
``frame_raw HEX``      send the bytes exactly as given after the SFD. An odd
                       count of digits ends with a half byte, sent with
                       ``rgmii_rx_ctl`` high at the rising edge only
``expect_frame HEX``   the next frame from the board that is not a readout frame
                       must be exactly ``HEX`` (destination MAC to the end of the
                       padding, without the FCS)
====================== ==========================================================

The lines of section 10 are carried out on the wire as follows.

* ``send`` queues the request and goes on without waiting. Queued frames
  leave at the minimum gap.
* ``expect`` waits up to 100 µs after the host's last frame has left for the
  next frame from the board that is not a readout frame, and compares it
  field by field. The response must also come from UDP port 50010 to the
  host's MAC, IPv4 address and port, with the IPv4 header of "Board
  Interface" and a UDP checksum of 0.
* ``quiet`` waits 20 µs after the host's last frame, and any frame that
  arrives meanwhile fails. The end of every script is checked in the same
  way.
* ``cycles N`` sets the idle time before the next frame to ``N − 8`` cycles,
  because the preamble and SFD count towards it, and never below 12 cycles.
  Every ``cycles`` value below 20, including 0, therefore means back to back
  at the minimum gap. The idle time counts from the end of the host's
  previous frame, or from a later ``reset``, ``hold`` or ``release`` line. A
  datagram reaches the receive stage only after its last byte, so an access
  in the first cycle after a reset ends is reached as closely as the wire
  allows and not exactly.
* ``wait MS`` waits ``MS·2^(L − 26)`` ms, where ``L`` is the lease tick
  parameter ``LEASE_TICK_LOG2`` of the board, set to 16 by the testbench
  (one tick is 65,536 system cycles). Waits count from the end of the
  previous wait or from the start of the script, so the time taken by
  frames on the wire does not add to the script's time.
* ``reset`` asserts the system reset request for 1 µs and goes on 2 µs
  after the release.
* After the ``ok`` response to a system reset request the host waits 40 µs
  before the next line. The board applies that reset about 33 µs after the
  response ("Register Access Protocol", section 8), while the model applies
  it at once.
* ``hold DOMAIN`` and ``release DOMAIN`` assert and release the reset
  request of one domain (as for ``event``). Like ``reset``, they act once
  the host's queued frames have left.

The testbench notes every change of the engine and bunch gearing reset
requests that the registers drive, with its slot to two decimals. A write of
``RESET_CONTROL`` changes its request 40.2 to 40.5 slots after the ``at``
line, which the generator takes as 40 ("Reference Model", section 7.3).

A session ``Sk`` is ``S1 + k − 1``, because every system reset adds one to
the session number.

1.8 Register access scripts
---------------------------

``make sim-regproto`` runs every script in ``tests/cases/regproto`` through
the RGMII port without a case folder. Every link then carries K28.5 with
alternating disparity, and the host clock is ``REGPROTO_PPM`` ppm fast
(default 100). The session query of section 1.6 comes first, and the pass
rule is that of ``make sim``.

``make sim`` runs every case at the setup setting of section 1.2 and the
cases of ``SIM_HOLD_CASES`` (``net_arp_ping``, ``net_bad_frames``,
``net_reset_mid_traffic``, ``readout_interleave`` and ``counters``) again at
the hold setting. ``make sim-regproto`` runs every script at both settings.

``make rgmii-loop`` checks the host model alone. Two hosts, 100 ppm fast and
100 ppm slow, each drive their own monitor, and every fault of section 1.5
must be found on a frame made with that fault. A third host sends one frame
through its own monitor at each limit of section 1.2, which must arrive
intact, and 500 ps (receive data) or 300 ps (sampling point) beyond it, which
must not. ``make sim-checkers`` runs the top-level testbench with
``+rgmii_loopback``, so that the host's own frames stand in for the board's.
The scripts written by ``tb/top/make_checks.py`` hold one good run and one
run for each fault of a readout frame, a response or another frame,
including a foreign source MAC, source IP and ARP sender, and each faulty run
must fail with its own message.

2. Checks
=========

The checks of the design are listed below with the make target that runs
them. Every check fails when its tool, input file or report is missing.

====================== ================ ==========================================================
Check                  Target           Pass condition
====================== ================ ==========================================================
Model tests            test-model       every pytest case passes, at least one runs
Unit testbenches       unit             bank, lane, eye search, 8b/10b and clock testbenches pass
                                        in Verilator and Icarus (section 4.1), the rasterizer
                                        testbench passes in Verilator, and the DDR start
                                        testbench passes its good start and ends each of its four
                                        bad starts with the cell model's message
Unit testbenches       tables-unit,     each unit testbench passes, and its ``-broken`` target
                       readout-unit,    sees every planted fault of the unit fail
                       net-unit,
                       regs-unit
Top-level testbench    sim              every frame of every case matches in content and slot, its
                                        SOF starts in the first bit of its crossing (section 1.4),
                                        and every CLKDIVF and X2 DDR cell leaves reset with its
                                        ECLKSYNCB stopped, the cases of section 2.8 on the
                                        production build
Register scripts       sim-regproto     every script of tests/cases/regproto passes through the
                                        RGMII pins
Checker self-test      sim-checkers,    the checkers fail on every planted bad input, and the
                       rgmii-loop       host model passes its loopback
Four-state run         xcheck           no X or Z on a control signal after its domain's reset
Line coverage          coverage         at least 90% of the RTL lines reached by the top-level
                                        and flash cases (section 2.6)
Planted faults         mutate           the named check fails on every row of the fault table
Netlist smoke test     netlist-sim      the start of segment_select passes on the synthesized
                                        netlist (section 2.1)
Netlist event run      netlist-events   netlist_events passes on the synthesized netlist
                                        (section 2.2)
Full-length runs       long-runs        the rates, link loss, bunch-clock loss, occupancy and
                                        three worst-case realignment runs at the production eye
                                        search match the model (sections 4.3 to 4.5)
Protocol models        model            both Murphi models finish without error in 5 minutes
====================== ================ ==========================================================

The top-level testbench and the four-state run configure every lane with a
stored tap of 24 (``INITIAL_TAP``), which lies inside the eye of every lane
they drive except the seed lane of the two seed skew cases (section 2.3).
The other cases send the first BCR and seed about 10 µs after the start of
the run, before a full scan can end, so these runs start every lane on the
trial of its stored tap. The coarse scan and the edge trials are run by the
lane unit testbench, the seed skew cases and the full-length runs.

The IDDRX2F model takes the time of the last data change on the rising and
falling edges of ``D``. An ``always @(D)`` block in its place never ran under
Verilator in the top-level testbench, so up to commit ``12ed1b6`` no tap of
any lane failed there and every case ran with open eyes.

The four-state run starts checking a domain at the first edge of its own
clock after its reset has been released, because registers without a reset
may hold X before that and the PLL clocks do not run before lock. Data paths
are not checked, only outputs and control signals.

The clock unit testbench times one start of each edge clock in system cycles
against the step table of "Clock and Reset Plan", section 4.1, with STOP and
CLKDIVF RST read at the cell pins and the DDR cell reset, both clocks and the
gearing reset at the ports of ``clock_reset``. The gearing reset must fall on
the third gearing clock edge after cycle 63 begins, where the sequencer ends
its hold.

The same testbench checks the configuration reset against the system PLL
lock, after power-up and after a loss of the lock made by stopping the
oscillator. The reset must be set whenever the lock is low, apart from a
change within one time step, and must fall on the second rising system clock
edge after the lock rises. The PLL model raises its lock in the time step of
a system clock edge at power-up, and that edge may then count as the first.
The oscillator returns 250 ppm slow, so the second lock rises between edges
and only the second edge is accepted. A run without a release fails.

The lane unit testbench counts the blocks of the loss monitor from the lock
comma, the last character given before ``aligned`` rises, as character 0. It
places K28.0 violations so that 3 + 1 and 1 + 3 across a block boundary keep
the lock, and four in one block, on its first and last characters among them,
end the lock on the fourth.

The same testbench works out the good taps from the phase of its line against
the edge clock and the sampling window of the IDDRX2F model. Its first search
must lock within 8 taps of the centre of the widest run of good taps. Later
the line slips by one bit four times, which moves the commas through every
bit of the gearing word, and after each loss the lane must lock again on its
stored tap within 10 µs, which is one trial. A comma phase taken from the
wrong candidate fails both checks.

``make unit-engine`` runs the station engine benches of ``tb/engine``: the
peak unit against 1,255 model roads, the calibration unit against the
calibration vectors and three seed streams, the seed lookup, a whole
engine with the rasterizer against the model's segments, and the tube
occupancy unit against a cycle model of its own.

The occupancy testbench drives crossing ticks every second cycle and hits
through a token bucket of the hit link's bound (one word per four engine
cycles, bursts of 18), with back-to-back bursts on one tube. It reads the
status and counts after every interval end and compares each word with the
model, and it covers a tube busy in one interval and quiet two intervals
later, engine resets while counting and while a bank is scrubbed, two resets
200 cycles apart (counting must resume within 1,028 cycles of the first),
an interval register of 0 and a saturated count. At every interval end it
fails unless both banks have ended their scrub. With ``+flood`` it offers a
hit in every cycle, beyond the link's bound, and the scrub check fails.

``tb/links/codec_tb.sv`` compares the 8b/10b encoder with a reference written
from the code tables for every data and control character at both running
disparities, and feeds every 10-bit group at both disparities to the decoder,
which must accept exactly the groups that the encoder makes. The decoder's
registered comma flag must equal a valid K28.5 without a code or disparity
error on every group, and must be set on exactly the four K28.5 groups that
are accepted. The lane testbench checks the same flag on every character it
receives. ``make unit-broken`` plants two decoder faults in copies of the
decoder, a disparity error that is never flagged and a comma flag set on
every K28 character, and fails unless ``codec_tb`` catches each.

Two model tests carry the link checks. ``tests/test_link_errors.py``
flips every bit of every character that the timing, seed and candidate links
send, at both running disparities and with every character that can follow
it, and decodes the result with the receiver's rules. The pass conditions
are listed below.

=============================================== ==============================================
Test                                            Pass condition
=============================================== ==============================================
Timing link, release 1.1 encoding               no flip gives another idle or command, and
                                                every character behind the hit comes out as
                                                sent or as a violation
Timing link, release 1.0 encoding               the flips of K28.5 into D.28.5 (read as an
                                                event-counter reset) and D.3.2 (read as a BCR
                                                with an accept) are found, and no others
Seed and candidate frames                       no hit frame is received, none reaches the
                                                CRC check, and a hit idle never changes a
                                                frame
Frames at a receiver without CRC and disparity  a changed frame is received
check
CRC                                             every error pattern within one character of
                                                either frame is detected, and a weight-keeping
                                                two-bit error is caught by the CRC alone
=============================================== ==============================================

The second and fourth rows show that the enumeration can fail. Note that a
command of release 1.0 cannot be turned into another one by a single bit,
because its bits 7:5 of zero give an unbalanced 3b/4b sub-block that shows
the disparity error of the hit in the same character. The weakness of
release 1.0 was the idle. ``tests/test_cases.py`` decodes the streams of the
cases with the same rules and checks ``TIMING_INVALID`` and
``SEEDS_CRC_ERRORS`` where a case reads them.

2.1 Netlist smoke test
----------------------

The smoke test runs the synthesized netlist in Icarus, with the cell models
of ``tb/netlist`` and the primitive models of the top-level testbench. The
netlist is synthesized with the eye search and hold-over constants of the
top-level testbench. ``tb/netlist/tb_netlist.sv`` drives the first 1,372
crossings of the ``segment_select`` case, sends its session query and
register lines over RGMII as in section 1.6, and writes every candidate link
slot and every frame from the board to a capture file.
``tb/netlist/check_frames.py`` then compares the capture with the case. The
``basic`` case is not used, because it turns on no readout.

The run passes when all of the following hold:

* every candidate link slot and every frame byte is known,
* every candidate of the case that ends by crossing 1,372 arrives in its
  slot, 320 crossings after its seed, and there are at least three,
* every register line is answered ``ok``,
* the first three frames of readout.exp arrive in order and any later
  readout frame matches the next line,
* every frame has its preamble, SFD and a good FCS with ``TX_ER`` low, and
  no frame other than a readout frame or a register response arrives.

No unknown value is accepted in any slot, including those before the
candidate link reset is released. Configuration clears the DDR output cells,
so the pins carry known levels from the first slot on. The release of that
reset is written to the capture file and is named in every failure on an
unknown slot. The run also fails when the capture file is empty, has a line
that cannot be parsed or stops before its end line, and when the simulation
stops with an error or runs past its limit of 1,800 s. The gap and length
checks of section 1.5 are not made.

The last run is listed below. It was made in full-size run 26 on the RTL and
testbench of commit ``f9b7890``.

=============================== ===============================================
Item                            Result
=============================== ===============================================
Simulated                       1,372 crossings, 1,349 s in Icarus
Unknown slots and frame bytes   none
Candidates                      3 of 3
Register lines                  4 of 4 answered ``ok``
Readout frames                  4 in order
=============================== ===============================================

2.2 Netlist event run
---------------------

The second gate-level run uses the testbench, cell models and netlist of
section 2.1 on the first 2,474 crossings of ``netlist_events``. Hit link 1 is
muted from slot 740 for 360 slots and is lost and aligned again, the engines
are reset from slot 1,300 for 4 slots, and the host reads ``LINK_LOSSES_1``
at slot 1,200 and ``SEEDS_LOST_RESET`` at slot 1,400. The three seeds give a
candidate before the loss, one from two stations during it, and one after
both the return of the link and the engine reset.

The engine reset is made by forcing the request net of the engine reset
synchronizer, ``clocks.engine_reset_in``, which keeps its name in the
flattened netlist. The testbench runs only the session query and the reads
of the host script. ``check_frames.py`` takes the packet ids, addresses and
values of the reads from the script and fails on a read that is not
answered ``ok`` with the expected value, in addition to the rules of section
2.1. ``LINK_LOSSES_1`` reads 1, the mute alone, because the search from
configuration to the first lock is no loss. The run below was made before
that rule and read 2. The run is part of
``make full`` beside the place-and-route seeds and has a limit of 5,400 s.

The last run is listed below. It was made in full-size run 26 on the RTL and
testbench of commit ``f9b7890``, beside the smoke test and four
place-and-route seeds.

=============================== ===============================================
Item                            Result
=============================== ===============================================
Simulated                       2,474 crossings, 2,362 s in Icarus
Unknown slots and frame bytes   none
Candidates                      3 of 3 (slots 720, 1,260 and 2,460)
Reads                           ``LINK_LOSSES_1`` 2, ``SEEDS_LOST_RESET`` 0
=============================== ===============================================

2.3 Seed skew cases
-------------------

The seed stamp moves the seed position by the tap difference of the two
bunch lanes, rounded to a whole bit ("Sector Trigger Specification", section
4.4). The cases ``seed_skew_early`` and ``seed_skew_late`` are built so that
only this correction gives the right crossing. Both bunch pairs reach the
pins 550 ps after the bunch clock (``bunch_data_delay_ps``), which puts their
bit edges at tap 78. The timing lane locks on its stored tap 24. The seed
lane has a sampling window of 1,500 ps, so its eye runs from tap 79 to tap
118, its stored tap fails, and its search centres on tap 98 near crossing
1,100. At one edge clock edge the seed lane then samples a bit one period
earlier at the pins than the timing lane does, and the tap difference of 74
is corrected by one bit. The settings of the two cases are listed below.

================= =================== ================ ===================== ========================
Case              ``seed_phase_bits`` ``seed_skew_ps`` SOF first bit at pins Stamp without correction
================= =================== ================ ===================== ========================
seed_skew_early   0                   −2,500           bit 9 of crossing −1  one crossing late
seed_skew_late    8                   2,500            bit 9 of crossing 0   one crossing late
================= =================== ================ ===================== ========================

Seeds start at slot 1,320, after the seed lane has locked. Planted fault M021
holds the tap difference at zero and is caught by both cases.

2.4 Status, timing search and road edge cases
---------------------------------------------

No case clears ``STATUS_STICKY`` or the counters after the start-up, so every
read of a loss bit or a loss count covers the search from configuration to
the first lock. Four cases check the rules of "Sector Trigger
Specification", sections 4.1 and 11, and the road edge of "Sector Trigger
Datapath and Formats". They are listed below with the planted fault that
each must catch.

================= ================================================== ========================= =====
Case              Stimulus                                           Checked                   Fault
================= ================================================== ========================= =====
startup_status    start-up without a clear, engine reset at slot 700 ``STATUS_STICKY`` 0 and   M024
                                                                     ``LINK_LOSSES_0`` to 2
                                                                     read 0 at slots 600 and
                                                                     1,100
timing_search     timing lane muted from slot 1,000 for 40 slots,    candidates, readout       M025
                  then a BCR off the orbit grid, an accept, an       frames (event numbers
                  event-counter reset or all three in every other    from 3 on),
                  slot from 1,041 to 1,089                           ``ACCEPTS_RECEIVED`` 6,
                                                                     ``TIMING_INVALID`` 0,
                                                                     ``LANE_LOCKS_7`` 2
road_edges        eight level roads per station, the hits of the     candidates,               M026
                  even or odd layers exactly on the low or high      ``ROAD_OVERFLOWS_0`` to 2
                  road edge or one unit beyond it, then 48 hits      4
                  inside the road
startup_slow_lock the first bunch clock pulls in for 6 µs, longer    ``STATUS_STICKY`` 0,      M037
                  than the late-lock limit, traffic from the BCR at  ``BUNCH_LOCK_LATE`` 0
                  slot 800
================= ================================================== ========================= =====

In ``timing_search`` the stored-tap trial of the timing lane decodes the five
commands sent at slots 1,071 to 1,079, and the lane is aligned again near
slot 1,109, 20 slots after the last command of the burst. The case tests the
gate only while ``DWELL`` is 8 and the stored tap passes its trial, as in
every case of the testbench.

A hit on a road edge lies 36 mm from the seed, outside the search space of
the histogram, so it never changes a segment by its vote. In ``road_edges``
it changes the road instead. The edge hits arrive before 48 hits inside the
road, so a matched edge hit makes the road overflow and leaves out its last
hits, and a hit one unit beyond the edge does not.

2.5 Tube mask and occupancy cases
---------------------------------

Five cases check the masks and the occupancy counts of "Sector Trigger
Specification", section 15. Every read value comes from the model of
"Reference Model", section 9, and each case is listed below with the planted
fault that it must catch.

================== ================================================ ============================ =====
Case               Stimulus                                         Checked                      Fault
================== ================================================ ============================ =====
tube_mask          a noisy tube beside the track in every station,  candidates without overflow, M027
                   about ten of its hits in each road, 44 road      ``ROAD_OVERFLOWS_0`` to 2
                   hits, masks written before the first seed        read 0, masks read back
tube_unmasked      the same hits without a mask                     candidates with the noisy
                                                                    tube voting and every road
                                                                    overflowing,
                                                                    ``ROAD_OVERFLOWS_0`` to 2
                                                                    read 4
tube_mask_write    the mask of the middle station written at slot   candidates before, between
                   1,160 and cleared at 1,980 under traffic         and after the writes
occupancy_interval intervals of one 1,024-crossing orbit, a busy    status and counts in three   M030
                   tube every 5 crossings and its neighbour every   intervals, 16 tubes of
                   10 in the first interval, both quiet in the      each station and 8 tubes
                   second, 0 to 15 hits on 16 tubes in the third,   across tube 71 in the last
                   the busy tube of the middle station masked
occupancy_reset    intervals of two orbits, engine resets at 1,200  status and counts held       M029
                   and 3,900, the second while both banks hold      before, empty after the
                   counts                                           reset, then only the hits
                                                                    after it, flagged incomplete
                                                                    with number 1
================== ================================================ ============================ =====

In ``tube_mask_write`` the noisy tube fires only in the windows of the seeds,
and no seed uses the tables within the allowance of either write ("Reference
Model", section 7.5), so every one of its hits is matched well before or well
after the write and the outcome of "Board Interface", section 3, is decided.
No top-level case reaches a count of 65,535, which takes 65,536 hits of one
tube in one interval (4.1 ms at the link's word rate), so saturation is
checked by the unit testbench of the counting banks only.

2.6 Line coverage
-----------------

The coverage build is the top-level testbench compiled by Verilator with
``--coverage-line``. Every top-level case except ``regproto`` and the
production cases of section 2.8 runs on it,
and so does every start of the flash cases of section 6.5, which ``make
update-cases`` runs on this build only. Each run and each start writes a
coverage file of its own, and ``verilator_coverage`` merges them.
``flow/coverage.py`` then counts the lines of every file of ``rtl/``. A line
counts as covered when every coverage point on it was reached in any
instance. The behavioural primitive models and the testbench are excluded.

The ``coverage`` target fails when the total is below 90% of the RTL lines
(``COVERAGE_TARGET``), when a case or a start fails or leaves no coverage
file, when a file of ``rtl/`` holds procedural code but no coverage points,
when the data names a file that is neither RTL nor a known exclusion, and
when a line of the data cannot be parsed. The traffic cases and the host
program run of section 6.6 use the build without coverage and are not
counted.

The figures of the last run are listed below. They were taken with ``make
coverage`` on a tree with uncommitted changes to the coverage flow on top of
commit ``4e731b0``. The second column is the figure of ``4e731b0`` itself,
whose coverage target runs the top-level cases only.

======================= ========================== ==========================
File                    With the flash cases       Top-level cases only
======================= ========================== ==========================
``flash_unit.sv``       345 of 355 lines (97.2%)   224 of 355 lines (63.1%)
``boot_control.sv``     162 of 175 lines (92.6%)   111 of 175 lines (63.4%)
Total of ``rtl/``       5,248 of 5,554 (94.5%)     5,050 of 5,554 (90.9%)
======================= ========================== ==========================

No case writes ``FLASH_COMMAND`` while an operation runs or reads back
``FLASH_COMMAND``, ``FLASH_ADDRESS`` or ``FLASH_LENGTH``, and no status wait
after a reset times out. No reboot request is refused by its own status
read, arrives while the boot reads run, or has its response leave after
that status read. These are the lines of the two files that are never
reached, apart from default branches and the wait for the last word of a
page read.

2.7 Candidate SOF phase cases
-----------------------------

The timing and seed pairs may reach the pins at any phase of the bunch
clock, because each lane is centred by its own tap scan. The edge clock, and
with it every bit boundary of ``cand_data``, lies on the bunch clock grid, so
for a phase ``p`` that is not a whole number of bits the SOF must leave
``2,500 − (p mod 2,500)`` ps after the start of its crossing on the timing
grid. The cases ``sof_phase_<p>`` delay both bunch pairs by ``p``
(``bunch_data_delay_ps``) and check three candidates each by the rule of
section 1.4.

The IDDRX2F model samples a bit cleanly wherever the delayed bit edge is
more than 150 ps ahead of the edge clock edge, so the tap of a lane fixes the
phase only to within the eye, and the same phase can be sampled on two
different edge clock edges. The cases therefore lock the bunch lanes at
several taps, as listed below. The last column is the delayed bit edge,
``p + 25·tap`` ps after the bunch clock edge.

================ ==================== ==================== ============ === =========== ============
Case             ``seed_phase_bits``  ``bunch_stored_tap`` Lock         Tap Eye         Delayed edge
================ ==================== ==================== ============ === =========== ============
sof_phase_68     1                    none (24)            stored tap   24  not known   668
sof_phase_508    9                    none (24)            stored tap   24  not known   1,108
sof_phase_707    6                    68                   full search  32  0 to 65     1,507
sof_phase_1147   4                    50                   full search  24  0 to 48     1,747
sof_phase_1415   0                    none (24)            stored tap   24  not known   2,015
sof_phase_1643   7                    none (24)            stored tap   24  not known   2,243
sof_phase_2074   3                    8                    stored tap   8   not known   2,274
sof_phase_2107   2                    none (24)            stored tap   24  not known   2,707
sof_phase_2310   5                    0                    stored tap   0   not known   2,310
sof_phase_3007   8                    none (24)            stored tap   24  not known   3,607
================ ==================== ==================== ============ === =========== ============

A stored tap of 68 or 50 puts the bit edge inside the sampling window, so its
trial fails and both lanes search, with seeds from slot 1,320. With the
testbench's coarse step of 16 taps the search keeps the low run of the eye up
to about 1,150 ps and the high run above it (tap 89, eye 52 to 127, at
1,207 ps), so ``sof_phase_1147`` lies at the wrap of the centre tap. The
stored taps 8 and 0 make the lanes sample one edge clock edge earlier than a
search would. Both bunch lanes always get the same stored tap. No phase is a
multiple of 25 ps, because a tap that puts a bit edge in the time step of an
edge clock edge leaves the sample to the order of the simulator, and a
search over such a tap finds a wrong eye. The seed skew cases of section 2.3
are checked by the same rule.

A lane locked on a stored tap without a search knows the phase only to
within its eye. On tap 24 the bit edges of ``sof_phase_2107`` and
``sof_phase_3007`` are both sampled on the edge clock edge 5 ns after the
bunch clock edge, but their SOFs must leave 2.5 ns and 5 ns after it. The
launch therefore moves one bit later when the high edge of the timing eye
lies below tap 94 ("Sector Trigger Specification", section 4.5). A lock on a
stored tap below 94 learns this from one more trial of tap 94 on the same
character framing, and the testbench stores nothing beside the tap.

On the RTL of commit ``b52ff66``, which launched at a fixed distance from the
sampled phase, the SOF left at the bunch clock edge while the delayed bit
edge of the timing lane was less than 2,500 ps after it, and one bit later
otherwise. Every case above except ``sof_phase_2107`` then started its SOFs
exactly ``p mod 2,500`` ps early, in the last bit of the crossing before,
and the seed skew cases 550 ps early. Every case passes on commit
``c664ef0``.

2.8 Launch after a lock on the stored tap
-----------------------------------------

The cases ``sof_return_<p>`` run on a second build of the top-level
testbench with the eye search and hold-over of the board, the values that the
full-length runs use (``DWELL`` 128, ``TAP_STEP`` 8, ``INITIAL_TAP`` −1).
``make sim`` builds it for the cases with ``parameters production`` and runs
them there. Every lane searches in full at configuration with both bunch
pairs ``p`` ps after the bunch clock, and the timing lane must lock on the
tap and eye listed below. Three seeds 230 crossings apart follow. The bunch
clock then stops for 800 crossings (20 µs) and comes back shifted, as after a
change of the timing cable, while both pairs keep their timing. After the
hold-over has switched back, both bunch lanes must lock on their stored taps
without a coarse scan. A BCR and three more seeds follow. A shift ``s``
(positive later) moves the bit edges to ``p − s`` after the bunch clock, so
the SOFs after the return must start ``2,500 − ((p − s) mod 2,500)`` ps after
their crossings.

The bunch lanes lock 3,845 to 4,025 crossings after the links start and
1,210 to 1,405 crossings after the return, and the BCR ahead of the seeds
comes at least 255 crossings (6.4 µs) after the last of these locks.
The cases are listed below with the figures of the runs on the RTL of commit
``4b9aa50`` and, for the SOFs after the return, of commit ``ea6119c``, which
kept the high edge of the search at configuration for every later lock.

================= ====== ====== ============= ============== ======== ======== =========
Case              p (ps) s (ps) First lock    Trials after   SOF      SOF      SOF after
                                              the return     before   after    on
                                                             (ps)     (ps)     ``ea6119c``
================= ====== ====== ============= ============== ======== ======== =========
sof_return_4628   4,628  −450   62, 17 to 108 62 +, 94 −     372      2,422    −78
sof_return_9621   9,621  −475   63, 17 to 109 63 +, 94 −     379      2,404    −96
sof_return_5625   5,625  725    34, 0 to 69   34 +, 94 +     1,875    100      2,600
sof_return_2528   2,528  150    46, 0 to 92   46 +, 94 +     2,472    122      2,622
================= ====== ====== ============= ============== ======== ======== =========

The case ``sof_stored_1147`` runs on the ordinary build with the configured
tap 24 at 1,147 ps, where both bunch lanes must lock on tap 24 without a
coarse scan. The trial of tap 94 fails there, because the bit edge carries
the framing into the next eye, and the SOFs start 1,353 ps after their
crossings. On ``ea6119c``, which kept the boundaries at the sampled phase
without a full search since configuration, they started 1,147 ps early.

Three of the first eyes rest on the sampling window of the IDDRX2F model to
within 3 ps. At 5,625 ps the bit edge of tap 69 leads its edge clock edge by
exactly 150 ps, which the model still samples cleanly, and at 4,628 ps and
2,528 ps the first tap above the eye leads by 147 ps. The phases 5,625 ps and
4,900 ps (after the return) are multiples of 25 ps, but the taps that would
put a bit edge on an edge clock edge (75, and 4 or 104) are never tried.

3. Planted faults
=================

``tests/mutations.tsv`` lists faults planted in copies of the design, each
with the check that must catch it. Rows are drawn by ``flow/mutate.py draw``
from a fixed list of operators and are committed before they are run. A row
is matched by its line text, so a fault follows its line when the line moves,
and a rewritten line gets the same fault in its new form. A row leaves the
table only when it does not build or its logic is deleted. At least one row
is in the constraints or flow settings.

Rows M015 to M023 were placed by hand rather than drawn, on the link checks,
the comma timeout, the output drive, the seed tap correction, the
neighbour sums of release 1.1 and the road edge, for which the list has no operator. Each names its change in the
operator column. M015 takes the candidate CRC over seven data characters,
M016 and M019 drop the compare of the two copies of a timing command (caught
by ``link_checks`` and by ``unit-timing``), M017 drops the seed CRC check,
M018 restores the comma timeout of 100, M020 removes the drive of one RGMII
output, M021 sets the registered tap difference of the bunch timing unit
to zero, M022 gives lane 15 the next count of lane 16 instead of its
head in beat 3 (caught by ``unit-raster``), and M023 leaves out a hit that
lies exactly on the road edge (caught by ``unit-engine``). The
calibration vectors of ``model/vectors.py`` hold 32 directed seeds whose
hits lie exactly on a road edge or one unit beyond it, on both sides and in
every layer.

Rows M024 to M026 were placed by hand too. M024 sends the lost flag of a hit
link to the registers without the condition that the link was aligned, so the
search from configuration counts again. M025 takes timing commands while the
timing lane searches. M026 is the fault of M023 with ``road_edges`` as its
check, because a row names one check and an existing row is not rewritten.
``road_edges`` catches it at the top level.

Rows M027 to M030 were placed by hand on the masks and the occupancy
banks. M027 leaves the mask out of the road match and is caught by
``tube_mask``. M028 lets a count wrap instead of saturating and is caught by
``unit-engine``. M029 drops the empty flag of a read after an engine reset
and is caught by ``occupancy_reset``. M030 takes a word of a stale tag as
its count, so a bank starts with the counts of the interval before last, and
is caught by ``occupancy_interval``. Dropping the tag compare of a read is no
row, because the scrub has given every word of a held bank its tag before
the bank is held, and no case can tell the difference.

Rows M031 to M037 were placed by hand on the flash unit, the boot control
and the start-up status. M031 drops the golden slot from the protection and
is caught by ``golden_refused``. M032 sends program and erase commands
without a write enable, which the flash model ignores, and is caught by
``repeat_program``. M033 lets the unit report idle at once after a reset
without its status read, and is caught by ``reset_mid_erase``. M034 takes a
reboot request while the unit is busy and is caught by
``reboot_mid_erase``. M035 skips the identity load and is caught by
``identity``. M036 arms the seed and RGMII clock loss bits at once after a
reset and is caught by ``startup_status``, whose oscillator runs 30 µs ahead
of the links. M037 counts the first bunch clock after configuration as a
switch back and is caught by ``startup_slow_lock``. Row M038, also placed by
hand, keeps the candidate boundaries at the sampled phase whatever the trial
of tap 94 gives, and is caught by ``sof_stored_1147``.

Row M005 left the table when the bank read its column maxima out of the
maxima ring with a single assignment, because its line no longer existed. The
mirrored banks read the ring out again through a loop with exactly the text of
the row, so the row is back with its original fault.

4. Eye search
=============

4.1 Unit testbench
------------------

``tb/links/lane_search_tb.sv`` drives one lane with ``DWELL`` 16, ``TAP_STEP``
8, ``COMMA_TIMEOUT`` 100 and ``MIN_EYE`` 40. Its line sends a comma every nine
characters. An eye model decides, for every character as it leaves the
transmitter, whether the tap of the DELAYF lies in the eye. Outside the eye
every data character is sent as K28.0, a legal code group of a forbidden
class, so the running disparity stays right and commas are still found.

The testbench sees the search only at the DELAYF pins and the ``aligned``
output. Any stay on one tap of at least 20 gearing cycles counts as a trial.
For the eye in force, the testbench works out the trials that the search must
make and the tap it must lock on, and compares both tap by tap. Every MOVE
must have DIRECTION low, and ``delay_tap`` must equal the DELAYF tap while
aligned. The steps are listed below.

=== ======================================== ============== ===============================
No. Step                                     Eye (taps)     Trials, then lock tap
=== ======================================== ============== ===============================
1   first search after power-up              35 to 98 and   coarse 0 to 120, 33 34 35,
                                             112 to 127     97 98 99, lock 66
2   loss, stored tap 66 fails, eye of 39     76 to 114      66, coarse, 73 to 76,
    taps rejected, then a wider eye                         113 114 115, rejected
                                             37 to 127      coarse, 33 to 37, 121 to 127,
                                                            lock 82
3   loss, stored tap passes                  37 to 127      82, lock 82
4   quiet line for 60 µs while locked        37 to 127      no step after the loss, then
                                                            82, lock 82
5   quiet line for 40 µs in a scan, eye of   88 to 127      no step, then 82, coarse,
    exactly ``MIN_EYE``                                     81 to 87, 121 to 127, lock 107
6   reset of the lane                        88 to 127      107, lock 107
=== ======================================== ============== ===============================

In step 3 the trial must also end within the settle, one comma interval, one
dwell and eight characters more. In steps 4 and 5 no MOVE or LOADN may come later than 4.5 µs and
2 µs after the line goes quiet.

``make unit-broken`` also plants ten faults, one at a time, in copies of
the lane and fails unless this testbench catches each: the stored tap never
tried, a low edge that does not stop at its first pass, a high edge that does
not stop at its first failure, an eye of 39 taps accepted, a centre rounded
up, a quiet line ignored, a comma phase that is not kept, a stale flag that
is never set, eye edges overwritten by a lock on the stored tap, and an
``EDGE_TAP`` default of 94, which adds a trial at tap 94 to steps 3 and 4.

The line starts 1,663 ps after the edge clock. The sampling window of the
IDDRX2F model then meets the bit edges only at taps 28 to 33, where the
framing also slips by one bit, so no eye above contains those taps.

``tb/links/lane_edge_tb.sv`` drives a lane with the same settings, line and
trial rules, but with ``EDGE_TAP`` 94 and a stored tap of 24 at
configuration (``INITIAL_TAP``). With the same line start, taps 0 to 27 and
taps 34 to 127 lie in two bit periods, so a trial at tap 94 from the stored
tap 24 frames the characters one bit late and must fail even where the eye
model passes every tap. At every lock the testbench checks the trials, the
lock tap, ``delay_tap`` and the eye report as above, and ``edge_reached``.
A lock on the stored tap must try the stored tap and then tap 94 when the
stored tap lies below it. Each of its trials must end within the bound of
step 3 above, because a second trial on an unchanged tap makes no step at
the DELAYF pins. ``edge_reached`` must be 0 in reset and never unknown. It
must not change while aligned, and may change only between the end of the
last trial and the lock. The steps are listed below.

=== ======================================== ============== =============================== ==============
No. Step                                     Eye (taps)     Trials, then lock tap           edge_reached
=== ======================================== ============== =============================== ==============
1   configuration, stored tap 24             0 to 127       24 94, lock 24                  0
2   eye off tap 24, full search              40 to 94       24, coarse, 33 to 39,           1
                                                            89 to 95, lock 67
3   loss, stored tap 67                      40 to 93       67 94, lock 67                  0
4   quiet line for 20 µs while locked        40 to 94       67 94, lock 67                  1
5   eye off tap 67, full search              68 to 120      67, coarse, 65 to 68, 121,      1
                                                            lock 94
6   loss, stored tap 94                      68 to 120      94, lock 94                     1
7   eye off tap 94, full search              40 to 93       94, coarse, 33 to 39,           0
                                                            89 to 94, lock 66
8   eye off tap 66, full search              68 to 127      66, coarse, 65 to 68,           1
                                                            121 to 127, lock 97
9   loss, stored tap 97                      68 to 127      97, lock 97                     1
10  reset of the lane                        68 to 127      97, lock 97                     1
=== ======================================== ============== =============================== ==============

``make unit-broken`` plants eight faults in copies of the lane for this
testbench: the result of the edge trial ignored, no return to the stored tap
after the edge trial, a new comma hunt before the edge trial, no edge trial,
an edge trial on a stored tap of 94, a full search that needs a high edge
above 94, a stored tap of 94 that does not reach the edge tap, and
``edge_reached`` set by reset. A lane with an ``EDGE_TAP`` of −1 is covered
by steps 3 and 4 of the search testbench above, which expect exactly one
trial on the stored tap 82, below 94.

Both testbenches include ``tb/links/lane_line.svh`` for the clocks and DDR
cell start, the 8b/10b line with its eye model, the trial tracking at the
DELAYF pins and the expected trials of a full search. Each keeps its lane
parameters and the seed of its random data.

4.2 Narrow eye in the full-length runs
--------------------------------------

A full-length case whose folder holds ``eye.cfg`` gives every hit lane a
narrow eye. ``tb/long/lane_eye.sv`` then forces the output of the lane's
DELAYF with its own copy of the line, delayed by the DELAYF tap and by
1,600 ps more. The extra delay moves the sampling window of the IDDRX2F
model from taps 44 to 50 to taps 80 to 86, outside the eye. The model
frames its copy from ``T0`` of ``long_monitor_pkg``, which holds the lead of
the links over the oscillator (``LINK_LEAD_PS``, 30 µs as in the top-level cases).
``tb_long`` hands that lead to the top-level testbench and stops at time
zero if the two starts differ, because a copy that is off the bit grid by a
fraction of a bit moves the sampling window of the IDDRX2F model into the
scan and hides every comma from the model. The keys of ``eye.cfg`` are
listed below.

============================== =====================================================
Key                            Meaning
============================== =====================================================
``eye LOW HIGH``               taps of the eye of every hit lane
``late N``                     a trial outside the eye is broken from character
                               ``DWELL − N + 1`` of its dwell on
``absent LINK K FIRST LAST``   hit link ``LINK`` carries random bits from slot
                               ``K``, and returns between slots ``FIRST`` and
                               ``LAST`` once both its lanes have moved past the
                               eye's last coarse tap, one line per absent link
============================== =====================================================

The model follows the protocol from the DELAYF pins. A trial starts 20
gearing cycles after the last MOVE or LOADN. Its dwell starts at once when
the framing is held from a passing trial, and otherwise after the first
comma. From the chosen character of the dwell on, the model replaces every
character with a code group whose six-bit block has five ones, until the
next MOVE or LOADN. The model takes a character to reach the search 80 ns
after it ends at the pad, which is later than the lane takes. Its dwell
therefore never starts after the lane's, and a trial outside the eye can
fail a character or two early but can never pass. The character at which
the lane found each violation is read from the lane for the report only.

4.3 Worst-case realignment run
------------------------------

``long_realign_worst`` runs the production search (``DWELL`` 128,
``TAP_STEP`` 8, ``MIN_EYE`` 32, no stored tap at power-up) with an eye of
48 taps from tap 8 to tap 55 on every hit lane. This is the narrowest eye
that the budget of "Sector Trigger Specification", section 13 allows, and it
makes both fine edges take all seven trials. Link 1 carries random bits from
slot 20,040. Its lanes lose lock, fail the stored tap and scan on. The link
returns as soon as both lanes have moved past tap 48, the eye's last coarse
tap, so the scan under way has failed every coarse tap of the eye and finds
no eye at all.

The bound is the rest of that scan and one full scan. The rest is nine
coarse trials (56 to 120) that fail late. The full scan has ten failing and
six passing coarse trials, seven failing low-edge trials and seven passing
high-edge trials. At the 5.1 µs a trial of section 11.2 of "Sector Trigger
Specification", with 4.9 µs of moves and 2.6 µs for the move to tap 31, its
settle and the comma search, the lock comes at most 39 × 5.1 + 4.9 + 2.6 =
206.4 µs after the return. With the two clock windows (16.4 µs) of a
forwarded clock that was absent this is 222.8 µs, inside the general bound of
337.1 µs of that section and the target of 800 µs.

The run fails if a lane locks on any tap other than 31, if the link never
passes the eye while absent, if the engine takes no word of link 1 after
its return, or if the first word comes 1 ms or more after it.

4.4 Stopped forwarded clock runs
--------------------------------

``long_realign_stop`` holds the forwarded clock of link 1 low and its lanes
constant for 2,000 crossings (50 µs) from slot 20,040, and
``long_realign_all`` does the same to all three links at once. The clock
returns with random bits on the line, as from a cable plugged into a
transmitter that is still starting up. Each lane then waits up to two
presence windows and the edge clock start, fails its stored tap on the
noise and scans. The line becomes valid once both lanes of the link have
moved past tap 48, so the scan under way has passed the 48-tap eye of
section 4.3. From the return of the clock until 350 µs after the last
slot at which the line may return, the stopped links send full blocks at
the link capacity of 20 M words/s, 16 words back to back on each lane
followed by a comma, so that every trial waits up to the 65 characters of
"Sector Trigger Specification", section 11.2, for its comma. The transmitter model of these
runs drops the 2.5-crossing spacing and keeps only 2 crossings between the
starts of successive words.

Each run reports, per link, the time from the return of the clock to the
release of the gearing reset and the times from the return of the line and
of the clock to the first word that the engine takes. The sum of the first
two is the measured counterpart of the 337.1 µs bound, in which the stored
trial and the scan on the noise do not appear. The runs fail on the same
conditions as ``long_realign_worst``.

4.5 Occupancy run
-----------------

``long_occupancy`` compares the held occupancy count of every tube of every
station with the model while every hit link carries 16 M hits/s. The hits and
the seeds at 150 kHz are made as in ``long_rates``, but the run sends no
accept, so no readout frame shares the RGMII wire with the responses. An
engine reset at slot 17,600 starts the intervals at its release. Forty
slots later ``OCCUPANCY_INTERVAL`` is written to 2 orbits, and ``ORBIT``
keeps its default of 3,564, so the intervals end at slots 24,732, 31,860
and 38,988. The quiet zones of "Reference Model", section 9 keep every hit
away from these ends, and a seed whose road would meet one is left out.
Writing 11,223 back 100 slots after the third end holds the third interval
for the rest of the run.

The reads are listed below. Each layer is read in two requests of 36 words,
because a read carries at most 64 words, and the traffic goes on during
every read.

========== ================= ========================================================
Slot       Held interval     Words read
========== ================= ========================================================
18,604     none              ``OCCUPANCY_STATUS_n``, 0x02000000
24,832     0, incomplete     status, one layer of each station (216 counts), status
31,960     1                 status, another layer of each station, status
39,388     2                 status, all 1,728 counts in 48 reads, status
========== ================= ========================================================

The stimulus allows 20 crossings a word after the last read and runs to
slot 75,468. The run fails on any drop or road overflow, as ``long_rates``
does, and on every response that differs from the model.

5. Configuration flash model
============================

5.1 Flash
---------

``tb/top/spi_flash.sv`` models the 128 Mbit configuration flash of the board
from the JEDEC single-SPI command set of a serial NOR device, in SPI mode 0
with 3-byte addresses. It holds the full 16 MB, erased to 0xFF, and takes the
commands listed below.

====== ====================== ======================================================
Opcode Command                Model
====== ====================== ======================================================
0x9F   read JEDEC ID          ``JEDEC_ID`` (0xEF4018), repeated every three bytes
0x05   read status register 1 bit 0 WIP, bit 1 WEL, other bits 0, fresh in every byte
0x06   write enable           sets WEL
0x04   write disable          clears WEL
0x03   read                   any length, the address wraps at the end of the device
0x02   page program           new byte = old byte AND data, the address wraps in its
                              256-byte page, a later byte replaces an earlier one at
                              the same page offset
0x20   sector erase           the aligned 4 KB to 0xFF
0xD8   block erase            the aligned 64 KB to 0xFF
====== ====================== ======================================================

Write enable and write disable must end after exactly 8 bits, an erase after
exactly 4 bytes, and a program on a byte boundary after at least 5 bytes.
Program and erase also need WEL. Any other command is ignored. An accepted
program or erase sets WIP for its busy time, changes the array when that time
ends, and then clears WIP and WEL together. While WIP is 1 every command other
than 0x05 is ignored, and MISO stays high, so a read during a program or
erase returns 0xFF. MISO is high impedance while CS# is high and changes 6 ns
after the falling edge of SCLK (``OUTPUT_DELAY_PS``). The status register has
no protection bits, because the protection of the golden image is the
design's own.

The busy times are the typical figures of a generic data sheet divided by the
parameter ``TIME_SCALE``, which is 1,024 by default. They are listed below.

================ ======= =================== ==========================
Operation        Typical Parameter           Busy time at scale 1,024
================ ======= =================== ==========================
Page program     0.7 ms  ``PAGE_PROGRAM_US`` 683.6 ns
Sector erase     45 ms   ``SECTOR_ERASE_US`` 43.95 µs
Block erase      150 ms  ``BLOCK_ERASE_US``  146.5 µs
================ ======= =================== ==========================

A testbench must shorten the flash unit's timeouts by the same factor, so
that every timeout keeps its ratio to the busy time.

5.2 Testbench access
--------------------

The testbench reaches the flash through the tasks, counters and plusargs
listed below. Addresses wrap at the end of the device.

=============================================== ======================================================
Name                                            Use
=============================================== ======================================================
``read_byte(a)``, ``write_byte(a, v)``          read or set one byte directly, without the AND
``load_bytes(a, list)``                         load a byte list from ``a``
``load_hex(path, a)``                           load hex bytes from ``a``, ``@N`` moves to ``a + N``
``dump_hex(path, a, length)``                   write a region as 16 hex bytes a line
``corrupt_byte(a)``                             invert one byte
``set_stuck_busy(s)``                           while set, WIP reads 1 and a running operation
                                                does not end
``stick_next_operation()``                      the next accepted program or erase sets stuck busy
``status_register()``, ``busy()``               status byte and WIP
``command_count[op]``, ``ignored_count[op]``    commands of each opcode, and those ignored
``accepted(op)``                                commands of an opcode that were taken
``ignored_while_busy``,                         ignored commands by reason (framing is a CS# rise
``ignored_without_enable``,                     off a byte boundary or after the wrong number of
``ignored_framing``, ``ignored_unknown``        bytes)
``wp_low_cycles``, ``hold_low_cycles``,         SCLK rising edges in a transfer with WP# or HOLD#
``mosi_unknown_cycles``                         not high, or with MOSI unknown, each first one
                                                reported by an ``ERROR spi_flash`` line
``+flash_hex=FILE``                             ``load_hex(FILE, 0)`` at time 0
``+flash_stuck_busy``, ``+flash_stuck_next``    stuck busy, or stick the next operation, from time 0
=============================================== ======================================================

The board holds WP# and HOLD# high, so a testbench must fail a run in which
any of the three pin counters is not zero. A page program started twice
shows as ``accepted(8'h02)`` above the number of programs requested.

5.3 Device configuration
------------------------

The configuration behaviour of the device is assumed from the vendor's
configuration and is a bring-up item. ``tb/top/config_model.sv`` models it
on the flash instance named ``flash`` in the same scope. At power-up the
device loads the image at address 0. When PROGRAMN rises after at least
``PROGRAMN_MIN_PS`` (110 ns) low, the device loads from the boot address held
by the running image, or from address 0 if the image at that address has no
valid header. Nothing loads while the flash is busy or when no valid image is
found, and the device then stays unconfigured until a PROGRAMN pulse or a
power-up starts it from address 0. Only a fall of PROGRAMN from a seen 1
counts, so the pin before the design leaves reset starts nothing.

A simulation cannot load a bitstream, so a testbench image is a header and a
payload that the testbench writes into the flash. The header is listed below
in big-endian words.

====== ========================================================================
Offset Field
====== ========================================================================
0      magic 0x534D5442 ("SMTB")
4      image kind, 0 golden or 1 updatable
8      boot address of the next PROGRAMN start (golden 0x400000, updatable 0)
12     payload length in bytes, 1 to ``IMAGE_LIMIT`` − 20 (0x3FFFEC), ending in
       the flash
16     CRC-32 of bytes 0 to 15 and the payload, as the flash unit computes it
20     payload
====== ========================================================================

The CRC covers the header words, so a changed kind or boot address is caught
as well. The model gives the harness that restarts the design the calls and
values listed below.

=============================================== ======================================================
Name                                            Use
=============================================== ======================================================
``power_up()``                                  start from address 0
``image_for_boot(a)``                           image that a start from ``a`` loads (0 golden,
                                                1 updatable, −1 none)
``image_kind(a)``, ``image_valid(a)``           the image at ``a`` alone, without the fallback
``write_image(a, kind, boot, length)``          header, payload and CRC written into the flash
``reconfigure``                                 event at every start, with ``running_image``,
                                                ``running_address`` and ``boot_address`` set
``starts``, ``fallbacks``, ``failed_starts``,   counts of starts, of starts that fell back to
``short_pulses``                                address 0, of starts that loaded nothing, and of
                                                PROGRAMN pulses that were too short
=============================================== ======================================================

5.4 Unit testbench
------------------

``make flash-model-unit`` runs ``tb/top/spi_flash_tb.sv`` in Verilator and
Icarus, with a small file loaded through ``+flash_hex``. An SPI master at
31.25 MHz checks every command and rule of sections 5.1 to 5.3, the busy
times to within 1 ns, both stuck-busy controls, the pin counters and the
storage tasks. Every command and ignored count is compared with the
testbench's own count of what it sent. The testbench prints ``PASSED`` or
``FAILED`` with its number of checks and exits non-zero on a failure.

6. Firmware update
==================

6.1 Testbench board
-------------------

The top-level testbench connects the flash model of section 5 to the flash
pins of the board and the configuration model to ``program_n``. The SPI
clock has no pin of the design, so the testbench takes it from the ``USRMCLKI``
input of the USRMCLK instance in the flash unit and holds it low while
``USRMCLKTS`` is high. At every start the testbench writes words 0 and 1 of
the identity ROM from the image that the configuration model loads. IMAGE is
0x53490100 plus the image kind, and BUILD is the CRC-32 word of the testbench
header, so every image has a BUILD of its own. A run without flash contents
starts from a golden testbench image at address 0 with a payload of 236
bytes and boot address 0x400000, and every other sector is blank.

The board is built with the shortened figures listed below. The flash model
and the flash unit use the same factor, so every timeout keeps its ratio to
the busy time.

======================= ============ =========================================
Parameter               Testbench    Effect
======================= ============ =========================================
``FLASH_TIMEOUT_SCALE`` 1,024        page program timeout 4.9 µs, sector erase
                                     488 µs, block erase and status waits
                                     2.93 ms
``TIME_SCALE`` (flash)  1,024        busy times of section 5.1
``HOLD_CYCLES``         12,500       holding time 100 µs
``LEASE_TICK_LOG2``     16           one script millisecond is 2^-10 ms
======================= ============ =========================================

The SPI clock keeps its 31.25 MHz, so a page moves in 66 µs and the boot
CRC-32 of an image takes its full time.

6.2 Restarts
------------

A simulation cannot reconfigure the device, so a PROGRAMN pulse ends the
run. This is a testbench assumption. When the configuration model starts a
new image, the testbench writes every page of the flash that is not blank
to a file (``+flash_save``) and the boot address, the chosen image and the
time to another (``+boot_save``). ``tb/top/update_board.py`` then starts a
new simulation with ``+flash_hex`` and ``+boot_from``, in which the
configuration model starts from that boot address with the saved flash and
loads the same image again, fallback included. The new run starts the board
from configuration with every register, the session and the response store
at their reset values. A program or erase still running in the flash at the
pulse is not carried over, and a start while the flash is busy loads
nothing, which fails the run.

6.3 Script lines
----------------

The host scripts of the flash cases use the lines of section 1.7 and the
lines listed below.

======================================== ===================================================
Line                                     Meaning
======================================== ===================================================
``board MAC IP``                         requests go to this MAC and IPv4 address, and the
                                         board's frames must carry them. A first line sets
                                         the address of the session query
``quiet_start``                          first line only. The testbench sends no session
                                         query, so no request reaches the board before the
                                         script's own, and ``S1`` is taken from the first
                                         response
``poll Sk ADDRESS MASK VALUE MS``        reads ``ADDRESS`` from the testbench's own key every
                                         2 µs until the word under ``MASK`` is ``VALUE``,
                                         and fails after ``MS`` script milliseconds. Every
                                         earlier response must have been expected
``flash_count OPCODE N``                 the flash model took ``N`` commands of ``OPCODE``
``flash_ignored N``                      the flash model ignored ``N`` commands while busy
``flash_expect ADDRESS HEX``             the flash model holds these bytes from ``ADDRESS``
``flash_corrupt ADDRESS``                inverts one byte in the flash model
``flash_busy 0`` or ``1``                WIP is held at 1, or released
``flash_stick``                          the next program or erase stays busy
``expect_reboot MS``                     a PROGRAMN pulse starts a new image within ``MS``
                                         script milliseconds. It is the last line of a
                                         start, and a pulse without it fails the run
======================================== ===================================================

At the end of every run the testbench fails if the flash model saw WP# or
HOLD# low or MOSI unknown in a transfer.

6.4 Live host
-------------

With ``+live_requests`` and ``+live_responses`` the testbench takes the
place of the network for ``host/smt_update.py``. The program writes one
command to the first named pipe and reads one answer from the second,
which always starts with the simulated time in ps. The simulation stands
still while the program works. The commands are listed below.

================= ================================================================
Command           Answer
================= ================================================================
``send IP HEX``   ``sent``. The payload goes in a UDP datagram from 10.0.0.100 port
                  50100 to port 50010 of ``IP``, whose MAC is found by ARP
``receive PS``    ``frame HEX`` with the payload of the next response to that key,
                  or ``none`` after ``PS``
``wait PS``       ``time`` after ``PS``
``end``           ``end``, and the run finishes
================= ================================================================

``update_board.py live`` relays these lines across restarts. It adds the
time of every earlier run to the answers, and it repeats a ``receive`` or
``wait`` that a restart cut with the time left. The program is given
``--time-scale 0.0009765625``, so its retry and poll intervals in board
seconds shrink with the lease tick. The waits bound by the SPI rate are not
scaled.

6.5 Cases
---------

``model/cases_flash.py`` writes every case into ``tests/cases/flash``. A
case folder holds ``start0.txt`` and one more script for every restart, and
``flash.hex`` with the flash contents at power-up where the case needs
them. The testbench images there are a golden image of 236 bytes of payload
and an updatable image of 748 bytes at 0x400000, three pages in all. The
traffic cases are case folders of section 1 with the full-rate stimulus of
7,000 crossings. Their candidates and readout frames come from the model,
which knows nothing of the flash, so any change caused by the flash access
fails them. ``make update-cases`` runs the flash cases on the coverage
build (section 2.6), ``make update-traffic`` the traffic cases, and
``test_smt_update.py`` checks that the folders are as the generator writes
them and the streams of the traffic cases with ``test_cases.py``. The cases
are listed below.

================= ====== ==================================================== ==========
Case              Starts Content                                              Review
================= ====== ==================================================== ==========
identify          1      VERSION, IMAGE and BUILD, read ID, read status, read
                         page and CRC-32 of the golden image, refused codes
                         and CRC ranges counted
traffic_write     1      sector erase and page program under full traffic
traffic_read      1      read page and CRC-32 under full traffic
golden_refused    1      every aligned size in the golden slot and in the
                         last sector refused and counted, the first page,
                         sector and block after it taken, the latched address
timeout           1      a page program that stays busy times out, and the
                         next operation waits for the released flash
reboot_mid_erase  1      reboot and trial boot during a block erase refused   W2
                         and counted, no PROGRAMN pulse
reset_mid_erase   1      system reset during a block erase, the network held  W2
                         until the erase ends, then a program completes
trial_boot        3      trial boot without confirmation, reboot, the golden  W1
                         image stays
confirmed_boot    2      a confirmed image is entered after the holding time  W1
confirmed_corrupt 1      one byte of the third page changed, not entered      W1
hold_request      1      a request in the holding time holds the golden image W1
identity          1      stored identity answers alone after a system reset,  W3
                         a bad record gives the defaults
repeat_program    1      a page program request and its copies programmed     W5
                         once
================= ====== ==================================================== ==========

A copy of ``repeat_program`` whose second request comes from another key,
and is therefore executed again, fails on ``FLASH_REFUSALS``.

6.6 Host program run
--------------------

``make update-host`` runs ``host/smt_update.py update`` on a testbench image
of 1,000 bytes of payload, four pages, through every step: identification,
clearing the confirmation, erase, program, read-back of every page and
CRC-32, trial boot and the check of ``IMAGE``, confirmation, network
identity and the reboot into the confirmed image. A second run corrupts the
second page in the flash model as soon as it is programmed, and the program
must stop on its read-back with exit status 1.
