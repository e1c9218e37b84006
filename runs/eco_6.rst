ECO sign-offs 4 and 5
=====================

ECO sign-off 5 gave ``SIGNOFF PASS`` for the ECO revision of release 1.2,
the metal-only change, with ``base_layers`` kept and no cell added, resized,
removed or moved.

``signoff run signoff/kutchel_tc_eco.toml -j 4`` ran alone on the ECO layout
of release 1.2, the metal-only change of run ``metal 5c`` (commit add2ada,
``metal_2.rst``), at commit 601637d. The own checks had passed on the same
layout (``make eco-checks``, the ECO clock and TopMetal2 checks, both
equivalence proofs, ``make eco-uplink-check``, ``make check-views``). The
run took 69 minutes. The machine's memory in use peaked at 40.5 GB and the
command's own process at 26.1 GB.

Every check passed but ``record``, so the verdict of ECO sign-off 4 is
``SIGNOFF FAIL``::

   PASS  frozen       6 of 6 items passed, 646 s
   PASS  equiv        6 of 6 items passed, 911 s
   PASS  slack        39 of 39 items passed, 2180 s
   PASS  routing      6 of 6 items passed, 3907 s
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       17 of 20 items passed, 0 s
           fail listed: 3 figures are not in runs/signoff.csv (--record writes them): eco_cells_added, eco_cells_removed, eco_cells_resized
           fail measured: 1 recorded figures were not measured: eco_cells_added_or_resized
           fail eco_cells_moved: 0, recorded as 37 (within 0.74)
   SIGNOFF FAIL kutchel_tc_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

``runs/signoff.csv`` still held release 1.1's figures of the ECO revision,
with its goal of cells added or resized and its 37 moved cells, and the new
goals of no cell added, resized or removed had no row. The figures moved
because the change moved them, so ECO sign-off 5 ran the same command with
``--record`` on the same layout, to write them.

=====================  ============================================================
Check                  Figure (ECO sign-off 4)
=====================  ============================================================
bench                  12 of 12 runs pass on the ECO RTL, the case ``late`` among
                       them
coverage               99.5% of lines, 98.8% of branches
mutants                28 of 30 over all modules, 19 of 20 in control logic
equiv                  391 outputs and 34,087 registers equal to the synthesis of
                       both patches, scan held off
rtl                    5 of 105,772 compare points on 20,000 random cycles
                       (``u_scheduler.grant_slot``)
gatesim                24 of 24 runs pass
slack                  setup +0.121 ns (func, slow, ``tx7_ready`` to
                       ``g_tx[7].tx_data[30]``, a base path), hold +0.113 ns
                       (func, fast); shift setup +3.584 ns
electrical             0 pins over, the worst fanout 8 (at most 8)
clocks                 port registers within 0.160 ns of their mean (slow), clock
                       slew at most 60 ps
frozen                 ports, pins, pin order, outline, clock tree and
                       ``base_layers`` unchanged; 0 cells added, removed,
                       resized or moved, 346 nets rerouted
power                  229.5 mW on the workload, typical corner
ir                     0.065% on VDD, 0.066% on VSS (at most 3%)
drc, lvs, routing      0 violations, 0 opens, 0 shorts
goals                  die area 8,636,246 um2 (at most 8,640,000), 0 cells added,
                       resized, removed and moved (at most 0 each), 4.000 Gb/s per
                       engine
=====================  ============================================================

Against ECO sign-off 3 of release 1.1, the all-layer ECO, setup rose from
+0.119 to +0.121 ns, the base layout's own figure, and hold stayed at
+0.113 ns. The ECO took no cell where release 1.1's took 155 added or
resized and 37 moved. The electrical check first failed on a partial run
of run ``metal 5b``'s layout, where the wait register's Q drove 9 loads
(``metal_2.rst``).

ECO sign-off 5, ``signoff run signoff/kutchel_tc_eco.toml -j 4 --record``,
ran alone on the same layout right after, at commit d85a772, whose later
changes touch only the own checks and documents. It took 68 minutes, with
39.5 GB of the machine's memory in use at its peak and 24.8 GB in the
command's own process. It wrote its 21 main figures to ``runs/signoff.csv``,
and every other check passed with the figures of ECO sign-off 4::

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed, 1102 s
   PASS  routing      6 of 6 items passed, 3824 s
   PASS  mutants      2 of 2 items passed, 4062 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kutchel_tc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The port groups of *Kutchel-TC integration*, Timing, taken from its timing
tables with ``scripts/port_slack.py``, are within 0.018 ns of the base's:
setup +0.900 ns on the receive taps, +0.121 ns on ``txP_ready``, +1.171 ns
on the transmit streams, +2.981 ns on the time bus, +0.927 ns on
``port_state`` and +2.339 ns on ``irq``.

Not run here: the base revision's sign-off, which release 1.1's release run
passed on the same base layout, and the release run of release 1.2, which
came later (``release_3.rst``).
