Kutchel-TC releases
===================

Release 1.5
-----------

Release 1.5 mends one fault of release 1.4's RTL, in both revisions, and
lays both out again: the base revision with a new netlist and layout in the
frozen outline, and the ECO revision as a metal-only change on it.

==============================  ==================================================================
Fault                           Behaviour in release 1.5 (*Kutchel-TC interface*)
==============================  ==================================================================
Frame admitted while its tap    a frame is admitted only if no earlier event frame of its own tap
still wrote an earlier frame    is still being written, so a frame that the tap's first drop case
                                can still drop has no copy started and no abort word is sent for it
==============================  ==================================================================

The bench case ``admitbehind`` fails on release 1.4's RTL with ``copy-port``
mismatches (20 words and an abort word of a dropped frame on port 3) and
passes now. A frame classified behind its tap's unwritten frame now has its
copies start after its end word is written, as every other frame that is
not admitted. The layout flow changed in two places (``runs/admit_1.rst``):
a gate of a transmit stage is guided into the strip of the one port whose
cells it drives, and the post-route stage buffers every input port that
meets anything but buffers, ``rst_n`` among them.

Release 1.5 is commit 56deafd. Both revisions are signed off with
``--record`` (``runs/signoff_12.rst``). Sign-off run 13 passed the base: setup +0.178 ns,
hold +0.117 ns, 230.9 mW, IR drop 0.074%, die 8,636,246 um2. ECO sign-off 12
passed the ECO revision with ``base_layers`` kept and 0 cells added,
resized, removed or moved, setup +0.178 ns (a base path) and hold
+0.117 ns. Neither revision has a ``--release`` run.

Release 1.4
-----------

Release 1.4 mends one fault of release 1.3's RTL, in both revisions, and
lays both out again: the base revision with a new netlist and layout in the
frozen outline, and the ECO revision as a metal-only change on it.

==============================  ==================================================================
Fault                           Behaviour in release 1.4 (*Kutchel-TC interface*)
==============================  ==================================================================
Abort word owed at a stalled    the transmit port takes no word of the next copy until the abort
port when a second copy is      word has been sent, so every started copy is closed by its abort
closed                          word before the next start word
==============================  ==================================================================

The bench case ``abortowed`` fails on release 1.3's RTL with two
``tx-framing`` mismatches and passes now. A copy on a port that owes an abort
word waits until the MAC has taken that word. The metal-only ECO serves the
long nets with the least setup slack first when it gives them spare buffers,
which it needed on the new base (``runs/abort_1.rst``).

Release 1.4 is commit b64a1be. Both revisions are signed off with
``--record`` (``runs/signoff_10.rst``). Sign-off run 10 passed the base:
setup +0.209 ns, hold +0.109 ns, 230.7 mW, IR drop 0.072%, die 8,636,246
um2. ECO sign-off 9 passed the ECO revision with ``base_layers`` kept and 0
cells added, resized, removed or moved, setup +0.209 ns (a base path) and
hold +0.109 ns. Sign-off run 11 then signed the base off with
``--release`` at commit b64a1be, with the same figures. The ECO revision has
no ``--release`` run.

Release 1.3
-----------

Release 1.3 mends five faults of the RTL, in both revisions, and lays both
out again: the base revision with a new netlist and layout, and the ECO
revision as a metal-only change on it, as in release 1.2.

==============================  ==================================================================
Fault                           Behaviour in release 1.3 (*Kutchel-TC interface*)
==============================  ==================================================================
Frame abandoned after its       copies not started are discarded and their slots freed, a started
flags word                      copy is closed by an abort word; no engine or port hangs
Staged frame that moves up at   dropped with ``frame_dropped`` when the start word lands on its
the next start word             first word
Short fall of ``port_state``    a copy waiting or being granted is discarded and sets
around a grant or start         ``copy_cut``; no start word is offered after the cycle that
                                follows the first low cycle
Fall at a copy's tail           the abort word that cuts the copy in the transmit port sets
                                ``copy_cut``
Configuration values of a copy  the delays and the ratio are taken in one cycle, all old or all
                                new
==============================  ==================================================================

Each fault has a bench case that fails on release 1.2's RTL (``abandon``,
``moveup``, ``fallgrant``, ``fallstart``, ``tailcut``, ``configtake``). The
flow checks changed too: the final stage counts the router reports of the
routes behind its database and stops on a missing one, so the ECO layout's
gate reads the ECO routing's markers, and the base's scan shift runs on the
final netlist. The two south quadrant clock trees start with an
sg13g2_buf_16 root (``runs/repair_1.rst``).

The first layout of release 1.3, at commit 9cdf9b1, passed every check of
sign-off run 7 and ECO sign-off 6 (``runs/signoff_7.rst``) but the die-area
goal: the floorplan sized the core from the larger netlist's cell area, and
the die grew to 3,704.64 x 2,339.82 um. The floorplan now holds the outline
frozen at RTL freeze, 3,696.96 x 2,336.04 um (8,636,246 um2), and the pins
and supply straps of release 1.3's abstract are where release 1.2 had them,
line for line in the tables of *Kutchel-TC integration*. The base layout's
first post-route repair keeps room for the ECO's uplink wait register, and
the metal-only ECO binds and repairs its spares better
(``runs/outline_1.rst``).

Release 1.3 is commit 36a3b0c. Its base revision is signed off with
``--release`` by sign-off run 9 (``runs/signoff_8.rst``): setup +0.150 ns,
hold +0.115 ns, 231.9 mW, IR drop 0.069%, die 8,636,246 um2. Its ECO
revision is not signed off: ECO sign-off 7, on the ECO layout before the
fanout rule (commit 57146b4), failed its electrical check on six base nets
over the fanout limit of 8 and passed every other check, the frozen check 6
of 6 with ``base_layers`` kept and 0 cells added, resized, removed or moved
among them. Commit 36a3b0c mends that, and its ECO layout passes every own
check and the flow gate, but was never run through sign-off, since
release 1.4 replaced it.

Release 1.2
-----------

Release 1.2 makes the ECO revision a metal-only change on release 1.1's base
layout. The base revision is release 1.1's: its RTL, constraints, settings,
netlist and layout are unchanged, so ``make`` rebuilds its netlist and DEF
byte for byte as release run 2 read them (SHA-256 ``1a7404eb...`` and
``d0d74502...``).

In the ECO revision the late flag is registered beside each engine's
residence logic, so ``irq`` rises one cycle later for a late copy, and the
uplink wait term is registered from the next state of the registers it reads,
so precedence applies in the same cycles as before (*Kutchel-TC interface*,
Revisions). Both changes and their five new registers are made from the base
layout's spare cells, and no cell is added, removed, resized or moved
(``runs/metal_2.rst``).

==============================  ==============================  ==============================
Change from release 1.1         Base revision                   ECO revision
==============================  ==============================  ==============================
RTL                             none                            late flag and wait term
                                                                registered, five new registers
Layout                          none                            metal-only: 0 cells added,
                                                                resized, removed or moved
Spare cells used                none                            132 (96 late copy, 36 uplink
                                                                precedence), 5 of them flops
Frozen check                    none                            ``base_layers`` kept, goals of
                                                                0 cells
Interface                       none                            ``irq`` for a late copy from
                                                                T + 4 (T + 3 before)
==============================  ==============================  ==============================

The ECO revision passed ECO sign-off 5 (``runs/eco_6.rst``) on the layout of
run ``metal 5c`` (commit add2ada). ECO sign-off 4 before it passed every
check but ``record``, which found release 1.1's figures in
``runs/signoff.csv``.

Release 1.2 is the signed-off release, at commit 83c78fd. Release run 3
(``runs/release_3.rst``) checked that commit out into an empty build folder
and ran ``make signoff SIGNOFF_FLAGS=--release`` as the first run of its
session, with nothing else on the machine. It rebuilt the base netlist and
DEF byte for byte as release run 2 (SHA-256 ``1a7404eb...`` and
``d0d74502...``) and the ECO DEF as ECO sign-off 5 (``8481d940...``),
passed every own check (clock tree, TopMetal2, reset, scan shift through 16
chains, ECO flops, spare use, both ECO proofs, the uplink wait check) and the
view check of both hand-off sets, and gave ``SIGNOFF PASS`` for the base (30
checks, 67 minutes) and for the ECO revision (31 checks, 71 minutes, frozen
check with ``base_layers`` kept and 0 cells added, resized, removed or
moved) with ``--release``, in 2 h 44 min in all at four jobs. The machine's
memory in use peaked at 40.9 GB, and the largest process at 25.1 GB.

After release run 3, commit c4114ad added the register reset check to
``make checks``, ``make eco-checks`` and CI: every register whose reset the
base netlist drives from logic must be cleared by ``rst_n`` in test mode with
the clock stopped. It passed on both layouts of release 1.2, as release run 3
had rebuilt them, and failed on the ECO netlist with the reset of any of the
five used spare flops tied. It changes no design file, netlist or layout, so
release 1.2 stays at commit 83c78fd.

Release 1.1
-----------

Release 1.1 gives the base layout a designed set of spare cells, so that a
later functional change can be made in the metal layers alone (*Kutchel-TC
floorplan*, Spare cells): 136 groups of 29 cells, 3,944 cells in all, on a
grid over the standard-cell rows, finer beside the scheduler, the engines'
correction and residence logic and the status register, with spare flops on
the clock tree, the block reset and the scan chains. The RTL, pins, outline,
SRAM placement and power grid are those of release 1.0.

The ECO revision was remade as a metal-only change on the spares and missed
setup by 0.535 ns after four tries (``runs/metal_1.rst``), so the ECO
revision of release 1.1 is the all-layer ECO of release 1.0 laid out again on
the new base layout (``runs/eco_4.rst``). The abstract of both revisions now
closes Metal1 to TopMetal1 over the whole block (*Kutchel-TC integration*).

==============================  ==============================  ==============================
Change from release 1.0         Base revision                   ECO revision
==============================  ==============================  ==============================
Spare cells                     136 groups, 3,944 cells,        the base's, none used
                                51,573 um2
Layout                          placed and routed again         laid out again on the new base
Cells added or resized by the   none                            157 in the flow's count (90
ECO                                                             added, 67 resized), 3 removed
Hand ECO of uplink precedence   none                            21 NAND, NOR and inverter cells
                                                                in place of 15
Abstract                        Metal1 to TopMetal1 closed      the same
                                over the outline
==============================  ==============================  ==============================

Each layout of release 1.1 was signed off in a whole run alone, the base in
sign-off run 6 (``runs/signoff_6.rst``, 70 minutes at four jobs) and the ECO
revision in ECO sign-off 3 (``runs/eco_5.rst``). Both hand-off sets were
written at commit d860dd6 from those layouts, and ``make check-views`` read
them back and passed: 913 pins each as in the DEF, Metal1 to TopMetal1
closed over the whole block, and every timing figure within its tolerance.

Release 1.1 was released at commit 6161ffc. Release run 2
(``runs/release_2.rst``) checked that commit out into an empty build folder
and ran ``make signoff SIGNOFF_FLAGS=--release`` with nothing else on the
machine. It rebuilt both layouts byte for byte as sign-off run 6 and ECO
sign-off 3 had read them, passed every own check and the view check of both
hand-off sets, and gave ``SIGNOFF PASS`` for the base (30 checks, 64 minutes)
and for the ECO revision (31 checks, 68 minutes) with ``--release``, in
2 h 37 min in all at four jobs. The machine's memory in use peaked at
38.7 GB, and the largest process at 24.7 GB.

Release 1.0
-----------

Release 1.0 ships both revisions of the block as hard blocks for the switch
top. The base revision is the layout of the frozen RTL. The ECO revision adds
uplink precedence and the late-copy status bit by two functional ECOs on the
routed base layout (*Kutchel-TC interface*, Revisions). Both carry the same
ports, pins, outline, SRAM placement, clock tree and power grid, and you
choose one of them for the top (*Kutchel-TC integration*, Revisions).

Contents
~~~~~~~~

=====================  ============================================================
Item                   Contents
=====================  ============================================================
RTL                    ``rtl/``, the base revision, and ``eco/late_copy.patch`` and
                       ``eco/uplink_precedence.patch`` for the ECO revision
Testbench              ``tb/``, ``model/``, ``tests/cases/``, and
                       ``eco/bench.patch`` for the ECO revision
Constraints            ``constraints/func.sdc`` and ``constraints/shift.sdc``
Flow                   ``flow/`` (floorplan, scan, grid, placement, clock tree,
                       routing, post-route repair, ECO stages, views), with the
                       tool commands in ``tools/``
Sign-off               ``signoff/kutchel_tc.toml`` and
                       ``signoff/kutchel_tc_eco.toml``, with the locked limits
Own checks             ``scripts/``: clock tree, TopMetal2 spacing, reset, scan
                       shift, ECO flops, hand-off views
Documents              ``doc/``, ``eco/README.rst``, ``runs/``
=====================  ============================================================

The hand-off set of each revision holds the GDS, the netlist with scan, the
abstract LEF, Liberty models of functional mode at the slow, typical and fast
corners and of shift mode at the slow and fast corners, the SPEF at each
corner, the constraints of each mode and corner with plain numbers, and a
manifest of SHA-256 checksums that names the revision and the commit it was
built from (*Kutchel-TC integration*, Hand-off set).

Rebuilding
~~~~~~~~~~

Every view is built by make from a clean checkout and the installed tools:

=================================  ============================================================
Command                            Result
=================================  ============================================================
``make synth``                     the base netlist, ``build/synth/kutchel_tc.v``
``make flow``                      the base layout in ``build/flow``: DEF, GDS, views
``make eco``                       the ECO revision's layout in ``build/eco/flow``, on the base
                                   layout, and the proofs of each ECO
``make handoff``                   both hand-off sets, ``build/flow/handoff`` and
                                   ``build/eco/flow/handoff``
``make check-views``               reads each set back and compares it with its layout
``make checks``                    the own checks on the base layout
``make signoff``                   all of the above from an empty build folder, and both
                                   sign-offs; ``SIGNOFF_FLAGS=--release`` applies the release
                                   bars
=================================  ============================================================

Release run
~~~~~~~~~~~

Release run 1 (``runs/release_1.rst``) rebuilt release 1.0 from a clean
checkout of commit 2f1719c with an empty build folder in 31 minutes: both
layouts came out as they were signed off, and both hand-off sets and every
own check passed. The bench fix of commit 77cadf6 followed, and the sign-offs
ran with ``--release`` on the same build at commit 88f050a.
The base sign-off gave ``SIGNOFF PASS``. The ECO sign-off was not run with
``--release`` then, for want of time. It ran later from a clean checkout of
commit 88f050a, which rebuilt the ECO layout byte for byte as ECO sign-off 2
had passed it, and gave ``SIGNOFF PASS`` with ``--release`` (31 checks,
66 minutes at four jobs).
