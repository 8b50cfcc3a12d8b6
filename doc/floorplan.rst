Floorplan and power grid
========================

The block is a strip of about 4:1 between the link layer to the north and
the vault switch to the south. The floorplan is built by
``flow/floorplan.tcl``, ``flow/macros.tcl``, ``flow/pins.tcl`` and
``flow/pdn.tcl`` from the settings in ``flow/settings.tcl``, and every object
is found by query: macros by master and instance name, ports by name
pattern. ``scripts/check_floorplan.tcl`` holds a placed database and the
settings to the rules below, and CI runs it.

Outline
-------

The outline is fixed at RTL freeze. It is the core that gives 52%
utilisation to the area measured then, as a strip of 4:1, rounded to whole
rows and sites, and it is set in ``flow/settings.tcl``
(``core_width``, ``core_height``). The floorplan stage still measures the
netlist and writes the figures below, with the utilisation that the frozen
outline gives it, to ``build/flow/2_outline.tcl``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - standard-cell area after synthesis
     - 18,534 um2
     - run P4, kit Liberty areas at SS
   * - scan flops
     - 33,320
     - run P4
   * - growth of each flop to its scan twin
     - 0.0729 um2
     - SDFHx1 against DFFHQNx1
   * - macro area
     - 5,805 um2
     - 20 x fakeregfile_64x64 and 4 x fakeregfile_128x64
   * - core area
     - (18,534 + 33,320 x 0.0729 + 5,805) / 0.52 = 51,477 um2
     -
   * - core height
     - sqrt(51,477 / 4) = 113.44 um, rounded to 420 rows of 0.27 um = 113.400 um
     -
   * - core width
     - 51,477 / 113.400 = 453.93 um, rounded to sites of 0.054 um = 453.924 um
     -
   * - die
     - core plus 2.16 um on every side
     -

The placed utilisation in run P4 is 52.8%, with the cells that repair adds.
The clock tree, hold repair and routing repair add about another 8% of cell
area (run C1), which the 48% of the core left free takes up.

Columns
-------

The strip is cut into four quadrant columns of 100.8 um, west to east, and
an east end of 50 um.

* Column ``N`` holds quadrant ``N``'s five 64x64 macros in a row flush with
  the south core edge, unrotated, with their pins on the west side. Each
  macro has a 6 um channel on its west side for its input registers and hold
  buffers. The command SRAM is westmost, then data words 0 to 3.
* The four tracking macros stand at the east end as two columns of two,
  mirrored (MY) so that their pins face the east-port logic, centred in
  height and set back 21 um from the east core edge, so the port rows keep
  their taps (rows under 14 um beside a macro get no tap).
* The placer puts the input register and buffer of each flit slot near its
  north pins, the parser, lanes and checker in the middle of the strip, and
  each quadrant's staging and queue logic above its macros.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
   * - ``lnk_*``, ``clk`` (middle of the edge), ``rst_n``
     - north
     - M5, M7
   * - ``vs_qN_*``, in quadrant order over column ``N``
     - south
     - M5, M7
   * - ``trk_*``, ``reg_*``
     - east
     - M4, M6
   * - ``scan_*``, ``test_mode``
     - west
     - M4, M6

Wiring across the columns
-------------------------

A column boundary is crossed east-west by the 512-bit quad bus with its word
positions (16 bits) and the tags of the quadrants beyond it (24 bits each),
the CRC terms of the slots (up to 384 bits) and the block commands from the
splitter to the quadrants. The horizontal tracks over the 113.4 um height
are these:

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks over the full height
     - Tracks above the macro row (29.1 um with halo)
   * - M2
     - 0.039 um
     - 2,907
     - 2,160
   * - M4
     - 0.048 um
     - 2,362
     - 1,756
   * - M6
     - 0.064 um
     - 1,771
     - 1,771 (M6 passes over the macros)

Counted from the RTL's buses, about 1,300 wires cross a boundary, against
about 3,500 M4 and M6 tracks above the macros. The global routing estimate of run P3 uses 30.3% of the
routing resources with no overflow on any layer.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
   * - M5
     - straps, and straps over every macro to its M4 supply pins
     - 0.12 at 5.4; 0.12 at 2.16 over macros
   * - M6
     - straps
     - 0.288 at 5.4
   * - M7
     - straps
     - 0.544 at 10.8
   * - M8, M9
     - straps of the die's grid; the block's supply pins are on M9
     - 1.6 at 21.6

Vias from M6 up use a cut pitch of 0.078 um (0.114 um between M8 and M9),
since pdngen's default arrays break the cut spacing. The static IR budget is
3% per rail (21 mV at 0.7 V), at the workload's power plus 1.5 mW for each
64x64 macro and 2.0 mW for each 128x64 macro. The drop has not yet been
analysed; it is part of the first full sign-off run.
