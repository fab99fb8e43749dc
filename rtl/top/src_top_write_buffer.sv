module src_top_write_buffer #(
  parameter int ENTRIES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        insert_a_valid,
  input  logic [10:0] insert_a_address,
  input  logic [38:0] insert_a_entry,
  input  logic        insert_b_valid,
  input  logic [10:0] insert_b_address,
  input  logic [38:0] insert_b_entry,

  input  logic [10:0] lookup_address,
  input  logic [38:0] lookup_memory,
  output logic [38:0] lookup_entry,

  input  logic        drain_enable,
  output logic        drain_valid,
  output logic [10:0] drain_address,
  output logic [38:0] drain_entry,

  output logic [3:0]  occupancy,
  output logic        empty
);

  logic [ENTRIES-1:0] valid;
  logic [10:0]        address [ENTRIES];
  logic [38:0]        entry   [ENTRIES];

  logic [ENTRIES-1:0] hit_a;
  logic [ENTRIES-1:0] hit_b;
  logic [ENTRIES-1:0] hit_lookup;
  logic [ENTRIES-1:0] free_low;
  logic [ENTRIES-1:0] free_high;
  logic [ENTRIES-1:0] write_a;
  logic [ENTRIES-1:0] write_b;
  logic [ENTRIES-1:0] drain_select;
  logic [38:0]        bypass_entry;

  // matches against the newest copies
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      hit_a[i] = valid[i] && (address[i] == insert_a_address);
      hit_b[i] = valid[i] && (address[i] == insert_b_address);
      hit_lookup[i] = valid[i] && (address[i] == lookup_address);
    end
  end

  // first free entry from each end, so two new flows never collide
  always_comb begin
    logic found;
    free_low = '0;
    found = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (!valid[i] && !found) begin
        free_low[i] = 1'b1;
        found = 1'b1;
      end
    end
    free_high = '0;
    found = 1'b0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid[i] && !found) begin
        free_high[i] = 1'b1;
        found = 1'b1;
      end
    end
  end

  assign write_a = !insert_a_valid ? '0 : ((|hit_a) ? hit_a : free_low);
  assign write_b = !insert_b_valid ? '0 : ((|hit_b) ? hit_b : free_high);

  // drain order
  always_comb begin
    logic found;
    drain_select = '0;
    found = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (valid[i] && !found) begin
        drain_select[i] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_comb begin
    drain_address = '0;
    drain_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (drain_select[i]) begin
        drain_address = address[i];
        drain_entry = entry[i];
      end
    end
  end

  assign drain_valid = |valid;
  assign empty = !(|valid);

  always_comb begin
    occupancy = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      occupancy = occupancy + {3'd0, valid[i]};
    end
  end

  // bypass
  always_comb begin
    bypass_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      bypass_entry = bypass_entry | (entry[i] & {39{hit_lookup[i]}});
    end
  end

  assign lookup_entry = (|hit_lookup) ? bypass_entry : lookup_memory;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (write_a[i] || write_b[i]) begin
          valid[i] <= 1'b1;
        end else if (drain_enable && drain_select[i]) begin
          valid[i] <= 1'b0;
        end
      end
    end
  end

  // an entry is clocked while an insert could reach it, by its flow or as the first free one from its end. The
  // insert valids come from the flow table's read through the slot checks, too late for a gate's enable.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [10:0] stored_address;
    logic [38:0] stored_entry;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(hit_a[i] || hit_b[i] || free_low[i] || free_high[i]),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write_a[i]) begin
        stored_address <= insert_a_address;
        stored_entry <= insert_a_entry;
      end else if (write_b[i]) begin
        stored_address <= insert_b_address;
        stored_entry <= insert_b_entry;
      end
    end

    assign address[i] = stored_address;
    assign entry[i] = stored_entry;
  end

  // inserts of one cycle are of different flows, and there is room for both
  assert property (@(posedge clk) disable iff (!rst_n)
    !(insert_a_valid && insert_b_valid && (insert_a_address == insert_b_address)));
  assert property (@(posedge clk) disable iff (!rst_n)
    insert_a_valid && !(|hit_a) |-> |free_low);
  assert property (@(posedge clk) disable iff (!rst_n)
    insert_b_valid && !(|hit_b) |-> |free_high);
  assert property (@(posedge clk) disable iff (!rst_n)
    (write_a & write_b) == '0);

endmodule
