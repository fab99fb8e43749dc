module src_top_input (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         evt_valid,
  output logic         evt_ready,
  input  logic [63:0]  evt_data,
  input  logic         evt_ready_next,
  output logic         event_accept,
  output logic         event_valid,
  output logic [42:0]  event_data,

  input  logic         pkt_tvalid,
  output logic         pkt_tready,
  input  logic [255:0] pkt_tdata,
  input  logic [31:0]  pkt_tkeep,
  input  logic         pkt_tlast,
  input  logic [19:0]  pkt_tuser,
  input  logic         pkt_tready_next,
  input  logic         next_beat_first,
  input  logic         beat_done,
  output logic         packet_accept,
  output logic         packet_accept_last,
  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_last,
  output logic [19:0]  beat_user,
  output logic [255:0] beat_data
);

  logic [255:0] keep_mask;

  assign event_accept = evt_valid && evt_ready;
  assign packet_accept = pkt_tvalid && pkt_tready;
  assign packet_accept_last = packet_accept && pkt_tlast;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      keep_mask[8*i +: 8] = {8{pkt_tkeep[i]}};
    end
  end

  // ready flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_ready <= 1'b0;
      pkt_tready <= 1'b0;
    end else begin
      evt_ready <= evt_ready_next;
      pkt_tready <= pkt_tready_next;
    end
  end

  // event port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= event_accept;
    end
  end

  always_ff @(posedge clk) begin
    event_data <= evt_data[42:0];
  end

  // packet beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= packet_accept || (beat_valid && !beat_done);
    end
  end

  always_ff @(posedge clk) begin
    if (packet_accept) begin
      beat_first <= next_beat_first;
      beat_last <= pkt_tlast;
      beat_user <= pkt_tuser;
      beat_data <= pkt_tdata & keep_mask;
    end
  end

  // a beat is only taken into an empty register or one that empties now
  assert property (@(posedge clk) disable iff (!rst_n) packet_accept |-> (!beat_valid || beat_done));

endmodule
