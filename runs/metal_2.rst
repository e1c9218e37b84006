ECO revision as a metal-only change, registered forms
=====================================================

Try 5 lays out the ECO revision of release 1.2 on release 1.1's base layout,
unchanged, with the two changes in their registered forms (*Kutchel-TC
interface*, Revisions). Each engine's late flag is a register beside its
residence logic, so ``irq`` is one cycle further from the residence test, and
the uplink wait term is a register loaded from the next state of the registers
it reads, so the edge ports' masks take it straight from a flop. The five new
registers are spare flops: each keeps its name, clock leaf, reset and place in
its scan chain, and only its D pin and the loads of its Q change
(``flow/eco_spares.tcl``). The flow's slacks are at the slow corner on the
extraction of each stage, as in ``metal_1.rst``.

Run 5a, made with working-copy scripts between commits bf37d7e and 3ce07ca,
mapped the late copy as try 4 did. Synthesis of the changed RTL also mapped
eight cells of engine 2's FCS logic another way, and the mapping rebuilt them
from spares 130 to 170 um away. That path missed by 1.044 ns and nothing else
did. Run 5b (commit 3ce07ca) confines the mapping to the logic that links to
the new registers: new cells and rewired base cells are followed from the
registers' inputs back and from their outputs forward, and every other change
is undone. In run 5b that took out eight new cells and gave two rewired base
cells their nets back, and the late copy's proof passed on the result.

===  ==========================  ==========  ==========  ==========  ==========  ================================
Try  ECO                         WNS after   WNS after   WNS final   TNS final   Worst endpoint, final
                                 mapping     repair
===  ==========================  ==========  ==========  ==========  ==========  ================================
4    release 1.1's forms         -4.797      -0.535                  -6.01       ``grant_slot[15]`` -0.54,
                                                                                 ``irq`` -0.49
5a   registered forms            -1.900      -0.74       -1.044      -1.35       ``g_engine[2].fcs_held[27]``
5b   registered forms, mapping   -1.900      +0.014      +0.014      0.00        ``u_scheduler.grant_slot[1]``
     confined                                                                    +0.014
5c   as 5b, a buffer on each     -1.900      +0.085      +0.085      0.00        ``g_tx[7].tx_data[10]``, a base
     used spare flop's loads                                                     path; the wait register +0.097
===  ==========================  ==========  ==========  ==========  ==========  ================================

Run 5b met setup, but a partial sign-off of its layout (frozen, slack,
electrical and clocks) failed the electrical check on one pin:
``spare_73_sdfrbpq_1_0/Q`` drove 9 loads, the eight masks and its chain,
where the limit is 8. The spare binding held every net named after a spare,
so neither the boost nor the repair could buffer a spare flop's Q. Run 5c
(commit add2ada) keeps each used spare flop's scan load on its Q and hands
its other loads to a spare buf_8 within 180 um, and lets the repair buffer
the chain net. That also took the wait register's clock-to-output off the
grant path.

Runs 5b and 5c left cells and fill exactly as in the base layout (0 cells added,
removed, resized or moved), with no router violation, no antenna net and no
overflow after the final stage. Hold stayed at the base layout's +0.113 ns.
The late copy took 39 spares and uplink precedence 22. Twenty-nine spare
buf_8s boost long ECO nets and the two repair rounds took 36 more buffers, so
126 of the 2,992 spare gates and flops are in use (``7_fix_spare_count.rpt``).

The registered forms take both of try 4's misses off their paths. Slacks of
run 5b at the D pins that the changes reach, from a timing query on the final
database:

=============================================  ==========  ================================
Endpoint                                       Setup (ns)  Note
=============================================  ==========  ================================
``u_config.irq``                               +2.292      -0.49 in try 4
``u_config.status[3]``                         +4.995
late flag spares 33, 63, 133 and 123           +1.070      worst of the four
wait term spare 73                             +0.099      through the grant logic
``u_scheduler.granted[8]``, ``[9]``            +0.663      +0.95 and +1.24 in the base
``u_scheduler.eligible_q[8]``, ``[9]``         +0.683      +0.87 in the base
``g_engine[0]``, ``[2]`` ``product_sum``       +0.174      +0.45 and +0.26 in the base
=============================================  ==========  ================================

In run 5b two paths held the margin. The wait term's flop is a spare
sdfrbpq_1 whose Q drives its chain and the eight masks, 160 fF with a
0.82 ns transition, so its clock-to-output takes 0.98 ns ahead of the grant
logic, and ``grant_slot[1]`` meets by 14 ps. Its own D is reached from its Q
through the masks, the grant logic and ``granted``'s next state, the loop that
the review's R3 names, and meets by 99 ps. The late flags' new loads on the
residence sums took 0.28 and 0.10 ns from the multipliers of engines 0 and 2.

In run 5c the scheduler's grant registers meet by +0.329 ns
(``grant_slot``) or more, the wait register's loop by +0.097 ns, and the
worst path of the layout, +0.085 ns at ``g_tx[7].tx_data[10]``, is the base
layout's own. The other endpoints of the table moved by less than 20 ps,
except ``granted[8]`` and ``[9]`` at +0.851 and +0.992 ns. Run 5c uses 132
spares, six buffers more than run 5b, five of them one on each used spare
flop's loads.

Both proofs passed on runs 5b and 5c: the mapped netlist against the RTL with the
late copy alone (89 and 91 s) and the final netlist against both changes
(95 s each). The own checks on the layout of run 5c passed: the clock tree at
both corners and in both modes (insertion delay 2.979 ns, port registers
within 204 ps of their mean), TopMetal2 spacing, the ECO flop check with five
spare flops in use, each on a base clock leaf, in its chain and on a reset
from logic, the scan shift through all 16 chains at the base lengths, the
reset X check on the final netlist, the view check, and every ECO bench run
with the uplink wait check. A third try was not needed.
