Sign-off runs 12 and 13 and ECO sign-offs 10 to 12
==================================================

The layouts of runs ``admit 2``, ``admit 3`` and ``admit 3 ECO`` were built
in the working build of the project, from synthesis on, by ``make synth flow
flow-handoff``, ``make checks`` and the ECO steps of ``make signoff``
(``eco``, ``eco-uplink-check``, ``eco-handoff``, the clock and TopMetal2
checks on the ECO layout, ``eco-checks`` and ``check-views``), at commits
e4549cb and 266ac10 (``admit_1.rst``). Every own check passed. SHA-256 of
run ``admit 3``: base netlist ``8663e7ed...``, base DEF ``9c45778e...``, ECO
DEF ``81df010f...``. CI from an empty build of commit 266ac10 rebuilt all
three byte for byte and passed 16 of 16 steps in 44 minutes, beside sign-off
run 13.

Every run below is ``--record``, since the new layouts move the recorded
figures, and ran at four jobs.

Sign-off run 12
---------------

``signoff run signoff/kutchel_tc.toml -j 4 --record``, 15:39 to 16:51, on
the base layout of run ``admit 2`` at commit e4549cb, with release 1.4's
cases. Every check passed but one item of the electrical check::

   FAIL  electrical   18 of 19 items passed, 2129 s
   PASS  mutants      2 of 2 items passed, 4300 s
   SIGNOFF FAIL kutchel_tc (not signed off): 28 passed; failed: electrical

The failing item read ``port_buffers: 1 ports meet logic with no buffer or
pad between: rst_n``. The post-route repair had left ``rst_n`` driving a
repair buffer and the synchronizer's first stage, and the flow took a port
that meets only buffers and registers as buffered. Commit 38c25e1 buffers
every input port that meets anything but buffers, and run ``admit 3`` redid
the layout from the routed design. The run's other figures: setup +0.178 ns,
hold +0.117 ns, 230.8 mW. The mutants check found mutant 26 surviving beside
10, 17 and 97 (below).

Sign-off run 13
---------------

``signoff run signoff/kutchel_tc.toml -j 4 --record``, 17:00 to 18:46 (106
minutes, with CI and ECO sign-offs 10 and 11 beside it for part of the
time), on the base layout of run ``admit 3`` with the bench of commit
266ac10. The verdict::

   PASS  ir           2 of 2 items passed, 6070 s
   PASS  mutants      2 of 2 items passed, 6322 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kutchel_tc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

===========  =======  ============================================================
Check        Verdict  Figure
===========  =======  ============================================================
size         pass     176,578 synthesized cells (167,864 without buffers and
                      ties), 34,382 registers
bench        pass     15 of 15 items; workload 16.000 Gb/s with 4 engines
coverage     pass     99.76% of lines, 99.02% of branches
mutants      pass     28 of 30 over all modules, 19 of 20 in control logic; the
                      survivors are mutants 10, 17 and 97
equiv        pass     34,382 registers and 391 outputs, scan held off
rtl          pass     391 outputs and 34,373 of 34,382 registers proved; nine
                      compare points (engine 1's ``crc[6]``, four bits of
                      ``fcs_held`` and three of ``tx_data``, and the
                      scheduler's ``grant_slot[8]``) rest on 20,000 random
                      cycles (no difference in 64 runs)
placement    pass     228,903 cells, 68.6% of the core
routing      pass     0 violations, 0 opens, 0 shorts, 15.15 m of signal wire
drc, lvs     pass     0 violations (the kit's extra rules and density not run);
                      clean, the SRAMs black boxes
slack        pass     setup +0.178 ns (``tx7_ready`` to ``g_tx[7]``'s
                      ``tx_data[31]``), hold +0.351 ns slow and +0.117 ns fast,
                      recovery +0.565 ns, removal +0.587 ns, shift mode
                      +3.042 ns
electrical   pass     19 of 19 items, ``port_buffers`` among them
power        pass     230.9 mW on the workload at the typical corner
ir           pass     VDD 0.074%, VSS 0.072% (static, ideal supplies at the
                      TopMetal2 pins)
goals        pass     die 8,636,246 um2 (at most 8,640,000); 4.0 Gb/s per engine
record       n/a      17 figures written to ``runs/signoff.csv``
===========  =======  ============================================================

The sign-off's largest process reached 19.1 GB.

Sign-off run 12 ran the bench of release 1.4, without case
``admitbehind``, and its mutants check found mutant 26 surviving: tap 5's
start word term inverted in its drop condition (``push_now``), so that the
tap drops its frame being written as soon as another frame waits. Release 1.4's cases
never let a whole frame wait behind an unwritten one with no start word
after it. Commit a3d6242 adds a section to case ``admitbehind`` in which taps
1, 3, 5 and 7 each send two Syncs behind eight long frames and then nothing,
so that both must be copied. Sign-off run 13 ran with it and caught mutant
26.

ECO sign-offs 10 and 11
-----------------------

ECO sign-off 10 was started beside sign-off run 13 at 17:19 and stopped
after four minutes, because the two runs together could exceed the
machine's 47 GB (ECO sign-off 9 alone had reached 40.8 GB in use). ECO
sign-off 11 was started at 18:20, while sign-off run 13 ran its last
checks, and the kernel stopped it for want of memory at 18:32, with nine
checks passed. Neither run reached a verdict.

ECO sign-off 12
---------------

``signoff run signoff/kutchel_tc_eco.toml -j 4 --record``, 18:46 to 20:06
(80 minutes, alone), on the ECO layout of run ``admit 3 ECO`` with the bench
of commit 266ac10. The verdict::

   PASS  mutants      2 of 2 items passed, 4317 s
   PASS  routing      6 of 6 items passed, 4766 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kutchel_tc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

===========  =======  ============================================================
Check        Verdict  Figure
===========  =======  ============================================================
frozen       pass     6 of 6: ports, pins, pin order, outline, clock tree and
                      ``base_layers`` unchanged
goals        pass     6 of 6: 0 cells added, resized, removed and moved; die
                      8,636,246 um2; 4.0 Gb/s per engine
size         pass     177,498 synthesized cells of both patches (168,012
                      without buffers and ties), 34,387 registers
coverage     pass     99.76% of lines, 99.03% of branches
mutants      pass     28 of 30 over all modules, 19 of 20 in control logic; the
                      survivors are mutants 10, 17 and 97
rtl          pass     391 outputs and 34,376 of 34,387 registers proved; eleven
                      compare points of engine 1 (``crc[6]``, six bits of
                      ``fcs_held`` and four of ``tx_data``) rest on 20,000
                      random cycles (no difference in 64 runs)
slack        pass     setup +0.178 ns (the base's ``tx7_ready`` path), hold
                      +0.351 ns slow and +0.117 ns fast, recovery +0.562 ns,
                      removal +0.588 ns, shift mode +3.042 ns
electrical   pass     19 of 19 items; worst fanout 8 (``_143125_/X``, at most 8)
power        pass     230.8 mW on the workload at the typical corner
ir           pass     VDD 0.074%, VSS 0.071%
routing      pass     0 violations, 0 opens, 0 shorts, 15.18 m of signal wire
drc, lvs     pass     0 violations; clean
record       n/a      21 figures written to ``runs/signoff.csv``
===========  =======  ============================================================

The sign-off's largest process reached 26.1 GB. Neither revision has a
``--release`` run in release 1.5, because none would have ended before the
session's landing time.
