Frozen outline held
===================

Release 1.3's first layout (runs ``repair 3a`` and ``repair 4``) missed the
die-area goal: the floorplan sized the core from the cell area at 55%
starting utilization, and the repaired RTL's larger netlist made the die
3,704.64 x 2,339.82 um (8,668,191 um2) against the goal of at most 8,640,000
um2 and the outline frozen at RTL freeze, 3,696.96 x 2,336.04 um. Commit
33b35db holds that outline in the floorplan. The netlist is that of release
1.3 (177,773 cells), unchanged through all of these runs, which were made on
one day on the same machine, each at the flow's pinned thread counts.

Base layout
-----------

Run ``outline 1`` (commit 33b35db) laid the base out in the held outline: the
cells start at 55.2% utilization in its core of 3,636.48 x 2,275.56 um. The
flow met setup by +0.022 ns (``tx6_ready``) and hold by +0.115 ns, with no
overflow and no router violation, and every base own check passed: latest
clock pin 2.811 ns, port registers within the 300 ps of their mean, TopMetal2
spacing, reset X, reset flops, and a shift through all 16 chains.

ECO layout on it
----------------

The metal-only ECO of commit 33b35db (the scripts of release 1.3) missed
setup by 1.129 ns on the uplink wait register, after the first repair round
had left -0.676 ns, and used 220 spares, of which the spare count could give
73 to neither ECO alone. The wait register reads the next states of
``eligible_q``, ``receiving_q`` and ``granted`` of ports 8 and 9, and on
this base they had far less setup slack than on the layout of run
``repair 3a`` (read from the routed base, flow's timing, slow corner):

==========================  ============  ==============  ==============
Next state of               repair 3a     outline 1       outline 4
                            (ns)          (ns)            (ns)
==========================  ============  ==============  ==============
``eligible_q[8]``           +0.866        +0.474          +1.028
``eligible_q[9]``           +1.089        +0.549          +1.014
``receiving_q[8]``          +1.334        +0.739          +1.267
``receiving_q[9]``          +1.576        +1.007          +1.409
``granted[8]``              +1.196        +0.457          +0.974
``granted[9]``              +1.327        +0.835          +1.073
``port_state_q[8]``         +2.177        +2.061          +2.066
``port_state_q[9]``         +2.345        +2.353          +2.354
==========================  ============  ==============  ==============

The ECO adds about 0.8 to 1.3 ns to those paths: spare gates in groups up to
180 um apart, the wires to them, a spare flop on an early clock leaf, and on
the loop from the wait register through the edge ports' masks and the grant
logic back to its D, the masks as well. Both the base and the ECO scripts
were changed, each from the paths that a run left.

Runs
----

Every ECO run is on the base of the row above it, or of the run named.

=================  =========================================  ==========  ==========  ============================
Run                Change                                     Base WNS    ECO WNS     Worst ECO path
                                                              (ns)        (ns)
=================  =========================================  ==========  ==========  ============================
outline 1          the held outline (33b35db)                 +0.022
outline 1 ECO      release 1.3's ECO scripts                              -1.129      wait register, from
                                                                                      ``eligible_q[4]`` through a
                                                                                      mask 180 um away
outline 1 ECO b    wait logic placed by the median of the                 -3.278      second round; the first
                   drivers it reads; refinement counts each                           left -0.972
                   net once
outline 1 ECO c    as b, and far repair buffers left out,                 -0.839      wait register (the second
                   a worse second round undone (5949f86)                              round's -1.019 undone)
outline 2          next states held 1.0 ns early in both      -0.009      -0.009      the base's ``tx6_ready``;
                   post-route setup passes                                            wait register +0.342, late
                                                                                      copy +0.047
outline 3          held early in the clock-tree, global-      -0.168      -0.170      base paths
                   route and both post-route passes
outline 4          held early in the first post-route pass    +0.020      -0.234      wait loop, an inverter tree
                   alone (0504058)                                                    of the repair on the wait
                                                                                      term
outline 5          as 4, held 1.5 ns early                    +0.006      -0.199      not read; the repair
                                                                                      reached no more room than
                                                                                      in outline 4
outline 6          as 4, and held again after the 0.25 ns     +0.019      -0.163      not read; the pass changed
                   pass                                                               2 cells
outline 4 ECO d    repair with buffers alone                              -0.129      ``eligible_q[8]`` next state
                                                                                      through a spare nand4_1
outline 4 ECO e    as d, each uplink's term                               -0.047      base path to
                   NAND2(eligible, NOR3(...))                                         ``grant_slot[5]``, slowed
                                                                                      by two spare loads on a
                                                                                      base buf_2
outline 4 ECO f    as e, boost reach doubled for base                     -0.092      the same path: the boost
                   drivers                                                            skipped nets driven by any
                                                                                      buffer; not taken
outline 4 ECO g    as e, weak base buffers boosted, a buf_2               -0.023      wait register, from
                   where no buf_8 is in reach                                         ``eligible_q[1]`` through a
                                                                                      mask 140 um away and back
outline 4 ECO h    as g, scan inputs left out of the                      -0.023      the same
                   refinement's medians
outline 4 ECO i    as h, a mask behind a register's lone                  +0.020      the base's ``tx6_ready``;
                   buffer (f186b04)                                                   wait register +0.093, late
                                                                                      copy +0.177
outline 4 ECO j    as i, base nets kept within the fanout                 +0.020      the base's ``tx6_ready``;
                   limit of 8 (36a3b0c)                                               wait register +0.095, late
                                                                                      copy +0.172
=================  =========================================  ==========  ==========  ============================

Outlines 2 to 6 and ECO runs b to i were made with working copies between
the commits named. The ECO runs of outlines 2 to 6 used the ECO scripts of
commit 5949f86, and outline 4's was made again, as ECO runs d to i, with
each change in turn. In outline 2 the pass to 0.25 ns, with the registers held
early, put in 12,695 buffers (+2.8% area), and the base then missed on
``tx6_ready``; outline 5's repair resized only (103 cells) and ended 0.515 ns
short of the 1.5 ns it was asked for. Run ``outline 4`` is the base of commit
0504058, and ``outline 4 ECO i`` the ECO of commit f186b04 on it.

ECO sign-off 7 (``runs/signoff_8.rst``) then failed run ``outline 4 ECO i``
on six base nets that the ECO's spare loads had taken over the fanout limit
of 8, among them base buffers that the boost passed over as strong drivers
(``_160740_/Y`` at 11 loads). The ECO's final stage had listed them, but no
own check read that report. Run ``outline 4 ECO j`` (commit 36a3b0c) boosts
every base net that the ECO takes over the limit, whatever its length or
driver, and moves the farthest base loads behind the buffer too: its final
stage lists no violator, the flow gate (which now reads that report, commit
53ac89d) passes, and 127 spares are in use (late copy 91, uplink
precedence 36). Every own check passed on it: ECO flops, spare count, scan
shift, reset X, register reset check, both proofs (110 s and 120 s), the
uplink wait check in all 12 ECO bench runs, the clock and TopMetal2 checks
and the view check of its hand-off set.
