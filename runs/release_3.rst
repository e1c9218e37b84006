Release run 3
=============

Release 1.2 was rebuilt and signed off from a clean checkout of commit
83c78fd, with an empty build folder, by one command::

   make signoff SIGNOFF_FLAGS=--release

It was the first run of its session, and nothing else ran on the machine
(15 cores, 47 GB). The run started at 08:53:55 and ended at 11:37:35,
2 h 44 min in all (``/usr/bin/time``: 2:43:39, exit status 0), with both
sign-offs at the default of four jobs, one after the other.

=====================================  =========  ==========================================
Step                                   Minutes    Result
=====================================  =========  ==========================================
synthesis                              0.9        the base netlist that release run 2 and
                                                  sign-off run 6 read, byte for byte
base layout to the GDS                 5.0        the base DEF that release run 2 and
                                                  sign-off run 6 read, byte for byte
base views, hand-off set and own       3.2        manifest of commit 83c78fd; clock tree at
checks                                            both corners and modes, TopMetal2, reset X
                                                  check, scan shift through 16 chains: all
                                                  pass
ECO RTL, layout on the base, views,    9.9        the ECO DEF that ECO sign-off 5 read, byte
its two proofs, the uplink wait check             for byte; late-copy proof equivalent in
and its hand-off set                              89 s, final proof in 93 s; the wait term
                                                  equal to release 1.1's in every cycle of
                                                  all 12 ECO bench runs
own checks on the ECO layout           2.2        clock tree, TopMetal2, ECO flops, spare
                                                  use, scan shift through 16 chains, reset
                                                  X check: all pass
view check of both sets                3.8        both sets agree with their layouts
base sign-off, ``--release``           67.2       ``SIGNOFF PASS``, 30 checks
ECO sign-off, ``--release``            71.1       ``SIGNOFF PASS``, 31 checks
=====================================  =========  ==========================================

The minutes are taken from the times of the files that each step wrote last.
``make signoff`` ended with ``signoff: every step passed``.

The SHA-256 of the base netlist and of both DEFs, as the sign-off reports
give them, equal those of earlier runs: base netlist ``1a7404eb...`` and base
DEF ``d0d74502...`` as in release run 2, and ECO DEF ``8481d940...`` as in
ECO sign-off 5. Each GDS differs from the signed-off one in its checksum
only, as in release runs 1 and 2. The ECO report's figures equal those of
ECO sign-off 5 but for the simulator's run time.

The spare count of the own checks::

   spare_use: 132 spares in use
   spare_use: late copy              96
   spare_use: uplink precedence      36
   spare_use: PASS, each ECO at most 200 spares

Memory
------

The largest single process, the sign-off command, peaked at 25.1 GB of
resident memory (``/usr/bin/time -v``, maximum resident set size
25,074,736 kB). The machine's memory in use, sampled every 20 s, peaked at
40.9 GB, at 10:56 in the ECO sign-off. That leaves about 6 GB, so neither
sign-off can run beside the other or beside a layout.

Sign-off reports
----------------

Base revision (the report's last lines)::

   PASS  sdc          20 of 20 items passed, 3251 s
   PASS  routing      6 of 6 items passed, 3760 s
   PASS  mutants      2 of 2 items passed, 4029 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kutchel_tc: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO revision::

   PASS  frozen       6 of 6 items passed, 897 s
   PASS  gatesim      24 of 24 items passed, 3283 s
   PASS  ir           2 of 2 items passed, 3416 s
   PASS  routing      6 of 6 items passed, 4007 s
   PASS  mutants      2 of 2 items passed, 4250 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS kutchel_tc_eco: 31 passed; not applicable: rebuilt, levels, faults

Both reports say ``release: true`` and list no check as not run. The ECO
revision's ``frozen`` check found 0 changes in ports, pins, pin order,
outline, clock tree and ``base_layers``, with 0 cells added, removed, resized
or moved and 346 nets routed anew.

==================================  ====================  ====================
Figure                              Base revision         ECO revision
==================================  ====================  ====================
Setup slack, func, slow corner      +0.121 ns             +0.121 ns (0.1205)
Hold slack, fast corner             +0.113 ns             +0.113 ns
Setup slack, shift, slow corner     +3.585 ns             +3.584 ns
Power                               229.6 mW              229.5 mW
IR drop                             0.066%                0.066%
DRC, router violations              0, 0                  0, 0
Mutants caught, all / control       28 of 30 / 19 of 20   28 of 30 / 19 of 20
Lines, branches covered             99.5%, 98.8%          99.5%, 98.8%
Placed cells, utilization           231,600, 68.7%        231,600, 68.7%
ECO cells added, resized,                                 0, 0, 0, 0
removed, moved
==================================  ====================  ====================

Every figure is that of release run 2's base sign-off and of ECO sign-off 5.
The record check compares each with ``runs/signoff.csv`` and passed.

Not checked in this run, as the reports say: the kit's extra DRC rules and
density (the deck skips them on a design of this size), the SRAMs' insides
in DRC and LVS (black boxes), the IR drop with real supplies (static, ideal
supplies at the TopMetal2 pins), six scheduler grant registers of the base
and five of the ECO revision in the rtl check (20,000 random cycles, not a
proof), and equivalence in scan mode. The weaknesses that the README lists
stand as they are.
