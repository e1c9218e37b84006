Kutchel-TC integration
======================

Kutchel-TC is delivered as one flat hard block, ``kutchel_tc``, of 3,696.96
by 2,336.04 um in IHP SG13G2. It runs on one clock, ``clk``, at 125 MHz and
holds its ten SRAMs inside. The MAC ports line the south edge in port order,
and the time bus, port state, clock, reset and interrupt sit at the centre of
the north edge. The 16 scan chains run from the west edge to the east edge,
and the supply pins are the TopMetal2 straps that cross the block. Its
behaviour at the pins is specified in *Kutchel-TC interface*.

The abstract closes Metal1 to TopMetal1 over the whole block, so no wire of
the top runs beside the block's own wires on those layers. On TopMetal2 the
block's grid and ring are the ``VDD`` and ``VSS`` pins, and only the gaps
between the ring's two lines are obstructed. The switch top can therefore
route signals across the block only on TopMetal2, east to west between the
supply lines, so plan its other channels around the block. Place the MACs
south of it, each under its own tenth of the south edge, and the time-base
block north of it.

A TopMetal2 wire of the top over the block must keep the kit's TopMetal2
rules: 2 um width (TM2.a), and 5 um from a strap or ring line that it runs
beside for more than 50 um (TM2.bR), since those lines are 8 um wide. The
abstract carries only the 2 um minimum spacing, so the top's router must
know TM2.bR or its DRC must check it. The wire cannot turn north or south
over the block, where it would cross a strap, nor drop a via into the block,
where TopMetal1 is closed. *Kutchel-TC hand-off views*, Abstract, gives the
room that each gap leaves.

==================================  ===================================  ===================================
Figure                              Base revision                        ECO revision
==================================  ===================================  ===================================
Outline                             3,696.96 x 2,336.04 um (8.636 mm2)   the same
Spare cells                         4,843 in 167 groups (63,328 um2)     the base's, 131 of them in use
Power, workload, typical corner     230.9 mW at 1.2 V                    230.8 mW at 1.2 V
Setup slack, slow corner            +0.178 ns                            +0.178 ns
Hold slack, fast corner             +0.117 ns                            +0.117 ns
Static IR drop                      VDD 0.074%, VSS 0.072%               VDD 0.074%, VSS 0.071%
==================================  ===================================  ===================================

The table gives release 1.5. Its base figures are those of sign-off run 13
on the base layout of run ``admit 3``, and its ECO figures those of ECO
sign-off 12 on the ECO layout of run ``admit 3 ECO``. Both runs ended
``SIGNOFF PASS`` with ``--record``.
*Kutchel-TC layout runs* gives the commit of every run.

Revisions
---------

Both revisions ship, and you choose one of them for the top:

* The base revision is laid out from the RTL of release 1.5 (run
  ``admit 3``). Its layout carries 167 groups of spare cells, tied off and
  out of every path, so that a later change can be made in metal alone
  (*Kutchel-TC floorplan*, Spare cells). They change nothing at the pins.
* The ECO revision adds uplink precedence and the late-copy status bit, as
  *Kutchel-TC interface*, Revisions, describes. It is a metal-only change on
  the routed base layout: its new logic and its five new registers are 131 of
  the base layout's spare cells (97 for the late copy and 34 for uplink
  precedence), and every cell, its place and the fill are the base's
  (*Kutchel-TC ECO revision*, Layout). Its layout (run ``admit 3 ECO``)
  adds, removes, resizes and moves no cell.

Because the ECO revision differs from the base in the metal and via layers
alone, a stepping that carries release 1.5's base masks can take the ECO
revision by new metal masks.

If the switch top was built with release 1.1's ECO revision, note that from
release 1.2 on ``irq`` rises one cycle later for a late copy. The start word
moves on ``txP`` in cycle T and ``irq`` is high from cycle T + 4, where
release 1.1 gave T + 3, and a ``status_clear`` of bit 3 in cycle T + 3
leaves the bit set (*Kutchel-TC interface*, Revisions). Uplink precedence is
unchanged, cycle for cycle.

If the switch top was built with release 1.1, 1.2, 1.3 or 1.4, releases 1.3
to 1.5 change the behaviour that *Kutchel-TC releases*, Release 1.3, Release
1.4 and Release 1.5, list, in both revisions. The pin names, their order, edges and layers
and the timing budgets are unchanged, and so are the outline, 3,696.96 by
2,336.04 um, and every signal and supply pin: the tables in `Pins`_ and
`Supplies`_, generated from release 1.5's abstract, equal release 1.2's line
for line, so the top's floorplan and its wiring to the pins stay as they
are. The layouts and netlists are new, so take every view, the abstract,
timing models, SPEF and GDS among them, from release 1.5's hand-off set. A
stepping that carries an earlier release's base masks cannot take release
1.5 by new metal masks alone.

Both revisions have the same ports, pins and outline, so you can swap one
for the other without touching the top's floorplan or its wiring to the pins.
Their routed netlists declare the same 911 signal ports, the view check found
each abstract's 913 pins as in its own layout, and the two abstracts are the
same file, byte for byte, so a top routed against one fits the other. The
Liberty models, the netlist, the GDS and the parasitics differ, so take every
view from the same revision's hand-off set.

Both revisions use the module and cell name ``kutchel_tc``, so a top holds
one of them only.

Instantiating the block
-----------------------

Instantiate ``kutchel_tc`` from the routed netlist of the chosen revision. The
ports are those of the interface's pin table, with every bus written
``[N-1:0]``. The block has no parameters. The scan chains exist only in the
routed netlist, because the RTL ties ``scan_out`` low::

   kutchel_tc u_transparent_clock (
     .clk        (core_clk),
     .rst_n      (tc_rst_n),
     .rx0_data   (mac0_rx_data),
     .rx0_valid  (mac0_rx_valid),
     .rx0_sop    (mac0_rx_sop),
     .rx0_eop    (mac0_rx_eop),
     .rx0_be     (mac0_rx_be),
     .rx0_err    (mac0_rx_err),
     .tx0_data   (mac0_ptp_data),
     .tx0_valid  (mac0_ptp_valid),
     .tx0_sop    (mac0_ptp_sop),
     .tx0_eop    (mac0_ptp_eop),
     .tx0_be     (mac0_ptp_be),
     .tx0_ready  (mac0_ptp_ready),
     // ports 1 to 9 connect alike
     .ptp_time   (time_now),
     .port_state (ptp_port_state),
     .irq        (tc_irq),
     .test_mode  (test_mode),
     .scan_en    (scan_en),
     .scan_in    (tc_scan_in),
     .scan_out   (tc_scan_out)
   );

In functional use tie ``test_mode`` and ``scan_en`` low. ``ptp_time[63:48]``
are not read, and may be left at any value.

Pins
----

Every signal pin is a rectangle at the die edge, 0.20 um wide and 0.72 um
deep, on Metal4 on the north and south edges and on Metal3 on the west and
east edges. Positions below are pin centres in microns, from the lower left
corner of the outline. A north or south pin's centre is its x position, and a
west or east pin's is its y position. Bus pins are grouped where they are
evenly spaced, and the first position belongs to the first bit named.

The pin, supply and slack tables of this guide are generated by
``scripts/integration_tables.py`` from the abstract LEF and the sign-off's
timing tables. Run it again rather than editing them::

   python3 scripts/integration_tables.py --lef build/flow/views/kutchel_tc.lef \
     --timing build/signoff/kutchel_tc/timing/func

The pin and supply tables were generated from the base revision's abstract
of release 1.5, which is also the ECO revision's. The slack table comes from
sign-off run 13.

The north edge, at y = 2,336.04 um:

.. begin generated north

============================  ======  ======  ============  ===========  ==========
Pins                          Dir     Layer   First x (um)  Last x (um)  Pitch (um)
============================  ======  ======  ============  ===========  ==========
``port_state[0]`` to ``[9]``  input   Metal4  1593.12       1653.60      6.72
``ptp_time[0]`` to ``[31]``   input   Metal4  1660.32       1868.64      6.72
``clk``                       input   Metal4  1875.36
``rst_n``                     input   Metal4  1882.08
``ptp_time[32]`` to ``[63]``  input   Metal4  1888.80       2097.12      6.72
``irq``                       output  Metal4  2103.84
============================  ======  ======  ============  ===========  ==========

.. end generated north

The south edge, at y = 0, holds the ten MAC ports from west to east. Each
port occupies 80 pins in the same order and at the same pitch. The first
table gives where each port starts and ends.

.. begin generated south-ports

====  ===============  =======  ================  =======
Port  First pin        x (um)   Last pin          x (um)
====  ===============  =======  ================  =======
0     ``rx0_data[0]``  79.20    ``tx0_data[31]``  344.64
1     ``rx1_data[0]``  443.04   ``tx1_data[31]``  708.48
2     ``rx2_data[0]``  806.88   ``tx2_data[31]``  1072.32
3     ``rx3_data[0]``  1170.24  ``tx3_data[31]``  1435.68
4     ``rx4_data[0]``  1534.08  ``tx4_data[31]``  1799.52
5     ``rx5_data[0]``  1897.44  ``tx5_data[31]``  2162.88
6     ``rx6_data[0]``  2261.28  ``tx6_data[31]``  2526.72
7     ``rx7_data[0]``  2625.12  ``tx7_data[31]``  2890.56
8     ``rx8_data[0]``  2988.48  ``tx8_data[31]``  3253.92
9     ``rx9_data[0]``  3352.32  ``tx9_data[31]``  3617.76
====  ===============  =======  ================  =======

.. end generated south-ports

The second table gives each pin of port P as an offset from the port's first
pin. For example, ``tx3_valid`` lies at 1,173.12 + 137.76 = 1,310.88 um.

.. begin generated south-signals

===========================  ======  ======  =================  ================  ==========
Pins of port P               Dir     Layer   First offset (um)  Last offset (um)  Pitch (um)
===========================  ======  ======  =================  ================  ==========
``rxP_data[0]`` to ``[31]``  input   Metal4  0.00               104.16            3.36
``rxP_be[0]`` to ``[3]``     input   Metal4  107.52             117.60            3.36
``rxP_valid``                input   Metal4  120.96
``rxP_sop``                  input   Metal4  124.32
``rxP_eop``                  input   Metal4  127.68
``rxP_err``                  input   Metal4  131.04
``txP_ready``                input   Metal4  134.40
``txP_valid``                output  Metal4  137.76
``txP_sop``                  output  Metal4  141.12
``txP_eop``                  output  Metal4  144.48
``txP_be[0]`` to ``[3]``     output  Metal4  147.84             157.92            3.36
``txP_data[0]`` to ``[31]``  output  Metal4  161.28             265.44            3.36
===========================  ======  ======  =================  ================  ==========

.. end generated south-signals

The west edge, at x = 0, and the east edge, at x = 3,696.96 um, hold the
test pins. Each chain's input and output stand at the same height.

.. begin generated west-east

=======  ==================  ==================
y (um)   West edge (Metal3)  East edge (Metal3)
=======  ==================  ==================
101.64   ``scan_in[0]``      ``scan_out[0]``
172.62   ``test_mode``
243.60   ``scan_in[1]``      ``scan_out[1]``
315.00   ``scan_en``
385.98   ``scan_in[2]``      ``scan_out[2]``
528.36   ``scan_in[3]``      ``scan_out[3]``
670.32   ``scan_in[4]``      ``scan_out[4]``
812.70   ``scan_in[5]``      ``scan_out[5]``
955.08   ``scan_in[6]``      ``scan_out[6]``
1097.04  ``scan_in[7]``      ``scan_out[7]``
1239.42  ``scan_in[8]``      ``scan_out[8]``
1381.38  ``scan_in[9]``      ``scan_out[9]``
1523.76  ``scan_in[10]``     ``scan_out[10]``
1666.14  ``scan_in[11]``     ``scan_out[11]``
1808.10  ``scan_in[12]``     ``scan_out[12]``
1950.48  ``scan_in[13]``     ``scan_out[13]``
2092.86  ``scan_in[14]``     ``scan_out[14]``
2234.82  ``scan_in[15]``     ``scan_out[15]``
=======  ==================  ==================

.. end generated west-east

Supplies
--------

The block has one supply, ``VDD`` at 1.2 V, and ground, ``VSS``. Inside, the
SRAMs' array supply joins ``VDD``. The supply pins are horizontal TopMetal2
lines that cross the whole block: the straps of the block's grid, and the two
lines of each net's ring that run along the south and north edges.

.. begin generated supplies

=======  =========  =====  ==========  ================  =================  ==========
Net      Layer      Lines  Width (um)  x (um)            Centre y (um)      Pitch (um)
=======  =========  =====  ==========  ================  =================  ==========
``VDD``  TopMetal2  22     8.00        5.24 to 3691.72   110.64 to 2227.44  100.80
``VDD``  TopMetal2  2      8.00        5.24 to 3691.72   9.24, 2326.80
``VSS``  TopMetal2  23     8.00        5.24 to 3691.72   60.24 to 2277.84   100.80
``VSS``  TopMetal2  2      8.00        18.24 to 3678.72  22.24, 2313.80
=======  =========  =====  ==========  ================  =================  ==========

.. end generated supplies

Reach every one of the 24 ``VDD`` and 25 ``VSS`` lines from the top's grid.
Each whole line is a pin, so the top's grid can join it on TopMetal2 at its
west and east ends, which stop 5.24 um inside the outline (18.24 um for the
inner ring line), or along its length across the block. Because the outer
lines also keep 5.24 um from the south and north edges, a wide TopMetal2 line
of the top that runs outside the outline keeps the kit's 5 um spacing to them
(TM2.bR).

The specification limits the static IR drop to 3% of the supply (36 mV). The
drop of the block and the drop of the top's grid up to the block's pins add,
so the limit is shared between the two levels. Sign-off finds the block's
drop given in the first table, with every pin line held at its ideal
voltage, and the rest of the 3% is left for the top's grid between the
supply and the block's pins, as long as the top feeds every line. The layout
flow's own static analysis of the base placement gives 14.4 mV on ``VDD`` and
12.3 mV on ``VSS`` at 265 mW, or 1.14% and 0.97% when scaled to the planned
250 mW. If you budget the block at the larger figure, the top keeps 1.86%
(22.3 mV).

Clock
-----

``clk`` enters at x = 1,875.36 um on the north edge. Inside, a placed trunk of
strong buffers carries it to the core's centre and each quadrant, and the
tree below each quadrant reaches the registers, clock gates and SRAMs.

=====================  ===================  ===================  ===================
Corner                 Mean arrival at the  Earliest and latest  Earliest and latest
                       port registers,      clock pin, base      clock pin, ECO
                       both revisions (ns)  (ns)                 (ns)
=====================  ===================  ===================  ===================
slow, 1.08 V, 125 C    2.684                1.695 to 2.921       1.695 to 2.921
typical, 1.2 V, 25 C   1.725                not measured         not measured
fast, 1.32 V, -40 C    1.185                0.742 to 1.221       0.742 to 1.222
=====================  ===================  ===================  ===================

The slow and fast figures are from the own clock check of release 1.5's two
layouts, in both modes, which found the 969 port registers (970 in the ECO
revision) within 124 ps of their mean at the slow corner and within 56 ps at
the fast corner. The mean arrivals are sign-off run 13's, and the typical
corner's earliest and latest clock pins were not measured. The earliest and
latest figures take the capacitance 12% higher and 12% lower than the
kit's nominal extraction. The specification limits the insertion
delay to 3.0 ns, which the base layout meets by 79 ps and the ECO layout,
whose clock tree is the base's, by 79 ps as well.

Every port budget of the block counts from the mean clock arrival at its
registers, not from the ``clk`` pin. Build the top's clock tree so that the
block's registers and the registers of the MACs, the time-base block and the
other logic that talk to it see the same edge. In other words, balance the
``clk`` pin as a sink whose own delay is the mean arrival of the table, at
each corner. The functional Liberty models of both hand-off sets carry the
block's clock delay on ``clk`` as minimum and maximum clock tree path tables.
For a sharp rising edge at the pin the maximum is 2.625 ns at the slow corner
(2.626 ns in the ECO revision) and 1.096 ns at the fast corner, within
0.08 ns of the mean arrival, so a tree builder that balances on it treats the
block as it should. At the typical corner it is 1.649 ns.

The specification caps the insertion delay because clock latency comes out of
the MAC output budget. If the top delivers the clock to the ``clk`` pin at the
same time as to the MACs, the block's registers clock 2.70 ns later than the
MACs at the slow corner. Every transmit word then reaches its MAC that much
later, and the 5.2 ns that the budgets leave the MAC shrinks to about 2.5 ns.
The inputs gain the same time for setup but lose it for hold, so a MAC would
then have to hold its receive words for the block's insertion delay after its
own edge.

Port budgets
------------

Each budget is the time that the block leaves outside it, between the mean
clock arrival at the block's registers and the port. The period is 8.0 ns,
with 0.24 ns of setup uncertainty, 0.05 ns of hold uncertainty and a 5%
derate, all counted inside the block's share.

=======================================  ===  ==========  ===========  ========  ===========================
Ports                                    Dir  Max, func   Max, shift   Min (ns)  Other side
                                              (ns)        (ns)
=======================================  ===  ==========  ===========  ========  ===========================
``rxP_*``, ``txP_ready``                 in   5.2         10.0         0.0       MAC of port P
``txP_*`` outputs                        out  5.2         10.0         0.0       MAC of port P
``ptp_time``                             in   3.2         10.0         0.0       time-base block
``port_state``                           in   4.0         10.0         0.0       switch logic that drives it
``irq``                                  out  4.0         10.0         0.0       interrupt controller
``test_mode``, ``scan_en``, ``scan_in``  in   2.0         10.0         0.0       test controller
``scan_out``                             out  2.0         10.0         0.0       test controller
=======================================  ===  ==========  ===========  ========  ===========================

The budgets assume this of the blocks on the other side:

* Their registers are clocked by the same tree, balanced with the block's
  mean clock arrival as `Clock`_ describes.
* A MAC launches its receive words and ``txP_ready`` from registers, and they
  reach the block's pins within 5.2 ns of the edge, clock-to-output and wire
  included. The block's transmit outputs are valid at the pins 2.56 ns after
  the edge, so the MAC has 5.2 ns for wire, logic and setup.
* The time-base block drives ``ptp_time`` in every cycle, and it reaches the
  north-edge pins within 3.2 ns of the edge.
* A minimum of 0.0 ns means that an input may change right after the edge,
  and that the block holds its outputs until at least the edge. A register on
  the other side that needs hold time must cover it with its own wire and
  logic delay.
* Each input is driven as by an sg13g2_buf_4 and each output drives at most
  15 fF. Buffer a longer top-level wire near the pin.

``rst_n`` has no budget. See `Reset`_.

Sign-off run 7 left this much slack in the base revision on the paths that
start or end at each group of ports, in the functional mode. Each figure is
the worst over the endpoints whose worst path starts or ends at those ports. The
``rst_n`` figure is taken against its internal bound of 2.0 ns, and
``test_mode`` and ``scan_en`` are held low in this mode.

.. begin generated port-slack

==========================  ======================  =====================
Ports                       Setup slack, slow (ns)  Hold slack, fast (ns)
==========================  ======================  =====================
MAC receive (``rxP_*``)     +0.519                  +0.177
``txP_ready``               +0.178                  +0.238
MAC transmit (``txP_*``)    +1.236                  +0.153
``ptp_time``                +2.894                  +0.279
``port_state``              +1.817                  +0.249
``irq``                     +2.769                  +0.316
``rst_n``                   +1.628                  no timed path
``test_mode``, ``scan_en``  no timed path           no timed path
``scan_in``                 +3.992                  +0.190
``scan_out``                +4.388                  +0.262
==========================  ======================  =====================

.. end generated port-slack

The ECO taps the D nets of ``port_state_q[8]`` and ``[9]`` for the uplink
wait register. In the block's own timing of the view check the
``port_state`` inputs keep 0.874 ns of setup slack at the slow corner in the
ECO revision, against 1.819 ns in the base. ECO sign-off 12's figures for the
groups of the table: at the slow corner every group is within 0.005 ns of the
base (interrupt setup +2.767 ns against +2.769 ns).

Reset
-----

``rst_n`` is active low and enters at x = 1,882.08 um on the north edge,
beside ``clk``. In functional mode (``test_mode`` low) it passes through a
synchronizer of four plain flops placed within 40 um of the pin, and both of
its edges take effect only through that synchronizer, so ``clk`` must run
while the block is reset.

* ``rst_n`` may fall at any time, with no timing relation to ``clk``. From
  the third rising edge of ``clk`` at which it is low, every ``txP_valid`` is
  low. From the fourth, the logic behind the pins is held in its asynchronous
  clear, except the time bus registers, which keep loading.
* Hold ``rst_n`` low for at least four cycles. Keep it free of glitches,
  because a low level sampled at a single edge already passes down the
  synchronizer and clears the block.
* ``rst_n`` may rise at any time. The clear is released at the fourth rising
  edge at which ``rst_n`` is high, synchronously to ``clk``. The release from
  the synchronizer's last flop to every register is timed inside the block
  (recovery +0.565 ns at the slow corner and removal +0.587 ns at the fast
  one in sign-off run 13, +0.562 ns and +0.588 ns in ECO sign-off 12).
* A receive start word on the pins in the cycle after that edge, or later, is
  seen. A frame whose start word came earlier is ignored whole. Every port
  then offers one abort word, and every configuration register and status bit
  is zero, so the block copies nothing until a configuration frame enables a
  domain.
* An edge of ``rst_n`` close to a clock edge may be seen one cycle later than
  these counts say.

The block's constraints bound the path from the pin to the first flop to a
quarter period (2.0 ns) and time nothing else on ``rst_n``. The sign-off
checks the crossing in functional mode as a reset that is asserted and
released through the synchronizer. You need not time ``rst_n`` against
``clk`` at the top.

With ``test_mode`` high the synchronizer is bypassed and ``rst_n`` drives the
asynchronous clear of every register directly, so the tester controls it.
Recovery and removal of ``rst_n`` are not timed in test mode. The shift-mode
constraints only bound every path from the pin to a register to a quarter of
the 40 ns shift period (10 ns). The worst path, with its register's recovery
time, takes 6.67 ns at the slow corner in both revisions, by the block's own
timing of the shift constraints in the view check. The sign-off lists this
crossing with its reason and does not verify it. Move ``rst_n`` in test mode only while ``clk`` is stopped, or at a
falling edge of the 25 MHz shift clock, so that every edge of ``rst_n`` stays
at least 10 ns from a rising edge of ``clk`` at the pin. Hold it low for at
least one shift cycle.

Test mode and scan
------------------

Every flop of the block except the four of the reset synchronizer is a scan
flop, 34,545 in all with the 167 spare flops, stitched into 16 chains. Chain
*i* runs from ``scan_in[i]`` on the west edge to ``scan_out[i]`` on the east
edge, and no chain inverts its data.

=========================  ===================
Chains                     Flops in each chain
=========================  ===================
15                         2,160
all others                 2,159
=========================  ===================

The lengths are from the layout flow's chain report of the base layout, and
the own scan check found the same chains in the final netlist. The ECO
revision carries the base's chains in their order, so a full load takes
2,160 shift cycles in either revision.

``test_mode`` high hands the block to the tester. It bypasses the reset
synchronizer and releases the transmit hold that reset applies. With
``test_mode`` high, ``scan_en`` high shifts the chains at up to 25 MHz and
opens every clock gate. Sign-off run 13 timed scan shift at 40 ns
(setup +3.042 ns at the slow corner, the recovery of a transmit port
register's reset from ``rst_n``, and hold +0.117 ns at the fast one).
Capture cycles (``test_mode`` high, ``scan_en`` low) have no timing mode of
their own.

The hand-off set holds Liberty models and resolved constraints of scan shift
at the slow and fast corners, written with ``test_mode`` and ``scan_en``
high. They time ``scan_in`` and ``scan_out`` at the 40 ns shift period like
any other port, so time the top's scan paths with them, at the slow corner
for setup and at the fast corner for hold.

Neither mode times a change of ``scan_en``, because both hold it constant.
The hand-off views record instead the window in which ``scan_en`` may change
after a rising edge at the ``clk`` pin, at the 40 ns shift period. When the
top switches ``scan_en`` between shift and capture, the change must reach the
pin inside this window, so that every scan flop and clock gate takes it at the
next edge and not at the edge that launched it.

=========  =======  =============  =============
Revision   Corner   Earliest (ns)  Latest (ns)
=========  =======  =============  =============
base       slow     2.4405         20.2267
base       fast     1.0644         32.0848
ECO        slow     2.4407         20.2193
ECO        fast     1.0645         32.0825
=========  =======  =============  =============

The window is that of release 1.5's shift views. ``test_mode`` is static.
Set it before the test and keep it while the block is under test.

Configuration and interrupt
---------------------------

The block is configured only in band. Configuration frames arrive on port 0,
the CPU port, untagged with EtherType 0x88B5, and each carries a count and a
list of register writes. A frame is applied whole at most four cycles after
its end word, and only if the MAC received it without error. Every register
is write-only and resets to zero, so after reset the block copies nothing
until a frame enables a domain. *Kutchel-TC interface*, Configuration and
Registers, gives the frame format and the register map.

``irq`` is a level output, registered next to its pin. It is high while any of
the sticky status bits is set, and falls once configuration frames have
cleared every set bit through ``status_clear``. The status bits cannot be read
back, so ``irq`` is the only sign of them at the top. Bit 3, ``late_copy``,
is set only in the ECO revision, and raises ``irq`` four cycles after the
late copy's start word moves on ``txP``. *Kutchel-TC interface*, Status and
interrupt, lists the bits.

Hand-off set
------------

Each revision is handed off as one set of files that describe the same
layout. ``make handoff`` writes the base revision's set to
``build/flow/handoff`` and the ECO revision's to ``build/eco/flow/handoff``,
with the same file names in both. Take every file from the same set.

=========================  =====================================  ==================================================
View                       File                                   Contents
=========================  =====================================  ==================================================
GDS                        ``kutchel_tc.gds``                     the block with its standard cells and the kit's
                                                                  SRAM layouts merged, top cell ``kutchel_tc``
Netlist                    ``kutchel_tc.v``                       the routed Verilog netlist with the 16 scan chains
                                                                  stitched
Abstract LEF               ``kutchel_tc.lef``                     outline, signal pins, TopMetal2 supply pins and
                                                                  the obstructions described above
Liberty, functional        ``kutchel_tc_slow.lib``,               functional-mode timing at 1.08 V and 125 C, 1.2 V
                           ``kutchel_tc_typ.lib``,                and 25 C, and 1.32 V and -40 C
                           ``kutchel_tc_fast.lib``
Liberty, shift             ``kutchel_tc_shift_slow.lib``,         scan shift timing at the slow and fast corners
                           ``kutchel_tc_shift_fast.lib``
SPEF                       ``kutchel_tc_slow.spef``,              the routed parasitics at each corner
                           ``kutchel_tc_typ.spef``,
                           ``kutchel_tc_fast.spef``
SDC, functional            ``kutchel_tc_func_slow.sdc``,          the block's functional constraints at each corner,
                           ``kutchel_tc_func_typ.sdc``,           resolved to plain numbers so that they read
                           ``kutchel_tc_func_fast.sdc``           without this project
SDC, shift                 ``kutchel_tc_shift_slow.sdc``,         the shift constraints at the slow and fast
                           ``kutchel_tc_shift_fast.sdc``          corners, resolved alike
Manifest                   ``manifest.txt``                       the revision, the commit that the set was built
                                                                  from, whether that checkout was clean, and the
                                                                  SHA-256 of every file
=========================  =====================================  ==================================================

Check a set with ``sha256sum -c manifest.txt`` in its folder before you read
it. The sets of release 1.5 were built in the working build at commit
266ac10, with one document not yet committed, as their manifests record,
and CI rebuilt both layouts from an empty build of the same commit byte for
byte. ``make handoff`` brings the base
revision's layout up to date first and then writes the ECO revision's views
from the ECO layout as it stands, without laying it out again. ``make
check-views`` reads both sets back. It compares each abstract with its routed
layout, checks that the abstract closes Metal1 to TopMetal1 over the whole
outline and that every port of each model has its arcs, and compares the
models' setup, hold and clock-to-output at sample ports with the block's own
timing, within 20 ps (*Kutchel-TC hand-off views*, Checking the set).

Each model is written in a session that loads only its own corner's
libraries and parasitics, since a session with several corners loaded gives
the fast model the slow corner's delays and hides hold misses at the top.
The fast functional model of the base set gives a late clock-to-output of
1.504 ns at ``tx0_valid``, within 1 ps of the block's own fast-corner timing
in the view check, where the block's own timing gives 2.240 ns at the typical
and 3.547 ns at the slow corner.

The slow and fast SPEF files take the capacitance 12% higher and 12% lower
than the kit's nominal extraction, as sign-off does. They are the final
layout stage's extraction, while sign-off extracts the block again, so its
slacks can differ from those of the views by some tens of picoseconds.

Use each model only in its own mode, with ``test_mode`` and ``scan_en`` low
for the functional models and high for the shift models. Setup, hold and
clock-to-output are given against the clock at the ``clk`` pin. Apply the
block's derates at the top, 0.95 early and 1.05 late on cells and nets, as
the resolved constraints do, but do not derate the models' own checks. The
models carry the derates in their setup and hold checks but not in their
delay arcs, so without them the late clock-to-output at ``irq`` reads about
5% short and the early one about 5% long (*Kutchel-TC hand-off views*,
Timing models).

The resolved constraints time the inputs exactly as the block's own
constraints do. Outputs read up to 174 ps worse in the base revision and
187 ps in the ECO revision, because a plain number cannot carry the credit
for the clock path that the launching register shares with the reference
register. The files keep the ``set_driving_cell`` lines,
which name the kit's ``sg13g2_buf_4``, so read the kit's standard-cell Liberty
beside the models or put your own drivers in their place.

Known weaknesses and open checks
--------------------------------

These points were not checked, or hold with a limit, in both revisions:

* The kit's extra DRC rules and the density rules were not run, because the
  sign-off configuration leaves them out for a design of this size. The block
  holds no metal fill, so fill and density over its area are left to the top.
* The SRAMs are black boxes in DRC and LVS. Their layouts are the kit's own,
  compared with their GDS files but not checked inside.
* The IR drop is static, with every supply pin line held at its ideal voltage.
  Dynamic drop was not analysed, and the rows hold plain fill cells with no
  decoupling capacitance.
* Power was computed from activity without cell delays, so glitch power is
  left out.
* The typical corner's latest clock pin was not measured, only its mean
  arrival.
* Capture cycles in test mode are not a timing mode of their own, and the
  recovery and removal of ``rst_n`` in test mode are not timed.
* A change of ``scan_en`` is timed in neither mode. The hand-off views give
  only the window in which it may change.
* There is no shift model or shift constraint at the typical corner.
* No top has been placed or routed with the abstract, so routing across the
  block on TopMetal2 is untried. The abstract does not carry TM2.bR, and it
  has no obstructions on the cut layers, so a via of the top into the block
  is kept out only by the TopMetal1 obstruction.
* The resolved constraints are pessimistic on output paths by up to 187 ps,
  and the views are timed on the final layout stage's extraction, not on
  sign-off's own.
* The copy throughput of 4.0 Gb/s per engine holds while the backlog is deep.
  In rounds that the engines drain, cut-through copies taken by idle engines
  give 3.73 to 3.95 Gb/s per engine.
* Three mutants survive (two of 30 over all modules, one of 20 in control
  logic), with the reasoning in *First mutant run*.
* In the sign-off's register-by-register check against the RTL, the compare
  points that it cannot prove rest on 20,000 random cycles. In the base
  revision (sign-off run 13) these are nine: engine 1's ``crc[6]``, four
  bits of its ``fcs_held`` and three of its ``tx_data``, and the
  scheduler's ``grant_slot[8]``. In the ECO revision (ECO sign-off 12) they
  are eleven, all of engine 1: ``crc[6]``, six bits of ``fcs_held`` and four
  of ``tx_data``. No run of 64 found a difference.
* A tap drops its staged frame at the start word of any frame that comes
  while an event frame waits behind it, even where the write bus would have
  written the staged frame before the new frame's words reached it.
  *Kutchel-TC interface*, Admission and cut-through, states this rule, and
  the bench case ``staged``, run after the case ``overload`` in the run
  ``test=overload``, checks it.

The ECO revision has these further limits:

* Its scan chains are the base's, carried into the netlist in their order.
  The own scan shift and reset checks passed on its layout
  (*Kutchel-TC ECO revision*, Scan and reset checks), but no capture
  pattern was simulated, in either revision.
* The uplink precedence check covers only the copies that the test cases mark
  for it, and the reference model's timing of the uplink wait is its own
  reading, because the specification gives no figure for it. The late-copy
  flag's cycle is stated and checked exactly in one bench case
  (*Kutchel-TC ECO revision*, Limits).
* Its new logic is made from spare cells, which cannot be sized. Its layout
  meets setup by +0.095 ns in the flow's timing (run ``admit 3 ECO``), on a
  path of the base, whose own layout meets it by +0.093 ns (run ``admit
  3``). The ECO's wait register meets setup by +0.278 ns and the late
  copy's registers by +0.757 ns or more (*Kutchel-TC ECO revision*,
  Layout).
* A copy of a frame still being received gets no uplink precedence
  (*Kutchel-TC interface*, Revisions).
