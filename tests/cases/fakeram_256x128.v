module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] words [0:255];
  integer index;

  // Words start unknown, a read returns the word held before a write in the same access, and the read data is
  // unknown after a cycle with ce_in low. An unknown enable or address corrupts the array, as in the kit model.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {128{1'bx}};
    end else if (ce_in !== 1'b1 || ^we_in === 1'bx || ^addr_in === 1'bx) begin
      rd_out <= {128{1'bx}};
      if (we_in !== 1'b0)
        for (index = 0; index < 256; index = index + 1)
          words[index] <= {128{1'bx}};
    end else begin
      rd_out <= words[addr_in];
      if (we_in)
        words[addr_in] <= wd_in;
    end
  end

endmodule
