module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0] addr_in,
  input             we_in,
  input      [255:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [255:0] mem [0:63];
  reg         stuck;

  // a plusarg makes bit 3 of word 5 read as 1 in every copy, for the BIST test
  initial stuck = $test$plusargs("stuck_fakeram7_64x256");

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {256{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in] | ((256'(stuck) << 3) & {256{addr_in == 6'd5}});
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
