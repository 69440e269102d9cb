=================================
Sector Trigger Microarchitecture
=================================

The RTL is split into the modules below. Every module has one clock domain
unless stated, an active-high reset ``rst`` that is asserted asynchronously
and released synchronously by the clock and reset unit, and the types of
``rtl/smt_pkg.sv`` on its boundary. Integer steps follow the datapath
document exactly.

1. Module list
==============

The modules, their files and their clocks are listed below.

==================== ======================== ============================================
Module               File                     Clock
==================== ======================== ============================================
smt_top              rtl/smt_top.sv           all (board top level)
clock_reset          rtl/clock_reset.sv       PLLs, edge clocks, dividers, reset release,
                                              clock monitors on the system clock
bunch_holdover       rtl/bunch_holdover.sv    system clock (bunch clock supervisor,
                                              reference select)
lvds_rx_lane         rtl/lvds_rx_lane.sv      edge clock and its gearing clock
decoder_8b10b        rtl/decoder_8b10b.sv     any
encoder_8b10b        rtl/encoder_8b10b.sv     any
hit_link_rx          rtl/hit_link_rx.sv       hit gearing clock in, engine clock out
dcfifo               rtl/dcfifo.sv            two clocks, reset as a unit
bunch_timing         rtl/bunch_timing.sv      bunch gearing clock, engine clock for the
                                              seed gate and the crossing copy
candidate_tx         rtl/candidate_tx.sv      bunch gearing and bunch edge clock
seed_loss            rtl/seed_loss.sv         bunch gearing clock and engine clock, no
                                              reset on its counts
station_engine       rtl/station_engine.sv    engine clock
hit_calib            rtl/hit_calib.sv         engine clock
tube_occupancy       rtl/tube_occupancy.sv    engine clock, no reset on its banks, tags,
                                              scrub and interval number
rasterizer           rtl/rasterizer.sv        engine clock
raster_sequencer     rtl/raster_bank.sv       engine clock
raster_products      rtl/raster_bank.sv       engine clock
raster_columns       rtl/raster_bank.sv       engine clock
raster_bank          rtl/raster_bank.sv       engine clock (unit test wrapper)
peak_refit           rtl/peak_refit.sv        engine clock
seed_geometry        rtl/seed_geometry.sv     engine clock
combination          rtl/combination.sv       engine clock
table_port           rtl/table_port.sv        engine clock
readout              rtl/readout.sv           engine clock, bunch gearing clock for
                                              accepts, system clock for records
readout_station      rtl/readout_station.sv   engine clock
readout_segments     rtl/readout_segments.sv  engine clock
control_regs         rtl/control_regs.sv      system clock, event inputs from every domain
counter_cdc          rtl/counter_cdc.sv       source clock and system clock, no reset
quasi_static         rtl/quasi_static.sv      system clock and one destination clock
reg_access           rtl/reg_access.sv        system clock
reg_bridge           rtl/reg_bridge.sv        system clock and engine clock
network              rtl/network.sv           system and RGMII receive (unit top level)
rgmii_rx             rtl/rgmii_rx.sv          RGMII receive
net_rx               rtl/net_rx.sv            system
net_readout          rtl/net_readout.sv       system
net_response         rtl/net_response.sv      system
net_tx               rtl/net_tx.sv            system, TXC from the 90° clock
mdio_master          rtl/mdio_master.sv       system
flash_unit           rtl/flash_unit.sv        system (flash registers, page buffer, SPI
                                              on USRMCLK)
boot_control         rtl/boot_control.sv      system, no reset on the boot decision
crc32                rtl/crc32.sv             none (byte step of the FCS)
crc16                rtl/crc16.sv             none (byte step of the link frame CRC)
==================== ======================== ============================================

The packages ``smt_pkg`` (``rtl/smt_pkg.sv``) and ``raster_pkg``
(``rtl/raster_bank.sv``) hold the shared types and constants.

2. Crossing counts
==================

Two counts run in the bunch gearing domain, advanced once per timing-link
character. The orbit count is cleared by BCR and wraps at ``ORBIT``. It is
used only for crossing numbers in data. The free-running count is 12 bits
wide, is never cleared by BCR and times windows and launches. The engine
domain receives a one-bit toggle per crossing through a two-flop synchronizer
and keeps its own copy of the free-running count (``xing_free``) and a pulse
``xing_tick`` in the engine cycle in which it advances. The count itself
never crosses as a multi-bit value.

3. Station engine boundary
==========================

A station engine receives hits, seeds and the crossing tick, and returns
exactly one segment per seed, in seed order. Its ports are listed below.

================= ====== ============== ===========================================
Port              Dir    Type           Meaning
================= ====== ============== ===========================================
hit_valid, hit    in     hit_word_t     one hit from the link FIFO, no backpressure
link_lost         in     logic          the station's link is lost
xing_free         in     [11:0]         free-running crossing count
xing_tick         in     logic          pulse when ``xing_free`` advances
seed_valid        in     logic          one seed, pulse
seed_station      in     seed_station_t the station's field of that seed
seed_geom         in     seed_geom_t    table entry for the field's slope
muon_crossing     in     [11:0]         muon crossing of the seed
stamp_free        in     [11:0]         free-running crossing of the seed's SOF
regs              in     engine_regs_t  registers, quasi-static, a copy per engine
table_*           in/out various        station tables, see section 6
segment_valid     out    logic          pulse, one per seed
segment           out    segment_t      the segment
hit_dropped       out    logic          count pulse, see section 6
road_overflowed   out    logic          count pulse, see section 6
================= ====== ============== ===========================================

The hit, link, crossing count and seed inputs are registered on entry in one
cycle, so the engine sees them one cycle later than they arrive, all alike,
and the table bus has an entry stage of its own. The entry stages carry the
keep attribute, because synthesis otherwise merges the equal stages of the
three engines and the seed queue logic behind them. Each engine takes its own
copy of the quasi-static registers, loaded in the same cycle as the others.
Inside the engine, ``hit_calib`` sends ``road_hit_t`` words to the rasterizer
and the refit at most once every eight cycles, framed by ``road_start`` and
``road_end``. The rasterizer returns the 128 column maxima in four beats of 32
with ``maxima_valid``, and the peak unit uses its own copy of the road's hits.

4. Station engine internals
===========================

The calibration unit keeps a history of 512 hits with their arrival crossing
and serves at most two open roads, with a seed queue of two. A third seed
that arrives while both entries are busy gets no segment, which cannot happen
with seeds at least 200 crossings apart. The one rotation multiplier also
computes the eight layer centres of a road at set-up. A road is closed to the
rasterizer only after the peak unit has taken the previous road's maxima.

The matcher reads one history entry per cycle and alternates between the two
roads while both have entries left. The choice of road and its read pointer
are registered before they address the history EBR, because the pointer
compare, the choice, the address mux and the EBR's write collision check
left less than 1% of the engine cycle on some placements. The matcher stages that follow the read are listed below, counted from
the cycle in which the road is chosen.

===== ==============================================================
Cycle Step
===== ==============================================================
0     road chosen from the pointer compares, pointer advanced
1     history EBR addressed from the registered read pointer
2     history EBR output
3     entry registered, arrival rebuilt, crossing difference, T0 and POS
      addressed
4     window check, difference modulo the orbit, T0, mask and POS output
5     drift time and road position checked, RT addressed
6     RT output
7     drift radius registered, kept hit written to the road buffer
===== ==============================================================

Only the latency of a road moves with this stage, because the entries are
read in the same order and checked against the same window. The road
buffer therefore holds the same hits in the same order, and a road ends one
cycle later.

The seed lookup of ``seed_geometry`` takes the seed at its input in every
idle cycle and starts the three station lookups on ``seed_valid_in``. The
seed gate of the bunch timing unit therefore drives only the step register
and not the enable of the 144 flops that hold the seed.

One ``raster_sequencer`` per rasterizer captures each hit and drives the
operand select, the drift-radius addend, the event tag and the clear and
scrub sweep for every bank, through one register level. One
``raster_products`` multiplier serves bank ``b`` and its mirror ``31 − b``,
whose constants have equal cosines and opposite sines, and each
``raster_columns`` instance holds the EBR, the read-modify-write loop and the
column maxima of one bank. A vote drives the EBR address directly. Votes one
and two cycles apart on one word are forwarded, and a vote three cycles
apart reads the written word from the EBR. Scrub writes use cycles without a
vote slot, so a full scrub pass takes at most eight roads while roads start
at least 400 cycles apart. ``A`` is saturated to 15 bits before the products,
because a hit with ``|A| ≥ 16383`` misses every column.

The column maxima stay in the bank rings until the road is drained. The
rings of all banks then turn four times, and at each turn the rasterizer
takes every ring head into a lane register, so the maxima reach the peak unit
in four beats of 32 lanes, each beat with ``maxima_valid`` asserted. Each
lane register also takes the sum of the counts of the two columns beside its
column, which are the next and previous entries of the same ring. The edge
columns of a lane, in beats 3 and 0, take their outer neighbour from the ring
of the next lane, and lanes 15 and 16 meet at columns 63 and 64. The next
road is started only after the last turn, because its start clears the
rings. The column that lane ``b`` carries in beat ``t`` is given below.

========= ============== ==============
Lanes     Banks          Column
========= ============== ==============
0 to 15   direct         4b + t
16 to 31  mirrored       4b + 3 − t
========= ============== ==============

The peak unit reduces each beat as it arrives in a registered tree of 31
pairwise compares, which keeps the larger count, then the larger neighbour
sum, then the lower lane, which is the lower column within a beat. The four
beat winners are merged with the lower column first on equal keys, and the
result is held until the refit takes it. The peak unit takes 84 cycles (42
crossings) from the drain to ``segment_valid`` for a 48-hit road, the same as
the search without neighbours, and the banks are not held longer.

The refit uses six multipliers. Four form ``A·S`` and ``B·S`` in the residual
pass and the squares, cross products and final products after it, and two
form the 7-bit gap products ``A·(2^17 − Ck)`` and ``B·(2^17 − Ck)``. The
column constants of the refit share the EBR that holds the road's drift
radii.

The rasterizer accepts ``hit_valid`` only after ``ready``, takes
``road_start`` only while it is idle, and lets at most one road wait behind
the one being voted.

The mask of a station is one EBR of 128 words of 8 bits, addressed by layer
and ``tube[6:3]``. It is read in cycle 3 at the address of T0, and the tube's
bit is selected as the output is registered in cycle 4. A masked hit fails
the check of cycle 5, so it is neither kept nor counted as an overflow.

``tube_occupancy`` takes every word that the calibration unit writes into its
history. Its two banks are EBR of 1,024 words of 17 bits (a tag bit and a
16-bit count), each with its own read-modify-write pipeline. The stages of a
hit are listed below, counted from the cycle of its history write.

===== ==============================================================
Cycle Step
===== ==============================================================
0     history write, hit offered to the unit
1     hit registered, counting bank addressed (or a scrub word)
2     bank output registered
3     word merged with the three writes in flight, tag checked, count
      incremented and saturated, new word registered
4     new word written
===== ==============================================================

The scrub of a bank issues a word with no increment in every cycle in which
the bank takes no hit and no register read, and the scrub of a bank that no
longer counts runs in every cycle. Register reads of the held bank take
precedence over its scrub and pass the same merge, three cycles after their
request. The banks, tags, scrub addresses and pipeline flops have no reset.
The rest of the unit is cleared synchronously by the engine reset taken
through two flops, because an assertion between two edges could update only
some bits of a scrub address.

5. Seed gating and launch
=========================

The bunch timing unit gates seeds before they fan out to the engines and the
combination. After an engine reset it waits for the 128-cycle bank clear,
takes the crossing in which the engines are ready, and drops every seed
stamped before that crossing plus 20. Candidates left over from before a
bunch gearing reset are recognized by a count of outstanding seeds in the
engine domain and dropped. A character loaded for crossing ``X`` leaves the
pins at the start of crossing ``X + 4``, so the SOF of a candidate is loaded
for crossing ``stamp_free + 316`` and the launch decision is taken in the
crossing before.

The seed loss unit beside it counts the seeds written to the seed FIFO and
not yet taken for launch, and reports those held at an engine reset to
``SEEDS_LOST_RESET`` ("Sector Trigger Specification", section 10.4). It
takes its inputs from the ports of ``bunch_timing`` (the seed and launch
counter events, the discard and stale toggles, ``seed_valid`` and
``candidate_valid``), so the bunch timing unit is not changed by it.

6. Table access
===============

Every table of the engine domain is held in true dual-port EBR. Port A
serves register access and port B the datapath lookup, so an access never
takes a datapath cycle. ``table_port`` sits behind the engine side of the
register bridge, decodes the windows of "Board Interface", section 2.6, and
turns each local access into one access of a table unit. It drives one bus
shared by the three station engines, with a strobe per station, and one bus
each to ``seed_geometry`` and ``combination``. The ports of a table unit are
listed below.

============= ====== ============ ===============================================
Port          Dir    Width        Meaning
============= ====== ============ ===============================================
table_we      in     1            write strobe, one cycle (``table_write`` in
                                  ``combination``)
table_re      in     1            read strobe, one cycle
table_select  in     3            station engines only, 0 T0, 1 POS, 2 RT,
                                  3 MASK, 4 OCCUPANCY, 5 OCCUPANCY_STATUS
table_address in     10 or 12     entry index
table_data    in     36, 74 or 12 whole entry, in the layout of the table
table_done    out    1            pulse when the access has completed
table_rdata   out    as data      entry as it is in the table, with table_done
============= ====== ============ ===============================================

The table port issues one access at a time and holds its address and data
from the strobe until ``table_done``.

6.1 Staging
-----------

A POS entry and a seed geometry entry span more than one register word. The
table port assembles each in a staging register that holds a whole entry.
Every word written is merged into the stage, and only the last word of the
entry (``y`` of POS, ``ANG`` of seed geometry) writes the merged entry to the
table in one RAM write. A lookup therefore never finds an entry with some
words old and some new. The stage is not tied to an entry index and is shared
by the three stations, so the words of one entry must be written in order,
with no word of another entry of the same kind in between. An engine reset
clears both stages. Reads return the entry as it is in the table and ignore
the stage.

6.2 Lookup collisions
---------------------

A write on port A and a read of the same word on port B in the same edge
leave the port B data undefined in the EBR. The memories carry
``no_rw_check``, so synthesis adds no logic of its own for this case, and
each unit handles it as listed below.

============== ============================= =================================================
Table          Lookup on port B              Collision handling
============== ============================= =================================================
T0, POS, RT,   matcher, up to every cycle    The write address is compared with the lookup
MASK                                         address, and on a match the matcher takes the
                                             written entry from a register.
Occupancy      none (read only)              A register read addresses the held bank, which
                                             takes no hit, and is merged with the writes in
                                             flight as a hit would be.
Seed geometry  three cycles per seed         The write waits while a lookup is in progress.
Momentum       one cycle per seed, stage 4   The write waits while stage 4 holds a seed.
============== ============================= =================================================

A write that waits is held for at most three cycles at seeds 200 crossings
apart. The engine cycles from ``local_valid`` to ``local_done`` are listed
below.

================================================= ===============
Access                                            Engine cycles
================================================= ===============
Station table, read or write                      5
Seed geometry write, last word                    3 to 6
Seed geometry read                                4
Momentum write                                    3 to 4
Momentum read                                     4
Occupancy or status read                          7
Staged word, occupancy or status write, or an     1
address outside every window
================================================= ===============

An address outside the windows (below 0x1000, 0x6C03 to 0x6DFF and from
0x6F80) completes with read data 0 and writes nothing. The windows from
0x1000 to 0x6BFF are mapped without gaps.

6.3 Count pulses
----------------

The station engines give one pulse per event for the counters of "Board
Interface", section 2.5. They are listed below.

=============== ================================================= ====================
Port            Event                                             Counter
=============== ================================================= ====================
hit_dropped     A hit word with a tube of 72 to 127, or a word    ``HITS_DROPPED_n``
                that arrives while the station's link is lost.
road_overflowed A road closed with more than 48 matched hits,     ``ROAD_OVERFLOWS_n``
                in the cycle of ``road_end``.
=============== ================================================= ====================

A hit word gives at most one pulse, so a station gives at most one
``hit_dropped`` pulse per cycle. Words cut short on the link are discarded by
``hit_link_rx`` in the hit gearing domain and give no pulse here.

7. Readout
==========

The readout (``readout``, with ``readout_station`` and ``readout_segments``)
runs on the engine clock. It writes every hit into the history of its
station, keeps the accept queue and the segments of the last 32 seeds, and
builds one record at a time into the record FIFO, whose read side is in the
system domain. The rules it follows are those of "Sector Trigger
Specification", section 8. Its ports are listed below.

========================= === ============= =================================================
Port                      Dir Clock         Meaning
========================= === ============= =================================================
clk, rst                  in  engine        engine clock and reset
hit_valid, hit            in  engine        hit words of ``hit_link_rx``, one bus per station
link_lost                 in  engine        lost flag of each hit link
xing_free                 in  engine        engine copy of the free-running count
seed_valid, seed          in  engine        seed at the output of ``seed_geometry``
segment_valid, segment    in  engine        segments of the three station engines
orbit                     in  engine        ``ORBIT``
accept_latency            in  engine        ``ACCEPT_LATENCY``, above 400 taken as 400
seed_latency              in  engine        ``SEED_LATENCY``
sclk, sclk_rst            in  bunch gearing clock and reset of the accept side
accept_valid, accept_word in  bunch gearing accept of ``bunch_timing``
system_clk, system_rst    in  system        clock and reset of the record side
record_valid, record_data out system        record words
record_last               out system        last word of a record
record_ready              in  system        the reader takes the word
accepts_received          out bunch gearing count pulse, left open in ``smt_top``
accepts_queue_full        out engine        count pulse, ``ACCEPTS_QUEUE_FULL``
events_overwritten        out engine        count pulse, ``EVENTS_OVERWRITTEN``
accepts_lost_reset        out engine        count pulse, ``ACCEPTS_LOST_RESET``
record_fifo_dropped       out engine        count pulse, ``FIFO_WRITES_DROPPED_5``
========================= === ============= =================================================

``ACCEPTS_RECEIVED`` is counted from ``bunch_timing``. The crossing count,
hit, link, seed and segment inputs are registered on entry in one cycle, so
the readout sees them one cycle later than they arrive, all alike. An engine
reset and a bunch gearing reset clear the readout alike. The bunch gearing
reset reaches it through four flops, one more than the reset of the engine
copy of the count, so the readout count and the registered copy restart in
one cycle. The one exception is the pairing of seeds with segments in
``readout_segments``, which only the engine reset clears. The engines keep
running through a bunch gearing reset and return the segments of the seeds
they hold, and a cleared pairing queue would give every later seed the
segments of an earlier one.

7.1 History and index
---------------------

Each ``readout_station`` holds a history of 2,048 words in four EBR and an
index of 1,024 entries in one EBR. Both are read through a registered
address and a registered output, two cycles in all. The readout count
extends ``xing_free`` to 19 bits, and a step of ``xing_free`` from the upper
half to the lower half counts as a wrap, so that a realignment of the copy
by one crossing around 0 is not taken for one. The block of the current
cycle is formed from ``xing_free`` directly, which places a hit of the
first cycle of a block in that block.

An index entry holds the write address in bits 11:0 and, in bits 16:12, the
number of earlier blocks in which the link was lost, modulo 32. The station
is lost during a span when this number differs between the entry of the
first block and the entry after the last block. A span has at most 25
blocks, so the result is that of the lost bit of the specification.

7.2 Accepts and queue
---------------------

Accepts cross in a dual-clock FIFO of four words, read in every cycle. Four
register stages then form the queue entry: the window crossing ``F``, the
first crossing ``f`` placed on the readout count, and the count from which
the entry may be taken, ``f + SEED_LATENCY + 369``. The queue is 16 entries
of distributed RAM with a registered head. A pending run always coincides
with a full queue, so the run takes the entry freed by a pop and the queue
has one write port.

Accepts dropped at the FIFO during an engine reset are counted in the bunch
gearing domain and cross as a 4-bit Gray count. An accept still in the
register stages when a reset starts, or in the first cycle after it, is
dropped and counted as well. The queued entries and the
pending run are counted when a reset ends, from a copy of their number kept
on flops that no reset clears. Both counts drain into
``accepts_lost_reset`` at one pulse per cycle.

7.3 Event builder
-----------------

The builder takes the head entry when it is due, looks up the first and the
last index entries of the span, and scans the three stations one after
another. A history word passes through the station select, the window
compare and the hit counters in four cycles. Station words and hits are
written to a staging buffer of 512 words (one EBR), and the station word
takes a slot reserved in front of its hits. The segment store is searched
for seeds in the window while the stations are scanned, and the chosen slots
are kept in a list. When the scan is done the length is known, and the
record is sent: the header from registers, the station blocks from the
staging buffer and the segment blocks from the segment store. An 8-word
skid buffer in front of the record FIFO absorbs the read latency.

The record FIFO is held during a system reset and for two engine cycles
after it. The builder follows its hold through two flops of its own, and a
record due in that time is dropped whole and counted once, instead of
waiting for the FIFO.

The cycle counts of the builder were measured in the unit testbench and are
listed below (``S`` words scanned, ``N`` record words, no wait on the record
FIFO).

================================= ==================== =====================
Step                              Measured             Bound (section 8.7)
================================= ==================== =====================
Entry taken to last word scanned  ``S`` + 17 to 25     ``S`` + 128
Entry taken to builder idle       ``S + N`` + 7 to 32  ``S + N`` + 128
================================= ==================== =====================

7.4 Memory
----------

The readout uses 18 EBR, listed below and in "Sector Trigger
Specification", section 8.6.

==================== ======================= ===
Store                Size                    EBR
==================== ======================= ===
History              3 × 2,048 × 32 bits     12
Index                3 × 1,024 × 17 bits     3
Segment store        256 × 32 bits           1
Staging buffer       512 × 32 bits           1
Record FIFO          512 × 33 bits           1
==================== ======================= ===

8. Network unit
===============

The network unit (``network``) is the board's Gigabit Ethernet MAC. Its
receive side runs on the RGMII receive clock up to a dual-clock FIFO, and
everything else runs on the system clock. It answers ARP and ICMP echo
requests for ``BOARD_IP``, passes UDP datagrams for port 50010 to register
access, frames readout records and its own status records as UDP packets,
and drives the PHY management and reset pins. The framing follows "Sector
Trigger Specification", section 8.5, and "Board Interface", sections 1.3
and 1.4. Its modules are listed in section 1.

8.1 Ports
---------

The ports of ``network`` are listed below. The pins connect to the package
balls directly, because every DDR cell is inside the unit.

====================================== === =============== ===========================================
Port                                   Dir Clock           Meaning
====================================== === =============== ===========================================
system_clk, system_rst                 in  system          system clock and reset
system_clk_90                          in  system, 90°     clock of the ``rgmii_txc`` cell only
rgmii_rx_clk, rgmii_rx_rst             in  RGMII receive   receive clock and reset
rgmii_rxd, rgmii_rx_ctl                in  RGMII receive   receive pins
rgmii_txc, rgmii_txd, rgmii_tx_ctl     out system          transmit pins
mdc, phy_reset_n                       out system          management clock and PHY reset pins
mdio                                   io  system          management data pin
board_mac, board_ip                    in  system          ``BOARD_MAC``, ``BOARD_IP``
readout_mac, readout_ip, readout_port  in  system          ``READOUT_MAC``, ``READOUT_IP``,
                                                           ``READOUT_PORT``
phy_reset                              in  system          ``PHY_CONTROL`` bit 0
mdio_start, mdio_command               in  system          pulse on a write of ``MDIO_COMMAND`` with
                                                           bit 31 set, and the command
mdio_busy, mdio_read_data              out system          ``MDIO_COMMAND`` bit 31, ``MDIO_DATA``
bunch_lost, engines_ready              in  system          ``STATUS`` bits 1 and 5, live
record_valid, record_data, record_last in  system          read side of the record FIFO
record_ready                           out system          the unit takes the word
req_valid, req_data, req_last          out system          UDP payload of a request, one byte a cycle
req_ready                              in  system          register access takes the byte
req_mac, req_ip, req_port              out system          source of the request, held to the last byte
rsp_valid, rsp_data, rsp_last          in  system          response payload, one byte a cycle
rsp_ready                              out system          the unit takes the byte
rsp_mac, rsp_ip, rsp_port, rsp_length  in  system          destination, taken with the first byte
rx_frames, rx_fcs_errors               out RGMII receive   count pulses, ``RX_FRAMES``, ``RX_FCS_ERRORS``
rx_length_errors, rx_foreign           out RGMII receive   ``RX_LENGTH_ERRORS``, ``RX_FOREIGN``
rx_fifo_dropped                        out RGMII receive   ``FIFO_WRITES_DROPPED_6``
rx_unsupported, requests_dropped       out system          ``RX_UNSUPPORTED``, ``REQUESTS_DROPPED``
tx_frames, records_sent                out system          ``TX_FRAMES``, ``RECORDS_SENT``
frame_received                         out system          a frame passed every receive check
====================================== === =============== ===========================================

The response length is taken from the byte stream itself, so ``rsp_length``
is not used. ``frame_received`` pulses for every delivered frame, and
register access takes the first one for the session number of "Register
Access Protocol", section 4.

8.2 Receive
-----------

Five IDDRX1F cells take ``rgmii_rxd`` and ``rgmii_rx_ctl``. The rising edge
gives the low nibble and RX_DV, the falling edge the high nibble and
RX_DV xor RX_ER. A frame starts at the SFD after any number of preamble
bytes, and any other byte before the SFD discards the frame until RX_DV
falls. A byte with RX_ER set, which is also how a trailing half byte
appears, marks the frame as an odd nibble count.

The FCS is checked by running the CRC over the whole frame, FCS included,
and comparing the remainder with 0xDEBB20E3. At the end of each frame
exactly one of the outcomes below is counted.

======================================================================== ============================== =========
Condition, first that applies                                            Count pulse                    Delivered
======================================================================== ============================== =========
odd nibble count, fewer than 64 or more than 1,518 bytes with the FCS    ``rx_length_errors``           no
FCS wrong                                                                ``rx_fcs_errors``              no
destination neither ``BOARD_MAC`` nor broadcast with EtherType 0x0806    ``rx_frames``, ``rx_foreign``  no
otherwise                                                                ``rx_frames``                  yes
======================================================================== ============================== =========

Frames pass to the system domain through a ``dcfifo`` of 2,048 words of
9 bits in one EBR. Bit 8 marks a control word: a start word at the SFD and an
end word whose bit 0 tells whether the frame is delivered. A foreign frame
stops after its EtherType, and every frame stops at 1,518 bytes. If the FIFO
refuses a word, the rest of the frame is not written, ``rx_fifo_dropped``
pulses once for the frame, and the system side discards the partial frame
at the next start word. A reset of the receive domain therefore cuts a frame
in the same way, and reception restarts at the next preamble.

The filter uses a copy of ``BOARD_MAC`` in the receive domain, carried by
``quasi_static`` as a held bus with an update toggle (crossing 12 of "Clock
and Reset Plan", section 3). ``BOARD_IP`` is used only on the system side.

8.3 Dispatch
------------

The system side writes every frame into a frame buffer of 2,048 bytes (one
EBR) and checks the headers as the bytes pass, with a one-hot byte position
for the fixed offsets and a 16-bit sum of the IPv4 header. The header fields
and checks run one cycle behind the byte position, so the last byte is
checked at the latest in the cycle in which the end word is taken. The
frame type is registered with the second EtherType byte, so the enables of
the ARP and IPv4 address fields, which start at byte 22, read a register and
not the type compare. The byte of ``BOARD_IP`` that a target address byte is
compared with is selected by the byte position one cycle ahead, and the
compare is registered with the byte, so the ARP and IPv4 address checks read
one register. When a delivered frame ends, the first of two cycles adds the length offsets and
registers the frame type and the second folds the sums and compares the
lengths, so the decision reads only registers. The frame is then handled
as listed below.

=================================================================================== ============== ====================
Frame                                                                               Action         Count pulse
=================================================================================== ============== ====================
ARP request, Ethernet and IPv4, target ``BOARD_IP``                                 ARP reply      none
IPv4 to ``BOARD_IP``, ICMP type 8 code 0                                            echo reply     none
IPv4 to ``BOARD_IP``, UDP to port 50010, payload of 16 bytes or more, version 0x01  request stream none
the same with a shorter payload or another version                                  dropped        ``requests_dropped``
any other                                                                           dropped        ``rx_unsupported``
=================================================================================== ============== ====================

An IPv4 header is accepted only with version 4, IHL 5, a correct checksum,
no more-fragments flag, offset 0 and a total length of at least 28 bytes
that fits in the frame. A UDP length must be at least 8 and fit in the IPv4
total length, and the request stream carries exactly the UDP payload, so
padding is stripped.

The frame buffer holds one frame. While a reply waits for the transmitter or
a request is streamed, no further word is taken from the receive FIFO, which
holds the next frame meanwhile. Byte ``n`` of a frame is written at word
``n - 34`` modulo 2,048, so the echo payload, which starts at byte 34, is read
at the transmitter's own read address with no adder on the path from the
transmitter's flops to the block RAM. The echo reply is read from the frame buffer
with the type byte cleared and the checksum replaced by the request's
checksum plus 0x0800 with end-around carry. The ARP reply is built from
registers.

8.4 Transmit
------------

Three sources offer whole frames: readout records (``net_readout``),
register responses (``net_response``) and replies (``net_rx``). Each keeps
its frame in its own buffer until the transmitter reports it sent, so the
wire never waits for a source. The transmitter serves the ready sources in
the cyclic order readout, responses, replies, starting after the source it
served last.

For each frame the transmitter latches the destination and length, sums the
IPv4 header in a five-stage adder pipeline and loads the 42 header bytes
into a shift register. It then sends 7 preamble bytes, the SFD, the header
(14 bytes for ARP, 34 for ICMP, 42 for UDP), the payload, zero padding up to
60 bytes and the FCS. Each phase ends on a registered flag, which a down
count loaded with the phase length sets one cycle ahead. Payload bytes are
read from the source three cycles ahead (the EBR, the flop after it and the
byte select), so every other byte passes through the same three stages
before the CRC stage. At least
12 idle bytes follow every frame, and the next frame needs 10 more cycles
to start, so the gap on the wire is 22 bytes.

TXD and TX_CTL leave through ODDRX1F cells on the system clock, low nibble
first. TXC comes from an ODDRX1F on the 90° clock with D0 at 1 and D1 at 0,
so it is 2 ns after the data.

8.5 Readout framing
-------------------

``net_readout`` copies each record from the record FIFO into a record
buffer of 512 words (one EBR) and fills the header fields of the system
domain on the way. The fields are listed below.

======== ======= =============================================================
Word     Bits    Contents
======== ======= =============================================================
1        31      bunch clock lost now or at any time since the last record
                 that was sent
2        31:16   sequence number, advanced for every record taken
3        31:16   rising edges of ``bunch_lost`` since the system reset,
                 saturating
3        15:0    sum of the run counts (word 1 bits 23:12) of the queue-full
                 records taken since the system reset, this one included,
                 saturating
======== ======= =============================================================

The block RAM output of the record FIFO passes a register slice beside the
RAM in the readout unit, so the framer's decisions start at flops and not at
the RAM's clock-to-out. The slice is cleared with the FIFO's read side.

A record is sent once its last word is in the buffer. A record taken while
``READOUT_IP`` is 0, or longer than 368 words (1,472 bytes of UDP payload),
is dropped but still advances the sequence number.

A status record is built when ``bunch_lost`` rises, every 125,000 cycles
(1 ms) while it stays high, and when ``engines_ready`` rises after a loss.
Requests that arrive while one is pending give one record. A pending status
record is taken before the next event record.

8.6 Management and PHY reset
----------------------------

``mdio_master`` sends clause 22 frames of 64 bits: 32 preamble bits, start,
opcode, PHY address, register address, turnaround and 16 data bits. MDC is
the system clock divided by 64 (1.95 MHz) and runs only during a frame,
through an ODDRX1F. The output changes one system cycle after the falling
MDC edge, and a read bit is sampled 4 cycles (32 ns) before the rising edge
that ends it. In a read the pin is released after the register address. The
pad is a ``TRELLIS_IO`` instance whose output, release and input flops are
packed into its IOLOGIC ("Pin and Bank Plan", section 6).

``phy_reset_n`` is low for 2^21 system cycles (16.8 ms) after every system
reset, configuration included, and then follows ``PHY_CONTROL`` bit 0.

8.7 Resets
----------

A system reset clears the dispatch, the three sources and the transmitter
and cuts a frame on the wire. The record port and the response port are not
ready and the request stream is idle during the reset. The sequence number,
the loss count and the queue-full sum restart at 0. A receive reset clears
``rgmii_rx`` alone, and the receive FIFO is reset as a unit from either
side.

8.8 Verification
----------------

The unit testbench (``tb/net/tb_network.sv``, ``make net-unit``) drives the
receive pins with the DDR timing of a PHY whose clock runs 100 ppm fast,
decodes the transmit pins on TXC, and builds every expected frame, FCS and
checksum with its own functions. Every frame from the unit must carry a
correct preamble, SFD and FCS and follow at least 12 idle bytes. The
testbench covers the cases below.

* ARP request for the board and for another address.
* Echo requests of 56 and 1,472 bytes of data.
* Requests of 16 and 272 bytes forwarded with their source, and responses
  sent back.
* Dropped frames: short request, another version, another port, another
  EtherType, bad header checksum, fragment, another IP, another ICMP type,
  bad FCS, runt, oversize ping, odd nibble count, foreign unicast, broadcast
  IPv4, each with its count.
* A receive reset in mid-frame, followed by a frame whose preamble starts
  right after the release.
* A receive FIFO overflow while a request is held.
* Records dropped while ``READOUT_IP`` is 0, event and queue-full records
  with the filled header, and the largest event record.
* Status records at the loss, after 1 ms and at the resume, and flag 7.
* Round robin with a response on the wire and a record and a reply waiting.
* MDIO write and reads against a PHY model, and the MDC period.
* PHY reset release after 2^21 cycles and ``PHY_CONTROL``.
* A system reset in mid-frame, the ports during the reset and the first
  record and reply after it.

``make net-broken`` plants four faults in copies of the RTL (the carry fold
of the transmit header checksum, the padding length, the sequence number and
the FCS check of the receive filter) and fails unless the testbench catches
each. The readout address is
192.168.1.99 in the testbench, so that the header sum of readout frames
carries out of 16 bits.

The out-of-context run (``make net-ooc``) synthesizes the unit with fabric
stand-ins for the DDR cells and the MDIO pad, turns the tristate into logic
and drops the I/O register attribute of the MDIO flops, and
places and routes it at 167 MHz on every clock with seed 1. The same netlist
was also placed with seeds 2 and 3. The results are listed below.

=============================== ============ ============ ============
Figure                          Seed 1       Seed 2       Seed 3
=============================== ============ ============ ============
LUT4 (carry cells count as 2)   2,750
Flip-flops                      2,120
EBR                             4
System clock                    175.5 MHz    170.3 MHz    173.5 MHz
RGMII receive clock             188.5 MHz    179.1 MHz    189.5 MHz
=============================== ============ ============ ============

The stand-ins leave the timing of the real I/O cells and of the 90° clock
unchecked, which the full placement of the board has to cover.

9. Link checks
==============

The bunch timing unit checks every character of the timing lane and every
seed frame, and closes every candidate frame with a CRC. The seed and
candidate frames use CRC-16 with polynomial 0x1021, initial value 0xFFFF,
most significant bit first and no final XOR (check value 0x29B1 over the
ASCII string 123456789). The module ``crc16`` advances the CRC by one byte
and is instantiated once for each link.

The 8b/10b decoder registers, beside each character, a comma flag that is
set for a K28.5 without a code or disparity error. The word framing of
``hit_link_rx`` and the comma search of ``lvds_rx_lane`` read this flag and
not an 8-bit compare of the decoded character.

9.1 Timing commands
-------------------

A data character is a command only when bits 4:3 are zero and bits 7:5
equal bits 2:0, with those three bits not zero. A single line error
corrupts one sub-block, so it can only give a character that fails this
test. The characters of the timing lane are classified as listed below.

================================================= ========== ======================
Character                                         Command    Counted in
================================================= ========== ======================
K28.5                                             none
Data, command form                                bits 2:0
Data, any other value                             lost       ``TIMING_INVALID``
Other control character, code or disparity error  lost       ``TIMING_VIOLATIONS``
================================================= ========== ======================

Both counts are taken only while the lane is aligned, because the eye search
sees bad characters on every rejected tap. Every character without a code or
disparity error still sets the grid phase, so an invalid character moves
neither count nor stamp. The unit testbench ``tb_timing_commands``
(``make unit-timing``) sends all 256 data characters and eight control
characters through the unit and checks each outcome of the table.

9.2 Seed frames
---------------

A seed frame is K27.7, 14 data characters, the CRC high and low bytes and
K29.7. The receiver runs the CRC over all 16 characters between SOF and EOF,
which leaves 0 for a good frame, so the CRC characters are not stored. The
outcomes are listed below.

========================================================= ================== ======================
Frame                                                     Outcome            Counted in
========================================================= ================== ======================
16 characters, CRC remainder 0                            seed written       ``SEEDS_RECEIVED``
16 characters, CRC remainder not 0                        dropped            ``SEEDS_CRC_ERRORS``
Other length, no EOF, code violation or lane out of lock  dropped            ``SEEDS_MALFORMED``
========================================================= ================== ======================

The stamp is still taken from the K27.7. The EOF arrives two crossings later
than with the 16-character frame of release 1.0, and the seed is written to
the seed FIFO 19 to 20 crossings after its stamp in the cases, by the
free-running count of the bunch gearing domain. The seed gate needs a seed to
reach it within 44 crossings of its stamp (a stamp up to 20 crossings after
the ready crossing, checked for 64 crossings), so it is unchanged. The same
unit testbench sends a good frame, frames with a changed data or CRC
character, and frames of 15, 17 and 14 characters between SOF and EOF.

9.3 Candidate frames
--------------------

The candidate frame is K27.7, the eight data characters, the CRC high and
low bytes and K29.7, 12 characters in all. The CRC register is set at the
SOF and takes each data character in the crossing in which it is loaded, so
it is complete when its high byte is loaded. The SOF is
launched in the same crossing as before, so the candidate still leaves
exactly 320 crossings after its seed. An engine reset cuts a frame at any
character, and the frame then has no EOF.

The testbench receivers at the candidate pins (top level, four-state run and
netlist capture checker) compute the CRC themselves and fail on a mismatch or
on a frame that is not 12 characters long.

10. Register bus
================

Register access drives one word at a time on the register bus of the system
domain (``reg_valid``, ``reg_write``, ``reg_address``, ``reg_wdata``). Every
system target registers the bus at its own input and decodes its write
enables, read selects and block RAM read address from that stage, so no
decode is shared between targets placed apart. The top level ORs the read
words and the mapped and writable flags of the targets, and a target returns
0 for addresses it does not own. The cycles of an access in ``control_regs``
are listed below, with ``t`` the cycle in which ``reg_valid`` is high.

===== ======================================================================
Cycle Work
===== ======================================================================
t     word on the bus
t + 1 bus stage, write enables, sticky clear, ``ORBIT`` toggle, read select
      and counter RAM address decoded from it
t + 2 registers written, read words merged by the registered select, counter
      RAM word held
t + 3 read word valid and taken by register access
===== ======================================================================

The ``ORBIT`` write toggle (``orbit_write``) is decoded from the bus stage
beside the ``ORBIT`` register, so both change in the same cycle. Register
access waits three cycles for a system read word.

Before the first word of a request is accessed, register access checks every
word. It drives one word address a cycle on ``check_address``, and each
system target answers with its mapped and writable flags from flops in the
next cycle. The domain and window compares of register access are
registered beside them, and a settle cycle takes the answer for the last
word, so the check of an n-word request takes n + 2 cycles and no path runs
from the word address through a target's decode to the verdict. The flash
unit decodes its write and read strobes from the bus inputs into flops, and
registers its start checks and read length in a check state before an
operation starts. The identity ROM word passes a second register beside its
block RAM.
