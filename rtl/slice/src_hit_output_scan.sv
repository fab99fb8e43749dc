module src_hit_output_scan (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [1:0]       slot_ready,
  input  logic [1:0][255:0] slot_touched,
  output logic [1:0]       slot_scanned,
  output logic             token_valid,
  output logic             token_done,
  output logic             token_slot,
  output logic [7:0]       token_rule,
  input  logic             token_pop
);

  logic         scan_active;
  logic         scan_slot;
  logic [31:0]  row_mask;
  logic         row_valid;
  logic [4:0]   row_index;
  logic [7:0]   row_lanes;
  logic [255:0] touched;
  logic [31:0]  row_any;
  logic [31:0]  row_pick;
  logic [4:0]   row_pick_index;
  logic [7:0]   row_pick_lanes;
  logic [7:0]   lane_pick;
  logic [2:0]   lane_pick_index;
  logic         lane_last;
  logic         start;
  logic         queue_full;
  logic         queue_empty;
  logic         emit_rule;
  logic         emit_done;
  logic         row_free;
  logic         load_row;
  logic [9:0]   queue_head;
  logic         row_clk;
  logic         mask_clk;

  assign touched = slot_touched[scan_slot];

  // rows with any touched lane
  always_comb begin
    for (int row = 0; row < 32; row++) begin
      row_any[row] = 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        row_any[row] = row_any[row] | touched[32*lane + row];
      end
    end
  end

  // first remaining row and its lanes
  assign row_pick = row_mask & (~row_mask + 32'd1);

  always_comb begin
    row_pick_index = '0;
    for (int row = 0; row < 32; row++) begin
      if (row_pick[row]) begin
        row_pick_index = row_pick_index | 5'(row);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      row_pick_lanes[lane] = |(row_pick & touched[32*lane +: 32]);
    end
  end

  // first remaining lane of the held row
  assign lane_pick = row_lanes & (~row_lanes + 8'd1);
  assign lane_last = ((row_lanes & ~lane_pick) == '0);

  always_comb begin
    lane_pick_index = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_pick[lane]) begin
        lane_pick_index = lane_pick_index | 3'(lane);
      end
    end
  end

  assign start = !scan_active && slot_ready[scan_slot];
  assign emit_rule = row_valid && !queue_full;
  assign emit_done = scan_active && !row_valid && (row_mask == '0) && !queue_full;
  assign row_free = !row_valid || (emit_rule && lane_last);
  assign load_row = scan_active && row_free && (row_mask != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_slot <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      if (start) begin
        scan_active <= 1'b1;
      end
      if (emit_done) begin
        scan_active <= 1'b0;
        scan_slot <= !scan_slot;
      end
      if (load_row) begin
        row_valid <= 1'b1;
      end else if (row_free) begin
        row_valid <= 1'b0;
      end
    end
  end

  clock_gate u_mask_gate (
    .clk(clk),
    .enable(!rst_n || start || load_row),
    .test_enable(test_enable),
    .gated_clk(mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (!rst_n) begin
      row_mask <= '0;
    end else if (start) begin
      row_mask <= row_any;
    end else begin
      row_mask <= row_mask & ~row_pick;
    end
  end

  clock_gate u_row_gate (
    .clk(clk),
    .enable(load_row || emit_rule),
    .test_enable(test_enable),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (load_row) begin
      row_index <= row_pick_index;
      row_lanes <= row_pick_lanes;
    end else if (emit_rule) begin
      row_lanes <= row_lanes & ~lane_pick;
    end
  end

  assign slot_scanned[0] = emit_done && !scan_slot;
  assign slot_scanned[1] = emit_done && scan_slot;

  src_hit_output_fifo #(
    .WIDTH(10),
    .POINTER_BITS(1)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .push(emit_rule || emit_done),
    .push_data({emit_done, scan_slot, emit_done ? 8'd0 : {row_index, lane_pick_index}}),
    .pop(token_pop),
    .head(queue_head),
    .empty(queue_empty),
    .full(queue_full)
  );

  assign token_valid = !queue_empty;
  assign token_done = queue_head[9];
  assign token_slot = queue_head[8];
  assign token_rule = queue_head[7:0];

endmodule
