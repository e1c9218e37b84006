Kutchel-TC plan
===============

Kutchel-TC is the one-step transparent clock and PTP event replicator of a
ten-port TSN switch. It watches the receive stream of every MAC, recognises
one-step PTP event frames, writes each one once into the SRAM of every port
that must send it, and lets a pool of copy engines send the copies with a
corrected correctionField. It is built in IHP SG13G2 with ten
RM_IHPSG13_2P_512x32_c2_bm_bist SRAMs and runs on one clock at 125 MHz.

What is seen at the pins is specified in *Kutchel-TC interface*. This plan
gives the units, their pipeline, the sizes and margins, and the clocking. The
floorplan and the power grid are in *Kutchel-TC floorplan*.

Units
-----

=====================  =======  ==============================================================
Unit                   Count    Job
=====================  =======  ==============================================================
``tc_rx_tap``          10       registers the receive stream, timestamps the start word,
                                parses and classifies, stages a whole frame and builds the
                                descriptor
``tc_write_arbiter``   1        allocates a slot in every destination, admits one frame at a
                                time for cut-through, grants the multicast write bus
``tc_sram_port``       10       the SRAM with its write, read address and read data
                                registers, slot status, and the descriptor of its granted copy
``tc_scheduler``       1        keeps each port's copies in order and grants them to engines
``tc_read_xbar``       1        read requests to the SRAMs and data and slot status back
``tc_copy_engine``     ENGINES  reads a copy, rewrites it and offers it to its port
``tc_tx_xbar``         1        engine words to the transmit ports, acceptance back
``tc_tx_port``         10       output registers at the pins with a two-entry skid buffer
``tc_time_fanout``     1        registers the time bus at the north edge and halfway south
``tc_config``          1        configuration frames, registers, status bits and ``irq``
wrappers                        ``tc_sram_512x32``, ``tc_clock_gate``, ``tc_reset_sync``
=====================  =======  ==============================================================

``ENGINES`` is a parameter of ``tc_pkg``. The RTL accepts values from 4 to 10,
and the block is built with 4 (see `Sizes`_). Engine counts other than four are
not characterized.

Data flow
---------

A tap registers every word at the pins and keeps the words of each frame in a
36-word staging buffer from the start word on. It decides at the PTP flags
word, the word after the domain number, whether the frame is an event frame
of an enabled domain. Every length that can rule a frame out precedes the
domain number, and the flags word settles ``twoStepFlag``, so no frame is
cancelled once classified.

At classification the write arbiter computes the destination mask and takes
one slot in every destination SRAM in the same cycle. Each SRAM port records
which slot the tap's frame holds in it, so one write-bus cycle writes a word
into every destination at once. A slot is 40 words: a four-word descriptor
(ingress time, ingress port, domain, profile, transport, tag, message length
and the received correctionField) and up to 36 frame words.

The write bus moves one word per cycle. At most one frame is admitted for
cut-through at a time, and it has precedence on the bus, so its staged words
and descriptor are written at one word per cycle until it catches up with the
receive stream. Because 1.0 word per cycle exceeds every port's line rate
(0.25 words per cycle at 1 Gb/s and 0.625 at 2.5 Gb/s), an admitted frame is
always written ahead of an egress MAC that takes it at line rate. Copies of
other frames wait for their end word. A copy from an edge port to an uplink
always waits, because the uplink would take words faster than they arrive.

The scheduler keeps a FIFO of slots for every port in classification order
and grants the head of each idle port to a free engine, several in one cycle.
An engine that follows an admitted frame takes each frame word from the write
bus as it is written into the copy's slot, and reads through port B of the
SRAM only the words that it has not taken. The descriptor reaches it from the
SRAM port's own registers, which are filled by snooping the write bus or by
reading the SRAM in a cycle that neither the bus nor an engine uses. Engine
read cycles therefore carry only frame words.

Receive taps
------------

Each tap registers its receive stream at the pins, with no logic before the
input register, and keeps two views of its frames. The receive context follows
the frame on the pins, checks it one word at a time and writes every word from
the start word on into the staging buffer. The present context holds the
classified frame that is offered to the write arbiter: its descriptor fields,
the buffer position of its next word, how many of its words are written and
how it ended. While that frame is still arriving the present context follows
it, so the arbiter can take its words at one per cycle behind the receive
stream.

The staging buffer is 36 words of plain flops, used as a ring. Every word has
its own clock gate, which opens only when that word is written. A frame starts
right behind the words of the frame still being offered, and a frame that fails
a check gives its words back at once.

Parsing counts words as if the frame were untagged, so every field has one word
position for each transport. Each check is made while its word is in the input
register, and its result is registered. The UDP word already subtracts the
bytes around the message from the UDP length, so the domain word only compares.
The domain word checks the lengths, compares the domain number with both
domains at once, domain 0 first, and samples the port's ``port_state`` bit. Its
verdict is registered and applied at the flags word, which keeps these compares
away from the staging index. At the flags word, once ``twoStepFlag`` is known,
the classification is registered and ``cls_valid`` rises.

Descriptor words 0 and 1 (ingress time, port, domain, profile, transport, tag
and message length) are fixed at classification, and words 2 and 3 hold the
received correctionField. Words 0 and 1 are offered from classification on,
word 2 as soon as the high half of the correctionField is in the input
register, and word 3 once the field is complete. A descriptor word that is
ready goes to the output register ahead of any frame word not yet offered,
and the end word waits for all four. The ingress time is taken from
``time_now`` one cycle after the start word is in the input register, which
matches the start word's cycle at the pins.

Word 36 of a frame with no end yet is held back until the next word shows
whether the frame is over-long. If it is, word 36 is offered as the last word
with ``error`` and ``overlong`` set, and ``frame_overlong`` pulses.

Configuration
-------------

The configuration unit reads tap 0's input register. It accepts only an
untagged frame with EtherType 0x88B5, takes the entry count, and then reads
address and value words in turn. Each value is written into a shadow register
behind its own clock gate and marks that register. At the end word the frame
is applied only if the end word has no error and the last counted entry ends
before the FCS. Every marked shadow register is then copied into its live
register, and the new settings are in force from the second cycle after the
end word was on the pins. The status bits take their set pulses in every
cycle, a set wins over a clear, and ``irq`` is registered from the next status
value.

Write path
----------

The write arbiter takes each tap's ``cls_valid`` and gives the frame one slot
in every destination in that cycle: the lowest free slot of each port whose
forwarding-mask and ``port_state`` bits are set, less the ingress port. When
several taps classify in one cycle, the lowest tap is served at once and the
others wait in an age-ordered queue, one frame per cycle, ahead of any later
frame. It admits a frame when its tap holds no earlier frame and no admitted
frame is still being written, gives the admitted frame's tap precedence on the
write bus and serves the other taps round robin. The bus word, the allocation and the frame ends leave the arbiter
in registers at the same edge.

Each SRAM port keeps the slot that each tap's frames hold in it. In the cycle
after the bus register it computes slot*40 + offset and loads the port A write
registers at the SRAM pins, and the SRAM writes at the next edge. The per-slot
status (words written, end, error, over-long, end byte enables, descriptor
written) is updated as the write registers load. In the bus cycle itself, the
port also tells the engines which slot the bus word writes. A freed slot takes
no further words.

Copy scheduling
---------------

The scheduler keeps, for every port, the slots in use, a cut-through flag per
slot and an age table, so the head is the oldest copy still held and any copy
can be removed in place. Eligibility is registered. The n-th eligible port
from a rotating pointer is matched to the n-th free engine, idle engines
first, several grants per cycle, and a port has one granted copy at a time. A
copy is freed on ``done``. A falling ``port_state`` discards the port's waiting
copies, withdraws a grant not yet taken and aborts a taken one.

A head becomes eligible in one of two ways:

* Its frame has ended and the SRAM port holds its whole descriptor (the
  status shows ``desc_valid`` and ``cf_valid`` for that slot). A head whose descriptor is still being read
  would make its engine wait while another port's head is ready.
* It is a cut-through copy. While its frame is still arriving, such a head
  moves at the ingress line rate, so it is eligible only in a cycle in which
  no head of the first kind is eligible, and it is matched only to an engine
  that holds no copy.

A cut-through head whose frame has ended counts as the first kind. A new copy
into an empty port is taken in the cycle of its allocation, so the request
bound loses no cycle to the registered eligibility.

Descriptor and read paths
-------------------------

Each SRAM port holds the descriptor of its head copy in flops. Descriptor words
written to the head slot are snooped from the bus. Words written before the
slot became the head are read one per cycle, through port A in a cycle without
a bus write and otherwise through port B in a cycle without an engine read.
Engine reads always keep port B, because the crossbar expects their data a
fixed three cycles later. The fetch of a new head starts about four cycles
after the previous copy's ``done`` and takes four reads. No engine reads the
port in that time, because a stored head is granted only once its descriptor
is in, so the fetch never waits for the write bus. The read crossbar
steers each engine's registered request to its port's address register and
returns the data register to the engine's read buffer, three cycles after the
request. Slot status and the descriptor reach the engines through one register
at the engine end. The status marks descriptor words 0 and 1 apart from words 2
and 3, so an engine can prepare a copy before its correctionField is written.

Copy engines and transmit ports
-------------------------------

Each copy engine holds a current copy and a next one, so the next copy's
status, descriptor and first reads are ready when the current copy ends, and
the engine moves one word per cycle with no idle cycle between copies, also
when they go to different ports. Frame words enter a read-ahead buffer of 10
words. When the bus writes the next word of the copy being read and no read is
in flight, that word goes straight into the buffer, six cycles sooner than a
read would bring it. Otherwise the engine reads the words that the slot status
shows written. The received correctionField and the end of the frame are also
taken from the bus, ahead of the status.

A word leaves only once the next word is known not to end the frame, because
the FCS may start in it. No word below word 14 can, since a frame holds at
least 16 words. For a later word, the next word in the buffer, on the bus or
in the status tells, and an end word on the bus places the FCS in the word
before it at once. The rewrite stage zeroes the UDP/IPv4 checksum, puts in the
corrected field and the IPv6 trailer, and inserts the FCS from a CRC register
that follows the words sent. The trailer is summed with its key as its bytes
enter the buffer, so the trailer word leaves as soon as it reaches the rewrite
stage. A trailer that runs into the next word takes its sum from that word as
it enters, so the word holding the trailer's first byte leaves in the same
cycle.

The correction is computed in two stages. In every cycle from the start word
on, the first stage adds ``time_now`` to the copy's offset (delays less the
ingress time) and multiplies the result by the rate ratio in twelve Booth rows,
reduced to two in five carry-save levels. The start word's acceptance comes
back through the port and crossbar registers two cycles late, like
``time_now``, so the stage is frozen at the edge that holds the product of the
acceptance cycle. The second stage adds the 64-bit sum within the rewrite of
the first corrected word, and a register keeps it for every later word, the
trailer and the FCS.

The transmit port drives the pins from its output register, backed by a
three-entry skid ring, and holds at most four words. ``txP_ready`` reaches the
load enable of the output register, the ring's read pointer, and the state
that follows an acceptance (the MAC's open frame, a due abort word, a stale
word and the start pulse). A fallen port empties the ring and drops the
copy's stray words, and an abort token closes its copy behind the words the
ring already holds. An abort word is then offered if the MAC has the frame
open, and one is always offered after reset. While an abort word is owed the
port reports itself full, so the next copy's words wait until it has been
sent. The engine that sends a token treats the port as full until the
registered fill level shows it, two cycles later.

Latency
-------

The specification asks for a copy's start word at the pins at most 8 cycles
after the receive word that completes the correctionField (cycle C), without
contention. The flags word, two words before C, classifies the frame, and the
admitted frame then has the write bus at one word per cycle. Its descriptor
words go ahead of its frame words as soon as each is known (see `Receive
taps`_). An engine granted one of its copies takes every word that the bus
writes into the copy's slot straight into its read-ahead buffer, and offers
the start word once it holds the whole descriptor and frame word 0.

The table gives the cycle in which each step holds for an uncontended copy of
an untagged Layer 2 Sync, with the flags word as early as the ingress rate
allows: three cycles before C at 2.5 Gb/s and eight at 1 Gb/s (bench runs
``test=cutthrough`` and ``test=config``).

=====================================================  ==========  ==========
Step                                                   2.5 Gb/s    1 Gb/s
=====================================================  ==========  ==========
flags word on the receive pins                         C-3         C-8
``cls_valid``, slots allocated in the write arbiter    C-1         C-6
descriptor word 0 on the write bus                     C+1         C-4
descriptor word 1 on the write bus                     C+2         C-3
descriptor word 2 on the write bus                     C+3         C-1
descriptor word 3 on the write bus                     C+4         C+3
frame word 0 on the write bus                          C+5         C-2
frame word 0 in the read-ahead buffer, start decided   C+6         C+4
start word in the engine's output register             C+7         C+5
start word in the transmit port register, at the pin   C+8         C+6
=====================================================  ==========  ==========

The bound is met with no cycle to spare at 2.5 Gb/s and with two at 1 Gb/s.
At 2.5 Gb/s the four descriptor words are all known before the bus reaches
the frame, so the first bus slot after classification decides the bound. At
1 Gb/s descriptor word 3 decides it, because the engine takes the received
correctionField from the bus one cycle after the word is written.

The start word needs no lead of written words. Once descriptor word 3 is
written, the admitted frame's words follow at one per cycle until they catch
up with the receive stream, so each word reaches the buffer in the cycle
before it is needed, and the sixth word follows the start word five cycles
later. After that, a word is on the bus four cycles after it is received and
at the pin three cycles later. A word that may hold FCS bytes waits for the
next word of the frame and reaches the pin six cycles after that word is
received, well within the 16 cycles that the specification allows.

A copy whose engine is granted after frame word 0 has crossed the bus reads
its words through port B, nine cycles from the bus to the pin. Its reads
follow the status, where descriptor writes still show as pauses, so it starts
only with three words in its buffer or with its end word written. Such a copy
is not owed the bound, because its engine was busy.

The correctionField begins in the sixth word of an untagged Layer 2 Sync, five
cycles after the start word is accepted. The engine learns of the acceptance
through the registered ready, and its output register and the port register
stand between its rewrite and the pin, so the scaled residence time and the
64-bit sum must be ready within two cycles of learning it. The engine therefore
multiplies in every cycle the residence that would hold if the start word were
accepted in that cycle, and keeps the product of the cycle in which it was.

Throughput
----------

Each engine moves one word per cycle, 32 bits at 125 MHz, or 4.0 Gb/s. With
every MAC ready in every cycle and every port backlogged, the four engines
move 16.000 Gb/s (bench run ``test=workload``, below). Engine counts other
than four are not characterized. The figure needs no idle cycle between an
engine's copies. Because the descriptor does not take read cycles, and an
engine is granted its next copy, on a port with no granted copy, while its
current copy drains, the next start word follows the last end word at once.
MACs paced at their line rates take at most 13 Gb/s between them.

The descriptor of a new head used to be read through port A only, in cycles
without a bus write. While all ten taps receive event frames together, the bus
writes nearly every SRAM in every cycle, so that read waited for hundreds of
cycles and the engine granted the copy waited with it. Reading through port B
as well, and granting a stored copy only once its descriptor is in, removed
that loss. The table counts each engine cycle of bench run ``test=workload``,
when its rounds all drained, in the window the testbench reported, by what the
engine did, from an instrumented simulation of the run.

=============================================  ===================  ===================
Engine cycle                                   port A fetch only    ports A and B
=============================================  ===================  ===================
window (cycles)                                1202 to 5706         1923 to 2536
a word moved                                   13,017 (72.2%)       2,291 (93.3%)
descriptor not yet in                          4,769                6
cut-through copy waits for its frame's words   0                    125
first reads of a copy taken by an idle engine  0                    13
other                                          234                  21
``copy_gbps``                                  11.560               14.925
=============================================  ===================  ===================

The testbench reports the longest stretch in which every port has a copy to
send. In rounds that the engines drain, as the workload case first had them,
there is one such stretch per round, and each round starts with idle engines.
The rates per engine of those stretches, in Gb/s, were 3.843, 3.949, 3.731,
3.730, 3.871, 3.879 and 3.757 for rounds 0 to 6 (the column "ports A and B"
above). The loss had three causes, which are the price of the request bound
and of per-port order, not of the engines:

* Copies leave each port in classification order. A port whose oldest copy
  belongs to a frame still arriving, or still waiting for the write bus, has
  nothing to offer, and when every port not granted is in that state the free
  engines wait.
* A 1 Gb/s frame admitted while engines are idle has its copies started at
  once, as the request bound asks, and each holds its engine at 0.25 words per
  cycle until the frame ends. Further copies of a frame still arriving go only
  to an engine that holds no copy, and only while no copy that can move a
  word per cycle waits.
* An engine that was idle needs five cycles from its grant to its first word.

The specification's workload keeps every port backlogged, which rounds that
drain do not. The case therefore follows its eight draining rounds with twelve
rounds that come a tenth faster than the engines move them. The backlog then
carries over from round to round, some port always has a stored copy with its
descriptor in, and no cut-through copy is granted, because one goes only to an
idle engine. Slots fill and copies are dropped, which the status bits report.

===========================================  ==============================
Bench run ``test=workload``                  Sustained rounds
===========================================  ==============================
stretch with every port backlogged           cycles 7087 to 13240
copy words moved in it                       24,616
``copy_gbps``                                16.000
per engine                                   4.000
===========================================  ==============================

A trial with the later rounds only 7% faster than the engines (not kept in the
case) left one engine cycle idle in 25,228, which the testbench prints as
15.999 Gb/s. Four ports had ended their copies together, and while their next
descriptors were fetched no other port was eligible, so one engine was
granted its next copy six words before its current one ended and started it a
cycle late. The figure of 4.0 per engine therefore holds while the backlog is
deep enough that some port always has its next descriptor in.

Sizes
-----

The first synthesis of the whole RTL counted 249,981 cells with eight engines
and 169,073 with four (slow corner, registers kept, scan flops not yet
swapped in). Four is the value of ``ENGINES`` within its range of 4 to 10 that
comes nearest the specification's 110,000 cells, so ``ENGINES`` is 4. With four
engines the block still moves 16 Gb/s of copies, more than the 13 Gb/s that
MACs at their line rates can take.

=================  ==========  ============  ============
Unit               Instances   Cells each    Flops each
=================  ==========  ============  ============
copy engine        4           15,356        1,271
receive tap        10          4,370         1,589
SRAM port          10          2,889         568
read crossbar      1           16,053        1,400
scheduler          1           12,338        1,473
write arbiter      1           4,190         1,075
transmit crossbar  1           3,351         40
configuration      1           2,931         2,217
transmit port      10          696           164
=================  ==========  ============  ============

The count is over the specification's estimate for three reasons. A receive tap
stages a whole 36-word frame (1,152 flops) instead of the 18 words the plan
first gave it, because two UDP Syncs arriving together on both uplinks
otherwise lose one frame. A copy engine holds a current and a next copy, ten
words of read-ahead and a 48 by 24 bit multiplier, so that it moves a word in
every cycle. The configuration keeps a shadow of every register so that a
frame is applied whole.

Taking frame words from the write bus (see `Latency`_), the faster
ones'-complement sums and the registered length checks of the taps add about
1,900 cells. Synthesis of this revision (``make synth``) counts 175,840 cells
with four engines, against 173,899 before, and 34,042 flops.

The descriptor fetch through port B and the scheduler's eligibility rules
(see `Throughput`_) add about 800 cells and 40 flops: ``make synth`` counts
176,629 cells with four engines, against 175,840 without them. Counted with
the hierarchy kept, each SRAM port grows by about 95 cells and the scheduler
by 71.


Each port SRAM holds twelve 40-word slots (480 of its 512 words). A tap
stages up to 36 words, enough for the longest event frame (a tagged UDP/IPv6
Sync of 29 words) and any frame that passes the length check.

RTL freeze
----------

The RTL is frozen at commit 44db80c, the revision that raised the copy
throughput. Every later RTL change needs a reason from a report, a review
finding or a failing test, and is recorded with that reason in ``runs/``.

The first placement of the frozen RTL, at 55% starting utilization and an
aspect ratio of 1.6, gave this outline (floorplan stage of the layout run
``freeze 1`` in ``runs/``):

===============  =================
Figure           Value
===============  =================
Die width        3,696.96 um
Die height       2,336.04 um
Die area         8.636 mm2
Core             3,636.48 x 2,275.56 um
Utilization      54.9%
===============  =================

This outline is frozen: the floorplan holds it for every later netlist, and
stops if the cells would start above 58% in it (*Kutchel-TC floorplan*,
Outline).

Timing budgets
--------------

All figures are at the slow corner (1.08 V, 125 C) with the 8.0 ns period,
0.24 ns setup uncertainty and 5% derate. Port budgets count from the mean
clock arrival at the registers.

==========================  ===========  ==================================================
Path                        Outside      Left inside the block
==========================  ===========  ==================================================
MAC receive taps, ready     5.2 ns       2.56 ns to the first register, which sits at the pin
MAC transmit streams        5.2 ns       2.56 ns from the output register at the pin
time bus                    3.2 ns       4.56 ns to the north-edge register
``port_state``, ``irq``     4.0 ns       3.76 ns, registered next to the pins
SRAM read data              (in block)   0.52 ns after 6.62 ns clock to data, derated to
                                         6.95 ns, and the scan flop's 0.29 ns setup
==========================  ===========  ==================================================

The SRAM's input hold at the slow corner is 1.04 ns on A_DIN and 0.97 ns on
the addresses, against a clock-to-output of about 0.35 ns for the wrapper
registers. The SRAM clock pins are therefore fed about 0.8 ns ahead of their
wrapper registers, which gives hold a positive margin and adds the same 0.8 ns
to the read path.

Clocks and reset
----------------

There is one clock, ``clk``, at 125 MHz in the functional mode and 25 MHz in
scan shift. The insertion delay must stay at or below 3.0 ns, and the
registers at the ports within 300 ps of their mean arrival. The far port
registers are about 3.6 mm of wiring from the clock pin at the centre of the
north edge, so the tree starts with a placed trunk of strong buffers to the
core's centre and each quadrant, and the tree builder works below it.

``rst_n`` is synchronized on both edges by four plain flops. ``txP_valid``
falls at the third clock edge at which ``rst_n`` is low, and the internal
asynchronous clear follows one cycle later, so a MAC never sees a transmit
output change between clock edges. In ``test_mode`` the synchronizer is
bypassed and the clock gates are opened by ``scan_en``.
