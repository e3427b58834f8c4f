module rse_reset_copy (
  input  logic clk,
  input  logic sync_n,
  output logic rst_n
);

  always_ff @(posedge clk) begin
    rst_n <= sync_n;
  end

endmodule
