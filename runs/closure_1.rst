Setup closure of the frozen layout
==================================

Sign-off run 3 read the layout of the frozen RTL at -0.244 ns of setup slack
on 52 endpoints, where the flow's own timing had read -0.06 ns. The worst
paths ran from the copy engines through the transmit crossbar to the
transmit-port registers, and from ``tx7_ready`` to port 7's registers. Three
layout runs from the same netlist (176,629 cells) found and removed three
causes. Each was judged with ``signoff run signoff/kutchel_tc.toml --only
slack,electrical,clocks`` on its routed design.

Causes
------

The legalizer keeps every cell that is not in a guide's group out of the
guide's region. The transmit strips along the south edge held their own
cells and nothing else, and the row just above them held 1,581 cells: the
repair, hold and port buffers of the transmit paths. The buffered ``tx7_ready``
net ran from the pin 600 um west along that row and back::

   0.155    8.138 ^ port_buffer_72272598/X (sg13g2_buf_8)     at x 2,801 um, y 121 um
   0.101    8.532 ^ rebuffer34325/Y (sg13g2_inv_16)           at x 2,174 um, y 121 um
   ...      14 inverters
   0.178   10.026 ^ g_tx[7].u_port.start$_DFF_PP0_/D           at x 2,604 um, y 49 um

The guides are now released once global placement has used them (run
``closure 1``). The transmit paths left the list of failing endpoints, and the
worst path became a copy engine's head register to the read crossbar's status
register, through a nand4_1 driving 80 fF at 1.44 ns of slew.

The post-route stage locked every placed cell during its repairs, so that
only new cells would move in its legalization. Locked cells can't be resized,
so the setup repair left that nand4_1 and its like in place and gave up. The
stage now locks only the cells that the repairs left unchanged, and only
around the legalization (run ``closure 2``). The flow then read +0.140 ns, but
sign-off still read -0.249 ns on 3 endpoints, again on the crossbar::

   1.004    4.684 v _147024_/Y (sg13g2_inv_1)          169.8 fF, slew 0.896 ns
   1.011    5.695 v rebuffer35252/X (sg13g2_buf_1)     181.7 fF, slew 0.938 ns
   1.609    7.304 ^ _192064_/Y (sg13g2_a22oi_1)        105.0 fF, slew 1.432 ns
   1.887    9.191 v _207640_/Y (sg13g2_nand3_1)        110.1 fF, slew 1.587 ns
                   -0.249 ns at sign-off, slow corner

The kit's extraction rules are nominal, and sign-off takes every capacitance
12% higher at the slow corner (and 12% lower at the fast one). The delay of a
weak cell on a long wire grows with its load, which the 16% net derate of the
earlier post-route repair did not touch. The post-route, final and view
stages now read each corner's SPEF with its capacitances scaled so
(``flow/scale_spef.py``), and the repair keeps every net under a 0.75 ns
transition of the flow's own, far below the library's limit (run ``closure
3``).

Results
-------

========================  ==========  ==========  ==========
Stage, slow corner        closure 1   closure 2   closure 3
========================  ==========  ==========  ==========
place, WNS (ns)           -1.919      -1.919      -1.919
cts, WNS (ns)             -0.430      -0.430      -0.430
grt, WNS (ns)             +0.200      +0.200      +0.200
route, WNS (ns)           -0.322      -0.322      -0.322
eco, WNS (ns)             -0.322      +0.140      +0.156
final, hold (ns)          +0.106      +0.106      +0.116
sign-off setup (ns)       not run     -0.249      +0.177
sign-off hold (ns)        not run     +0.109      +0.118
========================  ==========  ==========  ==========

Up to the route stage the runs are the same layout. In ``closure 3`` the
post-route stage added 2,997 buffers for the transition limit, 5,314 buffers
and 5,157 resized cells for setup, 845 port buffers and 4,767 hold buffers,
and routed 30,305 nets again with no router violation or antenna net. The
cell area rose to 5,645,355 um2 (68% of the core, from 67%). The flow's final
slow-corner setup of +0.16 ns lies within 17 ps of sign-off's.

The electrical and clocks checks passed on both layouts that sign-off read.
With the higher capacitance the clock's insertion delay at the slow corner
reads 1.60 to 2.87 ns (limit 3.0 ns) and the port registers lie within -0.08
to +0.12 ns of their mean, in the flow's clock report.

The transmit ports' ready paths, the original worst, now meet with room. No
other setting of the flow was changed between the runs.
