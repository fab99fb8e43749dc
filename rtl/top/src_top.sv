module src_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         evt_valid,
  output logic         evt_ready,
  input  logic [63:0]  evt_data,
  input  logic         pkt_tvalid,
  output logic         pkt_tready,
  input  logic [255:0] pkt_tdata,
  input  logic [31:0]  pkt_tkeep,
  input  logic         pkt_tlast,
  input  logic [19:0]  pkt_tuser,
  output logic         alert_valid,
  input  logic         alert_ready,
  output logic [63:0]  alert_data,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int TICKET_DEPTH = 64;
  localparam int TICKET_COUNT_BITS = $clog2(TICKET_DEPTH + 1);
  // every packet in flight can still push a ticket: 16 contexts and the start being resolved, and the distributor's
  // end hold keeps three more ends in flight and one on the port clear of its level
  localparam int TICKET_ROOM_LEVEL = TICKET_DEPTH - 20;

  logic rst_n;
  logic evt_ready_q;
  logic pkt_tready_q;
  logic alert_valid_q;
  logic ring_out_valid_q;
  logic ring_sync_rst_n;
  logic core_link_rst_n;
  logic ring_link_rst_n;
  logic link_async_rst_n;

  // event path
  logic             evt_ready_next;
  logic             event_accept;
  logic             event_valid;
  logic [42:0]      event_data;
  logic             lookup_valid;
  logic [11:0]      lookup_flow;
  logic [1:0][38:0] newest_entry;
  logic [3:0]       steer_valid;
  logic [51:0]      steer_data;
  logic             clear_valid;
  logic [11:0]      clear_flow;
  logic [38:0]      clear_entry;
  logic             pending_ended;
  logic             ticket_push;
  logic [1:0]       ticket_slice;
  logic             event_dropped;
  logic             distributor_empty;

  // packet path
  logic             pkt_tready_next;
  logic             next_beat_first;
  logic             beat_done;
  logic             packet_accept;
  logic             packet_accept_last;
  logic             beat_loaded;
  logic             packet_ended;
  logic             beat_valid;
  logic             beat_first;
  logic             beat_last;
  logic [19:0]      beat_user;
  logic [255:0]     beat_data;
  logic             start_request;
  logic [11:0]      start_flow;
  logic             start_grant;
  logic             start_force;
  logic             slot_write_valid;
  logic [38:0]      slot_write_entry;
  logic [2:0]       slot_write_mask;
  logic             slot_write_ready;
  logic             snoop_a_valid;
  logic [11:0]      snoop_a_flow;
  logic [38:0]      snoop_a_entry;
  logic             snoop_b_valid;
  logic [11:0]      snoop_b_flow;
  logic [38:0]      snoop_b_entry;
  logic             pending_valid;
  logic             first_pending;
  logic [7:0]       pending_sequence;
  logic [3:0][7:0]  window_pointer;
  logic [3:0]       win_valid;
  logic             win_start;
  logic             win_last;
  logic [19:0]      win_user;
  logic [7:0]       win_line;
  logic [255:0]     win_data;
  logic             packet_dropped;
  logic             writer_idle;
  logic             contexts_free;

  // flow table
  logic [1:0][1:0]  ends_in_flight;
  logic             buffer_hold;
  logic             buffer_empty;
  logic             sweep_running;
  logic             ring_force;
  logic             flow_start;
  logic             flow_write;
  logic [11:0]      flow_number;
  logic [2:0]       flow_write_data;
  logic             flow_done;
  logic [20:0]      flow_read_data;
  logic             flow_bist_en;
  logic             flow_bist_ce;
  logic             flow_bist_we;
  logic [10:0]      flow_bist_addr;
  logic             flow_bist_wd;
  logic [77:0]      flow_bist_rd;
  logic             running;

  // tickets and alerts
  logic                         ticket_valid;
  logic [1:0]                   ticket_head;
  logic                         ticket_pop;
  logic [TICKET_COUNT_BITS-1:0] ticket_count;
  logic                         ticket_room;
  logic [3:0]                   hit_credit;
  logic                         alert_sent;
  logic                         merger_empty;
  logic                         alert_bist_en;
  logic                         alert_bist_ce;
  logic                         alert_bist_we;
  logic [7:0]                   alert_bist_addr;
  logic                         alert_bist_wd;
  logic [255:0]                 alert_bist_rd;

  // registers and ring
  logic        paused;
  logic        events_held;
  logic        paused_empty;
  logic        level_empty;
  logic        packets_idle;
  logic        reg_request;
  logic        reg_write;
  logic [15:0] reg_address;
  logic [31:0] reg_write_data;
  logic        reg_done;
  logic [31:0] reg_read_data;
  logic [4:0]  ring_valid;
  logic [4:0][15:0] ring_data;

  // spine to and from the slices
  logic [3:0]       slice_dist_valid;
  logic [51:0]      slice_dist_data;
  logic             slice_dist_paused;
  logic [3:0]       slice_win_valid;
  logic             slice_win_start;
  logic             slice_win_last;
  logic [19:0]      slice_win_user;
  logic [7:0]       slice_win_line;
  logic [255:0]     slice_win_data;
  logic [3:0]       slice_hit_credit;
  logic [3:0]       slice_dist_credit;
  logic [3:0]       slice_dist_end_credit;
  logic [3:0]       slice_release_valid;
  logic [3:0][7:0]  slice_release_lines;
  logic [3:0]       slice_hit_valid;
  logic [3:0][47:0] slice_hit_data;
  logic [3:0]       dist_credit;
  logic [3:0]       dist_end_credit;
  logic [3:0]       release_valid;
  logic [3:0][7:0]  release_lines;
  logic [3:0]       hit_valid;
  logic [3:0][47:0] hit_data;
  logic [4:0][15:0] scan_chain;

  // resets
  assign link_async_rst_n = core_rst_n && ring_rst_n;

  reset_sync u_core_reset (
    .clk(core_clk),
    .async_rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(rst_n)
  );

  reset_sync u_ring_reset (
    .clk(ring_clk),
    .async_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_n(ring_sync_rst_n)
  );

  reset_sync u_core_link_reset (
    .clk(core_clk),
    .async_rst_n(link_async_rst_n),
    .test_mode(test_mode),
    .rst_n(core_link_rst_n)
  );

  reset_sync u_ring_link_reset (
    .clk(ring_clk),
    .async_rst_n(link_async_rst_n),
    .test_mode(test_mode),
    .rst_n(ring_link_rst_n)
  );

  // input registers
  src_top_input u_input (
    .clk(core_clk),
    .rst_n(rst_n),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready_q),
    .evt_data(evt_data),
    .evt_ready_next(evt_ready_next),
    .event_accept(event_accept),
    .event_valid(event_valid),
    .event_data(event_data),
    .pkt_tvalid(pkt_tvalid),
    .pkt_tready(pkt_tready_q),
    .pkt_tdata(pkt_tdata),
    .pkt_tkeep(pkt_tkeep),
    .pkt_tlast(pkt_tlast),
    .pkt_tuser(pkt_tuser),
    .pkt_tready_next(pkt_tready_next),
    .next_beat_first(next_beat_first),
    .beat_done(beat_done),
    .packet_accept(packet_accept),
    .packet_accept_last(packet_accept_last),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_user(beat_user),
    .beat_data(beat_data)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      packet_ended <= 1'b0;
    end else begin
      packet_ended <= packet_accept_last;
    end
  end

  always_ff @(posedge core_clk) begin
    beat_loaded <= packet_accept;
  end

  assign running = !sweep_running && !flow_bist_en && !alert_bist_en;

  // distributor
  src_top_distributor #(
    .TICKET_DEPTH(TICKET_DEPTH)
  ) u_distributor (
    .clk(core_clk),
    .rst_n(rst_n),
    .event_enable(running && !events_held),
    .start_force(start_force || ring_force),
    .buffer_hold(buffer_hold),
    .end_credit(dist_end_credit),
    .ticket_count(ticket_count),
    .ends_in_flight(ends_in_flight),
    .evt_ready_next(evt_ready_next),
    .evt_ready(evt_ready_q),
    .event_valid(event_valid),
    .event_data(event_data),
    .lookup_valid(lookup_valid),
    .lookup_flow(lookup_flow),
    .newest_entry(newest_entry),
    .pending_valid(pending_valid),
    .first_pending(first_pending),
    .pending_flow(start_flow),
    .pending_sequence(pending_sequence),
    .window_pointer(window_pointer),
    .steer_valid(steer_valid),
    .steer_data(steer_data),
    .clear_valid(clear_valid),
    .clear_flow(clear_flow),
    .clear_entry(clear_entry),
    .pending_ended(pending_ended),
    .ticket_push(ticket_push),
    .ticket_slice(ticket_slice),
    .event_dropped(event_dropped),
    .empty(distributor_empty)
  );

  // flow table
  src_top_flow_table u_flow_table (
    .clk(core_clk),
    .rst_n(rst_n),
    .link_rst_n(core_link_rst_n),
    .test_enable(scan_en),
    .lookup_valid(lookup_valid),
    .lookup_flow(lookup_flow),
    .start_request(start_request),
    .start_flow(start_flow),
    .start_grant(start_grant),
    .newest_entry(newest_entry),
    .clear_valid(clear_valid),
    .clear_flow(clear_flow),
    .clear_entry(clear_entry),
    .slot_write_valid(slot_write_valid),
    .slot_write_flow(start_flow),
    .slot_write_entry(slot_write_entry),
    .slot_write_mask(slot_write_mask),
    .slot_write_ready(slot_write_ready),
    .snoop_a_valid(snoop_a_valid),
    .snoop_a_flow(snoop_a_flow),
    .snoop_a_entry(snoop_a_entry),
    .snoop_b_valid(snoop_b_valid),
    .snoop_b_flow(snoop_b_flow),
    .snoop_b_entry(snoop_b_entry),
    .ends_in_flight(ends_in_flight),
    .evt_ready(evt_ready_q),
    .buffer_hold(buffer_hold),
    .buffer_empty(buffer_empty),
    .flow_start(flow_start),
    .flow_write(flow_write),
    .flow_number(flow_number),
    .flow_write_data(flow_write_data),
    .flow_done(flow_done),
    .flow_read_data(flow_read_data),
    .sweep_running(sweep_running),
    .ring_force(ring_force),
    .bist_en(flow_bist_en),
    .bist_ce(flow_bist_ce),
    .bist_we(flow_bist_we),
    .bist_addr(flow_bist_addr),
    .bist_wd(flow_bist_wd),
    .bist_rd(flow_bist_rd)
  );

  // packet writer
  assign ticket_room = ticket_count <= TICKET_COUNT_BITS'(TICKET_ROOM_LEVEL);

  src_top_writer u_writer (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .write_enable(running),
    .start_enable(!paused),
    .ticket_room(ticket_room),
    .packet_accept(packet_accept),
    .packet_accept_last(packet_accept_last),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_user(beat_user),
    .beat_data(beat_data),
    .beat_done(beat_done),
    .next_beat_first(next_beat_first),
    .pkt_tready_next(pkt_tready_next),
    .start_request(start_request),
    .start_flow(start_flow),
    .start_grant(start_grant),
    .start_force(start_force),
    .newest_entry(newest_entry),
    .slot_write_valid(slot_write_valid),
    .slot_write_entry(slot_write_entry),
    .slot_write_mask(slot_write_mask),
    .slot_write_ready(slot_write_ready),
    .snoop_a_valid(snoop_a_valid),
    .snoop_a_flow(snoop_a_flow),
    .snoop_a_entry(snoop_a_entry),
    .snoop_b_valid(snoop_b_valid),
    .snoop_b_flow(snoop_b_flow),
    .snoop_b_entry(snoop_b_entry),
    .pending_valid(pending_valid),
    .first_pending(first_pending),
    .pending_sequence(pending_sequence),
    .window_pointer(window_pointer),
    .pending_ended(pending_ended),
    .win_valid(win_valid),
    .win_start(win_start),
    .win_last(win_last),
    .win_user(win_user),
    .win_line(win_line),
    .win_data(win_data),
    .context_credit(dist_credit),
    .release_valid(release_valid),
    .release_lines(release_lines),
    .packet_dropped(packet_dropped),
    .idle(writer_idle),
    .contexts_free(contexts_free)
  );

  // ticket queue and merger
  src_top_ticket_queue #(
    .DEPTH(TICKET_DEPTH)
  ) u_ticket_queue (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .push(ticket_push),
    .push_slice(ticket_slice),
    .pop(ticket_pop),
    .head_valid(ticket_valid),
    .head_slice(ticket_head),
    .count(ticket_count)
  );

  src_top_merger u_merger (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .hit_valid(hit_valid),
    .hit_data(hit_data),
    .hit_credit(hit_credit),
    .ticket_valid(ticket_valid),
    .ticket_slice(ticket_head),
    .ticket_pop(ticket_pop),
    .alert_valid(alert_valid_q),
    .alert_ready(alert_ready),
    .alert_data(alert_data),
    .alert_sent(alert_sent),
    .empty(merger_empty),
    .bist_en(alert_bist_en),
    .bist_ce(alert_bist_ce),
    .bist_we(alert_bist_we),
    .bist_addr(alert_bist_addr),
    .bist_wd(alert_bist_wd),
    .bist_rd(alert_bist_rd)
  );

  // spine
  src_top_spine u_spine (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .dist_valid(steer_valid),
    .dist_data(steer_data),
    .dist_paused(paused_empty),
    .win_valid(win_valid),
    .win_loaded(beat_loaded),
    .win_start(win_start),
    .win_last(win_last),
    .win_user(win_user),
    .win_line(win_line),
    .win_data(win_data),
    .hit_credit(hit_credit),
    .slice_dist_valid(slice_dist_valid),
    .slice_dist_data(slice_dist_data),
    .slice_dist_paused(slice_dist_paused),
    .slice_win_valid(slice_win_valid),
    .slice_win_start(slice_win_start),
    .slice_win_last(slice_win_last),
    .slice_win_user(slice_win_user),
    .slice_win_line(slice_win_line),
    .slice_win_data(slice_win_data),
    .slice_hit_credit(slice_hit_credit),
    .slice_dist_credit(slice_dist_credit),
    .slice_dist_end_credit(slice_dist_end_credit),
    .slice_release_valid(slice_release_valid),
    .slice_release_lines(slice_release_lines),
    .slice_hit_valid(slice_hit_valid),
    .slice_hit_data(slice_hit_data),
    .dist_credit(dist_credit),
    .dist_end_credit(dist_end_credit),
    .release_valid(release_valid),
    .release_lines(release_lines),
    .hit_valid(hit_valid),
    .hit_data(hit_data)
  );

  // registers, BIST and the ring stop at hop 0
  assign packets_idle = writer_idle && contexts_free;
  assign level_empty = packets_idle && distributor_empty && (ticket_count == '0) && merger_empty && buffer_empty;

  src_top_registers u_registers (
    .clk(core_clk),
    .rst_n(rst_n),
    .link_rst_n(core_link_rst_n),
    .scan_en(scan_en),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_done(reg_done),
    .reg_read_data(reg_read_data),
    .level_empty(level_empty),
    .packets_idle(packets_idle),
    .evt_ready(evt_ready_q),
    .sweep_running(sweep_running),
    .paused(paused),
    .events_held(events_held),
    .paused_empty(paused_empty),
    .event_accepted(event_valid),
    .packet_ended(packet_ended),
    .alert_sent(alert_sent),
    .event_dropped(event_dropped),
    .packet_dropped(packet_dropped),
    .flow_start(flow_start),
    .flow_write(flow_write),
    .flow_number(flow_number),
    .flow_write_data(flow_write_data),
    .flow_done(flow_done),
    .flow_read_data(flow_read_data),
    .flow_bist_en(flow_bist_en),
    .flow_bist_ce(flow_bist_ce),
    .flow_bist_we(flow_bist_we),
    .flow_bist_addr(flow_bist_addr),
    .flow_bist_wd(flow_bist_wd),
    .flow_bist_rd(flow_bist_rd),
    .alert_bist_en(alert_bist_en),
    .alert_bist_ce(alert_bist_ce),
    .alert_bist_we(alert_bist_we),
    .alert_bist_addr(alert_bist_addr),
    .alert_bist_wd(alert_bist_wd),
    .alert_bist_rd(alert_bist_rd)
  );

  ring_stop u_ring_stop (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_rst_n),
    .ring_link_rst_n(ring_link_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_valid[0]),
    .ring_out_data(ring_data[0]),
    .core_clk(core_clk),
    .core_link_rst_n(core_link_rst_n),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_done(reg_done),
    .reg_read_data(reg_read_data),
    .test_enable(scan_en)
  );

  // slices, ring hops 1 to 4
  assign scan_chain[0] = scan_in;

  src_slice u_slice0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[1]),
    .dist_valid(slice_dist_valid[0]),
    .dist_data(slice_dist_data),
    .dist_credit(slice_dist_credit[0]),
    .dist_end_credit(slice_dist_end_credit[0]),
    .dist_paused(slice_dist_paused),
    .win_valid(slice_win_valid[0]),
    .win_start(slice_win_start),
    .win_last(slice_win_last),
    .win_user(slice_win_user),
    .win_line(slice_win_line),
    .win_data(slice_win_data),
    .win_release_valid(slice_release_valid[0]),
    .win_release_lines(slice_release_lines[0]),
    .hit_valid(slice_hit_valid[0]),
    .hit_data(slice_hit_data[0]),
    .hit_credit(slice_hit_credit[0]),
    .ring_in_valid(ring_valid[0]),
    .ring_in_data(ring_data[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data(ring_data[1])
  );

  src_slice u_slice1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[2]),
    .dist_valid(slice_dist_valid[1]),
    .dist_data(slice_dist_data),
    .dist_credit(slice_dist_credit[1]),
    .dist_end_credit(slice_dist_end_credit[1]),
    .dist_paused(slice_dist_paused),
    .win_valid(slice_win_valid[1]),
    .win_start(slice_win_start),
    .win_last(slice_win_last),
    .win_user(slice_win_user),
    .win_line(slice_win_line),
    .win_data(slice_win_data),
    .win_release_valid(slice_release_valid[1]),
    .win_release_lines(slice_release_lines[1]),
    .hit_valid(slice_hit_valid[1]),
    .hit_data(slice_hit_data[1]),
    .hit_credit(slice_hit_credit[1]),
    .ring_in_valid(ring_valid[1]),
    .ring_in_data(ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data(ring_data[2])
  );

  src_slice u_slice2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[2]),
    .scan_out(scan_chain[3]),
    .dist_valid(slice_dist_valid[2]),
    .dist_data(slice_dist_data),
    .dist_credit(slice_dist_credit[2]),
    .dist_end_credit(slice_dist_end_credit[2]),
    .dist_paused(slice_dist_paused),
    .win_valid(slice_win_valid[2]),
    .win_start(slice_win_start),
    .win_last(slice_win_last),
    .win_user(slice_win_user),
    .win_line(slice_win_line),
    .win_data(slice_win_data),
    .win_release_valid(slice_release_valid[2]),
    .win_release_lines(slice_release_lines[2]),
    .hit_valid(slice_hit_valid[2]),
    .hit_data(slice_hit_data[2]),
    .hit_credit(slice_hit_credit[2]),
    .ring_in_valid(ring_valid[2]),
    .ring_in_data(ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data(ring_data[3])
  );

  src_slice u_slice3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[3]),
    .scan_out(scan_chain[4]),
    .dist_valid(slice_dist_valid[3]),
    .dist_data(slice_dist_data),
    .dist_credit(slice_dist_credit[3]),
    .dist_end_credit(slice_dist_end_credit[3]),
    .dist_paused(slice_dist_paused),
    .win_valid(slice_win_valid[3]),
    .win_start(slice_win_start),
    .win_last(slice_win_last),
    .win_user(slice_win_user),
    .win_line(slice_win_line),
    .win_data(slice_win_data),
    .win_release_valid(slice_release_valid[3]),
    .win_release_lines(slice_release_lines[3]),
    .hit_valid(slice_hit_valid[3]),
    .hit_data(slice_hit_data[3]),
    .hit_credit(slice_hit_credit[3]),
    .ring_in_valid(ring_valid[3]),
    .ring_in_data(ring_data[3]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data(ring_data[4])
  );

  assign scan_out = scan_chain[4];

  // handshakes drop as soon as a reset falls, before the synchronized reset reaches the port flops
  assign evt_ready = evt_ready_q && core_rst_n;
  assign pkt_tready = pkt_tready_q && core_rst_n;
  assign alert_valid = alert_valid_q && core_rst_n;
  assign ring_out_valid = ring_out_valid_q && ring_rst_n;

  // ring return path
  always_ff @(posedge ring_clk) begin
    if (!ring_sync_rst_n) begin
      ring_out_valid_q <= 1'b0;
    end else begin
      ring_out_valid_q <= ring_valid[4];
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= ring_data[4];
  end

  // the middle spine register loads an accepted event at the fourth edge after its transfer, so its output is
  // checked at the fifth edge against the steer decision and drop count sampled at the third
  assert property (@(posedge core_clk) disable iff (!rst_n)
    $past(evt_valid && evt_ready_q, 5) |-> $past(event_dropped, 2)
      || ((slice_dist_valid == $past(steer_valid, 2)) && (slice_dist_valid != 4'd0)
          && (slice_dist_data[42:0] == $past(evt_data[42:0], 5))));

endmodule
