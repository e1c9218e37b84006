First placement
===============

The first synthesized netlist (295,961 cells, 42,287 registers, ten SRAMs;
``build/synth/kutchel_tc.v`` with SHA-256 beginning ``102eb6c7621cf138``) was
taken through the floorplan, scan swap, power grid, global placement, scan
stitching, repair and detailed placement, and then through a trial global
route. No clock tree was built, so every slack below is with ideal clocks, at
the slow corner, with ``constraints/func.sdc`` (5% derate, 0.24 ns setup
uncertainty, scan held off by case analysis).

Results
-------

===============================  =================================================
Figure                           Value
===============================  =================================================
Stage reached                    detailed placement, trial global route
Core, die                        4183.20 x 2615.76 um, 4243.68 x 2676.24 um
Utilization                      55.0% at the floorplan, 63.0% after placement
Density of the south band        57.5% (rest of the core 57.8%)
Worst setup slack, placement     -4.15 ns, TNS -2022.26 ns
Worst setup slack, trial route   -2.28 ns, TNS -1425.48 ns
Trial route overflow             1,590 tracks, 0.1% of the die above capacity
Static drop, vectorless 711 mW   VDD 27.4 mV, VSS 29.8 mV
Scan chains                      16, of 2,642 or 2,643 flops
Run time                         floorplan 8 s, scan and grid 1 s, placement 74 s,
                                 report 13 s, picture 7 s
===============================  =================================================

The worst slack splits by path as follows (at placement):

=======================================  ==========
Paths                                    Worst (ns)
=======================================  ==========
Inputs to registers                      -1.72
``rx*`` to the taps                      +0.54
Registers to outputs                     +1.45
SRAM read data to registers              +0.48
Registers to SRAM inputs                 +6.53
Register to register                     -4.15
=======================================  ==========

The worst endpoints all lie in the scheduler::

   u_scheduler.copy_cut$_DFF_PP0_/D (sg13g2_sdfrbpq_2)    7.41   11.56   -4.15 (VIOLATED)
   u_scheduler.busy[4]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    7.40   10.81   -3.41 (VIOLATED)
   u_scheduler.busy[1]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)    7.39   10.77   -3.39 (VIOLATED)

They start at ``u_scheduler.granted_slot`` and pass 42 cells, buffers
included. The scheduler's inputs come from all ten SRAM ports and eight
engines, so its registers spread over 1.5 by 1.1 mm and its wires carry slews
of 0.5 ns. Synthesis had already estimated the netlist 1.0 ns short, on an
engine path. The worst input path
runs from ``tx8_ready`` through logic outside the transmit stage and back to
``g_tx[8].u_port.skid_count``, although the plan lets a MAC's ready reach only
its port's output and skid registers. Both need changes in the RTL rather
than in the floorplan.

Trial global route, by layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          782062        412751           52.78%             0 /  4 / 897
   Metal3         1527371        772678           50.59%             3 /  0 / 309
   Metal4         1957578        885558           45.24%             0 /  2 / 255
   Metal5         2711406        959946           35.40%             2 /  0 / 113
   TopMetal1       162682         54110           33.26%             0 /  1 / 16

Guides
------

The first placement was run with several sets of region guides on the same
floorplan before the set in *Kutchel-TC floorplan* was chosen. Without guides
the placer put the taps in no order and the transmit stages up to 2.5 mm from
their pins, and left the SRAM read registers away from the pins, 0.6 ns
short. Slack and overflow move by a nanosecond and a few thousand tracks
from one placement to the next, so only large differences count.

===============================================  ========  =======  ========  =========  ========
Guides                                           Worst     Inputs   Outputs   SRAM read  Overflow
===============================================  ========  =======  ========  =========  ========
none                                             -1.54     -0.23    +0.04     -0.59      2,381
whole taps fenced in the band                    -7.49                                   29,121
port pin registers, north pins, SRAM registers   -3.09     -1.14    +1.37     +0.42      6,956
north pins and SRAM registers                    -1.57     -0.16    +0.18     +0.43      4,993
transmit stages, time bus, reset, SRAM regs      -4.15     -1.72    +1.45     +0.48      1,590
the same without the transmit stages             -3.17     -0.10    +0.36     +0.01      4,384
===============================================  ========  =======  ========  =========  ========

Fencing whole taps keeps all other cells out of the band, so the band was
only 32% full and the taps' buses crowded its upper edge. Guiding the
receive registers to the pins pulled them away from their taps' parsers,
which the placer put in the middle, and cost 1.5 ns on those paths. The
transmit stages and the SRAM registers gain what the plan asks of them at
little cost, and the reset synchronizer's guide keeps ``rst_n`` within its
quarter-period bound (it missed by 1.21 ns without it).

Supply drop
-----------

The first grid had TopMetal1 straps of 4 um at a 100.8 um pitch and dropped
49.9 mV on VDD at 733 mW. The drop was at the via stacks from the rails, and
halving the TopMetal1 pitch cut it to 16.1 mV at 663 mW, at the cost of
Metal2 and Metal4 tracks under the stacks (the next placement's overflow rose
from 1,506 to 10,582 tracks). Straps of 3 um at 50.4 um were chosen between the two:

==================  ==========================  ========================
Grid                VDD drop                    At 250 mW
==================  ==========================  ========================
TM1 4 um, 100.8 um  49.9 mV at 733 mW           1.42%
TM1 3 um, 50.4 um   27.4 mV at 711 mW           0.80%
==================  ==========================  ========================

Not checked
-----------

Hold, the clock tree, detailed routing, antennas and DRC were not run. The
power and drop are vectorless (10% input activity, ideal clock), not the
workload's. The drop was computed by the router's own analysis from the DEF
with the kit's layer resistances, fed at every TopMetal2 pin, as sign-off
does. The netlist is 2.7 times the planned size and is expected to change.
