diff --git a/designs/ssbic.json b/designs/ssbic.json
index 5b17d1e..8b10c3a 100644
--- a/designs/ssbic.json
+++ b/designs/ssbic.json
@@ -61,7 +61,8 @@
       "+test=adaptation",
       "+test=reset",
       "+test=carrier",
-      "+test=random_taps"
+      "+test=random_taps",
+      "+test=status"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/model/ssbic_model.py b/model/ssbic_model.py
index 0afc811..4e059d5 100644
--- a/model/ssbic_model.py
+++ b/model/ssbic_model.py
@@ -38,11 +38,15 @@ ADDR_ACC = 0x20
 ADDR_STEP = 0x30
 ADDR_CONTROL = 0x31
 ADDR_OFFSET = 0x32
+ADDR_STATUS = 0x33
 
 UNIT_TAP = 0x4000
 UNIT_FIR = 0x40
 STEP_RESET = 4
 OFFSET_RESET = 160
+ACC_MAX = 32767
+ACC_MIN = -32768
+STATUS_MASK = (1 << 2 * MODEL_TAPS) - 1
 
 RING = 64
 ZERO_WORD = [(0, 0)] * POSITIONS
@@ -241,6 +245,7 @@ class SsbicModel:
         self._reset_registers()
         self.tile_taps = None
         self.accumulators = None
+        self.status_bits = None
 
     def _register_map(self):
         registers = {}
@@ -254,6 +259,7 @@ class SsbicModel:
         registers[ADDR_STEP] = ("step", 0, 0xF)
         registers[ADDR_CONTROL] = ("control", 0, 0x3)
         registers[ADDR_OFFSET] = ("offset", 0, 0x3FF)
+        registers[ADDR_STATUS] = ("status", 0, STATUS_MASK)
         return registers
 
     def _reset_registers(self):
@@ -282,11 +288,12 @@ class SsbicModel:
         self.step = STEP_RESET
         self.freeze = 0
         self.accumulator = [0] * (2 * MODEL_TAPS)
+        self.status = 0
         self.broadcast = [(0, 0)] * MODEL_TAPS
         self.taps = [(0, 0)] * MODEL_TAPS
 
     def read_register(self, address):
-        """read-back value of a register other than an accumulator, as the decoder answers it"""
+        """read-back value of a register other than an accumulator or the status, as the decoder answers it"""
         return self.copy.get(address, 0)
 
     def cycle(self, rst_n, in_valid, in_type, in_data):
@@ -295,16 +302,18 @@ class SsbicModel:
         if self.known:
             self.tile_taps = list(self.taps)
             self.accumulators = [(self.accumulator[2 * j], self.accumulator[2 * j + 1]) for j in range(MODEL_TAPS)]
+            self.status_bits = self.status
         else:
             self.tile_taps = None
             self.accumulators = None
+            self.status_bits = None
 
         self._first_equalizer(now - EQ1_READ)
         self._pulse_filter(now - FIR_READ)
         self._remix(now - REMIX_READ)
         self._channel_model(now - CHANNEL_READ)
         self._second_equalizer(now - EQ2_READ)
-        self._answer_accumulator_read(now - ANSWER_READ)
+        self._answer_live_read(now - ANSWER_READ)
         update = self._gradient_sum(now - UPDATE_READ)
 
         leaf = self.reset_line.pop(0)
@@ -363,14 +372,18 @@ class SsbicModel:
         # windows of positions 0, 1 and 14, 15 reach the neighboring slots
         self.gradient[index] = (sum_terms(terms[:2]), sum_terms(terms[2:14]), sum_terms(terms[14:]))
 
-    def _answer_accumulator_read(self, slot):
+    def _answer_live_read(self, slot):
         index = slot % RING
         if self.code[index] != CODE_READ:
             return
         _, address, _ = self.packet[index]
         register = self.registers.get(address)
-        if register is not None and register[0] == "acc":
+        if register is None:
+            return
+        if register[0] == "acc":
             self.answer[index] = self.accumulator[register[1]] & 0xFFFF
+        elif register[0] == "status":
+            self.answer[index] = self.status
 
     def _gradient_sum(self, slot):
         index = slot % RING
@@ -403,13 +416,33 @@ class SsbicModel:
         ]
 
         # accumulators, then writes landing at this edge
-        if update is not None and not self.freeze:
+        reached = 0
+        if not self.freeze:
+            # a slot that is not a data word still updates, by a zero gradient
+            if update is None:
+                update = [0] * (2 * MODEL_TAPS)
             self.accumulator = update_accumulators(self.accumulator, update, self.step)
-        self._land_write(self.packet[(now - TOP_WRITE_EDGE) % RING], top=True)
+            for index, value in enumerate(self.accumulator):
+                if value in (ACC_MAX, ACC_MIN):
+                    reached |= 1 << index
+        top_write = self.packet[(now - TOP_WRITE_EDGE) % RING]
+        reached &= ~self._written_accumulators(top_write)
+        self._land_write(top_write, top=True)
         self._land_write(self.packet[(now - TILE_WRITE_EDGE) % RING], top=False)
 
+        # a clear and a set of one bit at one edge leave it set
+        self.status |= reached
+
         self._capture(now, in_valid, in_type, in_data)
 
+    def _written_accumulators(self, packet):
+        if packet is None or packet[0] != OP_WRITE:
+            return 0
+        register = self.registers.get(packet[1])
+        if register is None or register[0] != "acc":
+            return 0
+        return 1 << register[1]
+
     def _land_write(self, packet, top):
         if packet is None or packet[0] != OP_WRITE:
             return
@@ -427,6 +460,8 @@ class SsbicModel:
                 self.step = value
             elif name == "control":
                 self.freeze = value & 1
+            elif name == "status":
+                self.status &= ~value
             return
         if name == "eq1":
             self.eq1 = list(self.eq1)
@@ -464,5 +499,5 @@ class SsbicModel:
         elif operation == OP_WRITE:
             self.packet[index] = (OP_WRITE, address, data)
             register = self.registers.get(address)
-            if register is not None and register[0] != "acc":
+            if register is not None and register[0] not in ("acc", "status"):
                 self.copy[address] = data & register[2]
diff --git a/model/test_ssbic_model.py b/model/test_ssbic_model.py
index c059fb4..b5aa874 100644
--- a/model/test_ssbic_model.py
+++ b/model/test_ssbic_model.py
@@ -10,6 +10,7 @@ from ssbic_model import (
     ADDR_EQ2,
     ADDR_FIR,
     ADDR_OFFSET,
+    ADDR_STATUS,
     ADDR_STEP,
     OP_READ,
     OP_WRITE,
@@ -43,6 +44,7 @@ class Bench:
         self.outputs = []
         self.taps = []
         self.accumulators = []
+        self.status = []
 
     @property
     def now(self):
@@ -53,6 +55,7 @@ class Bench:
         self.outputs.append(self.model.cycle(rst_n, valid, kind, data))
         self.taps.append(self.model.tile_taps)
         self.accumulators.append(self.model.accumulators)
+        self.status.append(self.model.status_bits)
         return slot
 
     def gap(self, count=1):
@@ -411,6 +414,9 @@ def test_unmapped_addresses_do_not_reach_tiles():
 
 def expected_register(address, eq_taps, value):
     masks = {ADDR_STEP: 0xF, ADDR_CONTROL: 0x3, ADDR_OFFSET: 0x3FF}
+    if address == ADDR_STATUS:
+        # no written accumulator value is a limit, so no bit is ever set
+        return 0
     if address < 0x08 or 0x08 <= address < 0x10:
         return value & 0xFFFF if address % 8 < eq_taps else 0
     if 0x10 <= address < 0x15:
@@ -785,3 +791,169 @@ def test_channel_samples_cancel_exactly_with_known_taps():
     slots = [bench.word(data) for data in words]
     assert slicer_mse(unpack_word(data) for data in words) > 5
     assert slicer_mse(bench.soft(slot) for slot in slots[1:-1]) == 0
+
+
+# adaptation status
+
+def channel_with_tap_beyond_range(index, sign):
+    taps = [list(tap) for tap in CHANNEL_TAPS]
+    taps[index // 2][index % 2] = 170 * sign
+    return [tuple(tap) for tap in taps]
+
+
+def saturating_run(index, sign, probes=(), setup=(), seed=40):
+    """drive accumulator index into its limit through the adaptation, with packets in the given slots"""
+    bench = Bench()
+    bench.power_up()
+    bench.write(ADDR_STEP, 0)
+    for tap_index, tap in enumerate(PULSE):
+        bench.write(ADDR_FIR + tap_index, tap & 0xFF)
+    for tap_index, (real, imag) in enumerate(CHANNEL_TAPS):
+        bench.write(ADDR_ACC + 2 * tap_index, real << 8)
+        bench.write(ADDR_ACC + 2 * tap_index + 1, imag << 8)
+    bench.write(ADDR_ACC + index, (32767 - 700 if sign > 0 else -32768 + 700) & 0xFFFF)
+    for packet in setup:
+        bench.packet(*packet)
+    bench.gap(4)
+    probes = dict(probes)
+    for data in make_channel_samples(70, seed + index, taps=channel_with_tap_beyond_range(index, sign)):
+        while bench.now in probes:
+            bench.packet(*probes.pop(bench.now))
+        bench.word(data)
+    bench.settle()
+    return bench
+
+
+def first_set(bench, index):
+    return next(cycle for cycle, bits in enumerate(bench.status) if bits is not None and bits >> index & 1)
+
+
+def test_status_reads_zero_after_reset():
+    bench = Bench()
+    bench.power_up()
+    bench.write(ADDR_STATUS, 0xFFFF)
+    slot = bench.read(ADDR_STATUS)
+    assert bench.answer(slot) == (ADDR_STATUS, 0)
+
+
+@pytest.mark.parametrize("index, sign", [(0, 1), (0, -1), (5, 1), (9, -1)])
+def test_status_set_with_saturating_update(index, sign):
+    bench = saturating_run(index, sign)
+    limit = 32767 if sign > 0 else -32768
+    cycle = first_set(bench, index)
+    assert bench.accumulators[cycle][index // 2][index % 2] == limit
+    assert bench.accumulators[cycle - 1][index // 2][index % 2] != limit
+    assert bench.status[cycle] == 1 << index
+
+    # a read in slot n sees cycle n + 4, with the accumulator read
+    probes = {cycle - 5: (OP_READ, ADDR_STATUS), cycle - 4: (OP_READ, ADDR_STATUS),
+              cycle - 3: (OP_READ, ADDR_ACC + index)}
+    probed = saturating_run(index, sign, probes.items())
+    assert first_set(probed, index) == cycle
+    assert probed.answer(cycle - 5) == (ADDR_STATUS, 0)
+    assert probed.answer(cycle - 4) == (ADDR_STATUS, 1 << index)
+
+    # the bit stays set while the accumulator moves away
+    assert all(bits >> index & 1 for bits in bench.status[cycle:])
+
+
+def test_status_clear_meets_setting_update():
+    # updates by the gap slots ahead of the data keep accumulator 6 at its written limit
+    setup = [(OP_WRITE, ADDR_ACC + 6, 0x7FFF)]
+    baseline = saturating_run(3, -1, setup=setup)
+    cycle = first_set(baseline, 3)
+    assert baseline.status[cycle - 1] == 1 << 6
+    assert baseline.accumulators[cycle - 1][3][0] != 32767
+
+    probes = {cycle - 4: (OP_WRITE, ADDR_STATUS, 0xFFFF), cycle - 3: (OP_READ, ADDR_STATUS)}
+    bench = saturating_run(3, -1, probes.items(), setup)
+    assert bench.status[cycle - 1] == 1 << 6
+    assert bench.status[cycle] == 1 << 3
+    assert bench.answer(cycle - 3) == (ADDR_STATUS, 1 << 3)
+
+
+def test_status_frozen_update_sets_nothing():
+    baseline = saturating_run(3, -1)
+    cycle = first_set(baseline, 3)
+
+    # a freeze in slot n holds for the update of cycle n + 5 alone
+    probes = {cycle - 5: (OP_WRITE, ADDR_CONTROL, 1), cycle - 4: (OP_WRITE, ADDR_CONTROL, 0)}
+    bench = saturating_run(3, -1, probes.items())
+    assert bench.accumulators[cycle] == bench.accumulators[cycle - 1]
+    assert bench.status[cycle] == 0
+    assert bench.status[cycle + 1] == 1 << 3
+    assert bench.accumulators[cycle + 1][1][1] == -32768
+
+
+def test_status_accumulator_write_discards_setting_update():
+    baseline = saturating_run(7, 1)
+    cycle = first_set(baseline, 7)
+    bench = saturating_run(7, 1, [(cycle - 4, (OP_WRITE, ADDR_ACC + 7, 0x7F00))])
+    assert bench.accumulators[cycle][3][1] == 0x7F00
+    assert bench.status[cycle] == 0
+    assert baseline.accumulators[cycle][3][0] == bench.accumulators[cycle][3][0]
+
+
+def test_status_limit_write_and_zero_update():
+    bench = Bench()
+    bench.power_up()
+    bench.write(ADDR_CONTROL, 1)
+    bench.write(ADDR_ACC + 7, 0x8000)
+    bench.write(ADDR_ACC + 2, 0x7FFE)
+    bench.gap(8)
+    assert bench.accumulators[-1][3][1] == -32768
+    assert bench.status[-1] == 0
+
+    # with adaptation running, a gap slot updates by zero and leaves a written limit in place
+    release = bench.write(ADDR_CONTROL, 0)
+    first = bench.read(ADDR_STATUS)
+    bench.write(ADDR_ACC + 2, 0x7FFF)
+    second = bench.read(ADDR_STATUS)
+    bench.gap(8)
+    assert bench.status[release + 4] == 0
+    assert bench.status[release + 5] == 1 << 7
+    assert bench.status[release + 6] == 1 << 7
+    assert bench.status[release + 7] == 1 << 7 | 1 << 2
+    assert bench.answer(first) == (ADDR_STATUS, 1 << 7)
+    assert bench.answer(second) == (ADDR_STATUS, 1 << 7 | 1 << 2)
+
+
+def test_status_write_clears_ones_only():
+    bench = Bench()
+    bench.power_up()
+    for index in (1, 4, 8, 9):
+        bench.write(ADDR_ACC + index, 0x8000 if index % 2 else 0x7FFF)
+    bench.gap(4)
+    bench.write(ADDR_CONTROL, 1)
+    bench.gap(4)
+    for index in (1, 4, 8, 9):
+        bench.write(ADDR_ACC + index, 0)
+    full = bench.read(ADDR_STATUS)
+    bench.write(ADDR_STATUS, 0)
+    unchanged = bench.read(ADDR_STATUS)
+    bench.write(ADDR_STATUS, 0xFC12)
+    cleared = bench.read(ADDR_STATUS)
+    bench.write(ADDR_STATUS, 0x3FF)
+    empty = bench.read(ADDR_STATUS)
+    bench.gap(8)
+    bits = 1 << 1 | 1 << 4 | 1 << 8 | 1 << 9
+    assert bench.answer(full) == (ADDR_STATUS, bits)
+    assert bench.answer(unchanged) == (ADDR_STATUS, bits)
+    assert bench.answer(cleared) == (ADDR_STATUS, 1 << 8 | 1 << 9)
+    assert bench.answer(empty) == (ADDR_STATUS, 0)
+
+
+def test_status_cleared_by_reset_in_mid_traffic():
+    bench = saturating_run(2, 1)
+    assert bench.status[-1] >> 2 & 1
+    low = bench.now
+    bench.step(0, 1, 1, OP_WRITE | ADDR_STATUS << 8 | 0xFFFF << 16)
+    bench.step(0, 1, 1, OP_WRITE | (ADDR_ACC + 5) << 8 | 0x7FFF << 16)
+    bench.gap(6)
+    first = bench.read(ADDR_STATUS)
+    assert first == low + 8
+    bench.gap(8)
+    assert bench.status[low + 6] >> 2 & 1
+    assert bench.status[low + 7] == 0
+    assert bench.answer(first) == (ADDR_STATUS, 0)
+    assert bench.result(first - 1) == (0, 0, 0, True)
diff --git a/rtl/ssbic.sv b/rtl/ssbic.sv
index 239d8fc..a42354e 100644
--- a/rtl/ssbic.sv
+++ b/rtl/ssbic.sv
@@ -40,6 +40,7 @@ module ssbic
   logic [7:0] decoder_address;
   logic accumulator_valid;
   logic [15:0] accumulator_value;
+  logic [2*MODEL_TAPS-1:0] adaptation_status;
   logic [15:0] answer_value;
   logic [7:0] answer_address;
 
@@ -206,7 +207,8 @@ module ssbic
     .gradient,
     .tap_data(taps),
     .answer_valid(accumulator_valid),
-    .answer_value(accumulator_value)
+    .answer_value(accumulator_value),
+    .status(adaptation_status)
   );
 
   ssbic_answer_path u_answer (
@@ -215,6 +217,7 @@ module ssbic
     .decoder_address,
     .accumulator_valid,
     .accumulator_value,
+    .status(adaptation_status),
     .value(answer_value),
     .address(answer_address)
   );
diff --git a/rtl/ssbic_answer_path.sv b/rtl/ssbic_answer_path.sv
index 6f57697..813dc24 100644
--- a/rtl/ssbic_answer_path.sv
+++ b/rtl/ssbic_answer_path.sv
@@ -1,9 +1,12 @@
-module ssbic_answer_path (
+module ssbic_answer_path
+  import ssbic_pkg::*;
+(
   input  logic clk,
   input  logic [15:0] decoder_value,
   input  logic [7:0] decoder_address,
   input  logic accumulator_valid,
   input  logic [15:0] accumulator_value,
+  input  logic [2*MODEL_TAPS-1:0] status,
   output logic [15:0] value,
   output logic [7:0] address
 );
@@ -14,6 +17,8 @@ module ssbic_answer_path (
   localparam int LATE_STAGES = 20;
 
   logic [EARLY_STAGES-1:0][23:0] early;
+  logic [23:0] selected;
+  logic [2*MODEL_TAPS-1:0] status_answer;
   logic [23:0] joined;
   logic [LATE_STAGES-1:0][23:0] late;
 
@@ -21,14 +26,22 @@ module ssbic_answer_path (
     early <= {early[EARLY_STAGES-2:0], decoder_address, decoder_value};
   end
 
-  always_ff @(posedge clk) begin
+  always_comb begin
     if (accumulator_valid) begin
-      joined <= {early[EARLY_STAGES-1][23:16], accumulator_value};
+      selected = {early[EARLY_STAGES-1][23:16], accumulator_value};
     end else begin
-      joined <= early[EARLY_STAGES-1];
+      selected = early[EARLY_STAGES-1];
     end
   end
 
+  // the decoder answers the status address with 0, and the bits are added
+  // here in the cycle of an accumulator's sample
+  assign status_answer = early[EARLY_STAGES-1][23:16] == ADDR_STATUS ? status : '0;
+
+  always_ff @(posedge clk) begin
+    joined <= selected | 24'(status_answer);
+  end
+
   always_ff @(posedge clk) begin
     late <= {late[LATE_STAGES-2:0], joined};
   end
diff --git a/rtl/ssbic_config_decoder.sv b/rtl/ssbic_config_decoder.sv
index e7dfddb..49007be 100644
--- a/rtl/ssbic_config_decoder.sv
+++ b/rtl/ssbic_config_decoder.sv
@@ -33,6 +33,7 @@ module ssbic_config_decoder
   logic control_hit;
   logic offset_hit;
   logic accumulator_hit;
+  logic status_hit;
   logic tile_hit;
   logic lms_hit;
   logic [EQ_TAPS-1:0][15:0] first_tap;
@@ -66,9 +67,10 @@ module ssbic_config_decoder
   assign step_hit = packet_address == ADDR_STEP;
   assign control_hit = packet_address == ADDR_CONTROL;
   assign offset_hit = packet_address == ADDR_OFFSET;
+  assign status_hit = packet_address == ADDR_STATUS;
   assign accumulator_hit = packet_address >= ADDR_ACC && packet_address < ADDR_ACC + 8'(ACCUMULATORS);
   assign tile_hit = |first_hit | |second_hit | |fir_hit | control_hit | offset_hit;
-  assign lms_hit = accumulator_hit | step_hit | control_hit;
+  assign lms_hit = accumulator_hit | step_hit | control_hit | status_hit;
 
   // read-back copies of the registers that only writes change
   for (genvar i = 0; i < EQ_TAPS; i++) begin : g_equalizer
diff --git a/rtl/ssbic_lms_update.sv b/rtl/ssbic_lms_update.sv
index 2bd8a00..baf36ba 100644
--- a/rtl/ssbic_lms_update.sv
+++ b/rtl/ssbic_lms_update.sv
@@ -12,7 +12,8 @@ module ssbic_lms_update
   input  logic [2*MODEL_TAPS-1:0][GRADIENT_WIDTH-1:0] gradient,
   output logic [TAP_WIDTH-1:0] tap_data,
   output logic answer_valid,
-  output logic [15:0] answer_value
+  output logic [15:0] answer_value,
+  output logic [2*MODEL_TAPS-1:0] status
 );
 
   localparam int ACCUMULATORS = 2 * MODEL_TAPS;
@@ -22,6 +23,7 @@ module ssbic_lms_update
   localparam int LEAVES = CONTROL_LEAF + 1;
   localparam logic [4:0] STEP_SELECT = ADDR_STEP[4:0];
   localparam logic [4:0] CONTROL_SELECT = ADDR_CONTROL[4:0];
+  localparam logic [4:0] STATUS_SELECT = ADDR_STATUS[4:0];
 
   logic [LEAVES-1:0] leaf_rst_n;
   logic bus_write;
@@ -33,6 +35,10 @@ module ssbic_lms_update
   logic freeze;
   logic [ACCUMULATORS-1:0][15:0] accumulator;
   logic [ACCUMULATORS-1:0][7:0] tap;
+  logic [ACCUMULATORS-1:0] update_taken;
+  logic [ACCUMULATORS-1:0] limit_reached;
+  logic [ACCUMULATORS-1:0] status_held;
+  logic status_write;
 
   ssbic_reset_fanout #(
     .LEAVES(LEAVES)
@@ -168,6 +174,15 @@ module ssbic_lms_update
       end
     end
 
+    // The limit is read from the accumulator's output beside the registered
+    // taken condition, because the update leaves its D pins too little of the
+    // cycle. A reset accumulator holds 0, so the condition needs no reset.
+    always_ff @(posedge clk) begin
+      update_taken[a] <= !freeze && !write_hit;
+    end
+
+    assign limit_reached[a] = update_taken[a] && (accumulator[a] == 16'h7fff || accumulator[a] == 16'h8000);
+
     // the tap always equals the rounded accumulator, because both load together
     always_ff @(posedge clk) begin
       if (!leaf_rst_n[TAP_LEAF + a / 2]) begin
@@ -178,6 +193,22 @@ module ssbic_lms_update
     end
   end
 
+  // adaptation status
+  // The held bits take the limits seen so far, so a clear never hides an
+  // update of its own cycle.
+  assign status_write = bus_write && bus_address == STATUS_SELECT;
+  assign status = status_held | limit_reached;
+
+  always_ff @(posedge clk) begin
+    if (!leaf_rst_n[CONTROL_LEAF]) begin
+      status_held <= '0;
+    end else if (status_write) begin
+      status_held <= status & ~bus_data[ACCUMULATORS-1:0];
+    end else begin
+      status_held <= status;
+    end
+  end
+
   for (genvar j = 0; j < MODEL_TAPS; j++) begin : g_tap
     assign tap_data[16*j +: 16] = {tap[2*j], tap[2*j + 1]};
   end
diff --git a/rtl/ssbic_pkg.sv b/rtl/ssbic_pkg.sv
index d05cf21..be86f82 100644
--- a/rtl/ssbic_pkg.sv
+++ b/rtl/ssbic_pkg.sv
@@ -41,6 +41,7 @@ package ssbic_pkg;
   parameter logic [7:0] ADDR_STEP = 8'h30;
   parameter logic [7:0] ADDR_CONTROL = 8'h31;
   parameter logic [7:0] ADDR_OFFSET = 8'h32;
+  parameter logic [7:0] ADDR_STATUS = 8'h33;
 
   // reset values
   parameter logic [15:0] UNIT_TAP = 16'h4000;
diff --git a/tb/ssbic_tb.sv b/tb/ssbic_tb.sv
index 3a29a4f..ccc55c5 100644
--- a/tb/ssbic_tb.sv
+++ b/tb/ssbic_tb.sv
@@ -64,6 +64,7 @@ module ssbic_tb;
   logic [263:0] stim [DEPTH];
   logic [263:0] expect_word [DEPTH];
   string test_name;
+  string case_folder;
   int length;
   int expect_length;
 
@@ -270,12 +271,16 @@ module ssbic_tb;
       output_data[index] = 1'b0;
     end
 
+    // an ECO copy of the project keeps its own cases
+    if (!$value$plusargs("cases=%s", case_folder)) begin
+      case_folder = "tests/cases";
+    end
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "";
       fail("no +test=NAME given");
     end else begin
-      $readmemh({"tests/cases/", test_name, ".stim"}, stim);
-      $readmemh({"tests/cases/", test_name, ".exp"}, expect_word);
+      $readmemh({case_folder, "/", test_name, ".stim"}, stim);
+      $readmemh({case_folder, "/", test_name, ".exp"}, expect_word);
     end
 
     length = 0;
diff --git a/tests/make_cases.py b/tests/make_cases.py
index 524367c..32071b0 100644
--- a/tests/make_cases.py
+++ b/tests/make_cases.py
@@ -1,4 +1,5 @@
 #!/usr/bin/env python3
+import copy
 import pathlib
 import random
 import re
@@ -39,12 +40,13 @@ ACCUMULATOR = 0x20
 STEP = 0x30
 CONTROL = 0x31
 OFFSET = 0x32
+STATUS = 0x33
 MAPPED = sorted(
     [EQ1 + i for i in range(EQ_TAPS)]
     + [EQ2 + i for i in range(EQ_TAPS)]
     + [PULSE + j for j in range(5)]
     + [ACCUMULATOR + i for i in range(10)]
-    + [STEP, CONTROL, OFFSET]
+    + [STEP, CONTROL, OFFSET, STATUS]
 )
 UNMAPPED = [address for address in range(256) if address not in MAPPED]
 
@@ -219,12 +221,14 @@ class Run:
         self.outputs = []
         self.accumulators = []
         self.taps = []
+        self.status = []
         for rst_n, valid, kind, data in slots:
             out = model.cycle(rst_n, valid, kind, data)
             if out.known:
                 self.outputs.append((True, int(out.valid), int(out.type), int(out.data)))
             else:
                 self.outputs.append((False, 0, 0, 0))
+            self.status.append(model.status_bits)
             if model.accumulators is None:
                 self.accumulators.append(None)
                 self.taps.append(None)
@@ -843,6 +847,227 @@ def random_taps():
     return case, run
 
 
+# the model kept in step with a case, to find the cycle of an update before the case is written
+class Tracker:
+    def __init__(self, case):
+        self.case = case
+        self.model = SsbicModel(eq_taps=EQ_TAPS)
+        self.fed = 0
+
+    def ahead(self, slots):
+        for slot in self.case.slots[self.fed:]:
+            self.model.cycle(*slot)
+        self.fed = len(self.case.slots)
+        model = copy.deepcopy(self.model)
+        status = []
+        for slot in slots:
+            model.cycle(*slot)
+            status.append(model.status_bits)
+        return status
+
+
+ACC_MAX = 32767
+ACC_MIN = -32768
+BEYOND_RANGE = 170
+
+
+class StatusCase(Case):
+    def __init__(self, name, seed, taps):
+        super().__init__(name, seed)
+        self.taps = taps
+        self.tracker = Tracker(self)
+        self.channel = Channel(self.rng, taps)
+        self.events = []
+
+    def restore(self, index):
+        real, imaginary = accumulator_value(self.taps[index // 2])
+        self.write(ACCUMULATOR + index, real if index % 2 == 0 else imaginary)
+
+    # A packet in slot n only reaches the accumulators from cycle n + 4 on, and
+    # the update of cycle c uses data words up to slot c - 30. The words up to
+    # slot c - 6 are sent as looked ahead, so the probes after them cannot move c.
+    def saturate(self, index, sign, mode="plain"):
+        limit = ACC_MAX if sign > 0 else ACC_MIN
+        self.write(ACCUMULATOR + index, (limit - sign * 700) & 0xFFFF)
+        taps = [list(tap) for tap in self.taps]
+        taps[index // 2][index % 2] = sign * BEYOND_RANGE
+        channel = Channel(self.rng, [tuple(tap) for tap in taps])
+        words = channel.words(80)
+        first = len(self)
+        status = self.tracker.ahead([(1, 1, 0, pack_word(samples)) for samples in words])
+        expect(not status[0] >> index & 1, f"{self.name}: bit {index} is set before its approach")
+        offset = next((offset for offset, bits in enumerate(status) if bits >> index & 1), None)
+        expect(offset is not None, f"{self.name}: accumulator {index} does not reach {limit} within {len(words)} words")
+        expect(offset > 5, f"{self.name}: bit {index} is set {offset} cycles into its approach, too early to probe")
+        cycle = first + offset
+        self.words(words[:offset - 5])
+
+        event = {"index": index, "limit": limit, "cycle": cycle, "mode": mode}
+        if mode == "plain":
+            event["before"] = self.read(STATUS)
+            event["after"] = self.read(STATUS)
+        elif mode == "meet":
+            event["before"] = self.read(STATUS)
+            self.write(STATUS, 0xFFFF)
+            event["after"] = self.read(STATUS)
+        elif mode == "frozen":
+            self.write(CONTROL, 1)
+            event["after"] = self.read(STATUS)
+        elif mode == "written":
+            event["before"] = self.read(STATUS)
+            self.write(ACCUMULATOR + index, (limit - sign * 600) & 0xFFFF)
+            event["after"] = self.read(STATUS)
+        self.events.append(event)
+        self.words(words[offset - 5:offset + 3])
+        event["value"] = self.read(ACCUMULATOR + index)
+        if mode == "frozen":
+            self.words(channel.words(12))
+            event["held"] = self.read(STATUS)
+            self.write(CONTROL, 0)
+
+    def settle(self, count):
+        self.words(self.channel.words(count))
+
+
+def status():
+    taps = [(6, -4), (-18, 10), (70, -36), (22, 14), (-8, 5)]
+    case = StatusCase("status", 909, taps)
+    rng = case.rng
+    start(case)
+    reset_value = case.read(STATUS)
+    case.write(STEP, 0)
+    for index in range(10):
+        case.restore(index)
+    case.settle(40)
+
+    # upper limits, each bit kept as the next is set
+    held = []
+    order = rng.sample(range(10), 10)
+    for number, index in enumerate(order):
+        mode = {2: "meet", 5: "frozen", 7: "written"}.get(number, "plain")
+        case.saturate(index, 1, mode)
+        if mode in ("frozen", "written"):
+            case.saturate(index, 1)
+        case.restore(index)
+        case.settle(6)
+        held.append(case.read(STATUS))
+
+    # write one to clear
+    clears = []
+    for value in (0xFC00 | 0x0A5, 0x0000, 0xFC00, 0x0300, 0xFFFF):
+        case.write(STATUS, value)
+        clears.append(case.read(STATUS))
+        case.settle(3)
+
+    # limit values written, frozen and while adapting
+    case.write(CONTROL, 1)
+    case.write(ACCUMULATOR + 3, 0x7FFF)
+    case.write(ACCUMULATOR + 8, 0x8000)
+    case.settle(10)
+    frozen_write = case.read(STATUS)
+    case.read(ACCUMULATOR + 3)
+    case.read(ACCUMULATOR + 8)
+    case.restore(3)
+    case.restore(8)
+    case.write(CONTROL, 0)
+    case.settle(40)
+    adapting_write = case.write(ACCUMULATOR + 1, 0x7FFF)
+    case.settle(8)
+    case.read(ACCUMULATOR + 1)
+    adapting_read = case.read(STATUS)
+    case.restore(1)
+    case.settle(30)
+
+    # a gap slot updates by zero 31 cycles later, which keeps a written limit and sets its bit
+    gaps = len(case)
+    case.gap(12)
+    case.settle(17)
+    gap_write = case.write(ACCUMULATOR + 6, 0x8000)
+    gap_read = case.read(STATUS)
+    expect(gap_write + 5 - 31 == gaps + 3, "status: the update after the limit write is not a gap slot's")
+    case.settle(8)
+    case.restore(6)
+    case.write(STATUS, 1 << 6)
+    case.settle(30)
+
+    # lower limits, each bit alone
+    alone = []
+    for number, index in enumerate(rng.sample(range(10), 10)):
+        mode = {1: "written", 4: "meet", 8: "frozen"}.get(number, "plain")
+        case.saturate(index, -1, mode)
+        if mode in ("frozen", "written"):
+            case.saturate(index, -1)
+        case.restore(index)
+        case.settle(4)
+        case.write(STATUS, 1 << index)
+        alone.append(case.read(STATUS))
+        case.settle(4)
+
+    # reset of minimum length in mid-traffic, with a bit set and its accumulator at the limit
+    index = rng.randrange(10)
+    case.saturate(index, 1)
+    case.words(case.channel.words(30))
+    case.read(STATUS)
+    case.words(case.channel.words(4))
+    low = len(case)
+    case.reset(2, busy=True)
+    case.words(case.channel.words(3))
+    case.write(ACCUMULATOR + index, 0x7FFF)
+    case.words(case.channel.words(2))
+    first_read = case.read(STATUS)
+    expect(first_read == low + 1 + 7, "status: the read is not in the first accepted slot")
+    case.read(ACCUMULATOR + index)
+    case.words(case.channel.words(60))
+    case.read(STATUS)
+    drain(case)
+
+    run = Run(case.slots)
+
+    def answer(slot):
+        address, value = run.answer(slot)
+        expect(address == STATUS, f"status: slot {slot} answers address 0x{address:02x}")
+        return value
+
+    expect(answer(reset_value) == 0, "status: not zero after reset")
+    reached = set()
+    for event in case.events:
+        index = event["index"]
+        cycle = event["cycle"]
+        bit = 1 << index
+        accumulator = run.accumulators[cycle][index // 2][index % 2]
+        where = f"status: accumulator {index} toward {event['limit']} in cycle {cycle} ({event['mode']})"
+        expect(not run.status[cycle - 1] & bit, f"{where}: bit set a cycle early")
+        if event["mode"] in ("plain", "meet"):
+            expect(accumulator == event["limit"] and run.status[cycle] & bit, f"{where}: bit not set")
+            expect(not answer(event["before"]) & bit and answer(event["after"]) & bit,
+                   f"{where}: reads do not show the bit being set")
+            reached.add((index, event["limit"]))
+        else:
+            expect(accumulator != event["limit"] and not run.status[cycle] & bit, f"{where}: bit set")
+            expect(not answer(event["after"]) & bit, f"{where}: read shows the bit")
+        if event["mode"] == "meet" and event["limit"] == ACC_MAX:
+            expect(run.status[cycle - 1] & ~bit and run.status[cycle] == bit,
+                   f"{where}: the clear meets no other set bit, or leaves one")
+        if event["mode"] == "frozen":
+            expect(not answer(event["held"]) & bit, f"{where}: bit set while frozen")
+    expect(len(reached) == 20, f"status: {20 - len(reached)} of the 20 limits not reached by adaptation")
+
+    # the clear that met the third update took the first two bits
+    expect(answer(held[-1]) == 0x3FF & ~(1 << order[0] | 1 << order[1]), "status: upper-limit bits not held")
+    remaining = answer(held[-1]) & ~0x0A5
+    expect([answer(slot) for slot in clears] == [remaining] * 3 + [remaining & ~0x300, 0],
+           "status: a clearing write takes other bits than the ones in its data")
+    expect(answer(frozen_write) == 0, "status: a frozen write of a limit sets a bit")
+    expect(not answer(adapting_read) & 2 and run.accumulators[adapting_write + 4][0][1] == ACC_MAX,
+           "status: a limit written while adapting sets its bit")
+    expect(answer(gap_read) == 1 << 6 and not run.status[gap_write + 4] & 1 << 6
+           and run.accumulators[gap_write + 5][3][0] == ACC_MIN,
+           "status: a zero update at a written limit does not set the bit one cycle after the write")
+    expect(all(answer(slot) == 0 for slot in alone), "status: a lower-limit bit not cleared")
+    expect(run.status[low + 6] and answer(first_read) == 0, "status: reset does not clear the bits")
+    return case, run
+
+
 def write_case(case, run):
     expect(len(case) <= DEPTH, f"{case.name}: {len(case)} cycles, more than {DEPTH}")
     header = f"// generated by tests/make_cases.py, case {case.name}, EQ_TAPS {EQ_TAPS}\n"
@@ -859,7 +1084,7 @@ def write_case(case, run):
 
 def main():
     CASES.mkdir(parents=True, exist_ok=True)
-    builders = [workload, configuration, gaps, saturation, adaptation, reset, carrier, random_taps]
+    builders = [workload, configuration, gaps, saturation, adaptation, reset, carrier, random_taps, status]
     total = 0
     longest = 0
     for builder in builders:
