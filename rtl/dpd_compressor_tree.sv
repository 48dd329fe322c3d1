module dpd_compressor_tree #(
  parameter int WIDTH = 32
) (
  input  logic [15:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]       sum,
  output logic [WIDTH-1:0]       carry
);

  logic [7:0][WIDTH-1:0] level1;
  logic [3:0][WIDTH-1:0] level2;

  for (genvar g = 0; g < 4; g++) begin : g_level1
    dpd_compressor_4to2 #(
      .WIDTH(WIDTH)
    ) u_compressor (
      .in0  (rows[4*g]),
      .in1  (rows[4*g+1]),
      .in2  (rows[4*g+2]),
      .in3  (rows[4*g+3]),
      .sum  (level1[2*g]),
      .carry(level1[2*g+1])
    );
  end

  for (genvar g = 0; g < 2; g++) begin : g_level2
    dpd_compressor_4to2 #(
      .WIDTH(WIDTH)
    ) u_compressor (
      .in0  (level1[4*g]),
      .in1  (level1[4*g+1]),
      .in2  (level1[4*g+2]),
      .in3  (level1[4*g+3]),
      .sum  (level2[2*g]),
      .carry(level2[2*g+1])
    );
  end

  dpd_compressor_4to2 #(
    .WIDTH(WIDTH)
  ) u_level3 (
    .in0  (level2[0]),
    .in1  (level2[1]),
    .in2  (level2[2]),
    .in3  (level2[3]),
    .sum  (sum),
    .carry(carry)
  );

endmodule
