Adaptation status ECO
=====================

The adaptation status register (0x33) is added to release 1.0's final top database by eco/status_register.tcl, as the plan describes (Adaptation status ECO). Run eco-1 is ``make eco-top`` and ``make signoff-eco`` at commit 0554359 in a checkout whose build folder held release build 7's databases (commit 095e0a2, release 1.0), followed by ``make check-top-eco``, ``make eco-views`` and ``make flat-timing-eco``. Release build 8 repeats it from a fresh clone (runs/release.rst).

Change
------

The script added 210 cells for the register, and repair added 12 buffers and resized one new gate. No start cell was moved, resized or removed (runs/excerpts/eco1_eco.txt, runs/excerpts/eco1_cells.txt):

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - registers (``u_lms.update_taken[a]_reg``, ``u_lms.status_held[a]_reg``), SDFHx1
     - 20
   * - limit detectors (OR5, AND5, NOR3, AND2, NAND3, NOR2, OR2)
     - 120
   * - taken condition, bus and strobe decode, answer select
     - 40
   * - status bit, next state and answer (NAND2, OA211, AO21)
     - 30
   * - repair buffers (BUFx2, BUFx4f)
     - 12

.. image:: eco_cells.png
   :width: 600

The new registers in orange and the new gates in red, drawn 1.5 um wide, between the tiles (blue) and the SRAMs of the spine. Most sit beside the adaptation update in the middle of the spine. The decoder's strobe gates stand near the west end, beside the decoder.

The new registers joined 18 clock leaves, at most two on one leaf (13 sinks at the most), and entered chain ``scan_in[34]`` ahead of ``u_lms.accumulator[113]_reg``, which grew from 1,182 to 1,202 registers. The route began with 458 nets to route (the new cells' own nets and the start nets that gained or lost a pin), and the router moved 107 more, three of them clock leaves without a non-default rule. The trunk and the tree's roots kept every wire. The route ended with 0 violations and 0 antenna violations in one session, without DRT-1231.

Timing before and after
-----------------------

From the ECO stage's own extraction and reports (flow/top/eco.tcl, before and after), with the tile's hand-off views (runs/excerpts/eco1_timing.txt):

.. list-table::
   :header-rows: 1

   * - figure
     - before (release 1.0)
     - after
   * - setup WNS, SS
     - +22.2 ps
     - +22.3 ps
   * - hold WNS, SS
     - +30.4 ps
     - +27.8 ps
   * - setup WNS, FF
     - +224.8 ps
     - +224.8 ps
   * - hold WNS, FF
     - +4.8 ps
     - +3.8 ps
   * - slew violations, SS and FF
     - 0
     - 0
   * - output hold against the demapper's clock, FF
     - +5.3 ps
     - +5.3 ps
   * - input setup against the front end's clock, SS
     - +24.8 ps
     - +24.8 ps

Before its repair the edit session read hold at -16.3 ps on the new registers' paths (estimated), and repair brought it to +5.1 ps. The first form of the change read the limit at the accumulators' D pins, which keep 51 ps of setup slack at SS (release build 7's final SPEF, worst path from ``u_lms.step[24]_reg`` to ``u_lms.accumulator[108]_reg``), too little for a detector five to six gates deep. The limit is read at the accumulators' outputs beside a registered taken condition instead (plan, Adaptation status ECO), and no new path comes near the setup limit.

Sign-off of the ECO'd top
-------------------------

``signoff run signoff/ssbic_eco.toml`` on run eco-1 (runs/excerpts/eco1_signoff.txt)::

    PASS  frozen       4 of 4 items passed, 202 s
    PASS  equiv        6 of 6 items passed, 90 s
    PASS  rtl          6 of 6 items passed, 141 s
    FAIL  goals        4 of 5 items passed, 0 s
            fail nets_rerouted: 565 (at most 500)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL ssbic_eco (not signed off): 29 passed; failed: goals, record

Every other check passed: equivalence of the ECO'd netlist with the synthesized patched RTL and with the patched RTL, the bench with the new case ``status`` on RTL and gate netlists, coverage, mutants (the same single survivor as release 1.0), slack at every corner, clocks (port skew 35.8 ps, 0 of 549 port registers over), electrical, routing, LVS, IR drop (1.042% VDD, 0.944% VSS) and DRC on the sampled windows. The frozen check counted 222 cells added, 0 removed, 0 resized, 0 moved and 565 nets rerouted, with ports, pins, outline and placement unchanged.

The first bound on rerouted nets, 500, counted only the start nets that the change touches and left out the new cells' own nets, which sign-off counts too. The plan now derives 800 (commit 1f26d7c). The record check fails because runs/signoff.csv had no row for the configuration, and a run with ``--record`` writes one.

The worst slew of the functional mode at SS is on a new net, ``status_taken_7_gate/B`` at 158.9 ps against the 160 ps limit. It is the freeze signal's inverter, which drives the ten taken gates. It passes, but with 1.1 ps of margin.

Own checks
----------

- ``make check-top-eco``: SLVT 2.9% of 29,033 cells, worst broadcast fanout 23 loads against 24, and the scan shift simulation passed through all four top chains, ``scan_in[34]`` with its 1,202 registers (runs/excerpts/eco1_check_top.txt).
- ``make flat-timing-eco``: flat setup +25.5 ps at SS and hold +2.1 ps at FF, insertion 411.3 to 496.6 ps, skew 66.3 ps, input setup +24.1 ps (SS), output hold +51.0 ps (SS) and +5.6 ps (FF) (runs/excerpts/eco1_flat_timing.txt).
- ``make eco-views``: the abstract LEF of the ECO'd top equals release 1.0's byte for byte.
