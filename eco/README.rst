Kutchel-TC ECO revision
=======================

The ECO revision changes two things that can be seen at the pins, as
*Kutchel-TC interface*, Revisions, gives them: while a stored uplink copy
waits for an engine no edge-port copy is given one, and status bit 3
(``late_copy``) is set when a copy's start word is accepted with a residence
of 2^36 units or more. The base revision stays as it is and keeps its own
RTL, testbench, model, cases and layout. The ECO revision is a metal-only
change on the base layout: its new logic is made from the base layout's spare
cells, and only the wiring differs.

Patches
-------

===========================  =========================  ================================================
Patch                        Files                      Change
===========================  =========================  ================================================
``late_copy.patch``          ``rtl/tc_copy_engine.sv``  Each engine registers its new output
                             ``rtl/kutchel_tc.sv``      ``late_copy`` on the free clock: high for one
                                                        cycle after the cycle in which its copy's start
                                                        word acceptance comes back with bits 47 to 36 of
                                                        the residence sum not all zero. The top ORs the
                                                        four registers into the ``late_copy`` input of
                                                        the configuration block, which the base ties
                                                        low.
``uplink_precedence.patch``  ``rtl/tc_scheduler.sv``    The register ``uplink_waiting`` is loaded from
                             ``rtl/kutchel_tc.sv``      the next state of ``eligible_q``,
                                                        ``receiving_q`` and ``granted`` of ports 8 and 9
                                                        and of ``port_state_q`` (the ``port_state``
                                                        pins, a new scheduler input), so it equals their
                                                        release 1.1 term in every cycle. It masks the
                                                        registered eligibility of the eight edge ports
                                                        in their ``ready``.
``bench.patch``              ``tb/``, ``model/``,       The ECO revision's testbench, model and cases
                             ``tests/``,                (see below).
                             ``design.json``
===========================  =========================  ================================================

The two changes add five registers and no pin, parameter or register width.
Status bit 3 already has its register in the base netlist, because synthesis
keeps every register of the RTL, and the base holds it at zero.

The late flag tests the sum that the residence register loads, not the
register's output. The register loads in every cycle until the freeze, so in
the cycle in which the acceptance comes back it still holds the previous
cycle's residence, one time step short of ``R``. The acceptance term
(``head.valid``, a nonzero word index and the port's start pulse) is the one
the freeze already uses. The result is registered beside the residence
logic, so bit 3 and ``irq`` come one cycle later than in release 1.1
(*Kutchel-TC interface*, Revisions).

The wait term is registered from the next state of the registers it reads.
All of them run on the free clock, take any enable as a multiplexer in front
of D and reset with the block, so the register equals release 1.1's
combinational term in every cycle and precedence applies in the same cycles
as before. ``make eco-uplink-check`` compares the two in every cycle of every
ECO bench run. A copy of a frame still being received gets no precedence,
which the interface states.

Apply the patches from the project root to a copy of the base files, in the
order late copy, uplink precedence, bench, as ``eco/eco.mk`` does::

   patch -p1 < eco/late_copy.patch
   patch -p1 < eco/uplink_precedence.patch
   patch -p1 < eco/bench.patch

Layout
------

``make eco`` (``eco/eco.mk``) builds the ECO revision as a metal-only change
on the routed base layout, which stays as ``make`` builds it. Every new cell
is rebuilt from the base layout's spare cells (*Kutchel-TC floorplan*, Spare
cells), and no cell is added, removed, resized or moved:

#. The patches are applied to a copy of the base files in ``build/eco/src``,
   whose design file points at the copy, and the late copy alone to another
   copy.
#. Both copies are synthesized like the base run (``SYNTH_LIKE``, the base
   run's choices), so that the netlists keep the base's structure.
#. The base layout's 16 scan chains are carried into the late-copy netlist in
   their order and with the base's flop cells, and the base's spare cells
   with their ties are added to it (``flow/eco_scan.tcl``).
#. That netlist is mapped onto the routed base design with the router's
   netlist update (``tools/eco_map.tcl``). The mapping is then confined to
   the logic that links to the new registers, because synthesis of the
   changed RTL also maps some unrelated logic another way: every other new
   cell is taken out and every other rewired cell gets its base nets back.
#. ``flow/eco_spares.tcl`` splits each new cell into the spare forms (an OR4
   into a NOR4 and an inverter, a NOR2B into an inverter and a NOR2, an
   A221OI into an A22OI, an inverter and a NOR2) and rebuilds each part from
   the nearest free spare that can take it, then moves each spare gate toward
   the median of its nets in a few rounds, each net counted once at the
   median of its other pins, scan inputs left out. A new register takes the nearest
   free spare flop: the spare keeps its name, clock leaf, reset and place in
   its chain, its D leaves its group's tie net, and the register's loads join
   its Q, which still drives the next flop's scan input.
#. Uplink precedence is made by hand (``flow/eco_precedence.tcl``) on the D
   nets of the eight registers, the register and the masks, and rebuilt from
   spares the same way (``flow/7_eco.tcl``). Each uplink's term is
   NAND2(eligible, NOR3(not port_state, receiving, granted)), so the latest
   next state passes two strong NAND2 gates; the gates start at the median of
   the cells that drive the next states they read, and the last gate and the
   wait register at the median of all eight. Where an edge port's register
   drives its logic through a single buffer that feeds no scan input, its
   mask goes behind that buffer. Where a repair buffer or inverter pair on an
   edge port's eligibility also feeds the next flop's scan input, that scan
   input is given the register's own Q through a spare buffer, so the chain
   keeps the register and only the logic sees the masked value. Fill stays
   as it is.
#. Before each repair round every long net of the ECO gets a spare buf_8
   within 60 um of its driver (a buf_2 where no buf_8 is in reach; drivers
   of size 4 and more are left as they are). A base cell with neither in
   reach takes the nearest free buffer within 180 um that is nearer to it
   than its nearest spare load. Few buffers lie beside busy logic, so the
   nets over the fanout limit are served first and then the others by the
   setup slack at their driver, least first. A base net that
   the ECO's loads take over the fanout limit of 8 gets one within 180 um
   whatever its length or driver, and that buffer also takes the base loads
   farthest from the driver until the driver keeps the limit. Each used
   spare flop hands its loads other than the scan input to a buf_8 within
   180 um. The repair may then only buffer the ECO's nets, with buffers
   alone, every other cell and net held, and its buffers are rebuilt from
   spare buffers (``flow/7_repair.tcl``); a repair buffer with no free spare
   within 60 um of its place is left out and its loads go back on its input.
   A second round (``7_fix``) runs on the first one's routes and extraction,
   and is undone if it leaves the worst setup slack lower than it found it.
#. The base's final stage, GDS and views run on the result
   (``build/eco/flow``), and each ECO is proven equivalent to its own RTL
   (see Equivalence).

The spare reports in ``build/eco/flow/reports`` list each spare in use with
the gate it stands for, and ``7_fix_spare_count.rpt`` the spares used and
left by cell. ``ECO_METAL_ONLY=0`` legalizes new cells instead, the all-layer
form of release 1.1, which has no way to put the new registers into the scan
chains.

The ECO layout is run ``admit 3 ECO``, on the base layout of run
``admit 3`` (``runs/admit_1.rst``):

==================================  ==========  ==========  ==========  ==========  ==========
Step (``make eco``)                 Cells       Cells       Cells       Spares      Setup WNS
                                    added       removed     resized     in use      (ns)
==================================  ==========  ==========  ==========  ==========  ==========
late copy mapped and uplink         0           0           0           67          -0.806
precedence by hand, routed
repair round                        0           0           0           131         +0.095
second repair round                 0           0           0           135         +0.095
(not kept)
==================================  ==========  ==========  ==========  ==========  ==========

The slacks are the flow's, at the slow corner with the capacitance that
sign-off takes there. The second round did not raise the worst slack, so the
layout keeps the first round's. After the repair the worst path is the
base's own (+0.095 ns, engine 2's ``fcs_held[21]``), the wait register's D
meets setup by +0.278 ns and the late copy's registers by +0.757 ns or more,
and no net is over the slew, capacitance or fanout limits. Hold is +0.115
ns. ``make eco-spares`` counts the spares that each ECO uses against the
specification's 200 cells an ECO, taking the spares that share a net as one
ECO's: the late copy uses 97 (43 gates and flops of its logic, the rest
buffers) and uplink precedence 34 (24 of its logic). Of the 3,674 spare
gates and flops, 3,543 are left:

==================  ======  ======
Spare cell          Used    Left
==================  ======  ======
buf_8               43      291
buf_2               21      313
inv_2               16      652
nor4_2              15      319
nor2_2              11      323
nand2_2             10      324
sdfrbpq_1           5       162
a21oi_1             4       163
nand4_1             4       330
a22oi_1             2       165
mux2_1, o21ai_1,    0       167 each
xor2_1
==================  ======  ======

``make eco-signoff`` then runs ``signoff/kutchel_tc_eco.toml``: the same
limits, the synthesis of both patches as the netlist to compare with, a
``[frozen]`` table against the base layout that keeps ports, pins, pin order,
outline, clock tree and ``base_layers`` (the same cells in the same places,
fill too), and goals of no cell added, resized, removed or moved.
ECO sign-off 12 ran it with ``--record`` on the ECO layout of run ``admit 3
ECO`` (``runs/signoff_12.rst``) and ended ``SIGNOFF PASS`` with 30 checks:
the frozen check 6 of 6 with ``base_layers`` kept, all four goals of 0 cells
added, resized, removed or moved met, setup +0.178 ns (a base path), hold
+0.117 ns, and no net over the slew, capacitance or fanout limits.

Earlier releases
----------------

Release 1.2's ECO revision was run ``metal 5c`` (``runs/metal_2.rst``), a
metal-only change on the base layout of releases 1.1 and 1.2 that used 132
spares (96 for the late copy and 36 for uplink precedence). ECO sign-off 5
passed it (``runs/eco_6.rst``), and release run 3 passed it again with
``--release`` from a clean checkout of commit 83c78fd, which rebuilds it
(``runs/release_3.rst``): 0 cells added, resized, removed or moved, 346 nets
routed anew, setup +0.121 ns and hold +0.113 ns.

Release 1.1's ECO revision was an all-layer ECO on that base layout
(``runs/eco_4.rst``): 90 cells added, 65 resized and 37 moved in its sign-off
(ECO sign-off 3, ``runs/eco_5.rst``), setup +0.119 ns and hold +0.113 ns,
and release run 2 passed it again with ``--release``
(``runs/release_2.rst``). Its metal-only form, with the late flag and the
wait term combinational, missed setup by 0.535 ns in the flow's timing after
four tries (``runs/metal_1.rst``). Release 1.0's ECO, on the base layout
without spares, counted 159 cells added or resized and 33 moved in its
sign-off (ECO sign-off 2, ``runs/eco_3.rst``), setup +0.175 ns and hold
+0.118 ns. A checkout of commit 6161ffc or 88f050a rebuilds either.

Equivalence
-----------

``make eco`` ends with two equivalence proofs, which you can also run alone
with ``make eco-equiv``, or one at a time with ``make eco-equiv-late`` and
``make eco-equiv-final``. The late copy is proven on the netlist that
``flow/7_eco.tcl`` writes right after the mapping and its spare binding, and
before uplink precedence is added by hand (``build/eco/flow/7_eco_mapped.v``),
against the base RTL with ``late_copy.patch`` alone (``build/eco/map/src``).
The final netlist, with both ECOs and the repair rounds, is proven against
the RTL with both patches (``build/eco/src``). The new registers are spare
flops under their spare names, and the checker needs no map of names,
because it does not pair registers by name.

Both proofs run the job of ``make equiv-final``. ``scan_en`` and
``test_mode`` are held low, the scan outputs are taken off both sides, fill,
decap and antenna cells are left out of the netlist, and the designs are
compared after a reset of six cycles. The checker compares the outputs and
the SRAM pins, and does not pair the registers of the two sides by name. A
target fails on every exit of the checker but 0, so an undecided proof and a
crash fail as a difference does.

The first time column is from the layouts of run ``admit 3 ECO``
(``runs/admit_1.rst``). The release 1.1 column is from its all-layer ECO
(``runs/eco_4.rst``) and the release 1.0 column from the layout of commit
``5064c78`` (``runs/eco_2.rst``).

===================  ====================  ======================  ==========  ============  ============  ============
Target               Netlist               Reference RTL           Verdict     Checker time  Checker time  Checker time
                                                                               release 1.5   release 1.1   release 1.0
===================  ====================  ======================  ==========  ============  ============  ============
``eco-equiv-late``   ``7_eco_mapped.v``    base and late copy      equivalent  56 s          68 s          75 s
``eco-equiv-final``  ``6_final.v``         base and both patches   equivalent  165 s         140 s         167 s
===================  ====================  ======================  ==========  ============  ============  ============

The times are wall times of the checker on four threads, those of release
1.5's run ``admit 3 ECO`` with a sign-off run sharing the machine. Writing the reference
and the netlist copy adds a few seconds.

Each proof was run once on a bad input. You can repeat these runs with the
variables ``ECO_LATE_RTL``, ``ECO_FINAL_RTL``, ``ECO_LATE_NETLIST`` and
``ECO_FINAL_NETLIST``, and a folder of their own for each
(``ECO_EQUIV_LATE_DIR``, ``ECO_EQUIV_FINAL_DIR``)::

   make eco-equiv-late ECO_LATE_RTL='$(RTL_FILES)' ECO_EQUIV_LATE_DIR=build/eco/equiv_late_base
   make eco-equiv-final ECO_FINAL_RTL='$(addprefix $(ECO_MAP_SRC)/,$(RTL_FILES))' \
     ECO_EQUIV_FINAL_DIR=build/eco/equiv_final_late

The changed netlists have the buffer that drives ``tx0_valid`` replaced by
an inverter, one cell of each netlist, written into ``build/eco/mutant``::

   mkdir -p build/eco/mutant
   sed -e '/^ sg13g2_buf_1 hold76838 (\.A(net71948),$/{N;s/sg13g2_buf_1 \(hold76838 (\.A(net71948),\n *\)\.X(tx0_valid)/sg13g2_inv_1 \1.Y(tx0_valid)/}' \
     build/eco/flow/6_final.v > build/eco/mutant/6_final.v

The buffer is that of the base layout of run ``admit 3``, where a hold
buffer drives the pin (``port_buffer_49589045``, an sg13g2_buf_4, in
releases 1.1 and 1.2, ``port_buffer_51083381`` in release 1.0). These runs
were not repeated on the layouts of releases 1.3 to 1.5. On release 1.2 the late copy's
proof, rerun on the mapped netlist of run ``metal 5c`` changed this way
(``ECO_LATE_NETLIST=build/eco/mutant/7_eco_mapped.v``), failed with a
difference at ``tx0_valid`` after 118 s, exit 1, and named the inverter as
the suspect. The final proof, rerun on the final netlist changed the same
way (``ECO_FINAL_NETLIST=build/eco/mutant/6_final.v``), failed with a
difference at ``tx0_valid`` after 107 s, exit 1. On release 1.1 the changed
netlists failed the same way after 130 s (``eco-equiv-late``) and 122 s
(``eco-equiv-final``). The runs on an RTL that lacks a
patch, in the table below, were made on release 1.0 and not repeated: such a
difference shows only after a frame has been received and sent, and ended
undecided after about 40 minutes.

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

The five new registers are spare flops of the base layout, so both layouts
hold the same 34,549 flops under the same names, on 4,805 clock leaves of the
base. ``make eco-flops`` lists every flop that the base layout lacks (none)
and every spare flop whose D has left its group's tie net, with the
clock-tree cell that drives its clock pin, its scan chain and position, and
the net of its reset. It fails when such a flop hangs on a cell that drives
no flop of the base layout, is on no chain, or takes its reset from a tie.
On run ``admit 3 ECO``:

=====================================  ==========================  ========================================  ====================
Register                               Spare flop                  Clock leaf                                Chain, position
=====================================  ==========================  ========================================  ====================
``g_engine[0].u_engine.late_copy``     ``spare_105_sdfrbpq_1_0``   ``clkbuf_leaf_485_clk_trunk_sw_2_out``    9, 1,581 of 2,159
``g_engine[1].u_engine.late_copy``     ``spare_95_sdfrbpq_1_0``    ``clkbuf_leaf_485_clk_trunk_sw_2_out``    8, 1,116 of 2,159
``g_engine[2].u_engine.late_copy``     ``spare_110_sdfrbpq_1_0``   ``clkbuf_leaf_148_clk_trunk_nw_2_out``    10, 1,095 of 2,159
``g_engine[3].u_engine.late_copy``     ``spare_106_sdfrbpq_1_0``   ``clkbuf_leaf_524_clk_trunk_se_2_out``    9, 1,539 of 2,159
``u_scheduler.uplink_waiting``         ``spare_76_sdfrbpq_1_0``    ``clkbuf_leaf_73_clk_trunk_ne_2_out``     14, 1,212 of 2,159
=====================================  ==========================  ========================================  ====================

Each takes its reset from a buffer of the block's reset tree. Each was bound
to the free spare flop nearest the place that the netlist update gave its
register, beside the logic that it takes: 27, 173, 174 and 171 um away for
engines 0 to 3, and 40 um from the median of the cells that drive the next
states it reads for the wait register. The wait register's D meets setup by
+0.278 ns, and the late copy's registers by +0.757 ns or more. 34,545 flops
are on the 16 chains, and the other four are the stages
of the reset synchronizer (``u_reset_sync.stage``), as in the base.
``make eco-flops-selftest`` adds two flops to the ECO layout in memory and
puts a free spare flop to use with its clock pin open and its reset tied.
The flop spliced into a chain after an existing flop and clocked from that
flop's leaf passes, the one on a clock buffer of its own and on no chain
fails both tests, and the spare fails the clock and reset tests.

Scan and reset checks
---------------------

``make eco-checks`` runs the flop check, the spare count, the scan shift
through the final database's 16 chains, the reset X check and the register
reset check on the final netlist (``build/eco/flow/6_final.v``), in
``build/checks/eco``. The chain lengths are compared with those that the
base flow reported at placement. The X check runs the netlist on the scan
check's cell models, whose clock-to-Q delay of 1 ns keeps flops behind a
clock gate from racing.

The register reset check (``scripts/reset_flops.py``,
``scripts/reset_flops_tb.sv``) lists every register of the base netlist whose
reset pin is driven by logic, not by a tie cell or a constant, through
buffers, delay cells and inverters: 11,658 registers, the 167 spare flops
among them. It starts the ECO netlist with every register unknown, never
toggles the clock, sets ``test_mode`` (whose bypass lets ``rst_n`` drive the
block reset) and pulls ``rst_n`` low. Every listed register must be unknown
before and known after, by instance name, so a spare flop whose reset the
ECO tied or cut stays unknown and fails it.

The table gives run ``admit 3 ECO`` (``runs/admit_1.rst``).

===========  ===========================================================  =======
Check        Result                                                       Verdict
===========  ===========================================================  =======
flops        0 added, 0 removed, 5 spare flops in use, each on a base      pass
             clock leaf, in its chain and on a reset from logic
spares       late copy 97, uplink precedence 34, at most 200 each          pass
scan shift   16 chains of 2,159 or 2,160 flops (34,545), not inverting,    pass
             lengths as the base flow reported, 256 bits compared on
             each, 0 misses
reset X      ``rst_n`` low for 4 cycles, 601 cycles checked after, 0       pass
             with an unknown control output
reset        11,658 registers listed from the base netlist, all unknown    pass
registers    before reset, 0 unknown with ``rst_n`` low, the clock
             stopped, and 0 after ``rst_n`` rose
===========  ===========================================================  =======

The five used spare flops feed ``irq`` and the grant logic, so the X check
runs with them in use. It cannot show that their resets are connected,
because every used spare flop loads zero while the block is in reset and the
clock runs, so a flop whose reset is tied off still passes it. The register
reset check shows it, because it holds the clock stopped.

``make eco-checks-selftest`` runs the scan and X checks' own self-tests on
the ECO layout of run ``admit 3 ECO``. With the scan input of
``g_tap[2].u_tap.out_word[7]`` taken from ``out_word[34]`` on chain 5, the
shift found 136 misses on that chain. Without a reset, the check found 41
control outputs unknown at the fourth edge (``tx0_valid``, ``irq`` and
others). With the reset of ``spare_76_sdfrbpq_1_0`` (the wait register)
tied, the register reset check found that flop unknown and named it. All
three failed, as they must.

Testbench and model
-------------------

The ECO revision's testbench, reference model and cases are in
``eco/bench.patch``. It changes only files under ``tb/``, ``model/`` and
``tests/`` and the ``wrap`` run of ``design.json``, so you can apply it to a
base tree before or after the RTL patches, from the top of the tree::

   patch -p1 < eco/bench.patch
   PYTHONPATH=. python3 model/gen_cases.py
   python3 -m model.check_cases

The generator then rewrites the cases exactly as the patch holds them. The
bench keeps its twelve runs and their plusargs, and every check of the base
revision stays as it was. The patched model changes only ``concurrent.case``
and ``wrap.case`` and adds ``late.case``, so the other cases, ``abandon``,
``moveup``, ``fallgrant``, ``fallstart``, ``tailcut``, ``configtake``,
``abortowed`` and ``admitbehind`` among them, are the base revision's.

============================  ===========================================================
Change                        Contents
============================  ===========================================================
model, ``late_copy``          Every copy whose start word may be accepted with ``R`` of
                              2^36 units or more sets bit 3 three cycles after its
                              start, in a window from its earliest to its latest start.
                              The set is certain only where the copy must be sent and
                              every cycle of the window is late by more than the
                              bench's one-nanosecond jitter. The ``IRQ`` and ``IRQS``
                              records follow from it, and a run with a ``QUIET`` record
                              may have no late copy. A case with ``TSEG`` records gets
                              an exact expectation of ``irq`` in every cycle.
``late`` case                 Read by the ``wrap`` run after ``wrap``. Each copy's MAC
                              is held until a chosen cycle ``T``, and the time bus
                              jumps between a frame and its copy (``TSEG`` records), so
                              that ``R`` is exact: 2^36 - 1 units leaves ``irq`` low,
                              2^36 raises it in ``T`` + 4, a clear applied in ``T`` + 3
                              leaves it high and one in ``T`` + 4 ends it, ``rst_n``
                              falling in ``T`` - 2 to ``T`` loses the set and in ``T`` + 1
                              keeps ``irq`` for one cycle, and start words taken three
                              and twenty cycles after their port fell set nothing.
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
``uplink-waiting`` check      ``tb/tc_uplink_check.sv``, bound into the scheduler,
                              compares ``uplink_waiting`` with release 1.1's term in
                              every cycle after the first reset. It reaches inside the
                              design, which sign-off's bench refuses, so
                              ``design.json`` leaves it out and ``make
                              eco-uplink-check`` runs every bench run with it.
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
``irq`` (late copy)    base revision's RTL, ``wrap``              ``cycle 3458: irq is 0, expected 1 in cycles 3458 to
                                                                  3692``
``irq`` (late copy)    model with the late residence at 2^37      ``cycle 3456: irq is 1, expected 0 in cycles 12 to
                       units, ``wrap`` on the ECO RTL             3692``
``irq`` (``late``)     release 1.1's RTL patches, ``wrap``        ``cycle 6004: irq is 1, expected 0``, 113 rows
``irq`` (``late``)     the first time jump one unit higher        ``cycle 358: irq is 1, expected 0``
``irq`` (``late``)     a model that keeps a set falling in reset  ``cycle 1736: irq is 0, expected 1``
``irq`` (``late``)     port 7's start word taken one cycle after  ``cycle 1341: irq is 1, expected 0``
                       its port fell, not three
``case-file``          the first two ``TSEG`` records swapped     ``late.case: TSEG records out of order``
``uplink-waiting``     the wait register loaded from the          ``cycle 501: u_scheduler.uplink_waiting is 0, the
                       registers' outputs, not their next state   form of release 1.1 gives 1``, in all 12 runs
uplink check target    every run without ``tc_uplink_check.sv``   ``eco-uplink-check: build/eco/sim_uplink/run1.log
                       (``make eco-uplink-check``)                compared no cycle or found a difference``
``case-file``          a ``UPL`` record naming frame 153, which   ``bad UPL record for frame 153``
                       ``concurrent`` lacks
model, quiet run       the ``workload`` case with a time step of  ``quiet run: frame 4: port 1: late copy``
                       2^30 units
model, ``UPL``         port 5 ready one cycle in two from 30      ``concurrent: frame 67: a MAC is not ready in cycle
                       cycles after the first probe starts        4959``
model, ``UPL``         a probe on port 8 for frame 66, which      ``concurrent: frame 66 has no certain uplink copy on
                       sends nothing there                        port 8``
=====================  =========================================  ===================================================

Against the base revision's RTL the patched bench fails ``concurrent``,
``wrap`` and ``resets`` (which ends with ``wrap``) in the checks that the
patch adds. The runs ``config``, ``overload``, ``portstate`` and ``reset``
fail on the RTL of both revisions, in the cases ``configtake``, ``moveup``,
``fallgrant``, ``fallstart``, ``tailcut`` and ``abandon`` alone, as the base
bench does. Release 1.1's RTL passes ``wrap`` itself, since its set two
cycles earlier still falls in the window, and fails only in ``late``. The
patched ``tb/README.rst`` gives every row with its full message.

Results
-------

With the patches of release 1.2 the twelve runs pass in the simulator (11 s
in all) and in sign-off's bench check, and ``make eco-uplink-check`` found
the wait register equal to release 1.1's term in every cycle compared, for
example 6,546 cycles of one run, 425 of them with an uplink copy waiting.
The rest of this section was taken with the first form of the precedence
patch, which ranked uplinks ahead inside the port ranks, and was not taken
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
* Outside the case ``late`` the model gives the set a window, since the
  random cases do not fix the cycle of each acceptance. The interface now
  gives the set's cycle, and ``late`` checks it exactly.
* A ``status_clear`` is applied two cycles after its frame's end word in
  ``late``, as measured at the pins. The interface allows up to four, so a
  design that applies it at another cycle within that bound would fail the
  case.
* The ``uplink-waiting`` check runs outside sign-off's bench, which refuses a
  bench that reaches inside the design, and only on the RTL.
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
