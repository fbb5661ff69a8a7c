Release builds
==============

A release build is ``make signoff`` on a fresh clone whose ``build`` folder starts empty. It builds the tile to GDS, its hand-off views (LEF and one Liberty view for each corner, each written in a session of its own from the routed database and its SPEF), the top to GDS, and then runs ``signoff run`` on the tile and on the top. Stages rerun only when the content of their inputs changes.

Release build 1
---------------

Commit eb62594. The tile was built and signed off, with one failure::

    FAIL  record       14 of 17 items passed, 0 s
            fail core_area_um2: 5928.8, recorded as 6831 (within 137)
            fail die_area_um2: 6060.5, recorded as 6970.9 (within 139)
            fail wire_length_um: 1.0588e+05, recorded as 1.1599e+05 (within 2.32e+03)

The recorded figures were those of run tile-5, before the outline was frozen. The tile's run with ``--record`` on this build gave ``SIGNOFF PASS ssbic_tile: 26 passed`` (commit 75d10aa holds its runs/signoff.csv). The top stopped in its tree route, first with a floating-point exception inside ``insert_buffer`` (``dpl::Opendp::pointOffMacro``), because no detailed placement had run in that session, and then with ``[ERROR EST-0104] inconsistent parasitics state`` after a delay buffer was destroyed through the database during an incremental route. Commit 75d10aa mended both.

Release build 2
---------------

Commit 75d10aa, ``make signoff SIGNOFF_FLAGS=--record``. Both levels reached GDS. The tile gave SIGNOFF PASS with the same figures as build 1. The top's sign-off run gave::

    SIGNOFF FAIL ssbic (not signed off): 23 passed; failed: crossings, ir, drc, slack, clocks, electrical

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - check
     - tool line
     - cause
   * - crossings
     - ``rst_n (asynchronous) to u_reset_tree.u_sync.meta_rst_n_reg (clk)`` has no ``[[crossing]]`` entry
     - The configuration did not list the reset synchronizer. Commit 2b640cf adds the entry.
   * - ir
     - ``drop/VDD: 4.3377 %`` at SRAM 2, ``drop/VSS: 15.173 %`` (106 mV) at ``g_tile[8]``
     - The bumps of a 50 um grid snapped to M9 straps up to 65 um apart. With a pad on every second M9 strap of each rail (commit 2b640cf) the IR check alone on this build read 3.23% and 2.64%.
   * - drc
     - ``rule/M6.W.3`` and ``rule/M7.W.3``, 14 each, at the trunk (200.05, 153.94) and (44.18, 137.71)
     - The trunk's non-default rule doubles the wire width, which the kit forbids as an even multiple of the minimum width.
   * - slack
     - ``setup/func/SS: -0.001722 ns``, ``in_data[103]`` to ``g_ram[3].u_ram.write_data[7]_reg/D``
     - The input register copies for SRAM 3 sit up to 334 um from the west ports.
   * - clocks
     - ``slew/func/TT: 76.414 ps (at most 60), column_cfg_data[3]_reg/CLK; 40 of 4729 pins over``
     - One leaf of the top's register trees drives too much wire.
   * - electrical
     - ``slew/func/SS: 13 pins over; worst _18128_/A 0.2402 ns (at most 0.16)``
     - Long signal nets left after the last repair, to be mended by an ECO on the routed database.

Power on the workload was 225.1 mW, of which 195.9 mW are the sixteen tiles (10.19 mW each, from the tile's own run) and the SRAMs. Bench, gate simulation, equivalence, coverage (100% of lines and branches) and mutants (93.3%) passed, as did levels and goals. The detailed route had 0 violations. DRC ran on 255 of the die's 1,271 windows.

The flat timing script on the two sign-off runs' netlists and SPEF (``make flat-timing``, 148 s for the slow corner and 156 s for the fast one on 4 threads) gave::

    slow  setup WNS, func mode (ps)                                 1.3  >= 0  pass     g_ram[3].u_ram.write_data[7]_reg/D
    fast  hold WNS, func mode (ps)                                  2.0  >= 0  pass     g_ram[0].u_ram.u_macro/wdata_in[3]
    slow  insertion from clk, latest pin, late arrival (ps)       523.0  <= 590  pass   g_ram[0].u_ram.u_macro/wclk
    slow  skew over the flops of both levels (ps)                  82.8  <= 100  pass   column_cfg_data[3]_reg/CLK sample_window[822]_reg/CLK
    slow  front end to input registers, setup slack (ps)         -126.4  >= 0  FAIL     g_ram[3].u_ram.write_data[7]_reg/D
    slow  output registers to demapper, hold slack (ps)           -82.4  >= 0  FAIL     out_data[137]
    fast  output registers to demapper, hold slack (ps)           -69.7  >= 0  FAIL     out_data[139]

These are the misses of finding S1, which run top-5 addressed with clock roots of their own for the port registers (runs/top_route.rst).

Release build 3
---------------

Commit ace72dd (the port-register clock schedule of run top-5), ``make signoff SIGNOFF_FLAGS=--record``. While the top was in detailed routing, the checkout was moved to commit 2b640cf, which changes only the bump plan's generator, the top's sign-off configuration (the reset synchronizer's ``[[crossing]]`` and the bump plan) and documents. The bump plan stage was the only stage to rerun, as its log shows, and the top's sign-off run read the new configuration. The tile gave ``SIGNOFF PASS ssbic_tile: 26 passed`` with the same figures as builds 1 and 2. The top gave::

    SIGNOFF FAIL ssbic (not signed off): 25 passed; failed: ir, drc, clocks, electrical

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - check
     - tool line
     - cause
   * - ir
     - ``drop/VDD: 3.2327 %`` (22.6 mV) at SRAM 2, ``drop/VSS: 2.6431 %`` (18.5 mV) at SRAM 1, at most 2.2
     - The worst points are the SRAMs in the spine, whose M4 rails are fed through M5 straps; the bump plan feeds every second M9 strap.
   * - drc
     - ``rule/M6.W.3``: 8, ``rule/M7.W.3``: 2, on the trunk near (200.5, 153.9) and (295.9, 154.5)
     - The trunk's non-default rule doubles the wire width, an even multiple of the minimum width.
   * - clocks
     - ``slew/func/TT: 83.933 ps (at most 60), column_cfg_data[0]_reg/CLK; 40 of 4729 pins over``
     - One leaf of the column register trees carries too much wire.
   * - electrical
     - ``slew/func/SS: 16 pins over; worst place14784/A 0.1824 ns (at most 0.16)``
     - Long nets left after the last repair.

Setup slack at SS is +17.8 ps and hold slack at FF +4.8 ps (top timed with the tile's Liberty views). Power on the workload is 226.1 mW, with each tile at 10.19 mW from its own run. Bench, gate simulation, equivalence, crossings, coverage, mutants, routing (0 violations after 47 minutes of detailed routing on 4 threads), LVS by trace, levels and goals passed.

The project's own checks on this build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing`` (163 s and 164 s a corner)
     - FLAT TIMING PASS: setup +14.2 ps at SS, hold +1.8 ps at FF, insertion 428.4 to 508.5 ps, skew 77.6 ps; ports against the outside clock: input setup +4.9 ps (SS), output hold +43.3 ps (SS) and +2.3 ps (FF)
   * - ``make check-tile``
     - Vt mix 4.2% SLVT, broadcast fanout 21 (tap registers 17), scan shift of both chains: pass
   * - ``make check-top``
     - Vt mix 3.6% SLVT, broadcast fanout 23, scan shift of the four top chains: pass

The flow's own report of the routed, extracted top gave tile clock pins at 262.4 to 278.3 ps against the 280 ps budget, top flops at 425.9 to 503.5 ps and SRAM clock pins at 480.8 to 505.4 ps. Excerpts of the worst setup and hold paths, of the flat timing, of the ports at global route and of the load at each SRAM cut are in runs/excerpts/ (``release3_*``). The pictures runs/top_routed.png and runs/tile_routed.png are of this build.

Not run: an ECO stage for the slew misses, and the DRC deck on the windows that this draw left out (255 of 1,271 at the top, 36 of 65 at the tile).

Release build 4
---------------

Commit b4d8cdc, ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone, started 08:39 and ended 13:29 (UTC, same day); the top's detailed route took 42 minutes for its first pass and 50 for its second on 4 threads. The tile gave ``SIGNOFF PASS ssbic_tile: 27 passed`` with the same figures as builds 1 to 3, and ``signoff run --release`` on the tile gave ``SIGNOFF PASS ssbic_tile: 28 passed``. The top gave::

    SIGNOFF FAIL ssbic (not signed off): 24 passed; failed: ir, drc, slack, clocks, electrical

Four of the five failed groups fail only because a row of the pending list has nothing left under it: the four classes of release build 3 are closed on this build.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - class
     - release build 3
     - release build 4
   * - static IR drop of the top (at most 2.2%)
     - 3.23% (VDD, SRAM 2), 2.64% (VSS, SRAM 1)
     - 1.056% (7.39 mV, VDD, at SRAM 2), 0.944% (VSS, at SRAM 1); drop map runs/top_drop_map_release4.png
   * - DRC on the trunk
     - 8 markers of M6.W.3, 2 of M7.W.3
     - 0 markers on the 255 windows that the deck drew
   * - clock slew at TT (at most 60 ps)
     - 83.9 ps on 40 pins
     - passes; worst clock slew 27.0 ps
   * - signal slew at SS (at most 160 ps)
     - 16 pins, worst 182.4 ps
     - 0 pins; the ECO stage took 5 pins (worst 165.7 ps) to 0 with 78 cells
   * - setup at SS, sign-off with the tile's views
     - +17.8 ps
     - -3.9 ps, ``output_setup/func/SS`` at ``out_data[243]``, 1 of 294 endpoints
   * - port skew (at most 44.45 ps)
     - passed
     - 46.8 ps at ``out_data[52]_reg/CLK``, 34 of 549 port registers over

Hold at FF is +4.6 ps. Power on the workload is 226.5 mW. Placed cells: 29,412 at the top, 384,646 at both levels counted by sign-off's levels check. Bench, gate simulation, equivalence, crossings, coverage, mutants (96.7%), LVS by trace, routing (0 violations) and goals passed.

The ECO stage (runs/excerpts/release4_eco.txt) ran under make for the first time on this build: setup at SS -4.5 ps before and after, hold at FF +4.6 ps before and after, slew violations at SS 5 to 0.

``make flat-timing`` on this build (runs/excerpts/release4_flat_timing.txt) gave FLAT TIMING FAIL: setup -5.9 ps at ``out_data[243]`` and input setup against the front end's clock -30.4 ps at ``g_ram[3].u_ram.write_data[11]_reg/D``; hold at FF +4.1 ps, skew 92.5 ps, output hold +49.0 ps (SS) and +6.1 ps (FF). ``make check-tile``, ``make check-top`` and ``make check-views`` were not run on this build, and neither was ``signoff run --release`` at the top, since the top does not sign off.

Cause of both port misses: the placer put the input register copies of SRAMs 2 and 3 at those memories, up to 340 um from the in_* pins, and the output registers of columns 0 to 3 up to 330 um from the out_* pins, so both port paths carry that wire. The delay matching then held the output roots late (the port skew miss). Already at this build's global route, input setup against the front end's clock was -62.4 ps and output setup -28.9 ps. Commit 3ea8b9d holds input registers west of 175 um and output registers east of 200 um and places the rest again around them. A run of that change from this build's scan database reached the tree stage: setup +63.2 ps (this build +7.3), input setup +30.5 ps (-17.0), output setup +214.1 ps (+160.2), output hold at FF +12.3 ps (+12.5). At its global route (run top-7): setup +17.8 ps at SS (this build -28.9 ps), hold +12.0 ps at FF, no overflow, and against the outside clock input setup +22.8 ps (this build -62.4 ps), output setup +179.2 ps, output hold +15.6 ps at FF. It was not routed; the next release build is to judge it.

The picture runs/top_routed.png is of this build; excerpts are in runs/excerpts/ (``release4_*``).

Release build 5
---------------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 6aebf18, started 16:35 (UTC, 23 December). The ECO stage failed twice on this build (below); its script was fixed in commits 854614f and 2c00909, and the build was continued in the same folder at 2c00909 with ``make signoff-top SIGNOFF_FLAGS=--record`` and ``make tile-views top-views``. The content stamps reran the ECO stage and everything after it, and nothing before it: no input of an earlier stage differs between the two commits. This is therefore not a build of one commit from a fresh clone, and release 1.0 is not cut from it.

Stage times (from the databases' times): tile synthesis to routed tile 16:35 to 16:58; tile sign-off to 17:13; top synthesis 16:59, floorplan and grid 17:01, scan 17:14, placement 17:41, clock tree 17:46, global route 17:58, detailed route 19:01 (63 minutes on 8 threads), ECO stage at 2c00909 20:12 to 20:38, final 20:40, top sign-off 20:42 to 21:25 (drc 43 minutes), views to 21:29.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``signoff run signoff/ssbic_tile.toml`` (commit 6aebf18)
     - SIGNOFF PASS ssbic_tile: 27 passed, with the figures of builds 3 and 4 (setup +39.4 ps, hold +8.0 ps, 10.19 mW)
   * - ``signoff run signoff/ssbic_tile.toml --release`` (own --out)
     - SIGNOFF PASS ssbic_tile: 28 passed
   * - ``signoff run signoff/ssbic.toml`` (at 2c00909)
     - SIGNOFF FAIL ssbic (not signed off): 26 passed; failed: routing, slack; open: clocks
   * - ``make flat-timing``
     - FLAT TIMING FAIL: skew over the flops of both levels 105.0 ps against 100 (``out_data[62]_reg/CLK`` at 519.9 ps, ``delayed_sample[98]_reg/CLK`` at 414.9 ps); setup +19.3 ps (SS), hold +1.9 ps (FF), insertion 414.9 to 519.9 ps (SS); against the front end's and demapper's clock: input setup +61.4 ps (SS), output hold +57.1 ps (SS) and +1.3 ps (FF)
   * - ``make check-tile``
     - Vt mix 4.2% SLVT of 25,149 cells, broadcast fanout 21 (tap registers 17), scan shift of both chains: pass
   * - ``make check-top``
     - Vt mix 3.1% SLVT of 28,756 cells, broadcast fanout 23, scan shift of the four top chains: pass
   * - ``make check-views``
     - VIEWS PASS for ``ssbic_tile`` and ``ssbic``; the top's Liberty port timing agrees with flat timing within 6 ps at SS and FF
   * - ``signoff run signoff/ssbic.toml --release``
     - not run, since the top does not sign off

The top's three failing items:

- ``slack``: only because the pending row ``output_setup/func/SS`` has nothing left under it. Output setup, -3.9 ps in release build 4, passes: the worst setup path of the clk group is now the output ``out_data[254]`` at +23.4 ps. Top setup +23.4 ps (SS), hold +4.4 ps (FF).
- ``clocks``: port skew 49.95 ps against 44.45 ps at ``out_data[62]_reg/CLK`` (489.5 ps against a mean of 439.5 ps), 87 of 549 port registers over (release build 4: 46.8 ps, 34 over). The flat skew miss above has the same cause: the delay matching of the clock tree stage makes port register roots as late as a ceiling of 97 ps above the earliest flop allows, and puts five delay buffers ahead of the output root of column 3 (runs/excerpts/release5_top_setup.txt). Commit f8877c8 caps the port roots at the mean clock arrival plus the port skew limit; see run top-8.
- ``routing``: one M6 spacing marker between the trunk net ``clk_half_0_clk`` and ``net33387``, a buffer that the ECO stage inserted, at (42.618, 153.776) um. The ECO's router put that M6 wire 32 nm from the trunk's 160 nm wire (y 153.600 to 153.760 um against 153.792 um), where the layer's spacing table wants 72 nm, and reported no violation. The ECO sets the non-default rules' spacing for its route; run again on this build's routed database with the trunk's rule left at 0 (commit 2bc4a0a), it drew the same route and sign-off's routing check (``--only routing``, own --out) found the same marker. Set to the 72 nm of its width (commit 2ecfd3c), the rule again gave the same route (the ECO's database shows the same M6 shapes). Both changes were taken out (commit 36d4d30).

Closed on this build: input setup against the front end's clock, -30.4 ps in release build 4, is +61.4 ps, and the output setup miss is gone; port registers near their pins (commit 3ea8b9d) did that. Static IR drop of the top 1.042% (VDD, at SRAM 2) and 0.944% (VSS, at SRAM 1) against 2.2% (runs/top_drop_map_release5.png). DRC passed on the 255 windows drawn. Power on the workload 226.3 mW. Mutants: the one survivor of release build 4 (symbol valid of position 8 stuck at 1), for which tests/mutants/run.py holds a proof that no output changes.

ECO stage. The routed top read setup +22.2 ps (SS), hold -4.8 ps (FF) and 22 slew violations (SS). At 6aebf18 the edit session read the constraints ahead of the extracted parasitics, so its port budgets counted from a mean clock arrival without clock wires: it saw hold -18.8 ps and setup +3.8 ps, put 373 hold buffers on the input registers, and its detailed route stalled at 1,143 violations. With the constraints read after the SPEF (854614f) the session saw the routed figures and changed 128 cells; the router then stopped with DRT-1231 (no access point on ``delayed_sample[69]_reg/SE``, a flop that no edit had touched), and the second detailed route of the same session stalled at 766 violations. Since 2c00909 the session writes that pin's net to a file and stops, and make runs the edits again in a fresh session that unroutes the net ahead of the incremental global route. That session routed to 0 violations in four iterations. Result (runs/excerpts/release5_eco.txt): slew violations 22 to 0 (SS) and 2 to 0 (FF), setup +22.2 to +22.0 ps (SS), hold -4.8 to +5.0 ps (FF), 128 cells (53 hold buffers, 74 slew buffers, 1 resize).

Detailed routing on 8 threads gave a database of the same size and the same extracted figures as a route of the same global-route database on 4 threads in the development build (112 minutes).

The sign-off counts 17,933 synthesized cells at the top in release builds 4 and 5, where release build 3 recorded 17,942. Synthesis of the top at commit 2e4cae4 (the output register zeroes a gap slot's word) and at its parent gives 17,933 and 17,942 cells, so that RTL change accounts for the nine cells. runs/signoff.csv was not recorded from this build, as the top does not sign off. The picture runs/top_routed.png is of this build; excerpts are in runs/excerpts/ (``release5_*``).

Release build 6
---------------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 8d0b9a7, started 00:04 (UTC, 24 December) and ended 02:07. This commit holds the port roots 12 ps under the port skew limit (``TOP_PORT_SKEW_PS`` = 32) and repairs output hold against the demapper's clock in the ECO stage. Stage times: tile to GDS 00:04 to 00:16; top floorplan 00:16, scan 00:24, placement 00:38, clock tree 00:41, global route 00:50, detailed route 01:16, ECO stage 01:16 to 01:27, top sign-off to 02:07.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``signoff run signoff/ssbic_tile.toml``
     - SIGNOFF PASS ssbic_tile: 27 passed, with the figures of builds 3 to 5
   * - ``signoff run signoff/ssbic_tile.toml --release`` (own --out)
     - SIGNOFF PASS ssbic_tile: 28 passed
   * - ``make check-tile``
     - pass (scan shift of both chains, Vt mix, broadcast fanout)
   * - ``signoff run signoff/ssbic.toml``
     - SIGNOFF FAIL ssbic (not signed off): 25 passed; failed: routing, drc, lvs, clocks
   * - ``make flat-timing``
     - FLAT TIMING PASS: setup +39.4 ps (SS), hold +4.9 ps (FF), insertion 411.5 to 505.4 ps (SS), skew 79.0 ps; against the front end's and demapper's clock input setup +23.2 ps (SS), output hold +40.3 ps (SS) and +0.4 ps (FF)

Port skew, the miss of release build 5, passes: 31.3 ps against 44.45 ps at ``g_ram[1].u_ram.write_data[0]_reg/CLK`` (396 ps against a mean of 427.3 ps), 0 of 549 port registers over; ``clocks`` fails only on the pending row that had nothing left under it. Flat skew is 79.0 ps (release build 5: 105.0 ps). Top setup +48.3 ps (SS, output setup), +66.0 ps register to register, hold +5.6 ps (FF), IR drop 1.042% (VDD) and 0.944% (VSS), power 226.4 mW, slew and capacitance with no pin over.

``routing``, ``lvs`` and ``drc`` fail on one short between the trunk net ``clk_half_0_clk`` and ``net33789`` on M6 at (173.982, 153.552) um (drc reads it as two bends of M6). ``net33789`` is the output of a buffer that the ECO stage inserted; its M6 wire (y 153.536 to 153.568 um) lies inside the trunk's 160 nm wire (y 153.408 to 153.568 um), and the ECO's router reported no violation. In a fresh session the router's own checker (``drt::check_drc``, a diagnostic only) also finds nothing there. The router reads an existing wire at its layer's default width and drops the rule that drew it, so in the ECO session it took the trunk for a 32 nm wire on its centre line, and ``net33789`` sat at the default 32 nm from that. The M6 spacing marker of release build 5 has the same cause. Commit 14b286d puts obstructions of the default width along both sides of each wide wire for the ECO's route, ending at the layer's 72 nm wide spacing from the wire's edge, and takes them out after the route. A first form of those obstructions (commits 17a0086 and c7e4f24) met the trunk's own shapes in the router's reading and made it rip up the trunk (2,329 and 1,149 violations at the start of the route, against 871); it was replaced before any build used it. With commit 14b286d the ECO stage run again on this build's routed database started at 871 violations, ended at 0 in four iterations, rerouted no clock net, and moved ``net33789`` to y 153.792 um, 224 nm from the trunk's edge. Sign-off's routing check on that database after fill (``signoff run signoff/ssbic.toml --only routing``, own --out) passed, 6 of 6 items.

The routed tile clock pins reached 281.4 ps (tiles 3 and 15) against the 280 ps budget (runs/excerpts/release6_clock.txt): the west half of the fishbone arrived about 15 ps after the east half, and the detailed route added 16 to 26 ps to the global route's estimate of the taps. Commit 17a0086 makes the eight column taps the SLVT flavour of the same buffer.

The ECO stage (runs/excerpts/release6_eco.txt) changed 59 cells: slew violations 16 to 0 (SS) and 2 to 0 (FF), hold at FF +3.3 to +5.6 ps, output hold against the demapper's clock at FF -4.9 to +5.9 ps as the ECO scales that clock. Flat timing, which scales it by the mean over both levels, read +0.4 ps; since commit 095e0a2 the ECO's check carries 6 ps for that difference. Input setup against the front end's clock was -5.6 ps at the tree stage, -0.3 ps at global route and +24.2 ps routed. Commit cc23202 repairs it in the tree stages with the input budget counted from that clock (+1.4 ps at global route when rerun on this build's databases, where the outside clock at 590 ps on both corners had left the fast corner's paths unrepairable).

Release 1.0 is not cut from this build. Builds started from commits cc23202, 747ae10, 17a0086, c7e4f24, 429a167 and 14b286d were stopped within their first hour, each when a finding above changed its commit. Excerpts: runs/excerpts/release6_*.

Release 1.0 (release build 7)
-----------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 095e0a2, started 02:48 (UTC, 24 December) and ended 04:51 with status 0. Both levels give SIGNOFF PASS from this one build, and release 1.0 is cut from commit 095e0a2. runs/signoff.csv is recorded from it.

Stage times (from the databases' times): tile to GDS 02:48 to 03:00, tile sign-off to 03:10; top floorplan and grid 03:02, scan 03:10, placement 03:26, trunk 03:27, clock tree 03:30, global route 03:34, detailed route 04:02 (28 minutes on 8 threads), ECO stage 04:02 to 04:15, fill and GDS 04:17, top sign-off to 04:50 (drc 29 minutes), views to 04:51.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``signoff run signoff/ssbic_tile.toml``
     - SIGNOFF PASS ssbic_tile: 27 passed; setup +39.4 ps (SS), hold +8.0 ps (FF), 10.19 mW
   * - ``signoff run signoff/ssbic_tile.toml --release`` (own --out)
     - SIGNOFF PASS ssbic_tile: 28 passed
   * - ``signoff run signoff/ssbic.toml``
     - SIGNOFF PASS ssbic: 29 passed; setup +22.9 ps (SS, ``out_data[118]``), +50.1 ps register to register, hold +4.8 ps (FF), port skew 35.6 ps against 44.45 ps (0 of 549 port registers over), clock slew 46.4 ps against 60 ps (TT), IR drop 1.042% (VDD) and 0.944% (VSS) against 2.2%, 226.4 mW, routing and LVS with 0 violations, DRC on 255 of 1,271 windows with nothing judged, mutants 96.7%
   * - ``signoff run signoff/ssbic.toml --release`` (own --out)
     - SIGNOFF PASS ssbic: 30 passed
   * - ``make flat-timing``
     - FLAT TIMING PASS: setup +25.4 ps (SS), hold +2.1 ps (FF), insertion 411.3 to 496.6 ps (SS, mean 452.2 ps; 292.7 ps at FF), skew 66.3 ps; against the front end's and demapper's clock input setup +24.1 ps (SS) and +191.3 ps (FF), output hold +50.6 ps (SS) and +5.5 ps (FF)
   * - ``make check-tile``
     - pass: scan shift of both chains, Vt mix, broadcast fanout
   * - ``make check-top``
     - pass: Vt mix 2.9% SLVT of 28,811 cells, broadcast fanout 23 (limit 24; reset 23, configuration 15, taps 10), scan shift of the four top chains
   * - ``make check-views``
     - VIEWS PASS for ``ssbic_tile`` and ``ssbic``: pins, routed timing of each corner within 0.00 ps, the top's Liberty port timing within 5.0 ps of flat timing at SS and FF, and the hand-off SDC of each mode read alone
   * - ``bash .ci/run`` on a clean clone of 095e0a2 with an empty HOME
     - 9 passed, 0 failed

The routed top's tile clock pins are at 258.0 to 275.2 ps against the 280 ps budget, its flops at 408.8 to 475.1 ps and the SRAM clock pins at 479.8 to 494.1 ps (flow report, runs/excerpts/release7_clock.txt); release build 6 had the tile pins at up to 281.4 ps before the taps were SLVT. The ECO stage (runs/excerpts/release7_eco.txt) met DRT-1231 on ``delayed_sample[69]_reg/SE`` in its first session and routed in its second, 1,225 violations to 0 in seven iterations, with 88 obstructions beside the trunk and no clock net rerouted. It changed 106 cells: slew violations 12 to 0 (SS), hold at FF -0.4 to +4.8 ps, output hold against the demapper's clock at FF -7.1 to +5.3 ps as the ECO reads it with its 6 ps margin (+5.5 ps in flat timing), input setup against the front end's clock +24.7 to +24.8 ps. The drop map is runs/top_drop_map_release7.png (runs/top_ir.rst).

Worst paths: runs/excerpts/release7_top_setup.txt and release7_top_hold.txt (top), release7_tile_setup.txt and release7_tile_hold.txt (tile). The picture runs/top_routed.png is of this build. Excerpts: runs/excerpts/release7_*.

Not checked: the DRC deck on the 1,016 windows of the top and 29 of the tile that sign-off's draw left out; the SRAMs' timing, which rests on their typical-only view and its derate; the power and IR drop of the SRAMs, which rest on their view and the stated macro power.


Release build 8 (release 1.1)
-----------------------------

Commit 1f26d7c, ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone, 10:33 to 13:27 with status 0. It rebuilt release 1.0's tile and top from release 1.0's unchanged RTL and scripts, then the adaptation status ECO on the final top (runs/eco.rst), its sign-off and its views (runs/excerpts/release8_signoff.txt)::

    SIGNOFF PASS ssbic_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ssbic: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ssbic_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    signoff: tile exit 0, top exit 0, views exit 0, eco exit 0, eco sign-off exit 0, eco views exit 0

.. list-table::
   :header-rows: 1

   * - stage
     - finished
   * - tile to GDS, top synthesis
     - 10:50
   * - tile sign-off
     - 11:03
   * - top detailed route
     - 12:04
   * - top ECO stage, fill (release 1.0's final top)
     - 12:19
   * - top sign-off
     - 12:45
   * - hand-off views of both levels
     - 12:49
   * - adaptation status ECO (edits and route)
     - 12:59
   * - ECO'd top's fill, report and GDS
     - 13:02
   * - ECO'd top's sign-off
     - 13:25
   * - ECO'd top's views, LEF equal to release 1.0's
     - 13:27

The tile and top figures equal release build 7's, and the ECO's equal run eco-1's: 222 cells added, 0 moved, resized or removed, 565 nets rerouted against the bound of 800, setup +22.1 ps at SS and hold +3.8 ps at FF on the ECO'd top, port skew 35.8 ps, IR drop 1.042% (VDD) and 0.944% (VSS), 226.5 mW (runs/excerpts/release8_eco_signoff.txt). runs/signoff.csv holds this build's figures of all three configurations.

``bash .ci/run`` on a clean clone of 1f26d7c with an empty HOME gave 11 passed, 0 failed, in 36 minutes, with the build running beside it and CI at a lower priority. The ECO's function sign-off took 773 s of that and the top's 905 s. CI was not timed on an idle machine.

The checks that follow ``make signoff`` ran on the same build:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``signoff run signoff/ssbic_tile.toml --release`` (own --out)
     - SIGNOFF PASS ssbic_tile: 28 passed
   * - ``signoff run signoff/ssbic_eco.toml --release`` (own --out)
     - SIGNOFF PASS ssbic_eco: 31 passed (runs/excerpts/release8_eco_release.txt)
   * - ``make check-tile``
     - pass: Vt mix 4.2% SLVT, broadcast fanout 21, scan shift of both chains
   * - ``make flat-timing-eco``
     - FLAT TIMING PASS on the ECO'd top's sign-off netlists and SPEF: setup +25.5 ps (SS), hold +2.1 ps (FF), insertion 411.3 to 496.6 ps, skew 66.3 ps; input setup +24.1 ps (SS) and +191.4 ps (FF), output hold +51.0 ps (SS) and +5.6 ps (FF) (runs/excerpts/release8_eco_flat_timing.txt)
   * - ``make check-top-eco``
     - pass: Vt mix 2.9% SLVT of 29,033 cells, broadcast fanout 23 against 24, scan shift of the four top chains with ``scan_in[34]`` at 1,202 registers (runs/excerpts/release8_eco_check_top.txt)
   * - ``make check-views-eco``
     - VIEWS PASS for the ECO'd top: routed timing of each corner within 0.00 ps, Liberty port timing within 5.0 ps of flat timing (runs/excerpts/release8_eco_views.txt)

The top's own ``--release`` run and ``make check-top`` and ``make check-views`` on release 1.0's top were not repeated on this build. Its figures equal release build 7's, where they passed.

Not checked: as for release build 7, the DRC deck on the windows that sign-off's draw left out (255 of the ECO'd top's 1,271 were checked), and the SRAMs' timing, power and IR drop, which rest on their typical-only view and the stated macro power.

Release build 9
---------------

Commit 4ca831f, ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone, started at 21:40 (runs/clock_schedule.rst for the change it carries). The tile came out equal to release 1.1's: every figure of its sign-off equals release build 8's, and its LEF and its three Liberty views are byte-equal. The top's LEF is byte-equal to release 1.1's. The top's sign-off failed on one short (runs/excerpts/release9_signoff.txt)::

    SIGNOFF PASS ssbic_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL ssbic (not signed off): 26 passed; failed: routing, drc, lvs; not applicable: frozen, antenna, rebuilt, faults, record
    fail shorts: 1 shorts: clk_half_0_clk to net31673 on M6 at 175.004 153.424 um

.. list-table::
   :header-rows: 1

   * - stage
     - finished
   * - tile to GDS and views, top synthesis
     - 21:54
   * - tile sign-off
     - 22:06
   * - top detailed route
     - 23:07
   * - top ECO stage, fill, report
     - 23:17
   * - top sign-off
     - 23:49
   * - hand-off views of both levels
     - 23:51

The short, the drc marker (M6.AUX.3, a bend at the same place) and the lvs short are one fault. The flow's ECO stage repairs slew and hold on the routed top, and its route keeps off the trunk's wide wires by obstructions along their sides, because the router reads an existing wire at its layer's default width. Those obstructions stop short of the trunk's own vias. At the tap of column 3 a 0.93 um piece of ``clk_half_0_clk`` on M6 lies between two of its vias, so it had none, and the router placed a via of the repair net ``net31673`` one track below the trunk's centre line, inside its 160 nm width. Commit d72449d adds strips of the default width on the tracks inside each wide wire. Run top-11 repeated only that stage on run top-10's routed top, which is equal to this build's (its tree-stage, global-route and route reports are byte-equal): 284 obstructions against 128, 0 violations after four iterations, the same 15 further nets rerouted and no clock net, and sign-off's routing, lvs and drc checks pass on it (drc on its 255 windows, runs/excerpts/top11_eco.txt).

The build was stopped by hand during the adaptation status ECO, because its ECO'd top starts from the top with the short. ``signoff run signoff/ssbic_tile.toml --release`` (own --out) passed on it with 28 items, ``make flat-timing`` passed on its top (runs/excerpts/release9_flat_timing.txt), and ``make check-top`` passed: 2.5% SLVT of 27,350 cells, broadcast fanout 23 against 24, and the shift simulation through the four reordered chains (runs/excerpts/release9_check_top.txt). Release build 10 is the same at commit d72449d.

``bash .ci/run`` on a clean clone of 7a489a4 with an empty HOME gave 12 passed, 0 failed, with the four-state reset of the ECO's patched sources as a new step. Its steps took 1,150 s at the lowest priority beside release build 10 (the top's function sign-off 471 s, the ECO's 327 s), so this is not the idle-machine time.

Release build 10 (release 1.2)
------------------------------

Commit d72449d, ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone, started at 00:00 (runs/excerpts/release10_signoff.txt)::

    SIGNOFF PASS ssbic_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ssbic: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ssbic_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - stage
     - finished
   * - tile to GDS and views, top synthesis
     - 00:16
   * - tile sign-off
     - 00:26
   * - top detailed route
     - 01:24
   * - top ECO stage, fill, report
     - 01:34
   * - top sign-off
     - 02:04
   * - hand-off views of both levels, top LEF byte-equal to release 1.1's
     - 02:05
   * - adaptation status ECO, fill
     - 02:21
   * - ECO'd top's sign-off
     - 02:51
   * - ECO'd top's views, LEF byte-equal to release 1.1's
     - 02:54

The tree-stage, global-route and ECO-stage reports equal run top-10's and top-11's, and the top's figures equal release build 9's but for the ECO stage's route: 27,350 placed cells, 3,950.8 um2, 225.77 mW, setup +65.3 ps at SS, hold +4.6 ps at FF, port skew 34.6 ps, IR drop 1.042%. On the same build, ``signoff run signoff/ssbic_tile.toml --release`` (own --out) passed with 28 items, ``make check-tile`` and ``make check-top`` passed (runs/excerpts/release10_check_top.txt), and ``make flat-timing`` passed with the figures of release build 9 within 0.1 ps (runs/excerpts/release10_flat_timing.txt). ``make hold-buffers`` and ``make power-groups`` gave release build 9's counts and powers.

The ECO'd top's sign-off finished at 02:51: 219 cells added and none moved, resized or removed, 547 nets rerouted against the bound of 800, 27,569 placed cells, 225.85 mW, setup +65.3 ps at SS, hold +4.9 ps at FF, port skew 34.8 ps, and no pin over the slew limit (worst 149.7 ps at SS on ``_24607_/B``, not an ECO net). The build ended at 02:54 with status 0 and its ECO views built (``signoff: tile exit 0, top exit 0, views exit 0, eco exit 0, eco sign-off exit 0, eco views exit 0``). The LEF of the top and of the ECO'd top, and the tile's LEF and three Liberty views, are byte-equal to release build 8's. runs/signoff.csv holds this build's figures of all three configurations, as ``--record`` wrote them.

The checks that follow ``make signoff`` ran on the same build, from 03:19 on the idle machine, three at a time (runs/excerpts/release10_post.txt):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``signoff run signoff/ssbic_tile.toml --release`` (own --out)
     - SIGNOFF PASS ssbic_tile: 28 passed
   * - ``signoff run signoff/ssbic_eco.toml --release`` (own --out)
     - SIGNOFF PASS ssbic_eco: 31 passed
   * - ``make check-tile``
     - pass: Vt mix 4.2% SLVT, broadcast fanout 21, scan shift of both chains
   * - ``make check-top``
     - pass: Vt mix 2.5% SLVT of 27,350 cells, broadcast fanout 23 against 24, scan shift of the four reordered top chains (runs/excerpts/release10_check_top.txt)
   * - ``make check-top-eco``
     - pass: Vt mix 2.5% SLVT of 27,569 cells, broadcast fanout 23 against 24, scan shift of the four top chains with ``scan_in[34]`` at 1,202 registers
   * - ``make flat-timing``
     - FLAT TIMING PASS: setup +39.4 ps (SS), hold +2.3 ps (FF), insertion 362.7 to 550.1 ps (SS), skew 73.3 ps, SRAM clock pins 362.7 to 373.2 ps; input setup +29.0 ps (SS) and +198.2 ps (FF), output hold +50.8 ps (SS) and +8.1 ps (FF at 375.4 ps), +1.6 ps at 381.9 ps (runs/excerpts/release10_flat_timing.txt)
   * - ``make flat-timing-eco``
     - FLAT TIMING PASS: setup +39.4 ps (SS), hold +2.3 ps (FF), insertion 362.7 to 550.3 ps (SS, mean 520.5 ps; 331.2 ps at FF), skew 73.5 ps, SRAM clock pins 362.7 to 373.2 ps; input setup +29.0 ps (SS) and +198.4 ps (FF), output hold +50.8 ps (SS) and +8.0 ps (FF at 375.4 ps), +1.6 ps at 381.9 ps (runs/excerpts/release10_eco_flat_timing.txt)
   * - ``make check-views``
     - VIEWS PASS for ``ssbic_tile`` and ``ssbic``: pins, routed timing of each corner within 0.00 ps, the top's Liberty port timing within 3.5 ps of flat timing at SS and FF, and the hand-off SDC of each mode read alone
   * - ``make check-views-eco``
     - VIEWS PASS for the ECO'd top: 591 signal pins, routed timing of each corner within 0.00 ps, Liberty port timing within 3.5 ps of flat timing against the limit of 6 ps, each mode's SDC read alone (runs/excerpts/release10_eco_views.txt)
   * - ``make hold-buffers``, ``make hold-buffers-eco``
     - 1,856 and 1,865 hold buffers (out 487, SRAM 64, scan 591 and 600, other 714), deepest chain 4
   * - ``make power-groups``, ``make power-groups-eco``
     - hold buffers 0.684 mW, clock tree 5.972 mW and 6.008 mW, other top cells 23.273 mW and 23.318 mW, SRAMs 24.863 mW

``bash .ci/run`` on a clean clone of d72449d with an empty HOME, on the otherwise idle machine once these checks had ended, gave 12 passed, 0 failed, in 873 s (runs/excerpts/release10_ci.txt): the top's function sign-off 299 s, the ECO's 308 s, the tile's 32 s, the tile's flow to global placement 87 s, and each other step 32 s or less. The aim was 20 minutes; release 1.1's CI took 36 minutes with a build beside it.

Release 1.2 is this build of commit d72449d.

Not checked: as for release build 8, the DRC deck on the windows that sign-off's draw left out (255 of the top's 1,271 were checked, in the top and in the ECO'd top), and the SRAMs' timing, power and IR drop, which rest on their typical-only view and the stated macro power. Output hold at FF against release 1.1's scaled demapper clock of 381.9 ps is reported (+1.6 ps), not checked.

Release builds 11 and 12: the gate with the own checks
-------------------------------------------------------

Until commit aa78e13, ``make signoff`` ran the sign-off of each level, the views and the ECO, and exited 0 whatever the own checks would have measured: flat timing, the views check, the Vt mix, the broadcast fanout, scan shift, the four-state reset and the tap-update delay were separate targets, and ``check-floorplan-top`` ran nowhere. Flat timing reported setup at SS and hold at FF only, so hold at SS on the paths from tile outputs into the top, which the top's sign-off reads through the late-only clock-to-output arcs of the tile views, was measured with the early arrival by nothing. Commit aa78e13 makes ``make signoff`` (flow/signoff.sh) run every own check on the build that it has just made, list each verdict and exit 1 when any step fails; flat timing reports setup and hold at both corners and holds all four to 0 ps; and the views check fails unless the flat-timing logs it reads come from a run on the database that the views were written from (flat timing records the hash of that database and of its logs in ``inputs.txt``).

Release build 11, ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of aa78e13 from 16:43, gave SIGNOFF FAIL for the tile and the top on the ``lock`` check alone, and on ``levels`` at the top, which follows from the tile's verdict::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 2 of 22 locked files are missing or changed: signoff/ssbic_1250.limits.toml, signoff/ssbic_tile_1250.limits.toml
    SIGNOFF FAIL ssbic_tile (not signed off): 26 passed; failed: lock; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL ssbic (not signed off): 27 passed; failed: lock, levels; not applicable: frozen, antenna, rebuilt, faults, record

The locked limits now hold those of the 1.25 GHz speed grade. Commit 86b3ab9 adds both files to signoff/ as locked, and no configuration reads them yet. Build 11's own checks of the tile and the top passed, with flat timing equal to release build 10's in every figure. It was stopped in its ECO stage at 19:23, when build 12 had made a top database byte-equal to build 11's.

Release build 12, ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 86b3ab9, started at 17:12 and ended at 20:36 with status 0 (runs/excerpts/release12_signoff.txt)::

    signoff: verdicts of this build
      sign-off ssbic_tile                                      pass, 1517 s
      check-tile: Vt mix, broadcast fanout, scan shift         pass, 92 s
      sign-off ssbic                                           pass, 5776 s
      check-floorplan-top: placed top                          pass, 6 s
      check-top: Vt mix, broadcast fanout, scan shift          pass, 90 s
      flat-timing: both levels, both corners                   pass, 343 s
      views of the tile and the top                            pass, 246 s
      check-views: tile and top against flat timing            pass, 409 s
      ECO build                                                pass, 1059 s
      sign-off ssbic_eco                                       pass, 1559 s
      views of the ECO'd top                                   pass, 159 s
      check-top-eco: Vt mix, broadcast fanout, scan shift      pass, 114 s
      flat-timing-eco: both levels, both corners               pass, 368 s
      check-views-eco: ECO'd top against flat timing           pass, 236 s
      reset-x: four-state reset                                pass, 31 s
      reset-x-eco: four-state reset, ECO'd RTL                 pass, 36 s
      tap-delay: tap update delay                              pass, 32 s
    signoff: every step passed

.. list-table::
   :header-rows: 1

   * - stage
     - finished
   * - tile to GDS, top synthesis
     - 17:26
   * - tile sign-off
     - 17:37
   * - top placement
     - 17:55
   * - top detailed route
     - 18:39
   * - top ECO stage, fill, GDS
     - 18:50
   * - top sign-off
     - 19:15
   * - flat timing of the top
     - 19:22
   * - hand-off views of both levels
     - 19:26
   * - views check of both levels
     - 19:33
   * - adaptation status ECO, fill, GDS
     - 19:51
   * - ECO'd top's sign-off
     - 20:17
   * - ECO'd top's views
     - 20:19
   * - flat timing of the ECO'd top
     - 20:28
   * - ECO'd top's views check, four-state reset of both sources, tap-update delay
     - 20:36

``--record`` left runs/signoff.csv unchanged: every figure that sign-off records for the tile, the top and the ECO'd top equals release build 10's. Flat timing of the top and of the ECO'd top equals release build 10's in every figure that build measured (runs/excerpts/release12_flat_timing.txt, release12_eco_flat_timing.txt), and gives the two new ones:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - top
     - ECO'd top
     - top's sign-off with the tile views
   * - hold WNS, SS
     - 0 ps
     - +13.0 ps (``delayed_sample[127]_reg/D``)
     - +13.0 ps
     - +13.0 ps, the same path from SRAM 3
   * - setup WNS, FF
     - 0 ps
     - +233.7 ps (``out_data[254]``)
     - +233.5 ps
     - +228.8 ps (ECO'd top +228.6 ps) at ``out_data[254]``

The worst hold at SS is a path from an SRAM, which the top's sign-off times the same way. A one-off sta session with flat timing's set-up on the same netlists and SPEF, timing only the paths through the tiles' 1,968 output pins, found hold at +44.0 ps at SS (tile 13's ``cln_out[10]_reg`` to the exchange register ``cancelled_in[618]_reg``) and +17.9 ps at FF, against the 14.9 ps by which the tile view's late-only arc is later than the early arrival at SS (runs/excerpts/release12_boundary.txt). No repair was needed, so the layout is release 1.2's.

Each check that the gate now holds was run once on a bad input and failed (runs/excerpts/checks_fail_once.txt):

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - check
     - bad input
     - result
   * - flat timing, hold at SS and setup at FF
     - the functional SDC with 300 ps of hold and 800 ps of setup uncertainty, through ``make signoff-checks``
     - FLAT TIMING FAIL for the top and the ECO'd top: hold WNS -279.0 ps at SS and setup WNS -539.3 ps (-539.5 ps) at FF, with setup at SS, hold at FF and the four input-port figures
   * - ``make signoff-checks``
     - as above
     - exit 1 from flow/signoff.sh (make's status 2) with ``flat-timing`` and ``flat-timing-eco`` listed FAIL and the other nine steps pass. The views checks passed on those logs, because they compare the port paths taken back to nominal delays, where the uncertainty does not enter
   * - views check, flat logs of the same build
     - the ECO'd top's flat-timing logs given to the top's views check
     - VIEWS FAIL: the flat timing run read another database than ``build/top/final.odb``
   * - ``check-floorplan-top``
     - the placed top with tile 0 mirrored
     - FAIL on tile orientation (tile 0 is MX, not R0) and four checks that follow from it, exit 1
   * - Vt mix
     - the routed tile with every LVT and RVT cell swapped to SLVT
     - VT MIX FAIL, 100.0% against 35%
   * - broadcast fanout
     - the routed tile with 30 gate inputs moved onto the output of ``cfg_valid_q_reg``
     - BROADCAST FANOUT FAIL, 34 loads against 24
   * - scan shift
     - the routed tile with one register of chain 0 bypassed at its scan input
     - SCAN SHIFT FAIL, 137 of 256 bits wrong on chain 0
   * - four-state reset
     - the sources with the reset of ``out_valid`` removed
     - RESET X FAIL, an unknown output after reset
   * - tap-update delay
     - the bench's expected update delay set to 9 cycles (``+expected_update=9``) against the design's 8
     - TAP DELAY FAIL, 16 misses

Found by a probe: the scan shift check passes with two registers swapped in the chain description, because it shifts each chain from its scan input to its scan output through the netlist and checks only the length and polarity that the description gives, not its order of registers.

The top's sign-off step (5,776 s) includes the top's build from synthesis, and the ECO'd top's (1,559 s) is its sign-off run alone, since the ECO build is a step of its own. ``bash .ci/run`` on a clean clone of 86b3ab9 with an empty HOME, once these runs had ended, gave 12 passed, 0 failed, in 915 s (runs/excerpts/release12_ci.txt). Its lock check passes only since that commit. ``signoff run --release`` was not run on this build.

Not checked: as for release build 10, DRC outside the windows that sign-off draws, and the SRAMs' timing, power and IR drop, which rest on their typical-only view. Output hold at FF against release 1.1's scaled demapper clock of 381.9 ps is reported (+1.6 ps), not checked.
