===========
Build Flow
===========

The image is built with open tools only: Yosys with its built-in SystemVerilog
frontend (``read_slang``), nextpnr-ecp5 and ecppack from Project Trellis.
Verilator lints the RTL, and Python with NumPy runs the reference model and the
flow scripts. GNU make drives every stage and writes only below ``$(BUILD)``
(default ``build``), which is never committed.

1. Tools
========

The flow was run with the versions listed below.

=============== ============ =======================================
Tool            Version      Use
=============== ============ =======================================
Yosys           0.69         synthesis, ``read_slang`` frontend
nextpnr-ecp5    0.11.1       packing, placement, routing, timing
ecppack         Trellis 1.4  bitstream
Verilator       5.046        lint
Icarus Verilog  13           four-state simulation
Python          3.11         model, tests, flow scripts
NumPy, pytest   2.4.6, 9.2.0 model and its tests
=============== ============ =======================================

2. Stages
=========

The make targets are listed below. ``make ci`` runs the targets marked CI and
fails if any of them fails.

===================== ================================================================== ====
Target                Work                                                               CI
===================== ================================================================== ====
``lint``              Verilator ``--lint-only -Wall`` of ``rtl/`` with top ``smt_top``   yes
``tables-check``      default tables equal their generator output                        yes
``test-model``        pytest over ``tests/``                                             yes
``pinplan-check``     pin plan rules and committed constraints (see the pin plan)        yes
``pin-probe``         place and route of the clock structure on the constraints          yes
``iocell-probe``      I/O register packing of three probe designs (see the pin plan)     no
``flash-image-probe`` flash file from the pin probe, patched, packed and decoded back    yes
``flash-image``       flash file of both images from the committed seed                  no
``unit``              unit testbenches of the bank, lane, engines (``tb/unit.mk``)       yes
``unit-broken``       planted faults of the bank, the receive lane, clocks and decoder   yes
``tables-unit``       unit testbench of the table port (``tb/tables.mk``)                yes
``tables-broken``     planted faults of the table port, each caught by ``tables-unit``   yes
``readout-unit``      unit testbench of the readout (``tb/readout.mk``)                  yes
``readout-broken``    planted faults of the readout, each caught by ``readout-unit``     yes
``net-unit``          unit testbench of the network unit (``tb/net.mk``)                 yes
``net-broken``        planted faults of the network unit, each caught by ``net-unit``    yes
``regs-unit``         unit testbench of register access and the control registers        yes
                      (``tb/regs.mk``)
``regs-broken``       planted faults of register access, each caught by ``regs-unit``    yes
``sim``               top-level testbench (``tb/top.mk``)                                yes
``xcheck``            Icarus four-state run of the basic case (``tb/top.mk``)            yes
``coverage``          line coverage of ``rtl/`` over the top-level and flash cases,      yes
                      90% floor
``synth``             Yosys synthesis of ``smt_top`` to a JSON netlist                   yes
``pack``              port check and nextpnr-ecp5 ``--pack-only``                        yes
``crossing-scan``     every clock crossing of the netlist matches the crossing table     yes
``pll-check``         PFD and VCO of every PLL of the netlist over its reference range   yes
``mutate``            planted faults (section 6)                                         yes
``sim-regproto``      register protocol scripts through the RGMII pins of the top level  yes
``flash-model-unit``  unit testbench of the flash and configuration models               yes
``update-cases``      flash and boot cases of ``tests/cases/flash`` (``tb/update.mk``)   yes
``update-traffic``    page operations under full traffic, frames as the model            yes
``update-host``       ``host/smt_update.py`` against the testbench board, and with a     yes
                      corrupted page
``ci-stages``         every stage of ``make ci`` alone, in order, with its time          no
``netlist-sim``       top-level smoke test on the synthesized netlist                    no
``ooc``               out-of-context timing of ``UNIT=<module>`` at ``OOC_FREQ`` MHz     no
``net-ooc``           out-of-context timing of the network unit                          no
``readout-ooc``       out-of-context timing of the readout                               no
``lane-ooc``          out-of-context timing of the receive lane with fabric stand-ins    no
``full``              four placement seeds, summary, image, bitstream, netlist checks    no
``paths``             worst paths of ``PATHS_DOMAIN`` on every routed seed, by unit      no
                      (``flow/paths.py``)
``long-runs``         full-length Verilator runs with the production eye search          no
                      (``tb/long.mk``)
``model``             protocol model checks (``flow/model.mk``)                          no
``model-broken``      planted faults of the protocol models                              no
===================== ================================================================== ====

``make ooc`` reads every RTL file, so it needs all of ``rtl/`` to elaborate.
``OOC_RTL`` can name a smaller list, with the package first. The receive lane
cannot be packed by ``make ooc``, because its DELAYF must sit on a pad, so
``make lane-ooc`` replaces the delay and the DDR register with fabric logic.

A target whose make fragment (``tb/top.mk``, ``tb/unit.mk`` or
``flow/model.mk``) is missing fails with a message naming the fragment. The
other targets are not affected. The fragments ``tb/tables.mk``,
``tb/readout.mk``, ``tb/net.mk`` and ``tb/regs.mk`` are included without such
a stub, so a missing one leaves ``make ci`` without a rule for its targets,
which also fails. ``tb/long.mk`` is included the same way and gives
``long-runs``, which is not part of ``make ci``.

3. Settings per stage
=====================

3.1 Lint
--------

Verilator reads ``lint/verilator.vlt``, the behavioural models of the device
primitives in ``tb/ecp5/`` and the RTL with the package first, and then lints
``flow/pin_probe.sv`` and ``flow/iocell_probe.sv`` the same way. The waivers are listed below.

============================== ==============================================================
Waiver                         Reason
============================== ==============================================================
``PINCONNECTEMPTY``            an empty named connection marks an output left unused on purpose
every warning in ``tb/ecp5/``  the primitive models only supply cell interfaces to the lint
                               run and are checked with the testbench
============================== ==============================================================

3.2 Synthesis
-------------

All RTL files go to one ``read_slang`` command with ``rtl/smt_pkg.sv`` first
and ``rtl`` and ``rtl/gen`` as include folders. The device primitives are
read from the Yosys ECP5 black-box library with ``-v``, so that their
parameters are known during elaboration. ``TRELLIS_IO`` is missing from that
library, so its model ``tb/ecp5/TRELLIS_IO.sv`` is read with ``-v`` as well,
and its ``blackbox`` attribute makes ``read_slang`` keep the cell and drop the
body. ``synth_ecp5`` runs with its
defaults, which map with ``abc9``. ``-nowidelut`` was tried on ``raster_bank``
out of context and reached 114.8 MHz against 122.1 MHz without it, so it is
not used. The cell statistics are saved as ``stat.txt`` next to the netlist.

3.3 Packing
-----------

``flow/portcheck.py`` checks that every bit of every port of the synthesized
top has a LOCATE and an IO_TYPE in ``constraints/smt_top.lpf``, because
nextpnr-ecp5 silently applies LVCMOS33 to a port without an IO_TYPE. It then
follows every port bit in the netlist to its first or last register, and
fails the bit unless that register is an I/O cell. The rules are listed below.

=========== =====================================================================
Direction   Register that passes
=========== =====================================================================
input       IDDRX1F, IDDRX2F, IDDR71B or IDDRX2DQA, or a ``TRELLIS_FF`` with
            ``syn_useioff``, as the only load of the pin, possibly behind a
            DELAYF or DELAYG
output      ODDRX1F, ODDRX2F, ODDR71B, OSHX2A, ODDRX2DQA or ODDRX2DQSB, or a
            ``TRELLIS_FF`` with ``syn_useioff``, whose output has no other
            load, possibly behind a DELAYF or DELAYG
pad         a ``TRELLIS_IO`` on the port, whose I pin follows the output rule,
            whose T pin is driven in the same way by a flop or by TSHX2DQA or
            TSHX2DQSA, and whose O pin follows the input rule
=========== =====================================================================

A ``$_TBUF_`` on a port always fails, because nextpnr-ecp5 inverts its enable
in a LUT and no register can then reach T. The clock inputs ``osc_125``,
``bunch_clk``, ``hit_clk`` and ``rgmii_rxc`` are exempt for the reasons given
in "Pin and Bank Plan", section 6, which the check prints with every pass. An
exempt port that is missing from the netlist fails the check. ``make
pin-probe`` runs the check with ``--pins-only``, because its probe design
drives the pins from fabric flops. nextpnr then packs with ``--85k --package
CABGA381 --speed 8 --pack-only``, and any error line in its log fails the
stage, which also catches an I/O register that nextpnr cannot pack.

3.4 Placement and routing
-------------------------

``make full`` runs nextpnr-ecp5 with the static placer (``PNR_PLACER``) on four
seeds in parallel (``PNR_JOBS``, default 4), each with one thread
(``PNR_THREADS``) and a limit of three hours (``PNR_TIMEOUT``), after which the
run is stopped and reported as failed. Up to run 25 the static placer was
used, with regions that kept the fabric cells of each hit link receiver next
to its bank and the bunch timing unit next to bank 3. At 84% of the logic
cells (run 26) its strict legalizer stalled on every seed, and the heap
placer found no legal site in those regions, so the regions were dropped.
Exclusive regions, which also kept every other fabric cell out of them,
failed to legalize with both placers (run 28). Without regions both placers
legalize. In run 29 (82% of the logic cells) the three seeds that finished
took 2,198 to 3,905 s of router1 with the static placer and 2,737 to
4,032 s with the heap placer, and seed 1 of the heap placer stalled, so the
static placer is used again. In run 30 its four seeds took 3,359 to 5,254 s.
Before placement nextpnr runs ``flow/floorplan.py``, which fixes most block
RAMs and multipliers on sites of their own. Each station engine takes a block of columns (X0 to
X38, X39 to X80, X81 to X127) below the top band, with its peak unit at the
middle of the block and its bank pairs on the block RAM sites of rows Y46,
Y70 and Y82 nearest to the middle, each pair's multiplier on the nearest
free site of rows Y34 and Y58. The network, register access and registers
take row Y22 below the RGMII and MDIO pins. Then the block RAMs of each
station's calibration and occupancy units and of its readout store take
the free sites of rows Y22 and Y46 nearest to the top of the station's
block, and the flash page buffer and the identity ROM take the free sites
nearest to X40/Y22, beside register access.
Left to the placer in run 31, the calibration and occupancy block RAMs of
one station lay 80 to 100 columns apart, and the calibration logic of
station 0 followed them from X10 to X88. The calibration multipliers are
fixed beside those block RAMs. The logic of these units, the rest of the
readout, the seed lookup and the combination are left to the placer. Run 9
showed why the rest is fixed: left free, the block RAMs and multiplier of
one bank pair lay up to 90 tiles apart, and the three calibration units,
the readout histories and the register copies met in one area where routing
diverged. Run 10 fixed the calibration units at the middle of the station
blocks and the readout, seed lookup and combination in the top band, and
their logic was drawn out over 60 columns. Bands that kept every cell of
each station engine in its own third of the device had left a cell of
station 2 without a legal site, so only block RAMs and multipliers are
fixed and the fabric cells follow them. The script stops placement with an
error if a group it places matches no cell, a bank pair lacks its two block
RAMs and multiplier, or a fixed cell finds no free site. It was seen to stop
on a copy of the netlist in which one block RAM of a bank pair of station 1
was renamed. The committed seed is the number in
``flow/seed.txt``, and the others are the first three of 1, 11, 23, 37 and
53 that differ from it, so seeds 1, 11, 23 and 37 run whichever of them is
committed. Neither ``--timing-allow-fail`` nor
``--lpf-allow-unconstrained`` is used. Every run writes the SDF of its routed
design (``--sdf``) for the crossing check of section 5, and the detailed net
timing into ``report.json`` (``--detailed-timing-report``). The router is router1
(``PNR_ROUTER``). router2 was used up to run 10: it routed runs 2 to 4, and
on runs 5, 6, 9 and 10 it reached its fewest overused wires within about 25
iterations and then lost ground until the runs were stopped. router1 routed
the placement of the floorplan described above (seed 1, commit ``cbc26dc``)
in 1,828 s without timing weights, which is recorded with run 11. On run 1,
at 81% of the device, router1 still had 304,776 arcs to route after 1,218 s
(run record "Full-size run 1" in ``runs/``). The LPF constrains every input clock,
and nextpnr derives the constraints of the PLL outputs, edge clocks and
divided clocks from them. nextpnr ignores ``set_false_path``, so no clock
crossing is excluded from analysis, and every cross-clock figure that nextpnr
prints is copied into the summary.

3.5 Bitstream
-------------

ecppack packs the committed seed's result with ``--compress``, and only if
that run completed.

3.6 Flash file
--------------

Both images are made from one routed configuration. ``flow/identity_rom.py``
writes the placeholder contents of the identity ROM and the contents of each
image, ecpbram replaces the one with the other in the configuration, and
ecppack packs each image with ``--compress`` and the boot address of the
other. ecpmulti then writes the flash file with ``--flashsize 128``. The steps
and their results are listed below.

==== ================================================ ===============================================
Step Tool                                             Result
==== ================================================ ===============================================
1    ``identity_rom.py --image 0`` and ``--image 1``  IMAGE 0x53490100 and 0x53490101, BUILD from the
                                                      first 8 hex digits of the commit (0 outside git)
2    ecpbram                                          ``golden.config``, ``updatable.config``
3    ecppack ``--bootaddr 0x400000`` and ``0``        ``golden.bit``, ``updatable.bit``
4    ecpmulti ``--address 0x400000``                  ``flash.bin``
5    ``flash_check.py``                               offset, boot address and identity of each image
==== ================================================ ===============================================

ecpmulti decodes every image and serializes it again without compression,
with the boot address of its own chain (the golden image points to 0x400000,
the last image back to 0). Each image starts 256 bytes into its slot behind
a run of 0xFF, and nothing is written past the end of the updatable image,
so the last sector of the flash holds no jump data. An uncompressed image
takes 1,927,630 bytes of configuration frames and about 2,320 bytes per
initialized block RAM. With all 208 block RAMs of the device initialized an
image takes 2.41 MB, so each image has a slot of 4 MB. A 2 MB slot would hold
the golden image only with 73 or fewer initialized block RAMs. ecpmulti stops
with an error when the golden image runs into the next slot.

ecpbram reports no error when it finds no match, so the check decodes each
image back. It walks the commands of the image, unpacks it with ecpunpack,
reads the ``BOOTADDR`` word of the ``EFB1_PICB1`` tile and finds the identity
ROM among the block RAMs by the random fill above word 1. ``make
flash-image-probe`` runs the same steps on the pin probe, which holds the
identity ROM, in 19 to 24 s after the probe has been routed.

4. Stage keys
=============

Stages are keyed on content, not on file dates. The key is the first 16 hex
digits of a SHA-256 over the base name and SHA-256 of every input file and the
option string of the stage. The keys are listed below.

=============== =========================================================== ==========================
Stage           Key inputs                                                  Output folder
=============== =========================================================== ==========================
synthesis       RTL, ``rtl/gen`` tables and headers, ``TRELLIS_IO`` model,   ``synth/<key>/``
                synthesis options
packing         synthesis key, constraints, port checker, nextpnr options    ``pack/<key>/``
full runs       synthesis key, constraints, nextpnr options                  ``pnr/<key>/seed<n>/``
pin probe       probe design, identity ROM and its contents, constraints,    ``pin-probe/<key>/``
                summary script, nextpnr options
I/O cell probe  probe designs, MDIO master, ``TRELLIS_IO`` model, checker,   ``iocell-probe/<key>/``
                constraints, nextpnr options
out-of-context  RTL, tables, ``TRELLIS_IO`` model, unit name, options         ``ooc/<unit>-<key>/``
=============== =========================================================== ==========================

A stage writes into ``<key>.tmp`` and renames the folder when it has finished,
so an interrupted run never leaves a folder that looks complete. Touching a
file without changing it does not rerun anything.

5. Full-size runs
=================

``make full`` is run outside CI and from a clean checkout for a release. It
first runs the crossing scan of "Clock and Reset Plan", section 3.3, and
stops if the netlist has an unlisted crossing. The netlist smoke test
(``netlist-sim``) then runs beside the four place-and-route runs, because it
takes its own synthesis and needs none of their results. The flow then writes
``pnr/<key>/summary.txt`` with, for every seed, each clock's target and
achieved frequency, the hold violation count, every cross-clock figure, the
utilization against the device, the placement of every PLL, ECLKSYNCB and
CLKDIVF, and the routed figure of every clock crossing. It also writes
``placement.png`` from the committed seed's placed netlist, packs the
bitstream and then runs the ``xcheck`` and ``coverage`` targets of
``tb/top.mk``.

The run fails unless the committed seed and at least one other seed meet every
clock with no hold violation. A clock whose target is none of 40, 80, 100, 125
or 200 MHz has fallen back to the tool default and counts as a failure.
nextpnr prints a hold line only when there are violations, so a count of zero
is accepted only from a log that reached the end of routing.

The summary gives the routed figure of every line of the crossing table
``flow/crossings.txt`` with its bound. The figure adds the routed nets from
the launching cell to the first flop, the cells on the way, the launching
cell's clock-to-out, the first flop's setup or recovery time and an assumed
allowance for clock arrival. A seed fails on a line over its bound and on a line without a
routed figure, which is a line that matches no first flop or no launching
cell, or one whose path has a net without a routed delay. The summary takes
the other net names of the first flops from the synthesized netlist
(``--netlist``). The worst path of every pair of clocks that nextpnr reports
is also checked. A seed fails on such a path that matches no listed crossing
of its pair (the summary names its start and end cells), on one over the
bound of its row, on one between two clocked domains over the shorter of
their periods, and when no crossing is reported at all. "Clock and Reset
Plan", section 3 gives the crossings, the terms of the figure and their
sources.

nextpnr reports only the worst path of each clock. ``make paths`` lists,
for every routed seed, the flop inputs of one domain (``PATHS_DOMAIN``,
system by default) whose figure reaches ``PATHS_LIMIT`` ns, grouped by the
units of their launching and capturing cells, with the number of logic cells
on the worst path of each group. The figure is that of the crossing check
without the clock arrival allowance, so the worst one compares with the
delay that nextpnr reports. A distributed RAM read counts from its write
clock with the assumed 1.0 ns, which nextpnr does not time that way. A net
without a routed delay stops the listing.

The placement image colours each cell by its unit (the three stations, the
link receivers, the readout, the network unit, the registers and the
combination), so the spread of a unit can be seen. The image of the
committed seed of full-size run 25 is
``runs/2026-12-22-full-25-placement.png``, drawn with row Y0 at the top.
It shows the three station blocks side by side in the lower two thirds,
the network, registers and readout in the band above them, where row Y22
and the RGMII pins lie, and the link receivers near their banks on both
edges.

6. Planted faults
=================

``tests/mutations.tsv`` holds the planted faults, one row each: an identifier,
the file, the exact text of the line (leading blanks removed), the operator,
the mutated text and the make command that must fail. A drawn RTL row gets
the check ``sim``, which is then narrowed to a subset of the top-level cases
that reaches its line (``sim SIM_CASES=<case>``), so that the baseline and
the mutant runs stay within the CI time. ``flow/mutate.py draw``
adds rows with a fixed random seed, first drawing a line and then one of the
operators that apply to it. The operators are listed below.

================== ======================================================= ===================
Operator           Change                                                  Check
================== ======================================================= ===================
invert-condition   ``if (c)`` becomes ``if (!(c))``                        ``sim``
swap-comparison    first comparison in an ``if`` is swapped                ``sim``
off-by-one         first bare decimal constant is incremented              ``sim``
drop-reset-term    ``if (rst)`` becomes ``if (1'b0)``                      ``sim``
swap-plus-minus    first ``+`` or ``-`` of an assignment is swapped        ``sim``
change-io-type     LVDS to LVCMOS25, LVCMOS25 to LVCMOS33 and back         ``pinplan-check``
change-frequency   a FREQUENCY value is halved                             ``pinplan-check``
remove-locate      a LOCATE line is deleted                                ``pack``
================== ======================================================= ===================

The table is committed before it is run, and later draws only add rows. A
row is removed only when its mutant does not build or its line has been
deleted with its logic. A row whose line was renamed, moved or rewritten is
edited so that the same fault applies to the new text. A fault shown to be
equivalent stays in the table, and another one is drawn.

``make mutate`` copies the tree for each row to ``mutate/<id>/tree``, applies
the row and runs its check there with its own build folder, as one serial
make. Every check is also run on an unchanged copy and must pass there.
These baselines are given the two top-level testbench builds of the CI
build, which make then finds up to date, while every row builds all it needs
in its own copy. Baselines and rows share one queue and take the job slots
of ``make -j``, or run ``MUTATE_JOBS`` at a time (default 6) without it. A
row copy takes up to about 200 MB of build output.

Only the rows whose check reads the netlist (``MUTATE_NETLIST_CHECKS``, now
``pack``) wait for synthesis, in ``mutate-netlist``, and they share its stage
through its key. The other rows start at once in ``mutate-sources``, with no
synthesis stage linked, so a check that needs the netlist but is missing
from that list synthesizes in its own copy rather than in the shared stage.
The target fails if a baseline fails, a row's text is not found, a check
times out or a mutant is not caught, and ``flow/mutate.py report`` fails
unless every row of the table was caught in one of the two parts.

7. Continuous integration
=========================

``.ci/run`` is the CI entry point. It needs no standard input and works with
an empty or missing home folder. It installs the Debian packages it uses if
they are missing, checks that yosys, nextpnr-ecp5, ecppack, verilator,
iverilog and the Trellis database are present, installs
``requirements-ci.txt`` into a virtual environment below the build folder and
runs ``make ci`` with ``JOBS`` parallel jobs (default, every core). Every
top-level case and every coverage run is a make target of its own, so the
cases run side by side within those jobs. Before
the readout, network and register access were integrated, synthesis took
6 min 21 s and packing 24 s. Synthesis of the integrated design took
11 min 33 s (692.7 s in the Yosys log of the snapshot of 2026-12-21), and
its packing has not been timed in CI. The pin probe takes about 7 s. pytest
returns 5 when it collects no test, and ``test-model`` fails on it like on
any other non-zero status.
