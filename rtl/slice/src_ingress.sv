module src_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        dist_valid,
  input  logic [51:0] dist_data,
  output logic        dist_credit,
  output logic        dist_end_credit,
  input  logic        win_start,
  input  logic        win_last,
  input  logic [19:0] win_user,
  input  logic [7:0]  win_line,
  output logic        bank_write,
  output logic [1:0]  bank_select,
  output logic [7:0]  bank_address,
  output logic [21:0] bank_data,
  output logic        bank_drop,
  output logic        close_valid,
  output logic        close_orphan,
  output logic [1:0]  close_context,
  output logic [11:0] close_flow,
  output logic [7:0]  close_sequence,
  output logic [7:0]  close_base,
  output logic [11:0] close_last,
  output logic        close_incomplete,
  output logic [27:0] close_counts,
  output logic [8:0]  close_reads,
  input  logic        close_pop,
  input  logic        release_valid,
  input  logic [1:0]  release_context,
  input  logic        release_pending,
  output logic        idle
);

  localparam int CONTEXTS = 4;
  localparam int QUEUE_DEPTH = 16;
  localparam logic [6:0] REGION_SIZE = 7'd64;

  function automatic logic [3:0] lowest_one(input logic [3:0] value);
    lowest_one = value & (~value + 4'd1);
  endfunction

  function automatic logic [3:0] highest_one(input logic [3:0] value);
    highest_one = value[3] ? 4'b1000 : (value[2] ? 4'b0100 : (value[1] ? 4'b0010 : {3'b000, value[0]}));
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] value);
    encode = {value[3] || value[2], value[3] || value[1]};
  endfunction

  logic        dist_valid_q;
  logic [51:0] dist_data_q;

  logic [11:0] event_offset;
  logic [1:0]  event_region;
  logic [7:0]  event_sequence;
  logic [11:0] event_flow;
  logic        event_eop;
  logic [7:0]  event_base;
  logic        event_started;
  logic [11:0] win_flow;
  logic [7:0]  win_sequence;

  logic [3:0]  context_used;
  logic [3:0]  context_open;
  logic [3:0]  context_drained;
  logic [3:0]  context_lines_done;
  logic [1:0]  write_context;
  logic [1:0]  last_context;
  logic [3:0]  context_win_seen;
  logic [3:0]  beat_older [CONTEXTS];

  logic [11:0] context_flow [CONTEXTS];
  logic [7:0]  context_sequence [CONTEXTS];
  logic [7:0]  context_base [CONTEXTS];
  logic [27:0] context_counts [CONTEXTS];
  logic [8:0]  context_reads [CONTEXTS];
  logic [3:0]  context_incomplete;
  logic [6:0]  selected_count [CONTEXTS];
  logic [3:0]  selected_full;

  logic [3:0]  context_match;
  logic [3:0]  dist_match;
  logic        dist_late;
  logic [3:0]  win_match;
  logic [3:0]  free_contexts;
  logic [3:0]  bank_busy;
  logic [3:0]  win_pick;
  logic        win_open;
  logic        same_packet;
  logic        dist_free;
  logic [3:0]  dist_pick;
  logic        dist_join;
  logic        dist_open;
  logic [3:0]  target;
  logic        target_found;
  logic [6:0]  region_count;
  logic        region_full;
  logic        event_match;
  logic        write_next;
  logic        write_clk;
  logic        drop_next;
  logic        close_now;
  logic [3:0]  open_now;
  logic [3:0]  win_hit;
  logic [3:0]  beat_arrives;
  logic        stale_check;
  logic [3:0]  stale_target;
  logic        target_seen;
  logic [3:0]  started_before;
  logic [3:0]  release_to;
  logic [3:0]  stale;
  logic [3:0]  free_now;
  logic [3:0]  event_to;
  logic        context_wanted;

  logic [2:0]  freed_count;
  logic [2:0]  credit_pending;
  logic        credit_send;

  logic [34:0] queue_entry [QUEUE_DEPTH];
  logic [3:0]  queue_write_pointer;
  logic [3:0]  queue_read_pointer;
  logic [4:0]  queue_count;
  logic        queue_push;
  logic [34:0] queue_head;
  logic [34:0] queue_new;
  logic [3:0]  queue_next_pointer;
  logic        head_orphan;
  logic [1:0]  head_context;
  logic [7:0]  last_close_base;

  // dist_ input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dist_valid_q <= 1'b0;
    end else begin
      dist_valid_q <= dist_valid;
    end
  end

  always_ff @(posedge clk) begin
    dist_data_q <= dist_data;
  end

  assign event_offset = dist_data_q[11:0];
  assign event_region = dist_data_q[11:10];
  assign event_sequence = dist_data_q[29:22];
  assign event_flow = dist_data_q[41:30];
  assign event_eop = dist_data_q[42];
  assign event_base = dist_data_q[50:43];
  assign event_started = dist_data_q[51];
  assign win_flow = win_user[11:0];
  assign win_sequence = win_user[19:12];

  // context lookup
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      context_match[i] = context_open[i] && (context_flow[i] == event_flow) && (context_sequence[i] == event_sequence);
      dist_match[i] = context_match[i] && !stale[i];
      win_match[i] = context_used[i] && !context_win_seen[i] && (context_flow[i] == win_flow)
                  && (context_sequence[i] == win_sequence);
    end
  end

  // a beat takes the lowest free context and an event the highest, so the two meet only when one is left
  assign free_contexts = ~context_used & ~bank_busy;
  assign win_pick = lowest_one(free_contexts);
  assign win_open = win_start && (win_match == '0) && (free_contexts != '0);
  assign same_packet = win_start && (event_flow == win_flow) && (event_sequence == win_sequence);
  assign dist_pick = highest_one(free_contexts);
  assign dist_free = (free_contexts != '0) && !(win_open && (dist_pick == win_pick));

  // an event steered after its packet's first beat was written, which finds no context, belongs to a packet that a
  // later end of packet closed, so it opens nothing however often that context has been reused since
  assign dist_late = dist_valid_q && event_started && (dist_match == '0);

  // a first beat and a first event of one packet in the same cycle share the context that the beat opens
  assign dist_join = dist_valid_q && (dist_match == '0) && !event_started && same_packet && win_open;
  assign dist_open = dist_valid_q && (dist_match == '0) && !event_started && !dist_join && dist_free;

  assign target = (dist_valid_q ? dist_match : 4'd0) | (dist_join ? win_pick : 4'd0) | (dist_open ? dist_pick : 4'd0);
  assign target_found = (target != '0);

  // region fill
  always_comb begin
    region_count = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      region_count = region_count | selected_count[i];
    end
  end

  assign region_full = (selected_full != '0);
  assign event_match = dist_valid_q && !event_eop;
  assign write_next = event_match && target_found && !region_full;
  assign drop_next = event_match && (!target_found || region_full);
  assign close_now = dist_valid_q && event_eop;

  // context state
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      open_now[i] = (win_open && win_pick[i]) || (dist_open && dist_pick[i]);
      win_hit[i] = win_start && win_match[i];
      beat_arrives[i] = win_hit[i] || (win_open && win_pick[i]);
      release_to[i] = release_valid && (release_context == 2'(i));
      event_to[i] = event_match && dist_match[i];
    end
  end

  // packet age follows the order of first beats, which is the start order, not the order in which contexts opened
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_check <= 1'b0;
    end else begin
      stale_check <= close_now && target_found;
    end
  end

  always_ff @(posedge clk) begin
    stale_target <= target;
  end

  // stale contexts are found one cycle after the end of packet, from registered state, and take no event then
  assign target_seen = ((stale_target & context_win_seen) != '0);

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      started_before[i] = context_win_seen[i] && (!target_seen || ((beat_older[i] & stale_target) != '0));

      // an older packet still open has lost its end of packet, and one drained without its beat has lost the beat
      stale[i] = stale_check && !stale_target[i]
              && ((context_open[i] && started_before[i]) || (context_drained[i] && target_seen));
    end
  end

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      // a drained context stays taken until its first beat has been seen, so the beat opens no second one
      free_now[i] = stale[i] || (release_to[i] && (context_win_seen[i] || win_hit[i]))
                 || (win_hit[i] && context_drained[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_used <= '0;
      context_open <= '0;
      context_drained <= '0;
      context_win_seen <= '0;
    end else begin
      for (int i = 0; i < CONTEXTS; i++) begin
        if (free_now[i]) begin
          context_used[i] <= 1'b0;
          context_open[i] <= 1'b0;
          context_drained[i] <= 1'b0;
          context_win_seen[i] <= 1'b0;
        end else if (open_now[i]) begin
          context_used[i] <= 1'b1;
          context_open[i] <= !(close_now && target[i]);
          context_drained[i] <= 1'b0;
          context_win_seen[i] <= win_open && win_pick[i];
        end else begin
          if (close_now && target[i]) begin
            context_open[i] <= 1'b0;
          end
          if (release_to[i]) begin
            context_drained[i] <= 1'b1;
          end
          if (win_hit[i]) begin
            context_win_seen[i] <= 1'b1;
          end
        end
      end
    end
  end

  // the drain releases a bank a few reads early, so a freed context is not taken again until those reads are issued
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      bank_busy[i] = release_pending && (release_context == 2'(i));
    end
  end

  // last beat of the packet being written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_context <= 2'd0;
    end else if (win_start) begin
      write_context <= encode(win_open ? win_pick : win_match);
    end
  end

  assign last_context = win_start ? encode(win_open ? win_pick : win_match) : write_context;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_lines_done <= '0;
    end else begin
      for (int i = 0; i < CONTEXTS; i++) begin
        if (free_now[i] || (open_now[i] && !(win_last && (last_context == 2'(i))))) begin
          context_lines_done[i] <= 1'b0;
        end else if (win_last && (last_context == 2'(i))) begin
          context_lines_done[i] <= 1'b1;
        end
      end
    end
  end

  // order of first beats, where no context is older than itself
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_age
    for (genvar j = 0; j < CONTEXTS; j++) begin : g_pair
      if (i == j) begin : g_self
        assign beat_older[i][j] = 1'b0;
      end else begin : g_other
        logic older;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            older <= 1'b0;
          end else if (beat_arrives[j]) begin
            older <= context_win_seen[i];
          end else if (beat_arrives[i]) begin
            older <= 1'b0;
          end
        end

        assign beat_older[i][j] = older;
      end
    end
  end

  // per-context fields
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
    logic        descriptor_clk;
    logic        fill_clk;
    logic        fill_update;
    logic [11:0] flow;
    logic [7:0]  sequence_number;
    logic [7:0]  base;
    logic [6:0]  count [4];
    logic [3:0]  full;
    logic        incomplete;

    clock_gate u_descriptor_gate (
      .clk(clk),
      .enable(open_now[i]),
      .test_enable(test_enable),
      .gated_clk(descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      if (win_open && win_pick[i]) begin
        flow <= win_flow;
        sequence_number <= win_sequence;
        base <= win_line;
      end else begin
        flow <= event_flow;
        sequence_number <= event_sequence;
        base <= event_base;
      end
    end

    // the fill of an existing context follows its own match alone, for timing
    assign fill_update = open_now[i] || event_to[i];

    clock_gate u_fill_gate (
      .clk(clk),
      .enable(fill_update),
      .test_enable(test_enable),
      .gated_clk(fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      for (int r = 0; r < 4; r++) begin
        if (open_now[i]) begin
          count[r] <= 7'((event_match && target[i] && (event_region == 2'(r))) ? 1 : 0);
          full[r] <= 1'b0;
        end else if ((event_region == 2'(r)) && !full[r]) begin
          count[r] <= count[r] + 7'd1;
          full[r] <= (count[r] == REGION_SIZE - 7'd1);
        end
      end
      if (open_now[i]) begin
        incomplete <= 1'b0;
      end else if (full[event_region]) begin
        incomplete <= 1'b1;
      end
    end

    assign context_flow[i] = flow;
    assign context_sequence[i] = sequence_number;
    assign context_base[i] = base;
    assign context_counts[i] = {count[3], count[2], count[1], count[0]};
    assign context_reads[i] = 9'(count[0]) + 9'(count[1]) + 9'(count[2]) + 9'(count[3]);
    assign context_incomplete[i] = incomplete;
    assign selected_count[i] = dist_match[i] ? count[event_region] : 7'd0;
    assign selected_full[i] = dist_match[i] && full[event_region];
  end

  // lookup registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write <= 1'b0;
      bank_drop <= 1'b0;
    end else begin
      bank_write <= write_next;
      bank_drop <= drop_next;
    end
  end

  // the bank write fields are only looked at with bank_write
  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_next),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    bank_select <= encode(target);
    bank_address <= {event_region, region_count[5:0]};
    bank_data <= dist_data_q[21:0];
  end

  // close queue
  // an end of packet without a context takes an entry of its own, and the top stops taking ends before a slice could
  // hold more than the queue
  assign queue_push = close_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= queue_write_pointer + 4'd1;
      end
      if (close_pop) begin
        queue_read_pointer <= queue_read_pointer + 4'd1;
      end
      queue_count <= queue_count + 5'(queue_push) - 5'(close_pop);
    end
  end

  assign queue_new = {!target_found, encode(target), event_flow, event_sequence, event_offset};

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic        entry_clk;
    logic [34:0] entry;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(queue_push && (queue_write_pointer == 4'(i))),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= queue_new;
    end

    assign queue_entry[i] = entry;
  end

  assign queue_head = queue_entry[queue_read_pointer];
  assign queue_next_pointer = queue_read_pointer + 4'd1;

  // head context in its own register, for timing
  always_ff @(posedge clk) begin
    if (queue_push && ((queue_count == '0) || ((queue_count == 5'd1) && close_pop))) begin
      head_orphan <= !target_found;
      head_context <= encode(target);
    end else if (close_pop) begin
      head_orphan <= queue_entry[queue_next_pointer][34];
      head_context <= queue_entry[queue_next_pointer][33:32];
    end
  end

  // one pulse for each end taken, so the top can hold its ends within the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dist_end_credit <= 1'b0;
    end else begin
      dist_end_credit <= close_pop;
    end
  end

  // an end of packet without a context frees no lines, because the packet whose end closed its context freed them or
  // will, so it takes the base of the packet drained before it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_close_base <= '0;
    end else if (close_pop) begin
      last_close_base <= close_base;
    end
  end

  // an end of packet without a context gives an empty packet marked incomplete
  // a packet is drained only once its last beat is in the window, so no byte test reads a line before it is written
  assign close_valid = (queue_count != '0) && (head_orphan || context_lines_done[head_context]);
  assign close_orphan = head_orphan;
  assign close_context = head_context;
  assign close_flow = queue_head[31:20];
  assign close_sequence = queue_head[19:12];
  assign close_base = head_orphan ? last_close_base : context_base[head_context];
  assign close_last = queue_head[11:0];
  assign close_incomplete = head_orphan || context_incomplete[head_context];
  assign close_counts = head_orphan ? 28'd0 : context_counts[head_context];

  // each context sums its own counts, so that the adders stay off the path from the head of the queue
  assign close_reads = head_orphan ? 9'd0 : context_reads[head_context];

  // credits, sent in the cycle after the context is freed
  always_comb begin
    freed_count = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      freed_count = freed_count + 3'(free_now[i]);
    end
  end

  assign credit_send = (credit_pending != '0) || (freed_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= '0;
      dist_credit <= 1'b0;
    end else begin
      credit_pending <= credit_pending + freed_count - 3'(credit_send);
      dist_credit <= credit_send;
    end
  end

  assign idle = (context_used == '0) && (queue_count == '0) && !dist_valid_q && !bank_write && !credit_send;

  assert property (@(posedge clk) disable iff (!rst_n)
    (dist_valid_q && !dist_data_q[42]) |=> ((bank_write && (bank_data == $past(dist_data_q[21:0]))) || bank_drop));

  assert property (@(posedge clk) disable iff (!rst_n) dist_valid_q |-> $onehot0(dist_match));

  assert property (@(posedge clk) disable iff (!rst_n) queue_push |-> (queue_count != 5'(QUEUE_DEPTH)));

  assert property (@(posedge clk) disable iff (!rst_n) credit_pending != 3'd7);

  // a context freed early is neither written nor wanted by a new packet before the drain has issued its last reads,
  // because the top takes longer to admit a packet on the credit than the drain takes to finish
  assign context_wanted = (win_start && (win_match == '0)) || (dist_valid_q && (dist_match == '0) && !dist_late);

  assert property (@(posedge clk) disable iff (!rst_n) bank_write |-> !bank_busy[bank_select]);

  assert property (@(posedge clk) disable iff (!rst_n)
    context_wanted |-> ((free_contexts != '0) || ((~context_used & bank_busy) == '0)));

endmodule
