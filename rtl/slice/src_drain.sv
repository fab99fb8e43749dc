module src_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         close_valid,
  input  logic         close_orphan,
  input  logic [1:0]   close_context,
  input  logic [27:0]  close_counts,
  output logic         close_pop,
  input  logic         fill_ready,
  input  logic         fill_buffer,
  output logic         fill_end,
  output logic         end_buffer,
  output logic         release_valid,
  output logic [1:0]   release_context,
  output logic         read_valid,
  output logic [1:0]   read_bank,
  output logic [7:0]   read_address,
  input  logic [255:0] bank_read_data,
  output logic         rule_request,
  output logic [7:0]   rule_index,
  input  logic         rule_grant,
  input  logic         rule_valid,
  input  logic [127:0] rule_word,
  output logic         fill_start,
  output logic         lane_buffer,
  output logic         insert_buffer,
  output logic [7:0]   insert_valid,
  input  logic [7:0]   insert_ready,
  output logic [4:0]   insert_row,
  output logic [1:0]   insert_content,
  output logic [11:0]  insert_offset,
  output logic [1:0]   insert_count,
  output logic         idle
);

  localparam int EVENT_DEPTH = 4;
  localparam int INSERT_DEPTH = 8;
  localparam logic [2:0] RULE_DISABLED = 3'd7;

  logic        active;
  logic        reads_done;
  logic        released;
  logic [3:0]  regions_left;
  logic [1:0]  region;
  logic [6:0]  entry;
  logic [6:0]  region_counts [4];
  logic [6:0]  current_count;
  logic        region_last;
  logic        read_room;
  logic        issue;
  logic        last_issue;
  logic        reads_ending;
  logic        start;
  logic        returning;
  logic [1:0]  context_bank;
  logic        read_buffer;
  logic [1:0]  return_bank;
  logic        return_buffer;
  logic [1:0]  fill_open;
  logic [4:0]  in_flight [2];
  logic        leave_drop;
  logic        leave_insert;

  logic [22:0] event_entry [EVENT_DEPTH];
  logic [1:0]  event_write_pointer;
  logic [1:0]  event_read_pointer;
  logic [2:0]  event_count;
  logic [22:0] event_head;

  logic [2:0]  stage_valid;
  logic [22:0] stage_event [3];
  logic [1:0]  stages_busy;
  logic        keep;

  logic [24:0] insert_entry [INSERT_DEPTH];
  logic [2:0]  insert_write_pointer;
  logic [2:0]  insert_read_pointer;
  logic [3:0]  insert_fifo_count;
  logic [24:0] insert_head;
  logic        insert_push;
  logic        insert_pop;
  logic        insert_taken;
  logic [24:0] insert_out;

  // drain of one closed context
  // the next one starts with the last bank read of this one, while the last events of this one still go to the lanes
  assign reads_ending = reads_done || last_issue;
  assign start = (!active || reads_ending) && close_valid && fill_ready;
  assign close_pop = start;

  // empty regions are skipped, and the next region follows the last read of a region without a gap
  always_comb begin
    region = 2'd0;
    for (int r = 3; r >= 0; r--) begin
      if (regions_left[r]) begin
        region = 2'(r);
      end
    end
  end

  assign current_count = region_counts[region];
  assign region_last = (entry == (current_count - 7'd1));
  assign reads_done = (regions_left == '0);
  assign read_room = (event_count + 3'(read_valid) + 3'(returning)) < 3'(EVENT_DEPTH);
  assign issue = active && !reads_done && read_room;
  assign last_issue = issue && region_last && ((regions_left & ~(4'd1 << region)) == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      regions_left <= '0;
      released <= 1'b0;
      fill_start <= 1'b0;
      read_valid <= 1'b0;
      returning <= 1'b0;
    end else begin
      fill_start <= start;
      read_valid <= issue;
      returning <= read_valid;
      if (start) begin
        active <= 1'b1;
        for (int r = 0; r < 4; r++) begin
          regions_left[r] <= (close_counts[r*7 +: 7] != 7'd0);
        end
        released <= close_orphan;
      end else begin
        if (issue && region_last) begin
          regions_left[region] <= 1'b0;
        end
        if (release_valid) begin
          released <= 1'b1;
        end
        if (reads_ending) begin
          active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      entry <= 7'd0;
      context_bank <= close_context;
      lane_buffer <= fill_buffer;
      for (int r = 0; r < 4; r++) begin
        region_counts[r] <= close_counts[r*7 +: 7];
      end
    end else if (issue && region_last) begin
      entry <= 7'd0;
    end else if (issue) begin
      entry <= entry + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_address <= {region, entry[5:0]};
      read_bank <= context_bank;
      read_buffer <= lane_buffer;
    end
    if (read_valid) begin
      return_bank <= read_bank;
      return_buffer <= read_buffer;
    end
  end

  // the bank is released as its last read is issued, because a new packet can reach it only after the credit has gone
  // round the top
  assign release_valid = active && reads_ending && !released;
  assign release_context = context_bank;

  // events of each buffer on the way to the lanes, because two fills can overlap
  assign leave_drop = stage_valid[2] && !keep;
  assign leave_insert = insert_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight[0] <= '0;
      in_flight[1] <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        in_flight[b] <= in_flight[b] + 5'(issue && (lane_buffer == 1'(b)))
                      - 5'(leave_drop && (stage_event[2][22] == 1'(b)))
                      - 5'(leave_insert && (insert_out[24] == 1'(b)));
      end
    end
  end

  assign fill_end = fill_open[end_buffer] && !(active && (lane_buffer == end_buffer)) && (in_flight[end_buffer] == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_open <= '0;
      end_buffer <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (start && (fill_buffer == 1'(b))) begin
          fill_open[b] <= 1'b1;
        end else if (fill_end && (end_buffer == 1'(b))) begin
          fill_open[b] <= 1'b0;
        end
      end
      if (fill_end) begin
        end_buffer <= !end_buffer;
      end
    end
  end

  // bank words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_write_pointer <= '0;
      event_read_pointer <= '0;
      event_count <= '0;
    end else begin
      if (returning) begin
        event_write_pointer <= event_write_pointer + 2'd1;
      end
      if (rule_grant) begin
        event_read_pointer <= event_read_pointer + 2'd1;
      end
      event_count <= event_count + 3'(returning) - 3'(rule_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (returning) begin
      event_entry[event_write_pointer] <= {return_buffer, bank_read_data[return_bank*64 +: 22]};
    end
  end

  assign event_head = event_entry[event_read_pointer];

  // rule words, back three cycles after the grant
  assign stages_busy = 2'(stage_valid[0]) + 2'(stage_valid[1]) + 2'(stage_valid[2]);
  assign rule_request = (event_count != '0) && ((insert_fifo_count + 4'(stages_busy)) < 4'(INSERT_DEPTH));
  assign rule_index = event_head[21:14];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], rule_grant};
    end
  end

  always_ff @(posedge clk) begin
    stage_event[0] <= event_head;
    stage_event[1] <= stage_event[0];
    stage_event[2] <= stage_event[1];
  end

  // disabled rules and content indices past the count
  assign keep = (rule_word[90:88] != RULE_DISABLED) && (stage_event[2][13:12] <= rule_word[1:0]);
  assign insert_push = stage_valid[2] && keep;

  // inserts to the lanes
  assign insert_head = insert_entry[insert_read_pointer];
  assign insert_taken = ((insert_valid & insert_ready) != '0);
  assign insert_pop = (insert_fifo_count != '0) && ((insert_valid == '0) || insert_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_write_pointer <= '0;
      insert_read_pointer <= '0;
      insert_fifo_count <= '0;
    end else begin
      if (insert_push) begin
        insert_write_pointer <= insert_write_pointer + 3'd1;
      end
      if (insert_pop) begin
        insert_read_pointer <= insert_read_pointer + 3'd1;
      end
      insert_fifo_count <= insert_fifo_count + 4'(insert_push) - 4'(insert_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (insert_push) begin
      insert_entry[insert_write_pointer] <= {stage_event[2][22], stage_event[2][16:14], stage_event[2][21:17],
                                             stage_event[2][13:0], rule_word[1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_valid <= '0;
    end else if (insert_pop) begin
      insert_valid <= 8'd1 << insert_head[23:21];
    end else if (insert_taken) begin
      insert_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_pop) begin
      insert_out <= insert_head;
    end
  end

  assign insert_row = insert_out[20:16];
  assign insert_content = insert_out[15:14];
  assign insert_offset = insert_out[13:2];
  assign insert_count = insert_out[1:0];

  assign insert_buffer = insert_out[24];

  assign idle = !active && (fill_open == '0);

  assert property (@(posedge clk) disable iff (!rst_n) stage_valid[2] == rule_valid);

  assert property (@(posedge clk) disable iff (!rst_n) rule_grant |-> rule_request);

endmodule
