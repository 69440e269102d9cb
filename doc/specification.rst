===============================
Sector Trigger Specification
===============================

The sector trigger board receives the hits of three drift-tube stations and
the seeds of the coarse trigger, finds one straight segment per station in
every seeded road, combines the segments into a momentum estimate and sends a
candidate exactly 320 crossings (8 µs) after its seed. It also keeps a history
of every hit and sends the hits near each accept, together with the segments,
over Ethernet. The device is the LFE5U-85F, speed grade 8, CABGA381 package.

Link formats, chamber geometry and every integer step of the datapath are
fixed in "Sector Trigger Datapath and Formats" and are not repeated here. The
ports and registers are given in "Board Interface", the placement of clocks
and the clock crossings in "Clock and Reset Plan", and register access in
"Register Access Protocol".

1. Function
===========

A seed names a road in each station. The board matches the hits of each
station against the road, calibrates them to drift radii in station-local
coordinates and votes each hit as two curves into a 128 by 128 histogram of
0.5 mrad angle columns and 0.2 mm offset bins around the seed. The column
maxima are kept while the histogram fills, and a least-squares fit to the drift
circles refines the best peak. Three segments give a sagitta and two give a
deflection angle, and a loadable table maps the measurement to a momentum code
and four threshold flags. The algorithm, its search space and its resolution
follow "Fast track segment finding in the Monitored Drift Tubes of the ATLAS
Muon Spectrometer using a Legendre transform algorithm", sections 3 and 4.2.

Every seed gives exactly one candidate frame, also when a station is lost or
has no segment. A lost station drops out, so the other two stations use the
two-station method.

2. Units
========

The units are listed below with their clocks. The budgets are the unit
budgets of the architecture, which take the customer's estimates unchanged
except for the rasterizer multipliers (section 5.3) and the readout memory
(section 8.6). The synthesized block RAM and multiplier figures come from
the Yosys synthesis of the whole design at commit 7cda871 (full-size run
14), where they are the same as at commit c08bc2d (run 6).

=============================================== ====== ====================== ====== ====== ====== ====== ======
Unit                                            Copies Clock                  LUTs   EBR    MULT18 EBR    MULT18
                                                                              budget budget budget synth. synth.
=============================================== ====== ====================== ====== ====== ====== ====== ======
LVDS receiver, gearing, alignment, decoding     5      hit or bunch gearing   4,500  5      0      0      0
Hit calibration and road matching               3      engine                 5,400  21     0      26     3
Curve rasterizer with banked accumulator        3      engine                 19,500 96     99     96     48
Peak search and refit                           3      engine                 6,600  6      12     6      18
Station combination, momentum, candidate link   1      engine, bunch gearing  2,000  4      4      3      3
Readout history and event builder               1      engine                 3,500  16     0      18     0
Gigabit MAC, UDP readout and register access    1      system, RGMII receive  3,000  6      0      6      0
Registers, counters, clock and reset            1      system                 2,500  2      0      2      0
Total                                                                         47,000 156    115    157    72
Device                                                                        83,640 208    156    208    156
=============================================== ====== ====================== ====== ====== ====== ====== ======

The synthesis flattens the design, so block RAM and multiplier cells are
assigned to units by their instance names, while LUTs are known only for the
whole design. At commit 966f133 (full-size run 30) it gave 45,487 LUT4 and
8,629 carry cells (CCU2C), which is 62,745 LUT cells with each carry cell
counted as two, or 75% of the device against the budget of 47,000 (56%).
Packing for placement places 68,885 logic cells (82%) and 54,278 flip-flops
(65%), against 63,486 and 51,119 in release 1.0 (run 25). The neighbour tie
rule of the peak units accounts for about 4,500 logic cells and 1,600
flip-flops of the growth, after the rasterizer took over the neighbour sums
(1,814 logic cells and 4,572 flip-flops fewer than at commit f9b7890). The calibration figures include the seed
geometry table (5 EBR) and the rotation multiplier of each station, which the
budget counts with the rasterizer. The link receivers keep their FIFOs in
distributed RAM.

3. Clocks
=========

3.1 Clock plan
--------------

The clocks are listed below. Their sources and placement are given in "Clock
and Reset Plan".

==================== ============ =================================================
Clock                Frequency    Source
==================== ============ =================================================
Bunch clock          40 MHz       timing input, PLL reference only
Bunch edge clock     200 MHz      bunch PLL CLKOP
Bunch gearing clock  100 MHz      bunch edge clock divided by 2 (CLKDIVF)
Engine clock         80 MHz       bunch PLL CLKOS
Hit edge clock n     200 MHz      forwarded clock of hit link n
Hit gearing clock n  100 MHz      hit edge clock n divided by 2 (CLKDIVF)
System clock         125 MHz      system PLL CLKOP, from the local oscillator
RGMII transmit clock 125 MHz, 90° system PLL CLKOS
RGMII receive clock  125 MHz      PHY receive clock
==================== ============ =================================================

A crossing (25 ns) is one character of every link, 2.5 words of a gearing
clock and 2 engine cycles. The engine clock and the bunch gearing clock come
from the same PLL, but the divider phase is not fixed across relocks, so they
are treated as unrelated.

3.2 Gearing dividers
--------------------

Every receiver with IDDRX2F needs an edge clock and a gearing clock from a
CLKDIVF divider. The LFE5U-85F has two CLKDIVF on each side, four in all. The
three hit links each forward their own clock, so they need three dividers. A
divider per remaining receiver would need three more (seed receiver, timing
receiver and candidate transmitter), six against four. The seed receiver,
the timing receiver and the candidate transmitter therefore share the fourth
divider on the bunch edge clock. The hit links use CLKDIV_L0, CLKDIV_L1 and
CLKDIV_R1 and the bunch group uses CLKDIV_R0.

Because the seed receiver samples with the bunch edge clock, the seed
transmitter must be bunch-synchronous. Its forwarded clock is monitored for
presence and is not used for sampling. This departs from the customer's clock
list, which gives an edge clock and a gearing clock to every link, because the
device has four dividers, not six.

3.3 PLL settings
----------------

All four PLLs are EHXPLLL, so that
``f_VCO = f_CLKI / CLKI_DIV · CLKFB_DIV · D`` with ``D`` the divider of the
output fed back, and every output is ``f_VCO`` divided by its own divider.
The bunch, engine and system PLLs feed back CLKOP. The local reference PLL
feeds back CLKOS, because with CLKOP its phase detector would run at 5 MHz,
below the range given below. The settings are listed below at the nominal
references.

=============== ======== ======== ========= ========= ========= ======= ======= ==========================
PLL             CLKI     CLKI_DIV CLKFB_DIV CLKOP_DIV CLKOS_DIV PFD     VCO     Outputs
=============== ======== ======== ========= ========= ========= ======= ======= ==========================
Bunch           40 MHz   1        5         3         none      40 MHz  600 MHz 200 MHz
Engine          40 MHz   1        2         8         none      40 MHz  640 MHz 80 MHz
System          125 MHz  1        1         4         4         125 MHz 500 MHz 125 MHz, 125 MHz
Local reference 125 MHz  5        1         15        24        25 MHz  600 MHz 40 MHz, 25 MHz (feedback)
=============== ======== ======== ========= ========= ========= ======= ======= ==========================

The bunch and engine PLLs take one reference through the reference select of
"Clock and Reset Plan", section 5, either the bunch clock or the local
reference. The local reference PLL takes the system clock.

The system PLL CLKOS has its coarse phase one VCO cycle later than CLKOP. One
VCO cycle is 2 ns of the 8 ns period, which is 90°.

The ranges of the "ECP5 and ECP5-5G Family Data Sheet", section "sysCLOCK PLL
Timing", are 400 to 800 MHz for the VCO and 10 to 400 MHz for the phase
detector. These figures were read in public notes that quote that section, not
in the data sheet itself. They must hold for every reference that the board
accepts. The hold-over takes a bunch clock of 320 to 336 edges in 1,024 system
cycles ("Clock and Reset Plan", section 5), which with the oscillator at
±100 ppm is any reference from 38.94 to 41.14 MHz, and the local reference
(40 MHz ±100 ppm) lies inside that window. The ranges over the window are
listed below.

=============== ======================= ================= ================= =====================
PLL             Reference               PFD               VCO               Margin to the limits
=============== ======================= ================= ================= =====================
Bunch           38.94 to 41.14 MHz      38.94 to 41.14    584.1 to 617.1    22.9% below 800,
                                        MHz               MHz               46.0% above 400
Engine          38.94 to 41.14 MHz      38.94 to 41.14    623.0 to 658.2    17.7% below 800,
                                        MHz               MHz               55.8% above 400
System          125 MHz ±100 ppm        125.0 MHz         500.0 MHz         37.5% below 800,
                                                                            25.0% above 400
Local reference 125 MHz ±100 ppm        25.0 MHz          600.0 MHz         25.0% below 800,
                                                                            50.0% above 400
=============== ======================= ================= ================= =====================

Every output of one VCO is an integer division of it, so a VCO that gives
both the 200 MHz edge clock (5 ``f``) and the 80 MHz engine clock (2 ``f``)
runs at a multiple of 10 ``f``, 400 or 800 MHz at 40 MHz. Over the window
these are 389.4 to 411.4 MHz and 778.8 to 822.8 MHz, both partly outside the
range, and no narrower window that still holds the LHC bunch clock
(40.079 MHz) and the local reference keeps either inside with margin. The two
clocks therefore come from two PLLs on the same reference, the bunch PLL at
15 ``f`` and the engine PLL at 16 ``f``. The engine and bunch gearing clocks
are treated as unrelated in any case ("Clock and Reset Plan", section 1.2),
so the phase between the two PLLs has no use. The edge clock comes from an
odd divider (3), whose duty cycle is taken to be that of the data sheet for
every divider. The IDDRX2F and ODDRX2F cells use both of its edges, so the
duty cycle must be confirmed on the board (section 13). The timing constraints put the
bunch reference at 41.2 MHz, above the window, so the bunch edge, bunch
gearing and engine clocks are signed off at 206, 103.0 and 82.4 MHz.

The system PLL cannot also make the local reference, because a VCO that
divides to both 125 and 40 MHz would run at a multiple of 1,000 MHz.

4. Crossing numbers
===================

4.1 Counts
----------

Two counts run in the bunch gearing domain and advance once per character of
the timing link.

* The orbit count is cleared by BCR and wraps at ``ORBIT``. It gives the
  crossing numbers that appear in data (stamps, muon crossings, accept
  crossings).
* The free-running count is 12 bits wide and wraps at 4,096. BCR never changes
  it. It times arrival windows, the readout scan and the launch.

Every sum or difference of orbit crossing numbers is taken modulo ``ORBIT``,
and of free-running numbers modulo 4,096.

A timing command (BCR, accept or event-counter reset) is acted on and counted
only while the timing lane is aligned. The trials of the eye search (section
11) decode characters from an eye that is not yet checked, and a command among
them is ignored. It changes neither count nor the event number, gives no
accept and is counted in no counter. The counts keep running from the bunch
clock while the lane searches.

4.2 Engine copy
---------------

The engine domain keeps its own 12-bit copy of the free-running count, which
the readout extends to 19 bits (section 8.1). Two single-bit signals cross
into the engine domain through two-flop synchronizers:

* a toggle that changes at the start of every crossing,
* a zero marker that is high for the whole crossing in which the free-running
  count is 0.

Both are launched from flops on the same bunch gearing edge. The engine
increments its copy at every toggle edge, and sets the low 12 bits to 0 when
the synchronized marker is high in the cycle of the toggle edge or the next.
The copy therefore realigns every 4,096 crossings. No multi-bit count crosses
between the clocks.

The two synchronizers can resolve one engine cycle apart, so the copy can
differ from the bunch count by one crossing. It is used only at window edges
and in the readout scan, whose margins absorb that crossing. The launch uses
the stamp taken in the bunch gearing domain and is exact.

The copy and its synchronizers are cleared by the bunch gearing reset,
synchronized into the engine clock, and not by the engine reset. An engine
reset alone therefore leaves the copy aligned. After a bunch gearing reset the
free-running count restarts at 0, so the first marker arrives at once.

4.3 Counter validity
--------------------

The orbit count is invalid from any reset of the bunch gearing domain until
the next BCR, and from a write of ``ORBIT`` until the next BCR. A seed stamped
while the count is invalid is processed normally, carries the counter
invalid flag in its candidate, and has muon crossing 0, which its drift times
are also measured from. An accept received in that time carries the
flag in its event record. A seed stamped in the crossing of the BCR itself is
valid.

4.4 Seed stamp
--------------

Both bunch lanes count gearing words on one common count and report, for every
character, the bit position of its first bit (four bits per word, 0 to 3 within
the word). The stamp of a seed is the crossing of the timing character whose
first bit lies 0 to 9 bits before the first bit of the seed's SOF, both taken
at the pins. Because positions are compared bit by bit, the stamp is exact for
every seed phase, although a crossing is 2.5 gearing words.

A lane reports the bit that its IDDRX2F sampled, which left the pin 25 ps per
delay tap earlier, and a bit period is 100 taps. Before the comparison the seed
position is moved by the tap difference of the two lanes, rounded to whole
bits, as listed below. The timing grid phase seen by the seed lane is moved by
the same bit.

================================== ==========================================
Seed tap − timing tap              Seed position used
================================== ==========================================
50 or more                         1 bit earlier than reported
−49 to 49                          as reported
−50 or less                        1 bit later than reported
================================== ==========================================

The rounding is exact when both lanes sample at the same point of their eyes.
A lane whose tap lies off the centre of its eye adds that offset to the
difference, and the correction picks the wrong bit once the two offsets and
the fraction of a bit in the pin skew together reach half a bit (50 taps). A
SOF whose first bit lies half a bit from a timing character boundary at the
pins may be stamped with either crossing. Pin skew between the seed and timing
pairs is not limited, and a skew that carries the SOF across a timing
character boundary moves the stamp with it. The correction is registered from
the taps, which change only while a lane searches, and frames are taken only
while both lanes are aligned.

A seed carries its stamp in both counts, the orbit stamp and the free-running
stamp.

4.5 Muon crossing and launch
----------------------------

The muon crossing is ``(stamp − SEED_LATENCY) mod ORBIT``, with
``SEED_LATENCY`` a register (default 40). Drift times and the selection of
segments for readout use the muon crossing. The candidate carries it.

The launch uses the free-running stamp. The first bit of the candidate's SOF
leaves in the first bit of crossing ``stamp_free + 320`` of the timing grid,
0 to 2.5 ns after the start of that crossing at the ``timing_data`` pin. A BCR
between seed and candidate therefore does not change the latency. A candidate
that reaches the launch queue after its crossing has started is dropped and
counted.

The candidate's character boundaries are placed from the phase that the
timing lane sampled, and the output bits change on the same bunch edge clock.
A sampled bit started at the pins before its sampling edge by the tap delay
plus its place in the eye. At the high edge ``H`` of a full search the bit
edge reaches the sampling edge 150 ps early, which is the lumped setup and
hold window of the sampling cell (assumed), so the bit started at the pins
``150 ps + 25 ps · H`` before its sampling edge. For ``H`` below 94 that start
lies in the bit period before the one of the sampling edge, and the
boundaries move one bit later.

Every lock of the timing lane decides this from its present eye. A full
search gives ``H``. A lock on a stored tap at or above 94 has ``H`` at or
above 94. A lock on a stored tap below 94 is followed by one trial of tap 94
on the same character framing, which passes only when the eye of the stored
tap reaches it, because the eye one bit period higher frames the characters
one bit off and the gap between fails. The lane then returns to the stored
tap. This holds for a lock after a reset, after a bunch clock loss, after a
loss of lock and at configuration with a stored tap. The window and the tap
delay are assumed figures, so for a bit edge within about one tap of an
output bit edge the SOF may leave one bit early or late, which must be
confirmed on the board.

4.6 Accept crossing
-------------------

An accept takes the orbit and free-running counts of the gearing cycle in
which its character is decoded, less the grid boundaries counted since the
character started. The counts and that lag are registered in the decode cycle
and subtracted in the next, so the accept word leaves the unit two gearing
cycles after the character is decoded. Its crossing numbers are those of the
character, and no lag constant changes. A BCR or event-counter reset in the
same character applies first, and characters are at least two gearing cycles
apart, so ``ORBIT`` taken at a BCR cannot change between the two stages.

4.7 Seeds lost at a bunch gearing reset
---------------------------------------

A reset of the bunch gearing domain loses every seed that has been received
and whose candidate frame has not yet left the pins with its EOF, which is
332 crossings after its stamp. The seeds held in the bunch gearing domain are counted there,
in ``SEEDS_LOST_RESET`` through ``bunch_events[3]``:

* a frame being received, from its SOF to its EOF,
* a seed in the five gearing cycles after its write to the seed FIFO, which
  cover its transfer to the engine clock (one gearing and three engine
  cycles),
* a candidate waiting in the launch queue,
* a candidate frame on the wire, from the load of its SOF until its EOF has
  left the pins.

The seeds already in the engines are counted by the engine domain as stale
candidates (section 10.3). The launch queue holds at most one candidate,
because a candidate enters it no earlier than the end of its window (160
crossings after its stamp) and seeds are at least 200 crossings apart. The
count is kept in flops that no reset clears. It is frozen from the assertion
of the reset, which can stop the gearing clock, and sent out one event per
gearing cycle after the release. A seed or candidate that crosses between the
clocks within a few cycles of the reset can be counted twice or not at all,
so test cases keep seeds at least 10 crossings from the reset and from 316
crossings before it. A case that cuts a frame keeps the reset 2 crossings
from the start and the end of the frame at the pins instead.

5. Rates
========

5.1 Hit links
-------------

A lane carries one character per crossing, 40 M characters per second. With at
least one comma after every 16 words, at most 64 of every 65 characters carry
words, so a lane carries 40 M × 64/65 / 4 = 9.85 M words/s and a link
19.7 M words/s. The requirement is 16 M hits/s, a margin of 23%. The hits
arrive without backpressure.

The front end must space the hits of one station at least 2.5 crossings apart
at the board's pins. This still carries 16 M hits/s (40 M crossings/s divided
by 2.5). The latency budget of section 7 depends on this rule.

5.2 Seed link
-------------

A seed frame takes 18 crossings with its CRC, and at least one idle follows
it, so the link carries one seed per 19 crossings. Seeds are at least 200
crossings apart, a margin of 200/19 = 10.5. The link is busy 9% of the time
at the minimum spacing.

5.3 Rasterizer
--------------

A hit takes 8 engine cycles (two products and two votes on each of the four
columns of a bank), which is 4 crossings. A full road of 48 hits takes 384
cycles against the 400 cycles between seeds at the minimum spacing, 96%. At
the average seed rate of 150 kHz the rasterizer is busy 150 k × 384 / 80 M =
72% of the time. One extra multiplier per station rotates each hit into the
seed frame (four products in the eight cycles), so the budget allows 99
multipliers for the rasterizers.

The columns are mirrored about the centre of the search space, because
``C(127 − k) = C(k)`` and ``S(127 − k) = −S(k)``. Bank ``b`` and bank ``31 − b``
therefore share one multiplier, which forms both products of a column pair,
and the two banks take the sum and the difference. A station then uses 16
bank multipliers, one rotation multiplier in the calibration unit and six in
the refit, 23 in all and 69 for the three stations. Two of the refit's six
form the gap products of the fit, which saves about 500 LUT cells per
station, so the peak units use 18 multipliers against their budget of 12.
The design total stays below its budget of 115.

5.4 Readout
-----------

A full event has 48 hits per station, 144 hits in all. Its record (section 8.4)
is 158 words, 632 bytes. UDP, IPv4, Ethernet header and FCS add 46 bytes, and
preamble and inter-frame gap 20 bytes, 698 bytes on the wire, or 5.58 µs at
1 Gb/s. At 100 kHz this is 69.8 MB/s of 125 MB/s (56%). The largest record,
with 64 hits per station, is 890 bytes on the wire and 89 MB/s at 100 kHz
(71%). The framer copies each record into its buffer, one word per system
cycle, only after the previous frame has been sent (section 8.7). This adds
1.26 µs to a full event and 1.65 µs to the largest, so back-to-back records
keep the port busy for 68.5% and 87.7% of the time at 100 kHz.

6. Collection window
====================

A seed's hits are taken from ``WINDOW_PRE`` crossings before its stamp to
``WINDOW_POST`` crossings after it, by the arrival of the hit at the engine.
The window is sized from the figures below. Figures marked assumed are not
under the board's control and must be confirmed with the front end and the
coarse trigger.

================================================================ ========== ============
Quantity                                                         Crossings  Source
================================================================ ========== ============
Seed latency, muon crossing to first bit of the SOF at the pins  40         assumed
Leading edge after the muon crossing (t0 and drift)              8 to 41    tables
Front-end latency, leading edge to the first bit of the word     10 to 32   assumed
Serialization of 48 hits at 2.5 crossings, last after first      0 to 117.5 spacing rule
Word length, four characters                                     4          hit format
Receive path, last bit of the word to the engine                 0 to 3     assumed
Window edge uncertainty, engine copy                             1          section 4.2
================================================================ ========== ============

The leading-edge range follows from the drift-time step of the datapath. A hit
is in the road only for ``0 ≤ 32·dc + f − T0 ≤ 1023``, and the default t0
table runs from 256 to 299 drift-time LSB, so ``dc`` lies between 8 and 41.

Relative to the stamp, the earliest hit arrives at 8 + 10 + 4 − 40 = −18
crossings and the latest at 41 + 32 + 117.5 + 4 + 3 − 40 = 157.5 crossings.
With one crossing of edge uncertainty the window must open by −19 and close no
earlier than 158.5. ``WINDOW_PRE`` is 32 by default (13 crossings of margin)
and ``WINDOW_POST`` 160 (1.5 crossings of margin). A front end with a longer
latency needs a larger ``WINDOW_POST``, and every added crossing comes out of
the latency margin of section 7, which allows at most 177. At the defaults
the windows of two seeds at the minimum spacing do not overlap, and the second
opens 8 crossings after the first closes. A hit in two overlapping windows is
matched against both roads.

7. Latency
==========

The latency is counted from the first bit of the seed's SOF at the input pins
to the first bit of the candidate's SOF at the output pins. It is exactly 320
crossings for every seed, whatever the hit count.

The stamp and the accept crossing are computed from counts captured in the
gearing cycle of their own character, so the registers between that cycle and
their use do not shift them. The launch compares the free-running count with
``stamp_free + 320`` less the four crossings of the output path (section 4.5),
and neither the tap correction of section 4.4 nor the accept stages of section
4.6 change that arithmetic.

Voting starts with the first matched hit and overlaps arrival. A hit is voted
in 4 crossings and arrives at most every 2.5, so a full road is limited by
voting, and its voting ends 192 crossings after its first hit. The latest
first hit of a full road is the one whose 47 successors still arrive by the
window's end, at ``WINDOW_POST`` − 47 × 2.5 = 160 − 117.5 = 42.5 crossings.
The budget for that road is listed below.

=================================================== =========
Step                                                Crossings
=================================================== =========
Latest first matched hit at the engine              42.5
Voting, 48 hits at 4 crossings                      192
Calibration, fan-out and read-modify-write pipeline 12
Peak search and refit                               42
Combination, momentum table, framing                10
Launch queue, gearing and output                    4
Total                                               302.5
=================================================== =========

The margin is 17.5 crossings. The seed frame itself takes 18 crossings with
its CRC, and the seed is written to the seed FIFO 19 to 20 crossings after
its stamp. Even a frame of 20 characters would be decoded by crossing 22,
before the latest first hit at 42.5, so the frame does not add. The
candidate's CRC follows its eight data characters, so its SOF still leaves
exactly 320 crossings after the stamp.
The pipeline and processing figures are the architecture's unit budgets,
except the peak search and refit, which takes 84 engine cycles (42
crossings) against its 40. The column maxima reach it in four beats, each
column with the neighbour sum of the tie rule ("Datapath", section 8), so
the tie rule adds no cycle.
Without the spacing rule, hits at the link's burst rate of one word per 2
crossings would allow a first hit at 160 − 94 = 66 and a total of 324.

A change to the peak search or refit may take at most 8 crossings (16 engine
cycles) of the 17.5 crossings of margin that release 1.0 left, so that at
least 9.5 crossings stay in hand. The figure counts the unit's own added
cycles and any longer hold of the banks after the four beats, because a
longer hold delays the next seed's voting by the same amount. A second residual pass and fit over a full road would take
84 more engine cycles (42 crossings) and bring the total to 344.5, so the
refit makes one pass. Where equal counts are grouped into a plateau, the
plateau holds adjacent columns or bins only, because two tied peaks 20 bins
apart would otherwise put its centre outside the fit window of both. The
tie rule uses none of the 16 cycles, and the banks are held no longer than
before.

A road's voting ends at most 234.5 crossings after its stamp, which is 34.5
crossings into the next seed at the minimum spacing. The four beats of the
peak search hold the banks for 2 more crossings, so that seed's voting waits
at most 36.5 crossings and still ends by 36.5 + 192 = 228.5, and the delay
does not build up.

8. Readout
==========

8.1 History and index
---------------------

Every hit word that a station's hit FIFO delivers to the engine is written,
in the order delivered, into that station's history of 2,048 words. Words
with a tube above 71, which the calibration drops, are written as well. At
16 M hits/s the history covers 128 µs. The write address has 12 bits, 11
address bits and a wrap bit.

The readout extends the engine copy of the free-running count (section 4.2)
to a 19-bit readout count. Bits 18:3 are the block number, so a block covers
8 crossings and starts at a crossing divisible by 8. The readout count is
cleared together with the engine copy.

Each station keeps an index of 1,024 entries, one per block, at the block
number modulo 1,024. In the first engine cycle of block ``b`` the readout
writes entry ``b`` with the two fields below, 17 bits in all. A hit delivered
in that cycle belongs to block ``b``.

===== ====================================================================
Bits  Contents
===== ====================================================================
16:12 number of blocks before ``b`` in which the station's link was lost in
      at least one cycle, counted from the last readout reset, modulo 32
11:0  history write address at the start of block ``b``
===== ====================================================================

The entry is written whether hits arrive or not, so the index covers 8,192
crossings (204.8 µs), more than the history.

An engine reset and a bunch gearing reset have the same effect on the readout.
The write address and the lost-block count restart at 0, the accept queue, the
run register and the segment store are emptied, and the older index entries
become invalid. In the cycle in which the reset ends, the entry of the current
block is written with address 0, and that block is the first valid block.

8.2 Accepts and queue
---------------------

An accept is decoded in the bunch gearing domain and carries its orbit
crossing, its free-running crossing, its event number and the counter invalid
flag of section 4.3. The event number counts accepts since the last
event-counter reset or bunch gearing reset (section 10.1), starting at 0, in
24 bits. The accept reaches the
readout through the readout's own dual-clock FIFO of four words, which the
engine side reads in every cycle.

The accept latency ``L`` is ``ACCEPT_LATENCY``, taken as 400 when it is
larger. When an accept is queued, its first crossing ``accept_free − L`` is
placed on the readout count at the value that matches it modulo 4,096 and
lies from 4,031 crossings before to 64 crossings after the current count.

Accepts wait in a queue of 16 entries. An accept that finds all 16 entries
taken does not get an event. It starts a run in the run register, or joins
the pending run, and is counted in ``ACCEPTS_QUEUE_FULL``. The run register
holds the event number and the orbit crossing of the run's first accept, the
number of accepts in the run (saturating at 4,095) and the OR of their
counter invalid flags. When the builder takes an entry from the queue while a
run is pending, the run enters the freed entry as a queue-full entry in the
same cycle and the run register is cleared. An accept arriving in that cycle
is handled after the run, so it finds the queue full again and starts a new
run. Without the run register, accepts in consecutive crossings would ask for
40 M records/s.

An accept that arrives during a reset of the readout, or before the bank clear
after an engine reset has ended, is dropped and counted in
``ACCEPTS_LOST_RESET``. This includes an accept that the accept FIFO refuses
while an engine reset holds it. At the reset every queued entry and the
pending run are counted there once each.

8.3 Event build
---------------

The window of an event covers the 32 crossings from the first crossing
``F = (accept − L) mod ORBIT`` onward, on the orbit count. A hit word with
crossing field ``c`` lies in the window when ``(c − F) mod ORBIT < 32``.

The builder scans the history of each station on the free-running count, over
the blocks from the one holding the first crossing ``f`` to the one holding
``f + 191``. This covers the window and 160 crossings after its last crossing
for front-end latency, serialization and the receive path (section 6). It
reads every word from the address in the index entry of the first block up to
the address in the entry of the block after the last one. A word read is found
when its crossing lies in the window. The first 64 words found in a station
are sent, unchanged and in history order. The station is flagged lost when the
lost-block count of the entry after the last block differs from that of the
entry of the first block, that is, when the link was lost in at least one
cycle of the span. A span has at most 25 blocks, so the count cannot wrap
within it.

If the first block lies before the first valid block (section 8.1), the scan
starts at the first valid block and the event carries flag 4.

An entry is taken from the queue no earlier than the readout count reaching

``f + 31 + max(160, SEED_LATENCY + 330) + 8``,

and the entries are taken in queue order, one at a time. A seed whose muon
crossing lies in the window is stamped by ``f + 31 + SEED_LATENCY``, and its
segments are stored within 330 crossings of its stamp, so they are in the
store when the event is built. The last 8 crossings cover the last index
entry of the span and the uncertainty of the engine copy. A queue-full entry
is built as soon as it is at the head of the queue.

For each station the builder notes the 12-bit address of the first word it
scans. If, when it reads the last word of the station, the write address is
2,048 or more ahead of that address (modulo 4,096), the event carries flag 3.
The words read are whatever the history holds at that time. An event taken
from the queue 1,000 or more blocks after its first block has lost its index
entries. It carries flag 3, and its station blocks have no hit words, zero
found counts and no lost bit.

The segment store holds the segments of the last 32 seeds, which covers
160 µs at the minimum seed spacing. A seed is stored when the combination has
the segments of all three stations for it, so seeds dropped after a reset
are not stored. An event carries one segment block for every stored seed whose
muon crossing ``m`` gives ``(m − F) mod ORBIT < 32``, oldest seed first.

8.4 Event record
----------------

An event record is a sequence of 32-bit words, sent most significant byte
first. It starts with the four header words listed below. The engine writes
flags 7 and 0 (word 1 bits 31 and 24), word 2 bits 31:16 and word 3 as zero,
and the system domain fills them when it takes the record for sending.

==== ===== ==================================================================
Word Bits  Contents
==== ===== ==================================================================
0    31:28 record type, 1 for an event, 2 for a status record
0    27:24 zero
0    23:0  event number (0xFFFFFF in a status record)
1    31:24 flags, listed below
1    23:12 first crossing ``F`` of the window, or in a queue-full record the
           number of accepts in the run (saturating at 4,095)
1    11:0  accept crossing (orbit), of the run's first accept in a
           queue-full record
2    31:16 record sequence number
2    15:0  record length in words, header included
3    31:16 bunch PLL lock losses since the system reset (saturating)
3    15:0  accepts in the queue-full records taken since the system reset,
           this record included (saturating)
==== ===== ==================================================================

The sequence number is 0 for the first record taken after a system reset and
increases by one, modulo 65,536, for every record taken, event or status,
whether it is sent or not. Word 3 bits 15:0 add the run count of word 1 bits
23:12 of every queue-full record taken. Both word 3 fields saturate at 65,535.

The flags are listed below.

=== ============================================================================
Bit Flag
=== ============================================================================
7   bunch clock lost now, or at any time since the last sent record was taken
6   orbit count invalid at the accept, or at any accept of a queue-full run
5   queue full, the record has no station blocks and no segments
4   the window reaches before the first valid block, earlier hits are missing
3   the history or the index may have been overwritten before the scan ended
2   at least one station found more than 64 hits
1   at least one station lost during the scan span
0   bunch PLL lock late now, or at any time since the last sent record was taken
=== ============================================================================

Three station blocks follow, for stations 0, 1 and 2. Each starts with the word
listed below and continues with its hit words.

===== ========================================================================
Bits  Contents
===== ========================================================================
31:30 station
29    hit link lost during the scan span
28    truncated, more than 64 hits found
27:16 zero
15:8  hits of the window found in the scan (saturating at 255)
7:0   hit words that follow (0 to 64)
===== ========================================================================

One segment block follows for each seed selected in section 8.3. It has a
seed word and two words per station, as listed below.

==== ===== ==================================================================
Word Bits  Contents
==== ===== ==================================================================
0    31:24 seed id
0    23:12 muon crossing
0    11:9  region
0    8     counter invalid
0    7:0   zero
1    31    segment valid (station ``n`` in words ``1 + 2n`` and ``2 + 2n``)
1    30    road overflow
1    29:24 hits used in the fit
1    23:17 peak count
1    16:0  angle δ, µrad, signed
2    31:18 offset r, length LSB, signed
2    17:11 peak column
2    10:4  peak bin
2    3:0   zero
==== ===== ==================================================================

A queue-full record has the header only (length 4). Its event number is that
of the run's first accept, and its flags are 5 and, where it applies, 6 and 7.

A status record has the header only (length 4, record type 2, both crossing
fields 0, flags 0 except flags 7 and 0). The system domain sends one when the
bunch PLL lock is lost, every 1 ms (125,000 system cycles) while it stays
lost, and when the engines are ready again. Flag 7 is set in every record
while the clock is lost and in the first record taken after it returns. Flag 0
is set in every record taken while the lock is late (section 12) and in the
first record taken after that. A late lock always ends before the engines are
ready, so the status record sent then carries flag 0. A status record waiting
at the same time as an event record is taken first. A loss is a drop of the
lock after the PLL had locked, so the first lock after configuration or a
system reset is not a loss and sends no status record.

8.5 UDP packet
--------------

Each record is the payload of one UDP packet in an Ethernet II frame without
VLAN tag, from ``BOARD_MAC`` and ``BOARD_IP`` to ``READOUT_MAC`` and
``READOUT_IP``. The UDP source port is ``READOUT_PORT`` bits 31:16 and the
destination port bits 15:0. The IPv4 header has no options, identification
0, the don't-fragment bit set and a TTL of 64, and the UDP checksum is 0. A
frame shorter than 64 bytes is padded with zeros before the FCS. A full event
is a 678-byte Ethernet frame. While ``READOUT_IP`` is 0, records are taken,
numbered and counted but not sent.

8.6 Depth and memory
--------------------

The history must still hold an event's hits when the event is built. The 16th
queued event waits for the 15 before it and the one on the wire, 16 × 5.58 =
89.3 µs with full events. With an accept latency of 10 µs and about 3 µs to
scan and build, its oldest hit is about 102 µs old, against the 128 µs that
2,048 words hold at 16 M hits/s. A history of 1,024 words (64 µs) would be
overwritten. With 16 queued events of the largest size the age reaches about
127 µs, so such events can carry the overwritten flag. A larger
``SEED_LATENCY`` delays every build by the same amount (section 8.3).

The readout memory as synthesized is listed below, in EBR of 18 Kb.

===================================== ======= ===
Store                                 Size    EBR
===================================== ======= ===
History, 3 × 2,048 × 32 bits          192 Kb  12
Index, 3 × 1,024 × 17 bits            51 Kb   3
Segments of 32 seeds, 256 × 32 bits   8 Kb    1
Record staging buffer, 512 × 32 bits  16 Kb   1
Record FIFO, 512 × 33 bits            16.5 Kb 1
Total                                         18
===================================== ======= ===

A segment slot holds 8 words, of which 7 are used. The readout uses 2 EBR
more than its budget of section 2 and 6 more than the customer's estimate.
The budgets of section 2 total 156 of 208 EBR (75%), and the whole design as
synthesized uses 157 (75.5%).

8.7 Build and transmit timing
-----------------------------

Whether an accept finds the queue full, whether an event is flagged
overwritten and which words its scan reads depend on when the builder and
the transmitter run. The bounds below fix these outcomes wherever a case keeps
a few crossings away from them, and the RTL must meet every bound. ``S`` is
the number of history words scanned in the three stations and ``N`` the
number of words of the record.

========================== ==================================================
Step                       Bound
========================== ==================================================
Accept queued              1 to 8 crossings after its timing character
Entry taken                in the first engine cycle in which the head entry is
                           ready and the builder is idle
Scan                       every word read and the segments selected within
                           ``S + 128`` engine cycles after the entry is taken,
                           before the first record word is written
Last word written          within ``S + N + 128`` engine cycles after the entry
                           is taken, or within 32 engine cycles after the word
                           512 places before it has left the record FIFO,
                           whichever is later. The builder is then idle.
Record FIFO                512 words, the builder waits while it is full
Frame start                within 2 µs after the record's last word is in the
                           record FIFO and within 0.5 µs + 8 ns × ``N`` after
                           the end of the previous frame, whichever is later
Read-ahead                 the words of one record, which the framer takes
                           whole from the FIFO into its buffer once the
                           previous frame has been sent
========================== ==================================================

The length in word 2 depends on the hits found and the segments selected, so
the builder reads every scanned word and selects the segments before it
writes the first word of the record. A frame takes
``8 + 42 + max(4N, 18) + 4`` bytes and the inter-frame gap 12 bytes, at 8 ns
per byte. The term 8 ns × ``N`` is the copy of the record into the
framer's buffer. The frame start bound holds while no other source has a frame
waiting, and each frame of another source that is sent first adds its own
length to it.

While the record FIFO is in reset, a record due to be written is dropped
whole and counted once in ``FIFO_WRITES_DROPPED_5``.

9. Register access
==================

Registers and tables are read and written over UDP as given in "Register
Access Protocol". The register map, the table windows and the outcome of
requests that meet on one register or resource are given in "Board
Interface".

10. Resets
==========

10.1 Reset domains
------------------

Each clock domain has its own reset, asserted asynchronously and released
synchronously by its own clock, and each can be reset alone through a register.
No port accepts a transfer while the logic behind it is in reset. The domains
are listed below with what a reset clears and what their ports do.

=================== =========================================== =======================================================
Domain              Cleared                                     Ports during and after
=================== =========================================== =======================================================
Bunch gearing       both bunch lanes and their alignment, both  Seed FIFO, accept FIFO and launch FIFO not ready.
                    counts, seed decoder, launch queue,         Candidate clock and data held low, the clock running
                    candidate transmitter, and through three    again about 0.3 µs before release, then K28.5 idles
                    engine flops the readout (accept queue, run from release. Seeds and accepts are not taken until
                    register, history write address, index and  both lanes are aligned.
                    segment store)
Engine              calibration, rasterizers (tags), peaks,     Hit FIFOs, seed FIFO, accept FIFO, launch FIFO, record
                    combination, readout (accept queue, run     FIFO and table port not ready. Seeds are taken only
                    register, history write address, index and  after the bank clear (128 cycles) and the rule of
                    segment store)                              section 10.3.
System              registers (to defaults), counters,          Register access stops, a packet on the wire is cut.
                    supervisors, MAC transmit, response store,  Requests are answered again after release.
                    and the reset changes the session number
Hit gearing ``n``   lane alignment, decoder, partial words      Hit FIFO ``n`` not ready, the station is lost until the
                                                                link is aligned again.
RGMII receive       receive MAC, receive FIFO                   A frame in progress is dropped, reception restarts at
                                                                the next preamble.
=================== =========================================== =======================================================

A bunch gearing reset also clears the event number of section 8.2, and a
lost bunch clock holds that domain in reset, so the first accept after a
reset or a loss carries event number 0. An event-counter reset in the first
accept's own character gives the same number, so the host need not send one
after a loss.

Tables and the history keep their contents through every reset. The quasi-
static register copies in other domains keep their values through a system
reset and receive the defaults in one update after its release.

10.2 Dual-clock FIFOs
---------------------

Every dual-clock FIFO is reset as a unit. The reset of either side is
synchronized into the other side, so both pointers clear. Both ports stay not
ready until both sides are out of reset. A write offered while the write port
is not ready is dropped and counted in the counter that "Board Interface",
section 2.5, gives for the FIFO, once per word, seed, accept, candidate,
record or frame. The builder waits while the record FIFO is full and drops a
record only while a system reset holds the FIFO. A read port that is not
ready presents no data.

10.3 Outcome rules
------------------

The outcome of a reset of one domain alone is fixed by the rules below. The
reference model and the testbench use the same rules.

* Engine reset. Every seed whose SOF came at least 330 crossings before the
  reset started gets its candidate. Every seed whose SOF came at least 20
  crossings after the reset ended gets its candidate, where the end includes
  the bank clear. The seeds in between get none. Those stamped after the
  release and discarded by the seed gate are counted in
  ``SEEDS_LOST_RESET``, those refused by the seed FIFO during the reset in
  ``FIFO_WRITES_DROPPED_3``, and those held in the seed FIFO, the engines or
  the launch FIFO when the reset starts in ``SEEDS_LOST_RESET`` after the
  release (section 10.4). After every engine reset all 128 words of every
  bank are cleared before the first seed is taken.
* Bunch gearing reset. Seeds in flight are lost, the timing and seed lanes
  realign, and the orbit count is invalid until the next BCR. Every seed whose
  SOF came at least 330 crossings before the reset gets its candidate, and so
  does every seed whose SOF came at least 600 crossings after the reset ended,
  flagged as in section 4.3 if no BCR came in between. The seeds in between
  get none, except a seed whose SOF comes after both bunch lanes are aligned
  again, which gets its candidate. Those already passed to the engines have
  their candidates dropped
  as stale and counted in ``SEEDS_LOST_RESET``. Seeds still inside the bunch
  gearing domain (a frame being received, a seed in the seed FIFO, a
  candidate in the launch queue or a candidate frame on the wire) are
  counted in ``SEEDS_LOST_RESET`` as in
  section 4.7. The readout is emptied as by an engine reset (section 8.1),
  so the queued accepts and the pending run are counted in
  ``ACCEPTS_LOST_RESET``.
* Hit link reset or loss. The link realigns, and its station is flagged lost
  from the loss until the realignment, so the other two stations use the
  two-station method for every seed whose window overlaps that time.
* System reset. Registers return to their defaults and the supervisors
  restart. The trigger path continues.

The engine rule is met as follows. The reset reaches the bunch gearing domain
through the launch FIFO, which drops its candidates, and the candidate
transmitter cuts a frame in progress, so it has no EOF and is not a
candidate. After the bank clear the engine records its ready crossing and
discards, and counts, every seed whose free-running stamp is earlier than that
crossing plus 20. Both boundaries are subject to the synchronizer delay, so
test cases keep seeds at least four crossings from either boundary.

The engine domain counts the seeds it holds that were stamped before the
last bunch gearing reset. Their candidates are dropped and counted, so that no
seed stamped before a bunch gearing reset is launched on the restarted
count.

10.4 Seeds lost at an engine reset
----------------------------------

A seed that has been written into the seed FIFO is lost at an engine reset
until the EOF of its candidate frame is loaded, 327 crossings after its SOF.
A frame on the wire when the reset starts is cut (section 10.3), so its seed
is counted as lost. The
seed loss unit counts the seeds in the three places listed below. Its counts
are kept in flops that no reset clears, so they still hold what the domains
held after the reset has cleared them.

=========== ============================================= ==================================
Place       Seed enters                                   Seed leaves
=========== ============================================= ==================================
Seed FIFO   frame written (bunch gearing domain)          read by the engine side, taken or
                                                          discarded by the seed gate
Engines     taken from the seed FIFO                      candidate from the combination
            (calibration queues, rasterizers, peaks,
            combination)
Launch FIFO candidate written, neither stale nor refused  frame sent with its EOF, or found
                                                          late (bunch gearing domain)
=========== ============================================= ==================================

The two counts of the bunch gearing domain reach the engine domain as 4-bit
Gray counts through two flops. Four engine cycles after the release of the
reset, the seeds then in the three places are added to a pending count and
the places are set empty. By then every write and launch before the reset has
crossed, and no seed after it can have. The pending count is sent to
``SEEDS_LOST_RESET`` one event per engine cycle, in cycles without an event of
the seed gate, which uses the same counter input.

A bunch gearing reset also clears the seed FIFO and the launch FIFO, and
their seeds follow the outcome of that reset. The unit therefore sets both
empty without an event four engine cycles after that release, and counts
only the engines at an engine reset that a bunch gearing reset overlaps. A
seed that crosses between the clocks within a few cycles of either reset
can be counted twice or not at all. Test cases keep the end of every seed
frame at least 10 crossings from the reset and every SOF at least 10
crossings from 316 crossings before it. A case that cuts a candidate frame
keeps the reset 2 crossings from the bounds of the cut instead.

11. Link loss and realignment
=============================

A hit link is declared lost on any of the conditions below.

* Its forwarded clock is missing. The gearing domain divides its clock by 16
  into a toggle, and the system domain counts toggle edges over 1,024 system
  cycles (8.2 µs), where 51 are expected. Fewer than 32 means loss.
* Repeated code violations, 4 or more in one block of 128 characters of a
  lane. The blocks are counted from the lock, with the comma on which the
  lane locks as the first character of the first block. A violation is a
  code or disparity error, a control character other than K28.5, K27.7 and
  K29.7, or a comma at another bit position.
* No comma for ``COMMA_TIMEOUT`` (160) characters on a lane.

The seed and timing lanes use the same code violation and comma conditions.

A loss is reported and counted only when a link that has been aligned since
the last engine reset leaves lock. The engine domain sends each link's lost
status to the registers in that form, and ``LINK_LOSSES_n`` and
``STATUS_STICKY`` take its rising edges ("Board Interface", section 2.3). The
search from configuration to the first lock and the search after an engine
reset are therefore not losses, and a clean start-up leaves every loss count
at 0. A link reset through ``RESET_CONTROL`` of an aligned link is a loss.
Note that an engine reset also clears the status of a link that is still
lost, which then reads as not lost until it has aligned and lost lock again.
The stations and the readout use the lost flag itself, so a link that
searches after configuration still drops its station from the combination
and flags its records.

The comma timeout is set so that a lane survives the loss of one comma. A hit
lane sends at most 16 words, 64 characters, between two commas, so a bad
comma between two full blocks leaves 64 + 1 + 64 = 129 characters without a
comma, and the timeout must be at least 130. ``COMMA_TIMEOUT`` is 160, which
keeps 31 characters of margin and stays below the 193 characters that a trial
of section 11.2 is already allowed. The seed lane sends a frame of 18
characters between idles. The timing lane must not carry 160 commands in
consecutive crossings.

A lane that meets a violation or comma condition leaves lock and starts its
eye search at once. A missing forwarded clock holds the link's gearing domain
in reset until a window of 1,024 system cycles shows the clock again, and the
lanes then start their search.

The search is made of trials. A trial of tap ``t`` moves the DELAYF to ``t``
and waits 20 gearing cycles after the last MOVE pulse. If the lane does not
hold its character framing, which is the case after a failed trial, after
LOADN, after the lane's reset and after a quiet line, it then waits for a
comma and fails if none comes within ``COMMA_TIMEOUT`` characters. It then
checks ``DWELL`` characters. The trial fails at the first violation of the
list above or when ``COMMA_TIMEOUT`` characters pass without a comma, and it
passes when all ``DWELL`` characters are clean. Every move is upward, and
LOADN returns the delay to tap 0, because a reversal would land two taps off
(section 13). The search starts at step 1 after the lane's reset and after a
loss of lock, and runs the steps below, where ``S`` is ``TAP_STEP``.

==== =========== ===============================================================
Step Name        Action
==== =========== ===============================================================
1    Stored tap  If the lane holds a stored tap, LOADN, move to it and make one
                 trial. A pass goes to step 6 with the stored tap as ``c``, a
                 fail to step 2. A passing stored tap below ``EDGE_TAP`` is
                 followed by a trial of ``EDGE_TAP`` before step 6
                 (section 4.5).
2    Coarse scan LOADN, then trials at taps 0, ``S``, 2\ ``S`` and so on up to
                 the last multiple of ``S`` not above 127. The widest run of
                 consecutive passing coarse taps ``[a, b]`` is kept, the lowest
                 run on a tie. Without a passing tap the step starts again.
3    Low edge    If ``a`` is 0, ``lo`` is 0. Otherwise LOADN and trials upward
                 from ``a − S + 1`` to ``a − 1``. The first tap that passes is
                 ``lo``, and ``lo`` is ``a`` if none passes.
4    High edge   Trials upward from ``b + 1`` to ``min(b + S − 1, 127)``, after
                 LOADN if the delay stands above ``b + 1``. The first tap that
                 fails gives ``hi`` as the tap below it, and ``hi`` is the last
                 tap tried if none fails (``b`` if ``b`` is 127).
5    Width       If ``hi − lo + 1`` is below ``MIN_EYE``, the run is taken as
                 part of an eye at the end of the tap range, and the search
                 returns to step 2.
6    Centre      LOADN, move to ``c = floor((lo + hi) / 2)``, wait 20 gearing
                 cycles and align on the first comma. Without a comma within
                 ``COMMA_TIMEOUT`` characters the search returns to step 2.
                 Otherwise the lane is locked and ``c`` becomes its stored tap.
==== =========== ===============================================================

The stored tap is written at every lock. It is held in registers without a
reset, which take their value at configuration, so it is kept through the
lane's own reset and through a quiet line and is cleared only by
configuration. A hit link whose forwarded clock goes missing and a bunch
clock loss both reset their lanes, and the stored tap lets such a lane
return after one trial when its eye has not moved.

The input of a lane is quiet when it shows no transition for 32 gearing
cycles (128 bits), which 8b/10b data never does. A quiet line abandons the
trial under way, and the search then waits without moving the delay. When
transitions return, the search starts again at step 1. A locked lane leaves
lock only by the conditions above.

The parameters of the search are listed below with their production values.

================= ========== =====================================================
Parameter         Production Meaning
================= ========== =====================================================
``DWELL``         128        characters checked by a trial
``TAP_STEP``      8          taps between coarse trials (``S``)
``MIN_EYE``       32         narrowest run of taps taken as an eye
``COMMA_TIMEOUT`` 160        characters without a comma that fail a trial or a lock
``ERROR_LIMIT``   4          violations in a block that end a lock
``ERROR_WINDOW``  128        characters in a block
``INITIAL_TAP``   −1         stored tap at configuration, −1 for none
``EDGE_TAP``      −1, 94     tap tried above a passing stored tap, 94 on the
                             timing lane, −1 for none
================= ========== =====================================================

11.1 Single-bit errors
----------------------

A single-bit error changes one code group. The group becomes a code
violation, a control character or another data character. A group of the
wrong weight also leaves the receiver's running disparity wrong, and the next
unbalanced sub-block, at the latest the next K28.5 or K29.7, then shows a
disparity error. The lane takes the running disparity after a bad group from
the group's own sub-blocks, so the characters after that disparity error
decode without error. A violation is counted only while its lane is aligned,
so the eye search counts none. One violation is far below the loss threshold
of section 11, and a bad comma between two full blocks leaves 129 characters
without a comma, below ``COMMA_TIMEOUT``, so the lane stays aligned and keeps
its character boundaries in every case below.

The outcomes are listed below. A disparity error carried onto a later
character has the outcome of a violation on that character.

============ ========================= ============================================== ==================================
Lane         Character hit             Outcome                                        Counted in
============ ========================= ============================================== ==================================
Hit link n   data character, or the    the word holding it and the words sent         ``LINK_VIOLATIONS_n``,
             comma before a word,      directly behind it on that lane are dropped,   ``HITS_DROPPED_n`` (once per word)
             turned into a violation   the other words of both lanes are delivered
Hit link n   data character turned     the word is delivered with the wrong value,    ``LINK_VIOLATIONS_n``,
             into another data         and the disparity error that follows drops     ``HITS_DROPPED_n``
             character                 the word or breaks the comma that carries it
Hit link n   comma turned into a data  the character is framed as the first of a      ``LINK_VIOLATIONS_n``,
             character (D.x.5, D.x.2)  word, a word completed before the disparity    ``HITS_DROPPED_n``
                                       error that follows is delivered wrong, and the
                                       words from there to the next comma are dropped
Seed         character after the SOF   the frame is dropped, the seed gets no         ``SEED_VIOLATIONS``,
                                       candidate and is not stored for readout        ``SEEDS_MALFORMED``
Seed         SOF or idle               no frame starts, an idle turned into a data    ``SEED_VIOLATIONS``
                                       character is ignored
Timing       command, violation        the command is lost, an accept gives no event  ``TIMING_VIOLATIONS``
                                       and no event number
Timing       command or idle turned    the character is invalid and its command is    ``TIMING_INVALID``, then
             into a data character     lost, and the disparity error that follows     ``TIMING_VIOLATIONS``
                                       loses the command of its own character
Timing       idle, violation           none                                           ``TIMING_VIOLATIONS``
============ ========================= ============================================== ==================================

A seed frame that takes a single-bit error is always dropped as malformed,
because a data character turned into another one leaves a disparity error on
a later character of the frame, at the latest on its K29.7. The CRC of the
frame catches the errors that keep the running disparity, such as two bit
errors in one sub-block, which are counted in ``SEEDS_CRC_ERRORS``.
A hit word has no check of its own, so a hit link error that decodes as a
valid data character delivers a wrong hit word.

A hit lane drops its word framing at a bad character (a code violation or a
control character other than K28.5) and frames words again from the next
comma, because the bad character may have been the comma itself. The words
sent directly behind the broken word, without a comma between them, are
therefore dropped as well. Until that comma the lane counts characters in
its old word grid, with the bad character taken as one data character. It
counts the group holding the bad character, unless the bad character stands
where a group would start and a comma follows it directly (a bad comma), and
every further group of four characters that it completes, each as one word in
``HITS_DROPPED_n``. A group cut short by the
comma is not counted.

An error in a comma cannot be told from one in the first character of a
word. If a word follows that comma directly, the grid is one character late,
and the group left short at the next comma makes up for the broken word that
was counted, so the count equals the words lost in either case. The
transmitter's comma after at most 16 words ends the damage. No dropped word
reaches the engine or the history.

The crossing grid of the timing lane does not depend on the contents of its
characters, so a bad character moves neither count nor any seed stamp. A
BCR or event-counter reset that is hit is lost like an accept. The orbit
count then runs on and wraps at ``ORBIT``, which changes nothing while the
BCRs come once per orbit, but a count that is invalid stays invalid until
the next BCR.

11.2 Search time
----------------

While the link is present a comma comes at least every 65 characters
(1.6 µs). A trial therefore takes at most 20 gearing cycles to settle,
65 characters to find a comma and 128 characters of dwell, 5.1 µs with the
cycles of the state machine and the decoder. A move costs 2 gearing cycles a
tap, so a climb from tap 0 takes at most 2.54 µs. A scan makes at most 16
coarse trials and 7 at each edge, and climbs twice (coarse scan, edges), so
it takes at most 30 × 5.1 + 2.4 + 2.54 = 157.9 µs. The centre step climbs
once more, settles and finds a comma in at most 4.4 µs.

The comma timeout does not enter this figure. A trial ends its wait at the
first comma it recognizes and fails when ``COMMA_TIMEOUT`` characters pass
without one, so a trial that fails by the timeout costs 20 gearing cycles and
160 characters, 4.3 µs (2.8 µs with the timeout of 100 of release 1.0). This
is less than the 5.1 µs of a trial that finds its comma and fails on the last
character of its dwell. A passing trial never waits for the timeout, because
a tap inside the eye receives the commas that the link sends at least every
65 characters.

The figure assumes that a failed trial which recognizes a comma does so
within 65 characters. A tap at the edge of the eye can miss the link's
commas, recognize a later one and then spend its dwell. Such a trial costs at
most 20 gearing cycles and 160 + 128 characters, 7.5 µs (6.0 µs with the
timeout of 100). If every failed trial took that long, a scan would take
30 × 7.5 + 2.4 + 2.54 = 229.9 µs and the worst case below 481.1 µs, which
still meets the 1 ms of the requirement.

One scan finds the eye whenever the link is present. The narrowest eye that
the budget of section 13 allows is 1,212 ps, or 48 taps, and it repeats
every 100 taps. An eye of 48 taps can lie across the end of the tap range so
that neither of its two parts is wider than 38 taps, which is why
``MIN_EYE`` is 32. Wherever an eye of 48 to 92 taps lies in the 128 taps,
the run that the coarse scan keeps is at least 33 taps wide after the edge
trials, so step 5 passes, and the centre lies at least 16 taps (400 ps) from
either edge of the eye (``model/eye_search.py``).

The worst case is counted from the return of the link, with valid
characters at the pins. It assumes a link that was absent on a line that was
not quiet, so a scan was under way and had passed the eye, every failed trial
showing its first violation on the last character of its dwell, an eye of
48 taps, and the two clock windows and the edge clock start of a hit link
whose forwarded clock was absent. The steps are listed below.

========================================================= ========
Step                                                      Time
========================================================= ========
Two clock windows of the forwarded clock                  16.4 µs
Edge clock start                                          0.5 µs
Rest of the scan under way                                157.9 µs
One whole scan                                            157.9 µs
Centre, settle and comma                                  4.4 µs
Total                                                     337.1 µs
========================================================= ========

The link therefore realigns within 337.1 µs, against the 1 ms of the
requirement. The full-length run ``long_realign_worst`` builds this case with
an eye of 48 taps from tap 8, so that both edges take all seven fine trials,
and a line that carries random bits while the link is absent. The link came
back after its scan had passed the eye, and the engine took its first word
140.8 µs after the return (157.2 µs with the two clock windows added, which
the run does not model), within the bound for that eye placement. A lane whose forwarded clock was absent starts instead with the
trial of its stored tap (7.6 µs with its climb), which is shorter than the
rest of a scan, and needs the whole scan only when that trial fails.

The full-length runs ``long_realign_stop`` and ``long_realign_all`` stop the
forwarded clock of link 1, and of all three links at once, and let it return
with random bits on the line until the scan has passed the same eye, while
the links send full blocks with a comma every 65 characters. The gearing
reset of every stopped link was released 8.6 µs after its clock returned,
and the engine took its first word 176.1 µs after the line became valid,
184.7 µs in all against the bound, or 200.1 µs at most counted from the
return of the clock.

12. Bunch-clock loss and recovery
=================================

A lost bunch clock is found by the hold-over supervisor of "Clock and Reset
Plan", section 5, at most 90 ns after its last edge. The supervisor switches
the bunch PLL to the local reference, holds the bunch gearing and engine
domains in reset and sets the status bit and the sticky bit, and the system
domain sends the status records of section 8.4. On the local reference the
bunch PLL stays near its frequency. When the clock returns, the supervisor
checks its frequency, switches the PLL back to it, waits for a steady lock and
releases the engine reset. The bunch gearing reset follows after the edge
clock start ("Clock and Reset Plan", section 4.1). The banks are cleared
while the two bunch lanes align.

The seed and timing lanes then search as a hit lane does (section 11). Both
hold the stored taps of their last lock, so each first tries its stored tap
and scans only if that trial fails. The timing lane then tries tap 94 if its
stored tap lies below it (section 4.5). The steps from the return of the clock
are listed below for both outcomes, where ``t_pull`` is the time the PLL
takes to pull in the phase after the switch back.

=================================================== ============ ============
Step                                                Stored tap   Stored tap
                                                    passes       fails
=================================================== ============ ============
Frequency check of the returned clock               8.3 µs       8.3 µs
Phase pull-in after the switch back                 ``t_pull``   ``t_pull``
Lock steady for 1,024 system cycles                 8.2 µs       8.2 µs
Edge clock start                                    0.5 µs       0.5 µs
Trial of the stored tap with its climb              7.6 µs       7.6 µs
Trial of tap 94 with its climb (timing lane)        7.0 µs
Scan                                                             157.9 µs
Centre, settle and comma                            4.4 µs       4.4 µs
Next BCR, at most one orbit                         89.1 µs      89.1 µs
Total besides ``t_pull``                            125.1 µs     276.0 µs
Largest ``t_pull`` within 1 ms                      874.9 µs     724.0 µs
=================================================== ============ ============

The supervisor waits at least 16.4 µs after the switch back, so the second
and third steps take at least that long together. The bank clear (1.6 µs)
runs in parallel with the lanes. The engines resume within 1 ms of the
clock's return in both outcomes if ``t_pull`` is at most 724.0 µs.

The maximum lock time of the ECP5 PLL (``t_LOCK``) belongs to the "ECP5 and
ECP5-5G Family Data Sheet", section "sysCLOCK PLL Timing". It was not found in
any copy or note available to this project, and neither was a figure for a
relock after the loss of the input. The hold-over keeps the lock from rest out
of the recovery, because that lock is taken once, after configuration. ``t_pull`` is not given in any document found either. It is
expected to be far shorter than a lock from rest, since the VCO does not have
to find its frequency, but it remains an assumed figure. If it exceeds
724.0 µs, the 1 ms requirement stands and the conflict is recorded here with
this arithmetic.

The testbench models both times with parameters of its EHXPLLL model, which
an instance can override: ``SIM_LOCK_DELAY_PS`` (2 µs) for a lock from rest
and ``SIM_RELOCK_DELAY_PS`` (1 µs) for a pull-in after a gap shorter than
``SIM_HOLD_PS`` (250 ns). Both delays are stand-ins, short enough for a
simulation.

A lock that is still not steady ``PULL_IN_LIMIT`` + 1,024 system cycles after
the switch back, the time at which a pull-in of ``PULL_IN_LIMIT`` would have
given a steady lock, is reported late. The limit is 90,500 system cycles
(724.0 µs), the largest ``t_pull`` at which the engines resume within 1 ms
whether the stored tap passes or fails. The trial of the stored tap comes
after the lock, so the supervisor cannot use the larger figure of a passing
trial, and a pull-in from 724.0 µs to 874.9 µs is reported late although
the engines may still resume in time. A late lock sets ``STATUS`` bit 11 and
``STATUS_STICKY`` bit 11, adds one to ``BUNCH_LOCK_LATE`` ("Board Interface",
section 2) and sets flag 0 of the records (section 8.4). The supervisor keeps
waiting in Relock on the bunch clock, and the status bit falls when the lock
is steady or the clock is lost again. The lock from rest after configuration,
also one of a bunch clock that arrives only after configuration, follows no
switch and is never reported late. The testbench sets the limit to
256 system cycles and, in the case ``bunch_late_lock``, the pull-in of its
PLL model to 6 µs.

13. Interface timing budgets
============================

13.1 LVDS links
---------------

Every LVDS lane is sampled by an IDDRX2F on its edge clock after a DELAYF,
and the tap search places the sampling point in the middle of the widest
error-free run of taps. The budget of one lane at 400 Mb/s (edge clock
200 MHz) is listed below. Figures marked assumed come from neither a run nor
a device document and must be confirmed on the board.

================================================ ======== =====================
Term                                             ps       Source
================================================ ======== =====================
Bit period                                       2,500    line rate
Transmitter jitter and duty-cycle distortion     400      assumed
Board and cable skew left after the tap search   0        tap search
Jitter of the edge clock at the sampling cell    200      assumed
Data valid window of the input register          688      note, see below
Tap step, half a step each side                  25       assumed
Remaining margin                                 1,187    difference
================================================ ======== =====================

The data valid window is the width the device needs for a GDDRX2 receive
interface whose clock enters on a PCLK pin aligned with the data
(``GDDRX2_RX.ECLK.Aligned``), which is the clocking of the hit links, and
the same window is taken for the seed and timing lanes on the bunch edge
clock. The "ECP5 and ECP5-5G High-Speed I/O Interface" technical note
(version 1.3), section 5.13.2.2 (Receive Aligned Interface), quotes the data sheet at the maximum rate
(400 MHz edge clock) as a data valid time after the clock (``tDVA``) of
-0.344 ns plus half a unit interval and a hold time after the clock
(``tDVE``) of 0.344 ns plus half a unit interval. The data must thus be
stable for 688 ps around a point half a bit after the clock edge. The note
scales both figures with the unit interval only, so the 688 ps are taken at
400 Mb/s as well, where they become ``tDVA`` = 0.906 ns and ``tDVE`` =
1.594 ns. The "ECP5 and ECP5-5G Family Data Sheet" itself, section
"External Switching Characteristics", was not in the material available,
and figures for speed grade 8 at 400 Mb/s could not be read there. The
narrowest eye that still meets the budget is 2,500 - 400 - 200 - 688 =
1,212 ps, or 48 taps of the assumed 25 ps.

The edge clock jitter includes that of the bunch reference, which reaches the
bunch PLL through fabric ("Clock and Reset Plan", section 1).

The tap search removes any static skew between a lane and its clock, so a
static skew between lanes does not enter the budget. It enters only the
seed stamp (section 4.4). With the assumed tap of 25 ps, the 128 taps cover
3.2 ns, more than one bit period, so the search always finds a full eye. A
tap of less than 19.5 ps would cover less than a bit period.

The I/O cells behave as listed below. The copies of the technical note
available to the project hold its timing analysis (section 5.13) but not its sections on the DDR
primitives, the delay cells, the clock divider and the edge clock
synchronizer. Every entry therefore rests on the vendor's simulation models
of the cells, which the testbench models follow, and is not confirmed by the
note.

=============== ============================================================ ======================
Cell            Behaviour                                                    Source
=============== ============================================================ ======================
IDDRX2F         Q0 holds the earliest of the four bits and Q3 the latest.    cell model, not
                The first sample of a word comes out two SCLK periods        confirmed
                later.
ODDRX2F         D0 leaves first and D3 last. The first bit reaches the pad   cell model, not
                two SCLK periods after the SCLK edge that takes the word.    confirmed
DELAYF          128 taps from ``DEL_VALUE`` (0) up to 127. LOADN low         cell model, not
                restores ``DEL_VALUE`` and the upward direction. Each        confirmed, tap of
                falling edge of MOVE steps one tap and registers DIRECTION   25 ps assumed
                (0 up, 1 down), which steers the following step, not this
                one. CFLAG marks tap 127 going up or tap 0 going down, and
                MOVE is ignored while it is set.
CLKDIVF         Divide by two. CDIVX is low in reset and rises on the first  cell model, not
                CLKI rising edge after RST falls.                            confirmed
ECLKSYNCB       STOP is taken while the clock is low, so the output stops    cell model, not
                and restarts without a runt pulse.                           confirmed
X2 start        The cells and their CLKDIVF leave reset together with the    cell model, order as
                edge clock stopped ("Clock and Reset Plan", section 2.1).    in LiteDRAM, waits
                                                                             assumed
=============== ============================================================ ======================

The lanes therefore move the DELAYF only upward, and every return to a
lower tap goes through LOADN and a climb from tap 0 (section 11). A step back
would be ignored at tap 127, and a reversal elsewhere would land two taps
off. The latency of both DDR cells holds only when they are started as given
in "Clock and Reset Plan", section 2.1, and the testbench models fail any run
that starts them otherwise.

13.2 Candidate link
-------------------

The candidate data and its forwarded clock each leave through an ODDRX2F on
the bunch edge clock, which makes a ``GDDRX2_TX.Aligned`` interface. The
clock cell sends 1, 0, 1, 0, so its edges fall on the bit boundaries of the
data. The technical note, section 5.13.3 (transmit interfaces), quotes the
data sheet for this interface at the maximum rate as ``tDIA`` = ``tDIB`` =
0.16 ns, so the data leave within 160 ps either side of the forwarded clock
edge. The same figure is taken at 400 Mb/s.

The routed design of full-size run 14 (commit ``7cda871``, seed 1) places the
two cells as listed below. The delays are those that nextpnr-ecp5 0.11
gives the routed nets.

============= ==== ================= ============ ========================= ==============
Port          Ball IOLOGIC           Edge clock   Route from the edge clock IOLOGIC to pad
============= ==== ================= ============ ========================= ==============
``cand_data`` N19  X126/Y83/IOLOGICA bank 3 ECLK0 2 pips, 0 ps              2 pips, 100 ps
``cand_clk``  P20  X126/Y86/IOLOGICA bank 3 ECLK0 2 pips, 0 ps              2 pips, 100 ps
============= ==== ================= ============ ========================= ==============

Both cells are fed by the same bank edge clock through the same two pips of
their own tiles, three rows apart. nextpnr-ecp5 gives the edge clock net a route
delay of 0 to every sink, and it times no path on the edge clock, so the
clock-to-output delay of the ODDRX2F is not reported either. The routed design
therefore holds no figure for the skew between the two cells. It shows only
that their clock and output routes are alike, and the budget below rests on
the device figure. The 100 ps from IOLOGIC to pad are the nominal pip delays
of the nextpnr database, equal for both.

The skew of the data against the forwarded clock is listed below.

======================================================== ==== ==============================
Term                                                     ps   Source
======================================================== ==== ==============================
Data to forwarded clock at the pins (``tDIA``, ``tDIB``) ±160 technical note, section 5.13.3
Edge clock arrival, data cell less clock cell            0    run 14, not modelled
IOLOGIC to pad, data less clock                          0    run 14, nominal
Board, ``cand_data`` pair less ``cand_clk`` pair         ±50  assumed
Data to forwarded clock at the connector                 ±210 sum
======================================================== ==== ==============================

The far end sees 210 ps of skew at the connector, to which its cable adds its
own. Its receiver centres its own sampling point, so a static skew is removed
there as it is at the inputs of this board, but the note does not split its
figure into a static and a varying part, and the far end must budget the
whole of it.

13.3 RGMII port
---------------

The board drives TXD and TX_CTL from ODDRX1F cells on the system clock
(system PLL CLKOP) and TXC from an ODDRX1F on CLKOS, whose coarse phase is one
VCO cycle (2.0 ns, 90°) later (section 3.3). At the board pins each data
change is therefore 2.0 ns before one TXC edge and 2.0 ns after the previous
one, as from a transmitter with the integrated delay of RGMII version 2.0.
RXD and RX_CTL are taken by IDDRX1F cells clocked by RXC, which enters on
PCLKT0_0 and drives the receive MAC through a primary clock. There is no
input delay on either side, so the PHY must run with its transmit delay off
and its receive delay on ("Board Interface", section 1.3).

The RGMII figures used are listed below. They are those of the timing table
of "Reduced Gigabit Media Independent Interface (RGMII)", version 2.0, as
reproduced in the "KSZ9031RNX" data sheet of Microchip, section 7, table 7-1,
and for the duty cycle in the "S32V234 Data Sheet" of NXP, section 6.5.5.4,
table 46. The RGMII document itself was not read.

============ ========================================================= ============ ============
Symbol       Meaning                                                   Minimum      Maximum
============ ========================================================= ============ ============
TskewT       data to clock at the transmitter, no integrated delay     −500 ps      500 ps
TskewR       data to clock at the receiver, no integrated delay        1.0 ns       2.6 ns
TsetupT      data setup at the transmitter, integrated delay           1.2 ns
TholdT       data hold at the transmitter, integrated delay            1.2 ns
TsetupR      data setup at the receiver, integrated delay              1.0 ns
TholdR       data hold at the receiver, integrated delay               1.0 ns
tcyc         clock period at 1 Gb/s                                    7.2 ns       8.8 ns
Duty_G       duty cycle at 1 Gb/s                                      45%          55%
============ ========================================================= ============ ============

The device figures of the "ECP5 and ECP5-5G Family Data Sheet", section
"External Switching Characteristics", for generic DDR X1 outputs (tDIA and
tDIB) and inputs (tSU and tHO of a centred input clocked through a PCLK
pin) were not found in any copy available to the project. The "ECP5 and
ECP5-5G High-Speed I/O Interface" technical note, section "DDR Clock to Out
Constraints for Transmit Interfaces", quotes 160 ps for tDIA and tDIB of the
X2 aligned output at 400 MHz, which is not the cell used here. The device
terms below are therefore assumed, as is the board skew.

The transmit budget is listed below, in ps, for the data change before a TXC
edge (setup) and after it (hold).

=============================================================== ======= ======= ================
Term                                                            Setup   Hold    Source
=============================================================== ======= ======= ================
TXC after the data change, one VCO cycle of the system PLL      2,000   2,000   section 3.3
Output skew of the ODDRX1F pins, TXC against TXD and TX_CTL     −500    −500    assumed
Jitter and phase error between CLKOP and CLKOS                  −100    −100    assumed
At the board pins                                               1,400   1,400   sum
Required of the transmitter, TsetupT and TholdT                 1,200   1,200   RGMII 2.0
Board skew, TXC against TXD and TX_CTL                          −200    −200    assumed
At the PHY pins                                                 1,200   1,200   sum
Required at the PHY, TsetupR and TholdR                         1,000   1,000   RGMII 2.0
Margin                                                          200     200     difference
=============================================================== ======= ======= ================

The clock reaches the PHY 1.2 to 2.8 ns after the data change. A PHY that
holds only to the TskewR window of 1.0 to 2.6 ns, which belongs to the form
without integrated delay, would see 200 ps too much delay at that end. TXC has
the duty cycle of CLKOS, whose output divider of 4 gives 50% before the
assumed distortion of the pins, within Duty_G. The system clock comes from
the local oscillator and is well within tcyc.

TXC, TXD and TX_CTL are driven with 8 mA and the fast slew rate ("Pin and
Bank Plan", section 2.1). All six take the same setting, so their buffer
delays cancel in the data-to-clock terms above, and the edge time of the
fast setting is part of the assumed 500 ps output skew. The slow setting is
not used there, because its edge time is not known and the budget holds no
term for it. MDC, MDIO and
``phy_reset_n`` take 4 mA and the slow slew rate. Their edges enter no
budget, because the PHY samples MDIO on the rising edge of MDC, about 256 ns
after the board changes it.

The receive budget is listed below for the same two sides of an RXC edge.

=============================================================== ======= ======= ================
Term                                                            Setup   Hold    Source
=============================================================== ======= ======= ================
PHY with its receive delay on, TsetupT and TholdT               1,200   1,200   RGMII 2.0
Board skew, RXC against RXD and RX_CTL                          −200    −200    assumed
At the board pins                                               1,000   1,000   sum
IDDRX1F setup and hold at the pins, RXC through the primary     600     600     assumed
clock
Margin                                                          400     400     difference
=============================================================== ======= ======= ================

With the receive delay of the PHY off, RXD would change within TskewT of RXC,
and the board, which delays neither RXC nor RXD, would sample on the data
change. The insertion delay of RXC from PCLKT0_0 to the IDDRX1F cells is part
of the assumed 600 ps. The run records give no routed figure for the paths
between the RGMII pins and their I/O cells, so neither budget is checked
against routed delays.

The top-level testbench exercises both budgets at their limits. The board's
cell models have no delay, so in simulation TXD changes exactly 2,000 ps
from each TXC edge. The host samples TXD and TX_CTL at the edge shifted by
the PHY requirement plus the board's output terms (1,000 + 500 + 100 + 200 =
1,800 ps), which leaves the 200 ps margin. It moves RXD and RX_CTL from the
centred position by the spread of the PHY (2,000 − 1,200 = 800 ps) plus the
board skew (200 ps), and for 600 ps on each side of every change it drives
the complement of the expected value, which stands for the assumed input
window of the board and leaves the 400 ps margin. The settings are given in
"Sector Trigger Verification", section 1.2.

14. Open points
===============

The following figures are not confirmed by a run or a source.

* The maximum PLL lock time and the phase pull-in time ``t_pull`` (section
  12). The recovery does not depend on the first, and holds for the second
  up to 724.0 µs when the stored taps of the bunch lanes fail and up to
  874.9 µs when they pass.
* The drift of the bunch PLL in the 90 ns before the switch to the local
  reference, assumed to stay within its pull-in range (section 12).
* The bit order and latency of IDDRX2F and ODDRX2F, the DELAYF controls and
  its tap of 25 ps, and the order and waits of the edge clock start. They
  follow the vendor's cell models, because the sections of the technical
  note on these cells were not in the material available (section 13).
* The data valid window of 688 ps and the transmit skew of 160 ps, which
  are the technical note's quotes of the data sheet at the maximum rate,
  taken unchanged at 400 Mb/s. The data sheet itself was not available
  (section 13).
* The receive path of at most 3 crossings (section 6), to be measured in the
  top-level testbench.
* The search times of section 11.2, which rest on a comma at least every 65
  characters of a present link and on an eye of at least 48 taps. The worst
  case of 337.1 µs is derived. The full-length run that comes nearest to it
  keeps the forwarded clock running and has commas closer than 65
  characters.
* The front-end and seed latencies and the skew between the seed and timing
  pairs, which are assumed figures of the system.

15. Tube masks and occupancy
============================

15.1 Windows
------------

Each station has a mask of its 576 tubes and counts the hits of every tube
over an interval set in orbits (``OCCUPANCY_INTERVAL``). The mask, the
counts and the status of each station are read and written through the
table windows of "Board Interface", section 2.6. Every mask is clear at
configuration and keeps its contents through every reset.

15.2 Masks
----------

A masked tube's hits are written into the history and read out as before,
but they are never matched to a road. They neither vote, nor take one of the
48 places of a road, nor count towards its overflow. The mask bit is read
with the tube's t0 when the history scan of a seed reaches the hit, at the
same table address and in the same engine cycle, so no engine cycle is added
to the matcher.

Because the lookup is made during the scan, a mask write takes effect for
every seed whose SOF comes after the write's response. A seed in progress can
see the old word for some of its hits and the new word for others.

15.3 Counted hits
-----------------

A hit is counted when it is written into the station's history with a tube
below 72 while its link is not flagged lost, masked or not. Words with a tube
above 71, words offered while the link is lost and words refused by the hit
FIFO are not counted. A count increments by one for every hit and saturates
at 65,535.

15.4 Intervals
--------------

Intervals are timed on the engine's crossing ticks (section 4.2). Two
counters are cleared by every engine reset, the crossing ``x`` within the
orbit and the orbit ``o`` within the interval. At every tick ``x`` becomes 0
and an orbit starts if ``x + 1 ≥ ORBIT``, otherwise ``x`` increments. At every
orbit start the interval ends and ``o`` becomes 0 if
``o + 1 ≥ OCCUPANCY_INTERVAL``, otherwise ``o`` increments. The engine copies
of both registers are used, so a write of ``ORBIT`` applies here without
waiting for a BCR. With constant registers every interval lasts exactly
``ORBIT × max(OCCUPANCY_INTERVAL, 1)`` crossings, 1.00 s at the defaults of
3,564 and 11,223. A value of 0 acts as 1. The unit takes the engine reset
through two flops, so the counters start two engine cycles (one crossing)
after the release, and a hit in the cycle after that is not yet counted.

A hit counts in the interval that is open in the engine cycle of its history
write. The interval ends in the cycle after the tick that ends it. The tick
passes a synchronizer (section 4.2), so a hit within 2 crossings of an
interval end can count in either interval, and test cases keep hits at
least 4 crossings from it.

Intervals are numbered in flops that no reset clears. The first interval
after configuration is number 0, and the number advances by one, modulo
2^24, at every interval end. An interval cut by an engine reset is never held,
and its number passes to the interval that follows the release, so a held
number does not repeat within a configuration until 2^24 intervals have
passed (194 days at the defaults, 7.2 minutes at the shortest interval of
1,024 crossings).

15.5 Counting banks
-------------------

Each station has two banks of 1,024 words of 18 bits, one EBR each. One bank
counts while the other holds the last complete interval, and they swap at
every interval end. A word holds a 16-bit count and a 1-bit tag. Every bank
has its own tag, which is inverted when the bank starts to count, and a word
whose tag differs from its bank's tag reads as 0. A count therefore starts
every interval at 0 without a clearing pass.

A hit is a read-modify-write of its word. The bank's output is registered
in the fabric before use, and the new word is registered before the write,
so a word is written three cycles after its read. The three newer words
still on their way to the bank are compared with the read address and the
newest match replaces the bank's word. One hit per engine cycle is
counted, on one tube or on several.

A word last written four intervals ago, two uses of its bank earlier,
carries the bank's tag again, so every bank is scrubbed while it counts. The scrub visits all 1,024 words in the engine
cycles that carry no hit and rewrites each through the same
read-modify-write with no increment. After the scrub every word carries the
bank's tag, and each word that no hit reached holds 0. The scrub must end
within the interval in which its bank counts. The worst case is derived
below.

======================================================== ===========
Quantity                                                 Cycles
======================================================== ===========
Shortest interval, 1,024 crossings less one cycle of     2,046
synchronizer jitter at each end
Hits, one word per 2 crossings (section 5.1), the 16     at most 530
words of the hit FIFO and 2 at the ends
Free cycles                                              at least
                                                         1,516
Scrub, 1,024 words and 3 pipeline stages                 1,027
Margin                                                   489
======================================================== ===========

The two banks and the mask of a station take three EBR, so the three
stations add 9 EBR to the 157 of 208 that release 1.1 uses.

15.6 Reads
----------

An OCCUPANCY read returns the count of the held interval, and
OCCUPANCY_STATUS_n its number and flags. Held counts never change while they
are held. From configuration and from every engine reset until the first
interval ends, every OCCUPANCY word reads as 0 and OCCUPANCY_STATUS_n reads
as 0x02000000. The held interval of the first interval end after a reset is
flagged incomplete (bit 24), because it started at the reset release and not
at an interval end.

A host reads one interval consistently by reading OCCUPANCY_STATUS_n, then
the counts, then OCCUPANCY_STATUS_n again. The counts belong to one interval
if both status words are equal and bit 25 is 0, otherwise the host repeats.
The three stations share the registers, ticks and engine reset, so their
intervals and numbers are equal.

15.7 Resets, BCR and link loss
------------------------------

An engine reset cuts the counting interval, whose counts are never held. The
first interval starts at the release. The banks, their tags and the scrub are
kept in flops that no reset clears, and the scrub of the cut bank goes on
through the reset. At the release the bank that did not count last starts to
count if its scrub has ended, otherwise the other bank does.

If an engine reset is released less than 1,028 engine cycles (12.9 µs) after
the previous one started, neither bank may have ended its scrub. Counting
then starts when one has, at most 1,028 engine cycles after the previous
reset started. Hits before that are not counted, and the interval is flagged
incomplete as usual.

A BCR has no effect, because the free-running count that times the intervals
never changes at a BCR. A bunch gearing reset or a stopped bunch clock stops
the ticks, and the engine reset that follows a bunch clock loss restarts the
interval. A hit link loss neither ends nor flags an interval. Its words are
not counted while the link is lost, and the loss is reported in
``LINK_LOSSES_n`` and ``STATUS_STICKY``.

16. Flash access and boot
=========================

16.1 Flash unit
---------------

The configuration flash is a 128 Mbit serial NOR device with the JEDEC
single-SPI command set, on the configuration pins of bank 8. After
configuration the flash unit drives its clock through the USRMCLK primitive
and its select and data pins through registers in their I/O cells. WP# and
HOLD# are driven high. The unit runs in the system domain. It shifts one bit
in four system cycles (31.25 MHz, mode 0), MSB first. The clock is low in the
first two cycles of a bit and high in the last two. The unit samples MISO 24 ns
after the falling clock edge at the pins, which assumes a clock path through
USRMCLK of less than 8 ns (a bring-up item). Chip select falls two cycles
before the first rising clock edge, rises four cycles after the last one and
stays high for at least 16 cycles between commands.

The host starts an operation by writing its code to ``FLASH_COMMAND`` and
polls ``FLASH_STATUS`` ("Board Interface", section 2.3). The operations are
listed below. Every operation except the status read first reads the flash
status (0x05) until WIP (bit 0) is 0 and only then sends its command. A
program or erase is preceded by a write enable (0x06) and followed by status
reads until WIP is 0.

==== ============== ==================================== ================================ ===================
Code Operation      Commands                             Address sent                     Result
==== ============== ==================================== ================================ ===================
1    read ID        0x9F, 3 bytes in                     none                             ID in 23:0
2    read status    0x05, 1 byte in, no wait before it   none                             status in 7:0
3    read page      0x03, 256 bytes into the buffer      ``FLASH_ADDRESS`` with 7:0 = 0   0
4    page program   0x06, then 0x02 and 256 buffer bytes ``FLASH_ADDRESS`` with 7:0 = 0   0
5    sector erase   0x06, then 0x20                      ``FLASH_ADDRESS`` with 11:0 = 0  0
6    block erase    0x06, then 0xD8                      ``FLASH_ADDRESS`` with 15:0 = 0  0
7    CRC-32         0x03, ``FLASH_LENGTH`` bytes in      ``FLASH_ADDRESS`` as written     CRC-32
==== ============== ==================================== ================================ ===================

Byte ``4k + j`` of the page buffer is bits ``31 - 8j`` to ``24 - 8j`` of
``PAGE_BUFFER`` word ``k`` (0x0200 + k), so byte ``4k`` is in bits 31:24.
Buffer byte ``i`` is page byte ``i``. The read ID result holds the first byte
received in bits 23:16. The CRC-32 is that of Ethernet and zlib (reflected
polynomial 0x04C11DB7, initial value 0xFFFFFFFF, final inversion), over the
bytes in flash order, so it equals ``zlib.crc32`` of the same bytes. A CRC of
the whole device takes 4.3 s.

The page buffer is one block RAM. The host must not access it while a read
page or page program runs, because the unit then reads or writes it word by
word.

16.2 Status, refusals and timeouts
----------------------------------

A write of ``FLASH_COMMAND`` while the unit is busy, while a boot read is
waiting for the unit or while a reboot is pending is refused. It is counted
in ``FLASH_REFUSALS`` and read back from ``FLASH_COMMAND``, and the running
operation and ``FLASH_STATUS`` are unchanged. Any other write starts an
operation. It clears done, refused and
timed out and ``FLASH_RESULT``, sets bits 19:16 to the code written and
latches ``FLASH_ADDRESS`` and ``FLASH_LENGTH``. Every later check and command
uses the latched values. The operation is then refused (refused set, counted,
busy never seen by the host) in the following cases:

* a code of 0 or 8 to 15,
* a program, sector erase or block erase whose aligned page, sector or block
  overlaps 0x000000 to 0x3FFFFF (golden image slot) or 0xFFF000 to 0xFFFFFF
  (the last sector, kept free for jump data). A block erase is therefore refused at 0xFF0000 and
  above, and a page program or sector erase at 0xFFF000 and above,
* a CRC with a length of 0 or with an address plus length above 0x1000000.

Otherwise busy is set until the operation ends. Done is set when it ends
normally. Timed out is set instead when a status wait passes its timeout
while WIP is still 1, and the operation then stops without sending further
commands. Bits 15:8 and 4 of ``FLASH_STATUS`` are updated by every status
read of the unit, including its own waits and the boot reads.

The timeouts are listed below, in system cycles. Each lies above the
maximum of a generic 128 Mbit device, which is assumed. In simulation every
figure is divided by the parameter ``FLASH_TIMEOUT_SCALE`` (integer
division, 1 in the design). A wait ends timed out at the first status read
that ends after the figure has passed and still shows WIP at 1, so it can
last one status read (about 90 cycles) longer.

=============================== ============ ============= ===========
Wait                            Time         System cycles Device max.
=============================== ============ ============= ===========
before every command            3 s          375,000,000   2 s
after a system reset            3 s          375,000,000   2 s
after a page program            5 ms         625,000       3 ms
after a sector erase            500 ms       62,500,000    400 ms
after a block erase             3 s          375,000,000   2 s
=============================== ============ ============= ===========

Reads have no timeout beyond their length.

16.3 Identity load
------------------

After configuration and after every system reset the unit reads the flash
status until WIP is 0 (busy set meanwhile), and the boot control then reads
the first 36 bytes of the identity sector at 0xFFD000. The network unit stays
in reset until this read has ended (``BOOT_STATUS`` bit 1), so the receiver
takes no frame before it. The sector holds nine big-endian words, listed
below.

==== =================================
Word Content
==== =================================
0    magic 0x53494431 ("SID1")
1    15:0 ``BOARD_MAC`` bits 47:32
2    ``BOARD_MAC`` bits 31:0
3    ``BOARD_IP``
4    15:0 ``READOUT_MAC`` bits 47:32
5    ``READOUT_MAC`` bits 31:0
6    ``READOUT_IP``
7    ``READOUT_PORT``
8    CRC-32 of bytes 0 to 31
==== =================================

If the magic and the CRC-32 hold, the five registers take these values in one
cycle and ``BOOT_STATUS`` bit 0 is set. Otherwise (blank sector, bad magic or
CRC, or a timed-out status wait) the registers keep their reset values of
release 1.1. Bits 31:16 of words 1 and 4 are ignored.

16.4 Boot decision
------------------

The boot decision is taken only in the golden image (``IMAGE`` bits 7:0 = 0)
and only once after configuration. After the identity load the boot control
reads the 20 bytes of the confirmation record at 0xFFE000: magic 0x53434631
("SCF1"), image address, image length in bytes, image CRC-32 and the CRC-32 of
bytes 0 to 15, each a big-endian word. The record is valid if the magic and
its CRC-32 hold, the address is 0x400000 and the length is 1 to 0x400000
(``BOOT_STATUS`` bit 2). The unit then computes the CRC-32 over the length
from 0x400000, and bit 3 is set if it equals the record.

The holding time is ``HOLD_CYCLES`` system cycles (1,250,000,000, 10 s) from
the first release of the system reset after configuration. Every request
datagram that reaches register access before the decision holds the golden
image (bit 4). The boot control sees a request one system cycle after it
reaches register access, so one that arrives in the cycle in which the
decision is taken does not hold it. The decision is taken when the holding time has passed and the
checks have ended (bit 5). The golden image drives PROGRAMN low at once for
16,384 cycles if the record is valid, the CRC matched and nothing held it. A
system reset before the decision ends it at once, holds the golden image and
sets bits 4 and 5. A system reset afterwards never starts it again. In the
updatable image bits 2 to 5 stay 0.

16.5 Reboot
-----------

A write of 0x52454254 ("REBT") to ``BOOT_CONTROL`` requests a reboot, and a
write of 0x54524941 ("TRIA") a trial boot, which is accepted in the golden
image only and skips the confirmation. Both drive the same PROGRAMN pulse,
and the device then loads the image at the running image's boot address. Any
other value is ignored. A request is refused if the flash unit is busy or the
boot reads are running, and otherwise the unit reads the flash status once
and refuses the request if WIP is 1. A refusal counts in ``REBOOTS_REFUSED``
and sets ``BOOT_STATUS`` bit 7. An accepted request clears bit 7 and sets bit
6, which stays set until the pulse ends. Further reboot requests are then
ignored, and every ``FLASH_COMMAND`` write is refused.

PROGRAMN is driven from the response. The pin falls 4,098 system cycles after
the cycle in which register access reports that the last byte of a response
has been taken, and stays low for 16,384 cycles (131 µs). Every response sent
while the reboot waits restarts the 4,098 cycles, so the response to the
request itself has left the board first. Without any response the reboot
waits. PROGRAMN is high from configuration on and while the system reset is
asserted.

16.6 System reset during an operation
-------------------------------------

A system reset raises chip select at once and cancels a pending reboot. A
command that was not complete is dropped by the device. A program or erase
whose command was complete goes on in the flash, and the unit waits for it
after the reset (up to 3 s) before the identity load and before reporting
idle. A page program cut at a byte boundary of its data programs the bytes
already sent. ``FLASH_COMMAND``, ``FLASH_ADDRESS``, ``FLASH_LENGTH``,
``FLASH_STATUS`` and ``FLASH_RESULT`` return to their reset values, and the
page buffer keeps its contents.
