Interface
=========

Rawhide-SSBIC takes one word of sixteen 16-QAM samples per cycle on ``in_data`` and returns the same sixteen positions, with the signal-signal beat interference cancelled and equalized, 27 cycles later on ``out_data``. Configuration packets share the input bus. Every port is synchronous to ``clk`` except ``rst_n``. The arithmetic behind each output is defined in the block specification (plan.rst, section Function), and this document gives what is seen at the ports and registers.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - functional clock, 1.125 GHz (889 ps); scan shift clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous at the pin
   * - ``in_valid``
     - in
     - 1
     - the word on ``in_data`` is a transfer
   * - ``in_type``
     - in
     - 1
     - 0 for a data word, 1 for a configuration packet
   * - ``in_data``
     - in
     - 256
     - position p in bits 16p+15 to 16p, I in the upper byte, Q in the lower, signed 8-bit each
   * - ``out_valid``
     - out
     - 1
     - the word on ``out_data`` is a data word or a read answer
   * - ``out_type``
     - out
     - 1
     - 0 for a data word, 1 for a read answer
   * - ``out_data``
     - out
     - 256
     - soft output of position p in bits 16p+15 to 16p, same layout as the input; all zero while ``out_valid`` is low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, held at 0 in functional mode
   * - ``scan_in``
     - in
     - 36
     - scan chain inputs: chains 2t and 2t+1 belong to tile t (position t), chains 32 to 35 to the top's own registers; ignored while ``scan_en`` is 0
   * - ``scan_out``
     - out
     - 36
     - scan chain outputs, numbered as ``scan_in``

Input and output data ports sit on the west and east edges. The block has no stall and no back-pressure: every cycle is one word slot, and output slot n carries the result of input slot n.

Word slots
----------

Each input slot is classified when the input register captures it.

.. list-table::
   :header-rows: 1

   * - ``in_valid``
     - ``in_type``
     - ``in_data[7:0]``
     - slot
     - output slot, 27 cycles later
   * - 0
     - any
     - any
     - gap
     - ``out_valid`` 0, ``out_type`` 0, ``out_data`` 0
   * - 1
     - 0
     - any
     - data word
     - ``out_valid`` 1, ``out_type`` 0, soft samples
   * - 1
     - 1
     - 0x01
     - write packet
     - as a gap
   * - 1
     - 1
     - 0x02
     - read packet
     - ``out_valid`` 1, ``out_type`` 1, read answer
   * - 1
     - 1
     - other
     - no operation
     - as a gap

A slot that is not a data word enters the datapath as sixteen zero samples, and its tentative symbols count as zero in every pulse-shaping window. A slot captured while the block is in reset is a gap. Inside the block each slot carries a 2-bit word code (0 gap, 1 data word, 2 read answer; 3 is never produced), which every pipeline stage resets to gap.

Configuration packets
---------------------

.. list-table::
   :header-rows: 1

   * - bits of ``in_data``
     - field
   * - 7:0
     - operation: 0x01 write, 0x02 read, any other value no operation
   * - 15:8
     - register address
   * - 31:16
     - write data (ignored by a read)
   * - 255:32
     - ignored

A read answer occupies the output slot of its packet: ``out_data[7:0]`` is 0x02, ``out_data[15:8]`` the address, ``out_data[31:16]`` the value, and bits 255 to 32 are zero. Packets may arrive in consecutive cycles and between data words, and there is no limit on their rate.

Register map
------------

Complex values hold the real part in the upper byte and the imaginary part in the lower byte. Taps of the equalizers and the pulse-shaping filter are in units of 1/64 (0x40 is 1.0). Unused data bits are ignored on a write and read as 0. An address that the table does not list, or an equalizer tap at or above ``EQ_TAPS``, ignores writes and reads as 0.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 14 42

   * - address
     - register
     - bits
     - reset value
     - use
   * - 0x00 + i
     - first equalizer tap i, i < ``EQ_TAPS``
     - 15:0
     - 0x4000 for i = ``EQ_TAPS``/2, else 0
     - complex tap on input sample k - ``EQ_TAPS``/2 + i
   * - 0x08 + i
     - second equalizer tap i
     - 15:0
     - as the first
     - complex tap on cancelled sample k - ``EQ_TAPS``/2 + i
   * - 0x10 + j
     - pulse-shaping tap j, j = 0 to 4
     - 7:0
     - 0x40 for j = 2, else 0
     - real tap on tentative symbol k - 2 + j
   * - 0x20 + 2j
     - model accumulator j, real part, j = 0 to 4
     - 15:0
     - 0
     - live accumulator, changes every cycle while adapting
   * - 0x21 + 2j
     - model accumulator j, imaginary part
     - 15:0
     - 0
     - as above
   * - 0x30
     - adaptation step
     - 3:0
     - 4
     - right shift of the summed gradient
   * - 0x31
     - control
     - 1:0
     - 0
     - bit 0 freezes adaptation, bit 1 reverses the carrier direction
   * - 0x32
     - beat offset
     - 9:0
     - 160
     - unsigned, 0 to 1023; subtracted from the beat magnitude before the remix
   * - 0x33
     - adaptation status
     - 9:0
     - 0
     - bit a is set when accumulator 0x20 + a reaches a limit by adaptation, and a write clears each bit that is 1 in its data

The model tap j that the channel model uses is the accumulator rounded to 8 bits, ``sat8(rnd(A_j, 8))``, formed separately for the real and imaginary parts.

Adaptation status
-----------------

The adaptation status register (0x33) tells the firmware which accumulators have run into the limits of their range, so that it can freeze adaptation and load the model taps again. Bit a belongs to accumulator a (address 0x20 + a), and bits 15 to 10 read as 0.

- Bit a is set when accumulator a takes an adaptation update that leaves it at 0x7FFF or 0x8000. It is set in the same cycle in which the accumulator holds that value, and it stays set until a write clears it, however the accumulator moves afterwards.
- An update that is not taken sets nothing: adaptation frozen (control bit 0), or the accumulator written in the same cycle. A write of 0x7FFF or 0x8000 to an accumulator sets nothing either.
- Every cycle in which adaptation is not frozen is an update, with a zero gradient for a slot that is not a data word. An accumulator that holds a limit, written or reached earlier, therefore sets its bit at the next such cycle that does not write it, so a written limit stays unseen only while adaptation is frozen.
- A write to 0x33 clears each bit that is 1 in its data and leaves the others. Writing 0 changes nothing.
- Reset clears every bit.

Release 1.0 (commit 095e0a2) did not have this register: 0x33 was unlisted there and read as 0.

Timing of configuration
-----------------------

Slots are numbered by the cycle in which they are presented at the input pins. A packet in slot n changes a register for the data words listed below, which may include words that entered before the packet, because each register is used part-way along the pipeline. A word uses a new value when the stage that reads the register runs at or after the cycle in which the register holds it.

.. list-table::
   :header-rows: 1

   * - register written in slot n
     - holds the new value from cycle
     - first data word that uses it
   * - first equalizer tap
     - n + 5
     - n + 2
   * - pulse-shaping tap
     - n + 5
     - n - 4
   * - control bit 1 (carrier direction), beat offset
     - n + 5
     - n - 7
   * - second equalizer tap
     - n + 5
     - n - 16
   * - model accumulator
     - n + 4
     - n - 9 (through the rounded model tap)
   * - adaptation step, control bit 0 (freeze)
     - n + 4
     - the update made by the gradient of word n - 26
   * - adaptation status (a clearing write)
     - n + 4
     - not used by data words

A read in slot n returns:

- for a model accumulator, its value in cycle n + 4, after that cycle's update or write;
- for the adaptation status, its bits in cycle n + 4, the same cycle as for an accumulator, so that a read of an accumulator and a read of the status in one slot see the same updates;
- for every other register, the value written by the latest write packet before slot n, or the reset value.

Where accesses meet on one register:

- a write and a read in one packet cannot happen, because a packet carries one operation;
- a write to an accumulator in the same cycle as an adaptation update of it takes the written value, and the update is discarded for that accumulator only;
- a read of an accumulator in slot n sees a write from slot n - 1 or earlier, because the write lands in cycle n + 3 at the latest;
- a read of the adaptation status in slot n sees a clearing write from slot n - 1 or earlier, because the clear lands in cycle n + 3 at the latest, and it sees every bit that an update set in cycle n + 4 or before and no later write cleared;
- a clearing write to the status that lands in the same cycle as an update that sets one of the bits it clears leaves that bit set, so that no event is lost, and clears the other bits;
- a write to an accumulator in the cycle of a saturating update of that accumulator sets no bit, because the update is discarded;
- a read of any other register in slot n sees a write from slot n - 1.

Model-tap adaptation
--------------------

The gradient of data word k updates every accumulator in cycle k + 31, unless adaptation is frozen or the accumulator is written in that cycle. The rounded taps reach every tile's tap register in cycle k + 33, and data word k + 18 is the first whose channel model uses them. The time from the second slicer's error (registered in cycle k + 25) to the new taps in every tile is 8 cycles.

Reset
-----

``rst_n`` passes through a two-flop synchronizer and four register stages to every reset leaf, so each register with a reset takes its reset value 6 cycles after a rising clock edge at which ``rst_n`` is sampled low. Reset is synchronous inside the block.

- The minimum reset length is ``rst_n`` low at two consecutive rising edges of ``clk``, so that the synchronizer samples it low at least once whatever the pin's timing.
- If ``rst_n`` is low at edge t and high from edge t + 1, the first slot that the block accepts is the one presented in the cycle ending at edge t + 7.
- Reset clears the word code in every stage, the configuration registers, the accumulators and model taps, the gradient pipeline, the delay-memory pointer and the output register. Words in flight leave as gaps.
- ``out_valid`` and ``out_type`` are 0, and ``out_data`` is 0, from the first cycle in which the output register has been reset.

Datapath registers have no reset. A word accepted after reset depends only on words accepted at or after the last reset edge, so its output does not depend on the state before reset or on the contents of the delay memories.

Tile ports
----------

The tile ``ssbic_tile`` processes one position. Every input is captured by a register at the tile boundary and every output is driven by one. Complex samples are {I, Q} with I in the upper byte. Neighbor slot order is given in the last column. With ``EQ_TAPS`` = T and H = T/2, the equalizer window of position k is k - H to k - H + T - 1.

.. list-table::
   :header-rows: 1
   :widths: 16 6 10 68

   * - port
     - dir
     - width (T = 4)
     - content
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's reset tree, active low
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - two scan chains
   * - ``phase``
     - in
     - 2
     - carrier phase, p mod 4, tied by the top
   * - ``smp_win``
     - in
     - 16T (64)
     - raw samples of the equalizer window, slot i at bits 16i+15 to 16i for offset i - H
   * - ``smp_code``
     - in
     - 2
     - word code of the own word
   * - ``dly_data``
     - in
     - 16
     - own raw sample from the delay memory
   * - ``sym_out``
     - out
     - 5
     - tentative symbol {valid, I index[1:0], Q index[1:0]}
   * - ``sym_in``
     - in
     - 20
     - symbols of offsets -2, -1, +1, +2 in slots 0 to 3, 5 bits each
   * - ``beat_out``
     - out
     - 12
     - remixed beat term {valid, value[10:0]}
   * - ``beat_in``
     - in
     - 48
     - beat terms of offsets -2, -1, +1, +2 in slots 0 to 3, 12 bits each
   * - ``cln_out``
     - out
     - 16
     - cancelled sample
   * - ``cln_in``
     - in
     - 16(T-1) (48)
     - cancelled samples of the equalizer window without the own one, in increasing offset
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 6, 16
     - configuration write bus: register address bits 5 to 0 and write data
   * - ``tap_data``
     - in
     - 80
     - rounded model taps, tap j at bits 16j+15 to 16j, {real, imaginary}
   * - ``grad_data``
     - out
     - 70
     - gradient terms, tap j at bits 14j+13 to 14j, {real[6:0], imaginary[6:0]}
   * - ``soft_data``
     - out
     - 16
     - soft output sample
   * - ``soft_code``
     - out
     - 2
     - word code of the soft output

A symbol index v stands for the level 2v - 3. The symbol valid bit and the beat valid bit are 1 only for data words. The axis of a remixed beat term is the parity of its position, so it is not sent.

Tile registers
--------------

The tile holds its own copy of the registers that its datapath uses: the first and second equalizer taps, the pulse-shaping taps with their precomputed triples, the carrier direction (control bit 1) and the beat offset. The top writes them over the configuration bus with the register address bits 5 to 0. The tile register loads in the cycle after ``cfg_valid`` is captured. The tile has no read path, because reads are answered from the top's copies.
