Sign-off run 3
==============

The full sign-off, ``signoff run signoff/kutchel_tc.toml -j 8 --record``, ran
alone on the layout of the frozen RTL (``freeze_1.rst``, 176,629 synthesized
cells) in both modes at the slow, typical and fast corners with extracted
parasitics. It took 61 minutes. Its figures are in ``runs/signoff.csv``.

The verdict was ``SIGNOFF FAIL`` for one reason only: the pending list still
held a row for the record, which this run wrote. With that row removed, every
other miss is on the list and the verdict is open. The design is not signed
off.

===========  =======  ============================================================
Check        Verdict  Figure or cause
===========  =======  ============================================================
design       pass
size         pass     about 176,600 synthesized cells
bench        open     14 of 15 items; the workload moves 3.73 Gb/s per engine
coverage     open     can't run while the workload fails
mutants      open     can't run while the workload fails
gatesim      open     22 of 24 items; only the workload fails, on both netlists
equiv        pass     synthesized and routed netlists, scan held off
rtl          pass
structure    pass
crossings    pass
placement    pass
macros       pass
grid         pass
routing      pass     0 router violations, 15.2 m of signal wire
antenna      pass
drc          pass     0 violations
lvs          pass
parasitics   pass
corners      pass
electrical   pass     every switching port buffered
slack        open     setup -0.244 ns on 52 endpoints at func, slow corner
clocks       pass     mean latency 2.59 ns, port skew 0.11 ns, clock slew 61 ps
sdc          pass
constrained  pass
exceptions   pass
power, ir    open     no activity from the failing workload run
goals        open     no copy throughput figure from the failing workload run
record       fail     the row for the record was still pending
===========  =======  ============================================================

From the report::

   OPEN  slack        38 of 39 items passed, 1194 s
           fail setup/func/slow_1p08V_125C: -0.24371 ns (at least 0),
           g_engine[0].u_engine.tx_data[5]$_DFFE_PP0P_/Q to g_tx[8].u_port.tx_data[5]$_DFFE_PP0P_/D;
           52 of 69158 endpoints miss, by 3.825 ns in all
   PASS  drc          3 of 3 items passed, 3220 s
   PASS  routing      6 of 6 items passed, 3657 s
   SIGNOFF FAIL kutchel_tc (not signed off): 20 passed; failed: record; open: bench, coverage,
   mutants, gatesim, power, ir, slack, goals

Slack
-----

The worst path runs from an engine's output register through the transmit
crossbar to port 8's register. Minimum cells drive the crossbar's long wires::

   4  150.1254  0.7738  0.6878  4.1932 v rebuffer19569/X (sg13g2_buf_1)
   3  111.0972  0.7790  0.9944  5.1876 ^ rebuffer19570/Y (sg13g2_inv_1)
   5  159.4218  0.9180  1.1343  6.3218 v rebuffer19571/Y (sg13g2_inv_1)
   1  114.6153  1.5348  1.6721  7.9939 ^ _192333_/Y (sg13g2_a22oi_1)
   4   73.8537  0.9562  1.3083  9.3022 v remap53800/Y (sg13g2_nand2_1)

Sign-off takes the slow corner's capacitance 12% above the extraction rules'
nominal, and these cells, with slews of 0.8 to 1.5 ns, slow down far more
than the rest. The flow's own extraction read the layout at -0.06 ns on other
paths. The next fix is a tighter transition target in the post-route repair,
so that the crossbar's drivers are sized for their wires, and a fence for each
transmit port's ready logic beside its pins (``freeze_1.rst``). Neither was
run in this session.
