Scilla-RQD specification
========================

Scilla-RQD is the request packet decoder and address mapper for one link of a
memory-cube logic die. The die has four such links. The block takes four
128-bit flits per cycle from the link layer, frames and checks request
packets, splits each request into 32-byte block accesses, hashes every block
to a vault and bank, records the request in a tracking table and queues the
blocks for the vault switch in four quadrant queues.

The block is implemented flat in ASAP7 at 1.0 GHz, with 24 SRAM macros. The
top module and sign-off level is ``scilla_rqd``. Port-level behaviour is
given in :doc:`interface`; this document gives the function, the pipeline,
the clocks and resets, the memories and the floorplan.

Packets
-------

A flit is 128 bits. The link layer delivers a flit-quad of four flits per
cycle; slot ``s`` of ``lnk_flit`` holds bits ``128s+127:128s``. A packet
occupies one to nine consecutive flits of the stream, and the stream runs
from slot 0 to slot 3 of a quad and on into slot 0 of the next quad. A packet
can start in any slot and spans at most three quads.

The packet is read as a sequence of 64-bit half-flits. Half ``h`` of a packet
is bits ``64(h mod 2)+63:64(h mod 2)`` of its flit ``h/2``. Half 0 is the
header and the last half is the tail. The halves in between are write data.

.. list-table:: Header (half 0)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - ``cmd``
     - command code
   * - 10:7
     - ``lng``
     - packet length in flits, 1 to 9
   * - 21:11
     - ``tag``
     - requester's tag, returned in the tracking entry
   * - 55:22
     - ``addr``
     - byte address, 34 bits. READ and WRITE ignore bits 3:0, and mode
       packets ignore bits 1:0
   * - 63:56
     - reserved
     - covered by the CRC, otherwise ignored

.. list-table:: Tail (last half)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``seq``
     - sequence number
   * - 31:8
     - reserved
     - covered by the CRC, otherwise ignored
   * - 63:32
     - ``crc``
     - CRC-32 of the packet

.. list-table:: Commands
   :header-rows: 1

   * - ``cmd``
     - Name
     - ``lng``
     - Function
   * - 0x00
     - NULL
     - none
     - idle flit, skipped between packets
   * - 0x03
     - RETRY
     - 1
     - retry marker, sent by the link layer after ``lnk_retry_req``
   * - 0x08 to 0x0F
     - WRITE
     - size/16 + 1
     - write of ``size`` = 16 (``cmd`` - 7) bytes
   * - 0x10
     - MODE_WRITE
     - 2
     - register write; data word 0 bits 31:0 hold the value
   * - 0x28
     - MODE_READ
     - 1
     - register read
   * - 0x30 to 0x37
     - READ
     - 1
     - read of ``size`` = 16 (``cmd`` - 0x2F) bytes

The low three bits of a READ or WRITE code are the size code, ``size`` = 16
(code + 1) bytes. A mode packet takes its 16-bit register address from
``addr[15:0]`` and, as the register port does, ignores bits 1:0.

Write data word ``j`` (half ``j+1``) holds the bytes from ``A + 8j`` to
``A + 8j + 7``, byte ``k`` of the word in bits ``8k+7:8k``, where ``A`` is
``addr`` with bits 3:0 cleared. A WRITE therefore carries ``size/8`` data
words, and the flit count is ``size/16 + 1``.

NULL flits
~~~~~~~~~~

A flit whose ``cmd`` field is 0x00 at a packet boundary is a NULL flit. The
parser skips it: it has no length, sequence number or CRC, and it takes no
lane or tracking entry. The link layer pads a quad with NULL flits whenever it
has fewer than four flits to send, so a short packet never waits for later
traffic. Inside a packet a flit is data, whatever its bits.

CRC
~~~

The CRC is CRC-32 with the polynomial 0x741B8CD7 (x\ :sup:`32` implied), an
initial value of zero, no reflection and no final inversion. It is computed
over every bit of the packet, with the tail's ``crc`` field taken as zero.
The bits enter in stream order: bit 0 of flit 0 first, up to bit 127 of
flit 0, then bit 0 of flit 1 and so on. The first bit entered is the highest
power of the message polynomial ``M(x)``, and the CRC is the remainder of
``M(x) x^32`` divided by the polynomial.

A one-flit READ with ``cmd`` 0x30, ``lng`` 1, ``tag`` 5, ``addr``
0x123456780 and ``seq`` 0 has a header of 0x0048D159E00028B0 and a CRC of
0x7FE08F2C.

Sequence numbers
~~~~~~~~~~~~~~~~

Every packet except NULL and RETRY carries an 8-bit sequence number, one
higher (modulo 256) than the packet before it. The first packet after reset
carries 0. The block reports the number of the last packet that it accepted
on ``lnk_ack_seq``. The link layer keeps every packet in its retry buffer
until it is acknowledged there, never sends again a packet that
``lnk_ack_seq`` has covered, and never has more than 128 packets sent and
not acknowledged. A comparison of two sequence numbers is therefore never
ambiguous, even when the block drops traffic for a long time. The limit of
128 is exact for the rule on packets behind the expected number below: with
129, packets that vanish can make a later packet look behind, and it would be
dropped with no request (replay model, finding M4 in :doc:`models`).

A header whose ``cmd`` bits are corrupted to 0x00 reads as a NULL flit, so
its packet vanishes with no CRC error. When ``lnk_ack_seq`` has not moved
for a while and the link layer has nothing new to send, the link layer
therefore sends again from its oldest unacknowledged packet, without a
marker. The block accepts the expected packet and drops the rest as behind
(finding M5).

Framing and checking
--------------------

Framing
~~~~~~~

The parser keeps the framing state across quads: the number of flits still
owed by a packet that started in an earlier quad. At each packet boundary it
reads the header of the flit in that slot:

* ``cmd`` = 0x00: a NULL flit, skipped, and the next slot is a boundary.
* ``lng`` from 1 to 9: a packet of ``lng`` flits starts here.
* ``lng`` of 0 or above 9: the length can't be framed. The flit is taken as a
  one-flit packet that fails the check.

Packet ``n`` after reset is sent to decode lane ``n mod 4``. Every packet,
RETRY included, counts in this rotation. NULL flits don't.

If the parser holds part of a packet and takes no quad for
``FRAME_TIMEOUT`` cycles (32 after reset) in which it is not held, the
partial packet is closed and fails the check. Cycles in which the back end
holds the parser don't count, or a vault switch that withholds credits would
cause an error with no fault (finding M7). A link layer that stops in mid-packet therefore gets a retry
request instead of a hang. The link layer must not leave a packet unfinished
for that long while it holds a token.

Checking
~~~~~~~~

The checker sees the packets of each quad in stream order. It is in one of
two states.

In the normal state a packet passes when its CRC is right and its ``seq``
equals the expected number. A passing packet is accepted, and the expected
number and ``lnk_ack_seq`` advance. A RETRY packet with a good CRC is
ignored, and a RETRY with a bad CRC is an error. Any other packet that fails
(bad CRC, bad length, closed by the frame timeout, or a ``seq`` ahead of the
expected number)
is an error, except a packet with a good CRC whose ``seq`` is behind the
expected number (by 1 to 128, modulo 256). That packet is a copy from a
replay that the block no longer needs, and it is dropped without an error.
An error has these effects:

* the packet and every later packet are dropped,
* ``lnk_retry_req`` pulses for one cycle with ``lnk_retry_seq`` set to the
  expected number,
* the parser starts to hunt for the retry marker,
* the checker enters the error state.

In the error state every packet is dropped. The parser ignores lengths and
looks in every slot for a flit that the link layer flags on ``lnk_marker``
and whose ``cmd`` is RETRY and ``lng`` is 1. Flit contents alone never end
the hunt, so write data that happens to hold a marker can't. Framing resumes
in the slot after the flagged flit. When the marker reaches the checker with
a good CRC, the checker returns to the normal state with the expected number
unchanged, and the link layer's replay follows. If the marker's CRC is bad,
the parser hunts again.

The error state ends only on the good marker that ended the current hunt.
Every hunt, whether it follows an error, a bad marker or a repeated request,
drops everything parsed before it began, markers included (finding M1).
A hunt is due in the cycle in which ``lnk_retry_req`` rises, or after a bad
marker in the cycle in which a request would rise for it, and starts in the
first cycle from then on in which ``front_hold`` is low.
In that cycle the parser takes no quad and closes an open packet as dropped,
and it looks for the marker in every slot of the next quad that it takes
(finding M6). The link layer may abandon a packet in progress to send its
marker, since the parser handles it like any other cut-off packet.

If no good marker arrives within ``RETRY_TIMEOUT`` cycles (64 after reset)
of the last request, the request is repeated with the same number and the
parser hunts again. With no marker found, ``lnk_retry_req`` rises again
exactly ``RETRY_TIMEOUT`` edges after it last rose. While a marker that the
current hunt has found is on its way from the parser to the checker, the
timer does not run out. In the cycle in which that marker is checked, a good
one ends the error state and no request is repeated, and a bad one starts a
new hunt and raises no request of its own, unless the timer ran out while it
was on its way, in which case the request rises with the new hunt, up to two
edges late. While hunting, the parser takes no quad in the timer's last
cycle, so a marker that the hunt finds is on its way when the timer runs
out. A good marker found before the timeout therefore ends the error state,
whatever the link layer's answer time (finding M2). Counted at the link port
while the input buffer is empty, the request is repeated at an edge only
when the current hunt found no marker in the quads sampled up to two edges
before it, and a marker sampled on the edge before it or later belongs to
the hunt of the repeated request. A lost or corrupted marker therefore can't
stall the link. After the marker, any failure is a new error with a new
request.

A packet with a good CRC and the expected number whose command is not one of
the table above, or whose ``lng`` does not match its command, is accepted and
counted in ``CMD_ERRORS``, but has no other effect. It takes no tracking
entry and makes no block. A flit with ``cmd`` 0x03 and ``lng`` other than 1
is not a RETRY packet. It is framed by its ``lng`` and checked like any
packet, and one that passes counts in ``CMD_ERRORS``.

The error is detected three cycles after the packet is parsed, so packets
parsed in that window are dropped by the checker, and their write data is
discarded in the quadrants. Counted at the link port while the input
buffer is empty, a quad sampled on one of the three clock edges after the
quad with the error is dropped with it, whatever it holds, and the hunt
starts with the quad sampled on the edge at which ``lnk_retry_req`` rises.
A bad marker starts its new hunt after the same four edges.

Splitting and mapping
---------------------

Splitting
~~~~~~~~~

A READ or WRITE of ``size`` bytes at ``A`` covers the bytes from ``A`` to
``A + size - 1``. It touches the 32-byte blocks from ``A[33:5]`` to
``(A + size - 1)[33:5]``, one to five of them, since a 128-byte request that
is not 32-byte aligned touches five. Block ``k`` of the request has the block
address ``b = A[33:5] + k``. Its half mask has bit 0 set when bytes 0 to 15
of the block belong to the request, and bit 1 when bytes 16 to 31 do.

Write data word ``j`` goes to block ``(A + 8j)[33:5]`` at word position
``(A + 8j)[4:3]``, that is bits ``64p+63:64p`` of the 256-bit block.

Address hash
~~~~~~~~~~~~

The block address ``b[28:0]`` is divided into fields, and the vault and bank
are each the XOR of a low field with higher bits:

.. list-table::
   :header-rows: 1

   * - Result
     - Function
   * - quadrant (2 bits)
     - ``b[1:0] ^ b[15:14]``
   * - vault within the quadrant (2 bits)
     - ``b[3:2] ^ b[17:16]``
   * - bank (3 bits)
     - ``b[6:4] ^ b[16:14]``

Bits 13:7 of ``b`` select the column and bits 28:14 the row. Consecutive
accesses to different rows of one bank conflict, as Jacob and Wang show in
*DRAM: Architectures, Interfaces, and Systems, A Tutorial*, section "Address
Mapping", so the bank takes the low row bits into its XOR. Consecutive
blocks in an aligned group of four go to four different quadrants, so a
request puts at most two blocks into one quadrant. Rows that differ in their
lowest bits land in different banks. The full vault number is
``{quadrant, vault}``.

Ordering
~~~~~~~~

Accepted packets leave the checker in groups, one group for each quad in
which packets end. The splitter takes a group's blocks in packet order and
hands them to the quadrant staging FIFOs, at most four to one quadrant in a
cycle. A group that has more blocks for some quadrant takes further cycles,
and the next group waits. Block accesses to one quadrant therefore leave its
port in packet order, and in block order within a packet. Accesses at
different quadrants are not ordered against each other.

Tracking table
--------------

Every accepted READ, WRITE, MODE_READ and MODE_WRITE takes one tracking
entry. Lane ``l`` allocates from bank ``l``. A bank has 128 entries and a
free list. The tracking index is ``{bank[1:0], entry[6:0]}``. If the bank of
the packet's lane has no free entry, the group waits until the response
assembler releases one.

.. list-table:: Tracking entry
   :header-rows: 1

   * - Bits
     - READ, WRITE
     - MODE_READ
     - MODE_WRITE
   * - 10:0
     - ``tag``
     - ``tag``
     - ``tag``
   * - 13:11
     - size code
     - 0
     - 0
   * - 15:14
     - 0 (READ) or 1 (WRITE)
     - 2
     - 3
   * - 18:16
     - block count, 1 to 5
     - 0
     - 0
   * - 19
     - 0
     - 0
     - 0
   * - 51:20
     - ``{2'b00, A[33:4]}``
     - register read data
     - ``{16'h0000, addr[15:0]}``, the address as sent, bits 1:0
       included
   * - 63:52
     - 0
     - 0
     - 0

Mode packets complete inside the block. A MODE_WRITE writes the register, a
MODE_READ reads it into the entry, and the entry's index is then given on
``trk_cpl_index`` with ``trk_cpl_valid``. The response assembler reads and
releases it like any other entry.

Quadrant queues and credits
---------------------------

Each quadrant has a queue of 64 block commands with their write data. The
command SRAM and the four data SRAMs share one write pointer, and a read
block leaves its data slot unused. Write data is captured from the quad bus
into the quadrant's staging buffer before the check, and is written into the
data SRAMs together with its command once the packet has been accepted and
split.

A quadrant issues at most one block access per cycle. A read needs one
command credit, and a write needs one command credit and one data credit; a
write's command and data leave in the same cycle. The counters start at the
vault switch's buffer depth, eight commands and eight data blocks per
quadrant, and the vault switch returns credits one at a time on
``vs_qN_cmd_credit`` and ``vs_qN_data_credit``. No credit is returned at
reset.

Registers
---------

The register file is shared by mode packets and the register port. Registers
are 32 bits wide at word addresses. Address bits 1:0 are ignored, addresses
from 0x0028 up read as zero, and writes to them or to read-only registers
have no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x0000
     - ``ID``
     - RO
     - 0x52514400
     - block identity and revision
   * - 0x0004
     - ``SCRATCH``
     - RW
     - 0
     - no function
   * - 0x0008
     - ``RETRY_TIMEOUT``
     - RW
     - 64
     - bits 15:0, cycles before a retry request is repeated; values below 16
       act as 16, and bits 31:16 read as 0. A new value applies from the next
       request, and an interval already running ends with the old value
   * - 0x000C
     - ``FRAME_TIMEOUT``
     - RW
     - 32
     - bits 15:0, idle cycles before a partial packet is closed; values below
       8 act as 8, and bits 31:16 read as 0. A new value applies from the next
       quad taken, and an interval already running ends with the old value
   * - 0x0010
     - ``CRC_ERRORS``
     - RW
     - 0
     - errors other than sequence errors, in the normal state
   * - 0x0014
     - ``SEQ_ERRORS``
     - RW
     - 0
     - sequence errors, in the normal state
   * - 0x0018
     - ``CMD_ERRORS``
     - RW
     - 0
     - accepted packets with an invalid command or length, counted when the
       splitter takes the packet's group, so under back pressure the count
       can lag ``lnk_ack_seq`` by many cycles
   * - 0x001C
     - ``RETRY_REQUESTS``
     - RW
     - 0
     - cycles in which ``lnk_retry_req`` is high
   * - 0x0020
     - ``ACCEPTED``
     - RW
     - 0
     - accepted packets
   * - 0x0024
     - ``STATUS``
     - RO
     - 0x00000000
     - bit 0 error state, bits 15:8 expected sequence number

The counters wrap at 2\ :sup:`32`. A write to a counter sets it, and an
increment in the same cycle is lost. When a mode packet and the register port
write one register in the same cycle, the mode packet's value is kept. A read
returns the value from before the writes of its cycle.

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake in the ``reg_clk`` domain. The
requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata``, and holds them until it sees ``reg_ack``. The block performs
the access in the ``clk`` domain and raises ``reg_ack``, with ``reg_rdata``
valid for a read, and holds both until ``reg_req`` falls. It then lowers
``reg_ack``, and the requester may start the next access once ``reg_ack`` is
low. An access takes at most eight ``reg_clk`` cycles from ``reg_req`` to
``reg_ack``, counted from the release of ``rst_n`` for an access that waits
for a core reset.

Tokens
------

A token stands for one flit-quad entry of the input buffer, which has eight.
The link layer sends one quad, with ``lnk_valid`` high, for each token that
it holds. The block returns tokens on ``lnk_token``, one per cycle at most.
After its reset it owes eight. It starts to return them eight cycles after
its own reset ends, so that none reaches a link layer still in reset. From
then on each quad that leaves the input buffer adds one owed token. The
token loop (token register, link layer, input register, parser) is about
five cycles, which the eight entries cover. A quad sent without a token is a
protocol error and is not stored.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - core
     - ``clk``
     - 1.000 ns
     - 10.0 ns
   * - register port
     - ``reg_clk``
     - 10.0 ns, asynchronous to ``clk``
     - 10.0 ns

The mode ``func`` has ``scan_en`` and ``test_mode`` low. The mode ``shift``
has both high. Every register is scanned except the first two stages of each
synchronizer, and chains never mix clocks: sixteen chains on ``clk`` and one
on ``reg_clk``. ASAP7's scan flop has no asynchronous reset, so control and
valid registers use synchronous reset and datapath registers have none. Each
domain has a reset synchronizer built from the kit's asynchronous flop, which
``test_mode`` bypasses to the port. Clock gates are the kit's ICG, with the
test enable on ``scan_en``.

Resets
~~~~~~

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk``
domain. Both are asserted asynchronously and released through their
synchronizers, two cycles of their own clocks. The minimum length of each is
four cycles of its own clock.

While the ``clk`` domain is in reset, no flit is stored, no token is
returned, no block is issued, no credit is counted, ``trk_rd_ready``,
``lnk_retry_req``, ``trk_rd_data_valid`` and ``trk_cpl_valid`` are low, and
no register access starts. The credit counters return to eight, the
expected sequence number to 0, ``lnk_ack_seq`` to 0xFF, the tracking free
lists to full and the registers to their reset values.

The core-side half of the register handshake (its state, ``reg_ack`` and the
read data) is reset by ``reg_rst_n``, synchronized into ``clk``, and not by
``rst_n``. The assertion of either reset reaches the register access strobe,
the core-side half of the handshake and the registers only through two-stage
copies synchronous to ``clk``, so these change only at ``clk`` edges, a
register is written whole or not at all, and read data is one access's. The
registers and the strobe therefore enter a core reset together, two ``clk``
edges after ``rst_n`` falls, and an access performed before that edge counts
as performed before the reset. The access fields are captured while no
request is registered, so they are stable from the ``reg_clk`` edge that
registers a request until the one after it falls, and an access whose
request was registered before ``reg_rst_n`` fell can still be performed,
whole, up to three ``clk`` edges after the fall. An access that the core
performed before a core reset therefore completes with its data, and one
that it had not yet performed waits until the core leaves reset and then
reads or writes the reset values. A reset of ``reg_clk`` alone ends any
handshake in progress and leaves the registers and the core's traffic alone.

The link layer and the vault switch share the core domain and are reset with
``rst_n``. Each synchronizes it itself, and the three may leave reset up to
four cycles apart, in any order. Tokens start eight cycles after the block's
own release, so the link layer is then out of reset. Credits are not
returned at reset, so none can be lost to a vault switch still in reset.

Pipeline and latency
--------------------

Latency is counted in clock edges, from the edge at which the block samples
the quad that holds the tail flit (edge 0) to the edge at which the vault
switch samples the first block command. When the input buffer is empty the
parser reads the input register directly, so the buffer adds no edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - input register samples the tail quad
   * - 1
     - packet boundaries and lane assignment, CRC terms of each half-flit
   * - 2
     - CRC terms combined per lane, write data tagged for the quadrants
   * - 3
     - CRC remainder complete, write data captured in the quadrants
   * - 4
     - CRC and sequence compared, packet accepted or dropped
   * - 5
     - block commands split and hashed, tracking entry allocated
   * - 6
     - block command in its quadrant's staging FIFO
   * - 7
     - block command popped into the queue's push registers by the SRAMs
   * - 8
     - command and data written into the queue SRAMs
   * - 9
     - queue SRAMs read
   * - 10
     - port registers drive ``vs_qN_cmd`` and ``vs_qN_data``
   * - 11
     - vault switch samples the command

The requirement is at most 11 edges, and the design uses all 11. Edge 7
carries the popped command from the staging FIFO by the splitter to the
queue SRAMs at the core's lower edge, so that no path crosses that distance
twice in one cycle (see "Command staging flow control"). A tracking read is counted the same way: the request is
sampled at edge 0, the SRAM reads at edge 1, the port register loads at
edge 2, and the response assembler samples at edge 3, against a requirement
of 3.

Throughput
~~~~~~~~~~

The block decodes one packet per lane per cycle and issues one block access
per quadrant per cycle. For a random mix of 32-byte aligned reads and writes
in equal shares (on average two flits a packet), it accepts a quad every
cycle. Four decode lanes are needed: in that mix about 6% of quads hold four
tails.

Stalls
~~~~~~

The stages from the parser to the checker never stall. The only hold point
is the parser, which takes no quad in a cycle in which ``front_hold`` is
high, and the input buffer and the tokens absorb the wait. It also takes no
quad in the cycle in which a hunt starts, nor, while hunting, in the last
cycle of the retry timer. Every group is made in a cycle in
which ``front_hold`` is low, at most one a cycle: a quad taken, or a packet
closed by a hunt start or by the frame timeout. Cycle ``n`` is
the clock period that begins at edge ``n``. The group of a quad taken in
cycle ``n`` reaches the splitter in cycle ``n + 4``, and its write data is
on the quad bus in cycle ``n + 2`` and in the staging buffers from cycle
``n + 3``.

The splitter takes the packets of a group in packet order. A quadrant's
limit in a cycle is the room that the splitter counts in its command staging
FIFO, at most four items. A group is handled as follows:

* A group that arrives while no group waits is taken whole in that cycle
  when it holds at most one mode packet, every packet that needs a tracking
  entry finds one in its lane's bank, and in every quadrant the limit is at
  least the group's items in that quadrant, which are its blocks there and
  its releases there. Otherwise it waits in
  the head register.
* A waiting group takes all its remaining packets in one cycle when their
  items fit every quadrant's limit, their banks have free entries, and at
  most one of them is a mode packet. Otherwise it takes its oldest remaining
  packet alone, if that packet fits.
* Groups that arrive while one waits queue in the group FIFO of seven
  entries. The head register loads the oldest of them, or else the group
  arriving in the same cycle, at the edge after the cycle in which the
  waiting group's last packets are taken.

A group with more than one mode packet therefore takes several cycles, and
one of four mode packets occupies the head register for four.

The hold is a register that the splitter loads at every edge, low after
reset. It is high in cycle ``n + 1`` exactly when either count below reaches
its threshold in cycle ``n``:

.. list-table::
   :header-rows: 1

   * - Store
     - Count in cycle ``n``
     - Threshold
     - Size
     - Still to come, at most
   * - group store (head register and group FIFO)
     - groups waiting, including one whose last packets are taken in
       cycle ``n``, and the group that arrives in cycle ``n``
     - 4
     - 8
     - 4 groups, of cycles ``n - 3`` to ``n``
   * - write-data staging buffer of quadrant ``q``
     - entries captured and not yet drained or released, and the entries
       that the quad on the bus opens in ``q``
     - 8
     - 16
     - 6 entries, three from each of the quads taken in cycles ``n - 1``
       and ``n``

An entry stops counting in the cycle after the item that drains or releases
it leaves the command staging FIFO. The hold falls in the cycle after the
first cycle in which neither count reaches its threshold. From counts
below the thresholds, what is still to come fills the group store to at
most its eight groups and a staging buffer to at most its 16 entries. The
rule is the
bound of finding M8 in :doc:`models` with the groups of the quads at edges 1
to 3 and the entries of the quad at edge 1 taken at their largest, so the
hold rises no later than that bound requires, and earlier when fewer groups
or entries are on their way.

The block returns a token in every cycle in which it owes one, and a quad
taken in cycle ``n`` is owed from cycle ``n + 1``. When the block owes at
most one token in cycle ``n``, the token of a quad taken in that cycle is
therefore on ``lnk_token`` in cycle ``n + 2``, and this stays so from the
first such cycle on. No quad is taken while the hold is high, so the link
layer sees its tokens stop two cycles after the hold rises and start again
two cycles after it falls, provided that the input buffer holds a quad.
Meanwhile the link layer can send one quad for each token that it still
holds, and the buffer keeps them.

Microarchitecture
-----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Link receiver
     - ``rqd_link_rx``
     - input register, input buffer of eight quads with a bypass when empty,
       token return
   * - Parser
     - ``rqd_parser``
     - packet boundaries, lane rotation, hunt, frame timeout, write-data tags
   * - CRC
     - ``rqd_crc_slot``, ``rqd_crc_lane``
     - CRC terms for each half-flit, combined per lane over up to three quads
   * - Checker
     - ``rqd_checker``
     - CRC and sequence compare, drop, retry request and its repeat
   * - Splitter and mapper
     - ``rqd_splitter``, ``rqd_mapper``
     - group FIFO, split into blocks, address hash, mode packets
   * - Tracking table
     - ``rqd_track``
     - four banks of 128 entries, free lists, read and release port,
       completions
   * - Quadrant queue
     - ``rqd_quad_queue`` (four)
     - write-data staging, command staging, command and data SRAM queues,
       credits, port registers
   * - Register file
     - ``rqd_regfile``, ``rqd_reg_port``
     - registers and counters, register port handshake across clocks

SRAMs, clock gates and synchronizers sit behind the wrappers
``rqd_sram_64x64``, ``rqd_sram_128x64``, ``rqd_clock_gate``, ``rqd_sync``
and ``rqd_reset_sync``.

CRC datapath
~~~~~~~~~~~~

The CRC is linear with a zero start, so a packet's CRC is the XOR of the
contributions of its halves. Each slot computes, for both of its halves, the
half's contribution as if the quad's last half ended the packet:
``S_p = h_p(x) x^(32 + 64(7 - p)) mod P`` for half ``p`` of the quad. The
upper half of each slot also gives the contribution of its top 32 bits
alone, so that a lane can take the ``crc`` field as zero when that half is
its tail. A lane adds the terms of its packet's halves in each quad, carries
the sum across quads by a fixed multiply by ``x^512``, and at the tail in
slot ``s`` multiplies by ``x^(-128(3 - s))`` to move the end to the true
tail. Four lanes are enough, since a lane receives its next packet at least
one quad after its last one ended.

Write-data path
~~~~~~~~~~~~~~~

The lanes carry headers, CRC terms and results, never write data. The quad
leaving the input buffer is registered once more and driven along the strip
as a 512-bit bus, with the position of each 64-bit word in its block. Each
quadrant also gets two tags for every word: whether the word is write data
of one of its blocks, and how many staging entries the quad opens in the
quadrant up to and including that word. A word opens an entry when it is the
first word of its block in its packet. The parser forms both tags before the
bus register. A quadrant then finds a word's entry by adding the count to
its last entry, which keeps the enables of its word clock gates to a few
gates after the flops. Each quadrant captures the words of its own write
blocks into a 16-entry staging buffer, in packet and block order. Every
packet that captured data reaches the splitter as accepted or dropped, with
the number of staging entries that it took in each quadrant. The splitter
frees the entries of a dropped packet, and sends the entries of an accepted
packet to the SRAMs with their commands. A packet cut off by the hunt or the
frame timeout reaches the splitter as dropped too, so no entry is lost. A
dropped packet's entries are freed in place, in order with the drains of
older entries, and are reused only once every older entry has left. Freeing
them by moving a read pointer would give away the entry of an accepted write
whose command still waits in the staging FIFO (finding M9).

Command staging flow control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each quadrant queue has a command staging FIFO of eight items between the
splitter's block registers and the command and data SRAMs. An item is a
block command or a release of staging entries. The item store lies by the
splitter, and the SRAMs with the queue's slot count lie at the core's lower
edge, up to 300 um away, so no decision may cross that distance twice in
one cycle.

- The splitter keeps its own count of each FIFO, ``queue_used``. It adds the
  items that it sends in ``block_total`` and subtracts ``queue_freed``, a
  register in the queue that is set in the cycle after an item leaves the
  FIFO. The count therefore equals the queue's own item count plus the item
  that left in the previous cycle: it never reads less than the FIFO holds.
- The splitter sends at most
  ``max(0, 8 - (queue_used - queue_freed) - block_total + pops)`` items to
  a quadrant, and at most four in a cycle, where ``block_total`` is the
  number of items in the quadrant's block registers. ``queue_used -
  queue_freed`` is the FIFO's own item count, and every term is a register
  beside the splitter. Items sent now reach the FIFO two edges later, so
  ``pops`` counts the pops of this cycle and the next when they are
  certain: when ``queue_open`` is set, this cycle's pop counts if the FIFO
  holds an item, and the next cycle's if it holds two or more or the block
  registers hold any. ``queue_open`` is a register in the queue, loaded at
  every edge with whether the slot count is 60 or less. With the slot
  count at 60 or less in cycle ``n - 1``, the slot count plus the pending
  push is at most 62 in cycle ``n`` and 63 in cycle ``n + 1``, below the 64
  at which a pop waits, so both counted pops happen. A threshold of 61, or
  one register more on the path, would not leave room for them.
  The sum inside the bracket can be -1, only when ``queue_open`` falls
  while nine items are counted, and the room is then zero for a cycle.
- The FIFO pops its head when it holds an item and the head is a release or
  the block queue has room. A popped block command is loaded into the push
  registers beside the SRAMs (``push`` and ``push_item``) and written into
  the command SRAM, and with its write data into the data SRAMs, in the next
  cycle. The staging count frees the entry at the pop, while the staging
  read pointer, which selects the write data, moves one cycle later, after
  the push has read the words. The words stay in place for several cycles
  after the entry is freed, since the parser's hold and the pipeline up to
  the staging buffer lie between.
- The room, ``slot_room``, is decoded from the block queue's registers: the
  slot count plus the pending push must be below 64. The pop thus reads
  registers only. Its path to the push registers crosses once, and the path
  from the slot count to the pop crosses once.
- The FIFO, the splitter's count ``queue_used``, the queue's item count,
  ``push``, ``queue_freed`` and ``queue_open`` are reset by the core reset
  in the same cycle, so no item, push or flag outlives a reset.

Without contention for a quadrant the push registers add one edge of
latency, which the 11-edge requirement allows (see "Pipeline and latency").
The slot room counts the pending push, so a pop may wait one cycle when the
block queue holds 63 commands and issues one in the cycle of the push.
Assertions in the RTL hold ``queue_used`` at nine or less (eight items and
the previous cycle's pop), the item count at eight or less, and the slot
count plus the pending push at 64 or less.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Front end (link receiver to checker) and back end (splitter onwards) meet at
three interfaces, all registered at the sender.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Function
   * - ``grp_valid``
     - checker
     - a group of one to four packets, edge 4
   * - ``grp_first_lane[1:0]``
     - checker
     - lane of the oldest packet in the group
   * - ``pkt_valid[3:0]``
     - checker
     - lane ``l`` holds a packet of this group
   * - ``pkt_accept[3:0]``
     - checker
     - the packet passed the check
   * - ``pkt_header[255:0]``
     - checker
     - header of lane ``l`` in bits ``64l+63:64l``
   * - ``pkt_wdata[127:0]``
     - checker
     - bits 31:0 of data word 0 of lane ``l`` in bits ``32l+31:32l``
   * - ``pkt_alloc[31:0]``
     - checker
     - staging entries taken in quadrant ``q`` by lane ``l``, 2 bits at
       ``8l+2q+1:8l+2q``
   * - ``bus_word[511:0]``
     - parser
     - write data, word ``w`` (half ``w`` of the quad) at ``64w+63:64w``,
       edge 2
   * - ``bus_position[15:0]``
     - parser
     - position of word ``w`` in its block at ``2w+1:2w``
   * - ``bus_hit[31:0]``
     - parser
     - word ``w`` is write data of a valid WRITE whose block is in quadrant
       ``q``, at bit ``8q+w``
   * - ``bus_opened[63:0]``
     - parser
     - staging entries opened in quadrant ``q`` by words 0 to ``w``, 2 bits
       at ``16q+2w+1:16q+2w``
   * - ``front_hold``
     - splitter
     - the parser takes no quad in the next cycle
   * - ``marker_coming``
     - parser
     - a marker that the hunt found is in the parser's output register or
       the end stage
   * - ``timer_last``
     - checker
     - the retry timer is at its last count, so a hunting parser takes no
       quad
   * - ``queue_freed``
     - quadrant queue
     - one item left the command staging FIFO in the previous cycle
   * - ``queue_open``
     - quadrant queue
     - the block queue held 60 commands or fewer in the previous cycle

Size
~~~~

Synthesis gives the block 113,710 standard cells, among them 33,354 flops
and 343 clock gates, and 24 macros. This is 2.4 times the requirements'
estimate of about 48,000 cells, and the breakdown below takes its place.
It was made by ``make unit-cells`` on the RTL of commit 4c52009, whose flat
netlist is identical to the flow's synthesis of that commit. The cell counts
include flops and clock gates, and the area is the Liberty area of the
standard cells at the SS corner, without the macros.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Clock gates
     - Area (um2)
     - Macros
   * - Link receiver
     - 8,428
     - 4,676
     - 32
     - 1,796.7
     - 0
   * - Parser
     - 6,575
     - 1,768
     - 1
     - 988.5
     - 0
   * - CRC
     - 9,846
     - 388
     - 4
     - 1,385.3
     - 0
   * - Checker
     - 3,307
     - 917
     - 0
     - 463.7
     - 0
   * - Splitter and mapper
     - 17,283
     - 4,486
     - 8
     - 2,516.1
     - 0
   * - Tracking table
     - 4,952
     - 887
     - 8
     - 605.9
     - 4
   * - Quadrant queue 0
     - 15,350
     - 4,963
     - 72
     - 2,625.2
     - 5
   * - Quadrant queue 1
     - 15,355
     - 4,963
     - 72
     - 2,632.2
     - 5
   * - Quadrant queue 2
     - 15,111
     - 4,963
     - 72
     - 2,608.3
     - 5
   * - Quadrant queue 3
     - 15,135
     - 4,963
     - 72
     - 2,613.5
     - 5
   * - Register file and port
     - 2,362
     - 374
     - 2
     - 301.8
     - 0
   * - Top level (reset synchronizers)
     - 6
     - 6
     - 0
     - 2.3
     - 0
   * - Total
     - 113,710
     - 33,354
     - 343
     - 18,539.6
     - 24

``make unit-cells`` runs the flow's flat synthesis unchanged and counts its
result by unit. Flops, clock gates and macros keep their instance path or
source module through synthesis, and the queues' registers keep their
quadrant in their names. The gates that ABC maps have neither, so each is
counted with the unit that reads most of its outputs (3,098 gates are read
by more than one unit), or with the unit that feeds it when it drives only
block outputs (1,620 gates). The units therefore add up exactly to the flat
netlist. A synthesis that keeps the hierarchy down to the gates gives about
154,000 cells instead, because constants and unused logic are then not
removed across unit boundaries (each CRC slot grows to 10,489 cells), and
the flat netlist's instance names alone don't identify a unit, since ABC
numbers its gates and output registers take the name of the net above.

Most of the area is storage held in flops. The write-data staging buffer of
each quadrant holds 16 entries of 256 bits, so the four buffers have 16,384
flops, and with their word steering and read selection the four quadrant
queues take 54% of the cells. The link receiver's input buffer of eight
quads (4,128 flops) and the splitter's group FIFO of seven groups (3,038
flops) come next, while the CRC is almost entirely XOR trees with 388 flops.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organisation
   * - tracking table
     - ``fakeregfile_128x64``
     - 4
     - bank ``b`` holds entries ``128b`` to ``128b+127``
   * - command queue
     - ``fakeregfile_64x64``
     - 4
     - one per quadrant, 64 block commands
   * - write-data queue
     - ``fakeregfile_64x64``
     - 16
     - four per quadrant, macro ``i`` holds bits ``64i+63:64i`` of each block

All 24 are 1R1W, with separate read and write clock pins that are both tied
to ``clk``. A read returns the array before a write on the same edge, and
the design never reads an entry on the edge that writes it. The write masks
are tied high. The kit's Liberty for these macros is a typical-only view, so
every figure that rests on it is an estimate, and sign-off derates the
macros by 10%.

Floorplan
---------

The outline is a strip of about 4:1 between the link layer to the north and
the vault switch to the south. The tracking read port and the register port
leave on the east edge, and the test controls on the west edge. Signals route
on M1 to M7, and M8 and M9 carry the die's grid.

The strip is cut into four quadrant columns, west to east, and an east end.
Column ``N`` holds flit slot ``N``'s input register and its slice of the input
buffer along the north edge, and quadrant ``N``'s staging and queue at the
south edge. The parser, the lanes and the checker sit in the middle of the
strip, since they see all four slots. The quad bus runs once along the strip
at mid-height. Quadrant ``N``'s five macros stand in a row along the south
edge of its column, unrotated. The four tracking banks stand at the east end,
set back from the east edge so that the port rows keep their taps. The
register file and the register port's synchronizers sit beside the ``reg_*``
pins.

The RTL is frozen. The measured standard-cell area is 18,534 um2 after
synthesis (113,771 cells, 33,330 flops) and the macro area 5,805 um2, and
the outline that 52% utilisation gives them as a 4:1 strip is a core of
453.924 x 113.400 um. From freeze on, an RTL change needs a reason from a
report, a review or a failing test, named in its commit.

The block is flat, so the sign-off's timing of the whole layout is already
its flat timing. There is no partition whose timing view could differ from
its place in the block.

The derivation of the outline, the track count at each column boundary and
the power grid are given in :doc:`floorplan`.
