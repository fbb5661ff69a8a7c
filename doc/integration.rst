Integration notes
=================

Rawhide-SSBIC is handed to chip integration as one hard macro, ``ssbic``, which contains sixteen instances of the hardened tile ``ssbic_tile`` and four ``fakeregfile_64x64`` SRAMs. The chip carries four of these macros, one for each wavelength, each on its own input and output buses and all on the same functional clock. The macro is signed off: release 1.0 (release build 7) gives SIGNOFF PASS for ``ssbic_tile`` and ``ssbic``, and the flat timing, broadcast fanout, Vt mix, scan shift and view checks pass on the same build. The macro handed over is release 1.2's ECO'd top (section Release 1.2), which gives SIGNOFF PASS for ``ssbic_tile``, ``ssbic`` and ``ssbic_eco`` from release build 10, with the same checks passing on that build.

Each figure below is in a table whose column or row names the run that produced it. Release build 7 is ``make signoff`` on a clean clone of commit 095e0a2, the commit of release 1.0.

Release 1.1
-----------

Release 1.1 adds the adaptation status register (address 0x33, interface notes, Adaptation status) as a functional ECO on release 1.0's final top, and the ECO'd top is the macro handed over from then on. The ECO adds 222 cells in the spine and moves, resizes or removes none. Its abstract LEF equals release 1.0's byte for byte, so the outline, pins, layers, blockages, supply mesh and bump plan below hold for both releases, and the tile is the same. Its views are built by ``make eco-views`` into build/eco/views: the LEF, the routed netlist, the SPEF, one SDC for each mode and one Liberty view for each corner.

The ECO'd top's timing at the ports and through both levels, from the flat timing check on release build 8 (commit 1f26d7c, release 1.1), which gave the same figures as run eco-1 (runs/eco.rst). Release 1.1 gives SIGNOFF PASS for ``ssbic_tile``, ``ssbic`` and the ECO'd top ``ssbic_eco``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (release build 7)
     - ECO'd top (release build 8)
   * - flat setup WNS, SS
     - +25.4 ps
     - +25.5 ps
   * - flat hold WNS, FF
     - +2.1 ps
     - +2.1 ps
   * - insertion, SS
     - 411.3 to 496.6 ps
     - 411.3 to 496.6 ps
   * - skew over the flops of both levels, SS
     - 66.3 ps
     - 66.3 ps
   * - input setup against the front end's clock, SS
     - +24.1 ps
     - +24.1 ps
   * - output hold against the demapper's clock, SS and FF
     - +50.6 ps and +5.5 ps
     - +51.0 ps and +5.6 ps
   * - power on the workload
     - 226.4 mW
     - 226.5 mW
   * - static IR drop, VDD and VSS
     - 1.042% and 0.944%
     - 1.042% and 0.944%

Release 1.2
-----------

Release 1.2 (commit d72449d) moves the top's clock schedule (block specification, Clock, Schedule) and is handed over as the ECO'd top of release build 10, ``make signoff`` on a fresh clone of that commit, which gives SIGNOFF PASS for ``ssbic_tile``, ``ssbic`` and ``ssbic_eco``. The RTL, the tile, the outline, the pins, the floorplan and the constraints are release 1.1's. The LEF of the top and of the ECO'd top is byte-equal to release 1.1's, and so are the tile's LEF and its three Liberty views, so the outline, pins, layers, blockages, supply mesh and bump plan below hold unchanged. What changes for the chip is the clock latency inside the macro and so the Liberty views of the top: three buffers at the ``clk`` pin delay the whole block, each SRAM is clocked from a root of its own ahead of the registers that write it, and the output registers are clocked late, near the demapper's clock.

Clock latencies, late arrivals from the ``clk`` pin. The flops, SRAM pins and insertion come from ``make flat-timing-eco`` on release build 10 and ``make flat-timing`` on release build 8; the tile clock pins and the SRAM leads from the flow's clock report of the routed top; the port registers from the ECO'd top's sign-off, whose mean lies midway between early and late arrival; the ``clk`` arcs from the ECO'd top's Liberty views (rising edge, the edge that clocks the block). Sign-off counts 545 port registers against release 1.1's 549, because four chain ends of the top's scan now fall on port registers:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.1 (release build 8)
     - release 1.2 (release build 10)
   * - SS, block pin to tile clock pin
     - 280 ps in 1.1, 360 ps in 1.2
     - 258.0 to 275.2 ps
     - 327.6 to 345.1 ps
   * - SS, tile clock pin to tile flops (tile report)
     - 250 ps in 1.1, 215 ps in 1.2
     - 170.5 to 191.2 ps
     - 170.5 to 191.2 ps
   * - SS, block pin to any flop or SRAM
     - 590 ps
     - 411.3 to 496.6 ps
     - 362.7 to 550.3 ps
   * - SS, block pin to any flop or SRAM, mean
     -
     - 452.3 ps
     - 520.5 ps
   * - SS, flops of both levels
     -
     - 411.3 to 477.6 ps
     - 476.8 to 550.3 ps
   * - SS, skew over the flops of both levels
     - 100 ps
     - 66.3 ps
     - 73.5 ps
   * - SS, SRAM clock pins
     -
     - 482.3 to 496.6 ps
     - 362.7 to 373.2 ps
   * - SS, SRAM write clock against its earliest write register
     - ahead by 70 ps at least in 1.2
     - 71 to 85 ps behind
     - 111.0 to 125.5 ps ahead
   * - SS, port registers, sign-off's mean and largest distance from it
     - 44.45 ps
     - 422.7 ps, 35.8 ps
     - 489.2 ps, 34.8 ps
   * - FF, block pin to any flop or SRAM
     - 590 ps
     - 264.3 to 313.2 ps
     - 230.7 to 348.2 ps
   * - FF, block pin to any flop or SRAM, mean
     -
     - 292.7 ps
     - 331.2 ps
   * - FF, skew over the flops of both levels
     - 100 ps
     - 45.1 ps
     - 50.2 ps
   * - FF, port registers, sign-off's mean and largest distance from it
     - 44.45 ps
     - 269.6 ps, 19.8 ps
     - 307.6 ps, 19.6 ps
   * - Liberty ``clk`` arcs, min and max clock tree path, SS
     -
     - 376.3 and 467.1 ps
     - 335.3 and 519.6 ps
   * - Liberty ``clk`` arcs, min and max clock tree path, TT
     -
     - 291.6 and 357.5 ps
     - 258.1 and 397.9 ps
   * - Liberty ``clk`` arcs, min and max clock tree path, FF
     -
     - 244.3 and 295.5 ps
     - 214.0 and 328.2 ps

At SS the earliest pin is the read clock of SRAM 3 and the latest is the output register ``out_data[210]_reg``; the earliest flop is ``delayed_sample[98]_reg``. At FF the latest flop is in a tile (``g_tile[3].u_tile/code_q[9]_reg``). The delay at the pin is three BUFx4, 77.8 ps at SS on the routed top in flat timing.

Ports against the outside clock (section Ports against the outside clock), from ``make flat-timing-eco``. The outside clock at FF is scaled from the macro's own mean insertion, so it moved with the schedule; the output hold margin is also given against release 1.1's scaled figure:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.1 (release build 8)
     - release 1.2 (release build 10)
   * - SS, outside clock latency
     -
     - 590.0 ps
     - 590.0 ps
   * - SS, front end to input registers, setup slack
     - 0 ps
     - +24.1 ps
     - +29.0 ps
   * - SS, front end to input registers, hold slack
     - 0 ps
     - +227.9 ps
     - +169.2 ps
   * - SS, output registers to demapper, setup slack
     - 0 ps
     - +163.3 ps
     - +134.9 ps
   * - SS, output registers to demapper, hold slack
     - 0 ps
     - +51.0 ps
     - +50.8 ps
   * - FF, outside clock latency, scaled
     -
     - 381.8 ps
     - 375.4 ps
   * - FF, front end to input registers, setup slack
     - 0 ps
     - +191.4 ps
     - +198.4 ps
   * - FF, front end to input registers, hold slack
     - 0 ps
     - +135.3 ps
     - +91.5 ps
   * - FF, output registers to demapper, setup slack
     - 0 ps
     - +320.9 ps
     - +277.7 ps
   * - FF, output registers to demapper, hold slack
     - 0 ps
     - +5.6 ps
     - +8.0 ps
   * - FF, output registers to demapper at 381.9 ps, hold slack
     - reported only
     -
     - +1.6 ps

A chip whose demapper clock at FF is later than 375.4 ps must rerun the flat timing check with its own figure: at release 1.1's 381.9 ps (the top's scaled figure in release build 8) the margin is +1.6 ps.

The ECO'd top of release 1.2 against release 1.1's, from its sign-off and the flat timing check on the same builds:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (release build 8)
     - release 1.2 (release build 10)
   * - sign-off setup WNS, SS
     - +22.1 ps
     - +65.3 ps
   * - sign-off hold WNS, FF
     - +3.8 ps
     - +4.9 ps
   * - flat setup WNS, SS
     - +25.5 ps
     - +39.4 ps
   * - flat hold WNS, FF
     - +2.1 ps
     - +2.3 ps
   * - flat hold WNS, SS
     - not measured
     - +13.0 ps (release build 12)
   * - flat setup WNS, FF
     - not measured
     - +233.5 ps (release build 12)
   * - placed cells of the top
     - 29,033
     - 27,569
   * - power on the workload
     - 226.5 mW
     - 225.9 mW
   * - static IR drop, VDD and VSS
     - 1.042% and 0.944%
     - 1.042% and 0.943%

Release build 12 (commit 86b3ab9) rebuilt this layout with the same figures, and its flat timing also measures hold at SS and setup at FF. The paths from tile outputs into the top's registers, whose hold the top's sign-off reads through the late-only clock-to-output arcs of the tile views, hold by +44.0 ps at SS (tile 13's ``cln_out[10]_reg`` to the exchange register ``cancelled_in[618]_reg``) and +17.9 ps at FF, against the tile view's 14.9 ps of late minus early arrival at SS.

The figures in the rest of this document are release build 7's unless a table names another run. Those of clock latency, insertion and the ports against the outside clock are superseded for release 1.2 by the tables above.

Outline
-------

The tiles stand in two rows of eight, north and south of a west-east spine that holds the top's logic and the four SRAMs. North tiles are placed R0 with their pins on their south edge, and south tiles are mirrored (MX) with their pins facing north, so every tile pin faces the spine. Column c holds positions c (north) and 15 - c (south). SRAM k stands upright between columns 2k and 2k + 1.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release build 7
   * - top die width
     -
     - 401.976 um
   * - top die height
     -
     - 307.8 um
   * - top die area
     -
     - 123,728 um2
   * - tile die width
     -
     - 48.168 um
   * - tile die height
     -
     - 125.82 um
   * - tile core width
     -
     - 47.736 um
   * - tile core height
     -
     - 124.2 um
   * - column pitch
     -
     - 50.256 um
   * - channel between tiles
     - 10 um
     - 2.088 um
   * - spine height
     -
     - 54.0 um
   * - spine, lower edge
     -
     - y = 126.9 um
   * - spine, upper edge
     -
     - y = 180.9 um

Pins
----

The top's signal pins are on M4, 0.24 um deep and 0.024 um wide, within the spine's height on the west or east edge. Pins are at least 0.144 um apart. The supply pins are the M9 straps, which run the full height of the die (see Supply mesh). The LEF also shows the ends of the M1, M2, M6 and M8 supply shapes at the west and east edges of the spine, which are not meant for connection. The pin placement below is read from the LEF of release build 7.

.. list-table::
   :header-rows: 1

   * - pins
     - direction
     - edge
     - layer
     - pins, release build 7
   * - ``in_valid``, ``in_type``, ``in_data``
     - in
     - west
     - M4
     - 258
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - west
     - M4
     - 3
   * - ``out_valid``, ``out_type``, ``out_data``
     - out
     - east
     - M4
     - 258
   * - ``scan_in``, ``scan_out``, chains 0 to 7, 24 to 31, 32 and 33
     - in, out
     - west
     - M4
     - 36
   * - ``scan_in``, ``scan_out``, chains 8 to 23, 34 and 35
     - in, out
     - east
     - M4
     - 36
   * - ``VDD``, ``VSS``
     - supply
     - top face
     - M9
     - 2

Data pins are grouped by position. On the west edge the groups run north to south in position order, so each north column's bus leaves from the upper half of the spine and each south column's bus from the lower half. The east edge is reversed within each half for the same reason. ``clk``, ``rst_n``, ``scan_en``, the valid and type pins and the top's own scan chains sit between the two halves of their edge, with ``clk`` at y = 153.9 um. The span of each group is given from its lowest to its highest pin edge.

.. list-table::
   :header-rows: 1

   * - position p
     - ``in_data[16p+15:16p]``, west, release build 7
     - ``out_data[16p+15:16p]``, east, release build 7
   * - 0
     - 177.648 to 180.360 um
     - 154.512 to 157.272 um
   * - 1
     - 174.096 to 176.808 um
     - 157.392 to 160.152 um
   * - 2
     - 170.496 to 173.208 um
     - 160.320 to 163.032 um
   * - 3
     - 166.944 to 169.656 um
     - 163.200 to 165.912 um
   * - 4
     - 163.344 to 166.056 um
     - 166.800 to 169.512 um
   * - 5
     - 160.512 to 163.224 um
     - 170.400 to 173.160 um
   * - 6
     - 157.632 to 160.344 um
     - 174.048 to 176.760 um
   * - 7
     - 154.800 to 157.464 um
     - 177.648 to 180.360 um
   * - 8
     - 150.336 to 153.000 um
     - 128.160 to 130.872 um
   * - 9
     - 147.456 to 150.168 um
     - 131.760 to 134.472 um
   * - 10
     - 144.576 to 147.288 um
     - 135.360 to 138.120 um
   * - 11
     - 141.744 to 144.456 um
     - 139.008 to 141.720 um
   * - 12
     - 138.864 to 141.576 um
     - 141.888 to 144.600 um
   * - 13
     - 135.312 to 138.024 um
     - 144.768 to 147.480 um
   * - 14
     - 131.712 to 134.424 um
     - 147.648 to 150.408 um
   * - 15
     - 128.160 to 130.872 um
     - 150.528 to 153.288 um

Scan chains 2t and 2t + 1 belong to tile t. The chains of the tiles in columns 0 to 3 use the west edge and those of columns 4 to 7 the east edge, because in functional mode a tile's last scan flop still times to its port. Each chain's input and output pins sit beside its tile's data group. Scan shift runs at 100 MHz with ``scan_en`` high, and ``scan_en`` must be held low in functional operation.

.. list-table::
   :header-rows: 1

   * - chain
     - registers, release build 7
     - inverting, release build 7
   * - 2t, of tile t
     - 1,135
     - yes
   * - 2t + 1, of tile t
     - 1,134
     - no
   * - 32
     - 1,183
     - yes
   * - 33, 34 and 35
     - 1,182
     - no

Tile pins
~~~~~~~~~

The tile's 431 signal pins are on its spine edge, alternately on M3 and M5, grouped by interface so that each group faces the spine register that serves it. The positions below are along that edge in the tile's frame, from the LEF of release build 7.

.. list-table::
   :header-rows: 1

   * - group
     - layers
     - from x, release build 7
     - to x, release build 7
   * - ``smp_code``, ``smp_win``
     - M3, M5
     - 1.044 um
     - 7.416 um
   * - ``dly_data``
     - M3, M5
     - 7.488 um
     - 8.952 um
   * - ``sym_in``, ``sym_out``
     - M3, M5
     - 9.036 um
     - 11.430 um
   * - ``beat_in``, ``beat_out``
     - M3, M5
     - 11.472 um
     - 17.262 um
   * - ``cln_in``, ``cln_out``
     - M3, M5
     - 17.328 um
     - 23.526 um
   * - ``scan_in``, ``rst_n``, ``clk``, ``scan_en``, ``phase``, ``scan_out``
     - M3, M5 (``clk`` on M5)
     - 23.616 um
     - 24.792 um
   * - ``soft_code``, ``soft_data``
     - M3, M5
     - 24.876 um
     - 26.904 um
   * - ``grad_data``
     - M3, M5
     - 27.000 um
     - 35.064 um
   * - ``tap_data``
     - M3, M5
     - 35.172 um
     - 44.424 um
   * - ``cfg_addr``, ``cfg_data``, ``cfg_valid``
     - M3, M5
     - 44.532 um
     - 47.106 um

Layers and supply
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - signal routing
     - supply
     - blocked in the LEF abstract
   * - tile
     - M2 to M6
     - M1 and M2 rails, M5 and M6 straps, pins on M6
     - M1 to M6 over (0.139, 0) to (47.952, 125.303) um of the 48.168 x 125.82 um outline
   * - top
     - M2 to M7
     - M1 and M2 rails, M5, M6 and M7 straps in the spine, M7 straps over the tiles, M8 and M9 mesh, pins on M9
     - M1 to M9 over the whole outline

The top's abstract blocks all routing layers, so chip signals must be routed around the macro. The chip connects to the supply only from above, at the M9 straps. Inside the macro, M7 runs north-south across the tiles, and west-east wiring stays in the spine on M4 and M6.

Supply mesh
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width, release build 7
     - pitch of each net, release build 7
     - straps of each net, release build 7
   * - M9
     - vertical, full die height
     - 1.6 um
     - 5.4 um
     - 74
   * - M8
     - horizontal
     - 1.6 um
     - 5.4 um
     - 55 VDD, 56 VSS
   * - M7, spine
     - vertical
     - 0.544 um
     - 10.368 um
     - 34
   * - M6, spine
     - horizontal
     - 0.288 um
     - 5.4 um
     - 10
   * - M5, spine
     - vertical
     - 0.12 um
     - 5.4 um
     - 66 VDD, 65 VSS

VDD and VSS straps alternate on M8 and M9, so straps of the two nets are 2.7 um apart. Over each tile the M7 straps stand on the tile's via-stack list, which lands a stack on the tile's M6 supply pins every 10.8 um (207 stacks on each tile, at most 9.636 um from a pin end). The tile's IR analysis is fed at exactly those stacks.

Bump plan
~~~~~~~~~

The chip must feed the macro from bumps placed as the block specification states (section Power). Each rail has a 16 um pad every 43.2 um in both directions, and the VSS pads stand 10.8 um west of and 21.6 um above the VDD pads. In release build 7 the VDD pads fall on 18 and the VSS pads on 29 of the 74 M9 straps of their rail, and the top's IR analysis feeds each strap under a pad over the length of the pad, with the positions below.

.. list-table::
   :header-rows: 1

   * - figure
     - VDD, release build 7
     - VSS, release build 7
   * - bumps
     - 63
     - 60
   * - columns
     - 9
     - 10
   * - rows
     - 7
     - 6
   * - first column, x
     - 14.8 um
     - 4.0 um
   * - last column, x
     - 360.4 um
     - 392.8 um
   * - first row, y
     - 21.6 um
     - 43.2 um
   * - last row, y
     - 280.8 um
     - 259.2 um
   * - pitch in x and y
     - 43.2 um
     - 43.2 um

Note that a 16 um pad centered on the first VSS column, at x = 4.0 um, reaches 4 um past the west edge of the die.

Clock and port timing
---------------------

``clk`` enters at the middle of the west edge. A buffered trunk on M6 and M7 feeds a fishbone with one tap for each column, which drives the clock pins of the column's two tiles and the top's registers of that column. The top's registers are delayed to match the tiles' internal trees. The input and output registers have separate roots, because they are also timed against the front end's and demapper's clock, which arrives 590 ps after the edge at ``clk``.

Insertion and skew
~~~~~~~~~~~~~~~~~~

Insertion is measured from the ``clk`` pin through both levels by the flat timing check (``make flat-timing``) on the netlists and SPEF of the two sign-off runs, with late arrivals. It covers 41,045 flop and SRAM clock pins. Skew is taken over the flops of both levels. The tile clock pins come from the top's report stage on the routed, extracted top, and the tile's internal tree from the tile's report stage, both at the slow corner only.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release build 7
   * - SS, block pin to tile clock pin, earliest
     -
     - 258.0 ps
   * - SS, block pin to tile clock pin, latest
     - 280 ps
     - 275.2 ps
   * - SS, tile clock pin to tile flops, earliest
     -
     - 170.5 ps
   * - SS, tile clock pin to tile flops, latest
     - 250 ps
     - 191.2 ps
   * - SS, block pin to any flop or SRAM, earliest
     -
     - 411.3 ps
   * - SS, block pin to any flop or SRAM, latest
     - 590 ps
     - 496.6 ps
   * - SS, block pin to any flop or SRAM, mean
     -
     - 452.2 ps
   * - SS, skew over the flops of both levels
     - 100 ps
     - 66.3 ps
   * - FF, block pin to any flop or SRAM, earliest
     -
     - 264.3 ps
   * - FF, block pin to any flop or SRAM, latest
     - 590 ps
     - 313.2 ps
   * - FF, block pin to any flop or SRAM, mean
     -
     - 292.7 ps
   * - FF, skew over the flops of both levels
     - 100 ps
     - 45.1 ps
   * - SS, port registers from the top's mean arrival (sign-off)
     - 44.45 ps
     - 35.6 ps

At the slow corner the earliest pin is ``g_ram[1].u_ram.write_data[0]_reg``, an input register of SRAM 1, the latest flop is ``delayed_sample[127]_reg``, and the latest pin is the read clock of SRAM 0. The column taps are SLVT buffers, which keeps the tile clock pins under their budget.

Ports against the outside clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The front end launches ``in_valid``, ``in_type`` and ``in_data`` at most 356 ps and at least 0 ps after its clock edge. The demapper captures ``out_valid``, ``out_type`` and ``out_data`` with 400 ps of output delay and no hold time, since none is given for it. Their clock arrives 590 ps after the edge at ``clk`` at the slow corner. At the fast corner that latency is scaled by the ratio of the macro's mean insertion at the two corners, because the outside trees are built of the same cells. The flat timing check gives these margins, with 27 ps of setup and 8 ps of hold uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release build 7
   * - SS, outside clock latency
     -
     - 590.0 ps
   * - SS, front end to input registers, setup slack
     - 0 ps
     - +24.1 ps
   * - SS, front end to input registers, hold slack
     - 0 ps
     - +227.9 ps
   * - SS, output registers to demapper, setup slack
     - 0 ps
     - +163.3 ps
   * - SS, output registers to demapper, hold slack
     - 0 ps
     - +50.6 ps
   * - FF, outside clock latency, scaled
     -
     - 381.9 ps
   * - FF, front end to input registers, setup slack
     - 0 ps
     - +191.3 ps
   * - FF, front end to input registers, hold slack
     - 0 ps
     - +135.4 ps
   * - FF, output registers to demapper, setup slack
     - 0 ps
     - +321.0 ps
   * - FF, output registers to demapper, hold slack
     - 0 ps
     - +5.5 ps

The input setup margin is smallest at the write-data registers of SRAM 1 (``g_ram[1].u_ram.write_data[35]_reg``), behind the decode of ``in_type``. The output hold margin at the fast corner (``out_data[52]``) is repaired by the ECO stage against the demapper's clock. Both margins are small. A chip whose front end or demapper clock differs from 590 ps must rerun the flat timing check with that latency.

Setup and hold
~~~~~~~~~~~~~~

Sign-off times each level with 5% OCV and extracted parasitics. The top's sign-off run reads the tile as its Liberty views, and the flat timing check times both levels together, setup and hold at SS and at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release build 7
   * - tile, setup slack at SS
     - 0 ps
     - +39.4 ps
   * - tile, hold slack at FF
     - 0 ps
     - +8.0 ps
   * - top sign-off, setup slack at SS
     - 0 ps
     - +22.9 ps
   * - top sign-off, hold slack at FF
     - 0 ps
     - +4.8 ps
   * - flat, setup slack at SS
     - 0 ps
     - +25.4 ps
   * - flat, hold slack at FF
     - 0 ps
     - +2.1 ps

Latency
-------

Slot n of the input is presented in cycle n, and output slot n carries its result. The block has no stall and no back-pressure. The port latency is measured by the top testbench at the ports (the ``bench_latency_cycles`` goal of the top's sign-off). The tap update is measured by the tap-delay test (``make tap-delay``) on the tap registers of all sixteen tiles, from the cycle in which the second slicer's error register loads.

.. list-table::
   :header-rows: 1

   * - path
     - limit
     - measured
     - run
   * - input port to output port
     - 32 cycles
     - 27 cycles
     - release build 7, top sign-off bench
   * - second slicer's error to new model taps in every tile
     - 16 cycles
     - 8 cycles
     - ``make tap-delay``, frozen RTL
   * - accumulator write packet to new model taps in every tile
     -
     - 6 cycles
     - ``make tap-delay``, frozen RTL

A configuration packet acts part-way along the pipeline, so a write can change data words that entered before it. The cycle from which each register holds a new value, and the first data word that uses it, are given in the interface description (section Timing of configuration). The bench's configuration and adaptation cases check them against the reference model, and pass on the RTL and on the synthesized and routed netlists in release build 7.

Reset and start-up
------------------

``rst_n`` is asynchronous at the pin and enters a two-flop synchronizer, so the chip may assert and release it without regard to ``clk``. Its minimum length and the first slot accepted after it are given in the interface description (section Reset). The route from the pin to the synchronizer is held to one clock period. A reset returns every configuration register to its reset value, so a chip that uses another pulse shape or beat offset writes them again with configuration packets after each reset, before data.

Broadcast fanout
----------------

The broadcast fanout check (``make check-tile``, ``make check-top``) counts the loads of each tap, configuration and reset-tree register, through buffers and inverters, on the routed database. The limit of 24 loads applies to each register.

.. list-table::
   :header-rows: 1

   * - level
     - group
     - limit
     - registers, release build 7
     - worst fanout, release build 7
   * - tile
     - tap
     - 24
     - 100
     - 17
   * - tile
     - configuration
     - 24
     - 22
     - 20
   * - tile
     - reset
     - 24
     - 29
     - 21
   * - top
     - tap
     - 24
     - 720
     - 10
   * - top
     - configuration
     - 24
     - 232
     - 15
   * - top
     - reset
     - 24
     - 158
     - 23

The worst registers are the tile's model-tap bit ``tap_q[77]``, its configuration data bit ``cfg_data_q[2]`` and its reset leaves, and at the top the rounded model taps that feed the eight column copies, the configuration bus copy inside the LMS update (``u_lms.bus_data[11]``) and the five reset leaves of the gradient total.

Each copy is a register of the RTL, kept through synthesis. Sign-off's equivalence checks prove the registers of each level's routed netlist equal to its synthesized netlist and to the RTL, so no register is cloned in placement. The copies are these:

.. list-table::
   :header-rows: 1

   * - level
     - register
     - copies
   * - top
     - configuration write bus (valid, address, data)
     - one for each column, serving its two tiles
   * - top
     - rounded model taps
     - one for each column, serving its two tiles
   * - top
     - configuration bus inside the LMS update
     - one, placed apart from the column copies
   * - top
     - adaptation step
     - one for each of the ten accumulators
   * - top
     - reset tree
     - a root copy, one for each column, and leaves in each module
   * - tile
     - bits 2 and 3 of each low nibble of the model taps
     - a second copy, serving half of their product rows
   * - tile
     - reset
     - two boundary copies and 27 leaves

The tile's tap copy was chosen from the routed tile, where those 20 bits drove up to 29 loads.

Power and static IR drop
------------------------

Power is taken by sign-off at the typical corner on the workload run of the top testbench, at 889 ps. Each tile counts with the power of its own sign-off run.

.. list-table::
   :header-rows: 1

   * - part
     - release build 7
   * - each tile
     - 10.19 mW
   * - sixteen tiles
     - 163.0 mW
   * - four SRAMs
     - 32.9 mW
   * - the top's own cells
     - 30.6 mW
   * - block
     - 226.4 mW

The parts are rounded.

Static IR drop
~~~~~~~~~~~~~~

The 3% limit for each rail is shared out as 0.8% in the tile and 2.2% in the top, because the drops add. The percentages are of the 0.7 V supply that the analysis applies.

.. list-table::
   :header-rows: 1

   * - level
     - rail
     - limit
     - drop, release build 7
     - drop in mV, release build 7
     - verdict, release build 7
   * - tile
     - VDD
     - 0.8%
     - 0.315%
     - 2.2 mV
     - pass
   * - tile
     - VSS
     - 0.8%
     - 0.389%
     - 2.72 mV
     - pass
   * - top
     - VDD
     - 2.2%
     - 1.042%
     - 7.29 mV
     - pass
   * - top
     - VSS
     - 2.2%
     - 0.944%
     - 6.61 mV
     - pass

The top's worst points are SRAM 2 (VDD) and SRAM 1 (VSS) in the spine. With the tile's drop added, the worst rail stays at 1.43% (VSS) of the 3% budget. runs/top_ir.rst shows the drop map.

Size
----

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - tile, release build 7
     - top, release build 7
     - both levels, release build 7
   * - synthesized cells
     -
     - 23,954
     - 17,933
     - 401,197
   * - logic cells, buffers and ties aside (sign-off's count)
     -
     - 22,957
     - 17,334
     - 384,646
   * - placed cells
     -
     - 25,149
     - 28,811
     - 431,195
   * - SLVT cells
     -
     - 1,066
     - 837
     - 17,893
   * - SLVT share
     - 35%
     - 4.2%
     - 2.9%
     - 4.1%
   * - utilization
     - about 60% (tile)
     - 58.7%
     - 82.5%
     -

The figures for both levels count each tile sixteen times. The top's utilization counts the tiles and SRAMs as placed area over the die. The top's 4,064 um2 of standard cells fill 20.7% of the 19,665 um2 of rows in the spine.

Open misses
-----------

None at either level in release build 7. The sign-off misses of release build 3 (clock slew at TT, signal slew at SS, DRC on the trunk and static IR drop of the top) and the port skew and routing misses of release builds 5 and 6 were closed at their causes, as runs/release.rst records.

What is not checked or is an estimate
-------------------------------------

Sign-off runs the DRC deck on a random draw of windows, so part of each die was not checked in release build 7. Markers in rules that stock blocks of the kit also break are counted but not judged.

.. list-table::
   :header-rows: 1

   * - level
     - windows checked, release build 7
     - windows in the die, release build 7
     - markers not judged, release build 7
   * - top
     - 255
     - 1,271
     - 230,815
   * - tile
     - 36
     - 65
     - 10,335

- The SRAMs have a typical timing view only. The functional and shift constraints derate their cell delays by 10% early and late, and every path through them is an estimate. The worst hold path of the top and the latest clock pin both end at an SRAM.
- The SRAMs are black boxes in DRC and LVS, taken as their LEF pins.
- Power and IR drop count each SRAM at about 8.2 mW, the 6.2 mW of its typical view on the workload plus the 2 mW that the specification sets for the IR analysis. Both figures are estimates.
- Activity comes from a simulation without cell delays, so glitch power is left out.
- The kit has no LVS deck. The GDS metal and vias were traced to the cells' pins, and no device was extracted. At the top the tiles were traced to their pins and not checked inside.
- The kit has no antenna rules, so antennas are not checked.
- One set of RC rules serves the slow and the fast corner.
- The tile clock pins and the tile's internal tree were measured at the slow corner only.
- Flat timing through both levels covers the functional mode at SS and FF only. The shift mode and the typical corner are timed by sign-off with the tiles' Liberty views.
- The demapper's hold time is taken as 0 ps, and the outside clock at the fast corner is scaled from the macro's insertion rather than given.
- Equivalence was proven with ``scan_en`` at 0 only.
- The analysis feeds the top from ideal sources at the bump pads, with no bump or package resistance.

Views
-----

``make`` writes the hand-off views of each level from the routed database and its extracted parasitics, those of the tile into build/tile/views/ and those of the top into build/top/views/. The GDS of each level is build/tile/final.gds and build/top/final.gds.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``ssbic_tile.lef``, ``ssbic.lef``
     - abstract LEF: outline, pins and blocked layers
   * - ``ssbic_tile_ss.lib``, ``ssbic_tile_tt.lib``, ``ssbic_tile_ff.lib``
     - Liberty timing model of the tile at one corner, library ``ssbic_tile_<corner>``, cell ``ssbic_tile``
   * - ``ssbic_ss.lib``, ``ssbic_tt.lib``, ``ssbic_ff.lib``
     - Liberty timing model of the top at one corner, library ``ssbic_<corner>``, cell ``ssbic``
   * - ``ssbic_tile.v``, ``ssbic.v``
     - routed netlist without fill and tap cells, in which the top holds the tiles and the SRAMs as instances
   * - ``ssbic_tile.spef``, ``ssbic.spef``
     - extracted parasitics, one set for all corners, the top's covering its own nets only
   * - ``ssbic_tile.func.sdc``, ``ssbic_tile.shift.sdc``, ``ssbic.func.sdc``, ``ssbic.shift.sdc``
     - constraints of the functional and the scan shift mode

Timing models
~~~~~~~~~~~~~

Each Liberty model is written by OpenROAD's ``write_timing_model`` in a session with one corner loaded, because with several corners loaded the fast model takes the slow clock-to-output. The session reads the routed database, its SPEF and a copy of the functional constraints without ``set_driving_cell``, since the driving cell would otherwise be counted into the arcs. The clock is propagated from the pin with no source latency. The model of the top times each tile through the tile model of the same corner, and the SRAMs through the kit's ``fakeregfile_64x64`` view. That view is typical only, so it serves all three corners of the top model, and the library comment says so.

A model holds nominal delays, because ``write_timing_model`` leaves out the port delays, loads and OCV derates of the constraints. The chip applies its own. Each input has a setup and a hold arc to ``clk``, the worst margin over the registers that it reaches. Each output has a clock-to-output arc as a table over its load. The ``clk`` pin carries the earliest and latest latency from the pin to the registers. At the top these figures end at the tile clock pins and the SRAMs, so the insertion to the flops is taken from flat timing (section Insertion and skew). ``scan_en`` has no arc, since the functional constraints hold it at 0.

Constraints
~~~~~~~~~~~

The committed constraints take their port budgets from the register whose clock arrival is nearest the mean, which signoff's helper finds while the constraints are read. The hand-off SDC of each mode is written in a session with the routed database and its SPEF at SS, TT and FF. It names the register that the helper chose there as the ``-reference_pin`` of the port delays, and it propagates the clock. It reads no other file.

View check
~~~~~~~~~~

``make check-views`` checks the views of both levels. It reads the logs of ``make flat-timing`` and fails unless that run read the routed database that the views were written from. ``make signoff`` runs both on the build that it makes.

.. list-table::
   :header-rows: 1

   * - check
     - compared
     - limit
   * - pins
     - signal pins of the LEF, pins of each Liberty model and ports of the netlist: names, directions and bus widths
     - equal
   * - routed timing
     - each model against the hand-off netlist and SPEF timed in a new session at the same corner, the way the model is made: setup and hold margin of each input and edge, clock-to-output of each output and edge, and the latencies of the clock pin
     - 0.5 ps
   * - typical model
     - clock-to-output arcs of the TT model against those of the SS and FF models
     - between them, within 0.5 ps
   * - flat timing, top only
     - the port that binds each of the four port figures of flat timing at SS and FF, its path taken back to nominal delays, against the model arc of that port and edge
     - 6 ps
   * - constraints
     - the hand-off SDC of each mode in a new OpenROAD session with the hand-off netlist and SPEF, the kit's SS libraries and, at the top, the SRAM view and the SS tile model
     - no warning, no file read, each clock with a source and propagated, no unclocked register, the same unconstrained endpoints as the committed SDC, and ``report_checks`` finds a setup and a hold path
   * - files
     - all SDC files in the views folders
     - none sources or opens a file

Both sides of the routed comparison are timed by the same engine from the same data, so its limit only allows for the five decimals of the Liberty file and the interpolation of the load table. Flat timing drives ``clk`` and the data ports through the driving cell of the constraints, which the models leave out, and in release build 7 this made flat arrivals up to 5 ps later. The flat limit allows 1% of the 590 ps insertion. The check was seen to fail on a LEF with one pin removed, on the FF model put in place of the SS model under the SS library name (at both levels), on a tile model written with the driving cell, and on a functional SDC with a misspelled port pattern and a ``source`` line.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - tile, release build 7
     - top, release build 7
   * - largest difference from the routed timing, SS, TT and FF
     - 0.5 ps
     - 0.00 ps
     - 0.00 ps
   * - largest difference from flat timing, SS and FF
     - 6 ps
     -
     - 5.0 ps
   * - late minus early clock-to-output, SS
     -
     - 14.9 ps
     - 21.0 ps
   * - late minus early clock-to-output, TT
     -
     - 10.1 ps
     - 15.1 ps
   * - late minus early clock-to-output, FF
     -
     - 7.4 ps
     - 11.6 ps
   * - endpoints and ports that the shift SDC leaves unconstrained in OpenSTA
     -
     - 219
     - 248

These views were written from the routed databases of release build 7 by its ``make signoff``.

What the views do not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A clock-to-output arc is the late arrival only, because ``write_timing_model`` writes no early one. Hold at the outputs read through a model is optimistic by the late minus early figures above. The sign-off run of the top reads the tile models, so its hold at the spine registers that capture tile outputs is optimistic by the tile figure. Flat timing times those paths with the early arrival and holds hold to 0 ps at SS and FF (section Release 1.2). Hold at the demapper must be taken from flat timing (section Ports against the outside clock), not from the top model.
- The SRAMs have a typical view only. The top model uses it at all corners, and the 10% derate that the constraints put on the SRAMs is left out of the model with the other derates. The clock latency to the SRAM clock pins rests on that view.
- The models cover the functional mode only. The shift mode is given by its SDC with the netlist and SPEF.
- OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in the shift mode it leaves the scan inputs of gated registers untimed (the unconstrained endpoints above), with the hand-off SDC as with the committed one. Sign-off times them.
- ``rst_n`` of the top is asynchronous and bounded by a maximum delay in the constraints. Its arc in the top model is a setup arc only, which counts the clock latency of the synchronizer, and the chip should treat the pin as asynchronous.
- The models list ``VDD`` and ``VSS`` as inputs without arcs, not as supply pins. The LEF gives them as supply pins.
- The TT models are not compared with flat timing, which runs at SS and FF only.
