module src_slice_bist (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic          start_request,
  input  logic          allowed,
  output logic          running,
  output logic          done,
  output logic          failed,
  output logic          refused,
  output logic [15:0]   fail,
  output logic          store_bist_en,
  output logic          store_bist_ce,
  output logic          store_bist_we,
  output logic [7:0]    store_bist_addr,
  output logic          store_bist_wd,
  input  logic [383:0]  store_bist_rd,
  output logic [1:0]    window_bist_en,
  output logic          window_bist_ce,
  output logic          window_bist_we,
  output logic [7:0]    window_bist_addr,
  output logic          window_bist_wd,
  input  logic [255:0]  window_bist_rd,
  output logic          lane_bist_en,
  output logic          lane_bist_ce,
  output logic          lane_bist_we,
  output logic [5:0]    lane_bist_addr,
  output logic          lane_bist_wd,
  input  logic [2047:0] lane_bist_rd
);

  logic       start;
  logic [2:0] busy;
  logic [2:0] finished;
  logic [5:0] store_fail;
  logic [1:0] window_fail;
  logic [7:0] lane_fail;

  assign start = start_request && allowed && !running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else if (start_request) begin
      refused <= !start;
    end
  end

  // reorder banks 0 to 3, then rule store bits 63:0 and 127:64
  bist_march #(
    .DEPTH(256),
    .ADDR_BITS(8),
    .WIDTH(64),
    .COUNT(6)
  ) u_store_march (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .start(start),
    .rd(store_bist_rd),
    .busy(busy[0]),
    .done(finished[0]),
    .fail(store_fail),
    .bist_ce(store_bist_ce),
    .bist_we(store_bist_we),
    .bist_addr(store_bist_addr),
    .bist_wd(store_bist_wd)
  );

  bist_march #(
    .DEPTH(256),
    .ADDR_BITS(8),
    .WIDTH(128),
    .COUNT(2)
  ) u_window_march (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .start(start),
    .rd(window_bist_rd),
    .busy(busy[1]),
    .done(finished[1]),
    .fail(window_fail),
    .bist_ce(window_bist_ce),
    .bist_we(window_bist_we),
    .bist_addr(window_bist_addr),
    .bist_wd(window_bist_wd)
  );

  bist_march #(
    .DEPTH(64),
    .ADDR_BITS(6),
    .WIDTH(256),
    .COUNT(8)
  ) u_lane_march (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .start(start),
    .rd(lane_bist_rd),
    .busy(busy[2]),
    .done(finished[2]),
    .fail(lane_fail),
    .bist_ce(lane_bist_ce),
    .bist_we(lane_bist_we),
    .bist_addr(lane_bist_addr),
    .bist_wd(lane_bist_wd)
  );

  assign store_bist_en = busy[0];
  assign window_bist_en = {2{busy[1]}};
  assign lane_bist_en = busy[2];

  assign running = (busy != '0);
  assign done = (finished == 3'b111);
  assign fail = {lane_fail, window_fail, store_fail};
  assign failed = (fail != '0);

endmodule
