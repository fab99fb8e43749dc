module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0] addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:255];
  reg         stuck;

  // a plusarg makes bit 3 of word 5 read as 1 in every copy, for the BIST test
  initial stuck = $test$plusargs("stuck_fakeram_256x64");

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {64{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in] | ((64'(stuck) << 3) & {64{addr_in == 8'd5}});
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
