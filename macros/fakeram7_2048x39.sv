module fakeram7_2048x39 (
  output reg [38:0] rd_out,
  input      [10:0] addr_in,
  input             we_in,
  input      [38:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [38:0] mem [0:2047];
  reg         stuck;

  // a plusarg makes bit 3 of word 5 read as 1 in every copy, for the BIST test
  initial stuck = $test$plusargs("stuck_fakeram7_2048x39");

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {39{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in] | ((39'(stuck) << 3) & {39{addr_in == 11'd5}});
    end else begin
      rd_out <= {39{1'bx}};
    end
  end

endmodule
