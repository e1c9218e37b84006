Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. Each finding below was shown by a
failing case, and each row gives the fix that the specification now carries
and the test or run that covers it. A second reading of the plan later gave
the cases in the second table. No requirement was eased.

Bench runs are named by their plus-arguments (see ``design.json``). Runs of
the layout are recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Both uplinks receive an event frame at once. Round robin gives each
       tap half the write bus against 0.625 words per cycle arriving, so a
       cut-through copy from uplink 8 to uplink 9 falls six cycles behind
       its frame by word 15.
     - serious
     - At most one frame is admitted for cut-through at a time, and it has
       precedence on the write bus. Copies of every other frame start after
       its end word is written (Kutchel-TC interface, Admission and
       cut-through).
     - Bench run ``test=concurrent``: both uplinks and eight edge ports
       receive event frames together under MACs paced at line rate, with no
       gap inside any copy and the request bound for the admitted frame.
   * - 2
     - The low bytes of an untagged Layer 2 Sync's correctionField arrive in
       word 7, two cycles after word 5, which must already carry them.
     - serious
     - The received correctionField is part of the descriptor, which the
       SRAM port holds for its granted copy, and an engine never offers a
       copy's start word before it has the descriptor.
     - Bench run ``test=formats``: uplink-to-uplink Syncs in every format
       with the MAC ready in every cycle, corrected value checked.
   * - 3
     - The latency table hid an edge, and a Sync for nine ports got one
       engine per cycle, so copies 3 to 8 missed the 8-cycle request bound.
     - serious
     - Classification, slot allocation and the bus grant follow the input
       register directly, and every destination of a new admitted frame is
       granted in one cycle.
     - Bench assertion on every uncontended copy of a nine-destination Sync
       on each uplink (run ``test=cutthrough``).
   * - 4
     - Two descriptor reads per copy and a restart gap cap eight engines
       below 32 Gb/s.
     - serious
     - Engine read cycles carry frame words only: the descriptor reaches the
       engine from the SRAM port's own registers, and an engine is granted
       its next copy while the current one drains.
     - Bench run ``test=workload`` prints ``copy_gbps`` and ``engines``,
       held to 4.0 Gb/s per engine by the specification's goal.
   * - 5
     - A frame dropped from the staging buffer after its copies began
       leaves partial copies.
     - serious
     - Lengths are checked from the headers before classification, staging
       holds a whole 36-word frame, and only frames with no started copy can
       be dropped.
     - Bench run ``test=overload``: over-long frames and a saturated write
       bus, with an over-long frame under saturation; no partial copy leaves.
       Case ``staged``, after it in the same run: staged frames dropped by
       a later start word while an event frame waits behind them, with no
       copy started.
   * - 6
     - With ready held low on one port, its slots fill and every frame is
       dropped for all ports, and a dead port keeps its engine.
     - serious
     - Slots are allocated per destination, and a falling ``port_state`` bit
       discards the port's waiting copies and releases its engine.
     - Bench runs ``test=ready`` (ready held low on one port while the
       others copy) and ``test=portstate`` (``port_state`` falling with
       copies in flight and waiting).
   * - 7
     - A Sync starting in the first cycle after reset is stamped with a
       cleared time register, giving a residence of up to 2^48 ns.
     - serious
     - The time registers have no reset and load in every cycle.
     - Bench run ``test=reset``: a frame whose start word comes in the first
       cycle after each reset, correction checked.
   * - 8
     - A reset in mid-copy stops a copy without an end word, leaving the
       MAC's frame open.
     - serious
     - After each reset every port offers an abort word, which closes any
       open frame as bad.
     - Bench run ``test=reset``: reset in mid-copy at the minimum length, the
       MAC model checking that the cut frame never counts as good.
   * - 9
     - A 200 um south band held 111% of its area in flops and about 480
       wires against 476 Metal3 tracks.
     - serious
     - The south band is about 400 um deep and the SRAM columns stand above
       it.
     - First placement's density and congestion of the band, in ``runs/``.
   * - 10
     - SRAM input hold (1.04 ns on A_DIN at the slow corner) fails by 0.72 ns
       with the SRAM clocked with its wrapper registers.
     - serious
     - The SRAM clock pins are fed about 0.8 ns ahead of their wrapper
       registers.
     - Hold and setup at every SRAM pin at the slow and fast corners after
       the clock tree, in ``runs/``.
   * - 11
     - The SRAM read path margin was given as 0.7 ns; with the scan flop's
       setup it is 0.52 ns.
     - minor
     - Figure corrected in the plan.
     - As for 10.
   * - 12
     - Two descriptor words had no room for port, domain and format.
     - minor
     - Four descriptor words with 48 bits of ingress time and the received
       correctionField.
     - Bench run ``test=wrap``: residence times across the 48-bit wrap of the
       kept ingress time.
   * - 13
     - At 1 Gb/s the flags word comes after the engine was granted, so a
       two-step Sync would need a cancel.
     - minor
     - Classification waits for the flags word, so no frame is cancelled
       after a grant.
     - Bench run ``test=twostep``: two-step Syncs at 1 and 2.5 Gb/s, no copy
       leaves.
   * - 14
     - A profile change between classification and a copy's start changed
       whether link delay was added.
     - minor
     - The profile is recorded in the descriptor at classification, and the
       delays and ratio are those in force when the copy starts.
     - Bench run ``test=config``: a configuration frame between a frame's
       classification and its copies' starts.
   * - 15
     - A tree of small buffers takes about 2.7 ns to the far port registers,
       leaving no room within the 3.0 ns insertion limit.
     - minor
     - A placed trunk of strong buffers to the core's centre and each
       quadrant, with the tree builder below it.
     - Insertion delay at the slow corner from the project's clock script
       after the first clock tree.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A copy cut by a falling ``port_state`` or by reset leaves its MAC's
       frame open until the next start word, which may not come for a long
       time.
     - serious
     - The transmit port offers an abort word (start and end, no valid
       bytes) at once when its copy is abandoned, and on every port after
       each reset.
     - Bench runs ``test=portstate`` and ``test=reset``.
   * - S2
     - A frame padded past 36 words overruns its slot into the next one.
     - serious
     - Words after the 36th are not written; started copies end at word 36
       with an inverted FCS, waiting copies are discarded, and
       ``frame_overlong`` is set.
     - Bench runs ``test=overload`` (over-long frames from an uplink and an
       edge port, and one under saturation) and ``test=config``
       (``frame_overlong`` and its clear).
   * - S3
     - Four edge ports admitted together need 80 bus words, so copies run dry
       at the egress MAC.
     - serious
     - At most one frame is admitted at a time, and it has bus precedence for
       its staged words and descriptor.
     - Bench run ``test=concurrent``: four edge ports in step, each copying
       to the others at line rate.
   * - S4
     - Two UDP/IPv4 Syncs arriving together on both uplinks overflow an
       18-word staging buffer, and one frame is lost.
     - serious
     - Each tap's staging buffer holds a whole 36-word frame.
     - Bench run ``test=concurrent``: two UDP/IPv4 Syncs together on the
       uplinks, both forwarded.
   * - S5
     - Four descriptor reads per copy through the read crossbar limit an
       engine to 3.2 Gb/s.
     - serious
     - As for 4: the SRAM port fills its descriptor registers by snooping
       the write bus or through its write port, never through the engine's
       read cycles.
     - Bench run ``test=workload``.
   * - S6
     - An asynchronous reset changes the transmit outputs at any time while
       the MACs keep running.
     - serious
     - The reset is synchronized on both edges: ``txP_valid`` falls at a
       clock edge one cycle before the internal clear, and the minimum reset
       length covers both.
     - Bench run ``test=reset``: transmit outputs change only at clock edges,
       ``txP_valid`` is low from the third edge after ``rst_n`` falls.

Bench runs
----------

The cases below were shown by bench runs that failed once the RTL was
complete, B3 and B4 by counting what every copy engine did in every cycle of
an instrumented simulation of the run. The fix of each is in the RTL and the
plan, except for B5, whose fault lay in the workload case. Where the
specification changed, the row names its section.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - B1
     - An uncontended cut-through copy offers its start word 15 cycles
       after the receive word that completes the correctionField at
       2.5 Gb/s ingress and 9 cycles after it at 1 Gb/s. The frame's words
       cross the write bus only after classification, the engine waits for
       six written words, and every word takes nine cycles from the bus to
       the pin through the slot status and an SRAM read.
     - serious
     - The SRAM port tells the engines which slot the bus word writes, and
       an engine takes the next word of its copy straight from the bus,
       three cycles from the bus to the pin. The start word waits for the
       whole descriptor instead of a lead of written words, since the
       admitted frame then keeps the bus until it catches up with its
       receive stream.
     - Bench runs ``test=cutthrough`` and ``test=formats`` (request bound at
       both ingress rates), ``test=config``, ``test=portstate``,
       ``test=reset`` and ``test=wrap``.
   * - B2
     - A cut-through copy of an IPv6 Sync leaves its trailer word up to 3
       cycles past the 16-cycle word latency, because the trailer is summed
       at the word before it, which waits for the trailer word's data.
     - serious
     - The trailer is summed with its key as its bytes enter the engine's
       read-ahead buffer, and the word before it no longer waits.
     - Bench runs ``test=overload``, ``test=ready`` and ``test=twostep``.
   * - B3
     - While every tap receives event frames, the write bus writes nearly
       every SRAM in every cycle, so the port A read of a new head's
       descriptor waits for hundreds of cycles. Engines granted such a head
       sat idle in 26% of their cycles, and four engines moved 11.6 Gb/s.
     - serious
     - A descriptor word the snoop missed is also read through port B in a
       cycle without an engine read, and a stored head is eligible only once
       its SRAM port holds the descriptor (refines S5 and 4).
     - Bench run ``test=workload``, ``copy_gbps``.
   * - B4
     - Copies of a 1 Gb/s frame still arriving were taken by engines as
       their next copy and ahead of stored copies, and then moved 0.25 words
       per cycle while full-rate copies waited.
     - serious
     - A copy of a frame still being received goes only to an engine that
       holds no copy, and only while no copy whose frame's end word is
       written waits for an engine (Kutchel-TC interface, Admission and
       cut-through).
     - Bench run ``test=workload``, rate of every round's backlogged stretch.
   * - B5
     - The workload's rounds were spaced so that the engines drained each
       one, so every round began with idle engines, which took 1 Gb/s
       cut-through copies as the request bound asks and were then held at
       line rate inside the measured stretch (3.73 Gb/s per engine). Such a
       run does not keep every port backlogged, as the specification's
       workload does.
     - minor
     - The case keeps its eight draining rounds up to the quiet check and
       adds twelve rounds that come a tenth faster than the engines move
       them. The quiet check covers only the frames that start before it,
       since the later rounds fill slots (plan, Throughput).
     - Bench run ``test=workload``, 4.000 Gb/s per engine.

Spare cells review
------------------

The spare-cell plan (*Kutchel-TC floorplan*, Spare cells) was worked through
with the two changes of the ECO revision as release 1.0 made them (its base
and ECO layouts, sign-off run 5 and ECO sign-off 2, and runs ``eco 1`` and
``eco 2``) and with the first layout that carries spares (the flow run of the
spare insertion at commit 1830387: 96 groups, 2,688 cells, final setup
+0.088 ns and hold +0.111 ns in the flow). Distances are Manhattan, from a
cell's origin to a spare's origin. Delays are estimates from the slow
library's tables without extraction.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - A register added beside the write data of SRAM port 9 (uplink 9,
       ``a_write_data`` at 3611, 2079 um) or the configuration's delay
       registers (338, 2298 um) is 659 to 846 um from the nearest spare flop.
       The plan's bound of 250 um fails twice. On a 360 um grid a corner of
       a cell is 360 um from its group (255 um is the diagonal), and the 12
       grid points over the SRAM columns are dropped with nothing in their
       place, so the bands above both columns and the channels between
       SRAMs 0 and 1 and between 5 and 6 have no group. In the layout with
       spares 6,440 of 34,078 registers (19%) are more than 250 um from a
       group and 1,931 more than 400 um, and rows lie up to 906 um from
       one.
     - serious
     - A coarse grid point that finds no free rows within 60 um searches up
       to 180 um, and the plan gives the measured distances from registers
       to groups in place of a bound. No point was added in the channels,
       and no check holds the largest distance.
     - Spare insertion (``runs/spares_1.rst``): no coarse point dropped, 9
       fine points without a site. On the final layout 345 registers lie
       361 to 462 um from a group, mostly configuration registers along the
       north edge, so the case stands in part. The distance check that the
       finding proposes was not written, which is listed as a weakness.
   * - P2
     - The late flag ORs bits 47 to 36 of the four residence sums. Their xor
       and xnor gates, the 42 inputs of release 1.0's wide ORs, lie in one
       strip (x 1018 to 1260 um, y 1796 to 1841 um) beside engine 0's
       residence registers. The engines' box ends at the 90th percentile of
       their registers (y 1652 um), so its top row of groups is at 1650 um.
       No spare NOR4 lies within 150 um of the strip (nearest 166 to 257 um,
       median 206 um) and 8 lie within 250 um, where release 1.0 took 11
       NOR and OR gates on these inputs. Each input then hangs about 200 um
       of wire on an xnor2_1 that cannot be resized, and the path from the
       sums to ``irq`` comes out about 1.2 ns short (see below). The index
       box that the plan adds follows where release 1.0's netlist update
       placed these gates, 800 um from their inputs.
     - serious
     - Each unit's box runs from the 2nd to the 98th percentile of its
       registers (the engines' box now reaches y 1,901 um), a group stands
       beside each engine's first copy index register and ``irq``, and the
       NOR4 is the NOR4_2.
     - Metal-only tries 2 to 4 (``runs/metal_1.rst``): the late flag misses
       by 0.34 to 2.40 ns at ``irq`` in the flow's timing, so the finding
       stands as part of the metal-only miss.
   * - P3
     - The insertion hangs each spare flop on the RESET_B net with the most
       registers. That is the tie-high tree of the 22,907 registers without
       a reset (net ``_143191_`` from a tie cell, through a tree of buffers
       and inverters), not the reset of the test-mode mux (``_018764_``,
       11,171 registers), so no spare flop has a reset. A sticky status bit
       built from one keeps its power-up value through reset. The reset X
       check would then find ``irq`` unknown after reset, gatesim's all-ones
       start would find it high, and sign-off's equiv would find a register
       without the reset that the RTL gives it. The plan says such a
       register needs no new reset connection.
     - serious
     - The spare flops take the largest RESET_B net that logic drives
       (``_018764_``, 11,171 registers) before the reset tree is buffered,
       so repair hangs them on its leaves.
     - Spare insertion (``runs/spares_1.rst``), whose placement log names
       the net. No check fails on a tie-driven spare reset, and no change
       was made with a spare flop, so the reset X check has not seen one in
       use. Release 1.2: the register reset check (commit c4114ad) fails on
       a spare flop whose reset is tied.
   * - P4
     - The plan counts about 30 buffers for the repair round. Release 1.0's
       round added 44 buffers (one a buf_16, larger than any spare) and
       resized 63 cells, and a metal-only change can resize none. Fourteen
       of the resized cells are logic gates or a flop, whose work a spare
       buffer can take over only by moving load behind it: 11 NAND2, NAND2B,
       NOR2, NOR2B, NOR3 and NOR4 gates of the scheduler between (2373, 1376)
       and (2492, 1425) um, some of them sized down, two further gates, and
       the flop ``u_scheduler.receiving_q[9]``. Within 150 um of
       (2470, 1420) um the groups hold 1 buf_8 and 4 buf_2. Around the
       residence sums of engines 0 and 3 release 1.0 resized 20 cells and
       added 9 buffers, where the groups within 150 um hold one buf_8.
     - serious
     - The plan budgets 60 to 100 buffers, each group holds two buf_8, and
       groups stand beside the uplinks' registers. Holding the precedence
       paths 1.0 ns tighter in the base repairs was tried and taken out,
       because it broke the plan's insertion delay. Release 1.0's all-layer
       ECO is the fallback, and is the ECO revision of release 1.1.
     - Metal-only tries 1 to 4 (``runs/metal_1.rst``): try 4 used 143
       spares and missed setup by 0.535 ns in the flow. The ECO sign-off
       with ``base_layers`` was not run.
   * - P5
     - The plan cites a run record of the spare insertion and a metal-only
       ECO script (``runs/spares_1.rst``, ``flow/eco_spares.tcl``), and
       neither is in the tree at commit 1830387. Its figures (96 groups,
       2,688 cells, 32,050 um2, 12 dropped points) match the placement log.
     - minor
     - The record and the script are committed.
     - ``runs/spares_1.rst``, ``flow/eco_spares.tcl``.

The late flag's path was estimated from release 1.0's figures. In its first
ECO layout (run ``eco 1``) the path reached the inverter that drives its long
wire at 6.84 ns and ``irq`` required 9.25 ns, which leaves 2.4 ns. Built
from spares, the path is an xnor2_1 on 40 fF, a NOR4_1, a second NOR4_1
output crossing to the next group, a NAND4_1, a buf_8 over about 1.1 mm to
the copy index registers' acceptance term, two NAND4_1 and the status logic,
about 3.6 ns at the slow corner. With the NOR4s beside the
strip it is about 2.9 ns, which release 1.0 met with sized gates, so only the
trial of P2 and P4 can show whether it closes. The route does pass spare
buf_8s, one in each group from the strip to the status register (``spare_82``,
83, 36, 80, 89, 87, 29, 88, 86 and 95, 180 to 360 um apart), and a buf_8 with
360 um of wire takes about 0.25 ns.

These parts of the plan were checked and found sound:

* Built from spares, the late flag needs 47 cells (14 NOR4, 5 NAND4, 3 NAND2,
  3 NOR2, 2 A22OI, 1 O21AI and 19 inverters) and uplink precedence 30 (13
  NOR2, 2 NAND2 and 15 inverters), as the plan says. Every edge port's mask
  finds a NOR2 and an inverter within 145 um of its ``eligible_q`` register,
  and the wait logic's gates come from the scheduler's groups within 265 um
  of where release 1.0 placed them.
* Spare gates have tied inputs and open outputs, and spare flops sample a
  tie-low with ``scan_en`` held low, so after the reset cycles they hold 0
  and reach only the next flop's scan input. The project's proof, which
  holds ``scan_en`` and ``test_mode`` low and compares outputs and SRAM pins,
  sees them as dead logic, and sign-off's own description says that spare
  gates and flops need no entry. No equivalence proof and no equiv, rtl or
  gatesim check was run on the layout with spares.
* The 16 chains hold 34,174 flops, 2,135 or 2,136 each, with all 96 spare
  flops. The scan shift check traces the chains in the layout's database and
  compares them with the lengths in the placement log, so it needs no
  change. It was not run on this layout. Every spare flop is on a clock leaf
  of at most 8 sinks (9 of them alone on a leaf), and the clock report gives
  1.587 to 2.877 ns of insertion and port registers within -0.110 and
  +0.168 ns of their mean.
* A partial sign-off of the layout with spares (placement, structure,
  crossings, electrical and slack), not yet recorded in ``runs/``, passed.
* The spares go in after the outline is sized, so the die stays at 3696.96
  by 2336.04 um (8,636,246 um2, within the 8,640,000 um2 goal). They take
  32,050 um2, 0.39% of the core. Global routing left 24 overflowed tracks for
  detailed routing, which ended with no violation.
* The tie-high drives 8 inputs, the library's default maximum fanout, and
  the six tie-lows 39 inputs (7 at most). A NAND4 used for fewer inputs has
  its unused pins joined to its first input, and a NAND2 used as an inverter
  can have both joined, so no change adds a load to a tie. Note that no spare
  input can take a new constant 1.

Metal-only ECO review
---------------------

The plan of release 1.2's ECO revision, the registered late flag and the
registered uplink wait term made from spare cells on release 1.1's base
layout, was worked through against the RTL changes, the interface's Revisions
and the base layout before the first metal-only layout was made. Timing
figures are from queries on the base layout at the slow corner (hold at the
fast corner), without rerouting, and distances are Manhattan between cell
centres.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Holds. With the start word moving on ``txP`` in cycle T, the port's
       start register is high in T+1, the crossbar's copy in T+2, the late
       register in T+3 and ``irq`` from T+4. R of 2^36 - 1 units leaves
       bits 47 to 36 of the sum clear. A copy is accepted once, since the
       start register needs a start word that is not stale. A start word
       held when its port falls is stale, which the Revisions did not say.
     - minor
     - The Revisions state that a start word taken from the second cycle
       after the port's bit fell sets nothing. The ECO bench measured that
       one taken in the cycle of the fall or the next still counts, so the
       text gives both.
     - Bench run ``wrap`` with case ``late``: R at 2^36 - 1 and 2^36, words
       taken three and twenty cycles after a fall. Taken one cycle after the
       fall, the word sets the flag (seen in the bench, see
       ``tb/README.rst``).
   * - R2
     - Holds in functional use. ``eligible_q``, ``receiving_q``,
       ``granted`` and ``port_state_q`` of ports 8 and 9 are plain flops on
       the free clock with any enable in front of D, and all reset with the
       block, so the register equals release 1.1's term in every cycle. In
       test mode an asynchronous release of ``rst_n`` can split them by a
       cycle.
     - minor
     - The bench's check starts after the first reset and the bench shifts
       no chain.
     - ``make eco-uplink-check``: every ECO bench run, the term equal in
       every cycle compared. Seen to fail with the register loaded from the
       registers' outputs.
   * - R3
     - The wait register sits in a loop through the grant logic: its Q, the
       eight masks, the ranking, ``match``, ``granted``'s next state and the
       three new gates back to its D. Only the ``port_state`` leg of release
       1.1's path leaves the cycle, so the path that missed by 0.535 ns in
       try 4 could miss again.
     - serious
     - Kept, since the layout closes. The finding's fallback, registering
       per uplink only the part without the grant and ANDing it with
       ``granted`` after the register, was not needed.
     - Metal-only runs ``metal 5b`` and ``metal 5c`` (``runs/metal_2.rst``):
       in run 5c the wait register's D meets by +0.097 ns and
       ``grant_slot`` by +0.329 ns in the flow, after a spare buf_8 took the
       register's loads. ECO sign-off 5.
   * - R4
     - The plan taps ``port_state`` at an input buffer beside its pin.
       There is none: the pin nets run about 1 mm to hold cells beside
       ``port_state_q``, and a tap ahead of them would take the hold margin
       of these registers to about zero.
     - serious
     - The ECO script takes the net on each register's D pin, after the
       hold cells.
     - Run ``metal 5c``: ``port_state_q[8]`` and ``[9]`` meet setup by
       +2.19 and +2.12 ns and hold by +0.26 and +0.20 ns, and the clock check
       passed.
   * - R5
     - The residence sums arrive at 5.6 to 6.9 ns on the multipliers'
       critical paths (``product_sum`` +0.26 to +0.56 ns), 1.1 to 1.6 mm
       from the index registers. Spare group 118 is nearest for three of the
       four engines, and the groups within 250 um hold 8 NOR4 where the four
       OR trees need 12.
     - serious
     - Kept, with each late register at the spare flop nearest its mapped
       logic. Testing the frozen residence register a cycle after a
       registered acceptance, the finding's alternative, was not needed.
     - Run ``metal 5c``: the four late registers meet by +1.050 ns or more,
       and the new loads took ``product_sum`` of engines 0 and 2 to +0.174
       and +0.160 ns.
   * - R6
     - The base ties ``late_copy`` low, so neither ``status[3]``'s D nor
       ``irq``'s D holds the set. An OR into ``status[3]`` alone would raise
       ``irq`` in T+5.
     - serious
     - The netlist mapping of the late copy changes both cones, as the
       synthesis of the changed RTL has them.
     - Proof of the mapped netlist against the RTL with the late copy
       alone, and bench run ``wrap`` with case ``late`` (``irq`` from T+4).
   * - R7
     - The spare binding of release 1.1 has no flop form, counts a spare
       flop as used because its Q drives its chain, and its refinement
       moves every pin of a spare, which for a flop would move its clock to
       another leaf and break its chain.
     - serious
     - A spare flop is free while its D is on its group's tie net. Only its
       D and the loads of the register's Q change, and it stays out of the
       refinement (``flow/eco_spares.tcl``).
     - ``make eco-flops``: five spare flops in use, each on a base clock
       leaf, in its chain and on a reset from logic. Sign-off's frozen check
       on the clock tree.
   * - R8
     - Holds. Chains 2, 5, 7, 10, 13 and 15 hold 2,139 flops and the others
       2,138, with the 136 spare flops, and used spares keep their places,
       so the shift check expects the base lengths.
     - none
     - None.
     - ``make eco-checks``: scan shift through all 16 chains and the reset X
       check on the final netlist. A probe of the X check with the reset of
       spare flop 73 tied off also passed, because every used spare flop
       loads zero while the block is in reset, so that check cannot show
       their resets. ``make eco-flops`` holds that each takes its reset from
       logic, and the register reset check of ``make eco-checks`` (commit
       c4114ad, after release run 3) fails on a netlist with any used spare flop's
       reset tied (``make eco-checks-selftest``).
   * - R9
     - Could fail. The finding read the late copy's proof as taking the
       netlist before the spare binding, and the ECO sign-off as reading the
       all-layer layout.
     - minor
     - Neither holds now: the mapped netlist is written after the binding,
       and ``make eco`` builds the metal-only layout in ``build/eco``, which
       the ECO sign-off reads with ``base_layers`` kept and goals of no cell
       added, resized, removed or moved.
     - Both proofs on runs 5b and 5c, and ECO sign-off 5.
   * - R10
     - The Revisions said that bit 3 "reads as set", but no register can be
       read back, and gave the reset case in cycles of ``rst_n`` where the
       synchronizer takes four edges.
     - minor
     - The text gives ``irq`` from T+4 and the reset case by the fourth
       rising edge with ``rst_n`` low.
     - Bench run ``wrap`` with case ``late``: ``rst_n`` falling in T-2 to
       T+1.
