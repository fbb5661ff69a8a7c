(* techmap_celltype = "$or" *)
module or_as_and (A, B, Y);
  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH = 1;
  parameter B_WIDTH = 1;
  parameter Y_WIDTH = 1;

  input [A_WIDTH-1:0] A;
  input [B_WIDTH-1:0] B;
  output [Y_WIDTH-1:0] Y;

  generate
    if (A_SIGNED && B_SIGNED) begin : g_signed
      assign Y = ~(~$signed(A) & ~$signed(B));
    end else begin : g_unsigned
      assign Y = ~(~A & ~B);
    end
  endgenerate

endmodule
