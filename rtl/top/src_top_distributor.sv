module src_top_distributor #(
  parameter int TICKET_DEPTH = 64,
  parameter int TICKET_COUNT_BITS = $clog2(TICKET_DEPTH + 1)
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             event_enable,
  input  logic             start_force,
  input  logic             buffer_hold,
  output logic [1:0][1:0]  ends_in_flight,
  output logic             evt_ready_next,
  input  logic             evt_ready,
  input  logic [3:0]       end_credit,
  input  logic [TICKET_COUNT_BITS-1:0] ticket_count,

  input  logic             event_valid,
  input  logic [42:0]      event_data,

  output logic             lookup_valid,
  output logic [11:0]      lookup_flow,
  input  logic [1:0][38:0] newest_entry,

  input  logic             pending_valid,
  input  logic             first_pending,
  input  logic [11:0]      pending_flow,
  input  logic [7:0]       pending_sequence,
  input  logic [3:0][7:0]  window_pointer,

  output logic [3:0]       steer_valid,
  output logic [51:0]      steer_data,

  output logic             clear_valid,
  output logic [11:0]      clear_flow,
  output logic [38:0]      clear_entry,
  output logic             pending_ended,

  output logic             ticket_push,
  output logic [1:0]       ticket_slice,
  output logic             event_dropped,
  output logic             empty
);

  logic [42:0] lookup_data;
  logic        resolve_valid;
  logic [42:0] resolve_data;

  logic [11:0] flow;
  logic [7:0]  sequence_number;
  logic        slot;
  logic        eop;
  logic [38:0] entry;
  logic        entry_valid;
  logic [1:0]  slice;
  logic        slot_busy;
  logic [7:0]  slot_sequence;
  logic [7:0]  slot_base;
  logic        hit_slot;
  logic        pending_match;
  logic        hit_pending;
  logic        started;
  logic        steer;
  logic [7:0]  base;
  logic [3:0][4:0] ends_open;
  logic [2:0]  ends_coming;
  logic        end_hold;

  // lookup and resolve stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      resolve_valid <= 1'b0;
    end else begin
      lookup_valid <= event_valid;
      resolve_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_data <= event_data;
    resolve_data <= lookup_data;
  end

  assign lookup_flow = lookup_data[41:30];

  // slot select on the newest copy of the entry
  assign flow = resolve_data[41:30];
  assign sequence_number = resolve_data[29:22];
  assign slot = sequence_number[0];
  assign eop = resolve_data[42];
  assign entry = newest_entry[flow[0]];
  assign entry_valid = entry[0];
  assign slice = entry[2:1];
  assign slot_busy = slot ? entry[20] : entry[3];
  assign slot_sequence = slot ? entry[28:21] : entry[11:4];
  assign slot_base = slot ? entry[36:29] : entry[19:12];

  assign hit_slot = resolve_valid && entry_valid && slot_busy && (slot_sequence == sequence_number);
  assign pending_match = (pending_flow == flow) && (pending_sequence == sequence_number);
  // an end of packet whose own start still waits for the slot of an earlier packet of its flow has come before that
  // packet's end, so it is dropped, since a context closed by it would wait for beats that wait for that end
  assign hit_pending = resolve_valid && entry_valid && !hit_slot && pending_valid && pending_match
                       && !(eop && slot_busy);
  assign steer = hit_slot || hit_pending;

  // a packet whose slot is not yet written starts at its slice's window pointer
  assign base = hit_slot ? slot_base : window_pointer[slice];

  always_comb begin
    steer_valid = '0;
    steer_valid[slice] = steer;
  end

  // an event steered after its packet's first beat reaches the slice after that beat, so the slice can tell the late
  // event of a packet that a later end of packet closed from an early event, which opens the packet's context
  assign started = hit_slot && !(first_pending && pending_match);

  assign steer_data = {started, base, resolve_data};

  // end of packet
  assign clear_valid = hit_slot && eop;
  assign clear_flow = flow;

  always_comb begin
    clear_entry = entry;
    if (slot) begin
      clear_entry[20] = 1'b0;
    end else begin
      clear_entry[3] = 1'b0;
    end
  end

  assign pending_ended = hit_pending && eop;
  assign ticket_push = steer && eop;
  assign ticket_slice = slice;
  assign event_dropped = resolve_valid && !steer;

  assign empty = !event_valid && !lookup_valid && !resolve_valid;

  // ends of packet taken but not yet resolved, each may still clear a slot
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      ends_in_flight[k] = {1'b0, event_valid && event_data[42] && (event_data[30] == k[0])}
                          + {1'b0, lookup_valid && lookup_data[42] && (lookup_data[30] == k[0])}
                          + {1'b0, resolve_valid && eop && (flow[0] == k[0])};
    end
  end

  // ends of packet sent to each slice and not yet taken from its 16-entry close queue, and ends waiting for their
  // alerts, each kept within its queue, counting the three ends in the stages above and one on the port
  // only ends that found no context in their slice can pile up so, since every other end holds one of four contexts
  assign ends_coming = 3'(ends_in_flight[0]) + 3'(ends_in_flight[1]) + 3'(evt_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ends_open <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        ends_open[i] <= ends_open[i] + 5'(ticket_push && (ticket_slice == i[1:0])) - 5'(end_credit[i]);
      end
    end
  end

  always_comb begin
    end_hold = (ticket_count + TICKET_COUNT_BITS'(ends_coming)) >= TICKET_COUNT_BITS'(TICKET_DEPTH - 1);
    for (int i = 0; i < 4; i++) begin
      if ((ends_open[i] + 5'(ends_coming)) >= 5'd15) begin
        end_hold = 1'b1;
      end
    end
  end

  assign evt_ready_next = event_enable && !start_force && !buffer_hold && !end_hold;

endmodule
