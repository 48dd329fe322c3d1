module dpd_reset_tree (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= raw_rst_n;
    rst_n <= first_stage;
  end

endmodule
