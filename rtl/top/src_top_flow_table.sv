module src_top_flow_table #(
  parameter int BUFFER_ENTRIES = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            link_rst_n,
  input  logic            test_enable,

  input  logic            lookup_valid,
  input  logic [11:0]     lookup_flow,

  input  logic            start_request,
  input  logic [11:0]     start_flow,
  output logic            start_grant,

  output logic [1:0][38:0] newest_entry,

  input  logic            clear_valid,
  input  logic [11:0]     clear_flow,
  input  logic [38:0]     clear_entry,

  input  logic            slot_write_valid,
  input  logic [11:0]     slot_write_flow,
  input  logic [38:0]     slot_write_entry,
  input  logic [2:0]      slot_write_mask,
  output logic            slot_write_ready,

  output logic            snoop_a_valid,
  output logic [11:0]     snoop_a_flow,
  output logic [38:0]     snoop_a_entry,
  output logic            snoop_b_valid,
  output logic [11:0]     snoop_b_flow,
  output logic [38:0]     snoop_b_entry,

  input  logic [1:0][1:0] ends_in_flight,
  input  logic            evt_ready,
  output logic            buffer_hold,
  output logic            buffer_empty,

  input  logic            flow_start,
  input  logic            flow_write,
  input  logic [11:0]     flow_number,
  input  logic [2:0]      flow_write_data,
  output logic            flow_done,
  output logic [20:0]     flow_read_data,

  output logic            sweep_running,
  output logic            ring_force,

  input  logic            bist_en,
  input  logic            bist_ce,
  input  logic            bist_we,
  input  logic [10:0]     bist_addr,
  input  logic            bist_wd,
  output logic [77:0]     bist_rd
);

  localparam logic [38:0] SWEEP_KEEP = ~((39'd3 << 37) | (39'd1 << 20) | (39'd1 << 3));

  logic            normal;
  logic            access_rst_n;
  logic            consume_clk;
  logic [1:0]      event_read;
  logic [1:0]      start_read;
  logic [1:0]      drain_read;
  logic [1:0]      ring_read;
  logic            same_flow_as_event;
  logic [1:0]      memory_ce;
  logic [1:0]      memory_we;
  logic [1:0][10:0] memory_addr;
  logic [1:0][38:0] memory_wd;
  logic [1:0][38:0] memory_rd;
  logic [1:0][10:0] read_address;

  logic [1:0]      drain_valid;
  logic [1:0][10:0] drain_address;
  logic [1:0][38:0] drain_entry;
  logic [1:0]      empty;
  logic [1:0][3:0] occupancy;
  logic [1:0][4:0] level;
  logic [1:0]      ring_room;

  logic [10:0]     sweep_address;
  logic            sweep_write;

  logic            ring_want;
  logic [3:0]      ring_wait;
  logic            ring_urgent;
  logic            ring_consume;
  logic            ring_insert;
  logic [38:0]     ring_entry;

  logic            second_valid;
  logic [11:0]     second_flow;
  logic [38:0]     second_entry;
  logic [2:0]      second_mask;
  logic            same_flow;
  logic [38:0]     merged_entry;

  logic [1:0]      insert_a_valid;
  logic [1:0]      insert_b_valid;

  assign normal = !sweep_running && !bist_en;

  // read and write arbitration, event lookups first
  assign same_flow_as_event = lookup_valid && (lookup_flow == start_flow);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      event_read[k] = normal && lookup_valid && (lookup_flow[0] == k[0]);
    end
  end

  assign start_grant = normal && start_request && (!event_read[start_flow[0]] || same_flow_as_event);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      start_read[k] = start_grant && (start_flow[0] == k[0]) && !event_read[k];
      ring_read[k] = normal && ring_want && (flow_number[0] == k[0]) && !event_read[k] && !start_grant
                     && (ring_urgent || !drain_valid[k]) && ring_room[k];
      drain_read[k] = normal && !event_read[k] && !start_read[k] && !ring_read[k] && drain_valid[k];
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (sweep_running) begin
        memory_ce[k] = 1'b1;
        memory_we[k] = sweep_write;
        memory_addr[k] = sweep_address;
      end else begin
        memory_ce[k] = event_read[k] || start_read[k] || drain_read[k] || ring_read[k];
        memory_we[k] = drain_read[k];
        if (event_read[k]) begin
          memory_addr[k] = lookup_flow[11:1];
        end else if (start_read[k]) begin
          memory_addr[k] = start_flow[11:1];
        end else if (ring_read[k]) begin
          memory_addr[k] = flow_number[11:1];
        end else begin
          memory_addr[k] = drain_address[k];
        end
      end
      memory_wd[k] = sweep_running ? (memory_rd[k] & SWEEP_KEEP) : drain_entry[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      read_address[k] <= memory_addr[k];
    end
  end

  // flow table memories, flow bit 0 selects the memory
  sram_2048x39 u_memory0 (
    .clk(clk),
    .ce(memory_ce[0]),
    .we(memory_we[0]),
    .addr(memory_addr[0]),
    .wd(memory_wd[0]),
    .rd(memory_rd[0]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wd(bist_wd)
  );

  sram_2048x39 u_memory1 (
    .clk(clk),
    .ce(memory_ce[1]),
    .we(memory_we[1]),
    .addr(memory_addr[1]),
    .wd(memory_wd[1]),
    .rd(memory_rd[1]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wd(bist_wd)
  );

  assign bist_rd = {memory_rd[1], memory_rd[0]};

  // sweep after reset: read, then write back with both slots free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_running <= 1'b1;
      sweep_address <= '0;
      sweep_write <= 1'b0;
    end else if (sweep_running) begin
      sweep_write <= !sweep_write;
      if (sweep_write) begin
        if (sweep_address == 11'd2047) begin
          sweep_running <= 1'b0;
        end
        sweep_address <= sweep_address + 11'd1;
      end
    end
  end

  // register ring access
  // a ring handshake reset drops the access, because the ring stop loads its address and data again for the next
  // request
  assign access_rst_n = rst_n && link_rst_n;

  always_ff @(posedge clk) begin
    if (!access_rst_n) begin
      ring_want <= 1'b0;
      ring_consume <= 1'b0;
      flow_done <= 1'b0;
    end else begin
      if (flow_start) begin
        ring_want <= 1'b1;
      end else if (|ring_read) begin
        ring_want <= 1'b0;
      end
      ring_consume <= |ring_read;
      flow_done <= ring_consume;
    end
  end

  // a ring access that has lost to events for fifteen cycles holds evt_ready low until its read is issued
  always_ff @(posedge clk) begin
    if (!access_rst_n) begin
      ring_wait <= '0;
    end else if (!ring_want || (|ring_read)) begin
      ring_wait <= '0;
    end else if (normal && !ring_urgent) begin
      ring_wait <= ring_wait + 4'd1;
    end
  end

  assign ring_urgent = ring_wait == 4'd15;
  assign ring_force = ring_urgent && ring_want && !(|ring_read);

  clock_gate u_consume_gate (
    .clk(clk),
    .enable(ring_consume),
    .test_enable(test_enable),
    .gated_clk(consume_clk)
  );

  always_ff @(posedge consume_clk) begin
    flow_read_data <= {newest_entry[flow_number[0]][28:20], newest_entry[flow_number[0]][11:0]};
  end

  assign ring_insert = ring_consume && flow_write;
  assign ring_entry = {newest_entry[flow_number[0]][38:3], flow_write_data};

  // the level counts entries, ends of packet already taken and an event that may be taken at this edge, and events
  // are held one below full while a slot write needs one free place, so no insert ever finds the buffer full
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      level[k] = {1'b0, occupancy[k]} + {3'd0, ends_in_flight[k]} + {4'd0, evt_ready};
      ring_room[k] = level[k] <= 5'(BUFFER_ENTRIES - 3);
    end
  end

  assign buffer_hold = (level[0] >= 5'(BUFFER_ENTRIES - 1)) || (level[1] >= 5'(BUFFER_ENTRIES - 1));

  // second insert port, ring writes before slot writes
  assign slot_write_ready = !ring_insert && (level[slot_write_flow[0]] < 5'(BUFFER_ENTRIES));
  assign second_valid = ring_insert || slot_write_valid;
  assign second_flow = ring_insert ? flow_number : slot_write_flow;
  assign second_entry = ring_insert ? ring_entry : slot_write_entry;
  assign second_mask = ring_insert ? 3'b001 : slot_write_mask;

  // two updates of one flow in a cycle become one entry
  assign same_flow = clear_valid && second_valid && (clear_flow == second_flow);

  always_comb begin
    merged_entry = clear_entry;
    if (second_mask[0]) begin
      merged_entry[2:0] = second_entry[2:0];
    end
    if (second_mask[1]) begin
      merged_entry[19:3] = second_entry[19:3];
    end
    if (second_mask[2]) begin
      merged_entry[36:20] = second_entry[36:20];
    end
  end

  assign snoop_a_valid = clear_valid;
  assign snoop_a_flow = clear_flow;
  assign snoop_a_entry = same_flow ? merged_entry : clear_entry;
  assign snoop_b_valid = second_valid && !same_flow;
  assign snoop_b_flow = second_flow;
  assign snoop_b_entry = second_entry;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      insert_a_valid[k] = snoop_a_valid && (snoop_a_flow[0] == k[0]);
      insert_b_valid[k] = snoop_b_valid && (snoop_b_flow[0] == k[0]);
    end
  end

  // posted write buffers, one per memory
  for (genvar k = 0; k < 2; k++) begin : g_buffer
    src_top_write_buffer #(
      .ENTRIES(BUFFER_ENTRIES)
    ) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .insert_a_valid(insert_a_valid[k]),
      .insert_a_address(snoop_a_flow[11:1]),
      .insert_a_entry(snoop_a_entry),
      .insert_b_valid(insert_b_valid[k]),
      .insert_b_address(snoop_b_flow[11:1]),
      .insert_b_entry(snoop_b_entry),
      .lookup_address(read_address[k]),
      .lookup_memory(memory_rd[k]),
      .lookup_entry(newest_entry[k]),
      .drain_enable(drain_read[k]),
      .drain_valid(drain_valid[k]),
      .drain_address(drain_address[k]),
      .drain_entry(drain_entry[k]),
      .occupancy(occupancy[k]),
      .empty(empty[k])
    );
  end

  assign buffer_empty = &empty;

endmodule
