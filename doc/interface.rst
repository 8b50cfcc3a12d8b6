Scilla-RQD interface
====================

Every port is registered at the block's edge, except ``rst_n``,
``reg_rst_n`` and the test controls. Inputs are sampled on the rising edge of
their clock, and outputs change just after it. Packet formats, the CRC, the
hash and the register map are given in :doc:`spec`.

Ports
-----

.. list-table:: North edge, link layer (``clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz, at the middle of the edge
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``lnk_valid``
     - in
     - 1
     - ``lnk_flit`` holds a quad
   * - ``lnk_flit``
     - in
     - 512
     - flit-quad, slot ``s`` in bits ``128s+127:128s``
   * - ``lnk_marker``
     - in
     - 4
     - slot ``s`` holds the retry marker
   * - ``lnk_token``
     - out
     - 1
     - one input-buffer entry returned
   * - ``lnk_retry_req``
     - out
     - 1
     - retry request, one cycle
   * - ``lnk_retry_seq``
     - out
     - 8
     - sequence number to replay from, valid with ``lnk_retry_req``
   * - ``lnk_ack_seq``
     - out
     - 8
     - sequence number of the last accepted packet

.. list-table:: South edge, vault switch, for N = 0 to 3 (``clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``vs_qN_cmd_valid``
     - out
     - 1
     - block command valid
   * - ``vs_qN_cmd``
     - out
     - 64
     - block command
   * - ``vs_qN_cmd_credit``
     - in
     - 1
     - one command credit returned
   * - ``vs_qN_data_valid``
     - out
     - 1
     - write block data valid, with its command
   * - ``vs_qN_data``
     - out
     - 256
     - write block data, byte ``k`` of the block in bits ``8k+7:8k``
   * - ``vs_qN_data_credit``
     - in
     - 1
     - one data credit returned

.. list-table:: East edge, response assembler (``clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``trk_rd_valid``
     - in
     - 4
     - read request for bank ``b``
   * - ``trk_rd_index``
     - in
     - 28
     - entry for bank ``b`` in bits ``7b+6:7b``
   * - ``trk_rd_release``
     - in
     - 4
     - free the entry after the read
   * - ``trk_rd_ready``
     - out
     - 1
     - read requests are accepted
   * - ``trk_rd_data_valid``
     - out
     - 4
     - read data of bank ``b`` valid
   * - ``trk_rd_data``
     - out
     - 256
     - entry read from bank ``b`` in bits ``64b+63:64b``
   * - ``trk_cpl_valid``
     - out
     - 1
     - a mode packet has completed
   * - ``trk_cpl_index``
     - out
     - 9
     - its tracking index

.. list-table:: East edge, register port (``reg_clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``reg_clk``
     - in
     - 1
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register port reset, active low, asynchronous assertion
   * - ``reg_req``
     - in
     - 1
     - access request, four-phase
   * - ``reg_write``
     - in
     - 1
     - the access is a write
   * - ``reg_addr``
     - in
     - 16
     - byte address of a 32-bit register; bits 1 and 0 are not decoded
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high after a read

.. list-table:: West edge, test
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizers to their ports
   * - ``scan_in``
     - in
     - 17
     - chain inputs, 0 to 15 on ``clk`` and 16 on ``reg_clk``
   * - ``scan_out``
     - out
     - 17
     - chain outputs

Block command
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``write``
     - 1 for a write block, 0 for a read block
   * - 2:1
     - ``mask``
     - bit 1 for bytes 0 to 15, bit 2 for bytes 16 to 31 of the block
   * - 5:3
     - ``bank``
     - bank from the hash
   * - 7:6
     - ``vault``
     - vault within the quadrant from the hash
   * - 36:8
     - ``block``
     - block address ``b[28:0]``, that is ``addr[33:5]`` of the block
   * - 45:37
     - ``index``
     - tracking index ``{bank, entry}`` of the request
   * - 48:46
     - ``number``
     - block number ``k`` within the request
   * - 49
     - ``last``
     - the request's last block
   * - 63:50
     - reserved
     - zero

The quadrant is given by the port. In ``vs_qN_data`` the bytes of a half
whose mask bit is clear are undefined.

Link layer
----------

Normal operation
~~~~~~~~~~~~~~~~

``lnk_token`` is high for one cycle for each input-buffer entry returned.
After ``rst_n`` is released the block owes eight tokens. The first is driven
no earlier than ten cycles after the first ``clk`` edge that samples
``rst_n`` high, and the eight follow on consecutive cycles unless a quad that
leaves the buffer adds one more. The link layer may drive ``lnk_valid`` high
in one cycle for each token that it has received, and may use a token in the
cycle in which it is on ``lnk_token``. The block accepts every
such quad. The link layer pads a quad with NULL flits when it has fewer than
four flits to send.

``lnk_ack_seq`` holds the ``seq`` of the last accepted packet, and 0xFF after
reset. With the input buffer empty it changes five edges after the edge that
samples the packet's tail quad, one edge after the edge at which
``lnk_retry_req`` would rise for that packet.

Retry
~~~~~

``lnk_retry_req`` is high for one cycle, with ``lnk_retry_seq`` holding the
number of the first packet that the link layer must send again. The link
layer then sends a RETRY packet, with ``lnk_marker`` set for its slot, and
replays from that number. Packets that it had sent after the request and
before the marker are dropped. The block repeats the request every
``RETRY_TIMEOUT`` cycles until a good marker arrives, up to two cycles
later when a marker found by its hunt is still being checked, and the link layer
answers each request with a marker and a replay. A request can arrive while
the link layer is still replaying for the previous one. The link layer never
sends again a packet that ``lnk_ack_seq`` has covered, so its replay starts
at ``lnk_retry_seq`` or at its oldest unacknowledged packet, whichever is
later.

The link layer may abandon a packet in progress to send its marker. When
``lnk_ack_seq`` has not moved for a while and it has nothing new to send, it
sends again from its oldest unacknowledged packet, without a marker, since a
packet whose header was corrupted into a NULL flit leaves no other trace. It
never has more than 128 packets sent and not acknowledged.

``lnk_marker[s]`` is read only while the block hunts. Outside a hunt, a
RETRY packet with a good CRC at a packet boundary is ignored.

Vault switch
------------

A quadrant drives ``vs_qN_cmd_valid`` for one cycle per block command. A
write block's ``vs_qN_data_valid`` and data are driven in the same cycle as
its command. The block issues a read only while it holds a command credit,
and a write only while it holds a command and a data credit. After reset it
holds eight of each. Each cycle with ``vs_qN_cmd_credit`` high returns one
command credit, and likewise for data. A credit returned while the block
already holds eight is a protocol error and is ignored.

Block commands at one quadrant leave in the order of their packets, and in
block order within a packet. This holds for two requests to the same 32-byte
block in one quad and in consecutive quads: the younger access never leaves
before the older one. Commands at different quadrants are not ordered
against each other.

Response assembler
------------------

A tracking entry can be read from the cycle after the first block command of
its request is seen at a quadrant port, or after ``trk_cpl_valid`` names it.
A read request is accepted in a cycle in which ``trk_rd_ready`` is high. The
data of bank ``b`` comes with ``trk_rd_data_valid[b]`` three cycles after
the request is sampled. With ``trk_rd_release[b]`` set (it is read only with
``trk_rd_valid[b]``), the entry is freed after the read, and it can be
allocated again from the second cycle after the request is sampled. A
release of a free entry has no effect. A read of a free entry returns its
last contents.

``trk_cpl_valid`` is high for one cycle for each completed mode packet, with
``trk_cpl_index``, in the order of the packets.

Register port
-------------

A register access is one four-phase handshake of ``reg_req`` and ``reg_ack``
in the ``reg_clk`` domain, with address and data held by the requester while
``reg_req`` is high. ``reg_ack`` rises at most eight ``reg_clk`` cycles after
``reg_req``, or after the release of ``rst_n`` for an access that waits for a
core reset. ``reg_rdata`` holds the read data while ``reg_ack`` is high
after a read, and is undefined after a write.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two requests to one 32-byte block in one quad
     - both blocks at the same quadrant, in packet order
   * - two requests to one 32-byte block in consecutive quads
     - in packet order
   * - a write and a read of one block, the write in an unaligned 128-byte
       request that puts two blocks into that quadrant
     - the write's blocks first, then the read
   * - a mode packet and a register-port access to one register in the same
       cycle
     - both writes take effect in that cycle, the mode packet's value is kept;
       a read returns the value before the cycle's writes
   * - a mode packet and a register-port access in different cycles
     - each sees the other's earlier write; the order between them follows the
       cycle in which the ``clk`` domain performs the register access, which
       is free against the packet's arrival
   * - a tracking read of an entry in the cycle that releases it
     - the read returns the entry, and the entry is freed
   * - a tracking read of an entry released by an earlier request
     - returns the last contents, unless the entry has been allocated again
   * - a full tracking bank
     - the group waits; the link layer sees tokens stop
   * - credits at zero
     - the quadrant waits; blocks behind it at that quadrant wait, other
       quadrants go on
   * - a credit returned with eight already held
     - ignored
   * - tokens at zero
     - the link layer waits; a quad sent without a token is not stored
   * - a packet sent again by a replay after the block had accepted it
       (a repeated request crossed the marker)
     - dropped without an error, since its ``seq`` is behind the expected
       number; it is never accepted twice
