module src_rule_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         hold,
  input  logic         ring_request,
  input  logic         ring_write,
  input  logic [7:0]   ring_index,
  input  logic [127:0] ring_word,
  output logic         ring_grant,
  output logic         ring_valid,
  input  logic         dispatch_request,
  input  logic [7:0]   dispatch_index,
  output logic         dispatch_grant,
  output logic         dispatch_valid,
  input  logic [7:0]   lane_request,
  input  logic [63:0]  lane_index,
  output logic [7:0]   lane_grant,
  output logic [7:0]   lane_valid,
  output logic [127:0] rule_word,
  output logic [127:0] bist_rd,
  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wd
);

  localparam int REQUESTERS = 10;
  localparam int RING = 0;
  localparam int DISPATCH = 1;
  localparam int FIRST_LANE = 2;

  logic                  hold_q;
  logic [REQUESTERS-1:0] held_mask;
  logic [REQUESTERS-1:0] requests;
  logic [REQUESTERS-1:0] grant_now;
  logic [REQUESTERS-1:0] grant_q;
  logic [REQUESTERS-1:0] priority_mask;
  logic [REQUESTERS-1:0] masked;
  logic [REQUESTERS-1:0] read_pending;
  logic [REQUESTERS-1:0] valid_q;
  logic [7:0]            index_now;
  logic [7:0]            sram_address;
  logic                  sram_write;
  logic                  sram_enable;
  logic [127:0]          sram_read_data;
  logic                  word_clk;

  // the BIST hold is registered here, away from the engines' fan-out, and the store is idle when a test starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= hold;
    end
  end

  // round robin over the ring, the dispatch and the eight lanes
  // the ring and the lanes hold their request until they see the grant, so the granted one sits out the next cycle
  assign held_mask = grant_q & ~(REQUESTERS'(1) << DISPATCH);
  assign requests = hold_q ? '0 : ({lane_request, dispatch_request, ring_request} & ~held_mask);
  assign masked = requests & priority_mask;

  always_comb begin
    grant_now = '0;
    for (int i = REQUESTERS - 1; i >= 0; i--) begin
      if (masked[i]) begin
        grant_now = '0;
        grant_now[i] = 1'b1;
      end
    end
    if (masked == '0) begin
      for (int i = REQUESTERS - 1; i >= 0; i--) begin
        if (requests[i]) begin
          grant_now = '0;
          grant_now[i] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    index_now = grant_now[RING] ? ring_index : 8'd0;
    if (grant_now[DISPATCH]) begin
      index_now = dispatch_index;
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (grant_now[FIRST_LANE + lane]) begin
        index_now = lane_index[lane*8 +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      priority_mask <= '1;
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      read_pending <= '0;
      valid_q <= '0;
    end else begin
      grant_q <= grant_now;
      if (grant_now != '0) begin
        priority_mask <= ~((grant_now << 1) - REQUESTERS'(1));
      end
      sram_enable <= (grant_now != '0);
      sram_write <= grant_now[RING] && ring_write;
      read_pending <= grant_q & ~(REQUESTERS'(sram_write) << RING);
      valid_q <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    sram_address <= index_now;
  end

  // bits 63:0 in one SRAM and 127:64 in the other, at the same address
  sram_256x64 u_low (
    .clk(clk),
    .ce(sram_enable),
    .we(sram_write),
    .addr(sram_address),
    .wd(ring_word[63:0]),
    .rd(sram_read_data[63:0]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wd(bist_wd)
  );

  sram_256x64 u_high (
    .clk(clk),
    .ce(sram_enable),
    .we(sram_write),
    .addr(sram_address),
    .wd(ring_word[127:64]),
    .rd(sram_read_data[127:64]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wd(bist_wd)
  );

  assign bist_rd = sram_read_data;

  clock_gate u_word_gate (
    .clk(clk),
    .enable(read_pending != '0),
    .test_enable(test_enable),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    rule_word <= sram_read_data;
  end

  assign ring_grant = grant_q[RING];
  assign ring_valid = valid_q[RING];
  assign dispatch_grant = grant_now[DISPATCH];
  assign dispatch_valid = valid_q[DISPATCH];
  assign lane_grant = grant_q[REQUESTERS-1:FIRST_LANE];
  assign lane_valid = valid_q[REQUESTERS-1:FIRST_LANE];

  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(grant_now));

endmodule
