module src_slice (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         dist_valid,
  input  logic [51:0]  dist_data,
  output logic         dist_credit,
  output logic         dist_end_credit,
  input  logic         dist_paused,
  input  logic         win_valid,
  input  logic         win_start,
  input  logic         win_last,
  input  logic [19:0]  win_user,
  input  logic [7:0]   win_line,
  input  logic [255:0] win_data,
  output logic         win_release_valid,
  output logic [7:0]   win_release_lines,
  output logic         hit_valid,
  output logic [47:0]  hit_data,
  input  logic         hit_credit,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data
);

  logic         rst_n;
  logic         ring_reset_n;
  logic         core_link_reset_n;
  logic         ring_link_reset_n;
  logic         link_reset_n;

  logic         win_valid_q;
  logic         win_start_q;
  logic         win_last_q;
  logic [19:0]  win_user_q;
  logic [7:0]   win_line_q;
  logic [255:0] win_data_q;
  logic         hit_credit_q;
  logic         dist_paused_q;

  logic         bank_write;
  logic [1:0]   bank_select;
  logic [7:0]   bank_address;
  logic [21:0]  bank_data;
  logic         bank_drop;
  logic         bank_read;
  logic [1:0]   bank_read_select;
  logic [7:0]   bank_read_address;
  logic [255:0] bank_read_data;

  logic         close_valid;
  logic         close_orphan;
  logic [1:0]   close_context;
  logic [11:0]  close_flow;
  logic [7:0]   close_sequence;
  logic [7:0]   close_base;
  logic [11:0]  close_last;
  logic         close_incomplete;
  logic [27:0]  close_counts;
  logic [8:0]   close_reads;
  logic         close_pop;
  logic         release_valid;
  logic [1:0]   release_context;
  logic         release_pending;

  logic         fill_ready;
  logic         fill_buffer;
  logic         fill_end;
  logic         filled_buffer;
  logic         fill_start;
  logic         lane_buffer;
  logic         insert_buffer;
  logic [7:0]   insert_valid;
  logic [7:0]   insert_ready;
  logic [4:0]   insert_row;
  logic [1:0]   insert_content;
  logic [11:0]  insert_offset;
  logic [1:0]   insert_count;
  logic         insert_disabled;

  logic         solve_start;
  logic         solve_buffer;
  logic [7:0]   solve_busy;
  logic [255:0] lane_touched;
  logic         packet_valid;
  logic         packet_ready;
  logic [11:0]  packet_flow;
  logic [7:0]   packet_sequence;
  logic [7:0]   packet_base;
  logic [11:0]  packet_last;
  logic         packet_incomplete;
  logic         packet_done;

  logic         dispatch_request;
  logic [7:0]   dispatch_index;
  logic         dispatch_grant;
  logic         dispatch_valid;
  logic [7:0]   lane_rule_request;
  logic [63:0]  lane_rule_index;
  logic [7:0]   lane_rule_grant;
  logic [7:0]   lane_rule_valid;
  logic [127:0] rule_word;
  logic         ring_rule_request;
  logic         ring_rule_write;
  logic [7:0]   ring_rule_index;
  logic [127:0] ring_rule_word;
  logic         ring_rule_grant;
  logic         ring_rule_valid;

  logic [7:0]   record_valid;
  logic [7:0]   record_ready;
  logic [15:0]  record_kind;
  logic [39:0]  record_row;
  logic [439:0] record_payload;
  logic [7:0]   candidate_lost;

  logic         reg_request;
  logic         reg_write;
  logic [15:0]  reg_address;
  logic [31:0]  reg_write_data;
  logic         reg_done;
  logic [31:0]  reg_read_data;

  logic         ingress_idle;
  logic         drain_idle;
  logic         solve_idle;
  logic         slice_idle;
  logic         bist_start;
  logic         bist_running;
  logic         bist_done;
  logic         bist_failed;
  logic         bist_refused;
  logic [15:0]  bist_fail;
  logic         store_bist_en;
  logic         store_bist_ce;
  logic         store_bist_we;
  logic [7:0]   store_bist_addr;
  logic         store_bist_wd;
  logic [127:0] rule_bist_rd;
  logic [1:0]   window_bist_en;
  logic         window_bist_ce;
  logic         window_bist_we;
  logic [7:0]   window_bist_addr;
  logic         window_bist_wd;
  logic [255:0] window_bist_rd;
  logic         lane_bist_en;
  logic         lane_bist_ce;
  logic         lane_bist_we;
  logic [5:0]   lane_bist_addr;
  logic         lane_bist_wd;
  logic [2047:0] lane_bist_rd;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  assign link_reset_n = core_rst_n && ring_rst_n;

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
    .rst_n(ring_reset_n)
  );

  reset_sync u_core_link_reset (
    .clk(core_clk),
    .async_rst_n(link_reset_n),
    .test_mode(test_mode),
    .rst_n(core_link_reset_n)
  );

  reset_sync u_ring_link_reset (
    .clk(ring_clk),
    .async_rst_n(link_reset_n),
    .test_mode(test_mode),
    .rst_n(ring_link_reset_n)
  );

  // input registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      win_valid_q <= 1'b0;
      win_start_q <= 1'b0;
      win_last_q <= 1'b0;
      hit_credit_q <= 1'b0;
      dist_paused_q <= 1'b0;
    end else begin
      win_valid_q <= win_valid;
      win_start_q <= win_start;
      win_last_q <= win_last;
      hit_credit_q <= hit_credit;
      dist_paused_q <= dist_paused;
    end
  end

  always_ff @(posedge core_clk) begin
    win_user_q <= win_user;
    win_line_q <= win_line;
    win_data_q <= win_data;
  end

  // event path
  src_ingress u_ingress (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .dist_valid(dist_valid),
    .dist_data(dist_data),
    .dist_credit(dist_credit),
    .dist_end_credit(dist_end_credit),
    .win_start(win_valid_q && win_start_q),
    .win_last(win_valid_q && win_last_q),
    .win_user(win_user_q),
    .win_line(win_line_q),
    .bank_write(bank_write),
    .bank_select(bank_select),
    .bank_address(bank_address),
    .bank_data(bank_data),
    .bank_drop(bank_drop),
    .close_valid(close_valid),
    .close_orphan(close_orphan),
    .close_context(close_context),
    .close_flow(close_flow),
    .close_sequence(close_sequence),
    .close_base(close_base),
    .close_last(close_last),
    .close_incomplete(close_incomplete),
    .close_counts(close_counts),
    .close_reads(close_reads),
    .close_pop(close_pop),
    .release_valid(release_valid),
    .release_context(release_context),
    .release_pending(release_pending),
    .idle(ingress_idle)
  );

  src_reorder_banks u_reorder_banks (
    .clk(core_clk),
    .rst_n(rst_n),
    .write_valid(bank_write),
    .write_bank(bank_select),
    .write_address(bank_address),
    .write_data(bank_data),
    .read_valid(bank_read),
    .read_bank(bank_read_select),
    .read_address(bank_read_address),
    .read_data(bank_read_data),
    .bist_en(store_bist_en),
    .bist_ce(store_bist_ce),
    .bist_we(store_bist_we),
    .bist_addr(store_bist_addr),
    .bist_wd(store_bist_wd)
  );

  src_drain u_drain (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .close_valid(close_valid),
    .close_orphan(close_orphan),
    .close_context(close_context),
    .close_counts(close_counts),
    .close_reads(close_reads),
    .close_pop(close_pop),
    .fill_ready(fill_ready),
    .fill_buffer(fill_buffer),
    .fill_end(fill_end),
    .end_buffer(filled_buffer),
    .release_valid(release_valid),
    .release_context(release_context),
    .release_pending(release_pending),
    .read_valid(bank_read),
    .read_bank(bank_read_select),
    .read_address(bank_read_address),
    .bank_read_data(bank_read_data),
    .rule_request(dispatch_request),
    .rule_index(dispatch_index),
    .rule_grant(dispatch_grant),
    .rule_valid(dispatch_valid),
    .rule_word(rule_word),
    .fill_start(fill_start),
    .lane_buffer(lane_buffer),
    .insert_buffer(insert_buffer),
    .insert_valid(insert_valid),
    .insert_ready(insert_ready),
    .insert_row(insert_row),
    .insert_content(insert_content),
    .insert_offset(insert_offset),
    .insert_count(insert_count),
    .insert_disabled(insert_disabled),
    .idle(drain_idle)
  );

  src_solve_control u_solve_control (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .fill_begin(close_pop),
    .fill_flow(close_flow),
    .fill_sequence(close_sequence),
    .fill_base(close_base),
    .fill_last(close_last),
    .fill_incomplete(close_incomplete),
    .fill_end(fill_end),
    .fill_ready(fill_ready),
    .fill_buffer(fill_buffer),
    .solve_busy(solve_busy),
    .packet_ready(packet_ready),
    .packet_done(packet_done),
    .solve_start(solve_start),
    .solve_buffer(solve_buffer),
    .packet_valid(packet_valid),
    .packet_flow(packet_flow),
    .packet_sequence(packet_sequence),
    .packet_base(packet_base),
    .packet_last(packet_last),
    .packet_incomplete(packet_incomplete),
    .idle(solve_idle)
  );

  src_rule_store u_rule_store (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .hold(bist_running),
    .ring_request(ring_rule_request),
    .ring_write(ring_rule_write),
    .ring_index(ring_rule_index),
    .ring_word(ring_rule_word),
    .ring_grant(ring_rule_grant),
    .ring_valid(ring_rule_valid),
    .dispatch_request(dispatch_request),
    .dispatch_index(dispatch_index),
    .dispatch_grant(dispatch_grant),
    .dispatch_valid(dispatch_valid),
    .lane_request(lane_rule_request),
    .lane_index(lane_rule_index),
    .lane_grant(lane_rule_grant),
    .lane_valid(lane_rule_valid),
    .rule_word(rule_word),
    .bist_rd(rule_bist_rd),
    .bist_en(store_bist_en),
    .bist_ce(store_bist_ce),
    .bist_we(store_bist_we),
    .bist_addr(store_bist_addr),
    .bist_wd(store_bist_wd)
  );

  // solver lanes
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    src_lane #(
      .LANE(lane)
    ) u_lane (
      .clk(core_clk),
      .rst_n(rst_n),
      .test_enable(scan_en),
      .insert_valid(insert_valid[lane]),
      .insert_ready(insert_ready[lane]),
      .insert_buffer(insert_buffer),
      .insert_row(insert_row),
      .insert_content(insert_content),
      .insert_offset(insert_offset),
      .insert_count(insert_count),
      .insert_disabled(insert_disabled),
      .fill_start(fill_start),
      .fill_buffer(lane_buffer),
      .fill_end(fill_end),
      .filled_buffer(filled_buffer),
      .solve_start(solve_start),
      .solve_buffer(solve_buffer),
      .solve_busy(solve_busy[lane]),
      .solve_touched(lane_touched[lane*32 +: 32]),
      .rule_request(lane_rule_request[lane]),
      .rule_index(lane_rule_index[lane*8 +: 8]),
      .rule_grant(lane_rule_grant[lane]),
      .rule_valid(lane_rule_valid[lane]),
      .rule_word(rule_word),
      .record_valid(record_valid[lane]),
      .record_ready(record_ready[lane]),
      .record_kind(record_kind[lane*2 +: 2]),
      .record_row(record_row[lane*5 +: 5]),
      .record_payload(record_payload[lane*55 +: 55]),
      .candidate_lost(candidate_lost[lane]),
      .bist_en(lane_bist_en),
      .bist_ce(lane_bist_ce),
      .bist_we(lane_bist_we),
      .bist_addr(lane_bist_addr),
      .bist_wd(lane_bist_wd),
      .bist_rd(lane_bist_rd[lane*256 +: 256])
    );
  end

  // hit output drives hit_ and win_release_ from its own flops
  src_hit_output u_hit_output (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .win_valid(win_valid_q),
    .win_line(win_line_q),
    .win_data(win_data_q),
    .packet_valid(packet_valid),
    .packet_ready(packet_ready),
    .packet_flow(packet_flow),
    .packet_sequence(packet_sequence),
    .packet_base(packet_base),
    .packet_last(packet_last),
    .packet_incomplete(packet_incomplete),
    .lane_touched(lane_touched),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_kind(record_kind),
    .record_row(record_row),
    .record_payload(record_payload),
    .hit_valid(hit_valid),
    .hit_data(hit_data),
    .hit_credit(hit_credit_q),
    .win_release_valid(win_release_valid),
    .win_release_lines(win_release_lines),
    .packet_done(packet_done),
    .bist_en(window_bist_en),
    .bist_ce(window_bist_ce),
    .bist_we(window_bist_we),
    .bist_addr(window_bist_addr),
    .bist_wd(window_bist_wd),
    .bist_rd(window_bist_rd)
  );

  // ring stop, registers and BIST
  ring_stop u_ring_stop (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_link_rst_n(ring_link_reset_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .core_clk(core_clk),
    .core_link_rst_n(core_link_reset_n),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_done(reg_done),
    .reg_read_data(reg_read_data),
    .test_enable(scan_en)
  );

  assign slice_idle = ingress_idle && drain_idle && solve_idle && !win_valid_q;

  src_slice_registers u_registers (
    .clk(core_clk),
    .rst_n(rst_n),
    .link_rst_n(core_link_reset_n),
    .test_enable(scan_en),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_done(reg_done),
    .reg_read_data(reg_read_data),
    .rule_request(ring_rule_request),
    .rule_write(ring_rule_write),
    .rule_index(ring_rule_index),
    .rule_write_word(ring_rule_word),
    .rule_grant(ring_rule_grant),
    .rule_valid(ring_rule_valid),
    .rule_word(rule_word),
    .bist_start(bist_start),
    .idle(slice_idle),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_failed(bist_failed),
    .bist_refused(bist_refused),
    .bist_fail(bist_fail),
    .event_written(bank_write),
    .region_drop(bank_drop),
    .candidate_lost(candidate_lost),
    .record_sent(hit_valid)
  );

  src_slice_bist u_bist (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .start_request(bist_start),
    .allowed(dist_paused_q && slice_idle),
    .running(bist_running),
    .done(bist_done),
    .failed(bist_failed),
    .refused(bist_refused),
    .fail(bist_fail),
    .store_bist_en(store_bist_en),
    .store_bist_ce(store_bist_ce),
    .store_bist_we(store_bist_we),
    .store_bist_addr(store_bist_addr),
    .store_bist_wd(store_bist_wd),
    .store_bist_rd({rule_bist_rd, bank_read_data}),
    .window_bist_en(window_bist_en),
    .window_bist_ce(window_bist_ce),
    .window_bist_we(window_bist_we),
    .window_bist_addr(window_bist_addr),
    .window_bist_wd(window_bist_wd),
    .window_bist_rd(window_bist_rd),
    .lane_bist_en(lane_bist_en),
    .lane_bist_ce(lane_bist_ce),
    .lane_bist_we(lane_bist_we),
    .lane_bist_addr(lane_bist_addr),
    .lane_bist_wd(lane_bist_wd),
    .lane_bist_rd(lane_bist_rd)
  );

endmodule
