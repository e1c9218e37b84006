RTL repairs laid out again
==========================

Five faults of the RTL were mended (commits 1ff1d71 and be4bf5c), each with
a testbench case that fails on release 1.2's RTL and passes on the mended one
(commits d80f8b8 and a7caca9):

=====================================  ==========================================  ==========================================
Fault                                  Case, and its first failure on 1.2's RTL    Mend
=====================================  ==========================================  ==========================================
A frame abandoned after its flags      ``abandon`` (run ``reset``):                the scheduler keeps a release of a held or
word hangs its copies, their ports     ``copy-missing`` on every later Sync        granted slot (``abandoned``) until it
and engines                                                                        withdraws the grant or aborts the copy; a
                                                                                   token closes its copy behind the words
                                                                                   queued in the transmit port
A staged frame that moves up at the    ``moveup`` (run ``overload``):              the tap drops and cancels that frame in
next start word is overwritten at its  ``copy-port``, the frame sent with the      the cycle of the switch (``head_lost``)
head                                   next frame's header
Short falls of ``port_state`` around   ``fallgrant``, ``fallstart`` (run           a fall is kept while the grant waits or is
a copy's grant and start               ``portstate``): ``copy-after-fall``         taken (``fell``); after a fall the port
                                                                                   takes a start word only once up three
                                                                                   cycles
A copy cut at its tail by a fall       ``tailcut`` (run ``portstate``):            the transmit port reports words lost to a
leaves ``copy_cut`` clear              ``cut-irq``                                 fall (``cut``), which set ``copy_cut``
One configuration frame's delays and   ``configtake`` (run ``config``):            the ingress and link delays are taken with
ratio taken in two cycles              ``copy-data``, old egress delay and ratio   the egress delay and the ratio
                                       with new ingress and link delays
=====================================  ==========================================  ==========================================

The simulator's twelve runs pass on the mended RTL, and the bench lane of
continuous integration (``lock``, ``design``, ``bench``, ``coverage`` and
``mutants``, and the ECO revision's bench and wait-term check) passed on it
before the layout.

Base layout
-----------

The first layout of the mended RTL (run ``repair 1``, commit be4bf5c) met
setup by +0.066 ns in the flow's timing and routed with no violation, but the
own clock check failed::

   clock_check: insertion delay 3.036 ns at g_tap[7].u_tap.g_stage[12].word[30]$_DFF_P_/CLK, earliest 1.740 ns, over 34555 clock pins
   clock_check: MISS insertion delay 3.036 ns is over 3.0 ns

The south-east quadrant holds 13,207 of the tree's sinks. The tree builder
gave its tree an sg13g2_buf_8 root that took 0.29 ns to drive its first
level, so that quadrant's registers came out latest (a mean of 3.004 ns at
the balance step, against 2.258 to 2.677 ns for the others), and the balance
pulled the other three up to it.

=========  ===================================  ==========  ==========  =========  ==================  ===============
Run        Change                               Base WNS    Latest      Tap means  ECO WNS             Taken
                                                (ns)        register    (ns)       (ns)
                                                            (ns)
=========  ===================================  ==========  ==========  =========  ==================  ===============
repair 1   none                                 +0.066      3.036       2.677,     -0.321              no
                                                                        3.004,
                                                                        2.258,
                                                                        2.521
repair 2   buf_16 root on all four quadrant     +0.049      3.054       2.676,     not run             no
           trees                                                        2.799,
                                                                        2.955,
                                                                        2.547
repair 3a  buf_16 root on the two south trees   +0.102      2.853       2.676,     +0.049              yes
           alone                                                        2.799,
                                                                        2.232,
                                                                        2.364
repair 3b  as 3a, and the uplink registers'     -0.000      2.860       as 3a      -0.673              no
           next states held 0.5 ns early in
           each repair
=========  ===================================  ==========  ==========  =========  ==================  ===============

Tap means are south-west, south-east, north-west and north-east. Runs
``repair 2`` and ``repair 3b`` were made with working copies of commit
7f13f38; commit dd029ab holds run ``repair 3a``. A buf_16
root on every tree (run ``repair 2``) sped the south-east tree up by 0.2 ns
but slowed the north-west one by 0.7 ns, so only the south trees take it
(commit dd029ab). Run ``repair 3b`` tried to give the ECO's spare gates more
room: it held the next states of ``eligible_q``, ``receiving_q`` and
``granted`` of ports 8 and 9 to 0.5 ns under the period in a repair pass that
moves no clock, and released them. The base then missed by a hair and the ECO
by 0.673 ns, so it was not taken.

ECO layout
----------

On the layout of run ``repair 1`` the metal-only ECO missed setup on the
uplink wait register: the next state of ``eligible_q[9]`` came out of a weak
sg13g2_a22oi_1 at 9.395 ns, and the wait register's D took 1.144 ns more
through two spare buffers, a spare nand4 and a spare buf_8 to
``spare_61_sdfrbpq_1_0``, whose clock arrives early. Starting the wait
register and its last gate halfway between the two uplinks' eligibility
registers instead (run ``repair 1b ECO``, working copy of commit 7f13f38, not
kept) bound them to spare 142 and made the ECO repair worse, at
-2.192 ns through port 8's term. On the base of run ``repair 3a`` the ECO as
committed met setup by +0.049 ns.

The own checks then found chain 13 broken on the ECO layout::

   Error: eco_flops.tcl, 244 chain 13: after 1242 flops a net reaches 0 scan inputs or outputs, not one

The base's repair drove ``u_scheduler.eligible_q[1]`` through an inverter
pair that feeds both ``receiving_q[1]``'s scan input and logic, and the hand
ECO moved that pair onto the masked eligibility. The scan input now takes the
register's Q through a spare buffer (commit 73e9512). That layout (run
``repair 4``) meets setup by +0.040 ns and hold by +0.111 ns in the flow's
timing, with 0 cells added, removed, resized or moved, and the spare count
took the buffer for the late copy until commit 9cdf9b1:

::

   spare_use: 153 spares in use
   spare_use: late copy             113
   spare_use: uplink precedence      40
   spare_use: PASS, each ECO at most 200 spares

Own checks on these layouts
---------------------------

On the layouts of run ``repair 4`` (base of ``repair 3a``): the flow gate of
both layouts, the clock tree at both corners and modes, TopMetal2 spacing,
the X check, a shift through all 16 chains of the final base netlist
(2,158 or 2,159 flops, 34,531 in all, 147 of them spare flops), the register
reset check (11,644 registers with a reset from logic) and the equivalence
of the base netlist all passed, and each self-test failed as it must. On the
ECO layout the ECO flop check, the scan shift, the X check, the register
reset check and the late copy's proof passed. Both layouts were signed off
in sign-off run 7 and ECO sign-off 6 (``signoff_7.rst``).
