module ssbic_mutant_proof
  import ssbic_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic in_type,
  input  logic [16*POSITIONS-1:0] in_data,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in
);

  logic out_valid;
  logic out_type;
  logic [16*POSITIONS-1:0] out_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  ssbic dut (
    .clk,
    .rst_n,
    .in_valid,
    .in_type,
    .in_data,
    .out_valid,
    .out_type,
    .out_data,
    .scan_en,
    .scan_in,
    .scan_out
  );

  // one check for every output bit
  tag_check u_valid (.watched(out_valid));
  tag_check u_type (.watched(out_type));

  for (genvar b = 0; b < 16 * POSITIONS; b++) begin : g_data
    tag_check u_check (.watched(out_data[b]));
  end

  for (genvar b = 0; b < SCAN_CHAINS; b++) begin : g_scan
    tag_check u_check (.watched(scan_out[b]));
  end

endmodule
