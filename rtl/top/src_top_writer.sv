module src_top_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             write_enable,
  input  logic             start_enable,
  input  logic             ticket_room,

  input  logic             packet_accept,
  input  logic             packet_accept_last,
  input  logic             beat_valid,
  input  logic             beat_first,
  input  logic             beat_last,
  input  logic [19:0]      beat_user,
  input  logic [255:0]     beat_data,
  output logic             beat_done,
  output logic             next_beat_first,
  output logic             pkt_tready_next,

  output logic             start_request,
  output logic [11:0]      start_flow,
  input  logic             start_grant,
  output logic             start_force,
  input  logic [1:0][38:0] newest_entry,

  output logic             slot_write_valid,
  output logic [38:0]      slot_write_entry,
  output logic [2:0]       slot_write_mask,
  input  logic             slot_write_ready,

  input  logic             snoop_a_valid,
  input  logic [11:0]      snoop_a_flow,
  input  logic [38:0]      snoop_a_entry,
  input  logic             snoop_b_valid,
  input  logic [11:0]      snoop_b_flow,
  input  logic [38:0]      snoop_b_entry,

  output logic             pending_valid,
  output logic             first_pending,
  output logic [7:0]       pending_sequence,
  output logic [3:0][7:0]  window_pointer,
  input  logic             pending_ended,

  output logic [3:0]       win_valid,
  output logic             win_start,
  output logic             win_last,
  output logic [19:0]      win_user,
  output logic [7:0]       win_line,
  output logic [255:0]     win_data,

  input  logic [3:0]       context_credit,
  input  logic [3:0]       release_valid,
  input  logic [3:0][7:0]  release_lines,

  output logic             packet_dropped,
  output logic             idle,
  output logic             contexts_free
);

  logic            in_packet;
  logic            resolved;
  logic            dropping;
  logic [1:0]      current_slice;
  logic            read_pending;
  logic            held_valid;
  logic [38:0]     held_entry;
  logic            copy_clk;
  logic            ended;
  logic [3:0]      wait_count;
  logic [3:0][8:0] free_lines;
  logic [3:0][2:0] contexts;

  logic            slot;
  logic            start_waiting;
  logic [38:0]     copy;
  logic            have_copy;
  logic [1:0]      copy_slice;
  logic            copy_busy;
  logic            drop_start;
  logic            resolve;
  logic            ended_any;
  logic [1:0]      write_slice;
  logic            write_beat;
  logic            drop_beat;
  logic            packet_end;
  logic [38:0]     snooped_copy;

  logic            in_packet_next;
  logic            beat_valid_next;
  logic            resolved_next;
  logic            dropping_next;
  logic [1:0]      current_slice_next;
  logic [3:0]      line_room_next;
  logic [3:0]      context_room_next;
  logic            writable_next;
  logic            first_allowed;

  assign start_flow = beat_user[11:0];
  assign pending_sequence = beat_user[19:12];
  assign slot = beat_user[12];

  // packet start: flow lookup, then the slot write
  assign start_waiting = beat_valid && beat_first && !resolved && !dropping;
  assign start_request = start_waiting && !read_pending && !held_valid;
  assign start_force = start_request && !start_grant && (wait_count == 4'd7);
  assign pending_valid = start_waiting && !ended;

  // the first beat is not yet in the window, also after the start is resolved while the window is full
  assign first_pending = beat_valid && beat_first;

  assign copy = read_pending ? newest_entry[start_flow[0]] : held_entry;
  assign have_copy = start_waiting && (read_pending || held_valid);
  assign copy_slice = copy[2:1];
  assign copy_busy = slot ? copy[20] : copy[3];

  assign drop_start = have_copy && !copy[0];
  assign resolve = have_copy && copy[0] && !copy_busy && slot_write_ready;
  assign ended_any = ended || pending_ended;

  assign slot_write_valid = resolve;

  always_comb begin
    slot_write_entry = copy;
    if (slot) begin
      slot_write_entry[36:20] = {window_pointer[copy_slice], pending_sequence, !ended_any};
    end else begin
      slot_write_entry[19:3] = {window_pointer[copy_slice], pending_sequence, !ended_any};
    end
  end

  assign slot_write_mask = slot ? 3'b100 : 3'b010;

  // keep the copy current while the slot is busy
  always_comb begin
    snooped_copy = copy;
    if (snoop_a_valid && (snoop_a_flow == start_flow)) begin
      snooped_copy = snoop_a_entry;
    end else if (snoop_b_valid && (snoop_b_flow == start_flow)) begin
      snooped_copy = snoop_b_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      held_valid <= 1'b0;
      ended <= 1'b0;
      wait_count <= '0;
    end else begin
      read_pending <= start_grant;
      held_valid <= have_copy && !resolve && !drop_start;
      if (resolve || drop_start) begin
        ended <= 1'b0;
      end else if (pending_ended) begin
        ended <= 1'b1;
      end
      if (!start_request || start_grant) begin
        wait_count <= '0;
      end else if (wait_count != 4'd8) begin
        wait_count <= wait_count + 4'd1;
      end
    end
  end

  clock_gate u_copy_gate (
    .clk(clk),
    .enable(have_copy),
    .test_enable(test_enable),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    held_entry <= snooped_copy;
  end

  // beats into the window
  assign write_slice = resolve ? copy_slice : current_slice;
  assign write_beat = beat_valid && (resolved || resolve) && (free_lines[write_slice] != 9'd0);
  assign drop_beat = beat_valid && (dropping || drop_start);
  assign beat_done = write_beat || drop_beat;
  assign packet_end = beat_done && beat_last;

  always_comb begin
    win_valid = '0;
    win_valid[write_slice] = write_beat;
  end

  assign win_start = beat_first;
  assign win_last = beat_last;
  assign win_user = beat_user;
  assign win_line = window_pointer[write_slice];
  assign win_data = beat_data;

  assign resolved_next = !packet_end && (resolved || resolve);
  assign dropping_next = !packet_end && (dropping || drop_start);
  assign current_slice_next = resolve ? copy_slice : current_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      resolved <= 1'b0;
      dropping <= 1'b0;
      current_slice <= '0;
    end else begin
      in_packet <= in_packet_next;
      resolved <= resolved_next;
      dropping <= dropping_next;
      current_slice <= current_slice_next;
    end
  end

  // window pointers, free lines and contexts of each slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        window_pointer[i] <= '0;
        free_lines[i] <= 9'd256;
        contexts[i] <= 3'd4;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        logic written;
        logic reserved;
        written = write_beat && (write_slice == i[1:0]);
        reserved = resolve && (copy_slice == i[1:0]);
        window_pointer[i] <= window_pointer[i] + {7'd0, written};
        free_lines[i] <= free_lines[i] - {8'd0, written} + (release_valid[i] ? {1'b0, release_lines[i]} : 9'd0);
        contexts[i] <= contexts[i] - {2'd0, reserved} + {2'd0, context_credit[i]};
      end
    end
  end

  // ready for the next cycle, leaving out releases in flight so that the line count only errs low
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic written;
      logic reserved;
      written = write_beat && (write_slice == i[1:0]);
      reserved = resolve && (copy_slice == i[1:0]);
      line_room_next[i] = (free_lines[i] > 9'd1) || ((free_lines[i] == 9'd1) && !written);
      context_room_next[i] = (contexts[i] > 3'd1) || ((contexts[i] == 3'd1) && !reserved) || context_credit[i];
    end
  end

  assign in_packet_next = packet_accept ? !packet_accept_last : in_packet;
  assign next_beat_first = !in_packet;
  assign beat_valid_next = packet_accept || (beat_valid && !beat_done);
  assign writable_next = dropping_next || (resolved_next && line_room_next[current_slice_next]);
  assign first_allowed = (&context_room_next) && ticket_room && start_enable;
  assign pkt_tready_next = write_enable && (!beat_valid_next || writable_next) && (in_packet_next || first_allowed);

  assign packet_dropped = drop_start;
  assign idle = !in_packet && !beat_valid && !resolved && !dropping;

  always_comb begin
    contexts_free = 1'b1;
    for (int i = 0; i < 4; i++) begin
      if (contexts[i] != 3'd4) begin
        contexts_free = 1'b0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) free_lines[0] <= 9'd256 && free_lines[1] <= 9'd256
                   && free_lines[2] <= 9'd256 && free_lines[3] <= 9'd256);
  assert property (@(posedge clk) disable iff (!rst_n) contexts[0] <= 3'd4 && contexts[1] <= 3'd4
                   && contexts[2] <= 3'd4 && contexts[3] <= 3'd4);
  assert property (@(posedge clk) disable iff (!rst_n) resolve |-> contexts[copy_slice] != 3'd0);

endmodule
