Sign-off run 7 and ECO sign-off 6
=================================

Release 1.3's layouts were built from a clean checkout of commit 9cdf9b1,
with an empty build folder, by ``make signoff SIGNOFF_FLAGS="--release
--record"``, alone on the machine. In 35 minutes (21:41 to 22:16) it rebuilt
the base netlist and layout of run ``repair 3a`` and the ECO layout of run
``repair 4`` byte for byte (base netlist ``d370836c...``, base DEF
``cbbf2e2f...``, ECO DEF ``d8e2487e...``), and every own check passed: clock
tree at both corners and modes on both layouts, TopMetal2, X check, register
reset check, scan shift through the 16 chains of both final netlists, ECO
flops, spare use (153 in use: late copy 113, uplink precedence 40), both ECO
proofs (159 s and 150 s), the uplink wait check in all 12 ECO bench runs, and
the view check of both hand-off sets. The sign-off command then refused the
two flags together::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so both sign-offs were run again on that build with ``--record`` alone, one
after the other at four jobs: ``signoff run signoff/kutchel_tc.toml -j 4
--record`` (sign-off run 7, 22:24 to 23:47, 83 minutes) and
``signoff run signoff/kutchel_tc_eco.toml -j 4 --record`` (ECO sign-off 6).
No ``--release`` run of release 1.3 was made. On the same layouts in the
working build, ``signoff run signoff/kutchel_tc.toml --early
build/flow/3_place.def`` passed its 4 checks (``SIGNOFF PARTIAL``), and both
flow gates and the base netlist's proof passed. The machine's memory in use
peaked at 33.5 GB during sign-off run 7, and its largest process at 18.1 GB.

Sign-off run 7
--------------

The verdict is ``SIGNOFF FAIL``: 28 checks passed and ``goals`` failed on the
die area, which ``signoff/pending`` now lists::

   FAIL  goals        1 of 2 items passed, 0 s
   SIGNOFF FAIL kutchel_tc (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

The floorplan sizes the core from the synthesized cell area at 55% starting
utilization. The repaired RTL's netlist is larger (177,773 cells against
176,619), so the die came out 3,704.64 x 2,339.82 um (8,668,191 um2) against
the goal of at most 8,640,000 um2 and the frozen 3,696.96 x 2,336.04 um, and
every pin moved by up to 7.68 um. Holding the frozen outline in the
floorplan is the fix; it was not run.

===========  =======  ============================================================
Check        Verdict  Figure
===========  =======  ============================================================
size         pass     177,773 synthesized cells (168,954 without buffers and
                      ties), 34,388 registers
bench        pass     12 of 12 runs; workload 16.000 Gb/s with 4 engines
coverage     pass     99.6% of lines, 98.9% of branches
mutants      pass     28 of 30 over all modules, 19 of 20 in control logic; the
                      survivors are mutants 10, 17 and 97 (``mutants_1.rst``)
gatesim      pass     24 of 24 items
equiv        pass     34,388 registers and 391 outputs, scan held off
rtl          pass     all 34,388 registers' next states, clocks and resets and
                      all 391 outputs proved equal to the RTL
placement    pass     235,414 cells, 69.1% of the core
routing      pass     0 violations, 0 opens, 0 shorts, 15.55 m of signal wire
drc          pass     0 violations (the kit's extra rules and density not run)
lvs          pass     0 opens, 0 shorts
slack        pass     setup +0.134 ns (func, slow, ``tx6_ready``) and hold
                      +0.112 ns (fast); shift setup +3.390 ns; recovery
                      +0.888 ns, removal +1.350 ns
clocks       pass     mean latency 2.615 ns, port skew 0.165 ns, clock slew
                      63 ps
power        pass     233.3 mW on the workload at the typical corner
ir           pass     0.077% on VDD and 0.086% on VSS
goals        fail     copy_gbps_per_engine 4.0 (at least 4.0); die area
                      8,668,191 um2 (at most 8,640,000)
===========  =======  ============================================================

The other checks (lock, design, structure, crossings, antenna, grid, macros,
electrical, parasitics, corners, exceptions, constrained, sdc) passed. The
worst slack of each interface, read from the slow corner's timing table with
``scripts/port_slack.py``: MAC receive taps +0.838 ns, transmit ready
+0.134 ns, transmit streams +1.162 ns, time bus +2.983 ns, port state
+1.528 ns, interrupt +2.380 ns.

Against sign-off run 6 (release 1.1's base): setup rose from +0.121 to
+0.134 ns, hold fell from +0.113 to +0.112 ns, power rose from 229.6 to
233.3 mW, and the rtl check now proves every register, where six scheduler
grant registers rested on random cycles.

ECO sign-off 6
--------------

The verdict is ``SIGNOFF FAIL``: 29 checks passed and ``goals`` failed on the
same die area, which ``signoff/pending`` lists for this configuration too::

   FAIL  goals        5 of 6 items passed, 0 s
   SIGNOFF FAIL kutchel_tc_eco (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

===========  =======  ============================================================
Check        Verdict  Figure
===========  =======  ============================================================
frozen       pass     6 of 6: ports, pins, pin order, outline, clock tree and
                      ``base_layers`` unchanged against the base layout
goals        fail     0 cells added, resized, removed or moved (goals of 0);
                      copy_gbps_per_engine 4.0; die area 8,668,191 um2 (at
                      most 8,640,000)
size         pass     177,455 synthesized cells of both patches, 34,393
                      registers
bench        pass     12 of 12 runs of the ECO bench
mutants      pass     28 of 30 over all modules, 19 of 20 in control logic
rtl          pass     4 of 106,690 compare points rest on 20,000 random cycles
                      (``g_engine[3].u_engine.crc[21]``, ``fcs_held[13]``,
                      ``fcs_held[21]`` and one more); 0 differences in 64
                      random runs
routing      pass     0 violations, 15.58 m of signal wire
drc, lvs     pass     0 violations, 0 opens, 0 shorts
slack        pass     setup +0.134 ns (func, slow, ``tx6_ready``, a base path)
                      and hold +0.112 ns (fast); shift setup +3.390 ns;
                      recovery +0.888 ns, removal +0.449 ns
clocks       pass     mean latency 2.615 ns, port skew 0.166 ns
power        pass     233.2 mW on the workload at the typical corner
ir           pass     0.076% on VDD and 0.086% on VSS
===========  =======  ============================================================

The other checks passed. ``scripts/port_slack.py`` on the slow corner's
timing table gives the base's figures within 0.015 ns: MAC receive taps
+0.838 ns, transmit ready +0.134 ns, transmit streams +1.162 ns, time bus
+2.983 ns, port state +1.527 ns, interrupt +2.365 ns. The ECO sign-off took
about 78 minutes (23:47 to 01:05).
