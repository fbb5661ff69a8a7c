Rawhide-SSBIC block specification
=================================

Rawhide-SSBIC is the decision-directed signal-signal beat interference canceller of a single-sideband direct-detection receiver DSP. It takes sixteen 16-QAM symbol positions per cycle at 1.125 GHz (18 GBd), makes a tentative decision on each, rebuilds the field from the decisions, squares it to estimate the beat term, passes the remixed beat term through an adaptive 5-tap channel model and subtracts the result from the delayed input. A second equalizer and slicer then give the soft output. The block is an ASAP7 hard macro of two levels: the tile ``ssbic_tile``, hardened once and placed sixteen times, one instance for each position, and the top ``ssbic``, which holds the input and output registers, the delay memories, the neighbor-exchange registers, the gradient reduction, the model-tap update and the configuration decoder.

Ports, registers and the timing of configuration are given in the interface description (interface.rst).

Function
--------

Notation
~~~~~~~~

Position p of slot n is symbol k = 16n + p. Slots are consecutive cycles, so symbol k - 1 of position 0 is position 15 of the previous slot, and symbol k + 1 of position 15 is position 0 of the next slot, whatever those slots hold. A complex value is a pair (I, Q). ``T`` is ``EQ_TAPS`` and ``H`` is T/2 rounded down.

Every requantization rounds half up and then saturates:

- ``rnd(v, s)`` is ``floor((v + 2^(s-1)) / 2^s)`` for s of 1 or more, and v for s = 0;
- ``sat8`` clamps to -128 to 127, ``sat16`` to -32768 to 32767.

x_k is the input sample, which is 0 for every symbol of a slot that is not a data word. D_k is 1 when the slot of symbol k is a data word at the stage named below, else 0.

First equalizer and slicer
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first equalizer has T complex taps c1_i:

``y1_k = sat8(rnd(sum_i c1_i * x_(k-H+i), 6))``

with the complex product taken at full precision and each part rounded. The slicer maps each part y to an index and a level:

.. list-table::
   :header-rows: 1

   * - y
     - index
     - level L
   * - y < -64
     - 0
     - -3
   * - -64 <= y < 0
     - 1
     - -1
   * - 0 <= y < 64
     - 2
     - +1
   * - y >= 64
     - 3
     - +3

The tentative symbol s_k is (L(y1_k,I), L(y1_k,Q)) when D_k is 1 at the symbol output register, and (0, 0) otherwise. Symbol levels of ±1 and ±3 stand for samples of ±32 and ±96.

Field, beat term and remix
~~~~~~~~~~~~~~~~~~~~~~~~~~

The pulse-shaping filter has five real taps h_j:

``f_k = sum_j h_j * s_(k-2+j)``, exactly, in each part (at most 1920 in magnitude).

Each product is a select of h_j or its triple, so the filter needs no multiplier. The beat magnitude and the offset-corrected beat term are

``m_k = rnd(f_k,I^2 + f_k,Q^2, 8)``, and ``u_k = clamp(m_k - b0, -512, 511)``,

where b0 is the beat offset register. The offset takes the mean of the beat term out, as the receiver's AC coupling does, so that the sign of the beat term carries information for the adaptation. The quarter-rate carrier turns u_k into a complex term by a sign and a swap. With phase φ = p mod 4 and the carrier direction bit cd, r = φ when cd is 0 and (4 - φ) mod 4 when it is 1:

.. list-table::
   :header-rows: 1

   * - r
     - B_k
     - signed value v_k
     - axis
   * - 0
     - (u, 0)
     - u
     - 0
   * - 1
     - (0, u)
     - u
     - 1
   * - 2
     - (-u, 0)
     - -u
     - 0
   * - 3
     - (0, -u)
     - -u
     - 1

The axis is p mod 2 whatever cd is. The beat valid bit of symbol k is D_k at the beat output register.

Channel model and subtraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The channel model has five complex model taps w_j, the rounded accumulators:

``z_k = sat8(rnd(sum_j w_j * B_(k-2+j), 10))``

in each part. Because B has one non-zero part, each tap needs two real products, w_j,I * v and w_j,Q * v. The delayed raw sample is forced to zero unless D_k is 1 at the subtraction, so a slot that is not a data word never brings memory contents into the datapath:

``c_k = sat8(D_k * x_k - z_k)``

Second equalizer, slicer and soft output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second equalizer has T complex taps c2_i on the cancelled samples:

``y2_k = sat8(rnd(sum_i c2_i * c_(k-H+i), 6))``

y2_k is the soft output. A slicer with the same thresholds gives the level pair L2_k, and the error is

``e_k = y2_k - 32 * L2_k``, in each part, which lies in -32 to 31.

Gradient and model-tap update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The adaptation is sign-data LMS. For tap j of symbol k, the regressor is B_(k-2+j), its sign σ is +1 when v_(k-2+j) >= 0 and -1 otherwise, and its axis α is (p - 2 + j) mod 2. The gradient term multiplies the error by the conjugate of the regressor's sign:

``g_k,j = (σ e_I, σ e_Q)`` for α = 0, and ``(σ e_Q, -σ e_I)`` for α = 1.

Each part lies in -32 to 32. The term counts only when its window holds no gap: D_k is 1 at the gradient stage and the beat valid bits of symbols k - 2 to k + 2, as the channel model received them, are all 1. Otherwise it is 0. The top sums the terms of the sixteen positions of slot n:

``G_n,j = sum_p g_(16n+p),j``, in -512 to 512,

and updates each part of each accumulator, unless adaptation is frozen or the accumulator is written in the same cycle:

``A_j = sat16(A_j + rnd(G_n,j, step))``

The model tap is ``w_j = sat8(rnd(A_j, 8))`` in each part.

Pipeline
--------

Slot n is presented at the pins in cycle n, and register stage e of it loads at the end of cycle n + e - 1, so that it holds slot n in cycle n + e. Each tile section of four stages ends on a tile output register, and each exchange between positions takes a top spine register and a tile input register.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - stage
     - where
     - register
   * - 1
     - top, west
     - input register; packet register
   * - 2
     - top, spine
     - sample distribution; delay-memory write
   * - 3
     - tile
     - ``smp_`` input register
   * - 4 to 7
     - tile
     - first equalizer: products, compression, final add, rounding and slicing into ``sym_out``
   * - 8
     - top, spine
     - exchange 1
   * - 9
     - tile
     - ``sym_in`` input register
   * - 10 to 13
     - tile
     - filter sum, squared-magnitude compression, final add, rounding, offset and remix into ``beat_out``
   * - 14
     - top, spine
     - exchange 2
   * - 15
     - tile
     - ``beat_in`` input register
   * - 16 to 19
     - tile
     - channel model: products, compression, final add, rounding and subtraction into ``cln_out``
   * - 16, 17
     - top
     - delay-memory read data; spine register of the delayed sample
   * - 18
     - tile
     - ``dly_`` input register
   * - 20
     - top, spine
     - exchange 3
   * - 21
     - tile
     - ``cln_in`` input register
   * - 22 to 25
     - tile
     - second equalizer: products, compression, final add, rounding, slicing and error into ``soft_out``
   * - 26
     - top, spine
     - output collection
   * - 27
     - top, east
     - output register

The latency from input port to output port is 27 cycles, against the required 32. The five spare cycles are held for flight stages on the longest spine routes, and a stage is added only when a timing report shows that it is needed, on every path of that step and for all sixteen positions at once.

A register is read by the first stage of its section. The first equalizer taps are read in cycle n + 3 by slot n, the pulse-shaping taps in cycle n + 9, the carrier direction and beat offset in cycle n + 12, the model taps in cycle n + 15 and the second equalizer taps in cycle n + 21. The word code is read where it acts: the symbol valid bit at stage 7, the beat valid bit at stage 13, the forcing of the delayed sample at stage 19, the gradient at stage 26 and the output at stage 27.

Exchanges and the word wrap
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each exchange leaves a tile from its output register, is captured by a spine register and enters the neighbor tiles through their input registers. Positions 0, 1, 14 and 15 take neighbors from the next or previous slot. The spine register keeps positions 14 and 15 of the previous slot for positions 0 and 1, and positions 14 and 15 take positions 0 and 1 of the next slot straight from the output registers of tiles 0 and 1, which hold that slot one cycle ahead. The input distribution does the same with the input register.

Delay memories
~~~~~~~~~~~~~~

Four 64 x 64 two-port SRAMs delay the raw input to the subtraction. SRAM k holds positions 2k, 2k + 1, 14 - 2k and 15 - 2k. One write pointer serves all four and advances every cycle. Slot n is written at the end of cycle n + 1 and read at the end of cycle n + 15, 14 cycles later, so the read address trails the write pointer by 14 and the two never meet.

Model-tap adaptation
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - stages
     - cycles
   * - slicer error to the gradient term at the tile output register
     - 26, 27
     - 2
   * - reduction: column pairs, then two stages along the spine
     - 28 to 30
     - 3
   * - accumulate, round and saturate
     - 31
     - 1
   * - broadcast copy register, one for each column
     - 32
     - 1
   * - tile tap input register
     - 33
     - 1
   * - slicer error to new taps in every tile
     -
     - 8

The required bound is 16 cycles. Data word k + 18 is the first that uses the update made from word k.

Reset
-----

Top ``rst_n`` is asynchronous at the pin. A two-flop synchronizer behind a wrapper drives a registered reset tree, and every register with a reset uses it synchronously, because the kit's scan flops have no asynchronous reset. The number of register stages from the synchronizer to every reset leaf is the package constant ``RESET_DEPTH`` = 4 at both levels: a root copy and a column copy in the top, then the tile's boundary register and its internal copy stage. The top's own leaves have the same depth. Placement may change how many parallel copies a stage has, never how many stages there are. The input register and the configuration decoder take their reset from full-depth leaves, so no port accepts a word while any logic behind it is still in reset.

A register therefore takes its reset value 2 + ``RESET_DEPTH`` = 6 cycles after the edge at which ``rst_n`` is sampled low. Every reset register is cleared in one edge, so the minimum reset length is set by the synchronizer alone: ``rst_n`` must be low at two consecutive rising edges. A longer reset needs nothing more.

The word code of every stage is reset, so ``out_valid`` and ``out_type`` are known from the first cycle after reset. Configuration registers, accumulators, model taps, broadcast copies, the gradient pipeline, the delay-memory pointer and the output register are reset too. A clock gate's functional enable is its register's own enable ORed with the reset leaf, so gated registers take their reset value, and its test enable is ``scan_en``.

Broadcast copies
----------------

The model taps, the configuration write bus and the reset reach every tile, so they travel through copy registers, and no register of the tap or configuration broadcast may drive more than 24 loads in the routed design. Every copy is a register of the RTL. Copies that synthesis would merge carry a keep attribute, and no later stage adds, merges or removes a register. Loads are counted through buffers and inverters, as the broadcast fanout check (``make check-tile``, ``make check-top``) counts them, and the scan input of the next flop in a chain is one of them. The figures are from the routed databases of release build 3.

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - level
     - register
     - copies
     - loads of each
   * - top
     - configuration write bus, 23 bits (decoder ``cfg_valid``, ``cfg_address``, ``cfg_data``)
     - one for each column (``g_column[c].u_broadcast``, stage 3), serving its two tiles
     - decoder register 9 to 10, column copy 3
   * - top
     - configuration bus of the LMS update (``u_lms.bus_write``, ``bus_read``, ``bus_address``, ``bus_data``)
     - one, kept apart from the column copies that load in the same cycle
     - 2 to 16
   * - top
     - rounded model taps, 80 bits (``u_lms`` tap register)
     - one for each column (stage 32), serving its two tiles
     - tap register 10, column copy 3
   * - top
     - adaptation step, 4 bits
     - one for each of the ten accumulators
     - bit 0: 26 to 34, bit 1: 23 to 24, bits 2 and 3: 10 to 13
   * - top
     - reset tree
     - a root copy, one copy for each column, then a branch stage and leaves in each module
     - 2 to 23
   * - tile
     - model taps, 80 bits (``tap_q``)
     - a second copy (``tap_copy_q``) of bits 2 and 3 of each low nibble, 20 bits
     - copied bits 5 to 6 on ``tap_q`` and 7 to 10 on the copy, other bits 13 to 17
   * - tile
     - configuration bus (``cfg_valid_q``, ``cfg_addr_q``, ``cfg_data_q``)
     - none
     - 4 to 20
   * - tile
     - reset
     - two boundary copies (``reset_root_q``) and 27 leaves (``reset_leaf_q``)
     - 3 to 21

The column copies, the LMS bus copy and the step copies are part of the architecture and were in the first RTL, before any placement. The step copies lie inside the LMS update, outside the broadcast, so the fanout check does not count them.

The tile's tap copy is the only one chosen from a placed design. The fanout check on the routed tile of run tile-5 found twelve ``tap_q`` registers over the limit, worst 29 loads, all of them bits 2 and 3 of a low coefficient nibble, which feed the most product terms of the channel model. The low product was rewritten as four shifted rows, and a kept second copy of those 20 bits, on a reset leaf of its own, drives the upper seven bits of rows 2 and 3 while ``tap_q`` drives the lower seven. The sum is the same, so the model and the bench did not change. The worst tap register then drove 17 loads at the next global route and in the routed tile of run tile-6 (commit 3ec68f7, the RTL freeze). No copy was chosen from a timing report.

Sign-off's ``equiv`` check proves the final netlist of each level equal to its synthesized netlist, and its ``rtl`` check proves it equal to the RTL, output by output and register by register (next state, clock and reset). Both passed at both levels in release build 3 and again in release build 7, the build of release 1.0 (run records, Release builds), with ``scan_en`` held at 0. The registers of each final netlist match those of its synthesized netlist one for one, 2,269 in the tile and 4,729 in the top, and the fanout check finds every copy of the table in the routed databases.

Floorplan
---------

The die holds two rows of eight tiles, north and south of a west-east spine. Positions are folded in a ring: the north row holds positions 0 to 7 from west to east, and the south row holds positions 8 to 15 from east to west, so column c holds positions c and 15 - c. Every exchange then runs between a tile and the spine beside its own or the next column, and the wrap between positions 15 and 0 stays at the west end. North tiles are placed R0 with their pins on the south edge. South tiles are the same macro mirrored (MX), with the pins facing north.

Tile outline
~~~~~~~~~~~~

The outline is sized for 60% utilization of the routed tile, not of the first netlist. From 26,000 cells of about 0.13 um2 (3,380 um2), scan adds about 12% and the clock tree and repairs about 16%:

``3,380 um2 x 1.12 x 1.16 / 0.60 = 7,320 um2``, or about 49 um by 148 um at 1:3.

The outline is corrected from the synthesized area at the chosen ``EQ_TAPS``, and again from the first routed tile before the top floorplan is frozen.

The first estimate was 26,000 cells for each tile at the planned three equalizer taps and 14,000 for the top, 430,000 in all. With ``EQ_TAPS`` at its maximum of 4, synthesis gives 23,954 cells for the tile (3,124 um2) and 17,933 for the top, without its sixteen tiles and four SRAMs, so the planned size is 401,197 synthesized cells at both levels, 6.7% under the first estimate. The top counted 17,942 until commit 2e4cae4, which zeroes a gap slot's word in the output register; synthesis of the top at that commit and at its parent gives the nine cells of difference.

.. list-table::
   :header-rows: 1

   * - count
     - tile
     - top
     - both levels
   * - first estimate
     - 26,000
     - 14,000
     - 430,000
   * - synthesized, ``EQ_TAPS`` = 4
     - 23,954
     - 17,933
     - 401,197
   * - synthesized, buffers and ties aside (sign-off's count)
     - 22,957
     - 17,354
     - 384,666
   * - placed with scan, clock trees and repair, release build 3
     - 25,149
     - 28,854
     - 431,238

The tile estimate holds about 2,000 cells for each tile that the design does not need. Each equalizer tap costs the tile about 3,600 cells (16,851, 20,524 and 24,045 in the first synthesis at two, three and four taps), so 26,000 cells would take about four and a half taps, more than the accepted four. The top comes out 3,933 cells over its estimate, which did not count the column copies of the tap and configuration broadcast (824 flip-flops), the gradient reduction pipeline (670) and the read-answer delay line (552), or an inverter for nearly every flip-flop (3,576 inverters for 4,729 flip-flops), which the scan-ready flip-flop needs because it has an inverted output only. No function was added or removed to move either count. The placed count is higher mainly because of buffers: the top places 11,151 (5,685 from repair in placement, 3,541 for hold and 673 in the clock tree) where synthesis gave 594.

The tile's signal pins sit on its spine edge on M3 and M5, grouped by interface so that each group faces the spine register that serves it, with ``clk`` at the middle of the edge.

Spine
~~~~~

The spine is sized at its worst cut, which is across an SRAM. An upright SRAM blocks M1 to M4 over its 28 um height, so only M4 beside the SRAM and M6 cross there. About 755 nets cross the cut at SRAM 1 (input distribution, soft outputs, the tap broadcast, the configuration bus, gradient partial sums, the exchanges, pointers and scan). Holding them to 60% of the tracks left after the grid takes 15% of M6 needs

``(H - 28 um) / 0.048 um + 0.85 H / 0.064 um >= 755 / 0.6``, which gives H of at least 54 um,

so the spine is 55 um high. The SRAMs stand upright in the middle of the spine, SRAM k between columns 2k and 2k + 1. The input register and configuration decoder sit at the west end, the output register at the east end and the LMS update in the middle. West-east wiring stays in the spine on M4 and M6, because M6 is taken inside the tiles and M7 runs north-south.

Die
~~~

Eight tiles of 49 um with seven channels of at most 10 um give a row of about 460 um, and two rows of 148 um with the 55 um spine give about 350 um. With the core margin, the die is about 480 um by 365 um. The figures of the implemented floorplan are in the run records.

Clock
-----

``clk`` enters at the west edge inside the spine. Three buffers beside the pin delay the whole block, and a buffered trunk then runs on M6 to the middle of the spine and fans out east and west as a balanced fishbone with one tap for each column. Each tap drives the clock pins of its north and south tile and the top registers of that column. Each tile has its own tree from a clock pin at the middle of its spine edge, and the top's registers are delayed to match the tiles' internal insertion. Each SRAM has a root of its own on its half of the fishbone, and the input and output registers have roots of their own on each tap.

The front end and the demapper are clocked at 590 ps from the same source. The port budgets of the specification count from the block's mean clock arrival, so the input and output registers are also held to that outside clock. An output register must change its port after the demapper's capturing edge: its insertion plus its minimum clock-to-output must exceed 590 ps plus the 8 ps hold uncertainty and the demapper's hold time, at the slow corner and at the fast corner with the outside clock scaled. The block is therefore clocked as late as the 590 ps cap allows, with the output registers near the top of the window. Insertion, skew and the port checks against the outside clock are measured through the hierarchy by a flat timing script of our own, because sign-off counts one level's registers.

Schedule
~~~~~~~~

Release 1.1 clocked the block at a mean of 452.2 ps at SS (flat timing of release build 8), 138 ps before the front end and demapper. Its output registers sat at the mean and needed up to twelve hold buffers a bit against the demapper, and its SRAM clock pins hung beside a leaf of their column's tree, 71 to 85 ps after the write-data registers, which with the SRAM's 50 ps hold time needed up to seven buffers a bit. Of the 28,811 cells of its final top, 3,322 were hold buffers. The schedule below removes both skews at their cause. All figures are late arrivals at SS from the ``clk`` pin through its driver, as flat timing counts them.

.. list-table::
   :header-rows: 1

   * - part
     - budget
   * - delay at the block pin
     - about 85 ps
   * - block pin to tile clock pin
     - 360 ps
   * - tile clock pin to tile flops
     - 215 ps
   * - latest sink, flop or SRAM
     - 575 ps
   * - margin under the insertion limit
     - 15 ps
   * - insertion, block pin to any flop
     - 590 ps at most
   * - skew over all flops of both levels
     - 100 ps at most

The latest sink may be 575 ps once routed, 15 ps under the specification's cap. From the tree stage to the routed top, release build 8's latest top flop rose 21.8 ps and its latest tile flop 31.6 ps, so at the tree stage and at global route the port groups stay under 545 ps. Without the delay, the latest routed sink other than an SRAM would be an output register at the mean late arrival of the top's registers plus 32 ps, 446.7 + 32 = 478.7 ps in release build 8, beside its latest flop at 477.6 ps. The delay at the pin is therefore at most 575 - 479 = 96 ps. Three BUFx4, each about 27 ps at SS with one buffer's input as its load, give about 81 ps at the tree stage (run top-10, tile clock pins 321.8 to 328.0 ps against 238.8 to 243.6 ps at the same stage of release build 8), and the route adds a few ps to that. The routed tile clock pins, at 258.0 to 275.2 ps in release build 8, then come to about 360 ps, which leaves the tile's own tree 590 - 15 - 360 = 215 ps. It takes 170.5 to 191.2 ps.

An SRAM must be clocked ahead of the registers that drive its write data and address, since its pins hold for 50 ps at every corner. At FF the lead must cover 50 ps, the 8 ps hold uncertainty and the flow's 12 ps hold margin less the path's own clock-to-output and wire, about 25 ps, which is 45 ps. Clock delays at FF are about 0.64 of those at SS, so the lead is at least 70 ps at SS. On a column tap, run top-9 gave leads of about 85 ps at the tree stage, and 102 hold buffers still reached write-data pins. On its half of the fishbone, run top-10 gave 117 to 127 ps at global route. Those write-data registers are input registers, and they stay at or below the mean.

An output group is matched late, with its latest flop under the mean late arrival of the top's registers plus 32 ps. Sign-off holds every port register within 44.45 ps of its own mean, which lies midway between early and late arrival, and the route added up to 10.2 ps to a port register against that mean in run top-8. Release 1.1 compared a late arrival with sign-off's mean, which lies about 22 ps lower, so its output groups never took their first 30 ps step. Each group also stays under the 545 ps stage ceiling and within 97 ps of the earliest other flop. An input group is matched like its column as far as the mean late arrival, no further, so that the input registers stay at or below the mean.

Sign-off's port budgets count from a reference register whose launch takes no credit for the clock path that it shares with the capturing register, so the 5% derates act on the whole trunk there. About 10% of the added delay, 8 ps, is charged to every port check in both modes: input hold at FF, ``scan_in`` hold in shift mode, and input and output setup at SS. The flow's repair sees the same charge and covers it.

The top's scan chains run from the output registers through the other registers to the input registers. Every link between clock roots then goes from a later clock to an earlier one, which adds hold time in shift mode. Stitched by location alone, a chain crossed from input registers to the later registers of their column many times, and those links carried most of the shift-mode hold buffers that release build 8 placed between roots.

Tile port budgets
~~~~~~~~~~~~~~~~~

Every tile port faces a spine register one short route away. The tile's inputs are given 500 ps of outside delay at most and 20 ps at least, and its outputs 500 ps at most and 0 ps at least, from the mean clock arrival. A spine register then has about 360 ps for its clock-to-output and the route to the tile pin, and the tile about 360 ps from its pin to its boundary register, which leaves margin on both sides in the flat design.

Power
-----

The tile grid has M1 and M2 rails, M5 and M6 straps, and its supply pins on M6. The top grid has rails and straps in the spine and a mesh on M8 and M9 over the whole die, which reaches the tiles' M6 pins through stacked vias. The static drop budget of 3% of the supply for each rail is split: 0.8% in the tile and 2.2% in the top, because the drops add. One via-stack plan serves both levels. The top lands a stack on every tile M6 supply pin at most about 11 um apart, the tile's IR analysis takes its feed points at exactly those stack positions, and the top's analysis measures its drop to the same points, so the drop along the tile's straps is counted in the tile's figure. The top's IR analysis takes, for each SRAM, the power of its typical view on the workload with the 2 mW that the requirements give for it added (8.2 mW in all), and, for each tile, the power of that tile's own sign-off run on the workload of the top testbench. A top IR run in which a tile carries no load is not valid. The top is fed from a bump plan: each rail has a 16 um pad every 43.2 um in both directions, and the VSS pads stand 10.8 um west of and 21.6 um above the VDD pads. Each pad feeds the M9 straps of its own rail that lie wholly under it.

.. list-table:: Top supply mesh
   :header-rows: 1

   * - layer
     - where
     - width
     - pitch of each rail
   * - M5, M6
     - spine
     - 0.12 um, 0.288 um
     - 5.4 um
   * - M7
     - spine; over each tile on the tile's via-stack columns
     - 0.544 um
     - 10.368 um; the tile's stack pitch
   * - M8, M9
     - whole die
     - 1.6 um
     - 5.4 um, with 1.1 um between the rails
   * - M5, M7
     - over each SRAM
     - 0.12 um, 0.544 um
     - 1.2 um, 3.088 um

The SRAMs draw the most current per area in the spine and hang from M4 rails. Each has its own M5 straps across those rails and M7 straps over its body, so that a via stack runs from M8 through M7 and M6 down to the M5 straps over every SRAM. M8 and M9 carry no signals at the top, so their straps are as dense as the kit's width and wide-metal spacing rules allow (at most 2 um wide, at least 1 um apart).

Verification
------------

The Python reference model (model/) is bit-exact to this specification and cycle-accurate at the ports. The top testbench drives the ports only and compares every output word with the model in every cycle. Its cases are generated by the model and committed with their generator. The tile is tested where it stands, through the top testbench. One run is a sustained workload that prints ``FIGURE symbols_per_cycle`` and ``FIGURE latency_cycles`` and gives the activity for power. Scripts of our own cover what sign-off does not measure: the tap-update delay on the tiles' tap registers, flat timing with insertion delay, skew and the outside-clock port checks, the broadcast fanout, the Vt mix, the tile's utilization, a scan shift simulation through every chain, and a four-state reset simulation.

Adaptation status ECO
---------------------

The adaptation status register (address 0x33, interface notes, Adaptation status) was added after release 1.0 as a functional ECO on release 1.0's final top database. Release 1.0's RTL, flow scripts and stage rules are unchanged, so ``make`` still rebuilds its tile and top. The change lives in eco/: a patch of the RTL, the reference model, the case generator and the testbench, which make applies to a copy of the sources under build/eco/source, and the ECO script eco/status_register.tcl. The tile is not touched.

Logic
~~~~~

The decoder's write strobe to the adaptation bus also takes address 0x33, so a clearing write reaches the adaptation update on the bus that the accumulators use and lands in cycle n + 4 like an accumulator write. The answer path ORs the status bits into the answer register in the cycle in which it samples an accumulator (stage 5), where the decoder's answer for 0x33 is 0.

The RTL's overflow and sum nets do not survive synthesis, and the accumulator update is the one-cycle loop of the top, so the ECO does not rebuild the adder. Read at the accumulators' D pins, the limit would have 51 ps of setup slack at SS left by release build 7's final parasitics, and a 16-bit limit detector with the taken condition and the status register's own logic is five to six gates deep, about 100 ps at SS. The limit is therefore read at the accumulators' outputs (QN), beside a register of the taken condition (not frozen and no write to that accumulator in the cycle) loaded at the same edge:

- ``update_taken[a]`` holds the taken condition of the update that the accumulator last loaded. It has no reset, because a reset accumulator holds 0, which is no limit.
- ``limit_reached[a]`` is ``update_taken[a]`` and the accumulator at 0x7FFF or 0x8000.
- ``status[a]`` is ``status_held[a] | limit_reached[a]``, which is what a read returns and what the held register keeps: ``status_held`` loads ``status & ~clear`` every cycle and is reset from the adaptation's control reset leaf.

A bit is then set in the same cycle in which the accumulator holds the limit, and a clear that lands with a saturating update leaves the bit set, exactly as the interface states. The bench compares every output word with the model in every cycle, so the two forms cannot differ at the ports unnoticed. Sign-off's ``equiv`` and ``rtl`` checks prove the ECO'd netlist against the synthesized and the written patched RTL register by register.

Implementation
~~~~~~~~~~~~~~

The script works on the final top database in the sessions of the top's own ECO stage: extraction and reports before the edits, the edits, repair and incremental route in one session, and extraction and reports after them in a fresh session. Fill and stream follow. It finds every object by its name in the netlist or by its connections:

- the accumulators' QN pins, the adaptation bus registers (write strobe, address, data), the freeze register, the answer path's address two stages after the decoder, and the answer register's D pins;
- the reset leaves, as the leaf register in the input cone of the freeze register (adaptation) and of the decoder's strobe register (decoder);
- one clock leaf for each new register, the leaf with the fewest sinks among the leaves of its accumulator's registers, and the scan enable net of that accumulator's bit 0;
- the scan link nearest to the new registers, into which they are stitched in order of place. Twenty flops of inverting output keep the chain's inversion count even.

New cells are placed at the mean of the cells they join and legalized with every start cell locked, so no start cell moves, changes size or leaves. Fillers are taken out for the edits and put back in the fill stage.

The planned change is 20 registers and 190 gates: the decoder strobe (5), the bus decode for the status write and the accumulator writes (21), the answer select (4), and for each accumulator the taken condition, a limit detector of 12 gates on the 16 outputs with the taken register, the status bit, its next state and its answer (16). The sign-off configuration of the ECO'd top (signoff/ssbic_eco.toml) bounds the change at 300 cells added, which leaves 90 for repair buffers, and 800 nets rerouted. Sign-off counts every net that the ECO routes: the new cells' own nets (at most 300, one for each added cell), about 250 start nets that gain or lose a pin (160 accumulator outputs, the 27 bus, strobe and address outputs, the 11 old D nets, two reset leaves, up to 20 clock leaves and 20 scan enable nets, and the scan link), and as many again for nets that the router moves to make room. A first bound of 500 left out the new cells' own nets, and run eco-1 counted 565 (runs/eco.rst).

The held status bits reset from the adaptation's control leaf, which then drives ten more registers. The broadcast fanout check on the ECO'd top holds every reset leaf to the 24-load limit.
