First coverage run
==================

The twelve bench runs were built for line and branch coverage by the sign-off
command (``signoff run signoff/kutchel_tc.toml --only coverage``). The check
itself gives no figure yet, because it stops at the first run that fails::

   error run: run test=formats,cases=formats,engines=4 of tc_tb does not pass:
   BENCH FAIL, after: MISMATCH tx-gap: formats frame 16 copy on port 0 ...

Eleven of the twelve runs then failed on the design misses listed in
``signoff/pending``, so ``coverage/uncovered.txt`` was not written either.
The figures below were read from the per-run coverage data of that same
build by a short script that merged each module's instances. The script is
not kept in the project, because coverage is the sign-off command's to judge:
these figures are no sign-off result, and the check gives its own once every
run passes. Branches are both arms of every ``if`` and ``?:`` and every case
item. Lines are the source lines of the executed blocks.

Results
-------

==========================  ====================  ====================
Figure                      Before                After
==========================  ====================  ====================
Source lines                740 of 751 (98.5%)    751 of 751 (100%)
Line points                 289 of 296 (97.6%)    296 of 296 (100%)
Branches                    463 of 480 (96.5%)    476 of 480 (99.2%)
Clock gate wrapper toggles  6 of 8                8 of 8
SRAM wrapper toggles        238 of 238            238 of 238
==========================  ====================  ====================

The clock gate and SRAM wrappers have no procedure, so the check holds them
to toggles instead (85%). Before, ``scan_en`` was low in every case, so the
clock gate's ``test_enable`` never toggled and the wrapper stood at 75%. The
toggle figures are from a toggle build of the same sources, run on the cases
before and after.

The gain came from stimulus alone. ``formats`` now sends a
``messageLength`` of 45, 46 and 47 over UDP/IPv6, tagged and untagged, which
puts the trailer in every byte lane and once across two words: four line
points and two branches of the copy engine's rewrite. ``portstate`` lets
port 6 fall while its copy waits on an engine behind a copy to a slow port,
which reaches the engine's cancel of its second copy: four branches and two
line points. ``reset`` raises ``test_mode`` and then ``scan_en`` while
``rst_n`` is low, for both arms of the reset synchronizer and the clock gate
toggles. ``overload`` abandons an event frame while it waits behind its
port's earlier frame on a saturated write bus. The frame's domain sends to
port 1 alone, which the saturation leaves free, so the frame holds a slot when
it is cancelled. This reaches the write arbiter's cancel, its move of two
frames in one cycle and the SRAM ports' release of the cancelled slot: five
branches.
``config`` gains two configuration frames of 17 words, whose FCS sits where
an entry's address would be, one counting a seventh entry and one with six.
They reach no new point but check the parser's entry count at that position.
Last, the ``resets`` run chops ``config``, ``ready`` and ``cutthrough`` as
well, and one of its cuts reaches the SRAM port's snoop of a descriptor word
into a new tag (three source lines). No run fails on a new kind of mismatch.
The added cases take 2,400 cycles and the longer ``resets`` run 7,000 more.
All twelve runs of the coverage build took 16 to 22 s together, as the
machine's load varied.

Not reached
-----------

No point below is unreachable from the pins, so none is excluded.

==========================================  =====================================================
Point                                       Why it stays unreached
==========================================  =====================================================
``tc_config.sv:109``, ``tc_rx_tap.sv:299``  A start word that is also the end word. Only a
                                            one-word frame has one, and the receive contract
                                            requires at least 16 words per frame (Kutchel-TC
                                            interface, Receive streams).
``tc_config.sv:126``, else arm              The entry counter at 65,535. This needs a
                                            configuration frame of 65,535 entries, 524 KB or
                                            about 524,000 cycles at port 0's line rate, far
                                            beyond the 40 s that all runs may take.
``tc_write_arbiter.sv:256``, else arm       The cancel of a held frame in the cycle in which
                                            the port's earlier frame takes its last bus word.
==========================================  =====================================================

The last can be reached by timing and is left to a later run.

Notes
-----

The mutant check was not run, since it needs every run to pass first. For it,
the bench now checks ``irq`` at every edge at which the model fixes it
(31,720 edges of the cases against 19 before) and the transmit outputs in
every cycle (Kutchel-TC testbench, Checks).

A first version of the abandoned-frame stimulus, with the long admitted frame
on uplink 8 instead of port 2, ended with three copies of a saturation frame
from port 0 still moving at the end of the run (``copy-cut`` and
``copy-missing`` on ports 5, 6 and 7). Their engines had waited about 100
cycles for descriptor words behind the saturated write bus, the refetch delay
already listed for ``workload``, and the copies were finishing. That case
ends by the model's own reading of engine time, which the specification does
not fix, so it was not kept. It is reported with the throughput miss.
