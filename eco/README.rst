ECO revision patches
====================

The ECO revision of Kutchel-TC is the base RTL in ``rtl/`` with the two patches
in this folder applied. The base RTL stays exactly as it was signed off, and
the routed database is changed to match the patched RTL. The behaviour of the
ECO revision is given in "Kutchel-TC interface, Revisions".

Patches
-------

===========================  =========================  ================================================
Patch                        Files                      Change
===========================  =========================  ================================================
``late_copy.patch``          ``rtl/tc_copy_engine.sv``  Each engine drives the new output ``late_copy``
                             ``rtl/kutchel_tc.sv``      for one cycle when its copy's start word
                                                        acceptance comes back and bits 47 to 36 of the
                                                        residence are not all zero. The top ORs the
                                                        four engine outputs into the ``late_copy``
                                                        input of the configuration block, which the
                                                        base ties low.
``uplink_precedence.patch``  ``rtl/tc_scheduler.sv``    The port rank puts every eligible uplink ahead
                                                        of every eligible edge port. Within each group
                                                        the round-robin comparison from the pointer is
                                                        unchanged, as are eligibility (the cut-through
                                                        rule included) and the engine ranks.
===========================  =========================  ================================================

No register is added or renamed, and no pin, parameter or register width
changes. Status bit 3 already has its register in the base netlist, because
synthesis keeps every register of the RTL, and the base holds it at zero.

The late flag tests the sum that the residence register loads, not the
register's output. The register loads in every cycle until the freeze, so in
the cycle in which the acceptance comes back it still holds the previous
cycle's residence, one time step short of ``R``. The sum bits are already
formed in the base netlist, since they feed the residence register and the
multiplier. The acceptance term (``head.valid``, a nonzero word index and the
port's start pulse) is the one the freeze already uses.

Applying
--------

Apply the patches from the project root to a copy of the base files, late copy
first:

::

   patch -p1 < eco/late_copy.patch
   patch -p1 < eco/uplink_precedence.patch
   make lint

Each patch was made with ``git diff 4d4ed81`` on the files it touches, as its
first line says. The two touch different files, so each also applies alone.
Both apply cleanly in this order to the base files of commit 4d4ed81, and the
result passes ``make lint``.

Cost
----

The cell counts come from the project's synthesis script, run on the base RTL
(commit 4d4ed81) and on the RTL with both patches, once flat and once with the
hierarchy kept. The late-copy row also counts, in the flat ECO netlist, the
cells that serve only the D inputs of ``status[3]`` and ``irq``.

================================================  ==========  ==========  ======
Run                                               Base        ECO         Change
================================================  ==========  ==========  ======
Flat synthesis, cells                             176,629     176,263     -366
Flat synthesis, registers                         34,082      34,082      0
Hierarchy kept, cells                             179,449     178,682     -767
Hierarchy kept, scheduler cells                   8,794       8,653       -141
Hierarchy kept, registers                         34,082      34,082      0
Cells serving only ``status[3]`` and ``irq``      5           28          +23
================================================  ==========  ==========  ======

Note that modules which neither patch touches moved by up to 90 cells between
the two hierarchical runs, so the totals are within the scatter of synthesis
and show no cost of their own. The estimates per patch are:

===========================  ===========  =====  ===============================================
Patch                        Cells added  Flops  Notes
===========================  ===========  =====  ===============================================
``late_copy.patch``          about 23     0      an OR of twelve sum bits and an AND in each
                                                 engine, and the OR of the four engines
``uplink_precedence.patch``  none         0      the rank inputs from the other group become
                                                 constants or plain ``eligible`` bits, so logic
                                                 is removed (141 scheduler cells fewer)
===========================  ===========  =====  ===============================================

In the flat ECO netlist the new path into ``status[3]`` arrives at 4.15 ns
(slow corner, ideal wires, 3.40 ns slack). It starts at the time register and
runs through the residence adder.

Open points
-----------

* A start word that its MAC accepts after the port's state has fallen, once
  the engine has already dropped the copy, sets no ``late_copy``. The interface
  discards such a copy, but it does not say whether its start counts for the
  status bit.
* The whole-block cell counts are not a measure of the ECO itself. The cells
  added and moved on the routed database are counted when the ECO is placed.
