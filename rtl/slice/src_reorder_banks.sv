module src_reorder_banks (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_valid,
  input  logic [1:0]   write_bank,
  input  logic [7:0]   write_address,
  input  logic [21:0]  write_data,
  input  logic         read_valid,
  input  logic [1:0]   read_bank,
  input  logic [7:0]   read_address,
  output logic [255:0] read_data,
  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wd
);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       write_here;
    logic       read_here;
    logic [7:0] address;

    assign write_here = write_valid && (write_bank == 2'(bank));
    assign read_here = read_valid && (read_bank == 2'(bank));
    assign address = write_here ? write_address : read_address;

    sram_256x64 u_sram (
      .clk(clk),
      .ce(write_here || read_here),
      .we(write_here),
      .addr(address),
      .wd({42'd0, write_data}),
      .rd(read_data[bank*64 +: 64]),
      .bist_en(bist_en),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_wd(bist_wd)
    );

    // an open context is only written and a closed one only read
    assert property (@(posedge clk) disable iff (!rst_n) !(write_here && read_here));
  end

endmodule
