// Clock gate models for the gate-level simulations of the scan shift and the four-state reset. read_liberty leaves
// out the statetable, so the enable latch is written here: transparent while CLK is low. The flow uses ICGx1 from
// synthesis, sized to ICGx5 by the clock tree stage.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module ICGx5_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;

endmodule
