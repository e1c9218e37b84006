Admission behind an earlier frame mended, both revisions laid out again
=======================================================================

Release 1.4 admitted a frame that was picked while its tap still wrote an
earlier frame, and gave its copies cut-through slots. The tap's first drop
case, a start word while a complete event frame waits behind the frame being
written, could then drop that frame after one of its copies had started, or
while the drop was still on its way to the engines, and the transmit port
closed the copy with an abort word. Commit 62ce9ea admits a frame only when
its tap holds no earlier frame, so a frame picked behind another has its
copies start after its end word is written, and a frame whose end word is
written is not dropped. The ``after_admit`` registers, which could then only
hold zero, are gone.

Bench case ``admitbehind`` (run ``test=reset``) drives the failing cases:
case A, case B with port 3's MAC holding Z's copy until cycle 178 after the
flood, the same held until cycle 182, six rounds of mixed traffic in drawn
formats from one uplink, and a section in which the frame behind is kept and
copied. On release 1.4's write arbiter it fails in both revisions with 21
``copy-port`` and 66 ``irq`` mismatches. The first is case A's B:

.. code-block:: text

   copy-port: admitbehind frame 13 from port 8 (start cycle 752): copy on
   port 3 accepted at cycle 801, but that port may not send it (may 0000000000)

Port 3 takes 20 words of B (cycles 801 to 820) and then an abort word
(cycle 826), and case B's B has four words and an abort word. Case A alone
and case B alone each fail with two ``copy-port`` rows. On the mended RTL
all twelve runs pass in both revisions. The model now admits a frame for
certain only where every earlier event frame of its tap has surely been
written, and rules admission out where one surely is still being written
(*Test case files*, Timing allowances), which makes case ``overload``
looser (see the README's weaknesses). The first mutant run with the case
found mutant 26 surviving (a tap that drops its frame as soon as another
waits), and the kept section catches it.

The runs below were made on one day on the same machine, each at the flow's
pinned thread counts.

Base layout
-----------

Run ``admit 1`` (commit 0c932ce, flow scripts as at release 1.4) laid out
the new netlist of 176,588 cells in the held outline and missed setup by
0.073 ns:

.. code-block:: text

   progress: place        WNS  -2.322  TNS    -388.26  hold  -0.684
   progress: cts          WNS  -1.217  TNS     -18.21  hold   0.100
   progress: grt          WNS   0.059  TNS       0.00  hold   0.069  overflow 19
   progress: route        WNS  -0.594  TNS     -14.90  hold  -0.014  overflow 0  DRC 0
   progress: final        WNS  -0.073  TNS      -0.16  hold   0.112  overflow 0  DRC 0

The worst path ran from ``tx9_ready`` to ``abort_ahead[0]`` of port 9's
transmit stage, 2.5 mm west and back along the south edge:

.. code-block:: text

   rebuffer82998/X (sg13g2_buf_16)    3300 um   8.341
   remap61632/Y (sg13g2_nor2b_2)       767 um   8.707
   rebuffer44823/Y (sg13g2_inv_16)    2361 um   9.163
   _189802_/Y (sg13g2_nand3_1)        3312 um   9.374   slack -0.073

The gate that joins the port's ready term with ``tx_hold`` had been put in
port 1's placement strip. The flood that finds each transmit stage's cells
crosses the ``tx_hold`` nets that all ten ports share, and on this netlist
it reached two of port 9's gates from port 1 first. The clock-tree repair
then judged the path out of reach (-1.22 ns) and left it to the routed
repair, which took it to -0.073 ns. Commit e4549cb gives each gate in a
strip the strip of the one port whose cells it drives, until no gate moves
(19 moves in 2 rounds). The path then reads +0.815 ns at placement.

Run ``admit 2`` (commit e4549cb):

.. code-block:: text

   progress: place        WNS  -3.498  TNS    -171.23  hold  -0.683
   progress: cts          WNS   0.083  TNS       0.00  hold   0.100
   progress: grt          WNS   0.132  TNS       0.00  hold   0.097  overflow 33
   progress: route        WNS   0.126  TNS       0.00  hold  -0.006  overflow 0  DRC 0
   progress: final        WNS   0.093  TNS       0.00  hold   0.115  overflow 0  DRC 0

Placement's worst slack is lower than before, on scheduler paths from
``port_state_q[9]``, which the tree's repair closes. The worst path of the
final layout is engine 2's ``fcs_held[21]``. The flow gate and every base
own check passed: latest clock pin 2.921 ns
(``g_sram[0].u_port.slot_overlong[9]``), TopMetal2 spacing, reset X, reset
flops, and a shift through all 16 chains. The spare groups are 167 of 29
cells (4,843 cells), where run ``abort 1`` had 146. The median distance from
a register to its nearest spare group is 111 um and the largest 396 um, with
20 registers beyond 360 um (eight in the SRAM ports, five in the receive
taps, four in the write arbiter and three in the transmit ports).

Sign-off run 12 (``runs/signoff_12.rst``) read run ``admit 2`` and failed
its electrical check on one item::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

A repair had put a buffer on ``rst_n`` beside the reset synchronizer's first
stage, and the post-route stage takes a port that meets only buffers and
registers as buffered. Sign-off counts a register's D as logic. Commit
38c25e1 leaves an input port as it is only where it meets buffers alone, and
run ``admit 3`` redid the layout from the routed design of run ``admit 2``:
738 ports buffered where 727 were, ``rst_n`` now drives one buffer, and the
final figures stayed as they were (``WNS 0.093``, hold ``0.115``, 0 router
violations). The placement, the tree, the spare groups and the scan chains
are those of run ``admit 2``. On run ``admit 3`` the latest clock pin is
2.921 ns, and the next states that the ECO's wait register reads meet setup
by 1.106 to 1.885 ns.

ECO layout
----------

Runs ``admit 2 ECO`` and ``admit 3 ECO`` made the ECO revision as a
metal-only change on runs ``admit 2`` and ``admit 3``, with the scripts of
release 1.4, each at the first try. Both bound the same 131 spares, with the
same five spare flops:

==========================  ==============  ==============  ==============
Figure                      abort 1 ECO b   admit 2 ECO     admit 3 ECO
==========================  ==============  ==============  ==============
Worst slack (ns)            +0.134          +0.096          +0.095
Worst path                  a base path     a base path     a base path
Wait register (ns)          +0.245          +0.282          +0.278
Loop through grant (ns)     +0.46           +0.54           +0.54
Late registers (ns)         +0.893 or more  +0.767 or more  +0.757 or more
Spares in use               124             131             131
Late copy / uplink          88 / 36         97 / 34         97 / 34
Late proof                  140 s           68 s            56 s
Final proof                 159 s           181 s           165 s
==========================  ==============  ==============  ==============

On run ``admit 3 ECO`` hold is +0.115 ns, 0 cells are added, removed,
resized or moved, and the worst path is the base's ``fcs_held[21]`` of
engine 2. Both proofs were equivalent, ``make eco-uplink-check`` found the
wait term equal in every cycle of the 12 ECO bench runs with case
``admitbehind`` in them, and the ECO's flow gate, clock and TopMetal2
checks, flop check (5 spare flops in use, each on a base clock leaf, in its
chain and on a reset from logic), spare count, scan shift, reset X, reset
flops and view check passed.

SHA-256 of run ``admit 3``: base netlist ``8663e7ed...``, base DEF
``9c45778e...``, ECO DEF ``81df010f...``.
