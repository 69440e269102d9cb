==================
Pin and Bank Plan
==================

The board uses the LFE5U-85F in the CABGA381 package. All 15 LVDS pairs land on
the left and right edges, because the front-end cables arrive there, and every
bank that carries them is supplied at 2.5 V. The three hit links, the seed and
timing inputs and the candidate output are received and sent in the I/O cells
with gearing on an edge clock, so each link is placed in the bank of its own
edge clock. The ball and function data are taken from the Trellis database of
the device, and ``flow/pinplan.py`` checks every choice against it.

1. Banks
========

The banks, their supplies and their contents are listed below.

==== ====== ====== ============================================================ =================
Bank Edge   VCCIO  Contents                                                     Edge clocks
==== ====== ====== ============================================================ =================
7    left   2.5 V  hit link 0 and hit link 1, each a clock on a PCLK pin and    ECLK0, ECLK1
                   two data pairs
6    left   2.5 V  spare pairs                                                  none
2    right  2.5 V  spare pairs                                                  none
3    right  2.5 V  bunch clock on the LRC_GPLL0 input, timing pair, seed data   ECLK0, ECLK1
                   and clock, candidate data and clock, hit link 2
0    top    2.5 V  125 MHz oscillator on the ULC_GPLL1 input, RGMII, MDC, MDIO, none
                   PHY reset
1    top    3.3 V  status LEDs, PROGRAMN drive on D13                           none
8    bottom 3.3 V  configuration, configuration flash as user I/O after           none
                   configuration (CSN, MOSI, MISO, D2, D3, CCLK by USRMCLK)
==== ====== ====== ============================================================ =================

Bank 3 carries 9 of its 16 bonded pairs and bank 7 carries 6 of 16. The spare
pairs of banks 2 and 6 stay at 2.5 V, so a later change can move a link there
without a supply change on the board.

2. Ball assignment
==================

.. include:: generated/ports.rst

The table and ``constraints/smt_top.lpf`` are generated together by
``flow/pinplan.py`` and must not be edited by hand.

2.1 Electrical settings
-----------------------

The constraints set the I/O standard of every port, the on-chip termination
of the LVDS inputs, and the drive strength and slew rate of every LVCMOS
output. They set no pull mode, so that keeps the value that nextpnr-ecp5 0.11
and ecppack leave in the bitstream. The settings of each group of pins are
listed below. The pull and hysteresis columns are those of the configuration
of full-size run 14 (commit ``7cda871``, seed 1), decoded with the Trellis
database.

============== =============================== ======== ============ =================== ============= ================
Group          Pins                            Standard On-chip      Board termination   Drive, slew   Pull, hysteresis
                                                        termination
============== =============================== ======== ============ =================== ============= ================
LVDS inputs    ``bunch_clk``, ``timing_data``, LVDS     100 Ω        none                none          none, none
               ``seed_clk``, ``seed_data``,             differential
               ``hit_clk``, ``hit_data``
LVDS outputs   ``cand_clk``, ``cand_data``     LVDS     none         100 Ω differential  fixed         none, none
                                                                     at the far end
LVCMOS inputs  ``osc_125``, ``rgmii_rxc``,     LVCMOS25 none         series, at the      none          down, on
               ``rgmii_rxd``, ``rgmii_rx_ctl``                       oscillator or PHY
RGMII transmit ``rgmii_txc``, ``rgmii_txd``,   LVCMOS25 none         series, at the FPGA 8 mA, fast    none, none
               ``rgmii_tx_ctl``
Management     ``mdc``, ``phy_reset_n``        LVCMOS25 none         series, at the FPGA 4 mA, slow    none, none
MDIO           ``mdio``                        LVCMOS25 none         pull-up of the      4 mA, slow    down, on
                                                                     MDIO bus
LEDs           ``led``                         LVCMOS33 none         LED series resistor 4 mA, slow    none, none
Flash select   ``flash_cs_n``, ``flash_mosi``  LVCMOS33 none         series, at the FPGA 8 mA, fast    none, none
Flash input    ``flash_miso``                  LVCMOS33 none         none                none          down, on
Flash control  ``flash_wp_n``,                 LVCMOS33 none         pull-up (assumed)   4 mA, slow    none, none
               ``flash_hold_n``
PROGRAMN       ``program_n``                   LVCMOS33 none         pull-up at PROGRAMN 4 mA, slow    none, none
============== =============================== ======== ============ =================== ============= ================

The ECP5 offers a 100 Ω differential termination on the input pairs of the
left and right banks, with the values ``OFF`` and ``100`` in the Trellis
database (enumeration ``DIFFRESISTOR`` of the left and right I/O tiles). The
design enables it on all 13 LVDS inputs (``DIFFRESISTOR=100`` in the
constraints), and the run 14 configuration carries it on each of them, so the
board needs no resistor at those pairs. A footprint for an external 100 Ω
resistor at the balls, left unfitted, keeps the option of switching the
on-chip resistor off. The candidate pairs are driven by the true LVDS
drivers of their A/B pairs and are terminated only at the receiver.

The RGMII transmit pins toggle at up to 125 MHz on both edges, so each bit
lasts 4 ns and its edges must be short against the 1.2 ns setup and hold
that the PHY sees ("Sector Trigger Specification", section 13.3). They take
the fast slew rate and 8 mA, which drives a short point-to-point trace with
a series resistor at the FPGA. All six take the same setting, so their buffer
delays track and the assumed output skew of the transmit budget does not
grow. A slow slew rate on TXC alone would delay the clock against the data
and take from the 200 ps margin. MDC runs at 1.95 MHz, and ``phy_reset_n``,
``mdio`` and the LEDs change rarely, so they take the slow slew rate and the
weakest drive (4 mA) to keep their edges from coupling into the RGMII lines
and the LVDS pairs beside them. The series resistor of each LED must hold its
current within the 4 mA drive.

The pull of an LVCMOS input reads as a weak pull-down, because the entry is
not written and the field reads so when cleared. The pull-up of the MDIO bus
must therefore hold ``mdio`` high against that pull-down while no side
drives it. The value of each series resistor follows from the board's own
line impedance and is not fixed by the design.

``phy_reset_n`` is driven only after configuration. A pull-down on the board
keeps the PHY in reset until then.

The flash pins of bank 8 are the balls the device configures from, so the
flash keeps one connection for configuration and for access from the fabric.
The chip select and MOSI carry the SPI clock rate of 31.25 MHz and take 8 mA
and the fast slew rate. WP# and HOLD# are driven high by the fabric after
configuration, through an output register with a constant 1. During
configuration the device does not drive D2 and D3, so pull-ups on the board
must hold WP# and HOLD# inactive then. These pull-ups are an assumed board
item. ``program_n`` is driven high from configuration on and low only for a
reboot, and it is wired to the PROGRAMN ball, which keeps its own pull-up.

2.2 Board routing
-----------------

Every LVDS pair is routed as a 100 Ω differential pair. The skews that the
board must hold between the pairs and traces of one interface are listed
below, where the data of an RGMII direction are its four data lines and its
control line.

================================ ===================== ========================================
Pins                             Limit                 Source
================================ ===================== ========================================
``cand_clk`` to ``cand_data``    50 ps                 assumed, "Sector Trigger Specification",
                                                       section 13.2
``seed_data`` to ``timing_data`` half a bit (1,250 ps) assumed, "Board Interface", section 1.2,
                                                       with cable and transmitter
``rgmii_txc`` to its data        200 ps                assumed, "Sector Trigger Specification",
                                                       section 13
``rgmii_rxc`` to its data        200 ps                assumed, as above
``hit_clk[n]`` to its data       none                  removed by the tap search
================================ ===================== ========================================

3. Edge clocks and dividers
===========================

Each side of the device has two gearing dividers (CLKDIVF), and each bank on
that side has two edge clocks. The divider of index ``n`` on a side divides
edge clock ``n`` of either bank on that side. The allocation is listed below,
as placed by nextpnr-ecp5 for ``flow/pin_probe.sv`` on the committed
constraints.

=========== ======================= ==== ========================= ================
Domain      Source                  Bank Edge clock                Divider
=========== ======================= ==== ========================= ================
hit link 0  ``hit_clk[0]``, F2      7    X0/Y46/ECLKSYNC0_BK7      X0/Y46/CLKDIV0
hit link 1  ``hit_clk[1]``, G3      7    X0/Y46/ECLKSYNC1_BK7      X0/Y46/CLKDIV1
bunch       LRC PLL (X124/Y94)      3    X126/Y47/ECLKSYNC0_BK3    X126/Y46/CLKDIV0
hit link 2  ``hit_clk[2]``, L19     3    X126/Y47/ECLKSYNC1_BK3    X126/Y46/CLKDIV1
=========== ======================= ==== ========================= ================

All four dividers are used. The seed receiver, the timing receiver and the
candidate transmitter share the bunch edge clock and its divider, and the seed
forwarded clock is sampled as data for presence only.

The two edge clocks of the right side are placed in one bank on purpose.
nextpnr-ecp5 gives the edge clocks of a bank the indices 0 and 1 in order of
use and then takes the divider of the same index. With hit link 2 in bank 2
and the bunch group in bank 3, both edge clocks became ECLK0 of their bank and
both asked for the right divider 0, and packing stopped with
``failed to route bank 3 ECLK0 to X126/Y46/CLKDIV0.CLKI``. With both in bank 3
they get different indices. Which of the two gets index 0 depends on the order
of the netlist, and either order is valid. Packing a working copy of the full
design gave the same allocation as the table above. ``flow/pinplan.py`` rejects a plan
in which the edge clock domains of one side are split over two banks.

4. Clock and PLL inputs
=======================

The dedicated clock inputs used are listed below.

============= ===== ============== =====================================================
Port          Ball  Function       Reason
============= ===== ============== =====================================================
``bunch_clk`` U16   LRC_GPLL0T_IN  direct input of the lower right PLL, next to bank 3
``osc_125``   A6    ULC_GPLL1T_IN  direct input of the upper left PLL
``hit_clk``   F2,   PCLKT7_0,      primary clock pins of their bank, which reach the
              G3,   PCLKT7_1,      bank edge clocks without general routing
              L19   PCLKT3_0
``rgmii_rxc`` B11   PCLKT0_0       primary clock pin of bank 0
============= ===== ============== =====================================================

The complement of every differential clock pin (T17, E2, F3, M19) is bonded in
CABGA381 and is taken by the pair. The PLL of the bunch clock is placed at the
LRC site, so its output reaches the bank 3 edge clock through the dedicated
PLL to edge clock path.

5. LVDS outputs
===============

True LVDS output drivers exist only on the A/B pairs of the left and right
banks. The candidate data and clock are therefore placed on the A pins N19 and
P20 of bank 3. nextpnr-ecp5 accepts an LVDS output on a C pin without a
warning, and it rejects a differential pin on a B or D site only when it writes
the configuration, after routing. Both rules are checked by
``flow/pinplan.py`` instead, before any tool runs.

6. I/O registers
================

Every data port is registered in the IOLOGIC of its pin, and the clock inputs
listed further below are exempt. The register of each port is listed below.

======================================== ================================== ==========================
Port                                     Register in the I/O cell           Clock
======================================== ================================== ==========================
``timing_data``, ``seed_data``           DELAYF, then IDDRX2F               bunch edge clock
``seed_clk``                             IDDRX2F, sampled as data           bunch edge clock
``hit_data[0]`` to ``hit_data[5]``       DELAYF, then IDDRX2F               hit edge clock of the link
``cand_data``, ``cand_clk``              ODDRX2F                            bunch edge clock
``rgmii_rxd``, ``rgmii_rx_ctl``          IDDRX1F                            RGMII receive clock
``rgmii_txd``, ``rgmii_tx_ctl``          ODDRX1F                            system clock
``rgmii_txc``                            ODDRX1F                            system clock at 90°
``mdc``, ``phy_reset_n``, ``led``        ODDRX1F                            system clock
``mdio``                                 output, tristate and input flops   system clock
``flash_cs_n``, ``flash_mosi``           output flop                        system clock
``flash_miso``                           input flop                         system clock
``flash_wp_n``, ``flash_hold_n``         output flop, constant 1            system clock
``program_n``                            output flop                        system clock
======================================== ================================== ==========================

The MDIO pad is a ``TRELLIS_IO`` instance, and its three flops carry the
``syn_useioff`` attribute. nextpnr-ecp5 0.11 packs such a flop only if it
drives the I or T pin of the pad directly, or is the only load of its O pin.
A tristate written as an expression reaches nextpnr as a ``$_TBUF_`` cell,
whose enable it inverts in a LUT, so the release flop would be refused. The
IOLOGIC has one clock, one clock enable and one set/reset line for its
registers, so the three flops load every cycle and share the asynchronous
system reset. The output and release flops are set by it, which leaves the
pad released, and the input flop is cleared.

The exempt clock inputs are listed below.

============= ===================================================================
Port          Reason
============= ===================================================================
``osc_125``   reference of the system PLL on its dedicated input
``bunch_clk`` reference of the bunch PLL through the holdover select in the fabric
``hit_clk``   forwarded link clocks into ECLKSYNCB on PCLK pins
``rgmii_rxc`` RGMII receive clock on a primary clock pin
============= ===================================================================

The configuration clock pin (CCLK) is reached only through USRMCLK, which has
no I/O register. It has no port and no line in the constraints, so it is the
one flash pin without an I/O register. Synthesis turns a flop with a constant
input into a constant, so the constant 1 of WP# and HOLD# must come from a
cell such as ODDRX1F with both inputs high to stay in the I/O cell.

The presence sample of ``bunch_clk`` in the bunch clock supervisor stays in
the fabric. The pin also feeds the holdover select, and nextpnr-ecp5 refuses
an input register on a pin with a second load. The sample is the first stage
of a synchronizer into the system domain, so a fabric flop serves it.

``make iocell-probe`` places three small designs from ``flow/iocell_probe.sv``
on the committed constraints and checks what nextpnr-ecp5 packs. The expected
results are listed below, and any other result fails the target.

====================== ================================================= =========================
Design                 Content                                           Expected result
====================== ================================================= =========================
``iocell_probe``       ``mdio_master`` on the ``mdc`` and ``mdio`` pins  mode IREG_OREG with TSREG
``iocell_probe_tbuf``  MDIO flops with ``syn_useioff`` behind a tristate release flop refused
                       expression
``iocell_probe_bunch`` ``bunch_clk`` to a PLL through a select, and a    sample flop refused
                       sample flop with ``syn_useioff``
====================== ================================================= =========================

On commit ``e1ad6f7`` all three results were as expected, and the MDIO
registers were placed in X13/Y0/SIOLOGICB, the IOLOGIC of ball D8.

7. Checks
=========

The checks made by ``flow/pinplan.py --check`` are listed below. Any failure
stops the flow.

===================================================================== =============================
Rule                                                                  Source of truth
===================================================================== =============================
every ball is bonded and lies in the planned bank                      Trellis ``iodb.json``
every ``flash_`` port is on a ball of bank 8                           Trellis ``iodb.json``
clock and PLL pins have the required function                          Trellis ``iodb.json``
an LVDS pin is the true side (A or C) of a bonded pair                 Trellis ``iodb.json``
an LVDS output is on an A/B pair of a left or right bank               device family data sheet
no ball or complement is used twice                                    plan
every I/O standard matches the VCCIO of its bank                       plan
each link lies in one bank                                             plan, nextpnr-ecp5 packer
each side has at most two edge clock domains, both in one bank         plan, nextpnr-ecp5 packer
every port has LOCATE, IO_TYPE and the planned FREQUENCY               committed constraints
every LVCMOS output has the planned DRIVE and SLEWRATE, no other port  plan
has either
the committed constraints and port table equal the generated ones      committed files
===================================================================== =============================

``make pack`` checks in addition that every bit of every top-level port in the
synthesized netlist has a LOCATE and an IO_TYPE and is registered as in
section 6, and ``make pin-probe`` places and routes the clock structure above
on the committed constraints.
