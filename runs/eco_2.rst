ECO revision: layout and first sign-off
=======================================

The ECO revision was laid out with ``make eco`` on the signed-off base layout
(sign-off run 5): the late copy mapped from a netlist that carries it alone,
uplink precedence added by hand (``flow/eco_precedence.tcl``), the new cells
legalized with all others locked, the changed nets routed, and one repair
round on the extracted routes (``flow/7_repair.tcl``).

=================================  =======  =======  =======  =======  ==========  ==========
Step                               Cells    Cells    Cells    Cells    Setup WNS   Hold
                                   added    removed  resized  moved    (ns)        (ns)
=================================  =======  =======  =======  =======  ==========  ==========
late copy mapped                   37       6        0        0
uplink precedence by hand          15       0        0        0
legalized and routed                                                   -2.467      +0.116
repair round                       44       0        75       0        +0.034      +0.104
ECO revision against the base      96       6        75       0        +0.034      +0.104
=================================  =======  =======  =======  =======  ==========  ==========

The slacks are the flow's, at the slow corner with sign-off's capacitance.
Before the repair round the worst paths were the new ones: ``port_state_q[9]``
driving 165 fF to the uplink wait logic in the middle of the die, the wait
net on an or2_1 to the eight edge-port masks (326 fF, 2.0 ns of slew), and
the late flag's path from an engine's residence sum to ``irq``. The repair
buffered 44 nets and resized 75 cells, all within the 200 cells that an ECO
may add or resize. No router violation or antenna net remained.

The own checks passed on the ECO layout: clock insertion 2.884 ns at the slow
corner, port registers within 140 ps of their mean, TopMetal2 spacing 0
violations (``make check-clock check-tm2 CHECKS_FLOW=build/eco/flow``). The
scan shift check was not run on it; the chains are the base's, carried into
the netlist in their order, and the hand ECO leaves every scan input on its
register's own output.

Sign-off
--------

``signoff run signoff/kutchel_tc_eco.toml --record -j 8`` ran alone. A first
try failed parasitics on the 14 new nets of the hand ECO, which shared their
names with the cells driving them, and was stopped; the nets were renamed.
The second try was stopped by the kernel for want of memory after 32
minutes, at 25 GB, in its DRC and LVS steps: the ECO configuration also reads
the base layout for the frozen check. The checks that finished all passed:

===========  =======  ============================================================
Check        Verdict  Figure
===========  =======  ============================================================
design       pass     the ECO copy's design file
size         pass
bench        pass     12 of 12 runs of the ECO bench on the ECO RTL
structure    pass
placement    pass
antenna      pass
equiv        pass     the routed ECO netlist against the synthesis of both patches
grid         pass
macros       pass
crossings    pass
frozen       pass     ports, pins, pin order, outline and clock tree as the base's
parasitics   pass
electrical   pass
corners      pass
slack        pass     setup +0.175 ns (slow), hold +0.118 ns (fast)
coverage     pass
gatesim      pass     every run on both netlists, four start states
===========  =======  ============================================================

Mutants, power, IR drop, rtl, LVS, DRC, routing, clocks, the constraint
checks, the disturbance goals and the record did not run, so the ECO revision
is not signed off. The next run needs fewer parallel jobs (``-j 4``) or the
machine to itself with nothing else resident.
