=================
Board Interface
=================

The board is seen through five LVDS links and the timing input on the left
and right edges, an RGMII port with its PHY management pins, four status LEDs
and a register map reached over UDP. Link formats are given in "Sector Trigger
Datapath and Formats", the readout record in "Sector Trigger Specification",
section 8, and the request and response packets in "Register Access Protocol".

1. Ports
========

1.1 Port table
--------------

.. include:: generated/ports.rst

1.2 Links
---------

All LVDS pairs run at 2.5 V. Each data lane carries 400 Mb/s of 8b/10b
characters, one character per crossing, with bit ``a`` first. The links are
listed below with what the board expects and drives at its pins.

================= ========= =======================================================================
Link              Direction Clocking at the pins
================= ========= =======================================================================
Hit links 0 to 2  in        200 MHz forwarded clock, one edge in every bit. Each lane is centred by
                            its own tap scan, so no phase is required.
Seed link         in        Bunch-synchronous, sampled by the bunch edge clock. ``seed_clk`` is
                            only checked for presence. Pin skew to the timing pair within half a
                            bit (assumed).
Timing input      in        ``bunch_clk`` 40 MHz to the PLL. ``timing_data`` one character per
                            crossing, which defines the crossing grid.
Candidate link    out       ``cand_clk`` 200 MHz, changing at bit boundaries of ``cand_data``. The
                            receiver centres its own sampling point.
================= ========= =======================================================================

The candidate SOF starts in crossing ``stamp + 320`` of the timing grid, in
its first bit (0 to 2.5 ns after the start of that crossing at the
``timing_data`` pin), where the stamp is the crossing of the seed SOF.
Between frames the candidate link sends K28.5.

The electrical settings of every pin and the skews that the board must hold
are given in "Pin and Bank Plan", sections 2.1 and 2.2, and the frequency,
tolerance and jitter of every clock input in "Clock and Reset Plan", section
1.1.

The behaviour of the link ports during a reset is listed below.

================= ===================================================== =====================================
Port              During the reset of its domain                        After the release
================= ===================================================== =====================================
Hit link ``n``    ignored                                               taken again once the lanes are
                                                                        aligned, the station is lost until
                                                                        then
Seed link         ignored, seeds in the bunch gearing domain are lost   taken once both bunch lanes are
                  and counted (section 2.5)                             aligned
Timing input      ignored, commands are lost                            taken once aligned, the orbit count
                                                                        is invalid until the next BCR
Candidate link    ``cand_data`` held low, ``cand_clk`` held low until      K28.5 from the first gearing cycle,
                  about 0.3 µs before the release                       and one short character when the
                                                                        timing lane aligns (see below)
================= ===================================================== =====================================

When the timing lane aligns after a bunch gearing release, the candidate's
character boundaries move to the timing grid. The
character in progress is cut short, by 1 to 9 bits, and K28.5 follows at
the new boundaries. The far end sees a code violation, or a data character
followed by a disparity error, and a comma at a new position. It must
realign before the first candidate, which comes at least 320 crossings after
the first seed taken.

An engine reset alone leaves every link port running, although the hits and
seeds offered to the engine meanwhile are dropped and counted. A candidate
frame that is on the wire when an engine reset starts is cut and ends without
EOF.

1.3 RGMII and management
------------------------

The RGMII port runs at 1 Gb/s. ``rgmii_txc`` is 90° (2 ns) after the transmit
data, so the PHY must not add a transmit delay of its own. The PHY must delay
``rgmii_rxc`` so that it is centred on the receive data (assumed PHY setting),
because the receive pins are sampled without a delay. ``mdc`` runs at
125 MHz / 64 = 1.95 MHz and is low between frames. ``mdio`` changes 8 ns after the
falling edge of ``mdc`` and is released during a system reset and whenever no
frame drives it. After configuration and after every system reset
``phy_reset_n`` is held low for 2^21 system cycles (16.8 ms) and then follows
``PHY_CONTROL``.

1.4 Ethernet, IPv4, UDP, ARP and ICMP
-------------------------------------

The port carries Ethernet II frames without VLAN tags. Every frame sent by
the board starts with seven 0x55 bytes and the SFD 0xD5, is padded with zeros
to 60 bytes before the FCS, so that it is at least 64 bytes long, and is
followed by at least 12 idle bytes. The source MAC address is always
``BOARD_MAC``. The frames the board sends are listed below.

================= =============================== ============================= ============================
Frame             Destination MAC                 Destination IPv4              UDP ports, source and
                                                                                destination
================= =============================== ============================= ============================
Readout record    ``READOUT_MAC``                 ``READOUT_IP``                ``READOUT_PORT`` bits 31:16
                                                                                and 15:0
Register response source MAC of the request       source IP of the request      50010 and the source port
                                                                                of the request
ARP reply         sender MAC of the request       none                          none
ICMP echo reply   source MAC of the request       source IP of the request      none
================= =============================== ============================= ============================

Readout records are not sent while ``READOUT_IP`` is 0. The IPv4 header of
every frame the board sends has the fields listed below, and the UDP checksum
is 0.

========================= ==========================================
Field                     Value
========================= ==========================================
version, header length    4, 5 words (no options)
DSCP and ECN              0
identification            0
flags and fragment offset 0x4000 (don't fragment)
time to live              64
protocol                  17 (UDP) or 1 (ICMP)
source address            ``BOARD_IP``
========================= ==========================================

The response to a write of ``BOARD_IP`` is sent from the new address.

A received frame is dropped and counted if its FCS is wrong, if it is
shorter than 64 or longer than 1,518 bytes including the FCS, if it ends on
an odd number of nibbles, or if its destination is neither ``BOARD_MAC`` nor
the broadcast address. Broadcast frames are taken only with the ARP
EtherType (0x0806). An IPv4 frame is taken only with version 4, a header
length of 5 words, a correct header checksum, no fragmentation (MF bit and
fragment offset 0) and the destination ``BOARD_IP``. A UDP datagram to port
50010 goes to register access, and its UDP checksum is not checked. Every
other IPv4 frame is dropped.

An ARP request (opcode 1, hardware type 1, protocol type 0x0800, address
lengths 6 and 4) whose target IP is ``BOARD_IP`` is answered with an ARP reply
(opcode 2) that carries ``BOARD_MAC`` and ``BOARD_IP`` as sender and the
requester's MAC and IP as target. Other ARP frames are dropped.

An ICMP echo request (type 8, code 0) to ``BOARD_IP`` with at most 1,472 bytes
of data is answered with an echo reply (type 0) that carries the identifier,
sequence number and data of the request. The reply's ICMP checksum is the
request's checksum plus 0x0800 with end-around carry. Larger echo requests
and all other ICMP messages are dropped and counted.

Three sources share the transmitter: readout records (events and status),
register responses, and ARP and ICMP replies. They are served round robin in
that order at frame boundaries, skipping a source that has no frame ready. A
frame, once started, is sent whole.

1.5 Status LEDs
---------------

The LEDs are listed below. A LED is lit when its signal is 1.

====== ========================================================================
LED    Signal
====== ========================================================================
0      bunch PLL locked
1      any loss bit set in ``STATUS_STICKY``
2      all three hit links aligned
3      heartbeat, 125 MHz / 2^26 (1.86 Hz)
====== ========================================================================

2. Register map
===============

2.1 Conventions
---------------

Registers are 32 bits wide and are addressed by 16-bit word addresses.
Unused bits read as 0 and are ignored on write. Access types are RW (read and
write), RO (read only), W1C (write 1 to clear) and WO (write only, reads as 0).
A request that writes a RO register or touches an unmapped address is
answered with ``bad address`` and nothing of it is executed ("Register Access
Protocol", section 2.1). Reset values apply after configuration and after
every system reset.

The control and status registers and every counter live in the system
domain. They answer in a fixed number of system cycles (a read word three
cycles after the access) and can be read and written in every state except a
system reset. The counters receive their
events from the other domains through event-count crossings (section 2.5).
The tables live in the engine domain and are reached through the engine
register bridge, which gives no acknowledge while the engine domain is in
reset or has no clock. Such an access ends with ``timeout`` after 256 system
cycles (2.05 µs) per word.

The system values of ``engine_regs_t``, ``combination_regs_t``,
``SEED_LATENCY`` and ``ACCEPT_LATENCY`` reach the engine domain, ``ORBIT``
and ``SEED_LATENCY`` the bunch gearing domain and ``BOARD_MAC`` the RGMII
receive domain as quasi-static copies. A held bus is loaded and an update
toggle flips, and the destination takes the whole bus in one cycle when it
sees the toggle. The engine domain keeps four copies of its bus, one for
each station engine and one for the readout and combination, all loaded in
the same cycle. The copies keep their values through a system reset and
receive the defaults in one update after its release. A copy also keeps its
value through a reset of its own domain and receives the current value in
one update after that release.

2.2 Control and status
----------------------

The control and status registers are listed below.

======= ================== ====== ============ ===================================================
Address Name               Access Reset        Fields
======= ================== ====== ============ ===================================================
0x0000  BOARD_ID           RO     0x534D5431   board identifier
0x0001  STATUS             RO     see 2.3      live status
0x0002  STATUS_STICKY      W1C    0            loss bits latched since the last clear
0x0003  RESET_CONTROL      RW     0            reset requests, see 2.3
0x0004  RESET_STATE        RO     see 2.3      domains in reset
0x0005  COUNTER_CLEAR      WO     0            any write clears every counter
0x0006  VERSION            RO     0x00010002   31:16 major version (1), 15:0 minor version (2)
0x0007  IMAGE              RO     from ROM     7:0 image (0 golden, 1 updatable), 15:8 identity
                                               format (1), 31:16 0x5349
0x0008  BUILD              RO     from ROM     first 8 hex digits of the commit of the image
0x0010  ORBIT              RW     3564         11:0 orbit length
0x0011  SEED_LATENCY       RW     40           11:0 seed latency in crossings
0x0012  WINDOW             RW     0x00A00020   7:0 ``WINDOW_PRE`` (32), 24:16 ``WINDOW_POST`` (160)
0x0013  ROAD_WIDTH         RW     5760         15:0 road half-width, length LSB
0x0014  PEAK               RW     0x00A00003   6:0 ``PEAK_MIN`` (3), 24:16 ``FIT_WINDOW`` (160)
0x0015  ACCEPT_LATENCY     RW     400          8:0 accept latency in crossings
0x0016  OCCUPANCY_INTERVAL RW     11,223       23:0 occupancy interval in orbits
0x0018  ROAD_Y0 to Y7      RW     see 2.4      16:0 ``ROADY[L]`` at 0x0018 + L, signed
0x0020  Z0_0 to Z0_2       RW     see 2.4      20:0 ``Z0`` of station ``n`` at 0x0020 + n
0x0023  SHIFT              RW     0x000079A9   4 bits per pair code, pair ``p`` in 4p + 3 : 4p
0x0030  BOARD_MAC_HIGH     RW     0x00000200   15:0 board MAC bits 47:32
0x0031  BOARD_MAC_LOW      RW     0x00000001   31:0 board MAC bits 31:0
0x0032  BOARD_IP           RW     0x0A000002   board IPv4 address (10.0.0.2)
0x0033  READOUT_MAC_HIGH   RW     0            15:0 readout MAC bits 47:32
0x0034  READOUT_MAC_LOW    RW     0            31:0 readout MAC bits 31:0
0x0035  READOUT_IP         RW     0            readout IPv4 address, 0 disables sending
0x0036  READOUT_PORT       RW     0xC350C350   31:16 source port, 15:0 destination port
0x0040  MDIO_COMMAND       RW     0            see 2.3
0x0041  MDIO_DATA          RO     0            15:0 data of the last read
0x0042  PHY_CONTROL        RW     0            0 PHY reset asserted
0x0050  FLASH_COMMAND      RW     0            3:0 flash operation, a write starts it, see 2.3
0x0051  FLASH_ADDRESS      RW     0            23:0 flash byte address
0x0052  FLASH_LENGTH       RW     0            24:0 byte count of the CRC-32 operation
0x0053  FLASH_STATUS       RO     see 2.3      state and result of the flash unit
0x0054  FLASH_RESULT       RO     0            ID, status byte or CRC-32 of the last operation
0x0056  BOOT_CONTROL       WO     0            0x52454254 reboot, 0x54524941 trial boot
0x0057  BOOT_STATUS        RO     see 2.3      identity load, boot decision and reboot
0x0140  LANE_EYE_0 to 7    RO     0x01000000   report of receive lane ``k`` at 0x0140 + k, see 2.3
0x0200  PAGE_BUFFER        RW     none         256-byte page buffer, word ``k`` at 0x0200 + k
======= ================== ====== ============ ===================================================

``ORBIT`` values below 1,024 are not supported. An ``ACCEPT_LATENCY`` above
400 is taken as 400, and a read returns the value written. The fields of
``engine_regs_t`` and ``combination_regs_t`` are ``ORBIT``, ``WINDOW``,
``ROAD_WIDTH``, ``ROAD_Y``, ``PEAK``, ``OCCUPANCY_INTERVAL``, ``Z0`` and
``SHIFT``.

``BOARD_MAC``, ``BOARD_IP``, ``READOUT_MAC``, ``READOUT_IP`` and
``READOUT_PORT`` take the network identity in one cycle when it is loaded
after a start, and a register write after the load replaces the loaded value.
A write of ``ORBIT`` flips a toggle that the bunch gearing domain receives
with the orbit length, so every write makes the orbit count invalid until the
next BCR, even one that keeps the value. The toggle has no reset, because a
system reset is not a write.

2.3 Field layouts
-----------------

The bits of ``STATUS`` are listed below. ``STATUS_STICKY`` uses the same bit
positions for its loss bits (1, 6 to 10 and 12) and for a late lock (11),
and sets bit 4 when the orbit count becomes invalid. Bit 12 of
``STATUS_STICKY`` is set when the local reference PLL loses its lock. A late lock is a bunch PLL lock
that is not yet steady when the limit of "Sector Trigger Specification",
section 12, has passed after the switch back to a returned bunch clock. Bit 11
stays set until the lock is steady or the clock is lost again. Each bit of
``STATUS_STICKY`` is set when its condition starts, so a bit cleared while its
condition lasts stays clear. Bits 6 to 8 are also set when a system reset ends
while their link is lost.

Bits 6 to 8 are set only for a link that has been aligned since the last
engine reset and is no longer aligned. The search from configuration to the
first lock and the search after an engine reset are not losses, so after a
clean start-up ``STATUS_STICKY`` reads 0, LED 1 is dark and every
``LINK_LOSSES_n`` reads 0 without a clear.

=== ====================================================== ==========
Bit Meaning                                                Reset
=== ====================================================== ==========
0   bunch PLL locked                                       live
1   bunch clock lost                                       live
2   timing lane aligned                                    live
3   seed lane aligned                                      live
4   orbit count valid                                      live
5   engines ready (out of reset, banks cleared)            live
6   hit link 0 lost after it was aligned                   live
7   hit link 1 lost after it was aligned                   live
8   hit link 2 lost after it was aligned                   live
9   seed forwarded clock absent                            live
10  RGMII receive clock absent                             live
11  bunch PLL lock late                                    live
12  local reference PLL locked                             live
=== ====================================================== ==========

The bits of ``RESET_CONTROL`` and ``RESET_STATE`` are listed below. A domain
stays in reset while its bit in ``RESET_CONTROL`` is 1. While bit 5 is 1 no
request is received, so only a system reset from a loss of the system PLL
lock, or a new configuration, clears it. Writing bit 6
requests a system reset. It is applied like a reset request with mask bit 7,
so its response carries the next session and leaves first, and the reset then
clears the bit with the other registers. ``RESET_STATE`` follows each domain
reset through two system flops.

=== ======================================== =======================================
Bit RESET_CONTROL                            RESET_STATE
=== ======================================== =======================================
0   engine                                   engine in reset
1   bunch gearing                            bunch gearing in reset
2   hit link 0                               hit link 0 in reset
3   hit link 1                               hit link 1 in reset
4   hit link 2                               hit link 2 in reset
5   RGMII receive                            RGMII receive in reset
6   system                                   zero
7   zero                                     bank clear in progress
=== ======================================== =======================================

The fields of ``MDIO_COMMAND`` are listed below. A write with bit 31 set starts
a transaction, and bit 31 reads as 1 until it has finished. A write while bit
31 reads 1 starts no transaction.

===== ==================================
Bits  Field
===== ==================================
31    start, busy when read
30    1 read, 0 write
29:25 PHY address
24:20 PHY register
15:0  write data
===== ==================================

Receive lane ``k`` is lane ``m`` of hit link ``n`` for ``k = 2n + m`` (0 to 5),
the seed lane for 6 and the timing lane for 7. The fields of ``LANE_EYE_k``
are listed below. The edges are those of the lane's last full search (steps 3
and 4 of "Sector Trigger Specification", section 11). A lock on the stored
tap skips that search and sets bit 24, and the edges then stay those of the
last full search, or 0 if none has run since the last reset of the lane's
gearing domain.

===== ============================================================= =====
Bits  Field                                                         Reset
===== ============================================================= =====
6:0   delay tap, the chosen tap while the lane is aligned           0
14:8  low edge of the eye, first passing tap                        0
22:16 high edge of the eye, last passing tap                        0
24    edges stale, set when the current lock did not search them    1
25    lane aligned                                                  0
===== ============================================================= =====

Each gearing domain sends the reports of its lanes to the system domain as
one quasi-static copy, so a read never mixes the fields of two searches. A
report read during a search can lag the lane by a few tap steps, and a
report keeps its last value while the lane's gearing clock is stopped. The
reset values apply after a reset of the lane's gearing domain. A system reset
leaves the report unchanged.

The flash operations of ``FLASH_COMMAND`` are 1 read ID, 2 read status, 3
read page, 4 page program, 5 sector erase, 6 block erase and 7 CRC-32
("Sector Trigger Specification", section 16). A read returns the last code
written. ``PAGE_BUFFER`` word ``k`` holds page bytes ``4k`` to ``4k + 3``,
byte ``4k`` in bits 31:24. The bits of ``FLASH_STATUS`` are listed below.
After a system reset it reads 0x00000001 until the unit has read the flash
status.

===== ================================================================ =====
Bits  Field                                                            Reset
===== ================================================================ =====
0     busy, an operation or a read of the unit itself is running       1
1     done, the last operation ended normally                          0
2     refused, the last operation was refused                          0
3     timed out, a status wait of the last operation timed out         0
4     flash busy, WIP of the last status read                          0
15:8  flash status register of the last status read                    0
19:16 code of the last operation started                               0
===== ================================================================ =====

The bits of ``BOOT_STATUS`` are listed below. Bits 2 to 5 are set at most
once after configuration, in the golden image only, and no system reset
clears them.

=== ================================================================= ==========
Bit Meaning                                                           Reset
=== ================================================================= ==========
0   network identity loaded from the flash (0: defaults)              0
1   identity load ended                                               0
2   confirmation record valid                                         kept
3   image CRC-32 matched the record                                   kept
4   golden image held by a request or a reset before the decision     kept
5   boot decision taken                                               kept
6   reboot pending, until the PROGRAMN pulse ends                     0
7   the last reboot or trial boot request was refused                 0
=== ================================================================= ==========

2.4 Defaults of the geometry registers
--------------------------------------

The defaults of ``ROAD_Y`` and ``Z0`` are listed below in length LSB.

========== ======== ========== ========
Register   Default  Register   Default
========== ======== ========== ========
ROAD_Y0    −28471   ROAD_Y4    16000
ROAD_Y1    −24314   ROAD_Y5    20157
ROAD_Y2    −20157   ROAD_Y6    24314
ROAD_Y3    −16000   ROAD_Y7    28471
Z0_0       160000   Z0_2       320000
Z0_1       240000
========== ======== ========== ========

2.5 Counters
------------

The counters are listed below. They are 32 bits wide, read only, wrap at
2^32, and are cleared by a system reset and by ``COUNTER_CLEAR``.

=============== ======================== ========================================================
Address         Name                     Counts
=============== ======================== ========================================================
0x0100          SEEDS_RECEIVED           seed frames with 16 data characters and a good CRC
0x0101          SEEDS_MALFORMED          seed frames dropped for length, EOF or code violation
0x0102          SEEDS_COUNTER_INVALID    seeds stamped while the orbit count was invalid
0x0103          SEEDS_LOST_RESET         seeds lost to a reset of the bunch gearing or engine
                                         domain, see below
0x0104          CANDIDATES_SENT          candidate frames sent complete
0x0105          LAUNCHES_MISSED          candidates that reached the launch queue too late
0x0106          ACCEPTS_RECEIVED         accepts decoded
0x0107          ACCEPTS_QUEUE_FULL       accepts that found the accept queue full
0x0108          EVENTS_OVERWRITTEN       records sent with the overwritten flag
0x0109          ACCEPTS_LOST_RESET       accepts dropped or dequeued by a reset
0x010A          BUNCH_CLOCK_LOSSES       losses of the bunch PLL lock
0x010B          TIMING_VIOLATIONS        code violations on the timing lane
0x010C          SEED_VIOLATIONS          code violations on the seed lane
0x010D          BUNCH_LOCK_LATE          late locks of the bunch PLL after a switch back
0x010E          TIMING_INVALID           good data characters on the timing lane that are no
                                         command (copies of the command bits differ, bits 4:3
                                         not zero, or no command bit)
0x010F          SEEDS_CRC_ERRORS         seed frames of 16 data characters dropped for a bad CRC
0x0110 + n      LINK_LOSSES_n            losses of lock of hit link ``n`` after it was aligned
                                         (``STATUS`` bit 6 + ``n``)
0x0114 + n      LINK_VIOLATIONS_n        code violations on both lanes of hit link ``n``
0x0118 + n      HITS_DROPPED_n           hit words with a tube above 71, words arriving while the
                                         link is lost, and words lost to a bad character
0x011C + n      ROAD_OVERFLOWS_n         roads of station ``n`` with more than 48 matched hits
0x0120 + k      FIFO_WRITES_DROPPED_k    writes offered to a FIFO that was not ready, ``k``
                                         0 to 2 hit words, 3 seeds, 4 candidates for launch,
                                         5 event records, 6 received frames (once per frame)
0x0128          RX_FRAMES                frames with a good FCS and a length in range, any
                                         destination
0x0129          RX_FCS_ERRORS            frames dropped for a bad FCS
0x012A          RX_LENGTH_ERRORS         runt, oversize or odd-nibble frames dropped
0x012B          RX_FOREIGN               frames dropped for their destination MAC
0x012C          RX_UNSUPPORTED           good frames the board does not answer (other EtherType,
                                         bad IPv4 header, other protocol or port, other ICMP
                                         type, large ping, ARP for another IP)
0x012D          REQUESTS_DROPPED         register datagrams shorter than 16 bytes or with
                                         another version
0x012E          TX_FRAMES                frames sent
0x012F          RECORDS_SENT             readout records sent (events and status)
0x0130          REFERENCE_LOCK_LOSSES    losses of the local reference PLL lock
0x0131          FLASH_REFUSALS           flash erases, programs and operations refused
0x0132          REBOOTS_REFUSED          reboots and trial boots refused while the flash was busy
0x0148 + k      LANE_LOCKS_k             locks of receive lane ``k`` (section 2.3), on the
                                         stored tap or after a full search
=============== ======================== ========================================================

Every counter is kept in the system domain. A unit in another domain reports
each event as a one-cycle pulse of its own clock, at most one per input and
cycle. Each input has its own event-count crossing. A 4-bit Gray count in the
source domain, on flops that no reset clears, is synchronized by two flops
into the system domain, and the difference to the last synchronized value is
added to the counter. A reset of either domain therefore neither loses nor
repeats an event that the source has counted. The counter words are kept in a
RAM that a scan updates once every 64 system cycles, so a counter lags its
events by up to 1 µs, and a read returns a value that the counter held in the
1 µs before the access.

The source of every counter is listed below, where an input ``x[i]`` is bit
``i`` of the event vector of that domain at the register unit. A counter with
two or three inputs adds all of them.

======================== ======================== =====================================================
Counter                  Source domain            Event inputs
======================== ======================== =====================================================
SEEDS_RECEIVED           bunch gearing            ``bunch_events[0]``
SEEDS_MALFORMED          bunch gearing            ``bunch_events[1]``
SEEDS_COUNTER_INVALID    bunch gearing            ``bunch_events[2]``
SEEDS_LOST_RESET         bunch gearing, engine    ``bunch_events[3]``, ``engine_events[0]`` (seed gate,
                                                  stale candidates and seed loss unit)
CANDIDATES_SENT          bunch gearing            ``bunch_events[4]``
LAUNCHES_MISSED          bunch gearing            ``bunch_events[5]``
ACCEPTS_RECEIVED         bunch gearing            ``bunch_events[6]``
ACCEPTS_QUEUE_FULL       engine                   ``engine_events[1]``
EVENTS_OVERWRITTEN       engine                   ``engine_events[2]``
ACCEPTS_LOST_RESET       engine                   ``engine_events[3]``
BUNCH_CLOCK_LOSSES       system                   falling edge of the synchronized PLL lock
TIMING_VIOLATIONS        bunch gearing            ``bunch_events[7]``
SEED_VIOLATIONS          bunch gearing            ``bunch_events[8]``
BUNCH_LOCK_LATE          system                   rising edge of the late-lock status of the hold-over
                                                  supervisor
LINK_LOSSES_n            system                   rising edge of the synchronized lost status of link
                                                  ``n``, which the engine domain sets only after the
                                                  link was aligned
LINK_VIOLATIONS_n        hit gearing ``n``        ``link_events[n][0]`` (lane 0), ``link_events[n][1]``
                                                  (lane 1)
HITS_DROPPED_n           hit gearing ``n``,       ``link_events[n][2]`` and ``link_events[n][3]``
                         engine                   (broken or dropped word, lanes 0 and 1),
                                                  ``engine_events[6 + n]`` (tube above 71 or
                                                  link lost)
ROAD_OVERFLOWS_n         engine                   ``engine_events[9 + n]``
FIFO_WRITES_DROPPED_n    hit gearing ``n``        ``link_events[n][4]``, for ``n`` 0 to 2
FIFO_WRITES_DROPPED_3    bunch gearing            ``bunch_events[9]``
FIFO_WRITES_DROPPED_4    engine                   ``engine_events[4]``
FIFO_WRITES_DROPPED_5    engine                   ``engine_events[5]``
FIFO_WRITES_DROPPED_6    RGMII receive            ``rgmii_events[4]``
RX_FRAMES                RGMII receive            ``rgmii_events[0]``
RX_FCS_ERRORS            RGMII receive            ``rgmii_events[1]``
RX_LENGTH_ERRORS         RGMII receive            ``rgmii_events[2]``
RX_FOREIGN               RGMII receive            ``rgmii_events[3]``
RX_UNSUPPORTED           system                   ``system_events[0]``
REQUESTS_DROPPED         system                   ``system_events[1]``
TX_FRAMES                system                   ``system_events[2]``
RECORDS_SENT             system                   ``system_events[3]``
REFERENCE_LOCK_LOSSES    system                   falling edge of the synchronized local reference PLL
                                                  lock
FLASH_REFUSALS           system                   ``flash_events[0]``
REBOOTS_REFUSED          system                   ``flash_events[1]``
LANE_LOCKS_k             hit gearing ``n``, bunch ``link_lock_events[n][m]`` for ``k = 2n + m``,
                         gearing                  ``bunch_lock_events[0]`` (seed lane, 6) and
                                                  ``bunch_lock_events[1]`` (timing lane, 7)
======================== ======================== =====================================================

``SEEDS_RECEIVED`` counts every well-formed frame, also one that is later
refused by the seed FIFO or discarded by the seed gate. ``SEEDS_LOST_RESET``
counts the seeds that the seed gate discards after an engine reset, the
candidates dropped as stale after a bunch gearing reset, the seeds that the
bunch gearing domain holds at its own reset (a frame being received, a seed
in the seed FIFO, a candidate in the launch queue or a candidate frame on the
wire, "Sector Trigger Specification", section 4.7), and the seeds held in the
seed FIFO, the engines or the launch FIFO when an engine reset starts, a
candidate frame that the reset cuts included (section 10.4). A cut frame is
not counted in ``CANDIDATES_SENT``, which counts a frame once its EOF has
left the pins. A
seed whose frame ends while the engine domain is in reset is refused by the
seed FIFO and counted in ``FIFO_WRITES_DROPPED_3`` instead. Accepts refused
by the accept FIFO of the readout are counted in ``ACCEPTS_LOST_RESET``.

``LANE_LOCKS_k`` is kept in counter word 0x38 + k of the RAM, so the scan
stays at 64 words and addresses 0x0133 to 0x013F are unmapped. A lane counts
one lock each time it enters the aligned state, after a full search or on
its stored tap.

``HITS_DROPPED_n`` counts each word that a bad character costs a hit lane,
which is the word holding it and every word sent directly behind that word
without a comma ("Sector Trigger Specification", section 11.1). A bad
comma followed directly by another comma costs no word.

A write to ``COUNTER_CLEAR`` clears every counter. An event that reaches the
system domain within four system cycles of the write may or may not be
counted, and every later event is counted.

2.6 Table windows
-----------------

The tables are read and written through the address windows listed below.
Station ``n`` (0 to 2) has its own window at ``0x1000 · (n + 1)``. Table
indices are those of the datapath (``e = 128·L + i`` for a layer ``L`` and a
tube ``i``, ``t`` for a drift time, ``m`` for a slope magnitude).

============================== ==================== ==========================================
Address                        Table                Word contents
============================== ==================== ==========================================
0x1000·(n+1) + e               T0, station n        9:0 t0 of entry ``e``
0x1000·(n+1) + 0x400 + t       RT, station n        11:0 radius of drift time ``t``
0x1000·(n+1) + 0x800 + 2e      POS, station n       18:0 tube ``x``
0x1000·(n+1) + 0x800 + 2e + 1  POS, station n       16:0 tube ``y``, signed
0x4000 + 4m + 0                seed geometry        17:0 ``COS``
0x4000 + 4m + 1                seed geometry        17:0 ``SIN``, signed
0x4000 + 4m + 2                seed geometry        17:0 ``SEC``
0x4000 + 4m + 3                seed geometry        19:0 ``ANG``, unsigned
0x5000 + index                 momentum             11:4 momentum code, 3:0 threshold flags
0x6000 + 0x400·n + e           OCCUPANCY, station n 15:0 hits of tube ``e`` in the held
                                                    interval, saturating at 65,535 (RO)
0x6C00 + n                     OCCUPANCY_STATUS_n   23:0 number of the held interval, 24 held
                                                    interval incomplete, 25 held bank empty
                                                    (RO)
0x6E00 + 0x80·n + 16·L + j     MASK, station n      7:0 bit ``b`` masks tube ``8j + b`` of
                                                    layer ``L``
============================== ==================== ==========================================

A POS entry is written by writing its ``x`` word and then its ``y`` word, and a
seed geometry entry by writing its four words in order. The earlier words are
held in a staging register and the entry changes in one RAM write when its
last word is written. A read returns the entry as it is in the table. One
staging register serves the POS tables of all three stations and another the
seed geometry table, and neither is tied to an entry index. The last word
writes whatever the stage holds, so the words of one entry must not be
interleaved with words of another entry of the same kind. An engine reset
clears both stages.

The mask is packed eight tubes to a word, because one word per tube of the
three stations does not fit the engine domain. Mask words ``j`` from 9 to 15
are stored and read back but have no effect. OCCUPANCY words of tubes above
71 read as 0. Writes to OCCUPANCY and OCCUPANCY_STATUS_n are ignored and
answered ``ok``, as are accesses to 0x6C03 to 0x6DFF and 0x6F80 to 0x6FFF,
which read as 0. Counting, intervals and the consistent read of an interval
are given in "Sector Trigger Specification", section 15.

The defaults are loaded at configuration from the committed initialization
files, and every mask is clear. Tables keep their contents through every
reset.

3. Ordering and contention
==========================

The outcome wherever two requests can meet on one register or resource is
listed below.

=================================================== ==================================================================
Case                                                Outcome
=================================================== ==================================================================
Table write while seeds use the table               The write takes a free cycle of the table port, which occurs at
                                                    least once every 8 engine cycles, so it never stalls the datapath.
                                                    It takes effect for every seed whose SOF comes after the response.
                                                    A seed in progress may see the old or the new entry, never a mix.
Mask write while seeds use the mask                 As for a table write, for every seed whose SOF comes after the
                                                    response. A seed in progress may see the old or the new word for
                                                    each of its hits, so only some of its hits may be masked.
Occupancy read across an interval end               Each word comes from the interval held when the read reaches the
                                                    engine. Equal status words before and after the counts, with bit
                                                    25 clear, show that all counts belong to one interval.
Engine reset while counting                         The cut interval is never held, and both banks read as empty until
                                                    the first interval ends ("Sector Trigger Specification", section
                                                    15.6).
Hit within 2 crossings of an interval end           Counted in one of the two intervals.
Register write while seeds are in progress          The new value reaches the other domains in one update within
                                                    1 µs of the response, all fields of the register at once. A seed
                                                    in progress may see the old or the new value.
Write of ``ORBIT``                                  Takes effect at the next BCR. The orbit count is invalid from the
                                                    write until then.
Access to a domain in reset or without a clock      ``timeout`` after 256 system cycles (2.05 µs). A write is not
                                                    applied.
Access in the first cycle after a reset ends        Served normally if the domain is ready when the request reaches
                                                    it, otherwise as in reset. Never partly applied.
Two requesters write one register                   Applied in the order the board receives them, the last one stays.
Counter read while it counts                        Returns a value the counter held shortly before the access
                                                    (section 2.5).
Counter clear while it counts                       Events within four system cycles of the write may or may not be
                                                    counted, every later event is counted.
System reset request with other requests queued     The reset's response is sent first, and the reset follows it as
                                                    given in "Register Access Protocol", section 8. Requests behind
                                                    it in the pipeline and datagrams arriving until the reset get no
                                                    response.
Domain reset request with other requests queued     The response is stored and sent in order, and later requests are
                                                    served at once. A table access during the 64-cycle pulse waits
                                                    for the release or ends with ``timeout``.
Copy of a request arriving while it is in flight    The copy waits in lookup until the original has been sent, then
                                                    gets the stored response without execution.
Hit in two roads                                    Used by both roads.
Two seeds whose windows overlap                     A hit in both windows is matched against both roads. At the
                                                    defaults the windows of two seeds at the minimum spacing do not
                                                    overlap, and the second opens 8 crossings after the first closes.
Seeds closer than 200 crossings                     Forbidden by the coarse trigger's rule. Seeds and candidates can
                                                    then be lost, counted or not, until the next engine reset.
Overlapping accept windows                          Each event gets all hits of its window, so a hit can go out in
                                                    several events.
Accept with the queue full                          A record with no hits and the queue full flag is sent, one for
                                                    each run of consecutive accepts that found the queue full.
Accept during an engine reset                       Dropped and counted in ``ACCEPTS_LOST_RESET``.
BCR and seed SOF in one crossing                    The seed is stamped with orbit crossing 0 and is valid if the
                                                    count was invalid only because no BCR had come yet.
BCR and accept in one character                     The accept is at orbit crossing 0.
Event-counter reset and accept in one character     The counter is cleared first and the accept gets event number 0.
=================================================== ==================================================================
