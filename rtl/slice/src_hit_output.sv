module src_hit_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         win_valid,
  input  logic [7:0]   win_line,
  input  logic [255:0] win_data,
  input  logic         packet_valid,
  output logic         packet_ready,
  input  logic [11:0]  packet_flow,
  input  logic [7:0]   packet_sequence,
  input  logic [7:0]   packet_base,
  input  logic [11:0]  packet_last,
  input  logic         packet_incomplete,
  input  logic [255:0] lane_touched,
  input  logic [7:0]   record_valid,
  output logic [7:0]   record_ready,
  input  logic [15:0]  record_kind,
  input  logic [39:0]  record_row,
  input  logic [439:0] record_payload,
  output logic         hit_valid,
  output logic [47:0]  hit_data,
  input  logic         hit_credit,
  output logic         win_release_valid,
  output logic [7:0]   win_release_lines,
  output logic         packet_done,
  input  logic [1:0]   bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wd,
  output logic [255:0] bist_rd
);

  localparam int QUEUE_POINTER_BITS = 3;

  logic              packet_take;
  logic              write_slot;
  logic              touched_pending;
  logic              touched_slot;
  logic [1:0]        slot_valid;
  logic [1:0]        slot_loaded;
  logic [1:0]        slot_scanned;
  logic [1:0]        slot_ready;
  logic [1:0]        scan_finished;
  logic [1:0]        slot_release;
  logic [1:0][11:0]  slot_flow;
  logic [1:0][7:0]   slot_sequence;
  logic [1:0][7:0]   slot_base;
  logic [1:0][11:0]  slot_last;
  logic [1:0]        slot_incomplete;
  logic [1:0][255:0] slot_touched;

  logic              token_valid;
  logic              token_done;
  logic              token_slot;
  logic [7:0]        token_rule;
  logic              token_pop;

  logic              merged_valid;
  logic [1:0]        merged_kind;
  logic [54:0]       merged_payload;
  logic [7:0]        merged_rule;
  logic              merged_slot;
  logic              merged_pop;

  logic              read_enable;
  logic [7:0]        read_line_low;
  logic [7:0]        read_line_high;
  logic [255:0]      read_data;

  logic              out_valid;
  logic [47:0]       out_data;
  logic              out_done;
  logic [7:0]        out_lines;
  logic              out_pop;

  // packet slots, filled and freed in turn
  assign packet_ready = !slot_valid[write_slot];
  assign packet_take = packet_valid && packet_ready;
  assign slot_ready = slot_valid & slot_loaded & ~slot_scanned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      touched_pending <= 1'b0;
      slot_valid <= '0;
      slot_loaded <= '0;
      slot_scanned <= '0;
    end else begin
      if (packet_take) begin
        write_slot <= !write_slot;
      end
      touched_pending <= packet_take;
      for (int slot = 0; slot < 2; slot++) begin
        if (packet_take && (write_slot == 1'(slot))) begin
          slot_valid[slot] <= 1'b1;
          slot_loaded[slot] <= 1'b0;
          slot_scanned[slot] <= 1'b0;
        end else begin
          if (slot_release[slot]) begin
            slot_valid[slot] <= 1'b0;
          end
          if (touched_pending && (touched_slot == 1'(slot))) begin
            slot_loaded[slot] <= 1'b1;
          end
          if (scan_finished[slot]) begin
            slot_scanned[slot] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    touched_slot <= write_slot;
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic         descriptor_clk;
    logic         touched_clk;
    logic [11:0]  flow;
    logic [7:0]   packet_number;
    logic [7:0]   base;
    logic [11:0]  last;
    logic         incomplete;
    logic [255:0] touched;

    clock_gate u_descriptor_gate (
      .clk(clk),
      .enable(packet_take && (write_slot == 1'(slot))),
      .test_enable(test_enable),
      .gated_clk(descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      flow <= packet_flow;
      packet_number <= packet_sequence;
      base <= packet_base;
      last <= packet_last;
      incomplete <= packet_incomplete;
    end

    // the touched masks follow the descriptor by one cycle
    clock_gate u_touched_gate (
      .clk(clk),
      .enable(touched_pending && (touched_slot == 1'(slot))),
      .test_enable(test_enable),
      .gated_clk(touched_clk)
    );

    always_ff @(posedge touched_clk) begin
      touched <= lane_touched;
    end

    assign slot_flow[slot] = flow;
    assign slot_sequence[slot] = packet_number;
    assign slot_base[slot] = base;
    assign slot_last[slot] = last;
    assign slot_incomplete[slot] = incomplete;
    assign slot_touched[slot] = touched;
  end

  src_hit_output_scan u_scan (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .slot_ready(slot_ready),
    .slot_touched(slot_touched),
    .slot_scanned(scan_finished),
    .token_valid(token_valid),
    .token_done(token_done),
    .token_slot(token_slot),
    .token_rule(token_rule),
    .token_pop(token_pop)
  );

  src_hit_output_merge u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .token_valid(token_valid),
    .token_done(token_done),
    .token_slot(token_slot),
    .token_rule(token_rule),
    .token_pop(token_pop),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_kind(record_kind),
    .record_row(record_row),
    .record_payload(record_payload),
    .merged_valid(merged_valid),
    .merged_kind(merged_kind),
    .merged_payload(merged_payload),
    .merged_rule(merged_rule),
    .merged_slot(merged_slot),
    .merged_pop(merged_pop)
  );

  src_hit_output_byte_test #(
    .RESERVE_LIMIT(2 ** QUEUE_POINTER_BITS)
  ) u_byte_test (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .in_valid(merged_valid),
    .in_kind(merged_kind),
    .in_payload(merged_payload),
    .in_rule(merged_rule),
    .in_slot(merged_slot),
    .in_pop(merged_pop),
    .slot_base(slot_base),
    .slot_last(slot_last),
    .slot_flow(slot_flow),
    .slot_sequence(slot_sequence),
    .slot_incomplete(slot_incomplete),
    .slot_release(slot_release),
    .win_valid(win_valid),
    .read_enable(read_enable),
    .read_line_low(read_line_low),
    .read_line_high(read_line_high),
    .read_data(read_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_done(out_done),
    .out_lines(out_lines),
    .out_pop(out_pop)
  );

  src_hit_output_send #(
    .POINTER_BITS(QUEUE_POINTER_BITS)
  ) u_send (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_done(out_done),
    .out_lines(out_lines),
    .out_pop(out_pop),
    .hit_credit(hit_credit),
    .hit_valid(hit_valid),
    .hit_data(hit_data),
    .win_release_valid(win_release_valid),
    .win_release_lines(win_release_lines),
    .packet_done(packet_done)
  );

  // window, bytes 0 to 15 of each line in the low SRAM and 16 to 31 in the high one
  sram_256x128 u_window_low (
    .clk(clk),
    .ce(win_valid || read_enable),
    .we(win_valid),
    .addr(win_valid ? win_line : read_line_low),
    .wd(win_data[127:0]),
    .rd(read_data[127:0]),
    .bist_en(bist_en[0]),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wd(bist_wd)
  );

  sram_256x128 u_window_high (
    .clk(clk),
    .ce(win_valid || read_enable),
    .we(win_valid),
    .addr(win_valid ? win_line : read_line_high),
    .wd(win_data[255:128]),
    .rd(read_data[255:128]),
    .bist_en(bist_en[1]),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wd(bist_wd)
  );

  assign bist_rd = read_data;

endmodule
