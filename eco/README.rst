Kutchel-TC ECO revision
=======================

The ECO revision changes two things that can be seen at the pins, as
*Kutchel-TC interface*, Revisions, gives them: while a stored uplink copy
waits for an engine no edge-port copy is given one, and status bit 3
(``late_copy``) is set when a copy's start word is accepted with a residence
of 2^36 units or more. The base revision stays as it is and keeps its own
RTL, testbench, model, cases and layout.

Patches
-------

===========================  =========================  ================================================
Patch                        Files                      Change
===========================  =========================  ================================================
``late_copy.patch``          ``rtl/tc_copy_engine.sv``  Each engine drives the new output ``late_copy``
                             ``rtl/kutchel_tc.sv``      for one cycle when its copy's start word
                                                        acceptance comes back and bits 47 to 36 of the
                                                        residence are not all zero. The top ORs the
                                                        four engine outputs into the ``late_copy``
                                                        input of the configuration block, which the
                                                        base ties low.
``uplink_precedence.patch``  ``rtl/tc_scheduler.sv``    ``uplink_waiting`` is set while an uplink's
                                                        registered eligibility holds a stored copy
                                                        (not receiving, not granted, port up), and
                                                        masks the registered eligibility of the eight
                                                        edge ports in their ``ready``.
``bench.patch``              ``tb/``, ``model/``,       The ECO revision's testbench, model and cases
                             ``tests/``                 (see below).
===========================  =========================  ================================================

No register is added or renamed, and no pin, parameter or register width
changes. Status bit 3 already has its register in the base netlist, because
synthesis keeps every register of the RTL, and the base holds it at zero.

The late flag tests the sum that the residence register loads, not the
register's output. The register loads in every cycle until the freeze, so in
the cycle in which the acceptance comes back it still holds the previous
cycle's residence, one time step short of ``R``. The acceptance term
(``head.valid``, a nonzero word index and the port's start pulse) is the one
the freeze already uses.

Uplink precedence is written on registers that keep their names in the
layout (``eligible_q``, ``receiving_q`` and ``granted`` of the scheduler, and
``port_state_q``), so that it can be made by hand on the routed design with
21 NAND, NOR and inverter cells, the gates that the spare groups hold (15
cells of AND, OR and NOR2B in release 1.0). A form that ranked uplinks ahead inside the port ranks, or masked
the combinational eligibility, changed the function of the whole grant logic,
and the netlist mapping then rebuilt the scheduler with 237 to 288 new cells
(``runs/eco_1.rst``). The form taken gives a copy of a frame still being
received no precedence, which the interface states.

Apply the patches from the project root to a copy of the base files, in the
order late copy, uplink precedence, bench, as ``eco/eco.mk`` does::

   patch -p1 < eco/late_copy.patch
   patch -p1 < eco/uplink_precedence.patch
   patch -p1 < eco/bench.patch

Layout
------

``make eco`` (``eco/eco.mk``) builds the ECO revision from the base layout,
which stays as ``make`` builds it:

#. The patches are applied to a copy of the base files in ``build/eco/src``,
   whose design file points at the copy, and the late copy alone to another
   copy.
#. Both copies are synthesized like the base run (``SYNTH_LIKE``, the base
   run's choices), so that the netlists keep the base's structure.
#. The base layout's 16 scan chains are carried into the late-copy netlist in
   their order and with the base's flop cells, and the base's spare cells
   with their ties are added to it (``flow/eco_scan.tcl``), so that the
   mapping keeps them.
#. That netlist is mapped onto the routed base design with the router's
   netlist update (``tools/eco_map.tcl``), and uplink precedence is added by
   hand (``flow/eco_precedence.tcl``). The new cells are legalized with every
   other cell locked and the changed nets routed again (``flow/7_eco.tcl``).
#. A repair round on the extracted routes (``flow/7_repair.tcl``) fixes setup
   to 0 under the flow's 0.75 ns transition limit, and hold only where it
   fails, so that base paths that meet hold narrowly are not padded. A second
   round (``7_fix``) runs on the first one's routes and extraction, and
   changes nothing when the first one met timing.
#. The base's final stage, GDS and views run on the result
   (``build/eco/flow``).
#. Each ECO is proven equivalent to its own RTL (see Equivalence).

``make eco-signoff`` then runs ``signoff/kutchel_tc_eco.toml``: the same
limits, the synthesis of both patches as the netlist to compare with, a
``[frozen]`` table against the base layout (ports, pins, pin order, outline
and clock tree) and goals of at most 200 cells added or resized and 400
moved, for both ECOs together.

In release 1.1 the base layout carries spare cells and the hand ECO is
written in NAND, NOR and inverters, so the ECO was laid out again on it
(``runs/eco_4.rst``):

==================================  ==========  ==========  ==========  ==========
Step (``make eco``)                 Cells       Cells       Cells       Setup WNS
                                    added       removed     resized     (ns)
==================================  ==========  ==========  ==========  ==========
late copy mapped and uplink         49          3           0           -3.323
precedence by hand, routed
repair round                        41          0           67          +0.030
second repair round                 0           0           0           +0.030
ECO revision against the base       90          3           67          +0.030
==================================  ==========  ==========  ==========  ==========

The slacks are the flow's, at the slow corner with the capacitance that
sign-off takes there, and the hold slack stayed at +0.113 ns. The ECO
revision of release 1.1 is signed off: ECO sign-off 3, run alone at four jobs,
gave ``SIGNOFF PASS`` with every check (``runs/eco_5.rst``). It counts 90
cells added, 65 resized and 37 moved, so 155 are added or resized (at most
200) and 37 moved (at most 400), with setup +0.119 ns and hold +0.113 ns.
Release run 2 rebuilt it from a clean checkout of commit 6161ffc and passed
the same sign-off with ``--release``, with the same counts and slacks
(``runs/release_2.rst``).
Release 1.0's ECO, on the base layout without spares, added 96 cells and resized 75 in the
flow's count (``runs/eco_2.rst``), and its sign-off (ECO sign-off 2,
``runs/eco_3.rst``) counted 159 cells added or resized and 33 moved, setup
+0.175 ns and hold +0.118 ns.

Metal-only change
-----------------

The base layout of release 1.1 carries 136 spare groups (*Kutchel-TC
floorplan*, Spare cells), and ``make eco-metal`` makes both changes on it as
a metal-only ECO in ``build/eco_metal``: the steps above with
``ECO_METAL_ONLY=1``. After the netlist update and the hand ECO,
``flow/eco_spares.tcl`` splits each new cell into the spare forms (an OR4
into a NOR4 and an inverter, a NOR2B into an inverter and a NOR2, inverter
pairs dropped), rebuilds each part from the nearest free spare that can take
its function, moves each spare toward the median of its pins in a few
rounds, and puts back every cell that the update took out, with its output
open. Fill is not touched. Before each repair round, every long net of the
ECO gets a spare buf_8 beside its driver. The repair may then only buffer the
ECO's nets, every other cell and net held dont-touch, and its buffers are
rebuilt from spare buffers. ``build/eco_metal/flow/reports`` lists each spare
used, with the cell it stands for.

Every try left 0 cells added, removed, resized or moved and no router
violation, but none met setup (``runs/metal_1.rst``). The best, try 4, used
143 spares and missed by 0.535 ns (TNS -6.01 ns) in the flow's timing at the
slow corner: uplink precedence put 1.3 ns of gates and wire between
``port_state_q[8]`` and the edge ports' masks, ahead of grant logic that
leaves about 1.0 ns, and the late flag crossed about 1 mm of spare gates to
``irq`` (-0.49 ns). Release 1.0 closed both paths by resizing 63 cells, which
a metal-only change cannot do. The ECO revision of release 1.1 is therefore
the all-layer ECO above, made on the base layout with spares, and its
sign-off keeps the goals of 200 cells added or resized and 400 moved. A
metal-only form would add ``base_layers`` to the frozen keep list and set
both goals to 0.

Equivalence
-----------

``make eco`` ends with two equivalence proofs, which you can also run alone
with ``make eco-equiv``, or one at a time with ``make eco-equiv-late`` and
``make eco-equiv-final``. The late copy is proven on the netlist that
``flow/7_eco.tcl`` writes right after the mapping and before uplink
precedence is added by hand (``build/eco/flow/7_eco_mapped.v``), against the
base RTL with ``late_copy.patch`` alone (``build/eco/map/src``). The final
netlist, with both ECOs and the repair round, is proven against the RTL with
both patches (``build/eco/src``).

Both proofs run the job of ``make equiv-final``. ``scan_en`` and
``test_mode`` are held low, the scan outputs are taken off both sides, fill,
decap and antenna cells are left out of the netlist, and the designs are
compared after a reset of six cycles. The checker compares the outputs and
the SRAM pins, and does not pair the registers of the two sides by name. A
target fails on every exit of the checker but 0, so an undecided proof and a
crash fail as a difference does.

The proofs ran on the ECO layout of release 1.1 (``runs/eco_4.rst``): 90
cells added, 3 removed and 67 resized, setup slack +0.030 ns and hold slack
+0.113 ns in the flow. The release 1.0 column is from the layout of commit
``5064c78`` (``runs/eco_2.rst``).

===================  ====================  ======================  ==========  ==============  ==============
Target               Netlist               Reference RTL           Verdict     Checker time,   Checker time,
                                                                               release 1.1     release 1.0
===================  ====================  ======================  ==========  ==============  ==============
``eco-equiv-late``   ``7_eco_mapped.v``    base and late copy      equivalent  68 s            75 s
``eco-equiv-final``  ``6_final.v``         base and both patches   equivalent  140 s           167 s
===================  ====================  ======================  ==========  ==============  ==============

The times are wall times of the checker on four threads. Writing the
reference and the netlist copy adds a few seconds.

Each proof was run once on a bad input. You can repeat these runs with the
variables ``ECO_LATE_RTL``, ``ECO_FINAL_RTL``, ``ECO_LATE_NETLIST`` and
``ECO_FINAL_NETLIST``, and a folder of their own for each
(``ECO_EQUIV_LATE_DIR``, ``ECO_EQUIV_FINAL_DIR``)::

   make eco-equiv-late ECO_LATE_RTL='$(RTL_FILES)' ECO_EQUIV_LATE_DIR=build/eco/equiv_late_base
   make eco-equiv-final ECO_FINAL_RTL='$(addprefix $(ECO_MAP_SRC)/,$(RTL_FILES))' \
     ECO_EQUIV_FINAL_DIR=build/eco/equiv_final_late

The changed netlists have the port buffer of ``tx0_valid`` replaced by an
inverter, one line of each netlist, written into ``build/eco/mutant``::

   mkdir -p build/eco/mutant
   sed -e 's/^ sg13g2_buf_4 port_buffer_49589045 (\.X(tx0_valid),$/ sg13g2_inv_4 port_buffer_49589045 (.Y(tx0_valid),/' \
     build/eco/flow/6_final.v > build/eco/mutant/6_final.v

The buffer's name is that of the release 1.1 layout (``port_buffer_51083381``
in release 1.0). On release 1.1 the changed netlists failed with a difference
at ``tx0_valid`` after 130 s (``eco-equiv-late``) and 122 s
(``eco-equiv-final``), exit 1. The runs on an RTL that lacks a patch, in the
table below, were made on release 1.0 and not repeated.

====================  ==========================================  =================================================
Target                Bad input                                   Result
====================  ==========================================  =================================================
``eco-equiv-late``    base RTL, without the late copy             fails, undecided when the search ran out of
                                                                  its budget after 2,419 s (exit 2)
``eco-equiv-late``    mapped netlist, ``tx0_valid`` inverted      fails, a difference at ``tx0_valid`` after
                                                                  173 s (exit 1)
``eco-equiv-final``   RTL with the late copy alone                fails, undecided when the search ran out of
                                                                  its budget after 2,365 s (exit 2)
``eco-equiv-final``   final netlist, ``tx0_valid`` inverted       fails, a difference at ``tx0_valid`` after
                                                                  188 s (exit 1)
====================  ==========================================  =================================================

Note that a missing patch is caught by an undecided proof and not by a
difference. Each change is seen at the pins only after a frame has been
received, stored and scheduled, which is deeper than the checker's search
reaches within its budget. The proofs show that the layout does what its RTL
says, and the bench checks under Seeing each check fail show what each
patch does.

Flops
-----

Neither ECO adds or removes a flop. The late flag is decoded from the
residence sum in the cycle of the start acceptance and feeds the status
register that the base already holds, and uplink precedence is decoded from
registers of the scheduler. ``make eco-flops`` confirms this on the ECO
layout (``build/eco/flow/6_final.odb``). It lists every flop that the base
layout lacks, with the clock-tree cell that drives its clock pin and its scan
chain and position, and fails when such a flop hangs on a cell that drives
no flop of the base layout or is on no chain.

===================  ============  ===========  ============================
ECO                  Flops added   Clock leaf   Scan chain and position
===================  ============  ===========  ============================
late copy            none
uplink precedence    none
===================  ============  ===========  ============================

In release 1.1 both layouts hold the same 34,218 flops under the same names,
on 4,714 clock leaves of the base, 136 of them spare flops. 34,214 of them are
on the 16 chains, and the other four are the stages of the reset synchronizer
(``u_reset_sync.stage``), as in the base. Release 1.0's layouts held 34,082
flops on 4,669 leaves. ``make eco-flops-selftest`` adds two flops to the ECO layout in memory. On
release 1.1's ECO layout, the one spliced into a chain after an existing flop
and clocked from that flop's leaf is reported on ``clkbuf_leaf_115__000674_``,
chain 10, position 743 of 2,140. The one on a clock buffer of its own and on
no chain fails both tests.

Scan and reset checks
---------------------

``make eco-checks`` runs the flop check, the scan shift through the final
database's 16 chains, and the reset X check on the final netlist
(``build/eco/flow/6_final.v``), in ``build/checks/eco``. The chain lengths
are compared with those that the base flow reported at placement. The X
check runs the netlist on the scan check's cell models, whose clock-to-Q
delay of 1 ns keeps flops behind a clock gate from racing.

The table gives release 1.1's run (``runs/eco_4.rst``).

==========  ===========================================================  =======  ========
Check       Result                                                       Verdict  Time
==========  ===========================================================  =======  ========
flops       0 added, 0 removed                                           pass     4 s
scan shift  16 chains of 2,138 or 2,139 flops (34,214), not inverting,   pass     3 min
            lengths as the base flow reported, 256 bits compared on
            each, 0 misses
reset X     ``rst_n`` low for 4 cycles, 601 cycles checked after, 0      pass     3 s
            with an unknown control output
==========  ===========================================================  =======  ========

``make eco-checks-selftest`` runs the scan and X checks' own self-tests on
the ECO layout, here release 1.1's. With the scan input of ``g_tap[2].u_tap.cls_domain`` moved
two places up chain 5, the shift found 136 misses on that chain. Without a
reset, every one of the 601 cycles had unknown control outputs. Both failed,
as they must.

Testbench and model
-------------------

The ECO revision's testbench, reference model and cases are in
``eco/bench.patch``. It changes only files under ``tb/``, ``model/`` and
``tests/``, so you can apply it to a base tree before or after the RTL
patches, from the top of the tree::

   patch -p1 < eco/bench.patch
   PYTHONPATH=. python3 model/gen_cases.py
   python3 -m model.check_cases

The generator then rewrites the cases exactly as the patch holds them. The
bench keeps its twelve runs and their plusargs, and every check of the base
revision stays as it was.

============================  ===========================================================
Change                        Contents
============================  ===========================================================
model, ``late_copy``          Every copy whose start word may be accepted with ``R`` of
                              2^36 units or more sets bit 3, in a window from its
                              earliest start to four cycles after its latest start. The
                              set is certain only where the copy must be sent and every
                              cycle of the window is late by more than the bench's
                              one-nanosecond jitter. The ``IRQ`` and ``IRQS`` records
                              follow from it, and a run with a ``QUIET`` record may
                              have no late copy.
``wrap`` case                 The time bus runs at about 1,048 ns per cycle, still not
                              a whole number of nanoseconds. After the copies across
                              the 48-bit wrap, port 6 holds a copy until ``R`` is about
                              1.3 x 2^36, port 7 one until about 0.6 x 2^36, and port 3
                              takes its copy at once. A clear of bits 0, 1, 2 and 4
                              leaves ``irq`` high, the clear of bit 3 ends it, a second
                              late copy sets it again and a reset clears it.
``concurrent`` case           Every edge MAC holds its copies while port 9 queues ten
                              36-word frames for all eight edge ports. Once they are
                              released, ten frames from ports 1 and 2 send a copy to
                              each uplink behind those queues, and each of the 20
                              uplink copies has a ``UPL`` record.
``uplink-precedence`` check   From the cycle in which an uplink copy surely waits for
                              an engine (its frame's end word written and its port
                              idle), at most ``2 * ENGINES`` start words may be offered
                              on ports 0 to 7 before it. The last 8 cycles before it
                              are left out for copies granted after it.
``UPL`` record                The frame, the uplink, the cycle from which the copy
                              waits, the allowance, and the cycles that its port needs
                              after its previous copy. A record for a frame that the
                              case lacks fails the run.
============================  ===========================================================

The bound follows from Revisions, Uplink precedence: an engine takes its next
copy a few words before its current copy ends, so each engine may still hold
the copy it sends and the one it has taken. The exact rule and the conditions
under which the generator writes a ``UPL`` record are in *Test case files*,
Uplink precedence.

Seeing each check fail
----------------------

Each check that the patch adds was run once against a design or an
expectation that must fail it.

=====================  =========================================  ===================================================
Check                  Design or edit, run                        First message
=====================  =========================================  ===================================================
``uplink-precedence``  base revision's RTL, ``concurrent``        ``concurrent frame 69 from port 1: copy on port 9
                                                                  waits from cycle 5132 and is offered at cycle 5244,
                                                                  but 11 edge-port copies start in cycles 5133 to
                                                                  5236, at most 8 may``, and 10 for frame 73
``irq`` (late copy)    base revision's RTL, ``wrap``              ``cycle 3459: irq is 0, expected 1 in cycles 3459 to
                                                                  3692``
``irq`` (late copy)    cases generated with the late residence    ``cycle 3455: irq is 1, expected 0 in cycles 12 to
                       at 2^37 units, ``wrap`` on the ECO RTL     5154``, 343 rows
``case-file``          a ``UPL`` record naming frame 153, which   ``bad UPL record for frame 153``
                       ``concurrent`` lacks
model, quiet run       the ``workload`` case with a time step of  ``quiet run: frame 4: port 1: late copy``
                       2^30 units
model, ``UPL``         port 5 ready one cycle in two from 30      ``concurrent: frame 67: a MAC is not ready in cycle
                       cycles after the first probe starts        4959``
model, ``UPL``         a probe on port 8 for frame 66, which      ``concurrent: frame 66 has no certain uplink copy on
                       sends nothing there                        port 8``
=====================  =========================================  ===================================================

Against the base revision's RTL the patched bench fails three runs
(``concurrent``, ``wrap`` and ``resets``, which ends with ``wrap``) and passes
the other nine.

Results
-------

The figures of this section were taken with the first form of the precedence
patch, which ranked uplinks ahead inside the port ranks. With the form in
place now, the ECO revision's sign-off passed all twelve runs of its bench
check (``runs/eco_2.rst``), and the per-copy counts below were not taken
again.

A copy of the base tree with ``eco/late_copy.patch``,
``eco/uplink_precedence.patch`` and this patch applied, in that order, passed
all twelve runs of the sign-off bench check. Its simulation took 20.1 s over
the twelve runs, against 17.1 s for the base revision's bench on the base RTL.
The 20 uplink copies of ``concurrent`` saw at most 4 edge-port start words
ahead of them (0 in 10 copies, 2 in 8, 4 in 2), where the base revision's RTL
showed up to 11.

Each RTL patch alone passes only the check of its own change, in the
simulator:

========================  ===========================================  ===========================
RTL                       ``concurrent``                               ``wrap``
========================  ===========================================  ===========================
base and late copy        fails, 2 ``uplink-precedence`` mismatches    passes
base and uplink           passes                                       fails, 333 ``irq`` rows
precedence
both patches              passes                                       passes
========================  ===========================================  ===========================

Limits
------

* The precedence check covers only the copies with a ``UPL`` record, because
  its allowances hold only where every MAC is ready and nothing but the
  engines holds a copy back. The cycle from which a copy waits (its latest
  ready cycle plus 4) and the port's 16 cycles after its previous copy are the
  model's reading of the pipeline. The specification gives no figure for
  either.
* The model still grants engines to older frames first. In the ECO revision a
  later uplink copy can go ahead of older edge-port copies, which the run's
  slack covers in every case so far, but the model does not widen their
  bounds for it.
* The late window of four cycles after the acceptance is the model's reading,
  because the specification gives no latency for setting a status bit.
* The base revision's RTL also passes the ``uplink-precedence`` check on 18 of
  the 20 uplink copies, because an edge port with a copy on an engine does not
  compete, so only a few edge ports wait at a time. The check catches round
  robin only where the uplink's turn is far off.
* The equivalence proofs hold with ``scan_en`` and ``test_mode`` low. The
  scan path of the ECO layout is covered only by the shift simulation, which
  checks shifting and not capture, and the reset bypass of test mode only by
  simulation, as on the base.
* Against an RTL without its patch the proofs end undecided, not with a
  difference (see Equivalence), so a proof that ran out of budget tells you
  nothing about which side is wrong.
