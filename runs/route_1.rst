First routed layout
===================

The netlist of 173,899 cells (34,058 registers, 447 clock gates, ten SRAMs)
was taken from the floorplan through the clock tree, global and detailed
routing, an ECO round on extracted wires, and the final database, DEF, GDS
and views. Slacks are from ``constraints/func.sdc`` with propagated clocks
once the tree stands: at placement and the tree stage on placement
estimates, at global and detailed route on the global routes, and from the
ECO stage on on extracted wires.

Results
-------

================  =========  ========  ========  ========  ==========  ==========
Stage             WNS (ns)   TNS (ns)  Hold      Overflow  Router      Run time
                                       (ns)      (edges)   violations
================  =========  ========  ========  ========  ==========  ==========
place             -1.878     -118.78   -0.682                          60 s
tree, unrepaired  -2.225     -189.43   -0.240                          40 s
cts               -0.852     -53.34    +0.094                          100 s
grt               +0.116     0.00      +0.100    6                     40 s
route             +0.116     0.00      +0.100    0         0           20 s
route, extracted  -0.230     -0.86     -0.027
eco               +0.145     0.00      +0.111              0           100 s
final, slow       +0.14                +0.33                           35 s
final, fast       +1.47                +0.11
================  =========  ========  ========  ========  ==========  ==========

Hold in the table is the worse of the slow and fast corners. The cell area is
5,522,188 um2 with the SRAMs, 67% of the core. The routed design has
15.2 m of wire and 1.83 million vias, none above TopMetal1, and
``check_antennas`` finds no net. Each stage ran on 4 threads, the detailed
routes on 8. Synthesis took 2.5 minutes, so an RTL change reaches the GDS in
about 12 minutes.

The clock tree, on extracted wires at the slow corner:

=========================================  ======================
Figure                                     Value
=========================================  ======================
Insertion delay, registers and SRAMs       1.67 to 2.94 ns
Port registers (1,309) around their mean   -0.09 to +0.19 ns
SRAM lead over its pin registers           0.95 to 1.09 ns
Trunk                                      15 sg13g2_buf_16
Tap balance                                5, 4, 1 and 0 cells
SRAM lead cells                            4 to 6 sg13g2_buf_16
=========================================  ======================

Clock tree
----------

The first tree ran the trunk with a buffer every 350 um and built the tap
trees and the gated trees in one call. It reached the taps in 1.66 ns and
the registers at up to 3.83 ns, because the trees behind the clock gates
were not balanced against the rest (an engine's gate drives 1,271
registers)::

   clkbuf_leaf_102_clk_trunk_se_along_2_out/Y (sg13g2_inv_8)    2.477
   g_engine[0].u_engine.u_gate.u_cell/GCLK (sg13g2_slgcp_1)     2.678
   ...
   g_engine[0].u_engine.origin_as$_DFFE_PP_/CLK                 3.834

A buffer every 800 um took the taps to 1.15 ns, and building the gated trees
first let the tap trees allow for the delay behind the gates. The quadrants
then still differed by 0.5 ns (the south-west tap's registers at 2.31 ns,
the south-east's at 2.82), which spread the port registers from -0.33 to
+0.39 ns around their mean. Delaying each early tap by buffers until it
meets the latest brought that to -0.11 to +0.21 ns.

SRAM clocks fed straight from the taps led their registers by 1.3 to 1.5 ns
on placement estimates. Buffers ahead of each SRAM's clock buffer set the
lead to 0.8 to 1.0 ns there. On extracted wires the whole tree is about
0.2 ns faster than the estimate, and the lead came out at 0.95 to 1.09 ns.

Hold on extracted wires
-----------------------

The detailed route met hold on the global-route estimate, and the final
stage first reported hold met too, but it timed without wires: the
extraction reached the timer only through ``-for_timing``. With it, the
routed design missed by 0.03 ns at hold and 0.23 ns at setup, most of the
hold misses at the SRAMs' data inputs::

   g_sram[4].u_port.u_sram.u_macro/A_DIN[31]    0.90    0.79   -0.11 (VIOLATED)
   g_sram[3].u_port.u_sram.u_macro/A_DIN[31]    0.96    0.86   -0.11 (VIOLATED)

The ECO stage repaired both on the extracted wires with the unchanged cells
locked, added about 4,600 hold buffers, took the wires off the nets whose
pins changed or moved (about 10,000) and routed them again with no
violation.

Sign-off
--------

The first partial sign-off could not read the DEF: the flow had used the
kit's technology LEF, which names its top via rules ``viaTop1Array`` and
``viaTop2Array``, while sign-off reads the flow platform's, which has
``viagen56`` and ``viagen67``::

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

The layout now takes its technology and cell LEF from the platform, as
sign-off does, and the GDS merge reads the same files.

The partial sign-off (slack, electrical, clocks, sdc, constrained, exceptions,
placement, routing, antenna, grid, macros) then read the layout of the first
ECO round (setup +0.161 ns and hold +0.106 ns in the flow):

===========  ======  ==================================================================
Check        Result  Items
===========  ======  ==================================================================
placement    pass    3 of 3
antenna      pass    1 of 1
grid         pass    7 of 7
macros       pass    7 of 7
clocks       pass    10 of 10
sdc          pass    20 of 20
constrained  pass    19 of 19 (rst_n is timed by its set_max_delay alone)
exceptions   pass    3 of 3
slack        fail    38 of 39: setup at the slow corner -0.061 ns, 2 of 69,110 endpoints
electrical   fail    16 of 19: one load of 304 fF (limit 300), and 5 input ports that
                     meet logic with no buffer
routing      pass    6 of 6
===========  ======  ==================================================================

::

   fail setup/func/slow_1p08V_125C: -0.061251 ns (at least 0),
        g_engine[1].u_engine.head[204]$_DFF_PP0_/Q to u_read_xbar.status[265]$_DFF_PP0_/D
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _141101_/Y 304 fF (at most 300)
   fail port_buffers: 5 ports meet logic with no buffer or pad between:
        rst_n, tx1_ready, tx2_ready, tx7_ready, tx8_ready

Its router check first found Metal2 spacing and width markers in two of its
tiles (tile37 and tile46, 48 and 66 markers) and then cleared all of them on
its finer tiles, so the routing passed. Sign-off gave setup -0.061 ns, hold
+0.111 ns, 15.2 m of wire and 4,007,400 um2 of cells without fill.

Sign-off's extraction reads the routed design about 0.2 ns slower than the
flow's, and its capacitance 1% higher. The ECO stage was extended for these:
it puts an sg13g2_buf_4 behind every input port whose net reaches logic
other than buffers and registers (450 ports, ``rst_n`` included), repairs
with 10% of the slew and capacitance limits and 0.1 ns of setup in hand,
and then repairs hold. A first try with 0.25 ns in hand ended at -0.23 ns,
because setup repair with the placed cells locked gave up (RSZ-0062) and
hold repair then took back what it had gained. The second round gave the
figures in the table above. The ECO stage now reads the routed design's
wires from a SPEF written by the route stage, rather than extracting in its
own session, so that no net that it leaves alone loses the router's patches.
This last layout has not been through the partial sign-off.


Setup paths for the RTL
-----------------------

The placement of this netlist missed by 1.88 ns, against 0.23 ns for the
netlist before it, on the transmit stage of port 8 and the engines'
``fcs_held`` and ``tx_data`` registers. Repair closed them on the routes,
but they remain the paths with the least slack at the end (+0.16 ns)::

   g_engine[2].u_engine.fcs_held[25]$_DFFE_PP_/D    10.14    9.98    0.16 (MET)
   g_tx[8].u_port.tx_data[8]$_DFFE_PP0P_/D           9.82    9.65    0.17 (MET)

Not checked
-----------

Global routing ended with 6 gcell edges one track over capacity, around the
config registers, which the detailed router resolved. DRC, LVS, power, drop,
equivalence and gate-level simulation of the routed netlist were not run.
The SRAM lead is measured against the registers that drive the SRAM's
inputs.
