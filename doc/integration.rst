Scilla-RQD integration notes
============================

Scilla-RQD is a flat hard block in ASAP7 that decodes the request packets of
one memory-cube link and maps them to vault accesses. It runs at 1.0 GHz,
holds 24 SRAM macros, and is placed as a strip between the link layer to the
north and the vault switch to the south. The response assembler's tracking
read port and the register port leave on the east edge, and the test
controls on the west edge.

The port protocols are specified in *Scilla-RQD interface*, and the
function, clocks and resets in *Scilla-RQD specification*. These notes give
what the die and the neighbours must provide and what the hand-off views
contain. Every figure that comes from the layout names its run.

The tables give the figures of run SO9, taken from the final database of the
release run REL1. REL1 ran ``make signoff`` from a clean checkout. Its
detailed route (run R6, routed in steps of 14-GCell clips) and first ECO
round (E12) were built at commit ea6e720, and the run was finished with the
second ECO round (E13) at commit 908bc61, whose flow, RTL, constraint and
check files are those of ea6e720. SO9, the sign-off step of REL1, passed
every check of the sign-off command on that database, and the hand-off views
were built from the same database in the same run. A layout figure names SO9
together with REL1 in its run column, and a figure that the floorplan fixes
names SO9 alone. A row that SO9 does not cover names the run that gave it
(SO3 with the route of run R4 finished without the ECO, or SO1 at commit
8aa1edf). What remains open is listed under `Open items`_.

Outline
-------

The pin sides below hold with the block placed unrotated (R0), its north edge
facing the link layer. Coordinates count from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Run
   * - Die (the abstract's outline)
     - 458.244 x 117.720 um, 53,944 um2
     - SO9
   * - Core
     - 453.924 x 113.400 um, 2.16 um inside every die edge; rows of 0.27 um
       and sites of 0.054 um
     - fixed at RTL freeze
   * - Signal layers
     - M1 to M7, all obstructed over the whole outline
     - SO9

Pins
----

Every signal pin lies on the die edge and reaches 0.5 um into the outline.
North and south pins alternate between M5 (0.024 um wide) and M7
(0.032 um); east and west pins alternate between M4 (0.024 um) and M6
(0.032 um). The abstract gives each pin's shape, and the hand-off pin map
(``scilla_rqd_pinmap.txt``) gives every port's span, median pitch and bit
order. Buses run with rising bit index west to east on the north and south
edges and south to north on the east and west edges.

.. list-table:: North edge, link layer, positions in x
   :header-rows: 1

   * - Ports
     - From, to (um)
     - Pitch (um)
     - Run
   * - ``lnk_flit[127:0]``, then ``lnk_marker[0]``
     - 2.556, 102.732
     - 0.772
     - SO9
   * - ``lnk_flit[255:128]``, then ``lnk_marker[1]``
     - 103.548, 203.724
     - 0.772
     - SO9
   * - ``lnk_flit[383:256]``, then ``lnk_marker[2]``, split around the
       controls (a gap from 224.556 to 233.676)
     - 204.492, 304.720
     - 0.772
     - SO9
   * - controls: ``rst_n``, ``lnk_valid``, ``lnk_token``,
       ``lnk_retry_req``, ``lnk_retry_seq[5:0]``, ``clk`` (at 229.136, on
       M7), ``lnk_retry_seq[7:6]``, ``lnk_ack_seq[7:0]``
     - 225.132, 233.104
     - about 0.4
     - SO9
   * - ``lnk_flit[511:384]``, then ``lnk_marker[3]``
     - 305.484, 405.708
     - 0.772
     - SO9

.. list-table:: South edge, vault switch, positions in x
   :header-rows: 1

   * - Ports, for quadrant N
     - From, to (um)
     - Pitch (um)
     - Run
   * - ``vs_qN_cmd[63:0]``, ``vs_qN_cmd_credit``, ``vs_qN_cmd_valid``,
       ``vs_qN_data[255:0]``, ``vs_qN_data_credit``, ``vs_qN_data_valid``
     - N = 0: 2.316, 102.992; N = 1: 103.308, 203.984; N = 2: 204.300,
       304.976; N = 3: 305.244, 405.904
     - 0.308 (``vs_q1_cmd`` 0.316)
     - SO9

.. list-table:: East edge, tracking read port and register port, positions in y
   :header-rows: 1

   * - Ports, south to north
     - From, to (um)
     - Pitch (um)
     - Run
   * - ``trk_cpl_index``, ``trk_cpl_valid``, ``trk_rd_data``,
       ``trk_rd_data_valid``, ``trk_rd_index``, ``trk_rd_ready``,
       ``trk_rd_release``, ``trk_rd_valid``
     - 2.316, 90.828
     - 0.29 to 0.32
     - SO9
   * - ``reg_ack``, ``reg_addr``, ``reg_clk`` (at 96.012, on M4),
       ``reg_rdata``, ``reg_req``, ``reg_rst_n``, ``reg_wdata``,
       ``reg_write``
     - 91.088, 115.408
     - 0.29 to 0.32
     - SO9

.. list-table:: West edge, test, positions in y
   :header-rows: 1

   * - Ports, south to north
     - From, to (um)
     - Pitch (um)
     - Run
   * - ``test_mode`` (M4), ``scan_en`` (M6)
     - 3.756, 6.864
     -
     - SO9
   * - ``scan_in[i]`` on M4 and ``scan_out[i]`` on M6 beside it, for i = 0
       to 16
     - 10.044, 114.000
     - 6.27 to 6.29 from chain to chain
     - SO9

Keep-outs and power grid
------------------------

The abstract obstructs M1 to M7 over the whole outline, so no signal of the
die may cross the block, and a pin is reached from outside the outline on
its own layer. M8 and M9 are left free for the die's grid. The block draws
its own share of that grid, and its supply pins are its M9 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, pitch (um)
     - Run
   * - M1, M2
     - rails along the rows
     - 0.018
     - SO1
   * - M5
     - straps, and straps over every macro to its M4 supply pins
     - 0.12 at 5.4; 0.12 at 2.16 over macros
     - SO1
   * - M6
     - straps
     - 0.288 at 5.4
     - SO1
   * - M7
     - straps
     - 0.544 at 10.8
     - SO1
   * - M8
     - horizontal straps, not pins: VSS from y = 3.36 + 21.6k to
       4.96 + 21.6k and x = 2.888 to 446.232, VDD from y = 5.36 + 21.6k to
       6.96 + 21.6k and x = 3.544 to 446.888, k = 0 to 5
     - 1.6 at 21.6 per net
     - SO9
   * - M9
     - vertical straps, the supply pins: VSS from x = 3.36 + 21.6k to
       4.96 + 21.6k, VDD from 5.36 + 21.6k to 6.96 + 21.6k, k = 0 to 20,
       each from y = 2.151 to 115.569
     - 1.6 at 21.6 per net
     - SO9

The die's M9 straps join the block on its pins. The block's M8 straps are not
in the abstract, so any M8 strap of the die that crosses the outline must lie
on one of them with the same net, or the die must keep M8 clear over the
block.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the final
database of the flow (``build/flow``, or any folder that ``FLOW_DIR`` names
and that holds ``6_final.odb``, ``.spef``, ``.v`` and ``.gds``). It never
starts the flow. Each openroad session reads one corner.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
     - Corner, mode
   * - GDS
     - ``scilla_rqd.gds``
     - the final stage's GDS with fill, streamed by KLayout from the final
       DEF; in run REL1 the same file (by SHA-256) as the final GDS that
       run SO9 signed off
     -
   * - Abstract LEF
     - ``scilla_rqd.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database,
       obstructions kept on M1 to M7 only
     -
   * - Liberty
     - ``scilla_rqd_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``write_timing_model``, one session a corner, from the func
       constraints without ``set_driving_cell``, on the final SPEF, with
       an early clock-to-output added at every output
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C); func
   * - Netlist
     - ``scilla_rqd.v``
     - written by the final stage from the final database, scan inserted,
       macros as ``fakeregfile_64x64`` and ``fakeregfile_128x64``
       instances, taps and fill left out
     -
   * - SPEF
     - ``scilla_rqd.spef``
     - extracted from the final database with the kit's rules. ASAP7 has one
       set of extraction rules, so the one SPEF serves SS, TT and FF, as it
       does in sign-off
     - SS, TT, FF
   * - SDC
     - ``scilla_rqd_func.sdc``, ``scilla_rqd_shift.sdc``
     - ``write_sdc`` of the block's constraints as sign-off reads them, in ps
       and fF. The port delays name the register nearest the mean clock
       arrival as their reference pin, so they apply to the flat netlist
     - written at SS; func, shift
   * - Scan description
     - ``scilla_rqd_scan.txt``
     - each chain traced in the netlist from ``scan_in`` to ``scan_out``
     - shift
   * - Clock report
     - ``scilla_rqd_clocks.txt``
     - ``scripts/clock_report.py`` on the final database
     - SS, TT, FF; func, shift
   * - Pin map
     - ``scilla_rqd_pinmap.txt``
     - from the final database's pins and M8 straps
     -

Three checks run in ``make handoff``, and each is seen to fail on a bad
input (``make handoff-budgets-test``, which also runs
``make handoff-budgets-early-test`` and ``make handoff-models-test``, and
``make handoff-pins-test``; the scan tracing has ``make handoff-scan-test``):

* ``scilla_rqd_budgets.txt`` holds each model to the port budgets of the
  func constraints, compares its worst slack in each port group with the
  block's flat timing at the same corner, and holds every output's early
  clock-to-output to the block's earliest flat arrival (section
  `Timing models`_).
* ``scilla_rqd_models.txt`` reads each model back in OpenSTA, in a top
  netlist with a capture register on every output, and requires the hold
  path of every output to take the early arc and the setup path the late
  one.
* ``scilla_rqd_pins.txt`` reads the abstract and the GDS in KLayout and
  checks the outline and every pin's layer, shape, place and label against
  the final database. In run REL1 all 2,303 pin shapes of the 2,263 ports
  match in both views.

Timing models
-------------

Each model has setup and hold arcs at every timed input, a late and an early
clock-to-output table over the load at every output, and the clock tree's
insertion at ``clk`` and ``reg_clk``. It is written without the neighbours'
drivers, since ``write_timing_model`` would count a driver into every arc,
and without the 5% derates for on-chip variation (10% on the SRAMs), which
the die applies itself. ``rst_n``, ``reg_rst_n`` and ``scan_en`` are bounded
by ``set_max_delay`` and have no budget. ``test_mode`` is held low in func
and has no arc, and ``reg_addr[1:0]`` are not read. ``VDD`` and ``VSS``
appear as inputs without arcs.

``write_timing_model`` gives an output only its latest clock-to-output, so
the hand-off session adds the earliest. Beside the writer's timing group,
every output has two groups named ``early`` of the same type and clock, one
for the rising and one for the falling output. A timer reads them as
parallel arcs and takes the lesser in hold analysis and the greater in setup
analysis. Each early group holds one edge, because OpenSTA gives a group with the same
pins, type and edges as an earlier group the earlier group's tables. An
early table has the late table's change over the load and is moved so that
at the 4 fF of the constraints it gives the block's earliest arrival in flat
timing without derates and drivers. It is never later than the late table.
``make handoff`` reads each model back in OpenSTA, in a top netlist with a
flop on every output at the output's load of the constraints, and fails
unless the hold path of every output and edge gives the early table and the
setup path the late table to within 0.01 ps (``scilla_rqd_models.txt``).
It fails, as it must, on a model whose ``lnk_token`` has both early edges in
one group (``make handoff-models-test``).

The port budgets of the specification count from the mean clock arrival at
the registers. The constraints realise that mean as the register nearest it,
from its late arrival for setup and its early arrival for hold.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget, input and output
   * - ``lnk_*`` (north)
     - ``clk``
     - 400 ps
   * - ``vs_*`` (south)
     - ``clk``
     - 450 ps
   * - ``trk_*`` (east)
     - ``clk``
     - 500 ps
   * - ``reg_*`` (east)
     - ``reg_clk``
     - 4.0 ns
   * - ``scan_in``, ``scan_out``
     - ``clk``, chain 16 on ``reg_clk``
     - 500 ps in func, 4.0 ns in shift

In run REL1 every port meets its budget on every model. The table gives each
group's worst slack on the model and in the block's flat timing with the
derates and drivers as signed off, at the setup corner and for hold at the
fast corner. At every corner the model agrees with flat timing taken without
derates and drivers to within 11.6 ps at the outputs, and at the inputs to
the 0.1 ps that the check reports (run REL1). The check allows 15 ps, and
1 ps between an early clock-to-output at 4 fF and the earliest flat
arrival. The difference to the signed-off flat timing is what the model
leaves out, and the die must cover it with its own derates. REL1's models
were written before the early clock-to-output was added, so the table gives
no model figure for hold at the outputs.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at SS, model / signed off (ps)
     - Hold at FF, model / signed off (ps)
     - Run
   * - ``lnk_*`` inputs
     - 360.0 / 314.8
     - 27.0 / 5.7
     - SO9, REL1
   * - ``lnk_*`` outputs
     - 261.7 / 253.6
     - not run / 48.2
     - SO9, REL1
   * - ``vs_*`` inputs
     - 304.5 / 248.8
     - 32.3 / 13.2
     - SO9, REL1
   * - ``vs_*`` outputs
     - 267.2 / 249.9
     - not run / 35.5
     - SO9, REL1
   * - ``trk_*`` inputs
     - 261.8 / 215.8
     - 29.6 / 8.8
     - SO9, REL1
   * - ``trk_*`` outputs
     - 220.1 / 218.0
     - not run / 34.4
     - SO9, REL1
   * - ``reg_*`` inputs
     - 5,841.2 / 5,818.5
     - 15.4 / 9.9
     - SO9, REL1
   * - ``reg_*`` outputs
     - 5,816.0 / 5,818.0
     - not run / 41.3
     - SO9, REL1
   * - ``scan_in``
     - 275.3 / 221.7
     - 30.4 / 7.0
     - SO9, REL1
   * - ``scan_out``
     - 298.3 / 301.9
     - not run / 52.2
     - SO9, REL1

Hold at a neighbour's inputs is timed on the early clock-to-output, which
leaves out the derates and drivers like the other arcs.

Clocks
------

``clk`` runs at 1.0 GHz in func and at 100 MHz in shift. ``reg_clk`` runs at
100 MHz in both modes and is asynchronous to ``clk``. Both trees start at
their pins and reach registers, gated registers and, for ``clk``, the 48
SRAM clock pins (``rclk`` and ``wclk`` of 24 macros). The neighbours clock
their port registers to match the mean arrival, which the port budgets count
from. Arrivals are the midpoint of early and late with the block's derates
and drivers, as the clock report measures them, and func and shift read the
same.

.. list-table:: ``clk``, all 33,525 sinks
   :header-rows: 1

   * - Corner
     - Mean (ps)
     - Earliest, latest (ps)
     - Skew (ps)
     - Run
   * - SS
     - 300.3
     - 273.4, 333.0
     - 59.6
     - SO9, REL1
   * - TT
     - 238.9
     - 218.9, 267.4
     - 48.5
     - SO9, REL1
   * - FF
     - 207.5
     - 190.6, 234.5
     - 43.9
     - SO9, REL1

.. list-table:: ``clk`` at SS by sink class
   :header-rows: 1

   * - Sinks
     - Count
     - Mean (ps)
     - Earliest, latest (ps)
     - Skew (ps)
     - Run
   * - registers on the free tree
     - 6,866
     - 300.7
     - 273.9, 330.0
     - 56.0
     - SO9, REL1
   * - gated registers
     - 26,611
     - 300.2
     - 282.6, 333.0
     - 50.4
     - SO9, REL1
   * - SRAM clock pins (estimate)
     - 48
     - 292.5
     - 273.4, 328.4
     - 55.0
     - SO9, REL1

.. list-table:: ``reg_clk``, all 85 sinks
   :header-rows: 1

   * - Corner
     - Mean (ps)
     - Earliest, latest (ps)
     - Skew (ps)
     - Run
   * - SS
     - 96.2
     - 86.6, 98.6
     - 12.0
     - SO9, REL1
   * - TT
     - 72.0
     - 64.8, 73.9
     - 9.1
     - SO9, REL1
   * - FF
     - 60.0
     - 54.1, 61.6
     - 7.5
     - SO9, REL1

.. list-table:: ``reg_clk`` at SS by sink class
   :header-rows: 1

   * - Sinks
     - Count
     - Mean (ps)
     - Earliest, latest (ps)
     - Skew (ps)
     - Run
   * - registers on the free tree
     - 6
     - 86.8
     - 86.6, 86.9
     - 0.3
     - SO9, REL1
   * - gated registers
     - 79
     - 96.9
     - 91.2, 98.6
     - 7.4
     - SO9, REL1

The gate balance works for each clock on its own, so the ``reg_clk`` gates
carry none of the delay buffers of the ``clk`` tree, and the gated registers
of ``reg_clk`` arrive about 10.1 ps after its free-running ones (run REL1).

The clock report gives every class at every corner and mode. The limits are
80 ps of skew over all sinks of a clock, 350 ps of insertion at every sink
and 60 ps of slew at every tree pin. The models' insertion arcs are taken
without the derates and drivers (``clk`` 253.3 to 347.8 ps at SS, run REL1).

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock. The control and valid registers behind it
reset synchronously, since the kit's scan flop has no asynchronous reset, so
the clock must run while its reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - A reset of this domain alone
   * - ``rst_n``
     - 4 ``clk`` cycles (4 ns)
     - No flit is stored, no token returned, no block issued and no credit
       counted, ``trk_rd_ready`` is low, and no register access starts. The
       credit counters return to eight, the expected sequence number to 0,
       ``lnk_ack_seq`` to 0xFF, the tracking free lists to full and the
       registers to their reset values. The registers and the register
       access strobe enter the reset together, two ``clk`` edges after
       ``rst_n`` falls. A register access that the core had performed by
       then completes with its data, and one that it had not waits for the
       end of the reset and then reads or writes the reset values.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (40 ns)
     - Any register handshake in progress ends. The registers and the core's
       traffic are left alone. The core half of the handshake is reset by
       ``reg_rst_n`` synchronized into ``clk``, so ``clk`` must run too. An
       access whose request was registered before the reset can still be
       performed, whole, up to three ``clk`` edges after ``reg_rst_n``
       falls.

At power-up both clocks run while both resets are held. The link layer and
the vault switch take ``rst_n`` through synchronizers of their own, and the
three may leave reset up to four cycles apart in either order: tokens start
eight cycles after the block's own release, and no credit is returned at
reset. ``rst_n`` and ``reg_rst_n`` may be released in either order, since no
register access starts while the core is in reset.

Neighbours
----------

Link layer
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Rule
     - Figure
   * - Tokens: the block owes eight after ``rst_n``, the first no earlier than
       ten cycles after the first ``clk`` edge that samples ``rst_n`` high, at
       most one per cycle on ``lnk_token``. The link layer sends one quad with
       ``lnk_valid`` for each token held, and a quad sent without one is not
       stored.
     - 8 entries
   * - NULL flits: a quad with fewer than four flits to send is padded with
       flits whose ``cmd`` is 0x00 at a packet boundary.
     - ``cmd`` = 0x00
   * - Acknowledged sequence: ``lnk_ack_seq`` holds the ``seq`` of the last
       accepted packet, 0xFF after reset. With the input buffer empty it
       changes five edges after the edge that samples the packet's tail
       quad. The link layer keeps every packet until it is
       acknowledged.
     - 8 bits
   * - Unacknowledged window: never more packets sent and not acknowledged.
     - 128
   * - Retry: ``lnk_retry_req`` pulses for one cycle with ``lnk_retry_seq``.
       The link layer sends a RETRY packet (``cmd`` 0x03, ``lng`` 1) with
       ``lnk_marker[s]`` set for its slot ``s``, then replays from that
       number, or from its oldest unacknowledged packet if that is later,
       since a packet that ``lnk_ack_seq`` has covered is never sent again.
       The request repeats every ``RETRY_TIMEOUT`` cycles, up to two
       cycles later while a marker that its hunt found is being checked,
       until a good marker arrives, and each is answered with a marker and a
       replay.
     - ``RETRY_TIMEOUT`` 64 after reset, 16 at least
   * - Marker flag: ``lnk_marker`` is read only while the block hunts for a
       marker. Outside a hunt a RETRY packet with a good CRC is ignored.
     - one bit per slot
   * - Replay without a marker: when ``lnk_ack_seq`` has not moved for a while
       and nothing new is to be sent, the link layer sends again from its
       oldest unacknowledged packet.
     -
   * - A packet must not stay unfinished for ``FRAME_TIMEOUT`` cycles while
       the link layer holds a token. The block then closes it as failed and
       requests a retry.
     - ``FRAME_TIMEOUT`` 32 after reset, 8 at least

Vault switch
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Rule
     - Figure
   * - Credits at reset: the block's counters start at the vault switch's
       buffer depth, and the vault switch returns no credit for them at
       reset.
     - 8 command and 8 data credits per quadrant
   * - One credit per cycle with ``vs_qN_cmd_credit`` or
       ``vs_qN_data_credit`` high. A credit returned while the block holds
       eight is ignored.
     - 8 at most
   * - A read takes a command credit, a write a command and a data credit,
       and a write's data leaves in the cycle of its command. Commands at one
       quadrant leave in packet order; quadrants are not ordered against each
       other.
     - one access per quadrant per cycle

Response assembler
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Rule
     - Figure
   * - Tracking read: an entry can be read from the cycle after the first
       block command of its request is seen at a quadrant port, or after
       ``trk_cpl_valid`` names it. A request on ``trk_rd_valid[b]`` is taken
       in a cycle with ``trk_rd_ready`` high, and ``trk_rd_data_valid[b]``
       comes with the data.
     - data 3 cycles after the request is sampled
   * - Release: ``trk_rd_release[b]`` with the request frees the entry after
       the read. Releasing a free entry has no effect, and reading one
       returns its last contents.
     - reallocated from the 2nd cycle after the request
   * - Completions: ``trk_cpl_valid`` is high for one cycle per completed mode
       packet, with ``trk_cpl_index``, in packet order.
     - one per cycle at most

Register port
~~~~~~~~~~~~~

A register access is one four-phase handshake in the ``reg_clk`` domain. The
requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds them until ``reg_ack`` rises. The block holds
``reg_ack``, with ``reg_rdata`` valid after a read, until ``reg_req`` falls,
and the next access may start once ``reg_ack`` is low. ``reg_ack`` rises at
most 8 ``reg_clk`` cycles after ``reg_req``, or after the release of
``rst_n`` for an access that waits for a core reset. ``reg_addr[1:0]`` are not
decoded, and ``reg_rdata`` is undefined after a write.

Scan
----

The 17 chains never mix clocks. Every register is on a chain except the two
stages of each of the five synchronizers (10 flops), which leaves 33,552
scan cells in run REL1. Every stage is the kit's ``SDFHx1``, whose only output
is inverted, so ``scan_out`` shows the complement of what entered
``scan_in`` when the chain's length is odd. The order of every chain is in
the scan description.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Length
     - Run
   * - 0 to 15
     - ``scan_in[i]``, ``scan_out[i]``
     - ``clk``
     - 2,091 (chain 0) or 2,092
     - SO9
   * - 16
     - ``scan_in[16]``, ``scan_out[16]``
     - ``reg_clk``
     - 81
     - SO9

.. list-table:: Protocol
   :header-rows: 1

   * - Phase
     - ``scan_en``
     - ``test_mode``
     - ``rst_n``, ``reg_rst_n``
     - Clocks
   * - shift
     - 1
     - 1
     - 1
     - ``clk`` and ``reg_clk`` at 100 MHz
   * - capture
     - 0
     - 1
     - 1
     - not a signed-off mode (see `Open items`_)

``scan_en`` also drives the clock gates' test enable, and it changes only
while both clocks are stopped. ``test_mode`` takes the resets past their
synchronizers to the pins. In shift every scan port has a budget of 4.0 ns
in the 10 ns period. A shift simulation of the final netlist passed through
all 17 chains (2,348 cycles, run REL1).

Power and IR drop
-----------------

Power comes from the testbench's sustained-workload run (``test=workload``,
11.6 us with a flit-quad accepted every cycle), whose activity annotates
every pin in sign-off. That run has no cell delays, so glitch power is left
out. The drop is static, with ideal supplies at the 21 M9 pin shapes of each
rail, and the die grid's drop up to those pins adds to it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Budget
     - Run
   * - Power at TT, func
     - 232.5 mW (estimate)
     -
     - SO9, REL1
   * - IR drop, VDD
     - 2.17% (15.2 mV) (estimate)
     - 3% (21 mV at 0.7 V)
     - SO9, REL1
   * - IR drop, VSS
     - 1.85% (12.9 mV) (estimate)
     - 3% (21 mV at 0.7 V)
     - SO9, REL1

Timing and size
---------------

Sign-off times setup and hold in func and shift at SS, TT and FF, on the
extracted parasitics with 5% derates (10% on the SRAMs). The worst setup
path and the worst hold paths at TT and SS run from register to register, so
their slack does not rest on the SRAM view. The worst hold path at FF ends at
the write data of an SRAM, so its slack is an estimate. The worst hold path
at FF from register to register has +6.0 ps of slack (run SO9, REL1), and
the port paths are given under `Timing models`_. Port skew is the largest
distance of a port register's clock arrival from the mean arrival at the
registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
     - Run
   * - Setup at SS, worst slack
     - +6.3 ps
     - 0
     - SO9, REL1
   * - Hold at FF / TT / SS, worst slack
     - +5.3 (estimate) / +13.2 / +24.1 ps
     - 0
     - SO9, REL1
   * - Port skew of ``clk`` at SS
     - 29.6 ps
     - 50 ps
     - SO9, REL1
   * - Placed cells, cell area
     - 141,932, 24,194.1 um2
     -
     - SO9, REL1
   * - Utilisation after placement
     - 52.91%
     - 52% +/- 1
     - SO9 (make targets), F1's placement

Estimates
---------

The SRAM macros have a typical view only, which every corner reads, derated
by 10%. The following figures rest on it and are estimates:

* slack on every path that starts or ends at an SRAM pin, at every corner;
* the SRAM clock pins' arrivals, which load the tree with the typical pin
  capacitance;
* the power and the IR drop, which take the macros from their typical
  Liberty together with 1.5 mW for each 64x64 and 2.0 mW for each 128x64
  macro.

No port reaches an SRAM without a register between, so the models' port arcs
do not rest on the SRAM view.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - The models leave out the derates and drivers, so signed-off flat
       timing reads less slack at the ports
     - up to 55.7 ps at the inputs and 17.3 ps at the outputs, at SS
     - SO9, REL1
   * - The models give ``VDD`` and ``VSS`` as inputs without arcs
     -
     - SO9, REL1
   * - No capture mode is signed off: the timing modes are func
       (``scan_en`` and ``test_mode`` low) and shift (both high)
     -
     -
   * - Throughput of release 1.0, whose views these are. On 4 of the seeds
       1 to 20 of ``test=workload`` (6, 8, 13 and 18) not every quad is
       accepted, because the parser's group hold stops the tokens after a
       burst of blocks into one quadrant fills its command staging FIFO.
       ECO 1 counts the staging FIFO's certain pops as room and accepts
       every quad over seeds 1 to 48 and five neighbour timings, but has no
       signed-off layout or views yet.
     - 99.98 to 99.99% of quads (release 1.0), 100% (ECO 1)
     - SO3; ``make eco1-throughput``
