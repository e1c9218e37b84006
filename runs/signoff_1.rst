Sign-off run 1
==============

The full sign-off, ``signoff run signoff/kutchel_tc.toml -j 8``, ran once on
the layout of route 1 (173,899 synthesized cells) in both modes at the slow,
typical and fast corners with extracted parasitics. It took 54 minutes and at
most 20 GB. The verdict was ``SIGNOFF FAIL``: 20 checks passed, nine failed
or could not run, and the bench was open.

Results
-------

===========  =======  ============================================================
Check        Verdict  Figure or cause
===========  =======  ============================================================
lock         pass
design       pass
size         pass     173,889 synthesized cells
bench        open     4 of 15 items; 11 runs fail on the listed misses
coverage     error    can't run while a bench run fails
mutants      error    can't run while a bench run fails
gatesim      fail     the same 10 runs fail on both netlists as on the RTL
equiv        pass     synthesized and routed netlists, scan held off
structure    fail     ``ptp_time[63:48]`` unread and not yet allowed
crossings    pass
rtl          pass
placement    pass
macros       pass
grid         pass
routing      pass     0 router violations, 15.2 m of signal wire
antenna      pass
drc          pass     0 violations
lvs          pass
parasitics   pass
corners      pass
electrical   pass
slack        fail     setup -0.061 ns at func, slow corner; hold +0.111 ns
clocks       pass     latency 2.76 ns, port skew 0.16 ns, clock slew 62 ps
sdc          pass
constrained  pass
exceptions   pass
power        error    no activity: the workload run fails on the routed netlist
ir           error    as for power
goals        error    no copy throughput figure from the failing workload run
record       error    no row yet in ``runs/signoff.csv``
===========  =======  ============================================================

From the report::

   FAIL  slack        38 of 39 items passed, 1257 s
           fail setup/func/slow_1p08V_125C: -0.060695 ns (at least 0),
           g_engine[1].u_engine.head[204]$_DFF_PP0_/Q to u_read_xbar.status[265]$_DFF_PP0_/D;
           3 of 69110 endpoints miss, by 0.1007 ns in all
   PASS  drc          3 of 3 items passed, 2808 s
   PASS  lvs          10 of 10 items passed, 2469 s
   SIGNOFF FAIL kutchel_tc (not signed off): 20 passed; failed: coverage, mutants, gatesim,
   structure, power, ir, slack, goals, record; open: bench

Slack
-----

The flow's own extraction read this layout at +0.14 ns. Sign-off's slow
corner takes the extraction about 11% above nominal, and its worst path
crosses the die from a copy engine to the read crossbar through weak cells
(an ``sg13g2_inv_1`` driving 131 fF, and an ``sg13g2_nand4_1`` with a
1.48 ns slew into the register). The post-route repair had 0.1 ns in hand.
It now repairs to 0.3 ns, which takes effect at the next layout.

What was not judged
-------------------

Coverage, mutants, power, IR drop and the throughput goal were not judged,
because each needs the bench to pass. The unread time bits are now allowed
in the configuration with their reason, which the next run will judge.
