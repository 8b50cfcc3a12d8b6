Protocol models
===============

The retry protocol of the link and the pipeline that carries it are checked
with two Murphi models before the checker, parser and queue RTL is written.
``model/murphi/replay.m`` models the messages of the retry protocol between
the link layer and the checker. ``model/murphi/pipeline.m`` models the
pipeline from the parser to the queue write, one clock edge at a time. Both
are checked with rumur, which explores every reachable state. The rules that
the models led to are listed under `Findings`_ and belong in :doc:`spec`.

Replay model
------------

The link layer sends packets in order, numbered modulo ``MODULUS``, and keeps
each one until it is acknowledged, with at most ``WINDOW`` unacknowledged.
Each packet carries its place in the sent stream as a hidden index that no
unit reads, so that the model can check what the checker accepts. Packets and
markers pass through a channel of four flits to the parser, through a queue
of three parsed packets to the checker, and the checker's acknowledgments
and retry requests return to the link layer in the order in which they were
made. A newer acknowledgment replaces one that the link layer has not yet
read, as when the link layer samples ``lnk_ack_seq`` rarely.

.. list-table::
   :header-rows: 1

   * - Part
     - Modelled as
   * - link layer
     - Keeps its oldest unacknowledged, next new and next packet to send.
       On a request it sends a marker and replays from the named packet.
       When acknowledgments stop it sends again from its oldest packet,
       without a marker.
   * - channel
     - Corrupts a packet's CRC or length (the length swallows the next
       flit), makes a packet vanish, corrupts a marker's CRC or drops its
       ``lnk_marker`` flag, at most ``FAULTS`` times in a run.
   * - parser
     - Frames, or hunts and passes on only a flagged marker.
   * - checker
     - Normal or error state and expected number. It drops, requests a retry
       with the expected number, and repeats the request after
       ``RETRY_TIMEOUT``, which can expire at any moment in the error state.
   * - return path
     - ``lnk_ack_seq`` and ``lnk_retry_req`` in order, three entries.

A message that its receiver does not expect is an error: an acknowledgment or
request that names a packet the link layer has not sent, and a marker found
by a hunt that reaches the checker in the normal state. The checks are:

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - every packet accepted exactly once and in order, so the accepted stream
       is the sent stream
     - assertion on the hidden index at each acceptance
   * - sequence numbers never ambiguous
     - assertion that the link layer reads every acknowledgment and request
       as the packet the checker meant, and that a packet taken as behind the
       expected number is behind it
   * - parser and checker agree
     - invariant: the parser hunts only in the error state
   * - recovery after every error, no deadlock
     - liveness: from every reachable state all ``PACKETS`` packets can still
       be accepted

.. list-table:: Size
   :header-rows: 1

   * - Constant
     - Value
     - Reason
   * - ``MODULUS``
     - 4
     - the smallest modulus with a half window of more than one packet
   * - ``WINDOW``
     - 2
     - ``MODULUS``/2, as 128 of 256 in the design
   * - ``PACKETS``
     - 8
     - the numbers wrap twice
   * - channel, parsed queue, return path
     - 4, 3, 3
     - enough for a marker, a replay and a second request to cross
   * - ``FAULTS``
     - 2
     - an error and a second one during its recovery

The model leaves out framing beyond one swallowed flit, packets longer than
one flit, the four lanes, the frame timeout and the back end. Time is not
modelled, so every timer can expire at any moment, which covers every
setting of ``RETRY_TIMEOUT`` and every delay of the link layer.

Pipeline model
--------------

The pipeline model is the design at a reduced size, stepped one clock edge
per rule. Each edge takes the link layer's flits for the cycle and the
states of the neighbours as inputs, and moves every stage at once from the
values before the edge. The stages follow :doc:`spec`, section Pipeline and
latency: the parse at edge 1 with its lane rotation and write-data tags, the
tags on the quad bus at edge 2, capture into the quadrant's data staging
buffer at edge 3, the check at edge 4, the group FIFO and the splitter with
its tracking allocation at edge 5, the quadrant staging FIFO at edge 6 and
the pop from it at edge 7, which frees the staging entry of its write data
(the design writes the popped command into the queue SRAMs one edge later,
which the model leaves out). The parser's framing state (the open packet, the
hunt and the lane rotation) is read at the parse and written by the checker
three edges later. The front hold is a register at the splitter.

.. list-table:: Size
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - flits per quad, lanes
     - 2, 2
     - 4, 4
   * - quadrants
     - 2
     - 4
   * - blocks into one quadrant per cycle
     - 2
     - 4
   * - packets
     - one-flit read of one block in quadrant 0, three-flit write of three
       blocks (quadrant ``q``, the other, ``q`` again), marker
     - 1 to 9 flits, 1 to 5 blocks
   * - group FIFO, staging FIFO per quadrant
     - 2, 2
     - not yet given (M8 bounds the group FIFO)
   * - data staging entries per quadrant
     - 5
     - 16
   * - entries one quad can open in one quadrant
     - 2
     - 3
   * - faults
     - 2, in slot 0
     - any

This is the smallest size at which requests meet. Two lanes and two slots let
one quad end two packets, so groups have two members and the lane rotation
wraps inside a quad, as it does with four of each. The three-block write puts
two blocks into one quadrant, and a read of that quadrant in the same group
makes three against a limit of two, so the group takes a second cycle there
while the other quadrant finishes and the next group waits. Three stages lie
between parse and check as in the design, so the hunt has its real window.
Five data entries are the fewest with which the hold rule lets a packet that
has already opened an entry finish. Besides the two faults, the link layer
may stop in the middle of a packet at any time, and the frame timeout then
gives further errors without a fault.

The inputs of each edge are the link layer's two flits or no quad, one fault
on slot 0, whether each quadrant's queue takes its staging head (the queue
SRAMs and credits), whether the head group's tracking banks are full, and
whether ``RETRY_TIMEOUT`` or ``FRAME_TIMEOUT`` expires. The link layer sends
only while the hold is low, as if the input buffer held its quads, and
answers a request with a marker in any later cycle, abandoning a packet in
progress if it chooses. A misframed flit is read as a header of a fixed
shape: the first body flit of a write as a three-flit write that opens
entries, any other flit as a one-flit packet.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - blocks leave each quadrant in packet order, and in block order within
       a packet
     - assertion at the staging FIFO: every block carries the count of older
       accepted blocks for its quadrant that have not yet entered, which must
       be zero
   * - write data reaches the queue with its own command
     - assertions at the split and at the queue write on the packet and block
       of the data entry
   * - no staging entry leaks
     - invariant: with nothing in flight the data staging buffers are empty,
       and assertions that a dropped packet frees only entries it captured
   * - no overflow
     - assertions on the group FIFO and the data staging buffers
   * - lanes
     - assertion that no lane takes two packets in one quad
   * - no error without a fault
     - assertion at each error
   * - recovery after every error, no deadlock
     - invariant: from every reachable state the pipeline drains within 16
       edges, with nothing left in flight and the checker in the normal
       state, when the link layer answers requests at once and finishes its
       packet, the queues take every block and the timers expire as soon as
       nothing is on its way

The drain check stands in for rumur's liveness check, which took over six
minutes on half of these states.

The model leaves out sequence numbers, which the replay model covers, so a
good read or write in the normal state is accepted. It also leaves out NULL
flits in normal traffic, mode packets and the completion FIFO, the registers,
the CRC arithmetic, the input buffer and tokens, data words beyond the one
that opens an entry, reads of more than one block or outside quadrant 0, and
faults in slot 1.

Results
-------

The final runs were made with ``make model`` on 15 threads. Every invariant,
assertion and liveness property holds, and every cover is reached.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
   * - ``replay``
     - 4,146,412
     - 13,999,184
     - 29 s
   * - ``pipeline``
     - 1,004,043
     - 7,571,558
     - 57 s

.. list-table:: Covers
   :header-rows: 1

   * - Model
     - Cover
   * - ``replay``
     - A hunt starts with a marker already parsed. An error follows a
       recovery. A packet behind the expected number is dropped. A corrupted
       marker is found by the hunt.
   * - ``pipeline``
     - A group takes another cycle at a quadrant. A dropped write is freed
       behind an accepted one. A marker of an earlier hunt reaches the
       checker. An open packet is cut off by a hunt. An open packet is
       closed by the frame timeout.

Findings
--------

Each item changes or sharpens :doc:`spec`, in the section named.

M1. Framing and checking. The error state ends only on the good marker that
ended the current hunt. Every hunt, whether it follows an error, a corrupted
marker or a timeout, drops everything parsed before it began, markers
included, so the checker ignores a marker parsed in the three cycles before
its hunt command took effect. With the rule as written, a marker parsed just
before a repeated request ends the error state while the parser hunts again,
and with the next marker lost nothing repeats the request, so the link
stalls. Both models show it.

M2. Framing and checking. When a good marker reaches the checker in the
cycle in which ``RETRY_TIMEOUT`` expires, the marker is taken and the
request is not repeated.

M3. Framing and checking. In the normal state, a good packet whose ``seq``
is from 1 to 128 behind the expected number is dropped without an error, a
request or a count. It is a packet sent again by a replay that crossed a
repeated request. Any other unexpected ``seq`` is an error. This is what
:doc:`interface` already states.

M4. Sequence numbers. The limit of 128 unacknowledged packets is exact for
M3. With one more, packets that vanish (M5) can make a later packet look
behind, and it is dropped with no request. Were every unexpected ``seq`` an
error instead, 255 would do (the replay model passes with ``WINDOW`` 3 in that
form, 71 million states in 11 minutes), and 256 fails because ``lnk_ack_seq``
then reads the same with none and with all of them acknowledged.

M5. NULL flits and Link layer. A header whose ``cmd`` bits flip to 0x00 is
a NULL flit, so its packet vanishes without a CRC error. The block notices it
only when a later packet arrives ahead of the expected number. The link layer
must therefore send again from its oldest unacknowledged packet, without a
marker, when ``lnk_ack_seq`` has not moved for a while and it has nothing new
to send. The block accepts the expected packet and drops the rest as behind.

M6. Framing. When a hunt starts with a packet open, the parser closes that
packet as dropped in the first hunting quad and takes nothing else from that
quad. A marker in it is missed and the timeout repeats the request. Without
this, a marker and three packets after it in that quad give the closed
packet's lane a second packet in one quad.

M7. Framing. ``FRAME_TIMEOUT`` counts only cycles in which the parser is not
held and takes no quad. Counting held cycles closes a packet when the vault
switch withholds credits for long enough, and gives an error with no fault.

M8. Stalls. The front hold is a register, so it must leave room for the quad
parsed on the edge that raises it and for the next one. The parser holds when
the group FIFO has fewer free entries than the groups at edges 1 to 3 plus
two, or when a quadrant's data staging buffer has fewer free entries than the
entries opened by the quads at edges 1 and 2 plus twice the most that one
quad can open in one quadrant. With room for one quad only, the group FIFO
overflows. One quad can open at most three entries in one quadrant (a block
start is an even data word, so a flit opens at most one entry and the last
flit of a packet none, and two blocks of one packet share a quadrant in one
quad only across a change of ``b[15:14]``). The staging threshold is then the
open entries plus six. At a quad every cycle the group FIFO must keep five
entries free, so it needs at least six. The RTL takes the groups at edges 1
to 3 and the entries of the quad at edge 1 at their largest, so its hold
rises no later than this bound, and earlier when fewer groups or entries are
on their way (Stalls in the specification).

M9. Write-data path. The splitter frees a dropped packet's entries in place:
they are marked free, and they are reused once every older entry has left.
The queue write takes the oldest entry that has been given to a command.
Freeing by moving the read pointer gives an accepted write's entry away while
its command waits in the staging FIFO.

M10. Ordering and Write-data path. Confirmed as written: with lanes in
lock-step groups and at most ``LANES`` blocks into one quadrant per cycle in
packet order, blocks leave each quadrant in packet order, and every write
block is queued with its own data. Write-like packets read from misframed
flits, packets cut off by a hunt and packets closed by the frame timeout all
reach the splitter as dropped with their entry counts, and no entry leaks.

M11. Link layer. The models let the link layer abandon a packet in progress
to send its marker. The parser handles this like any other cut-off packet,
so :doc:`interface` can allow it.

Counterexamples
---------------

Each counterexample is kept as a variant of its model that puts back the
rule or reading that failed. ``make model-variants`` builds each one and checks that it fails
with the same message. Each becomes a testbench case, given here at the
ports. ``RETRY_TIMEOUT`` is set to 16 and ``FRAME_TIMEOUT`` to 8 where the case
needs a timer, and the case is repeated with the marked event moved over the
cycles named, since the window is a few cycles wide.

.. list-table::
   :header-rows: 1

   * - Variant
     - Failure
     - Trace
   * - ``replay_any_marker``, ``replay_old_hit``
     - liveness fails (M1)
     - Packet 1 has a bad CRC. The link layer answers the request and two
       repeats with three markers. The first is found, and the request is
       repeated before it is checked. The fourth marker loses its flag. The
       checker leaves the error state on the first while the parser hunts.
   * - ``pipeline_any_marker``, ``pipeline_old_hit``
     - drain fails (M1)
     - A packet closed by the frame timeout is an error. A corrupted marker
       is found in the cycle in which the request repeats. It is checked
       after the next good marker has ended the error state, and starts the
       hunt again.
   * - ``replay_wide_window``
     - behind check fails (M4)
     - With ``WINDOW`` 3, packets 0 and 1 vanish and packet 2 is dropped as
       behind.
   * - ``replay_full_window``
     - acknowledgment misread (M4)
     - With ``WINDOW`` 4 and every mismatch an error, four packets are
       accepted and the link layer reads ``lnk_ack_seq`` as none.
   * - ``replay_no_ack_timeout``
     - liveness fails (M5)
     - The last packet vanishes and nothing follows it.
   * - ``pipeline_cut_quad``
     - two packets in one lane (M6)
     - The request repeats while a write is open after a marker, and the
       next quad holds a marker and a read.
   * - ``pipeline_timeout_held``
     - error without a fault (M7)
     - A read and a write header raise the hold, and the frame timeout
       expires while the parser is held.
   * - ``pipeline_hold_ahead``
     - group FIFO overflow (M8)
     - Writes and reads back to back while the splitter waits.
   * - ``pipeline_drop_oldest``
     - write command without its data (M9)
     - An accepted write's commands wait in the staging FIFO when the next
       write, with a bad CRC, is dropped.

The testbench cases run in ``test=models``, each from a core reset:

T1. Stale marker (M1, M2). Send READs with ``seq`` 0 to 3, the one with
``seq`` 1 with a bad CRC, and note the cycle R of the request for 1. Send a
flagged marker sampled in cycle R + 16 + k, for k from -5 to +1 (one case
each), followed by the replay from 1. If the request repeats, answer it with
a marker with ``lnk_marker`` low and the replay, and answer any later request
properly. In every case, ``seq`` 1 to 3 must be accepted exactly once and in
order, with ``lnk_ack_seq`` ending at 3 and one block command per READ. At
k = -5 the marker reaches the checker as the timeout expires and is taken, so
the request is not repeated. From k = -4 to -2 it is parsed before the
repeat's hunt begins and is dropped, which makes three requests in all. From
k = -1 on the repeat's hunt finds it, which makes two. A second set of cases
sends the first marker with a bad CRC and a proper marker right after the
repeated request. Up to k = -2 the replay must then be accepted with no
further request. From k = -1 on the repeat's hunt finds the bad marker and
hunts again, which drops the proper marker, so exactly one further request
must follow.

T2. Window edge (M3, M4). After ``seq`` 0 to 199 are accepted, send a good
READ with ``seq`` 72 (128 behind). It must be dropped with no request, no
block command, no counter change and ``lnk_ack_seq`` still 199. Then send a
good READ with ``seq`` 71 (127 ahead). It must raise ``lnk_retry_req`` with
``lnk_retry_seq`` 200.

T3. Vanished packet (M5). Send READs with ``seq`` 0 to 4, with the ``cmd``
bits of the last header cleared, and nothing after it. There must be no
request, and ``lnk_ack_seq`` must stay at 3. When the link layer model sends
4 again without a marker, it must be accepted once. In a second case, a READ
with ``seq`` 5 follows the vanished one and must raise a request for 4. The
testbench's link layer model sends again when ``lnk_ack_seq`` has not moved
for 128 cycles while it holds every token and has nothing new to send. It
also checks its own limit of 128 unacknowledged packets, which no port case
can cover.

T4. Cut-off packet (M6). Cause an error. Answer the request with a quad that
holds a flagged marker in slot 2 and the first flit of a 32-byte WRITE in
slot 3, sampled one to four cycles before the request repeats (one case
each). Send nothing more until the repeated request, then abandon the WRITE
and send a quad with a flagged marker in slot 0 and one-flit READs in slots
1 to 3. The cut WRITE must give no block command, and once later requests are
answered properly every packet must be accepted exactly once, in order, with
its commands. A marker sampled two to four cycles before the repeat is
dropped, and the repeat cuts the WRITE off. One sampled a cycle before is
found by the repeat's hunt, so the WRITE takes the next marker and READ as
its own flits and fails, and one more request follows.

T5. Frame timeout under hold (M7). Withhold every command and data credit.
Send a one-flit READ and then 32-byte WRITEs back to back, so that packets
straddle quads, until ``lnk_token`` stops. Hold the credits for 64 cycles and
return them. There must be no ``lnk_retry_req``, ``CRC_ERRORS`` must not
change, and every packet must be accepted once with all of its blocks. The
case is run at least three times, with none, one or two NULL flits ahead of
the READ, and is repeated up to nine times until the quads taken, counted
from the tokens, leave a packet open at the hold.

T6. Back-pressure (M8). Withhold credits at every quadrant and send one-flit
READs in every slot, then 3-flit WRITEs, as fast as tokens allow until they
stop. Return the credits in bursts. Every block command must appear exactly
once, in packet order at each quadrant. A second case sends the WRITEs first,
and a third sends 16-byte WRITEs into one quadrant, which open two staging
entries a quad where random traffic seldom opens more than one. With the
credits held the block can take about 450 packets, so tokens that still come
back after 1,000 mean that blocks were lost.

T7. Dropped write behind a waiting one (M9). Withhold credits at quadrant N.
Send 72 WRITEs to quadrant N, which take its eight credits and fill its
queue, so that the next command waits in the staging FIFO. Send a good WRITE
to a block of quadrant N, then a WRITE to another block of quadrant N with a
bad CRC. Return the credits after the request and replay the second WRITE.
The first WRITE's data must leave on ``vs_qN_data`` with its own command,
and the replayed WRITE's data with its own after it. The case is run for
each quadrant.

Running
-------

``make model`` builds both verifiers in ``build/model/`` and runs them, and
``make model-variants`` rebuilds and runs the counterexamples. Neither runs in
CI. Both need the Debian package ``rumur``. The generated C is compiled with
``cc -std=gnu11 -O2 -mcx16`` and ``-lpthread``, and rumur is run with
``--deadlock-detection off``, because the liveness property and the drain
check cover deadlock, and with ``--pack-state off``, which is faster at these
sizes. The two runs together take about two minutes with compilation, and
the variants about eight, most of it compiling.
