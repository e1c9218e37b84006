Release run 1
=============

Release 1.0 was rebuilt from a clean checkout of commit 2f1719c with an empty
build folder, by ``make signoff SIGNOFF_FLAGS=--release``. The run started at
06:32 and rebuilt both revisions, their hand-off sets and every own check in
31 minutes, with at most 13 GB of the machine's memory in use:

=====================================  =========  ==========================================
Step                                   Minutes    Result
=====================================  =========  ==========================================
synthesis                              1.3        176,619 cells, the netlist that sign-off
                                                  run 5 read, byte for byte
base layout to the GDS                 6.1        final setup +0.156 ns, hold +0.116 ns,
                                                  0 router violations
base views and hand-off set            1.8        manifest of commit 2f1719c, clean
own checks on the base layout          2.4        clock tree, TopMetal2, reset, scan shift:
                                                  all pass
ECO synthesis, layout, views and its   11.4       repair setup +0.034 ns, hold +0.104 ns;
two proofs                                        both proofs equivalent
ECO hand-off set                       0.2        manifest of commit 2f1719c, clean
own checks on the ECO layout           3.3        clock tree, TopMetal2, flops, scan shift,
                                                  reset: all pass
view check of both sets                4.7        both sets agree with their layouts
=====================================  =========  ==========================================

Both layouts came out as the signed-off ones. The DEF of each is byte for byte
the one that its sign-off read (sign-off run 5 for the base, ECO sign-off 2
for the ECO revision), and so are both synthesized netlists. Each GDS differs
from the signed-off one only in the dates of its library and structure
records (265 records of about 31 million).

The base sign-off then failed its design check on the first item::

   FAIL  design       13 of 14 items passed, 2 s
           fail bench/runs: 13 runs (at most 12)

The staged-frame case had been added as a thirteenth bench run, over the
specification's limit of twelve. CI, run from an empty build at the same
time, failed its two bench steps on the same item. The run was stopped, and
commit 77cadf6 runs the case after the overload case in the run
``test=overload``, which passed alone and then in both bench steps of CI. It
changes ``design.json`` and documents only, so no built result depends on
it. The checkout was brought to commit 88f050a, the ECO revision's patched
copy was made again (``make eco-src``, which copies the bench), and the two
sign-off commands of ``make signoff`` were run by hand on the same build.

The base sign-off with ``--release`` at eight jobs was then stopped by the
kernel for want of memory after 25 minutes, at 22 GB in the command's own
process, while its DRC and LVS steps ran. The 21 checks that had finished
all passed, among them design (14 of 14, with twelve bench runs), bench,
coverage, equiv, slack (setup +0.177 ns, hold +0.118 ns), gatesim and rtl.
It was run again alone at four jobs, and passed in 76 minutes with the same
figures as sign-off run 5 (setup +0.177 ns, hold +0.118 ns, IR drop 0.07%,
power 227.9 mW, mutants 28 of 30, the record check within 2%)::

   SIGNOFF PASS kutchel_tc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO sign-off with ``--release`` was not run. At four jobs it takes an
hour and a half, which the time left after the base run did not allow. Its
layout and netlists are byte for byte those that ECO sign-off 2 passed with
every check, and the only input of it that has changed since is the bench,
whose ECO run passed in CI at commit 77cadf6 (``signoff run
signoff/kutchel_tc_eco.toml --only lock,design,bench``, all twelve runs).

Not checked in this run: the ECO revision's whole sign-off with
``--release``, the kit's extra DRC rules and density (the deck skips them on
a design of this size), and the IR drop with real supplies.

ECO sign-off with ``--release``
-------------------------------

The ECO sign-off of release 1.0 was run with ``--release`` later, from a
clean checkout of commit 88f050a into an empty build folder, with nothing
else on the machine. The checkout's ``make synth flow flow-handoff``, ``make
eco``, ``make eco-handoff``, the clock and TopMetal2 checks on the ECO layout
and ``make eco-checks`` all passed in 17.5 minutes, and both proofs of the
ECO were equivalent. The base netlist, both DEFs and the ECO netlist have the
SHA-256 that ECO sign-off 2's report gives for them (ECO DEF a8081142...,
base DEF 89621cbb..., ECO netlist 333ece97...). Then::

   signoff run signoff/kutchel_tc_eco.toml -j 4 --release

passed in 66 minutes, with up to 23.8 GB in its largest process and 39.6 GB
of the machine's memory in use (sampled every 15 s)::

   PASS  frozen       5 of 5 items passed, 741 s
   PASS  slack        39 of 39 items passed, 1197 s
   PASS  drc          3 of 3 items passed, 2714 s
   PASS  gatesim      24 of 24 items passed, 2906 s
   PASS  mutants      2 of 2 items passed, 3933 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kutchel_tc_eco: 31 passed; not applicable: rebuilt, levels, faults

Its figures are those of ECO sign-off 2: setup +0.175 ns, hold +0.118 ns,
96 cells added, 63 resized, 6 removed and 33 moved (159 added or resized),
227.8 mW, IR drop 0.070%, mutants 28 of 30 and 19 of 20. The sign-off
command was version 1.6d here, as in release run 2. Both revisions of
release 1.0 have now passed their sign-off with ``--release`` at commit
88f050a: the base in the run above, the ECO revision in this one.
