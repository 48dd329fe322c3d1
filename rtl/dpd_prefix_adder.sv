module dpd_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0]             half_sum;
  logic [LEVELS:0][WIDTH-1:0]   group_generate;
  logic [LEVELS-1:0][WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0]             carry;

  assign half_sum = a ^ b;
  assign group_generate[0] = (a & b) | (half_sum & WIDTH'(carry_in));
  assign group_propagate[0] = half_sum;

  // kogge-stone
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i < SPAN) begin : g_pass
        assign group_generate[level][i] = group_generate[level-1][i];
      end else begin : g_merge
        assign group_generate[level][i] = group_generate[level-1][i] | (group_propagate[level-1][i] & group_generate[level-1][i-SPAN]);
      end

      if (level < LEVELS && i < SPAN) begin : g_pass_propagate
        assign group_propagate[level][i] = group_propagate[level-1][i];
      end else if (level < LEVELS) begin : g_merge_propagate
        assign group_propagate[level][i] = group_propagate[level-1][i] & group_propagate[level-1][i-SPAN];
      end
    end
  end

  assign carry = (group_generate[LEVELS] << 1) | WIDTH'(carry_in);
  assign sum = half_sum ^ carry;

endmodule
