module ssbic_output_register
  import ssbic_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [POSITIONS-1:0][15:0] soft_data,
  input  logic [POSITIONS-1:0][1:0] soft_code,
  input  logic [15:0] answer_value,
  input  logic [7:0] answer_address,
  output logic out_valid,
  output logic out_type,
  output logic [16*POSITIONS-1:0] out_data
);

  // the word code is taken from a tile of the east column
  localparam int CODE_POSITION = COLUMNS - 1;
  localparam int CONTROL_LEAF = POSITIONS;

  logic [POSITIONS:0] leaf_rst_n;
  logic [POSITIONS-1:0][15:0] collected;
  logic [1:0] code;
  logic [15:0] value;
  logic [7:0] address;
  logic read;
  logic [31:0] answer;
  logic [POSITIONS-1:0][15:0] word;

  ssbic_reset_fanout #(
    .LEAVES(POSITIONS + 1)
  ) u_reset (
    .clk,
    .column_rst_n(rst_n),
    .leaf_rst_n
  );

  // output collection, stage 26
  always_ff @(posedge clk) begin
    for (int p = 0; p < POSITIONS; p++) begin
      if (soft_code[p] == CODE_DATA) begin
        collected[p] <= soft_data[p];
      end else begin
        collected[p] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!leaf_rst_n[CONTROL_LEAF]) begin
      code <= CODE_GAP;
    end else begin
      code <= soft_code[CODE_POSITION];
    end
  end

  always_ff @(posedge clk) begin
    value <= answer_value;
    address <= answer_address;
  end

  // output register, stage 27
  assign read = code == CODE_READ;
  assign answer = {value, address, OP_READ};

  always_ff @(posedge clk) begin
    if (!leaf_rst_n[CONTROL_LEAF]) begin
      out_valid <= 1'b0;
      out_type <= 1'b0;
    end else begin
      out_valid <= code != CODE_GAP;
      out_type <= read;
    end
  end

  // A gap leaves as zeros. The collection register has no reset, so after
  // a reset of one cycle it still holds the word that was in flight.
  always_comb begin
    word = collected;
    if (read) begin
      word[1:0] = answer;
    end
    if (code == CODE_GAP) begin
      word = '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < POSITIONS; p++) begin
      if (!leaf_rst_n[p]) begin
        out_data[16*p +: 16] <= '0;
      end else begin
        out_data[16*p +: 16] <= word[p];
      end
    end
  end

endmodule
