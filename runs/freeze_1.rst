Layout of the frozen RTL
========================

The frozen RTL (176,629 synthesized cells with four engines, 34,042 flops,
447 clock gates and ten SRAMs) was taken from synthesis to the GDS and the
hand-off views with ``make synth flow``. The floorplan at 55% gave a die of
3,696.96 by 2,336.04 um (8.636 mm2, aspect 1.58) and a core of 3,636.48 by
2,275.56 um at 54.9%. Slacks are from ``constraints/func.sdc`` at the slow
corner, on placement estimates up to the tree, on global routes at global and
detailed route, and on the flow's own extraction from the post-route stage on.

Results
-------

================  =========  ========  ========  ========  ==========
Stage             WNS (ns)   TNS (ns)  Hold      Overflow  Router
                                       (ns)      (edges)   violations
================  =========  ========  ========  ========  ==========
place             -0.985     -201.62   -0.684
tree, unrepaired  -1.342     -379.46   -0.254
cts               -0.568     -38.26    +0.094
grt               +0.126     0.00      +0.100    1
route             -0.101     -0.32     +0.001    0         0
eco               -0.059     -0.27     +0.104              0
final, slow       -0.06                +0.31
final, fast       +1.39                +0.10
================  =========  ========  ========  ========  ==========

The cell area is 5,578,695 um2 with the SRAMs, 67% of the core. The final
stage found no unconstrained endpoint, unconnected supply pin or unrouted
net. The post-route stage buffered 780 ports and added 4,716 hold buffers.
The whole run took 14 minutes, and the post-route stage with its 16% wire
derate 5 more.

The clock tree, on the flow's extraction at the slow corner:

=========================================  ======================
Figure                                     Value
=========================================  ======================
Insertion delay, registers                 1.57 to 2.74 ns
Port registers (1,309) around their mean   -0.09 to +0.12 ns
SRAM lead over its wrapper registers       0.89 to 1.10 ns
=========================================  ======================

Worst path
----------

The worst setup paths end at transmit-port 7's registers and start at
``tx7_ready``, whose 5.2 ns input delay leaves 2.56 ns inside the block. The
port's registers were placed far from their pin, so the path crosses about
1.5 ns of inverter chain::

   5.200    7.782 ^ input external delay
   0.158    7.995 ^ port_buffer_72272598/X (sg13g2_buf_8)
   ...      16 inverters of the wire to the port
   0.183    9.745 ^ g_tx[7].u_port.start$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
            10.059  required, -0.06 ns in the flow

Each transmit port has a suggested region in a strip under its pin group,
which the placer may leave, and some of port 7's ready logic went far from
it. An exclusive fence for each port's ready logic beside its pins is the
next fix of the floorplan, and the miss is listed until then.
