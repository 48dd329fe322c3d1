module dpd_round_saturate #(
  parameter int IN_WIDTH = 29,
  parameter int SHIFT = 12,
  parameter int OUT_WIDTH = 14
) (
  input  logic [IN_WIDTH-1:0]  value,
  output logic [OUT_WIDTH-1:0] result,
  output logic                 saturated
);

  localparam int KEPT_WIDTH = IN_WIDTH - SHIFT;

  logic                           negative;
  logic [KEPT_WIDTH-1:0]          kept;
  logic                           round_up;
  logic                           fits;
  logic                           at_maximum;
  logic                           below_minimum;
  logic                           overflow;
  logic [OUT_WIDTH-1:0]           rounded;

  assign negative = value[IN_WIDTH-1];
  assign kept = value[IN_WIDTH-1:SHIFT];

  // a negative tie stays at the floor, which rounds it away from zero
  assign round_up = value[SHIFT-1] & (~negative | (|value[SHIFT-2:0]));

  // overflow is decided on the truncated value, so it does not wait for the increment
  assign fits = (&kept[KEPT_WIDTH-1:OUT_WIDTH-1]) | ~(|kept[KEPT_WIDTH-1:OUT_WIDTH-1]);
  assign at_maximum = ~(|kept[KEPT_WIDTH-1:OUT_WIDTH-1]) & (&kept[OUT_WIDTH-2:0]);
  assign below_minimum = (&kept[KEPT_WIDTH-1:OUT_WIDTH]) & ~kept[OUT_WIDTH-1] & (&kept[OUT_WIDTH-2:0]);
  assign overflow = negative ? (~fits & ~(below_minimum & round_up)) : (~fits | (at_maximum & round_up));

  dpd_prefix_adder #(
    .WIDTH(OUT_WIDTH)
  ) u_increment (
    .a       (kept[OUT_WIDTH-1:0]),
    .b       ('0),
    .carry_in(round_up),
    .sum     (rounded)
  );

  assign result = overflow ? {negative, {(OUT_WIDTH - 1){~negative}}} : rounded;
  assign saturated = overflow;

endmodule
