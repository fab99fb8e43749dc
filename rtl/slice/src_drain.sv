module src_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         close_valid,
  input  logic         close_orphan,
  input  logic [1:0]   close_context,
  input  logic [27:0]  close_counts,
  input  logic [8:0]   close_reads,
  output logic         close_pop,
  input  logic         fill_ready,
  input  logic         fill_buffer,
  output logic         fill_end,
  output logic         end_buffer,
  output logic         release_valid,
  output logic [1:0]   release_context,
  output logic         release_pending,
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
  output logic         insert_disabled,
  output logic         idle
);

  localparam int EVENT_DEPTH = 12;
  localparam int RELEASE_LEAD = 6;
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
  logic [3:0]  event_room;
  logic [8:0]  reads_left;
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
  logic        start_clk;
  logic        entry_clk;
  logic        read_clk;
  logic        return_clk;
  logic        offer_clk;
  logic [22:0] event_new;
  logic [2:0]  stage_load;
  logic [22:0] stage_input [3];
  logic        leave_insert;

  logic [22:0] event_entry [EVENT_DEPTH];
  logic [3:0]  event_write_pointer;
  logic [3:0]  event_read_pointer;
  logic [3:0]  event_count;
  logic [22:0] event_head;

  logic [2:0]  stage_valid;
  logic [22:0] stage_event [3];
  logic [1:0]  stages_busy;

  logic [25:0] insert_entry [INSERT_DEPTH];
  logic [3:0]  insert_fifo_count;
  logic        insert_push;
  logic        insert_taken;
  logic [22:0] insert_out;
  logic [25:0] insert_new;
  logic [2:0]  insert_index;
  logic [3:0]  insert_left;
  logic [7:0]  lane_ready;
  logic [INSERT_DEPTH-1:0] entry_ready;
  logic [INSERT_DEPTH-1:0] other_ready;
  logic        kept_present;
  logic [2:0]  kept_index;
  logic [25:0] kept_word;
  logic        taken_present;
  logic [2:0]  taken_index;
  logic [2:0]  taken_next;
  logic [25:0] taken_word;
  logic        present;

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
  assign event_room = 4'(EVENT_DEPTH) - event_count - 4'(read_valid) - 4'(returning);
  assign read_room = (event_room != '0);
  assign issue = active && !reads_done && read_room;
  assign last_issue = issue && region_last && ((regions_left & ~(4'd1 << region)) == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      regions_left <= '0;
      reads_left <= '0;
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
        reads_left <= close_reads;
        released <= close_orphan;
      end else begin
        if (issue) begin
          reads_left <= reads_left - 9'd1;
        end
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

  clock_gate u_start_gate (
    .clk(clk),
    .enable(start),
    .test_enable(test_enable),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    context_bank <= close_context;
    lane_buffer <= fill_buffer;
    for (int r = 0; r < 4; r++) begin
      region_counts[r] <= close_counts[r*7 +: 7];
    end
  end

  clock_gate u_entry_gate (
    .clk(clk),
    .enable(start || issue),
    .test_enable(test_enable),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (start || region_last) begin
      entry <= 7'd0;
    end else begin
      entry <= entry + 7'd1;
    end
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_address <= {region, entry[5:0]};
    read_bank <= context_bank;
    read_buffer <= lane_buffer;
  end

  clock_gate u_return_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(test_enable),
    .gated_clk(return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_bank <= read_bank;
    return_buffer <= read_buffer;
  end

  // the bank is released while its last reads still wait, once each of them has room in the event queue, so they are
  // issued in the cycles that follow whatever the lanes do
  // the ingress keeps the context closed while release_pending is high, and a packet admitted on the credit takes
  // longer to come round the top
  assign release_valid = active && !released && (reads_left <= 9'(RELEASE_LEAD)) && (reads_left <= 9'(event_room));
  assign release_context = context_bank;
  assign release_pending = active && released && !reads_done;

  // events of each buffer on the way to the lanes, because two fills can overlap
  assign leave_insert = insert_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight[0] <= '0;
      in_flight[1] <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        in_flight[b] <= in_flight[b] + 5'(issue && (lane_buffer == 1'(b)))
                      - 5'(leave_insert && (insert_out[21] == 1'(b)));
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
        event_write_pointer <= (event_write_pointer == 4'(EVENT_DEPTH - 1)) ? '0 : event_write_pointer + 4'd1;
      end
      if (rule_grant) begin
        event_read_pointer <= (event_read_pointer == 4'(EVENT_DEPTH - 1)) ? '0 : event_read_pointer + 4'd1;
      end
      event_count <= event_count + 4'(returning) - 4'(rule_grant);
    end
  end

  assign event_new = {return_buffer, bank_read_data[return_bank*64 +: 22]};

  for (genvar i = 0; i < EVENT_DEPTH; i++) begin : g_event
    logic        event_clk;
    logic [22:0] word;

    clock_gate u_event_gate (
      .clk(clk),
      .enable(returning && (event_write_pointer == 4'(i))),
      .test_enable(test_enable),
      .gated_clk(event_clk)
    );

    always_ff @(posedge event_clk) begin
      word <= event_new;
    end

    assign event_entry[i] = word;
  end

  // pointers past the last entry read entry 0, not x, so that no power-up state reads an undefined word
  always_comb begin
    event_head = event_entry[0];
    for (int i = 1; i < EVENT_DEPTH; i++) begin
      if (event_read_pointer == 4'(i)) begin
        event_head = event_entry[i];
      end
    end
  end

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

  // each stage loads only behind a valid event
  assign stage_load = {stage_valid[1:0], rule_grant};
  assign stage_input[0] = event_head;
  assign stage_input[1] = stage_event[0];
  assign stage_input[2] = stage_event[1];

  for (genvar k = 0; k < 3; k++) begin : g_stage
    logic        stage_clk;
    logic [22:0] held;

    clock_gate u_stage_gate (
      .clk(clk),
      .enable(stage_load[k]),
      .test_enable(test_enable),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      held <= stage_input[k];
    end

    assign stage_event[k] = held;
  end

  // disabled rules and content counts are left to the candidate row, which keeps what its first insert read, so that
  // every insert of a row follows one read of the word
  assign insert_push = stage_valid[2];

  // inserts to the lanes
  // an insert whose lane was ready in the cycle before passes older ones held by lanes still solving their buffer, and
  // each lane still gets its own inserts in order
  // the insert on offer stays in the queue until it is taken
  // the next offer is worked out from registered state for both ends of the handshake, because insert_ready comes
  // late through the lanes, and insert_taken only chooses between the two
  assign insert_taken = ((insert_valid & insert_ready) != '0);
  assign insert_left = insert_fifo_count - 4'(insert_taken);

  always_ff @(posedge clk) begin
    lane_ready <= insert_ready;
  end

  always_comb begin
    for (int i = 0; i < INSERT_DEPTH; i++) begin
      entry_ready[i] = (4'(i) < insert_fifo_count) && lane_ready[insert_entry[i][23:21]];
    end
    other_ready = entry_ready & ~(INSERT_DEPTH'(1) << insert_index);
  end

  // offer kept, or none: the oldest ready insert, else the same offer, else the oldest insert
  always_comb begin
    kept_present = 1'b0;
    kept_index = '0;
    for (int i = INSERT_DEPTH - 1; i >= 0; i--) begin
      if (entry_ready[i]) begin
        kept_present = 1'b1;
        kept_index = 3'(i);
      end
    end
    if (!kept_present && (insert_valid == '0) && (insert_fifo_count != '0)) begin
      kept_present = 1'b1;
    end
  end

  // offer taken: the oldest other ready insert, else the oldest one left
  always_comb begin
    taken_present = 1'b0;
    taken_index = '0;
    for (int i = INSERT_DEPTH - 1; i >= 0; i--) begin
      if (other_ready[i]) begin
        taken_present = 1'b1;
        taken_index = 3'(i);
      end
    end
    if (!taken_present && (insert_fifo_count > 4'd1)) begin
      taken_present = 1'b1;
      taken_index = (insert_index == 3'd0) ? 3'd1 : 3'd0;
    end
  end

  // index once the taken insert has left
  assign taken_next = (taken_index > insert_index) ? taken_index - 3'd1 : taken_index;
  assign kept_word = insert_entry[kept_index];
  assign taken_word = insert_entry[taken_index];
  assign present = insert_taken ? taken_present : kept_present;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_fifo_count <= '0;
      insert_valid <= '0;
    end else begin
      insert_fifo_count <= insert_left + 4'(insert_push);
      if (insert_taken) begin
        insert_valid <= taken_present ? 8'd1 << taken_word[23:21] : '0;
      end else if (kept_present) begin
        insert_valid <= 8'd1 << kept_word[23:21];
      end
    end
  end

  clock_gate u_offer_gate (
    .clk(clk),
    .enable(present),
    .test_enable(test_enable),
    .gated_clk(offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    if (insert_taken) begin
      insert_out <= {taken_word[25:24], taken_word[20:0]};
      insert_index <= taken_next;
    end else begin
      insert_out <= {kept_word[25:24], kept_word[20:0]};
      insert_index <= kept_index;
    end
  end

  assign insert_new = {rule_word[90:88] == RULE_DISABLED, stage_event[2][22], stage_event[2][16:14],
                        stage_event[2][21:17], stage_event[2][13:0], rule_word[1:0]};

  // the queue closes up behind the taken insert, and a new one joins at the end
  for (genvar i = 0; i < INSERT_DEPTH; i++) begin : g_insert
    logic        arrive;
    logic        shift;
    logic        insert_clk;
    logic [25:0] word;

    assign arrive = insert_push && (insert_left == 4'(i));
    assign shift = insert_taken && (3'(i) >= insert_index) && (4'(i + 1) < insert_fifo_count);

    clock_gate u_insert_gate (
      .clk(clk),
      .enable(arrive || shift),
      .test_enable(test_enable),
      .gated_clk(insert_clk)
    );

    always_ff @(posedge insert_clk) begin
      word <= arrive ? insert_new : insert_entry[(i + 1) % INSERT_DEPTH];
    end

    assign insert_entry[i] = word;
  end

  assign insert_row = insert_out[20:16];
  assign insert_content = insert_out[15:14];
  assign insert_offset = insert_out[13:2];
  assign insert_count = insert_out[1:0];
  assign insert_disabled = insert_out[22];

  assign insert_buffer = insert_out[21];

  assign idle = !active && (fill_open == '0);

  assert property (@(posedge clk) disable iff (!rst_n) stage_valid[2] == rule_valid);

  assert property (@(posedge clk) disable iff (!rst_n) rule_grant |-> rule_request);

  assert property (@(posedge clk) disable iff (!rst_n) release_pending |-> issue);

endmodule
