Design review
=============

The plan was reviewed before design work, and again after a second reading of
the plan against the requirements. Each row gives the failing case that was
shown, its severity, the fix now in the specification, and the test or run
that covers it. Runs named ``test=...`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One token returned per cycle on a one-bit token, four spent per quad,
       limits acceptance to 25%
     - high
     - a token stands for one quad entry; the loop of about five cycles is
       covered by eight entries
     - ``test=workload`` (``accept_pct``), ``test=backpressure``
   * - R2
     - An error on the replayed packet, or a lost or corrupted marker, left the
       link stalled or lost packets; a 3-bit sequence number could not name
       the replay point
     - high
     - 8-bit sequence number, a new request for any failure after the marker,
       a repeated request after ``RETRY_TIMEOUT``
     - replay model (``make model``), ``test=errors``
   * - R3
     - Write data read back from lane buffers needed about 2,340 wires at one
       column boundary against about 2,500 tracks
     - high
     - write data crosses the strip once on the quad bus, and each quadrant
       captures its own words
     - placement and global-route runs in runs/ (P3, G1, G2), with the usage
       of each layer, and the route of run R2 with no violation
   * - R4
     - An unaligned 128-byte write puts two blocks into one quadrant, and a
       younger read of the same block could enter staging first
     - medium
     - lock-step groups, at most four blocks per quadrant per cycle in
       packet order, a group that needs more takes another cycle
     - pipeline model (``make model``), ``test=order``
   * - R5
     - Three lanes give ``accept_pct`` of about 89 in the 50/50 mix
     - medium
     - four lanes
     - ``test=workload``; synthesis at four lanes in runs/ (P3); the
       three-lane trial synthesis was not made, since the RTL is written for
       four lanes
   * - R6
     - A core reset in mid handshake completed a register read with cleared
       data
     - medium
     - the core half of the handshake is reset by ``reg_rst_n`` synchronized
       into ``clk``
     - ``test=reset_core`` (``rst_n`` in each cycle of a register transfer)
   * - R7
     - Tokens and credits were lost when the neighbours left reset on
       different cycles
     - medium
     - credits start at the vault switch's depth, tokens start eight cycles
       after the block's release
     - ``test=reset_core`` (neighbours released 0 to 4 cycles apart)
   * - R8
     - The latency was counted to the launch edge on one path and to the
       sampling edge on the other, and the data-queue write had no edge
     - medium
     - both counted to the sampling edge; empty-buffer bypass; data captured
       in the quadrant before the check
     - ``test=latency`` (``tail_to_block_cycles``, ``trk_read_cycles``)
   * - R9
     - The standard-cell area estimate left 0.03 um2 per gate
     - medium
     - area taken from the kit's cells, outline fixed at RTL freeze from the
       measured area
     - trial synthesis and placement in runs/, floorplan check in CI
   * - C1
     - A corrupted length in the last packet before an idle period leaves the
       parser waiting for flits that never come, and no retry is requested
     - high
     - ``FRAME_TIMEOUT``: a partial packet with no quad for that long fails
       the check and starts a retry
     - ``test=errors`` (corrupted length before idle)
   * - C2
     - While the block hunts, the link can send 256 packets and wrap the
       sequence number, so a repeated request names a newer packet
     - high
     - ``lnk_ack_seq`` acknowledges accepted packets, and the link layer keeps
       at most 128 unacknowledged
     - replay model (``make model``), ``test=errors`` (lost marker),
       ``test=models`` (T2, T3)
   * - C3
     - Write data that holds a marker and a valid packet ends the hunt and is
       executed as a request
     - high
     - ``lnk_marker`` flags the marker's slot outside the data; flit contents
       alone never end a hunt
     - ``test=errors`` (data flit equal to the marker)
   * - C4
     - The link could not deliver a partly filled quad, so a lone read waited
       or padding caused endless retries
     - high
     - NULL flits (``cmd`` 0x00) are skipped between packets
     - ``test=random``, ``test=latency`` (isolated packets padded with NULL
       flits)

The flow control of the command staging FIFOs was changed after run SO1
(section Command staging flow control of the specification) and reviewed in
the same way, from the requirements, the changed section and the change
itself, with a cycle model of one quadrant around the two changed modules.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - ``slot_room`` loaded from the next slot count, whose adder sits by
       the SRAMs, so the pop still crossed the strip twice in one cycle
     - medium
     - the block queue computes the room after a cycle with and without a
       push from its own registers, and the push only selects
     - runs G3 and SO2: the pop loop still missed setup, because the
       placer put the pop gate by the SRAMs; replaced by the push
       registers (P1)
   * - F2
     - Under contention for one quadrant an item enters the FIFO one cycle
       later than with an exact count; the section claimed no latency
     - low
     - the section states the lag; the latency limit of 11 cycles holds
     - ``test=order`` (four lanes into one quadrant, the port issues every
       cycle), latency check on every run. The workload accepts below 100%
       on some seeds (listed miss in the README)
   * - F3
     - The splitter's room is one item short in every cycle after a pop,
       not for one cycle only
     - low
     - wording of the section and the RTL comment
     - ``test=backpressure`` (full queues, exactly eight credits used)
   * - F4
     - A core reset alone leaves the vault switch holding commands while
       the credit counters return to eight
     - none
     - the vault switch is reset with ``rst_n`` (section Resets), so it
       holds no command after the block's reset
     - ``test=reset_core`` (21 core resets with the FIFOs popping, full,
       and a credit in each cycle around the release)

The push registers between the command staging FIFO and the queue SRAMs
were added after run SO2 and reviewed in the same way, from the
requirements, the changed sections and the change, with a cycle model of
one quadrant queue (36 million cycles over 12 seeds with random resets), a
full-block latency model and a k-induction proof of the slot count, none of
them kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - ``slot_room`` was still a register loaded through a select that the
       pop drives, so the path from ``slot_room`` through the pop back to
       its own input crossed the strip twice; the pop also moved the
       staging read pointer by the SRAMs
     - high
     - ``slot_room`` is decoded from the slot count and the pending push,
       and the read pointer moves on a registered copy of the pop's
       consume, so the pop drives only ``push`` at the SRAMs' end
     - the worst paths of runs P7, G4 and SO3 (records G4 and SO3)
   * - P2
     - The delayed push reads the words of a staging entry that the pop has
       already freed
     - none
     - an entry freed at a pop can be opened again no earlier than three
       cycles after the push reads it, through the parser's hold and the
       pipeline to the staging buffer
     - ``test=backpressure`` and ``test=workload`` (write data compared at
       every port)
   * - P3
     - No spare edge is left: the latency without contention is exactly
       the limit of 11 edges
     - low
     - the section Pipeline and latency counts all 11 edges
     - the latency check of every run, ``test=latency``
   * - P4
     - Removing the reset of ``push`` changes nothing unless the core reset
       lasts a single cycle, below its minimum of four
     - low
     - none: a reset of four cycles or more clears the push with the rest
     - not covered; a mutant of that reset would survive every legal test

The retry timer, the hunt start, the arrival test and the register port's
handling of the resets were changed in ECO 1 and reviewed in the same way,
from the requirements, the plan and the changed sections of the
specification, with cases worked cycle by cycle through the rules as
written. The RTL was not read for this review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A repeated request decided before the parser takes the marker that
       answers the first request: the repeat's hunt finds that marker, the
       block accepts up to 255 packets of the replay, and the link layer
       then answers the repeat with a replay from the old number, which
       reads as ahead (a sequence error with no fault on the line) or, at
       exactly 256 packets, is accepted a second time
     - high
     - the link layer never sends again a packet that ``lnk_ack_seq`` has
       covered, and replays from ``lnk_retry_seq`` or its oldest
       unacknowledged packet, whichever is later (:doc:`interface`, Retry)
     - ``test=errors``: answer times 56 to 66 at ``RETRY_TIMEOUT`` 64, with
       the bench's link layer replaying as the interface states, no
       sequence error and every packet accepted once
   * - E2
     - ``rst_n`` falls next to a clock edge while a register read is
       about to start: the registers reset at that edge, the strobe sees
       the reset two edges later, and the read returns a word half reset
     - medium
     - the registers take the core reset from the same two-stage copy as
       the strobe, so both enter the reset at one edge
     - ``make eco1-reset-async``: ``rst_n`` asserted in 0.1 ns steps
       around the strobe of reads and writes, read data old or reset and
       ``reg_ack`` only after the release
   * - E3
     - The arrival test counted a request of two or more blocks as two
       items in every quadrant that it reaches: a quad of a 32-byte read,
       two 64-byte reads and a 32-byte read, three of them on quadrant 0,
       counts 5 against a limit of 4 and takes 12 edges without contention
     - medium
     - the arrival test counts the group's items exactly, its blocks and
       releases in each quadrant
     - ``test=latency``: that quad in 11 edges, and 40 random quads with
       several multi-block reads
   * - E4
     - The model findings and the model test cases still gave the
       request counts of the rule before the change
     - medium
     - :doc:`models` states the changed rule and its cases
     - ``make model`` and ``make model-variants`` (the pipeline model with
       fixed answer times, and the variants that put the old rules back);
       ``test=models`` (T1, T4)
   * - E5
     - A good marker checked in the cycle in which the timer runs out
       again after holding could be read to raise a request
     - low
     - the specification states that a good marker checked in that cycle
       ends the error state with no request
     - ``test=errors``: markers sampled 4, 1 and 0 edges before the
       repeat's edge
   * - E6
     - Whether a bad marker raises a request, and at which edge a repeated
       request rises, was open to two readings
     - low
     - the specification gives the edge of each repeat and states that a
       bad marker raises no request of its own
     - ``test=models`` (T1 with a bad marker): the repeat at the bad
       marker's check
   * - E7
     - ``reg_rst_n`` falls while an access crosses to the core: the text
       did not say whether the access may still be performed, nor when the
       access fields are captured
     - medium
     - the specification states the capture of the fields and that such
       an access is performed whole, up to three ``clk`` edges after the
       fall
     - ``make eco1-reset-async``: ``reg_rst_n`` asserted in 0.1 ns steps
       around the strobe, writes whole and no other register touched

The room that the splitter counts in each command staging FIFO was changed
in ECO 1 as well, to count the pops that the block queue is certain to
take, and reviewed in the same way, with an exhaustive search over one
quadrant's sends, credits and resets and a cycle replay of the group rules,
neither of them kept in the repository. The FIFO stayed within its eight
items and ``queue_used`` within nine in every case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E8
     - The text did not say whether the room's clamp at zero applies before
       or after the certain pops are added. Clamped first, two groups of
       four one-block reads to one quadrant and then groups of two
       overflow the FIFO at edge 5
     - high
     - the room is one expression with the clamp outermost
     - the FIFO's assertion in every run of the testbench and of
       ``make eco1-throughput``
   * - E9
     - The reason given for the threshold of 60 left out the pending push,
       by which 61 looked safe; 61, or ``queue_open`` one register later,
       overflows the FIFO at edge 9 from a block queue of 58 with no
       credits
     - low
     - the specification derives 60 with the pending push and makes
       ``queue_open`` one register
     - ``test=backpressure`` (credits withheld until the queues fill)
   * - E10
     - The text did not list what the core reset clears in the quadrant
       queue's flow control
     - medium
     - the specification lists it
     - ``test=reset_core``
