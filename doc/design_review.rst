Design review
=============

The plan was reviewed before design work against the requirements, by working concrete cases through it. A second review of the plan added S1 and S2. The adaptation status change after release 1.0 was reviewed against the released design, which gave E1 to E5, the clock schedule of release 1.2 was reviewed against release 1.1, which gave C1 to C5, and the locked limits of the 1.25 GHz speed grade, added to the project after release 1.2, gave G4. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. Where the covering test or run does not exist yet, the row says so, and the README lists it as open.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A reset holds the write pointer at 0, so the gap slot before the first data word reads address 63, which holds stale or random data, and its cancelled sample reaches position 0 of the first data word through exchange 3.
     - high
     - The word code travels to the subtraction and forces the delayed sample of every slot that is not a data word to zero (Function, Channel model and subtraction).
     - Bench run ``reset`` (data word in the first accepted cycle, bit-exact), and sign-off's gate simulation of every run on the tile's synthesized and routed netlists from three random starts and from all ones (run tile-5).
   * - R2
     - The decoder's read-back copy of the accumulators would hold the last written value while adaptation moves them.
     - high
     - Accumulator reads are answered at the LMS update, sampled in cycle n + 4, and joined to the packet's slot. The decoder copies only registers that change by writes. The meeting of a read, a write and an update is specified (interface, Timing of configuration).
     - Bench run ``configuration`` (accumulators read while adapting; a write and an update in one cycle, read back).
   * - R3
     - A flight stage added to one long spine route puts some positions a cycle behind others, so exchanges mix slots, and one read address serves four positions.
     - high
     - A stage is added to every path of a step for all sixteen positions, and the delay-memory offset moves with it (Pipeline).
     - Bench run ``workload`` (bit-exact, latency measured at the ports) after any change to the stage table.
   * - R4
     - ``sym_in`` carried no gap bit, so gap decisions entered the filter at positions 0, 1, 14 and 15 next to a packet.
     - medium
     - Every symbol carries a valid bit, ``sym_in`` is 20 bits, and an invalid symbol counts as zero in every window.
     - Bench run ``gaps`` (single-cycle gaps and packets next to the word edges, bit-exact).
   * - R5
     - The filter section held two multiply-adds in series, six stages against four.
     - medium
     - Tap times level is a select of the tap or its precomputed triple, so the filter sum takes one stage, the squared magnitude two and rounding with remix one.
     - Run tile-4: the placed tile meets setup at the slow corner with +35.0 ps, stage 10 included (runs/placement.rst).
   * - R6
     - The input register left reset before the tiles, so the first word after reset was dropped inside the tile, and copies added in placement could move that boundary.
     - high
     - ``RESET_DEPTH`` is one package constant at both levels. Placement changes copies per stage, never stages. The input register and decoder use full-depth leaves (Reset).
     - Bench run ``reset`` (first accepted cycle after reset, mid-traffic reset, minimum length).
   * - R7
     - Gated configuration registers and accumulators saw no clock during reset and kept old values.
     - high
     - A clock gate's functional enable is its register's enable ORed with the reset leaf, and its test enable is ``scan_en``.
     - Bench run ``reset`` (mid-traffic reset after non-default writes with adaptation running, then reads of every register), and the four-state reset simulation (tests/reset_x).
   * - R8
     - Only valid bits were reset, so ``out_type`` was unknown for about twenty cycles after a short reset.
     - high
     - Every stage resets its 2-bit word code, and ``smp_code`` carries it into the tile.
     - Four-state reset simulation in Icarus (tests/reset_x): outputs unknown until the edge the specification gives and known from the next, at ``EQ_TAPS`` 2, 3 and 4.
   * - R9
     - A 40 um spine left about 875 tracks at an SRAM cut for about 755 nets.
     - high
     - The spine is sized at the worst SRAM cut at 60% of the remaining tracks.
     - Run top-1: first top global route, no overflow, at most 61% of the tracks used at an SRAM cut (runs/placement.rst). The memory-cut report is repeated at every top global route (``tree_memory_cuts.txt``), and the release builds route the top with 0 violations (runs/release.rst).
   * - R10
     - A tile outline sized from first-netlist area would put the routed tile at 72 to 85% utilization.
     - high
     - The outline is sized for the routed tile, and corrected from the first routed tile before the top floorplan is frozen.
     - Floorplan check on the placed tile, and sign-off's utilization of the routed tile. Run tile-5 routed at 51.6%, so the outline was frozen at 47.736 x 124.2 um from its routed area, and the release builds route it at 58.7% (runs/tile_route.rst, runs/release.rst).
   * - R11
     - The drop along the tile's straps from a top via stack to its cells was counted at neither level.
     - medium
     - One via-stack plan serves both levels, with stacks at most about 11 um apart on every tile M6 supply pin, and the tile's IR analysis is fed at exactly those points.
     - The tile's grid stage writes one via-stack list, its IR run is fed at it (0.389% of the supply in the release builds), and the top's grid builds its M7 straps on it and stops if its M6 to M7 vias differ from it in any tile. The top's IR run measures to the same stacks: 1.056% (VDD) and 0.944% (VSS) against 2.2% in release build 4, 1.042% (VDD) and 0.944% (VSS) in release build 5, and the same in release build 7, which signs off (runs/release.rst, runs/top_ir.rst).
   * - S1
     - Output hold to the demapper: the port check counts from the block's mean insertion with a minimum output delay of 0, while the demapper is clocked at 590 ps. Output registers at 450 ps insertion change the port before the demapper's edge.
     - high
     - The output registers' insertion plus their minimum clock-to-output must exceed 590 ps plus the 8 ps hold uncertainty and the demapper's hold time, at both corners (Clock). The input side is held to the front end's clock in the same way.
     - Flat timing script (flow/checks/flat_timing.py) with the outside clock of flow/checks/flat_timing.sdc. On release build 2 output hold missed by 82.4 ps (SS) and 69.7 ps (FF) and input setup by 126.4 ps (SS). With clock roots of their own for the port registers (run top-5), release build 3 passes: input setup +4.9 ps (SS), output hold +43.3 ps (SS) and +2.3 ps (FF) (runs/release.rst). Release build 4 misses input setup by 30.4 ps (SS), with output hold +49.0 ps (SS) and +6.1 ps (FF); the input copies of SRAMs 2 and 3 sat up to 340 um from the pins, and commit 3ea8b9d holds port registers near them. Release build 5, with that commit, gives input setup +61.4 ps (SS), output hold +57.1 ps (SS) and +1.3 ps (FF), and misses the flat skew limit (105.0 ps against 100) because the output registers were made late. Release build 7 (release 1.0, commit 095e0a2) passes every port check: input setup +24.1 ps (SS), output hold +50.6 ps (SS) and +5.5 ps (FF), skew 66.3 ps. Its port roots stay 12 ps under the port skew limit, the tree stages repair input setup with the budget counted from the front end's clock, and the ECO stage repairs output hold against the demapper's clock with 6 ps for the flat check's scale.
   * - S2
     - The top's IR analysis had no stated load for the sixteen tiles, so the mesh could pass with only the top's cells and the SRAMs drawing current.
     - high
     - Each tile's power comes from the workload through the top testbench and is applied in the top's IR analysis at the tile's via stacks. A run in which any tile has no load fails.
     - Sign-off's IR check of the top, which counts each tile with the power of its own sign-off run (10.19 mW) and each SRAM with its view's 6.2 mW plus the 2 mW of the specification, fed at the bump plan. Release build 4: 1.056% (VDD) and 0.944% (VSS) against 2.2%; release build 5: 1.042% (VDD) and 0.944% (VSS); release build 7 (release 1.0): 1.042% (VDD) and 0.944% (VSS) (runs/release.rst, runs/top_drop_map_release7.png).
   * - E1
     - Accumulator 3 saturates, but synthesis kept no overflow or sum net, so setting the bit on "the update saturated" would rebuild ten 17-bit adders and shifters on the one-cycle update loop, loading step bits that already drive 26 to 34 pins.
     - medium
     - The bit is set from the limit value and the taken condition, not from the adder. The D pins, the first choice, leave 51 ps of setup slack at SS, so the limit is read at the accumulators' outputs beside a registered taken condition, which gives the same bits in every cycle (plan, Adaptation status ECO).
     - Bench run ``status`` (each accumulator driven to each limit, bit-exact against the model on RTL and on the ECO'd netlist), and sign-off's ``equiv`` and ``rtl`` on the ECO'd top, which pass in run eco-1 (runs/eco.rst).
   * - E2
     - A repair buffer added after the route has no wires, and a route after extraction in one session failed in release 1.0's ECO work.
     - medium
     - The ECO keeps the sessions of the top's ECO stage: extraction before the edits, then the edits, repair and incremental route, and extraction and reports in a fresh session.
     - Sign-off's routing and LVS checks on the ECO'd top, which pass in run eco-1 (0 routing violations, runs/eco.rst).
   * - E3
     - Flat timing, the top's own checks and the view checks read release 1.0's databases, so left unchanged they pass and leave the ECO'd top's ports (output hold at FF +5.5 ps in release 1.0) unchecked.
     - medium
     - Each check has an ECO target (``flat-timing-eco``, ``check-top-eco``, ``check-views-eco``, ``eco-views``) that reads the ECO'd top's own databases, netlists, SPEF, scan chains and views.
     - ``make flat-timing-eco`` on run eco-1: output hold +5.6 ps at FF and +51.0 ps at SS, input setup +24.1 ps at SS (runs/eco.rst).
   * - E4
     - The routed database before release 1.0's ECO stage lacks its 106 repair cells, and a filler exception in [frozen] matches no change (fillers are not compared), which fails the check.
     - medium
     - The ECO starts from the final top database, and [frozen] lists no exception.
     - Sign-off's frozen check of the ECO configuration: ports, pins, outline and placement unchanged, 222 cells added and none moved or removed in run eco-1 (runs/eco.rst).
   * - E5
     - The top's worst reset leaf drives 23 loads in release 1.0, so ten status registers on it would break the 24-load limit.
     - medium
     - The held status bits take their reset from the adaptation's control leaf, which drove the freeze and bus strobe registers only. The taken registers need no reset.
     - ``make check-top-eco`` (broadcast fanout): worst 23 loads against 24 on run eco-1 (runs/eco.rst).
   * - C1
     - The SRAM clock buffers hang beside a leaf of their column's tree, so about 95 ps of delay on the common trunk would move SRAM 0's read clock from 496.6 ps to about 591 ps in flat timing, and a port register at the sign-off port-skew edge of a 545 ps late mean would read about 592 ps.
     - high
     - The delay at the pin is derived from the latest sink in flat terms (at most 96 ps; three BUFx4, about 81 ps at the tree stage), each SRAM has a root of its own on its half of the fishbone, and one ceiling holds every sink at 575 ps once routed, 545 ps at the tree stage and at global route (plan, Clock).
     - The flow's clock report at the tree stage of run top-10 (latest top flop 536.6 ps, SRAM clock pins 350.9 to 353.5 ps) and ``make flat-timing`` on release build 9: latest pin 550.2 ps (``out_data[210]_reg``), SRAM clock pins 362.7 to 373.2 ps, skew 73.4 ps. On release build 10 (release 1.2), ``make flat-timing`` and ``make flat-timing-eco``: latest pin 550.1 and 550.3 ps, SRAM clock pins 362.7 to 373.2 ps, skew 73.3 and 73.5 ps.
   * - C2
     - The kit's SRAM view holds write data and address for 50 ps at every corner, so even with matched clocks about two hold buffers a bit would remain.
     - medium
     - The SRAMs are clocked first, at least 70 ps at SS ahead of the registers that write them (plan, Clock).
     - ``make hold-buffers`` on release build 9's final top: 64 buffers reach SRAM pins against 747 in release build 8, all of them on write-data registers that also drive a tile input; sign-off's hold at FF +4.6 ps (release build 9, top). Release build 10: 64 in the top and in the ECO'd top (``make hold-buffers``, ``make hold-buffers-eco``), sign-off's hold at FF +4.6 ps (top) and +4.9 ps (ECO'd top).
   * - C3
     - Sign-off's port checks count from a reference register that gets no credit for the shared trunk, so the added delay is charged to them (about 6 ps of input hold at FF and 9 ps of input setup at SS for 95 ps, and the same on ``scan_in`` hold in shift mode).
     - medium
     - About 10% of the added delay is budgeted on every port check in both modes, and the flow's repair, which sees the same charge, covers it (plan, Clock).
     - Sign-off's hold at FF in both modes on release build 9's top, worst at ``in_data[241]`` to ``g_ram[0].u_ram.write_data[49]_reg`` (+4.6 ps; the delay buffers add 5.0 ps between the reference register's early and the input register's late arrival at FF), and input and output setup at SS (+65.2 ps, ``out_data[254]``).
   * - C4
     - Repair with the 10% slew margin already ran in release 1.1 and left the freeze inverter that drives the ten taken gates at 158.9 ps of slew against 160 ps.
     - medium
     - The ECO script places the freeze inverter as INVx3, and slew is read on extracted parasitics before fill.
     - Sign-off's electrical check of the ECO'd top in run top-11: no pin over the limit, worst slew at SS 149.7 ps on another net (``_24607_/B``); the freeze net reads 64.1 ps at SS on the flow's extraction. Release build 10's ECO'd top sign-off: no pin over, worst 149.7 ps at the same pin.
   * - C5
     - The matching rule compared a root's latest late arrival with sign-off's mean, which lies midway between early and late arrival, so the output registers never took their first 30 ps step and stayed at the mean.
     - medium
     - The rule compares late arrivals with the mean late arrival of the top's registers, under the port limit, the 545 ps stage ceiling and the skew ceiling (plan, Clock).
     - The flow's matching log at the tree stage of release build 9: every output group takes one step in the first round and ends 14.8 to 29.9 ps after its column's match (release build 8: at most 4.3 ps after the match), at 521.9 to 534.8 ps against a ceiling of 542.9 ps.
   * - G4
     - Without the grade's locked limits in signoff/, the lock check fails on every configuration, the 1.125 GHz ones included.
     - medium
     - The grade's locked limits are copied into signoff/, and the 1.125 GHz grade reproduces release build 10's figures and views.
     - Commit 86b3ab9 adds signoff/ssbic_1250.limits.toml and signoff/ssbic_tile_1250.limits.toml, and the lock check passes on every sign-off run of release build 12, which gave release build 10's sign-off figures (``--record`` left runs/signoff.csv unchanged). Release build 11 (commit aa78e13, without them) failed the lock check at the tile and the top. The grade's two configurations are not added yet.
