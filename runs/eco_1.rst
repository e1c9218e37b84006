First ECO layouts
=================

The ECO revision's netlist was synthesized like the base run (from the base
run's recorded choices, by which all but up to 8 of its 120 to 130 operators
were built as before), given the base layout's 16 scan chains in their order and with
the base's flop cells (``flow/eco_scan.tcl``), and mapped onto the routed base
design by the router's netlist update (``flow/7_eco.tcl``). The new cells were
legalized with every other cell locked, the changed nets routed again, and
the result timed on its extraction, scaled for each corner as sign-off takes
it. No repair round followed, so the figures show what the mapping alone
costs. Each try started from the base layout of sign-off run 5.

=================================================  =======  =======  ==========  ==========
Netlist                                            Cells    Cells    Setup WNS   Setup TNS
                                                   added    removed  (ns)        (ns)
=================================================  =======  =======  ==========  ==========
both changes, precedence by port rank, synthesis   288      104      -2.46       -218.8
not built like the base (timed before the new
cells were legalized)
both changes, precedence by port rank              263      92       -4.000      -410.56
both changes, edge ports masked while an uplink    269      81       not timed   not timed
copy may take an engine
late copy, precedence as a mask on registered      237      80       -5.083      -513.78
eligibility
late copy alone                                    37       6        -1.114      -5.03
=================================================  =======  =======  ==========  ==========

The late copy alone stays small: 28 gates of the new netlist come, and the
only miss is its new path from an engine's residence sum to the status
register across the die, where an existing inv_1 now drives 219 fF::

   1.112    7.952 ^ _255636_/Y (sg13g2_inv_1)          219 fF, slew 1.36 ns
   0.863    8.815 v _272918__eco88487/Y (sg13g2_nand4_1)
   1.056   10.365 v _285444_/Y (sg13g2_nand4_1)
                   -1.114 ns at u_config.irq

Uplink precedence is not. However it is written, it changes the function of
the eligibility that feeds the port ranks, the engine match and the grant
registers, so the solver proves few of the scheduler's repaired nets equal
and takes 144 to 250 gates of the new netlist, with slower structure and
unsized cells: the worst path through the scheduler misses by 4 to 5 ns.
Repair rounds tried on the first three lines, before the stage legalized and
routed first, added 1,850 to 4,900 cells (up to 4,638 of them hold buffers
padding base paths, before hold repair was limited to failing paths) and
resized up to 1,850, far over the 200 that an ECO may add or resize.

Next steps
----------

* Late copy: a repair round on the extracted routes (setup only, hold only
  where it fails), which should size or buffer a few cells of the new path.
* Uplink precedence: a hand ECO at the gate level in place of the mapping,
  keeping the scheduler's cells. Masking the registered eligibility of the
  eight edge ports while a stored uplink copy waits needs eight gates on the
  outputs of registers that keep their names, and a cone of about six gates
  from registers for the waiting uplink, with the RTL patch written to match
  it. That form gives a cut-through uplink copy no precedence over
  cut-through edge copies, which the interface's Revisions section would
  then have to say.
* Then the ECO revision's sign-off with ``signoff/kutchel_tc_eco.toml``.

Nothing of the ECO revision's layout has been signed off, and its RTL and
testbench patches are unchanged by these tries.
