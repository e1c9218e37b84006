Kutchel-TC interface
====================

Kutchel-TC watches the receive stream of every MAC of a ten-port TSN switch,
recognises one-step PTP event frames, stores each one once in the SRAM of every
port that must send it, and sends each copy to its MAC with a corrected
correctionField. This page gives everything that can be seen at the pins. You
can verify the block from it and from the reference model in ``model/``, which
follows it.

Ports 0 to 7 run at 1 Gb/s and port 0 is the CPU port. Ports 8 and 9 are the
2.5 Gb/s uplinks. ``P`` and ``Q`` below stand for a port number from 0 to 9.

Pins
----

Every input is sampled and every output changes on the rising edge of ``clk``.

=====================  ===  =====  ===========================================
Pin                    Dir  Width  Meaning
=====================  ===  =====  ===========================================
``clk``                in   1      core clock, 125 MHz (8.0 ns)
``rst_n``              in   1      block reset, active low, asynchronous
``rxP_data``           in   32     receive word of port P, first byte in [31:24]
``rxP_valid``          in   1      the receive word is present
``rxP_sop``            in   1      first word of a frame
``rxP_eop``            in   1      last word of a frame
``rxP_be``             in   4      valid bytes; ``be[3]`` qualifies [31:24]
``rxP_err``            in   1      with ``rxP_eop``: the frame was received bad
``txP_data``           out  32     transmit word of port P, first byte in [31:24]
``txP_valid``          out  1      a word is offered
``txP_sop``            out  1      first word of a copy (or an abort word)
``txP_eop``            out  1      last word of a copy (or an abort word)
``txP_be``             out  4      valid bytes, as for receive
``txP_ready``          in   1      the MAC takes the offered word
``ptp_time``           in   64     time in ns, with 16 fractional bits
``port_state``         in   10     bit P high while port P forwards PTP
``irq``                out  1      a status bit is set
``test_mode``          in   1      scan test; low in functional use
``scan_en``            in   1      scan shift; low in functional use
``scan_in``            in   16     scan chain inputs
``scan_out``           out  16     scan chain outputs
=====================  ===  =====  ===========================================

Byte order and byte enables
---------------------------

A word carries four bytes of the frame in wire order: the first in
``data[31:24]``, the last in ``data[7:0]``. Every word but the end word has
``be = 4'b1111``. The end word has 1 to 4 valid bytes packed from the top
(``1000``, ``1100``, ``1110`` or ``1111``). Bytes that ``be`` marks invalid are
don't-care on receive and zero on transmit. The stream holds the whole frame
from the first byte of the destination address to the last byte of the FCS,
with no preamble.

Receive streams
---------------

A receive stream is a tap. It has no ready, and the block takes every word in
the cycle in which ``rxP_valid`` is high. Flags other than ``rxP_valid`` are
only read in such a cycle. The MAC keeps to its port's line rate:

* 1 Gb/s ports: at most one word in any four consecutive cycles.
* 2.5 Gb/s uplinks: at most five words in any eight consecutive cycles, and
  never three in three consecutive cycles.

A frame begins with ``rxP_sop`` and ends with ``rxP_eop`` (one word may carry
both). A frame holds at least 16 words (64 bytes). ``rxP_err`` on the end word
marks a frame that the MAC received bad (FCS, alignment or a symbol error).
A start word while a frame is still open abandons the open frame. A frame
abandoned after its flags word is discarded: copies that have not started are
discarded and their slots freed, and a started copy is closed by an abort
word, which takes the place of the words not yet offered. The MAC adds a fixed latency between the wire and the start word, which
the port's ingress delay removes (see `Correction`_).

The time of a frame is the value on ``ptp_time`` in the cycle in which its
start word is on the receive pins.

Transmit streams
----------------

A transmit stream carries only the copies that this block makes, and the MAC
merges them with the switch's other traffic. It is a valid/ready stream: a
word moves in a cycle in which ``txP_valid`` and ``txP_ready`` are both high.
While ``txP_valid`` is high and ``txP_ready`` is low, every transmit output
holds its value. ``txP_ready`` may be high in any cycle, and the block never
waits for it before raising ``txP_valid``.

A copy is a complete frame: its start word has ``txP_sop``, its end word has
``txP_eop`` and the received end word's ``be``, and every other word has
``be = 4'b1111``. Once the MAC has accepted a copy's start word, the block
offers the next word in every cycle until the end word, so the copy moves one
word per cycle unless ``txP_ready`` drops. The one exception is a cut-through
copy (see `Admission and cut-through`_) whose MAC takes words faster than the
port's line rate: its ``txP_valid`` can then fall while the copy waits for its
frame's next word to be received. A word that such a copy waits for is offered
at most 16 cycles after the next word of the frame, or the end word itself,
was on the receive pins (for words 35 and 36 of a longer frame, its 37th
word). Words that were received before the copy reached them go at one per
cycle, so a late word of a copy that started at the request bound can leave
more than 16 cycles after its receipt. A MAC that takes words at most at its
line rate never sees such a gap.

The egress time of a copy is the value on ``ptp_time`` in the cycle in which
its start word is accepted, plus the port's egress delay.

An abort word has ``txP_sop`` and ``txP_eop`` both high, ``txP_be = 4'b0000``
and ``txP_data = 0``. It tells the MAC that the frame it has open, if any, was
cut short, and the MAC ends that frame on the wire with a bad FCS. With no
frame open, the MAC drops an abort word. The block offers an abort word:

* on every port, once, after each reset;
* on port Q, when a copy on Q is abandoned after its start word was offered
  (its port's state fell, see `Port state`_);
* on port Q, when a started copy on Q belongs to a frame that is abandoned
  after its flags word (see `Receive streams`_).

Any other start word while a frame is open on the MAC also ends that frame as
bad, but the block never sends one: every copy it starts is finished or closed
by an abort word first.

Time bus
--------

``ptp_time[63:16]`` is the time in nanoseconds and ``ptp_time[15:0]`` its
fraction, from the adjacent time-base block. The block registers it in every
cycle, including during reset, and needs no particular step between cycles:
every residence time is the difference of two samples of the bus, so both
samples are taken with the same pipeline latency. Only the low 48 bits of a
sample (2^32 ns, about 4.3 s) are kept, and residence times are computed
modulo 2^48.

Port state
----------

``port_state[P]`` is high while port P forwards PTP. The block reads it in
every cycle:

* A frame is only classified if its ingress port's bit is high when its
  domain number is read. Every frame is classified the same number of cycles,
  at most three, after its flags word (the word after the domain number) is on
  the receive pins. Only ports whose bit is high when the frame is classified
  join its destination mask.
* When bit Q falls, every copy waiting for Q is discarded and its slot freed,
  and a copy in flight on Q is abandoned: its engine is released at once, and
  if its start word was already accepted, port Q offers an abort word. A copy
  that is discarded or abandoned sets the status bit ``copy_cut``.
* A start word already on offer when bit Q falls stays on offer until it is
  taken, and an abort word follows it. Because the block registers
  ``port_state``, this includes a start word that is first on offer in the
  cycle after the first low cycle. A copy whose start word is not yet on
  offer then is discarded, and that start word is never offered. A copy that
  has already offered its end word is finished.
* The abort word is offered within 4 cycles of the fall, or of the acceptance
  of a word on offer then.

Event frames
------------

A frame is an event frame, and is written into the SRAMs, only if all of the
following hold. Offsets count bytes from the first byte of the destination
address. ``V`` is 4 when a VLAN tag is present and 0 otherwise.

* Its EtherType, at offset 12, is 0x8100 (a VLAN tag), in which case the
  EtherType proper is at offset 16. One tag at most.
* The EtherType proper is one of:

  ===========  =========  ============================================  =============
  Transport    EtherType  Further conditions                            PTP header at
  ===========  =========  ============================================  =============
  Layer 2      0x88F7                                                   14 + V
  UDP/IPv4     0x0800     version 4, IHL 5, protocol 17, MF flag and    42 + V
                          fragment offset 0, UDP destination port 319
  UDP/IPv6     0x86DD     version 6, next header 17, UDP destination    62 + V
                          port 319
  ===========  =========  ============================================  =============

* In the PTP header, ``versionPTP`` (low nibble of byte 1) is 2, and
  ``domainNumber`` (byte 4) equals the domain number of an enabled domain D
  (domain 0 is tried first, and a domain whose profile the message does not
  fit is passed over).
* The message fits the domain's profile:

  ========  =======================  =========================  ========================
  Profile   ``majorSdoId`` (high      ``messageType`` (low       Correction adds
            nibble of byte 0)         nibble of byte 0)
  ========  =======================  =========================  ========================
  802.1AS   1                        0 (Sync)                   residence and link delay
  1588 E2E  0                        0 (Sync) or 1 (Delay_Req)  residence
  ========  =======================  =========================  ========================

* ``twoStepFlag`` (bit 1 of byte 6 of the header) is clear.
* ``messageLength`` (bytes 2 and 3) is at least 44.
* Its lengths fit a slot. The frame length that the headers give, ``L``, is
  ``14 + V + messageLength`` for Layer 2, ``14 + V + totalLength`` for IPv4,
  and ``54 + V + payloadLength`` for IPv6. ``max(L, 60) + 4`` must be at most
  144 bytes (36 words). For UDP, the UDP length must be at least
  ``8 + messageLength``, and for IPv6 at least ``8 + messageLength + 2``.
* Its ingress port's ``port_state`` bit is high, and it is not a
  configuration frame.

An 802.1AS Sync carries the 32-byte Follow_Up information TLV (a
``messageLength`` of 76) and normally travels over Layer 2, where it takes 24
or 25 words. Over tagged UDP/IPv6 it would need 37 words, so it fails the
length check and is not copied.

No other frame is written, and no other frame causes any output of its own.
Every frame does pass through its tap's staging buffer, where its start word
and words can drop a frame that waits to be written (see `Admission and
cut-through`_). The block checks neither the IPv4 header checksum nor the
received FCS: ``rxP_err`` carries the MAC's verdict.

Destinations
------------

The destination mask of an event frame from port P in domain D is the
domain's forwarding mask, less port P, less every port whose ``port_state``
bit is low, less every port whose SRAM has no free slot. Each port left out
for want of a slot sets ``copy_dropped``. When frames from several ports are
classified in the same cycle and compete for a port's last free slots, the
lower-numbered ingress port is served first. A frame with an empty mask is
not written.

A port's SRAM holds twelve slots. A slot is freed when its engine has passed
the copy's end word to the transmit port, up to four words before the MAC
accepts it, or when the copy is discarded. A freed slot can take a frame
classified in the next cycle.

Copies
------

Each destination gets one copy of the frame: the received words, with these
changes.

* The correctionField (header bytes 8 to 15, big-endian, in ns with 16
  fractional bits) gets the correction below added, modulo 2^64.
* For UDP/IPv4, the UDP checksum (UDP header bytes 6 and 7) is zero.
* For UDP/IPv6, the two bytes that follow the PTP message (at header offset
  ``messageLength``) are rewritten so that the UDP checksum stays correct
  (see `IPv6 trailer`_).
* The FCS (the last four bytes) is recomputed over the changed frame. If the
  received end word had ``rxP_err``, every bit of the new FCS is inverted.

Every other byte, padding included, leaves as it arrived. The copy has the
same length and the same end-word ``be`` as the received frame.

Correction
----------

All times are in units of 2^-16 ns. For a frame received on port P at time
``t_in`` and a copy whose start word is accepted on port Q at time ``t_out``:

::

   R = (t_out - t_in + ingress_delay[P] + egress_delay[Q] + link) mod 2^48
   link = link_delay[P] for an 802.1AS domain, else 0
   C = R + floor(R * ratio[D] / 2^32)
   correctionField_out = (correctionField_in + C) mod 2^64

``R`` is taken as an unsigned 48-bit number. ``ratio[D]`` is the domain's rate
ratio register, a signed 24-bit fraction, so that the rate ratio is
``1 + ratio[D] / 2^32`` (about plus or minus 1950 ppm at its limits). The
floor rounds towards minus infinity. The delays and the ratio are the values
in force when the copy's engine takes them, at some cycle after its frame is
classified and no later than the acceptance of its start word (see `Ordering
and contention`_).

IPv6 trailer
------------

With ``add(a, b)`` the 16-bit ones'-complement sum (add, then fold the carry
back in until the result fits in 16 bits), ``S(x)`` the ones'-complement sum of
the four 16-bit words of a 64-bit correctionField, and ``T`` the received
trailer, the trailer leaves as

::

   T_out = add(add(T, S(cf_in)), 0xFFFF - S(cf_out))

A frame whose UDP checksum was right on receive, and whose ``messageLength``
is even as IEEE 1588 requires, then has a right UDP checksum on transmit.

Over-long frames
----------------

A frame whose headers pass the length check may still carry more words than a
slot holds (trailing padding past 36 words). Words after the 36th are not
written. The frame is then treated as having ended in error at its 36th word:
a copy that has started sends words 1 to 36, the 36th with ``txP_eop`` and
``txP_be = 4'b1111``, with the FCS (its last four bytes) computed over the
words before it and inverted. Copies that have not started are discarded. A
copy has started once its start word has been passed to the transmit port,
where it can wait behind the end of the port's previous copy. The frame sets
``frame_overlong``. No other slot is touched.

Admission and cut-through
-------------------------

Every word of an event frame is written once, over a shared write bus that
moves one word per cycle, into every destination SRAM. A frame whose copies
may start before its end word is received is *admitted*. At most one frame is
admitted at a time: a frame is admitted at its classification if no earlier
event frame of its own tap and no other admitted frame is still being written,
and the admitted frame has precedence on the write bus, so its staged words
and descriptor are written at one word per cycle until it has caught up with
the receive stream. The copies of an
admitted frame start as soon as an engine and the destination are free, except
copies from a 1 Gb/s port to an uplink, which start after the frame's end word
is written. The copies of every other frame start after its end word is
written.

An engine is free when it holds no copy. A copy whose frame is still being
received moves at most at its ingress port's line rate (a quarter of a word per
cycle from a 1 Gb/s port) until the frame ends, so it would hold an engine from
copies that move a word per cycle. Such a copy is therefore given only a free
engine, and only while no copy whose frame's end word is written waits for an
engine.

A frame that is not admitted waits in its tap's staging buffer, which holds 36
words, so a whole event frame always fits. A tap keeps the classification and
descriptor of two event frames at most: the frame being written, and one
classified frame that waits behind it. The waiting frame's fields are held in
the registers that follow the frame on the receive pins, and the tap's next
start word loads those registers for the new frame, so the waiting frame has to
move up at that start word.

A frame that is being written from the staging buffer is dropped whole, and
sets ``frame_dropped``, in either of these cases:

* A start word, of any frame, is on the tap's receive pins while an event
  frame that was received up to its end word waits behind it. The waiting
  frame takes the dropped frame's place at once, and the new frame is received
  and classified as usual. An event frame waits behind the frame being written
  even if its destination mask turns out empty.
* A word of a later frame is received into the buffer word that holds the
  frame's next unwritten word. This can only happen where the unwritten words,
  the waiting frame's words and the arriving frame's words together exceed 36.
  Only the words of the arriving frame up to the one that shows it is not an
  event frame are kept in the buffer.

The first case drops the frame even where the write bus would have written its
last word before any word of the new frame reached it. A frame whose last word
is written before the start word comes is not dropped. If the waiting frame
has no end word yet when the start word comes, the waiting frame is abandoned
instead and the frame being written stays. A dropped frame never has a copy
started, and its slots are freed.

Configuration
-------------

Configuration frames arrive on port 0 only, untagged, with EtherType 0x88B5.
Bytes 14 and 15 hold the number of entries ``N``. Entry ``k`` (from 0)
occupies the eight bytes from offset ``16 + 8k``: a 16-bit register address,
two reserved bytes, and a 32-bit value, each big-endian. Every entry must lie
before the FCS. The writes take effect together, at most four cycles after
the end word is on the receive pins, and only if that end word has ``rx0_err`` low and all ``N`` entries were
received. Otherwise the frame changes nothing. Two entries for one address in
one frame: the later wins. Writes to unlisted addresses are ignored. A
configuration frame is never copied.

Registers
---------

Every register is written by configuration frames only, and none can be read
back. All reset to zero, so the block copies nothing until a domain is
enabled.

========================  ================================  ===================================
Address                   Register                          Bits
========================  ================================  ===================================
0x0010 + P                ``ingress_delay[P]``              [31:0] unsigned, 2^-16 ns
0x0020 + P                ``egress_delay[P]``               [31:0] unsigned, 2^-16 ns
0x0030 + P                ``link_delay[P]``                 [31:0] unsigned, 2^-16 ns
0x0040 + 8D               ``domain_ctrl[D]``                [7:0] domainNumber, [8] profile
                                                            (1 = 802.1AS, 0 = 1588 E2E),
                                                            [9] enable
0x0041 + 8D               ``rate_ratio[D]``                 [23:0] signed, 2^-32
0x0042 + 8D               ``forward_mask[D]``               [9:0] one bit per port
0x0050                    ``status_clear``                  a one clears that status bit
========================  ================================  ===================================

Status and interrupt
--------------------

Status bits are sticky. ``irq`` is high while any status bit is set, and is
registered next to its pin. It rises within 8 cycles of the event that sets a
status bit. A ``status_clear`` write clears the bits it names when its frame
is applied. A bit that is set and cleared in the same cycle stays set.

===  ==================  =========================================================
Bit  Name                Set when
===  ==================  =========================================================
0    ``copy_dropped``    a destination was left out for want of a free slot
1    ``frame_dropped``   an event frame was dropped from its tap's staging buffer
2    ``frame_overlong``  an event frame carried more than 36 words
3    ``late_copy``       a copy left late (ECO revision only, see `Revisions`_);
                         stays zero in the base revision
4    ``copy_cut``        a copy was discarded or abandoned because its port fell,
                         including one whose last words were waiting in the
                         transmit port
===  ==================  =========================================================

Latencies and throughput
------------------------

Without contention (a free engine, no other copy waiting for an engine, the
write bus idle and the destination port idle), the start word of a copy of an
admitted frame is offered (``txQ_valid`` with ``txQ_sop``) at most 8 cycles
after the receive word that completes the correctionField was on the receive
pins. This bound is not owed to copies that wait for their frame's end word.
A frame with more destinations than free engines is owed the bound on as many
of its copies as there are free engines, and its other copies start as engines
become free.

Once the start word is accepted, the copy's words follow one per cycle while
``txQ_ready`` stays high, so the rewritten correctionField of an untagged
Layer 2 Sync begins in its sixth word.

The block is built with four copy engines (``ENGINES`` = 4), each of which
moves one word per cycle while copies wait. With every MAC ready in every
cycle and every port backlogged, the four engines move 16.000 Gb/s of copies
(bench run ``test=workload``). Engine counts other than four are not
characterized.

An engine passes a copy's last words to the transmit port, which holds up to
four, and can then begin its next copy, so more than ``ENGINES`` copies can be
open at MACs that stall.

Ordering and contention
-----------------------

=============================================  =====================================================
Requests that meet                             Outcome
=============================================  =====================================================
Two frames classified in the same cycle, one   the lower-numbered ingress port gets it
port's last free slot
Several copies for one port                    one copy at a time on the port, in the order in which
                                               their frames were classified (frames classified in
                                               one cycle: lower ingress port first)
Copies for different ports                     independent; the order between ports is free in the
                                               base revision (see `Revisions`_ for the ECO revision)
Several frames on the write bus                the admitted frame first, then the others in
                                               classification order; not visible at the pins
                                               except through cut-through
An SRAM word written and read                  never in one cycle: a word is read only after it is
                                               written
A configuration frame and a frame being        a frame whose flags word is on the pins by the
classified                                     config end word uses the old settings, one whose
                                               domain number comes more than four cycles after
                                               it the new; between, order free
A configuration frame and a waiting copy       the delays and ratio are taken after the copy's
                                               frame is classified and no later than its start
                                               word's acceptance; a frame applied in that window
                                               may or may not count (order free)
A copy of a frame still being received and     the copy whose frame's end word is written gets the
a copy whose frame's end word is written,      engine first; the other takes only a free engine
both waiting for an engine                     (see `Admission and cut-through`_)
``port_state`` falls as a copy is granted      the copy is discarded
A staged frame being written, an event frame   the staged frame is dropped and sets
waiting behind it, and the tap's next start    ``frame_dropped``; the waiting frame takes its place
word                                           (see `Admission and cut-through`_)
A status bit set and cleared in one cycle      it stays set
=============================================  =====================================================

Reset
-----

``rst_n`` may fall at any time. Its fall is synchronized, so that every
transmit output changes only on a clock edge:

* From the third rising edge of ``clk`` at which ``rst_n`` is low, every
  ``txP_valid`` is low. A word offered before that is a whole word of its copy
  and may be accepted.
* From the fourth such edge, all logic behind the pins is in reset: every
  slot is free, every copy is lost, and every register of `Registers`_ and
  every status bit is zero. The time registers have no reset and keep loading.
* ``rst_n`` must stay low for at least four cycles.
* After ``rst_n`` rises, the block leaves reset at the fourth rising edge at
  which ``rst_n`` is high. A receive start word on the pins in the cycle after
  that edge, or later, is seen. A frame whose start word came earlier is
  ignored whole.
* Because ``rst_n`` is asynchronous, an edge of it close to a clock edge may
  be seen one cycle later than these counts say.
* After reset, every port offers one abort word (see `Transmit streams`_),
  and no copy word before it.

In ``test_mode`` the synchronizer is bypassed and ``rst_n`` clears the logic
directly, so that the tester controls it.

Scan
----

``test_mode`` and ``scan_en`` are low in functional use. With ``test_mode``
high, ``scan_en`` high shifts the 16 chains from ``scan_in`` to ``scan_out``
at up to 25 MHz, and opens every clock gate. In the RTL the scan outputs are
tied low, and the chains are stitched in the layout.

Revisions
---------

The block ships in two revisions with the same pins, registers and timing.
The base revision is described above. The ECO revision differs from it in
two points, and in nothing else.

Uplink precedence
   While a copy for an uplink (port 8 or 9) whose frame's end word is
   written waits for an engine, and the uplink is up, no copy for an edge
   port (ports 0 to 7) is given an engine, so the next free engine takes the
   uplink copy. The wait is judged from the copy's eligibility as registered
   in the cycle before, so edge ports can also lose the cycle in which the
   uplink copy is granted. A copy of a frame still being received gets no
   precedence and keeps the rule of `Admission and cut-through`_. Between the
   two uplinks, and between edge ports, the order stays free. In the base
   revision every port waits its turn, so that an uplink copy can wait behind
   one copy of every edge port. An engine takes its next copy a few words
   before its current copy ends, so the copies already taken then (at most
   one for each engine besides the one it sends) still start ahead of a
   waiting uplink copy.

Late copy
   Status bit 3, ``late_copy``, is set when the start word of a copy is
   accepted with ``R`` (see `Correction`_) of 2^36 units (2^20 ns, about
   1.05 ms) or more. ``R`` is the residence that the copy's correction
   adds, so a copy with ``R`` of 2^36 - 1 units leaves the bit clear. If the
   start word moves on ``txP`` in cycle ``T``, the bit is set at the rising
   edge that ends cycle ``T`` + 3, so ``irq`` is high from cycle ``T`` + 4.
   A ``status_clear`` of bit 3 applied in cycle ``T`` + 3 leaves the bit set,
   as for any set and clear in one cycle, and one applied in cycle ``T`` + 4
   clears it. A block reset whose fourth rising edge with ``rst_n`` low (see
   `Reset`_) comes at the end of cycle ``T`` + 3 or earlier loses the set, so
   ``irq`` stays low when the block leaves reset. If ``port_state[P]`` is
   first low in cycle ``F``, a start word taken on ``txP`` in cycle ``F`` + 2
   or later belongs to a copy that the fall abandons and sets nothing, while
   one taken in cycle ``F`` or ``F`` + 1 still counts. Like every status bit
   it is sticky and raises ``irq``. It is a diagnostic for the next stepping
   and changes no copy. In release 1.1 the bit was set at the edge that ends
   cycle ``T`` + 2.
