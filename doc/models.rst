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
       ``RETRY_TIMEOUT``, which can expire at any moment in the error state
       except while the marker that the hunt found is on its way (M2).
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
modelled, so the timer can expire at any moment and the link layer can
answer a request after any delay. This covers every order of events but not
a link layer whose answer time is fixed, which meets the timer at the same
point after every request. A livelock of that kind leaves the liveness
property true here, because other orders still reach the end. The pipeline
model checks fixed answer times.

Pipeline model
--------------

The pipeline model is the design at a reduced size, stepped one clock edge
per rule. Each edge takes the link layer's flits for the cycle and the
states of the neighbours as inputs, and moves every stage at once from the
values before the edge. The stages follow :doc:`spec`, section Pipeline and
latency: the parse at edge 1 with its lane rotation and write-data tags, the
tags on the quad bus at edge 2, capture into the quadrant's data staging
buffer at edge 3, the check at edge 4, the group store and the splitter with
its tracking allocation at edge 5, the quadrant staging FIFO at edge 6 and
the pop from it at edge 7, which frees the staging entry of its write data
(the design writes the popped command into the queue SRAMs one edge later,
which the model leaves out). The parser's framing state (the open packet, the
hunt and the lane rotation) is read at the parse. The checker's hunt command
reaches the parser at the next edge and waits there while the front hold is
high (M6). While hunting, the parser takes no quad in the retry timer's last
cycle (M2). The front hold is a register at the splitter. Every group with a
packet end enters the group store, as in the design, also when all its
packets are dropped.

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
   * - group store (head and FIFO), staging FIFO per quadrant
     - 2, 2
     - 8, 8
   * - data staging entries per quadrant
     - 5
     - 16
   * - entries one quad can open in one quadrant
     - 2
     - 3
   * - ``RETRY_TIMEOUT``, link layer's answer time
     - 8 edges with an answer time fixed from 2 to 8 edges, or any time
       with any answer time
     - 16 or more (64 after reset), any answer time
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
gives further errors without a fault. With a fixed answer time,
``RETRY_TIMEOUT`` is eight edges, so that answer times of 2 to 8 edges put
the marker at the checker before the timer's last cycle (2 to 4) or in it
(5), on its way in that cycle (6 and 7), or in the quad that the parser
leaves in the buffer in that cycle (8), the window of M2.

The inputs of each edge are the link layer's two flits or no quad, one fault
on slot 0, whether each quadrant's queue takes its staging head (the queue
SRAMs and credits), whether the head group's tracking banks are full, and
whether ``RETRY_TIMEOUT`` or ``FRAME_TIMEOUT`` expires. The link layer sends
only in cycles in which the parser takes a quad, as if the input buffer held
its quads, and may abandon a packet in progress to send a marker. A
misframed flit is read as a header of a fixed shape: the first body flit of
a write as a three-flit write that opens entries, any other flit as a
one-flit packet. The tracking banks can only hold up a group that has a
packet to split or entries to free.

The start state sets how the link layer answers requests. From the first,
it answers with a marker in any later cycle, and ``RETRY_TIMEOUT`` may
expire at any edge in the error state. From each of the other seven, it
answers after a fixed time of 2 to 8 edges, counted from the edge at which
``lnk_retry_req`` rises to the edge that parses the quad with the marker in
slot 0. A quad that the parser can't take at that edge, because of the hold,
a hunt start or the timer's last cycle, waits as it would in the input
buffer, so a backlog in the buffer shows as a longer answer time. The retry
timer then counts as in the checker, and the queues take every block, which
keeps these states few. In both forms a request that rises while another
waits for its answer is answered after it, and a third one replaces the
second.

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
     - assertions on the group store and the data staging buffers
   * - lanes
     - assertion that no lane takes two packets in one quad
   * - no error without a fault
     - assertion at each error
   * - a marker found by a hunt is checked within that hunt
     - assertion that no marker found by a hunt reaches the checker after a
       later hunt began
   * - no livelock against a fixed answer time
     - invariant: with the link layer's answers on time and no fault, the
       request is repeated at most once before the error state ends. The
       count starts again at a fault, at a new error and at a cycle in which
       a marker is due but the front hold stops the parser.
   * - recovery after every error, no deadlock
     - invariant: from every reachable state the pipeline drains within 24
       edges, with nothing left in flight and the checker in the normal
       state, when the link layer answers requests at once and finishes its
       packet, the queues take every block and the timers expire as soon as
       nothing is on its way

The drain check stands in for rumur's liveness check, which took over six
minutes on half of these states. It runs from the states reached with any
answer time, which include every state reached with a fixed one.

The model leaves out sequence numbers, which the replay model covers, so a
good read or write in the normal state is accepted. It also leaves out NULL
flits in normal traffic, mode packets and the completion FIFO, the registers,
the CRC arithmetic, the input buffer and tokens, data words beyond the one
that opens an entry, reads of more than one block or outside quadrant 0, and
faults in slot 1. With a fixed answer time, stalls in the back end are left
out, and so are answer times above ``RETRY_TIMEOUT``, at which every request
is repeated before its answer arrives.

The hold counts the groups in the three stages between parse and check as
they are, which is the bound of M8 at a group store of two. The design's
threshold takes those groups at their largest, and in that form the model
needs a store of at least five groups (threshold one). At five, a hunt that
starts while the parser is held overflows the store within 15 s, but the
run of the rule of M6 had not ended after five minutes and 3.6 million
states, without the drain check. At the design's eight, the ticket counters
of the order check overflowed their range after 2.6 million states.

Results
-------

The final runs were made with ``make model`` on eight threads, on a machine
of 15 cores that was running the layout flow's global placement on eight
more. Every invariant, assertion and liveness property holds, and every
cover is reached. On four threads the pipeline model took 337 s for the
same states, past the five minutes that a model may run; it is not cut
down, since on eight threads it ends in 171 s (178 s in a second run beside
the flow's global route, after the change of one assertion's guard for the
variant ``pipeline_hunt_start_quad``, below).

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
   * - ``replay``
     - 4,146,412
     - 13,582,098
     - 31 s
   * - ``pipeline``
     - 1,668,567
     - 9,914,437
     - 171 s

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
       behind an accepted one. A repeat is held off by a marker on its way. A
       marker waits out the timer's last cycle.
       A hunt command waits for the hold. An open packet is cut off by a
       hunt. An open packet is closed by the frame timeout.

Findings
--------

Each item changes or sharpens :doc:`spec`, in the section named.

M1. Framing and checking. The error state ends only on the good marker that
ended the current hunt. Every hunt, whether it follows an error, a corrupted
marker or a repeated request, drops everything parsed before it began,
markers included. Because the parser takes no quad in the timer's last cycle
while it hunts, and the request is not repeated while the current hunt's
marker is on its way (M2), a marker that a hunt finds is always checked
within that hunt, so the drop meets only packets and flits that no hunt found
(the pipeline model asserts this). Counted at the link port with the input
buffer empty, let E be the edge at which the repeated request is due,
``RETRY_TIMEOUT`` edges after the last request. A marker in a quad sampled on
edge E - 2 or earlier is taken by the hunt that is running, and ends the
error state when it is good. A marker in a quad sampled on edge E - 1 or
later belongs to the hunt of the repeated request. The quad sampled on edge
E - 1 waits in the input buffer through the timer's last cycle and the cycle
in which the new hunt starts, and is taken in cycle E + 1. Were a marker of
an earlier hunt taken, it could end the error state while the parser hunts
again, and with the next marker lost nothing would repeat the request. Both
models show this when the request is also repeated over a marker on its
way.

M2. Framing and checking. With no marker found, ``lnk_retry_req`` rises again
exactly ``RETRY_TIMEOUT`` edges after it last rose. The last cycle of the
retry timer is the cycle in which the checker decides whether to repeat the
request, and while hunting the parser takes no quad in it. The request is not
repeated while a marker that the current hunt found is on its way to the
checker, which is while it is in the parse register or the end stage. The
timer then stays at its last count. A good marker at the check stage ends the
error state, and no request is repeated. A bad one starts a new hunt and
raises no request of its own, unless the timer reached its last count while
the marker was on its way, in which case the request rises with that hunt,
one or two edges late. Counted at the link port as in M1, a marker sampled on
edge E - 4 is checked in the timer's last cycle, one sampled on edge E - 3 or
E - 2 holds off the repeat, and one sampled on edge E - 1 waits for the
repeat's hunt. Repeating the request over a marker on its way drops the
marker, and so does a parser that takes a quad in the timer's last cycle,
because the marker found in that cycle reaches the parse register only with
the repeat. A link layer that answers every request a fixed time later then
loses every marker, so ``lnk_retry_req`` repeats forever with the same
number. At a ``RETRY_TIMEOUT`` of 64 that happens at 60 and 61 cycles without
the hold-off, at 62 without the idle cycle and at 60 to 62 without both. Only
the pipeline model with a fixed answer time shows it.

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

M6. Framing and Stalls. A hunt starts in the first cycle, from the one in
which the checker's hunt command reaches the parser, in which ``front_hold``
is low. The command waits in the parser while ``front_hold`` is high. In the
cycle in which the hunt starts, the parser takes no quad and closes an open
packet as dropped, and that packet's group is the only group of the cycle.
From the next quad that it takes, the parser looks in every slot for the
marker. The boundary that tells the checker where the hunt begins
(``end_hunt``, ``check_hunt``) travels with the group of the cycle in which
the hunt starts. Every group, from a quad taken, a packet closed by a hunt
start or a packet closed by the frame timeout, is therefore made in a cycle
in which ``front_hold`` is low, at most one a cycle, as the hold's bound
(M8) requires. A hunt that starts while the parser is held closes its packet
into a group that the bound does not count, and the group store overflows.
A parser that also took a quad in the cycle in which the hunt starts would
give the closed packet's lane a second packet in one quad, from a marker and
a packet after it.

M7. Framing. ``FRAME_TIMEOUT`` counts only cycles in which the parser is not
held and takes no quad. Counting held cycles closes a packet when the vault
switch withholds credits for long enough, and gives an error with no fault.

M8. Stalls. The front hold is a register, so it must leave room for the quad
parsed on the edge that raises it and for the next one. The parser holds when
the group store has fewer free entries than the groups at edges 1 to 3 plus
two, or when a quadrant's data staging buffer has fewer free entries than the
entries opened by the quads at edges 1 and 2 plus twice the most that one quad
can open in one quadrant. The bound relies on every group being made in a
cycle in which the hold is low (M6). With room for one quad only, the group
store overflows. One quad can open at most three entries in one quadrant (a
block start is an even data word, so a flit opens at most one entry and the
last flit of a packet none, and two blocks of one packet share a quadrant in
one quad only across a change of ``b[15:14]``). The staging threshold is then
the open entries plus six. At a quad every cycle the group store must keep
five entries free, so it needs at least six. The RTL takes the groups at edges
1 to 3 and the entries of the quad at edge 1 at their largest, so its hold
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

Each counterexample is kept as a variant of its model that puts back the rule
or reading that failed. ``make model-variants`` builds each one and checks
that it fails with the same message. The marker rules of M1 fail only when the
request is also repeated over a marker on its way, so their variants put back
that repeat as well, and the pipeline ones run with the link layer answering
at any time. A pipeline variant that lets a marker be dropped leaves out the
assertion that no marker of an earlier hunt reaches the checker, so that it
runs on to the failure named, and so does ``pipeline_hunt_start_quad``,
whose shortest trace breaks that assertion first: the hunt starts in the
retry timer's last cycle, the parser takes a marker from the quad of the
hunt start, and the repeat that the timer raises in the same cycle drops it.
The rule of M2 skips the timer's last cycle only while the parser hunts, so
it is the hunt start's idle cycle that covers this case. Each becomes a testbench case, given here at the ports.
``RETRY_TIMEOUT`` is set to 16 and ``FRAME_TIMEOUT`` to 8 where the case needs
a timer, and the case is repeated with the marked event moved over the cycles
named, since the window is a few cycles wide.

.. list-table::
   :header-rows: 1

   * - Variant
     - Failure
     - Trace
   * - ``replay_any_marker``
     - liveness fails (M1)
     - Packet 1 has a bad CRC. The first marker is corrupted, and the request
       repeats before it is parsed. The hunt finds the corrupted marker, and
       the second marker is framed behind it as a packet. The corrupted
       marker starts a new hunt, and the second marker ends the error state
       while the parser hunts.
   * - ``replay_old_hit``
     - liveness fails (M1)
     - Packet 1 has a bad length. The link layer answers the request and two
       repeats with three markers. The first is found, and the request is
       repeated before it is checked. The fourth marker loses its flag. The
       checker leaves the error state on the first while the parser hunts.
   * - ``pipeline_any_marker``
     - drain fails (M1)
     - A write with a bad CRC is an error, and the request repeats while the
       hold keeps the hunt from starting, so the link layer owes two markers.
       The hunt finds the first, which has a bad CRC, and the second is
       framed behind it and ends the error state after the bad marker has
       started a new hunt.
   * - ``pipeline_old_hit``
     - drain fails (M1)
     - A write with a bad CRC is an error, and the hunt starts when the hold
       falls. The marker found in the next quad is on its way when the
       request repeats, and ends the error state while the parser hunts
       again. The next marker loses its flag.
   * - ``pipeline_repeat_on_way``
     - at most one repeat on a clean channel (M2)
     - A read with a bad CRC is an error. The link layer answers every
       request seven edges later, so the marker is in the parse register
       when the timer's repeat rises, and the repeat's hunt drops it. The
       same happens after every repeat.
   * - ``pipeline_take_last_cycle``
     - at most one repeat on a clean channel (M2)
     - A read with a bad CRC is an error. The link layer answers every
       request eight edges later, so the parser takes the marker in the
       timer's last cycle, and the repeat's hunt drops it. The same happens
       after every repeat.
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
   * - ``pipeline_hunt_start_quad``
     - two packets in one lane (M6)
     - A read with a bad length opens a packet behind a read with a bad CRC.
       The hunt starts when the hold falls and takes a quad with a marker
       and a read.
   * - ``pipeline_hunt_while_held``
     - group store overflow (M6, M8)
     - A write and a read are accepted and wait for tracking entries. A read
       with a bad CRC follows with a write header behind it, and the hunt
       starts while the parser is held and closes the write into a third
       group.
   * - ``pipeline_timeout_held``
     - error without a fault (M7)
     - A read and a write header raise the hold, and the frame timeout
       expires while the parser is held.
   * - ``pipeline_hold_ahead``
     - group store overflow (M8)
     - Writes and reads back to back while the splitter waits.
   * - ``pipeline_drop_oldest``
     - write command without its data (M9)
     - An accepted write's commands wait in the staging FIFO when the next
       write, with a bad CRC, is dropped.

The testbench cases run in ``test=models``, each from a core reset:

T1. Stale marker (M1, M2). Send READs with ``seq`` 0 to 3, the one with
``seq`` 1 with a bad CRC, and note the edge R at which ``lnk_retry_req``
rises for 1. Send a flagged marker in a quad sampled on edge R + 16 + k, for
k from -5 to +1 (one case each), followed by the replay from 1. If the
request repeats, answer it with a marker with ``lnk_marker`` low and the
replay, and answer any later request properly. In every case, ``seq`` 1 to 3
must be accepted exactly once and in order, with ``lnk_ack_seq`` ending at 3
and one block command per READ. At k = -5 the marker is checked before the
timer's last cycle and at k = -4 in it, so the request is not repeated. At
k = -3 and -2 it is on its way in that cycle and holds off the repeat, so
again there is one request. From k = -1 on the repeat's hunt finds it, which
makes two. A second set of cases sends the first marker with a bad CRC and a
proper marker right after the repeated request. Up to k = -2 the request
repeats once, on edge R + 16, or at k = -3 and -2 one and two edges later
with the bad marker's hunt, and the replay must then be accepted with no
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

T4. Cut-off packet (M6, M8). Send a READ with a bad CRC in slot 2 and the first
flit of a 32-byte WRITE in slot 3, and nothing more until the request. Then
abandon the WRITE and send a quad with a flagged marker in slot 0 and
one-flit READs in slots 1 to 3. The cut WRITE must give no block command, the
marker must end the error state with no further request, and the READs must
be accepted once and in order with their commands. A second case withholds
the credits of one quadrant and sends quads of four one-flit 32-byte READs
to it until the hold rises, then a quad of such READs whose slot-0 READ has a
bad CRC, two more such quads, a quad with good RETRY flits without
``lnk_marker`` in slots 0 to 2 and the header of a 128-byte WRITE to another
quadrant in slot 3, and the WRITE's other eight flits. The credits return 300
cycles later. The hunt command arrives with the WRITE open while the hold is
high, and the hunt starts when the hold falls.
The group FIFO's push assertion must not fire, and every READ accepted
before the error must give its block command once and in order. The case is
repeated with 14 to 37 quads before the bad one.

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

T8. Fixed answer time (M2). Set ``RETRY_TIMEOUT`` to 64 and stream one-flit
READs with the input buffer empty and no back-pressure. Give one READ a bad
CRC and answer every request a fixed D cycles later by abandoning the packet
in progress and sending a quad with the flagged marker in slot 0 followed by
the replay from ``lnk_retry_seq``, for D from 56 to 66 (one case each).
Every READ must be accepted exactly once and in order, and ``SEQ_ERRORS``
must stay 0. Up to D = 61 there must be one request, and from D = 62 on two.
A second set sets ``RETRY_TIMEOUT`` to 16, leaves a backlog of five or six
quads in the input buffer by withholding credits until it fills, and answers
after 7, 8 or 9 cycles, which with that backlog meets the window of M2. Every
READ must again be accepted exactly once and in order, after one request
when the parser takes the marker's quad in cycle E - 2 or earlier, E being
the edge at which the repeat is due, and after two otherwise. T8 is not in
``test=models``.

Running
-------

``make model`` builds both verifiers in ``build/model/`` and runs them, and
``make model-variants`` rebuilds and runs the counterexamples. Neither runs in
CI. Both need the Debian package ``rumur``. The generated C is compiled with
``cc -std=gnu11 -O2 -mcx16`` and ``-lpthread``, and rumur is run with
``--threads 8``, with ``--deadlock-detection off``, because the liveness
property and the drain check cover deadlock, and with ``--pack-state off``,
which is faster at these sizes. The two runs together took 251 s with
compilation. The variants run on one thread: on several, the first property
found to fail depends on the threads' timing, and on eight threads
``pipeline_hunt_while_held`` once broke the repeat invariant before its
group store overflowed. On one thread the search is breadth-first, and each
variant fails with the message named in its row (1,442 s for all fourteen,
beside the flow).
