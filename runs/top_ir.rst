Top static drop
===============

Release build 3 failed the top's drop limit of 2.2% on both rails: 3.23% (22.6 mV) on VDD at SRAM 2 and 2.64% (18.5 mV) on VSS at SRAM 1. Its drop map (below, VDD left and VSS right, from red at 2.2% down to blue at zero, each tile drawn at the drop where the top feeds it) shows the whole spine at 1.3% to 2.3% on VDD, with the four SRAMs 1 point above their neighbours and the east end high as well.

.. image:: top_drop_map_release3.png

Cause
-----

The spine carries about 63 mW on 21,700 um2 (2.9 W/mm2), 1.7 times the tiles' density. Each SRAM counts 8.2 mW there: sign-off adds the 2 mW that the specification gives for the analysis to the 6.2 mW of the SRAM's typical view on the workload, so the drop at the SRAMs is pessimistic. Its current rose through M8 and M9 straps 1.6 um wide at 21.6 um for each rail, and only every second M9 strap of a rail has a bump. M8 and M9 have 0.4 ohm a square in the drop analysis, so a 1.6 um strap has 0.25 ohm/um, and SRAM 2, half-way between two bump columns, reached its bump over about 21.6 um of one such M8 strap. Each SRAM also drew its current from its M5 straps through the spine's M6 straps to M7 straps outside its body.

Fix
---

M8 and M9 carry no signals at the top (the specification gives the top M1 to M7 for signals). Their straps now stand every 5.4 um for each rail, 1.6 um wide and 1.1 um from the other rail, within the kit's rules (M8.W.5 and M9.W.5 at most 2 um wide, M8.S.8 and M9.S.8 at least 1 um apart). Each SRAM has M7 straps over its body (0.544 um every 3.088 um for each rail), joined to the spine's M6 straps below and to M8 above, so a via stack runs from M8 to the M5 straps on its M4 rails. A denser M6 over the SRAMs (trial B) gave little more and would block the clock trunk, which crosses SRAMs 0 and 2 on M6. The bump map is unchanged: 16 um pads every 43.2 um for each rail, now each feeding every strap of its rail under it.

Trials
------

Each trial rebuilt the grid of release build 3's routed top (flow/top/pdn.tcl on the final database with its supply wiring removed), wrote the bump plan from it, and ran sign-off's ir check alone on it. Signal wiring was not rerouted, so the figures are estimates until the closing build.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - release build 3
     - 3.233% at SRAM 2
     - 2.643% at SRAM 1
   * - A: M8 and M9 every 5.4 um
     - 1.563% at SRAM 2
     - 1.327% at SRAM 1
   * - B: A with M6 and M7 over each SRAM
     - 0.857% at SRAM 2
     - 0.932% at a clock buffer of column 6
   * - C: A with M7 over each SRAM (taken)
     - 1.046% at SRAM 2
     - 0.940% at a clock buffer of column 6
   * - D: C with M6 every 4.176 um over each SRAM
     - 1.041% at SRAM 2
     - 0.932% at a clock buffer of column 6

Trial C's drop map, on the same scale:

.. image:: top_drop_map_grid_trial.png

Both pictures are written by flow/top/drop_map.py from the voltage files of sign-off's ir check.

Release build 4 (commit b4d8cdc), with trial C's grid built by the flow and routed, gave 1.056% (7.39 mV) on VDD at SRAM 2 and 0.944% on VSS at SRAM 1 in sign-off's IR check, against 2.2%. Drop map of that run (``python3 flow/top/drop_map.py --ir build/signoff/ssbic/ir``), same scale:

.. image:: top_drop_map_release4.png

Release build 5 (fresh clone of 6aebf18, ECO stage and after at 2c00909) gave 1.042% on VDD at SRAM 2 and 0.944% on VSS at SRAM 1; the next worst points are SRAM 3 (0.895%) and SRAM 0 (0.869%) on VDD. Drop map, same scale:

.. image:: top_drop_map_release5.png

Release build 7 (release 1.0, commit 095e0a2) gave 1.042% (7.29 mV) on VDD at SRAM 2 and 0.944% (6.61 mV) on VSS at SRAM 1 in sign-off's IR check; the next worst VDD points are SRAM 3 (0.895%) and SRAM 0 (0.869%). Drop map, same scale:

.. image:: top_drop_map_release7.png

