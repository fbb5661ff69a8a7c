Runs
====

Each row is one run of the flow. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 27 ps setup uncertainty, in ps. Runs before routing have no DRC count, and runs before global route no overflow.

.. list-table::
   :header-rows: 1
   :widths: 10 10 18 10 10 10 10 8 14

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
   * - tile-1
     - before 802e4d8
     - placement, ``EQ_TAPS`` = 3, ABC target 889 ps
     - -29.8
     - -43.8
     - not run
     -
     -
     - 20,556 cells, 50%
   * - tile-2
     - before 802e4d8
     - placement, ABC target 600 ps
     - +50.0
     - 0
     - not run
     -
     -
     - 20,556 cells, 50%
   * - tile-3
     - before 802e4d8
     - placement, ``EQ_TAPS`` = 2
     - +4.1
     - 0
     - not run
     -
     -
     - 16,851 cells, 50%
   * - tile-4
     - 802e4d8
     - placement, ``EQ_TAPS`` = 4
     - +35.0
     - 0
     - not run
     -
     -
     - 24,045 cells, 3,137 um2 synthesized, core 47.7 x 143.1 um, 50%
   * - top-1
     - 303d097
     - placement
     - -19.3
     - -44.5
     - +12.6
     -
     -
     - 26,596 cells, 3,261 um2, spine rows 16.6%, die 402.0 x 345.6 um
   * - top-1
     - 303d097
     - global route
     - -43.7
     -
     -
     - none
     -
     - as above

   * - top-2
     - c12362e
     - placement, tile scan ports by column
     - +74.5
     - 0
     - +12.1
     -
     -
     - 26,486 cells, 3,249 um2, spine rows 16.5%, die 402.0 x 345.6 um
   * - tile-5
     - b7fae9c
     - routed, extracted, signed off once
     - +39.4
     - 0
     - +8.8 (FF)
     - none
     - 0
     - 3,483 um2 of cells, 51.6%
   * - top-3
     - b144a11
     - placement with scan flops
     - +19.8
     - 0
     - +22.4
     -
     -
     - four top chains of 1,182 to 1,183
   * - top-3
     - b144a11
     - clock tree, repaired
     - +8.0
     - 0
     - +9.6 (FF)
     -
     -
     - 690 clock, 22 delay and 2,299 hold buffers
   * - top-3
     - b144a11
     - global route, repaired
     - +4.6
     - 0
     - +8.3 (FF)
     - none
     -
     - 116,440 um2 including the tiles
   * - top-3
     - b144a11
     - detailed route
     - not extracted
     -
     -
     -
     - 0
     -
   * - tile-6
     - 3ec68f7
     - routed, extracted; tap copies, frozen outline
     - +39.4
     - 0
     - +6.7 (FF)
     - none
     - 0
     - 23,954 cells, 59%
   * - top-4 D
     - before eb62594
     - global route, trunk on M6 and M7
     - +2.0
     - 0
     - +12.0 (FF)
     - none
     -
     - skew 87.2 ps, tile pins 248 to 264 ps
   * - top-5
     - before ace72dd
     - global route, port-register roots
     - +6.4
     - 0
     - +12.0 (FF)
     - none
     -
     - skew 79.8 ps, ports pass at SS and FF
   * - release-1
     - eb62594
     - tile signed off; top stopped in tree route
     - +39.4 (tile)
     - 0
     - +8.0 (tile, FF)
     - none
     - 0 (tile)
     - tile 3,448 um2 of cells, 58.7%
   * - release-2
     - 75d10aa
     - both levels to GDS and signed off once
     - -1.7 (top)
     - -1.7
     - +2.2 (top, FF)
     - none
     - 28 (top)
     - top 27,499 cells placed, 543,673 um of wire
   * - release-3
     - ace72dd, sign-off at 2b640cf
     - both levels to GDS, signed off; flat timing passes
     - +17.8 (top)
     - 0
     - +4.8 (top, FF)
     - none
     - 10 (top)
     - top 28,854 placed cells, 4,046 um2; tile 58.7%
   * - release-4
     - b4d8cdc
     - both levels to GDS with the ECO stage; tile signed off, top fails on two port figures
     - -3.9 (top)
     - -3.9
     - +4.6 (top, FF)
     - none
     - 0 (top)
     - top 29,412 placed cells, 4,094 um2; IR 1.056%
   * - top-7
     - 3ea8b9d
     - global route, from release-4's scan database, port registers held near their ports
     - +17.8
     - 0
     - +12.0 (FF)
     - 0
     -
     - input setup +22.8, output setup +179.2, output hold +15.6 (FF) against the outside clock; 10 slew pins
   * - release-5
     - 6aebf18, ECO stage and after at 2c00909
     - both levels to GDS with the ECO stage; tile signed off, top fails on port skew and one M6 spacing marker
     - +23.4 (top)
     - 0
     - +4.4 (top, FF)
     - none
     - 1 (top)
     - top 28,756 placed cells, 4,061 um2; IR 1.042%; flat skew 105.0
   * - top-8
     - f8877c8
     - global route, from top-7's placed database (release-5 placed alike), port roots capped at the mean clock arrival plus the port skew limit; run on 4 threads and again on the pinned 8, with the same result
     - +38.9
     - 0
     - +12.0 (FF)
     - 0
     -
     - port registers 412.5 to 443.6 ps against a mean of 406.4 ps (release-5 at global route: up to 482.8 against 412.0); input setup +19.2, output setup +226.2, output hold +12.3 (FF) against the outside clock
   * - top-8, routed
     - f8877c8
     - detailed route of top-8 on 8 threads, extracted, before the ECO stage (flow reports, not sign-off)
     - +62.9
     - 0
     - +2.0 (FF)
     -
     -
     - port registers to 47.4 ps after the mean clock arrival (inputs; outputs to 30.2), over the 44.45 ps limit; against the outside clock input setup +39.5, output hold -3.0 (FF); 21 slew pins
   * - release-6
     - 8d0b9a7
     - both levels to GDS; tile signed off, top fails on one M6 short between the trunk and an ECO wire
     - +48.3 (top)
     - 0
     - +5.6 (top, FF)
     - none
     - 1 short (top)
     - port skew 31.3 of 44.45; flat skew 79.0, input setup +23.2, output hold +0.4 (FF) against the outside clock; tile clock pins to 281.4 ps; IR 1.042%; 226.4 mW
   * - release-6, ECO again
     - 14b286d
     - ECO stage alone on release-6's routed database, with obstructions beside the trunk's wide wires for the route
     -
     -
     -
     -
     - 0 at the router's end
     - 871 violations at the start, 0 after four iterations, no clock net rerouted; the ECO wire of the short moved 224 nm clear of the trunk; sign-off's routing check passed after fill
   * - release-7 (release 1.0)
     - 095e0a2
     - both levels to GDS with the ECO stage; SIGNOFF PASS at both levels
     - +22.9 (top)
     - 0
     - +4.8 (top, FF)
     - none
     - 0
     - top 28,811 placed cells, 4,064 um2; port skew 35.6; flat skew 66.3; tile clock pins to 275.2 ps; IR 1.042%; 226.4 mW
   * - eco-1
     - 0554359
     - adaptation status ECO on release build 7's final top, routed, filled and signed off; fails only the rerouted-net goal and the record (runs/eco.rst)
     - +22.1 (ECO'd top)
     - 0
     - +3.8 (top, FF)
     - none
     - 0
     - 222 cells added, 0 moved; 29,033 placed cells, 4,093 um2; port skew 35.8; flat skew 66.3; IR 1.042%; 226.5 mW
   * - release-8 (release 1.1)
     - 1f26d7c
     - release 1.0's tile and top, then the adaptation status ECO; SIGNOFF PASS for ssbic_tile, ssbic and ssbic_eco
     - +22.1 (ECO'd top)
     - 0
     - +3.8 (ECO'd top, FF)
     - none
     - 0
     - as eco-1: 222 cells added, 565 nets rerouted, 29,033 placed cells
   * - top-9
     - before 4ca831f
     - tree stage of release build 8's placed top with three BUFx4 at the pin and the SRAM roots on the column taps (runs/clock_schedule.rst)
     - +63.3
     - 0
     - +10.3 (FF)
     - not routed
     - not run
     - 1,982 hold buffers, 102 of them at SRAM write data; tile clock pins 317.7 to 325.0 ps
   * - top-10
     - 4ca831f
     - top-9 with the SRAM roots on the fishbone's halves and the scan chains ordered by clock root, through detailed route, the ECO stage and the adaptation status ECO (flow reports)
     - +64.5 (routed)
     - 0
     - +5.2 (FF, routed)
     - none
     - one M6 short, as release-9
     - 27,350 placed cells, 1,856 hold buffers; +29.1 and 1,850 hold buffers at global route
   * - release-9
     - 4ca831f
     - fresh clone; tile SIGNOFF PASS, top SIGNOFF FAIL on one short at the ECO stage; stopped during the adaptation status ECO (runs/release.rst)
     - +65.2 (top)
     - 0
     - +4.6 (top, FF)
     - none
     - 1 short
     - 27,350 placed cells, 3,950.8 um2; 225.77 mW; port skew 34.6; flat skew 73.4
   * - top-11
     - d72449d
     - the top's ECO stage again on top-10's routed top with strips inside the trunk's wide wires, then the adaptation status ECO; sign-off routing, lvs and drc of the top, and the ECO'd top's sign-off without bench, drc and power
     - +65.3 (ECO'd, flow)
     - 0
     - +4.8 (ECO'd, FF, flow)
     - none
     - 0 shorts
     - 27,569 placed cells in the ECO'd top, 1,865 hold buffers
   * - release-10 (release 1.2)
     - d72449d
     - fresh clone; SIGNOFF PASS for ssbic_tile, ssbic and ssbic_eco, --release passes on the tile and the ECO'd top (runs/release.rst)
     - +65.3 (top and ECO'd top)
     - 0
     - +4.6 (top, FF), +4.9 (ECO'd top, FF)
     - none
     - 0
     - 27,350 and 27,569 placed cells, 1,856 and 1,865 hold buffers; 225.77 and 225.85 mW; flat skew 73.3 and 73.5
   * - release-11
     - aa78e13
     - fresh clone, ``make signoff`` with the own checks; SIGNOFF FAIL for ssbic_tile and ssbic on the lock check alone (the speed grade's locked limits missing), own checks of both levels pass; stopped in the ECO stage
     - +65.3 (top)
     - 0
     - +4.6 (top, FF); flat +13.0 (SS), +2.3 (FF)
     - none
     - 0
     - release-10's figures
   * - release-12
     - 86b3ab9
     - fresh clone, ``make signoff`` with the own checks; SIGNOFF PASS for ssbic_tile, ssbic and ssbic_eco and every own check passes (runs/release.rst)
     - +65.3 (top and ECO'd top)
     - 0
     - +4.6 (top, FF), +4.9 (ECO'd top, FF); flat +13.0 (SS), +2.3 (FF)
     - none
     - 0
     - release-10's figures; flat setup at FF +233.7
   * - release-13
     - 890c145
     - fresh clone, ``make signoff`` with the own checks, the scan shift check now holding the chain order; SIGNOFF PASS for ssbic_tile, ssbic and ssbic_eco, every own check passes, and ``--release`` passes for the tile (28) and the ECO'd top (31) (runs/release.rst)
     - +65.3 (top and ECO'd top)
     - 0
     - +4.6 (top, FF), +4.9 (ECO'd top, FF); flat +13.0 (SS), +2.3 (FF)
     - none
     - 0
     - release-12's figures

The placed tile runs time register to register with a quick clock tree built in the report session. The top runs use an ideal clock and the tile's slow-corner view from its placed database, so they are estimates until the top is built on the routed tile's views. Run tile-5 gives the sign-off figures: setup at SS, hold at FF.

The release builds are ``make signoff`` on a clean clone (runs/release.rst). Slack there is sign-off's: the tile's from its own run, the top's from the top's run with the tile's Liberty views.

RTL freeze
----------

The RTL is frozen at commit 3ec68f7, the last change that a report asked for (the tap copies against the fanout of run tile-5, and the named data input of the channel model for the four-state simulation). From then on an RTL change needs a reason from a report, a review or a failing test. One change has come since: commit 2e4cae4, asked for by a failing test (the reset case caught the output register passing a gap slot's word at cycle 869; the word is now zeroed).
