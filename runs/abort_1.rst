Owed abort word mended, both revisions laid out again
=====================================================

Release 1.3's transmit port could put an owed abort word behind the next
copy's words: a second abort token reloaded the count of words ahead of the
abort word, so one abort word closed two copies and the MAC saw the second
copy's start word with the first one open. Commit 031c390 makes the port
report itself full while an abort word is owed, and makes an engine count its
own token as a full port until the port's registered fill level shows it.
Bench case ``abortowed`` (run ``test=reset``) fails on release 1.3's RTL with
two ``tx-framing`` mismatches (port 7, cycles 8115 and 8613) and passes on
the mended RTL, in both revisions; all twelve bench runs pass in both.

The runs below were made on one day on the same machine, each at the flow's
pinned thread counts. Sign-off run 10 and ECO sign-off 9 read their final
layouts (``signoff_10.rst``).

Base layout
-----------

Run ``abort 1`` (commit 031c390, flow scripts as at release 1.3) laid out
the new netlist of 177,337 cells in the held outline, with the cells
starting at 55.1% utilization in the core:

.. code-block:: text

   progress: place        WNS  -1.580  TNS    -132.01  hold  -0.675
   progress: cts          WNS   0.133  TNS       0.00  hold   0.100
   progress: grt          WNS   0.225  TNS       0.00  hold   0.100  overflow 33
   progress: route        WNS   0.118  TNS       0.00  hold  -0.017  overflow 0  DRC 0
   progress: final        WNS   0.134  TNS       0.00  hold   0.099  overflow 0  DRC 0

The flow gate and every base own check passed: latest clock pin 2.934 ns
(``g_sram[2].u_port.desc_word[44]``), port registers within 170 ps of their
mean, TopMetal2 spacing, reset X, reset flops, and a shift through all 16
chains. The spare groups are 146 of 29 cells, as before. With the room that
the first post-route repair keeps, the next states that the ECO's wait
register reads have more slack than on release 1.3's base (flow's timing,
slow corner):

==========================  ==============  ==============
Next state of               outline 4       abort 1
                            (ns)            (ns)
==========================  ==============  ==============
``eligible_q[8]``           +1.028          +1.103
``eligible_q[9]``           +1.014          +1.324
``receiving_q[8]``          +1.267          +1.594
``receiving_q[9]``          +1.409          +1.693
``granted[8]``              +0.974          +1.140
``granted[9]``              +1.073          +1.150
==========================  ==============  ==============

ECO layout
----------

The metal-only ECO with release 1.3's scripts (run ``abort 1 ECO``) missed
setup by 0.636 ns after its repair rounds, on engine 2's late register, and
left engine 3's product registers at down to -0.378 ns. The boost that gives
long ECO nets a spare buffer took the nets in database order, and the
buffers of the groups beside the engines' residence logic went to nets with
slack to spare:

.. code-block:: text

   1 0.158 2.824 2.292  9.776 v spare_117_nand4_1_0/Y (sg13g2_nand4_1)
   2 0.072 0.946 0.823  6.523 ^ _220098_/Y (sg13g2_xnor2_1)

The first is the late term's OR gate driving 890 um to the next spare gate.
The second is a bit of engine 3's residence sum, which drives 0.007 pF in
the base and took the wire to a far spare nor4 unbuffered. Commit 316f62b
boosts the nets over the fanout limit first and then the others by the setup
slack at their driver, lets a spare driver fall back to a buf_2, and gives a
base driver with no buffer in reach the nearest one within 180 um that is
nearer than its nearest spare load.

=================  ========  ==========  ==========  ===========  =======================
Run                Commit    ECO WNS     Spares      Wait         Late registers
                               (ns)      in use      register     (ns)
                                                     (ns)
=================  ========  ==========  ==========  ===========  =======================
abort 1 ECO        2c84c17   -0.636      124         not read     -0.636 (engine 2)
abort 1 ECO b      316f62b   +0.134      124         +0.245       +0.893 to +1.401
=================  ========  ==========  ==========  ===========  =======================

On run ``abort 1 ECO b`` the worst path is a base path, hold is +0.099 ns,
and 0 cells are added, removed, resized or moved. The late copy uses 88
spares and uplink precedence 36. The late proof was equivalent in 140 s and
the final proof in 159 s, ``make eco-uplink-check`` found the wait term equal
in every cycle of the 12 ECO bench runs, and the ECO's flow gate, clock and
TopMetal2 checks, flop check, spare count, scan shift, reset X, reset flops
and view check passed.

Run ``abort 1 ECO`` was stopped in its proofs once its timing was read, so
its proofs and own checks were not run.
