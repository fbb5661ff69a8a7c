Clock schedule
==============

Release 1.2 moves the top's clock schedule so that the output registers sit near the demapper's clock and the SRAMs are clocked ahead of the registers that write them (plan, Clock). The RTL, the tile and its views, the outline, the pins, the floorplan, the constraints and the repair margins are those of release 1.1.

Runs top-9 and top-10 were made in a working checkout whose build folder held release build 8's tile and the top's database up to global placement. Run top-9 put three BUFx4 at the pin and the SRAM roots on the column taps, and was judged at the tree stage. Run top-10 moved the SRAM roots to the fishbone's halves and ordered the scan chains by clock root, and was carried through global route, detailed route, the top's ECO stage and the adaptation status ECO. Release build 9 is ``make signoff`` on a fresh clone of commit 4ca831f, which holds top-10's flow. Its tree-stage, global-route and routed reports are byte-equal to top-10's (runs/release.rst).

Cause
-----

The hold buffers were counted on release build 8's final top with ``make hold-buffers`` (flow/checks/hold_buffers.py), by what each buffer's output reaches through buffers and inverters. Of its 28,811 placed cells, 3,322 were hold buffers: 1,468 reached ``out_*`` ports, 747 reached SRAM pins, 704 reached scan inputs only and 403 reached other logic. A buffer that reaches a scan input and also a D pin counts as other logic, which puts 19 buffers there that a count of scan inputs alone would not.

The output registers were clocked at the block's mean, 448.3 ps at SS for ``out_data[118]_reg``, while the demapper captures at 590 ps. Each ``out_*`` bit carried up to twelve hold buffers against the demapper, and that chain was the top's worst setup path in sign-off (``out_data[118]``, +22.9 ps at SS). The SRAM clock pins hung beside a leaf of their column's tree at 479.8 to 494.1 ps, 71 to 85 ps after the write-data registers, the earliest sinks of the block at 408.8 ps. With the SRAM's hold time of 50 ps at every corner, each write-data bit needed up to seven buffers. Most of the shift-mode buffers between clock roots sat on links from an input register to a later register of its column.

Schedule
--------

Late arrivals at SS from the ``clk`` pin, from the flow's clock report of the routed top (final_clock.txt) and from flat timing:

.. list-table::
   :header-rows: 1

   * - figure
     - release build 8 (1.1)
     - release build 9 (1.2)
   * - delay at the pin, three BUFx4
     - none
     - about 70 ps routed (81 ps at the tree stage)
   * - tile clock pins (flow report)
     - 258.0 to 275.2 ps
     - 327.6 to 345.2 ps
   * - top flops (flow report)
     - 408.8 to 475.1 ps, mean 446.7 ps
     - 475.4 to 548.8 ps, mean 518.4 ps
   * - SRAM clock pins (flat)
     - 482.3 to 496.6 ps
     - 362.7 to 373.2 ps
   * - SRAM lead over its earliest write register (flow report)
     - 71 to 85 ps behind
     - 111.0 to 125.6 ps ahead
   * - latest flop (flat)
     - 477.6 ps, ``delayed_sample[127]_reg``
     - 550.2 ps, ``out_data[210]_reg``
   * - latest pin of any kind (flat)
     - 496.6 ps, SRAM 0 read clock
     - 550.2 ps, ``out_data[210]_reg``
   * - mean insertion, SS and FF (flat)
     - 452.2 ps, 292.7 ps
     - 520.5 ps, 331.2 ps
   * - skew over the flops of both levels (flat)
     - 66.3 ps
     - 73.4 ps
   * - port registers from sign-off's mean
     - 35.6 ps (limit 44.45 ps)
     - 34.6 ps
   * - outside clock at FF, scaled (flat)
     - 381.9 ps
     - 375.4 ps

Hold buffers
------------

Counted with ``make hold-buffers`` on each stage's database, by group. The deepest chain is the longest series of hold buffers wired one after another.

.. list-table::
   :header-rows: 1

   * - database
     - out_*
     - SRAM
     - scan only
     - other
     - total
     - deepest
   * - release build 8, tree stage
     - 1,442
     - 716
     - 614
     - 383
     - 3,155
     - 7
   * - run top-9, tree stage
     - 559
     - 102
     - 724
     - 597
     - 1,982
     - 4
   * - run top-10, tree stage
     - 487
     - 57
     - 511
     - 674
     - 1,729
     - 3
   * - release build 8, global route
     - 1,449
     - 732
     - 700
     - 399
     - 3,280
     - 7
   * - run top-10, global route
     - 487
     - 64
     - 589
     - 710
     - 1,850
     - 4
   * - release build 8, final top
     - 1,468
     - 747
     - 704
     - 403
     - 3,322
     - 7
   * - release build 9, final top
     - 487
     - 64
     - 591
     - 714
     - 1,856
     - 4
   * - target against release build 8
     - 734 at most
     - 186 at most
     - 704 at most
     -
     - 2,214 at most
     -
   * - release build 8, ECO'd top
     - 1,468
     - 748
     - 713
     - 403
     - 3,332
     - 7
   * - run top-11, ECO'd top
     - 487
     - 64
     - 600
     - 714
     - 1,865
     - 4

.. image:: hold_buffers_release8.png
   :width: 600

.. image:: hold_buffers_release9.png
   :width: 600

The hold buffers of the final top, release build 8 above and release build 9 below, by group: ``out_*`` in red, SRAM in blue, scan only in green, other in orange. The ``out_*`` group stands at the east end of the spine beside the output pins, and the SRAM group beside the SRAMs' pin edges.

The ``out_*`` group fell to a third and the SRAM group to a twelfth. The SRAM group's remaining buffers sit on write-data registers that also drive a tile's sample-window input, whose tile flops are clocked later than the input registers. The scan group fell by 113, where the chains no longer cross from input registers to later roots, and the rest of it lies on links within one root. The other group grew by 311, almost all on the ``in_*`` paths: sign-off's budgets count from a reference register whose early arrival at FF lies about 30 ps before the late arrival of the westmost input registers, and the added delay at the pin adds about 5 ps of that at FF (``in_data[241]`` to ``g_ram[0].u_ram.write_data[49]_reg``, +4.6 ps at FF after three hold buffers).

Timing, power and cells
-----------------------

Release build 8 is release 1.1's top. Release build 9's top is the top of this schedule before its ECO stage's short was fixed (runs/release.rst); run top-11 reran only that stage, so the timing, power and cell figures below stand for it within the few cells of that stage. Sign-off figures come from each build's own top sign-off, flat figures from ``make flat-timing`` on the same build (runs/excerpts/release9_flat_timing.txt, runs/excerpts/release9_power_groups.txt).

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release build 8 (1.1)
     - release build 9
   * - top placed cells (sign-off)
     - below 28,811
     - 28,811
     - 27,350
   * - top cell area (sign-off)
     -
     - 4,064.4 um2
     - 3,950.8 um2
   * - power on the workload (sign-off)
     - at most 226.4 mW
     - 226.43 mW
     - 225.77 mW
   * - of which the top's hold buffers
     -
     - 1.546 mW
     - 0.684 mW
   * - of which the top's clock tree
     -
     - 5.944 mW
     - 5.972 mW
   * - of which the top's other cells
     -
     - 23.085 mW
     - 23.273 mW
   * - of which the SRAMs, as the report gives them
     -
     - 24.880 mW
     - 24.863 mW
   * - setup at SS (sign-off)
     - at least +20.9 ps
     - +22.9 ps, ``out_data[118]``
     - +65.2 ps, ``out_data[254]``
   * - hold at FF (sign-off)
     - at least +2.8 ps
     - +4.8 ps
     - +4.6 ps
   * - worst ``out_*`` setup at SS (sign-off)
     - better than +22.9 ps
     - +22.9 ps
     - +65.2 ps
   * - setup at SS (flat)
     - at least +23.4 ps
     - +25.4 ps
     - +39.4 ps
   * - hold at FF (flat)
     - at least +0.1 ps
     - +2.1 ps
     - +2.3 ps
   * - input setup against the front end, SS (flat)
     - better than +24.1 ps
     - +24.1 ps
     - +29.0 ps
   * - input setup against the front end, FF (flat)
     - at least +189.3 ps
     - +191.3 ps
     - +198.3 ps
   * - output hold against the demapper, SS (flat)
     - at least +48.6 ps
     - +50.6 ps
     - +50.8 ps
   * - output hold against the demapper, FF, scaled clock (flat)
     - at least +3.5 ps
     - +5.5 ps at 381.9 ps
     - +8.0 ps at 375.4 ps
   * - output hold at FF against 381.9 ps (flat)
     - reported
     - +5.5 ps
     - +1.6 ps
   * - static IR drop, VDD and VSS (sign-off)
     - 2.2%
     - 1.042%, 0.944%
     - 1.042%, 0.943%

The top's power fell by 0.66 mW, of which the hold buffers gave 0.86 mW. The clock tree grew by 0.03 mW with the three delay buffers and the SRAM roots, and the other cells by 0.19 mW, mostly the larger input-side repair.

The flow's ECO stage repairs output hold against a demapper clock that it scales by the top's own mean arrivals at FF and SS, with a margin of 6 ps for the difference to flat timing's scale over both levels. In release build 9 the stage's clock was 371.0 ps and flat timing's 375.4 ps, 4.4 ps apart (release build 6: 5.1 ps), so the margin stands.

What was not met or not checked
-------------------------------

Release 1.2 is not cut. Release build 9's top failed sign-off on one short that the flow's ECO stage drew inside a wide trunk wire (runs/release.rst). The fix, commit d72449d, was checked by run top-11 only: the top's ECO stage again on the same routed top, sign-off's routing, lvs and drc checks of that top (drc on 255 of 1,271 windows), and the ECO'd top's sign-off without bench, coverage, gate simulation, drc, power and IR (frozen, electrical, slack, clocks, routing and lvs pass; 219 cells added, 547 nets rerouted; the goals check could not judge the bench and size goals that the subset left out). The ECO'd top's figures above come from that run, not from a release build.

Output hold at FF against release 1.1's 381.9 ps demapper clock reads +1.6 ps, 3.9 ps under release 1.1's +5.5 ps. The scaled clock of this build is 375.4 ps, against which the margin is +8.0 ps, and the flow repairs against its own scale, so the outside clock at FF is a stated scale, not a given figure.

The other group grew by 311 buffers on the ``in_*`` paths. The input registers of column 0 cannot be clocked earlier without leaving sign-off's port skew window, since they already sit 19 to 38 ps below the mean at the tree stage.

CI was not timed on an idle machine in this session.
