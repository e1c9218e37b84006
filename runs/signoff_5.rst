Sign-off run 5
==============

The full sign-off, ``signoff run signoff/kutchel_tc.toml --record -j 8``, ran
alone on the layout of run ``closure 3`` (``closure_1.rst``), the layout of
the frozen RTL, in both modes at the slow, typical and fast corners with
extracted parasitics. The own checks (``make checks``) had passed on the same
layout just before, in sign-off run 4. It took 57 minutes and up to 43 GB of
memory, and its figures are in ``runs/signoff.csv``.

The verdict is ``SIGNOFF PASS``: 29 checks passed and none failed or is
open. The base revision is signed off.

===========  =======  ============================================================
Check        Verdict  Figure
===========  =======  ============================================================
design       pass
size         pass     176,619 synthesized cells, 34,082 registers
bench        pass     12 of 12 runs; workload 16.000 Gb/s with 4 engines
coverage     pass     99.5% of lines, 98.8% of branches
mutants      pass     28 of 30 over all modules, 19 of 20 in control logic
gatesim      pass     every run on the synthesized and the routed netlist, four
                      start states
equiv        pass     34,082 registers and 391 outputs, scan held off
rtl          pass     4 of 105,757 compare points rest on 20,000 random cycles
structure    pass     the unread time bits allowed with their reason
crossings    pass
placement    pass     229,980 cells, 68.2% of the core
macros       pass
grid         pass
routing      pass     0 router violations, 15.07 m of signal wire
antenna      pass
drc          pass     0 violations (the kit's extra rules and density not run)
lvs          pass
parasitics   pass
corners      pass
electrical   pass
slack        pass     setup +0.177 ns and hold +0.118 ns
clocks       pass     mean latency 2.62 ns, port skew 0.121 ns, clock slew 59 ps
sdc          pass
constrained  pass
exceptions   pass
power        pass     227.9 mW on the workload at the typical corner
ir           pass     0.07% on VSS and 0.065% on VDD
goals        pass     copy_gbps_per_engine 4.0 (at least 4.0)
===========  =======  ============================================================

From the report::

   PASS  slack        39 of 39 items passed, 1518 s
   PASS  power        3 of 3 items passed, 1535 s
   PASS  ir           2 of 2 items passed, 2270 s
   PASS  lvs          10 of 10 items passed, 2551 s
   PASS  drc          3 of 3 items passed, 2951 s
   PASS  routing      6 of 6 items passed, 3397 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kutchel_tc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path starts at ``tx7_ready`` and ends at transmit port 7's
data register, with 0.177 ns to spare, and the worst hold is at the fast
corner. The slack by corner:

=================  ==========  ==========
Corner, func       Setup (ns)  Hold (ns)
=================  ==========  ==========
slow, 1.08 V       +0.177      +0.353
typical, 1.2 V     +1.005      +0.208
fast, 1.32 V       +1.476      +0.118
=================  ==========  ==========

What was not checked
--------------------

The kit's extra DRC rules and the density rules were not run (the
configuration sets ``extra_rules = false`` for a design of this size), and
the SRAMs are black boxes in DRC and LVS. The IR drop is static, with the
block's supplies ideal at its 24 VDD and 25 VSS pin shapes on TopMetal2, so
the drop in the switch top's grid comes on top. Power is from activity
without cell delays, so glitch power is left out. The rtl check proves all
but four scheduler grant registers, which rest on 20,000 random cycles.
