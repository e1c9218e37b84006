Sign-off runs 10 and 11 and ECO sign-offs 8 and 9
=================================================

The layouts of runs ``abort 1`` (base) and ``abort 1 ECO b`` (ECO revision)
were built in the working build of the project, from synthesis on, by ``make
synth flow flow-handoff``, ``make flow-gate checks`` and the ECO steps of
``make signoff`` (``eco``, ``eco-uplink-check``, ``eco-handoff``, the clock
and TopMetal2 checks on the ECO layout, ``eco-checks`` and ``check-views``),
at commits 031c390 to 316f62b (``abort_1.rst``). Every own check and both
flow gates passed. SHA-256: base netlist ``0896a75d...``, base DEF
``80d04fda...``, ECO DEF ``803eb43f...``. CI from an empty build of commit
316f62b rebuilt all three byte for byte and passed 16 of 16 steps in 27
minutes.

Each sign-off ran at four jobs, with no other sign-off beside it, and with
``--record``, since the new layout moves the recorded figures.

Sign-off run 10 (``--record``)
------------------------------

``signoff run signoff/kutchel_tc.toml -j 4 --record``, 08:46 to 10:12 (86
minutes, with CI beside it for 27 minutes). The verdict::

   PASS  mutants      2 of 2 items passed, 5169 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kutchel_tc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

===========  =======  ============================================================
Check        Verdict  Figure
===========  =======  ============================================================
size         pass     177,327 synthesized cells (168,261 without buffers and
                      ties), 34,392 registers
bench        pass     15 of 15 items; workload 16.000 Gb/s with 4 engines
coverage     pass     99.76% of lines, 99.02% of branches
mutants      pass     27 of 30 over all modules, 19 of 20 in control logic; the
                      survivors are mutants 10, 17, 24 and 97 (below)
equiv        pass     34,392 registers and 391 outputs, scan held off
rtl          pass     391 outputs and 34,385 of 34,392 registers proved; seven
                      compare points of engine 3's FCS logic (``crc[13]``,
                      ``crc[21]``, ``fcs_held[26]`` and four more) rest on
                      20,000 random cycles (no difference in 64 runs)
placement    pass     228,649 cells, 68.4% of the core
routing      pass     0 violations, 0 opens, 0 shorts, 15.24 m of signal wire
drc, lvs     pass     0 violations (the kit's extra rules and density not run);
                      clean, the SRAMs black boxes
slack        pass     setup +0.209 ns (``tx7_ready`` to ``g_tx[7]``'s
                      ``tx_data[30]``), hold +0.333 ns slow and +0.109 ns fast,
                      recovery +0.908 ns, removal +0.445 ns, shift mode
                      +3.540 ns
electrical   pass     19 of 19 items
power        pass     230.7 mW on the workload at the typical corner
ir           pass     VDD 0.072%, VSS 0.064% (static, ideal supplies at the
                      TopMetal2 pins)
goals        pass     die 8,636,246 um2 (at most 8,640,000); 4.0 Gb/s per engine
record       n/a      17 figures written to ``runs/signoff.csv``
===========  =======  ============================================================

The machine's memory in use peaked at 41.1 GB with CI beside the run; the
sign-off's largest process reached 20.2 GB.

Mutant 24 survived again. The first mutant run (``mutants_1.rst``) read it as
a copy finished on port 0 by engine 1 also freeing slot 9, and case
``ready`` killed it by letting engine 1 finish some of the CPU port's twelve
copies while slot 9 still waited. On the mended RTL the engine held by port
5 pushes no word while port 5 owes its reset abort word, and engine 0 then
sends all twelve of the CPU port's copies, so engine 1 finishes none there.
Commit 1174298 adds a section to the case that holds engine 0 with a copy on
port 6 and then sends twelve copies to the CPU port alone, so that engine 1
sends them all. With the mutation made by hand in a local copy of the
scheduler the run fails with ``copy-missing`` (frame 47, port 0), and the
design passes it in both revisions. Sign-off run 10 ran the bench before
that commit, and ECO sign-off 9 after it: there mutant 24 was caught, and
only mutants 10, 17 and 97 survived, as in the first mutant run. The bench
step of CI at commit b64a1be (``signoff run signoff/kutchel_tc.toml --only
lock,design,bench,coverage,mutants``) found the same on the base.

ECO sign-off 8 (``--record``)
-----------------------------

``signoff run signoff/kutchel_tc_eco.toml -j 4 --record``, from 10:13, on
the ECO layout of run ``abort 1 ECO b``. ``signoff/pending`` still held the
row that listed release 1.3's ECO revision under the electrical check, and
that check failed on the row itself::

   FAIL  electrical   19 of 20 items passed, 2359 s
           fail pending/*: nothing fails under the pending row kutchel_tc_eco:electrical: remove the row

Every other check that had ended by then passed (17 of them, frozen, lvs and
slack among them). The run was stopped after 40 minutes, the row was
removed (commit cfa6440), and the run was made again.

ECO sign-off 9 (``--record``)
-----------------------------

``signoff run signoff/kutchel_tc_eco.toml -j 4 --record``, 10:53 to 12:25
(92 minutes), on the same layout, with the bench of commit 1174298. The
verdict::

   PASS  mutants      2 of 2 items passed, 5485 s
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
size         pass     178,103 synthesized cells of both patches (169,062
                      without buffers and ties), 34,397 registers
coverage     pass     99.76% of lines, 99.03% of branches
mutants      pass     28 of 30 over all modules, 19 of 20 in control logic; the
                      survivors are mutants 10, 17 and 97
rtl          pass     391 outputs and 34,393 of 34,397 registers proved; engine
                      3's ``crc[13]``, the scheduler's ``grant_slot[11]`` and
                      ``[12]`` and one more rest on 20,000 random cycles (no
                      difference in 64 runs)
slack        pass     setup +0.209 ns (the base's ``tx7_ready`` path), hold
                      +0.333 ns slow and +0.109 ns fast, recovery +0.908 ns,
                      removal +0.445 ns, shift mode +3.540 ns
electrical   pass     19 of 19 items; worst fanout 8 (``_143614_/Y``, at most 8)
power        pass     230.6 mW on the workload at the typical corner
ir           pass     VDD 0.072%, VSS 0.064%
routing      pass     0 violations, 0 opens, 0 shorts, 15.26 m of signal wire
drc, lvs     pass     0 violations; clean
record       n/a      21 figures written to ``runs/signoff.csv``
===========  =======  ============================================================

The machine's memory in use peaked at 40.8 GB with nothing beside the run;
the sign-off's largest process reached 25.7 GB.

Sign-off run 11 (``--release``)
-------------------------------

``signoff run signoff/kutchel_tc.toml -j 4 --release``, from 12:26, on the
base layout of run ``abort 1`` at commit b64a1be, with the bench of commit
1174298 and the record of sign-off run 10, and CI from an empty build of
the same commit beside it (16 of 16 steps in 26 minutes, the base netlist,
base DEF and ECO DEF byte for byte as above), 12:26 to 13:46 (80 minutes).
The verdict::

   PASS  mutants      2 of 2 items passed, 4799 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kutchel_tc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals sign-off run 10's (setup +0.209 ns, hold +0.109 ns,
230.7 mW, IR drop 0.072%), and the record check found all 19 figures within
their bars. With the new section of case ``ready`` the mutants check caught
28 of 30 over all modules, with mutants 10, 17 and 97 surviving, and 19 of
20 in control logic. The rtl check left the same seven compare points of
engine 3's FCS logic on random cycles. The machine's memory in use peaked at
34.5 GB with CI beside the run; the sign-off's largest process reached 17.4
GB. The ECO revision has no ``--release`` run in release 1.4, because it
would not have ended before the session's landing time.

