Kutchel-TC floorplan
====================

Kutchel-TC is one flat block with ten RM_IHPSG13_2P_512x32_c2_bm_bist SRAMs
standing in two columns against the west and east core edges. The taps, the
transmit stages and most of the logic fill the core between and below them,
and the MAC pins run along the south edge in port order. This page gives the
outline, the SRAM places, the pins, the power grid, the clock structure and
the scan chains, with the sizes derived from the netlist. The layout scripts
in ``flow/`` compute every size below from the netlist each time they run, so
the figures change with it. The outline and grid figures given here are those of the first
placement of the synthesized netlist (295,961 cells, 42,287 registers),
recorded in ``runs/placement_1.rst``. The clock, scan chain and spare counts
are those of the base layout of run ``outline 4`` (``runs/outline_1.rst``),
which the picture shows.

.. image:: layout.png
   :width: 600

Outline
-------

The core is sized so that the cells and SRAMs fill 55% of it before the scan
swap, with a width 1.6 times its height:

::

   A_core = (A_cells + A_srams) / 0.55
   width  = sqrt(1.6 * A_core),  height = A_core / width

Width is rounded up to the 0.48 um site and height to the 3.78 um row. The
die adds a margin of 30.24 um on every side. The ring needs 25 um outside the
core (4 um offset, two 8 um lines, 5 um between them), and the kit's ring
wants the core at least 20 um inside the die. 30.24 um is the smallest
multiple of the row height, the site width and the Metal3 track pitch above
that, so rows and tracks stay on the cells' grid.

==================================  ======================================
Figure                              Value
==================================  ======================================
Cell area before scan               4,508,191 um2
SRAM area (10 x 685.49 x 219.77)    1,506,501 um2
Core                                4183.20 x 2615.76 um (aspect 1.599)
Die                                 4243.68 x 2676.24 um
Utilization at the floorplan        55.0%
Utilization after placement         63.0% (scan flops and repair buffers)
==================================  ======================================

The plan's first estimate of 3,200 by 2,000 um assumed 110,000 cells. The
netlist is 2.7 times that, so the core is 31% wider and taller. The scripts
grow the core further only if the SRAM columns would not fit, and say so.

Since the RTL freeze the die is held at the outline that the first placement
of the frozen RTL gave (*Kutchel-TC plan*, RTL freeze): 3,696.96 x 2,336.04
um, a core of 3,636.48 x 2,275.56 um (``die_width`` and ``die_height`` in
``flow/settings.tcl``), so that the pins and the die area stay as the switch
top has them whatever the netlist does. The formula above then only reports
what the cells would ask for. The floorplan stops if the held core is off the
site grid, if the SRAM columns need more room, or if the cells would start
above 58% in it. Release 1.4's netlist starts at 55.1% in the held core (its
own 55% core would be 3,643.68 x 2,279.34 um), and the floorplan check holds
the die to the outline.

SRAM columns
------------

Each column holds a pair, a pair and a single SRAM, from south to north. The
SRAMs of a pair face each other across a shared pin channel: the lower one is
mirrored (MX), so its pins are on its top edge, and the upper one stands
upright (R0) with its pins on its bottom edge. Pairs stand back to back, at
least one row (3.78 um) apart (7.0 um once rounded to rows), and the single SRAM is mirrored, with its own channel
above it. SRAM *P* serves port *P*: the port index is read from the SRAM's
hierarchical name.

A channel must carry the SRAM nets that leave it, and only Metal3 and Metal5
run along it:

::

   tracks per um = (1 - 0.5) / 0.42 um + (1 - 0.15) / 0.42 um = 3.21
   pair channel   = 2 * 119 / 3.21 + 2 * 10 um halo = 94.1 um
   single channel = 119 / 3.21 + 2 * 10 um halo = 57 um, raised to the 80 um floor

119 is the number of SRAM pins in use (the BIST and delay pins are tied
off). Row rounding makes the pair channels 97.8 um.

The south band must hold the taps and transmit stages with their scan flops
and logic (1,445,364 um2) at 70% density, so it is at least 1,445,364 /
(4183.2 * 0.7) = 495 um deep. The columns are centred in the height that
remains, which leaves a band of 861.84 um and 365.51 um free above the
columns.

====  ===========  ========  ==========  ===========
SRAM  Column       x (um)    y (um)      Orientation
====  ===========  ========  ==========  ===========
0     west         30.24     892.08      MX
1     west         30.24     1209.60     R0
2     west         30.24     1436.40     MX
3     west         30.24     1753.92     R0
4     west         30.24     1980.72     MX
5     east         3527.52   892.08      MX
6     east         3527.52   1209.60     R0
7     east         3527.52   1436.40     MX
8     east         3527.52   1753.92     R0
9     east         3527.52   1980.72     MX
====  ===========  ========  ==========  ===========

Coordinates are the lower-left corners of the placed SRAMs. The columns are
flush with the core edges, so no row is left too narrow for cells beside
them.

Keep-outs and guides
--------------------

Every SRAM has a 10 um halo: the rows under it are cut back by the halo and a
hard placement blockage covers it. Soft blockages cover each channel mouth
from 30 um inside the channel to 40 um out into the core, so the placer leaves
room for the routes that fan out of the channel.

Region guides are used only where the first placement showed that the placer
would not find the place itself and timing or routing suffered:

==============================  ==================================================
Guide                           Region
==============================  ==================================================
Transmit stage of port P        its port's share of the south edge, as deep as the
                                stage needs at 50% density (76 to 79 um)
SRAM pin registers              the half of the channel that the SRAM's pins face,
                                from the 10 um halo to 40 um
First stage of the time bus     a strip under the ``ptp_time`` pins
Reset synchronizer              40 by 40 um at the ``rst_n`` pin, which its
                                first stage must reach within a quarter period
==============================  ==================================================

A transmit stage's cells are its registers and the cells that they reach
through nets of at most 16 pins. That flood also crosses the ``tx_hold``
nets that every port shares, so a gate that drives only one port's cells is
then given that port's strip, until no gate moves. Without this, two gates
of port 9's ready logic were guided into port 1's strip on one netlist, and
their paths from ``tx9_ready`` ran 2.5 mm west and back (layout run
``admit 1`` in ``runs/``).

The guides act in global placement only and are released before the first
legalization. The legalizer keeps every cell that is not in a guide's group
out of its region, so buffers that the repairs later put on the paths of a
transmit port would otherwise pile up along the edge of the port's strip, up
to 600 um from its pins (layout run ``closure 1`` in ``runs/``).

The taps are not guided. Fencing each whole tap into its share of the band
took the worst slack from -1.54 to -7.49 ns and the trial route's overflow
from 2,381 to 29,121 tracks, because the placer then keeps all other logic out
of the band and the taps' buses to the write arbiter cross the band's edge.
``runs/placement_1.rst`` compares the guides that were tried.

Pins
----

Signal pins sit on Metal4 on the north and south edges and on Metal3 on the
east and west edges.

================  ========================================================  ====================
Edge              Pins, from west to east or from south to north            Pitch
================  ========================================================  ====================
South             port 0 to port 9, each ``rxP_*``, ``txP_ready`` and       3.36 um within each
                  ``txP_*`` together, centred in the port's tenth of the    port's 363.6 um
                  core width
North             ``port_state``, ``ptp_time[31:0]``, ``clk``, ``rst_n``,   6.72 um
                  ``ptp_time[63:32]``, ``irq``, centred
West              ``scan_in[i]`` at the height of chain *i*, and            about 142 um
                  ``test_mode`` and ``scan_en`` between the first three
East              ``scan_out[i]`` at the height of chain *i*                about 142 um
================  ========================================================  ====================

Power grid
----------

================  ==========  ========  ========  ==================================================
Layer             Direction   Width     Pitch     Use
================  ==========  ========  ========  ==================================================
Metal1            horizontal  0.44 um   3.78 um   follow-pin rails on the rows
Metal5            horizontal  4.0 um    25.2 um   over the SRAMs only, crossing their Metal4 supply
                                                  stripes (VDD!, VDDARRAY! and VSS!)
TopMetal1         vertical    3.0 um    50.4 um   straps, and one pair beside each column's inner
                                                  edge for the rows that end at the SRAMs
TopMetal2         horizontal  8.0 um    100.8 um  straps, which are also the block's supply pins
Ring              TM1 / TM2   8.0 um    5.0 um    4 um outside the core
                                        apart
================  ==========  ========  ========  ==================================================

VDDARRAY! joins VDD. Metal5 carries no core straps: the rails reach TopMetal1
through via stacks at every crossing, so core-wide Metal5 straps would take
horizontal tracks and lower the drop by nothing.

TopMetal2 lines wider than 5 um keep 5 um to a neighbour that runs beside them
for over 50 um (TM2.bR). The straps of one net are 100.8 um apart and a VDD
strap is 42.4 um from the next VSS strap. The ring's two lines are 5.0 um
apart, and the straps nearest the ring keep at least 15 um from its inner
line.
The check script tests every pair of TopMetal2 lines in the layout for the
rule.

The block's power is estimated at 250 mW at 1.2 V (range 150 to 300 mW) for the
planned 110,000 cells. The basis is the vectorless analysis of the current
netlist at the typical corner (10% input activity, ideal clock), which gives
711 mW for 295,961 cells, or 264 mW at the planned count. Registers
take 23% of it and logic 76%. The SRAMs add most when the write bus
writes a word into nine SRAMs and eight engines read in the same cycle
(17 accesses of 42 pJ at 125 MHz), 90 mW, which sets the upper end.

The static drop is dominated by the via stacks from the rails to TopMetal1,
because the kit gives Via1 to Via4 20 ohm a cut. The TopMetal1 straps were
sized on one placement by comparing these grids at 817 mW:

=====================  ========  ==================================
TopMetal1 straps       Drop      Metal2 and Metal4 under the stacks
=====================  ========  ==================================
4.0 um, 100.8 um       48.5 mV   8%
2.2 um, 50.4 um        40.8 mV   9%
4.0 um, 76.8 um        39.3 mV   10%
3.0 um, 50.4 um        33.0 mV   12%
4.0 um, 50.4 um        26.4 mV   16%
=====================  ========  ==================================

Halving the TopMetal2 pitch changed the drop by less than 1 mV. The chosen
grid (3.0 um at 50.4 um) gives 27.4 mV on VDD and 29.8 mV on VSS at 711 mW
on the recorded placement, 42 mV a watt at most, so the specification's 3%
(36 mV) holds up to 0.86 W. At the estimated 250 mW the drop is 0.87%.
That study used the router's own static analysis with its default supply
points. Sign-off run 5, with its own analysis fed at the block's TopMetal2
pins, read 0.065% on VDD and 0.07% on VSS on the signed-off layout at
227.9 mW.

Clock structure
---------------

``clk`` enters at the centre of the north edge. The farthest port registers
stand at the core's south corners, about 3.6 mm of wiring from the pin, so the
tree starts with a placed trunk of sg13g2_buf_16 cells and the tree builder
works below it. The trunk is built by ``flow/trunk.tcl`` from the core's size,
with a buffer at most every 800 um of Manhattan wire:

==============================  ==================================================
Part                            Cells
==============================  ==================================================
Pin                             one buffer 4 um inside the core under the pin
Down to the core centre         two buffers, the second at the centre
                                (1832.9, 1158.6)
Branch to each quadrant         one buffer 8 um beside the centre, then two along
                                the path across and then up or down, the last at
                                the quadrant's centre (931.6 or 2734.2, 594.4 or
                                1722.7), which drives the quadrant's tap
==============================  ==================================================

Every register and clock gate is moved to the tap of the quadrant that it
stands in. The trunk cells are fixed and kept from repair. The tree builder
then builds a tree behind each of the 447 clock gates first, and below each
of the four taps after that, so that the tap trees are balanced against the
delay behind the gates. Leaves drive at most 8 pins, the kit's fanout limit,
and the builder keeps skew within 150 ps. The trees below the two south taps,
which hold the taps, ports and engines with over 11,000 registers each, start
with an sg13g2_buf_16 root, since the builder's own sg13g2_buf_8 root took
0.29 ns to drive the south-east tree and set the block's insertion delay.

The four quadrant trees come out unequal, because each holds different gated
branches. ``flow/balance.tcl`` therefore times the tree and puts sg13g2_buf_16
cells between each early tap and its tree until every tap's registers arrive
with the latest (up to 5 cells a tap).

The SRAMs' clock pins (A_CLK and B_CLK) are taken off the clock before the
tree is built, because the tree builder would otherwise balance them with the
registers. Afterwards each SRAM gets one sg13g2_buf_8 30 um outside its pin
edge, fed from its quadrant's tap, and ``flow/sram_lead.tcl`` adds
sg13g2_buf_16 cells ahead of it until the SRAM's clock leads the registers at
its pins by about 0.8 ns at the slow corner (4 to 6 cells). The lead lets the
SRAM's 6.9 ns read reach its registers and keeps its input hold (1.04 ns on
A_DIN) to what the registers' clock-to-output gives.

The figures at the slow corner, on the extracted wires of the base layout
of run ``admit 3``, which sign-off run 13 read, with the 12% higher
capacitance that sign-off takes at that corner, derates included:

=========================================  ======================
Figure                                     Value
=========================================  ======================
Insertion delay, SRAMs and registers       1.70 to 2.92 ns
Port registers (1,329) around their mean   -0.09 to +0.11 ns
SRAM clock                                 1.70 to 1.78 ns
SRAM lead over its pin registers           1.00 to 1.09 ns
=========================================  ======================

The insertion delay must stay at or below 3.0 ns and the port registers
within 300 ps of their mean. ``build/flow/reports/*_clock.rpt`` gives these
figures for each stage, SRAM by SRAM.

Scan chains
-----------

Every flop is swapped for its scan twin (sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1,
and the _2 and dfrbp variants alike) right after the floorplan, before the
power grid, and its SE pin is tied to ``scan_en``. The four flops of the reset
synchronizer are left out: the first stage samples ``rst_n`` asynchronously
and must feed only the second stage, and ``test_mode`` bypasses the
synchronizer anyway.

After a first global placement the scan flops are sorted by height and cut
into 16 chains of equal count, and each chain is walked in five lanes,
alternately west to east and east to west, from ``scan_in[i]`` on the west
edge to ``scan_out[i]`` on the east edge. The base layout's 34,545 scan
flops, the 167 spare flops among them, make chains of 2,159 or 2,160 flops,
and none passes an odd number of inverters.

Spare cells
-----------

The base layout carries spare cells, so that a later functional change can be
made in the metal layers alone. Their mix, count and places follow from the
two changes of the ECO revision, which were first laid out as all-layer ECOs
(``runs/eco_1.rst``, ``runs/eco_2.rst``):

==================  ===================================================  ==============================
Change              Cells it took                                        Where they landed
==================  ===================================================  ==============================
late copy, mapped   28 gates (6 NOR3 or NOR4, 6 OR3 or OR4, 3 NOR2B,     between the engines' copy
                    3 NAND4, 2 AND3, 2 NAND2B, 2 A22OI, 1 NAND2,         index registers and the status
                    1 O21AI), 6 inverters and 3 tie cells                register, within about 250 by
                                                                         150 um
uplink precedence,  15 gates (10 NOR2B, 3 OR2, 2 AND2)                   along the scheduler, one mask
by hand                                                                  at each edge port's
                                                                         eligibility register
repair round        44 buffers of every drive, 63 cells resized          on the new nets, and a few on
                                                                         long base nets
==================  ===================================================  ==============================

Built from spares, every AND, OR and gate with an inverted input becomes a
NAND or NOR and an inverter, so the two changes need about 47 and 30 spare
gates, two in five of them inverters. A metal-only change cannot resize, so
each of the repair's 63 resized cells becomes a spare buffer in front of its
load, and the repair needs about 60 to 100 buffers, most of them beside the
scheduler and the residence sums. A spare
NAND4 or NOR4 serves as a gate of two or three inputs with its first input on
the unused pins, and a NAND2 or NOR2 can serve as an inverter.

Each group holds 29 cells in two rows, about 43 um wide:

==================  =====  ==========================================================
Cell                Count  Serves as
==================  =====  ==========================================================
sg13g2_inv_2        4      inverter, and the second half of AND, OR and B-input gates
sg13g2_nand2_2      2      NAND2, inverter
sg13g2_nor2_2       2      NOR2, inverter
sg13g2_nand4_1      2      NAND2 to NAND4
sg13g2_nor4_2       2      NOR2 to NOR4
sg13g2_a22oi_1      1      AND-OR-invert
sg13g2_a21oi_1      1      AND-OR-invert
sg13g2_o21ai_1      1      OR-AND-invert
sg13g2_mux2_1       1      select
sg13g2_xor2_1       1      parity, compare
sg13g2_buf_2        2      buffer on short nets
sg13g2_buf_8        2      buffer on long or heavily loaded nets, and in front of a
                           weak gate that must drive a long wire
sg13g2_sdfrbpq_1    1      register
sg13g2_tiehi        1      ties the eight NAND4 inputs, the library's fanout limit
sg13g2_tielo        6      tie all other inputs, at most 7 loads each
==================  =====  ==========================================================

The NOR4 is the stronger of the kit's two, and each group has two buf_8,
because a spare cannot be resized: the first metal-only trial of the ECO
revision (``runs/metal_1.rst``) lost most of its slack on NOR4_1 and O21AI
gates driving wires of 150 to 500 um between groups.

The groups stand on a grid of 360 um over the core. Of the 34,382 registers
of the base layout of run ``admit 3`` other than spare flops, half lie
within 111 um of the nearest group, 99% within 324 um, and the farthest
396 um away, measured from each register's origin to the mean place of a
group's cells along the rows and columns. The 20 registers beyond 360 um
are in the SRAM ports (8), the receive taps (5), the write arbiter (4) and
the transmit ports (3) (figures read from the final DEF, not held by any
check). Beside the logic
that changes most often, the grid is twice as fine (180 um): the
scheduler, the engines' correction and residence registers, their copy index
registers, and the status register. Each unit's box runs from the 2nd to the
98th percentile of its registers' places after the first global placement,
so that it also takes in the residence sums' upper bits, which sit at the
edge of engine 0's registers. One more group stands beside each register
that the planned changes read or mask: every ``u_scheduler.eligible_q``,
``receiving_q``, ``granted`` and ``port_state_q`` of the two uplinks, the
first copy index register of each engine and ``irq``, unless a group already
stands within 90 um. A point takes the
nearest free pair of rows within 60 um, clear of the SRAM halos and the mouth
blockages. A point of the coarse grid that finds none there, such as one
over an SRAM column, takes the nearest within 180 um, and is dropped only if
there is none. The groups are placed after the first global placement and
before the scan stitch, fixed (FIRM), so placement, the clock tree and every
repair work around them and no later stage moves them.

Every spare input is tied: the NAND4 inputs to the group's tie-high, the rest
to its tie-lows. Outputs are left open. The spare gates, the ties and the tie
nets are marked dont-touch, so no repair sizes, removes or buffers them. The
spare flop samples a tie-low, takes ``scan_en`` at its scan enable and the
block reset at RESET_B, and is clocked from the clock port's net, so the
trunk script hangs it on the tap of its quadrant and the tree builder on the
nearest leaf. The block reset is the largest RESET_B net driven by logic,
since the registers without a reset share a tie-high net that is larger
still. The stitch takes the spare flop into a chain like any other scan flop.
A metal-only change that needs a register then needs no new clock, reset or
scan connection.

Sign-off has no allow entry or exception for the spares. Sign-off run 6
(``runs/signoff_6.rst``) passed every check on the base layout of release 1.1
with its 136 spare groups, and sign-off run 13 (``runs/signoff_12.rst``)
passed every check on the base layout of run ``admit 3`` with its 167. In sign-off run 6 the
structure check took the tied inputs and open outputs as they are. The equiv
and rtl checks and the project's own proof compare with ``scan_en`` low, in
which a spare flop only reloads its tie-low and reaches nothing but the next
flop's scan input, so it counts as unread logic. Gatesim starts the spare
flops at random and the bench passes on the routed netlist from four start
states. The electrical check holds each tie to the library's fanout limit of
8, the crossings check finds the spare flops on the reset of the other
registers, and the own scan shift check runs through every chain with the
spare flops in it. The frozen check does not see the spares in the base,
since the base freezes nothing.

.. image:: spares.png
   :width: 600

The map shows each group of the base layout of run ``admit 3`` over the SRAMs
(grey): the coarse grid in blue, the fine grids of the engines in yellow,
of their copy index registers in orange, of the scheduler in green and of
the status register in pink, and the groups beside single registers in
white (``make flow-image``).

The insertion writes each group's place to
``build/flow/reports/3_spares.rpt`` and its totals to the placement log. The
base layout of run ``admit 3`` holds 167 groups, 4,843 cells and
63,328 um2 of spares, 0.8% of the core, and 23 points found no free site.
The spares are more than the first guide of 1% of the cells, because the
first metal-only trial drew the late copy and uplink precedence from eight
groups each. The metal-only ECO (``flow/eco_spares.tcl``,
``eco/README.rst``) rebuilds each new cell from the nearest free spare that
can take its function, puts back every cell that the change takes out with
its output left open, and leaves cells and fill where they are. A new register takes the nearest free spare flop on its clock
leaf and in its chain. The ECO revision is made this way: it uses 131
spares (97 for the late copy and 34 for uplink precedence, 5 of them
flops), and 3,543 of the 3,674 spare gates and flops are left for the next
change (run ``admit 3 ECO``, ``runs/admit_1.rst``).

The wait register of uplink precedence reads the next states of
``eligible_q``, ``receiving_q`` and ``granted`` of ports 8 and 9 through spare
gates up to 180 um apart, and the loop from its output through the edge
ports' masks and the grant logic back to its input crosses the scheduler
twice. The base layout therefore keeps room for it: in the first setup pass
of the post-route repair, those six registers' clock pins carry 1.0 ns more
setup uncertainty than the constraints (``flow/eco_room.tcl``), and the
constraints' own uncertainty comes back before the next pass. Their next
states then meet setup by 1.106 to 1.885 ns in the base of run ``admit 3``
(0.457 to 1.007 ns without the room on release 1.3's first held outline),
and the ECO's wait register by +0.278 ns. A next
change that reads other late signals needs the same kind of room, made
before it is laid out.

Running the layout
------------------

The stages run through make, with the netlist at ``build/synth/kutchel_tc.v``
and the functional constraints ``constraints/func.sdc``. Each stage writes its
database to ``build/flow/``, its log to ``build/flow/logs/`` and its reports to
``build/flow/reports/``, and adds a line to ``build/flow/progress.txt`` (time,
stage, setup WNS and TNS at the slow corner, the worse hold slack of the slow
and fast corners, global route overflow and router violations).

A stage is run again only when the content of one of its inputs changes: make
keeps the SHA-256 of every input in ``build/flow/stamps/``, so a script or
netlist saved again unchanged starts nothing, and a changed one starts the
flow from the first stage that reads it. Synthesis itself runs when the RTL is
newer than the netlist.

==========================  =================================================  ==================
Target                      Does                                               Writes
==========================  =================================================  ==================
``make flow-floorplan``     outline, SRAMs, halos, blockages, pins             ``1_floorplan``
``make flow-scan``          scan swap, then the power grid                     ``2_scan``
``make flow-place``         global placement, chains, timing- and              ``3_place``
                            routability-driven global placement, repair,
                            detailed placement
``make flow-report``        densities, slack, trial global route, drop         ``reports/``
``make flow-cts``           trunk, clock trees, tap balance, SRAM clocks,      ``4_cts``
                            setup and hold repair at both corners
``make flow-grt``           global route, repair on the routes, antenna        ``5_grt``
                            repair, fill cells
``make flow-route``         detailed route on eight threads                    ``5_route``
``make flow-eco``           repair on extracted wires of the routed design,    ``5_eco``
                            incremental route of the touched nets
``make flow-final``         final database, DEF and netlist, then timing of    ``6_final``
                            both corners on extracted wires
``make flow-gds``           GDS merged from the DEF and the kit's layouts      ``6_final.gds``
``make flow-views``         abstract LEF, Liberty models and resolved          ``views/``
                            constraints of functional mode at the slow,
                            typical and fast corners and of shift at the
                            slow and fast ones (``doc/handoff.rst``)
``make flow-handoff``       the hand-off set of the build folder               ``handoff/``
``make flow-image``         the picture above, from the final DEF              ``doc/layout.png``
``make flow-check``         ``scripts/check_floorplan.py`` on the placement
``make flow``               everything up to the GDS and views, with report
                            and check
==========================  =================================================  ==================

``FLOW_NETLIST``, ``FLOW_SDC`` and ``FLOW_BUILD`` choose another netlist,
constraints file or build folder, and ``FLOW_ROUTED=5_eco`` makes the final
stage read the ECO stage's database in place of the detailed route's. The
final stage adds up the markers of the router reports that
``FLOW_DRC_REPORTS`` names, by default those of the detailed route and of
the ECO stage where it ran, and stops before it writes anything when one of
them is missing. The settings that the sizes above come from are in
``flow/settings.tcl``, grouped by stage. Every stage runs on 4 threads, except detailed routing and the ECO
stage's route, which run on 8.

The ECO stage works on the routed database. It times the design on
extracted wires, puts an sg13g2_buf_4 behind every input port whose net
reaches logic other than buffers and registers, repairs slew, capacitance,
setup and hold with only new and resized cells moving, takes the wires off
every net whose pins changed or moved and routes those again. It keeps 10% of
the slew and capacitance limits and 0.1 ns of setup in hand, because
sign-off's extraction reads the routed design up to 0.2 ns slower than the
flow's.

Signals route on Metal2 to TopMetal1, and the router reaches the cells' pins
on Metal1. TopMetal2 carries only the supply. The global router sees Metal2
at 50% and Metal3 at 35% of its tracks cut, and Metal4 to TopMetal1 at 10%.
The placer plans with 0.65, 0.5 and 0.15, so it leaves room that the router
can use (with the placer's figures, the config registers overflowed 44 tracks).

``scripts/check_floorplan.py`` reads both DEFs and the settings and holds the
layout to this page: utilization within 2 points of 55% at the floorplan, an
aspect ratio within 0.05 of 1.6, the SRAM columns, rows and orientations, the
channels, halos and mouth blockages, the pin edges and port order, signal
layers no higher than TopMetal1, TM2.bR in the grid, and 16 complete chains
that differ by at most one flop and hold every scan flop. It prints each
check and exits non-zero if any fails.
