Sign-off run 2
==============

The full sign-off ran on the layout of the latency revision (175,840
synthesized cells, the engines taking cut-through words from the write bus),
after the post-route stage had begun to buffer output ports. It was stopped by
the kernel for want of memory after 35 minutes, at 21 GB, while a synthesis
and a layout run went on beside it. The checks that finished before then are
recorded here, and DRC, LVS, routing and the verdict are missing. Since then
a whole sign-off runs alone on this machine.

===========  =======  ============================================================
Check        Verdict  Figure or cause
===========  =======  ============================================================
bench        open     14 of 15 items; only the workload's throughput fails
coverage     open     can't run while the workload fails
mutants      open     can't run while the workload fails
structure    pass     the unread time bits allowed with their reason
crossings    pass
equiv        pass     synthesized and routed netlists, scan held off
grid         pass
placement    pass
macros       pass
power, ir    open     no activity from the failing workload run
gatesim      open     22 of 24 items; only the workload fails, on both netlists
parasitics   pass
electrical   pass     every port buffered
slack        open     setup -0.079 ns on one endpoint at func, slow corner
corners      pass
rtl          pass     3 of 105,637 compare points rest on 20,000 random cycles
===========  =======  ============================================================

From the report::

   OPEN  slack        38 of 39 items passed, 1221 s
           fail setup/func/slow_1p08V_125C: -0.07883 ns (at least 0),
           g_engine[2].u_engine.tx_data[31]$_DFFE_PP0P_/Q to g_tx[1].u_port.tx_data[31]$_DFFE_PP0P_/D
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

The flow's own extraction had read this path at +0.19 ns. Sign-off's slow
corner takes the capacitance 12% above the rules' nominal, which costs the
long transmit-crossbar wires about 0.27 ns. The post-route setup repair now
takes net delays 16% slow (the SDC's 5% and the 11 to 12%).

The rtl check proved every compare point but three scheduler grant registers
(``u_scheduler.grant_slot[4]``, ``[6]`` and ``[7]``), which rest on 20,000
random cycles. That is no full proof and is listed as a weakness.
