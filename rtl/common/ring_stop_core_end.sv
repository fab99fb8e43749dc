module ring_stop_core_end (
  input  logic        core_clk,
  input  logic        core_link_rst_n,
  input  logic        request_toggle,
  output logic        acknowledge_toggle,
  output logic [31:0] read_data_hold,
  output logic        reg_request,
  input  logic        reg_done,
  input  logic [31:0] reg_read_data,
  input  logic        test_enable
);

  logic request_sync;
  logic active;
  logic start;
  logic finish;
  logic finish_clk;

  synchronizer u_request_sync (
    .clk(core_clk),
    .rst_n(core_link_rst_n),
    .d(request_toggle),
    .q(request_sync)
  );

  assign start = (request_sync != acknowledge_toggle) && !active;
  assign finish = active && reg_done;

  // a reg_done without an access of this end, such as one left from before a reset, is ignored
  always_ff @(posedge core_clk) begin
    if (!core_link_rst_n) begin
      reg_request <= 1'b0;
      active <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      reg_request <= start;
      if (start) begin
        active <= 1'b1;
      end else if (finish) begin
        active <= 1'b0;
      end
      if (finish) begin
        acknowledge_toggle <= !acknowledge_toggle;
      end
    end
  end

  clock_gate u_hold_gate (
    .clk(core_clk),
    .enable(finish),
    .test_enable(test_enable),
    .gated_clk(finish_clk)
  );

  always_ff @(posedge finish_clk) begin
    read_data_hold <= reg_read_data;
  end

endmodule
