Release run 2
=============

Release 1.1 was rebuilt and signed off from a clean checkout of commit
6161ffc, with an empty build folder, by one command::

   make signoff SIGNOFF_FLAGS=--release

Nothing else ran on the machine (15 cores, 47 GB). The run started at 19:50
and ended at 22:27, 2 h 37 min in all (``/usr/bin/time``: 2:36:39), with
both sign-offs at the default of four jobs, one after the other.

=====================================  =========  ==========================================
Step                                   Minutes    Result
=====================================  =========  ==========================================
synthesis                              1.0        176,619 cells, the netlist that sign-off
                                                  run 6 read, byte for byte
base layout to the GDS                 5.1        the DEF that sign-off run 6 read, byte for
                                                  byte
base views and hand-off set            1.3        manifest of commit 6161ffc
own checks on the base layout          1.8        clock tree, TopMetal2, reset, scan shift
                                                  through 16 chains: all pass
ECO synthesis, layout, views, its two  9.2        the DEF that ECO sign-off 3 read, byte for
proofs and its hand-off set                       byte; both proofs equivalent
own checks on the ECO layout           2.0        clock tree, TopMetal2, flops, scan shift,
                                                  reset: all pass
view check of both sets                3.6        both sets agree with their layouts; Metal1
                                                  to TopMetal1 closed over the whole block
base sign-off, ``--release``           64.3       ``SIGNOFF PASS``, 30 checks
ECO sign-off, ``--release``            68.4       ``SIGNOFF PASS``, 31 checks
=====================================  =========  ==========================================

The minutes are taken from the times of the files that each step wrote last.
``make signoff`` ended with ``signoff: every step passed`` and exit status 0.

The SHA-256 of each layout's DEF and of the base netlist equal those in the
reports of sign-off run 6 and ECO sign-off 3 (base DEF d0d74502..., ECO DEF
ebf4378d..., base netlist 1a7404eb...). Each GDS differs from the
signed-off one in its checksum only, as in release run 1, where the
difference was the dates of the library and structure records.

Memory
------

The largest single process, the sign-off command during the base sign-off,
peaked at 24.7 GB of resident memory (``/usr/bin/time -v``, maximum
resident set size 24,712,076 kB). The machine's memory in use, sampled every
15 s, peaked at 38.7 GB, at 20:35 in the base sign-off and again at 21:45 in
the ECO sign-off. That leaves about 8 GB, so neither sign-off can run beside
the other or beside a layout.

Sign-off reports
----------------

Base revision (the report's last lines)::

   PASS  slack        39 of 39 items passed, 2035 s
   PASS  ir           2 of 2 items passed, 2189 s
   PASS  drc          3 of 3 items passed, 2542 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  gatesim      24 of 24 items passed, 2689 s
   PASS  routing      6 of 6 items passed, 3627 s
   PASS  mutants      2 of 2 items passed, 3841 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kutchel_tc: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO revision::

   PASS  ir           2 of 2 items passed, 3220 s
   PASS  routing      6 of 6 items passed, 3683 s
   PASS  mutants      2 of 2 items passed, 4085 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kutchel_tc_eco: 31 passed; not applicable: rebuilt, levels, faults

Both reports say ``release: true`` and list no check as not run.

==================================  ====================  ====================
Figure                              Base revision         ECO revision
==================================  ====================  ====================
Setup slack, func, slow corner      +0.121 ns             +0.119 ns
Hold slack, fast corner             +0.113 ns             +0.113 ns
Setup slack, shift, slow corner     +3.585 ns             +3.582 ns
Power                               229.6 mW              229.5 mW
IR drop                             0.066%                0.066%
DRC, router violations              0, 0                  0, 0
Mutants caught, all / control       28 of 30 / 19 of 20   28 of 30 / 19 of 20
Lines, branches covered             99.5%, 98.8%          99.5%, 98.8%
Placed cells, utilization           231,600, 68.7%        231,687, 68.7%
ECO cells added, resized, moved                           90, 65, 37 (3 removed)
==================================  ====================  ====================

Every figure is that of sign-off run 6 and ECO sign-off 3. The record check
compares each with ``runs/signoff.csv`` and passed.

Not checked in this run, as the reports say: the kit's extra DRC rules and
density (the deck skips them on a design of this size), the SRAMs' insides
in DRC and LVS (black boxes), the IR drop with real supplies (static, ideal
supplies at the TopMetal2 pins), six scheduler grant registers of the base
and five of the ECO revision in the rtl check (20,000 random cycles, not a
proof), and equivalence in scan mode. No metal-only ECO revision was signed
off, since none met timing (``metal_1.rst``).
