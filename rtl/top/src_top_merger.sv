module src_top_merger (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       hit_valid,
  input  logic [3:0][47:0] hit_data,
  output logic [3:0]       hit_credit,

  input  logic             ticket_valid,
  input  logic [1:0]       ticket_slice,
  output logic             ticket_pop,

  output logic             alert_valid,
  input  logic             alert_ready,
  output logic [63:0]      alert_data,
  output logic             alert_sent,
  output logic             empty,

  input  logic             bist_en,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_wd,
  output logic [255:0]     bist_rd
);

  localparam int OUTPUT_ENTRIES = 4;

  logic [3:0][7:0]  write_pointer;
  logic [3:0][7:0]  read_pointer;
  logic [3:0][8:0]  stored;
  logic [3:0][8:0]  stored_next;
  logic [3:0]       holds_records;
  logic [3:0]       memory_ce;
  logic [3:0]       memory_we;
  logic [3:0][7:0]  memory_addr;
  logic [3:0][63:0] memory_wd;
  logic [3:0][63:0] memory_rd;

  logic             returning;
  logic [1:0]       return_slice;
  logic [47:0]      record;
  logic [1:0]       kind;
  logic             done_record;
  logic             duplicate;
  logic             last_valid;
  logic [7:0]       last_rule;
  logic             room;
  logic             read_issue;
  logic [3:0]       read_slice;

  logic             push;
  logic [47:0]      push_data;
  logic [2:0]       output_write;
  logic [2:0]       output_read;
  logic [2:0]       output_level;
  logic [47:0]      output_entry [OUTPUT_ENTRIES];
  logic [OUTPUT_ENTRIES-1:0] output_load;
  logic [OUTPUT_ENTRIES-1:0] output_clk;
  logic             record_clk;

  // record coming back from the buffer read in the last cycle
  assign record = memory_rd[return_slice][47:0];
  assign kind = record[47:46];
  assign done_record = returning && (kind == 2'd3);
  assign duplicate = (kind == 2'd0) && last_valid && (record[19:12] == last_rule);

  // buffer reads follow the ticket order, one packet at a time
  assign output_level = output_write - output_read;
  assign room = ({1'b0, output_level} + {3'd0, returning}) <= 4'(OUTPUT_ENTRIES - 1);
  assign read_issue = !bist_en && ticket_valid && holds_records[ticket_slice] && !hit_valid[ticket_slice]
                      && room && !done_record;

  always_comb begin
    read_slice = '0;
    read_slice[ticket_slice] = read_issue;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      memory_ce[k] = hit_valid[k] || read_slice[k];
      memory_we[k] = hit_valid[k];
      memory_addr[k] = hit_valid[k] ? write_pointer[k] : read_pointer[k];
      memory_wd[k] = {16'd0, hit_data[k]};
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      stored_next[k] = stored[k] + {8'd0, hit_valid[k]} - {8'd0, read_slice[k]};
    end
  end

  // a buffer's pointers move only on a hit from its slice or a read for the ticket at the head. The ticket stands in
  // for the read, which is decided too late for a gate's enable.
  for (genvar k = 0; k < 4; k++) begin : g_pointers
    logic       pointer_clk;
    logic [7:0] writes;
    logic [7:0] reads;
    logic [8:0] count;
    logic       holds;

    clock_gate u_pointer_gate (
      .clk(clk),
      .enable(!rst_n || hit_valid[k] || (ticket_valid && (ticket_slice == 2'(k)))),
      .test_enable(scan_en),
      .gated_clk(pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
      if (!rst_n) begin
        writes <= '0;
        reads <= '0;
        count <= '0;
        holds <= 1'b0;
      end else begin
        writes <= writes + {7'd0, hit_valid[k]};
        reads <= reads + {7'd0, read_slice[k]};
        count <= stored_next[k];
        holds <= (stored_next[k] != 9'd0);
      end
    end

    assign write_pointer[k] = writes;
    assign read_pointer[k] = reads;
    assign stored[k] = count;
    assign holds_records[k] = holds;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_credit <= '0;
      returning <= 1'b0;
      return_slice <= '0;
    end else begin
      hit_credit <= read_slice;
      returning <= read_issue;
      return_slice <= ticket_slice;
    end
  end

  // alert buffers
  for (genvar k = 0; k < 4; k++) begin : g_buffer
    sram_256x64 u_buffer (
      .clk(clk),
      .ce(memory_ce[k]),
      .we(memory_we[k]),
      .addr(memory_addr[k]),
      .wd(memory_wd[k]),
      .rd(memory_rd[k]),
      .bist_en(bist_en),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_wd(bist_wd)
    );
  end

  assign bist_rd = memory_rd;

  // dedup and packet records
  assign ticket_pop = done_record;
  assign push = returning && (done_record ? record[45] : !duplicate);
  assign push_data = done_record ? {2'd2, 1'b0, 5'd0, record[39:20], 8'd0, 12'd0} : record;

  clock_gate u_record_gate (
    .clk(clk),
    .enable(!rst_n || returning),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_rule <= '0;
    end else if (done_record) begin
      last_valid <= 1'b0;
    end else if (push) begin
      last_valid <= 1'b1;
      last_rule <= record[19:12];
    end
  end

  // alert queue with its head at the port, where alert_ready moves only the read index
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_write <= '0;
      output_read <= '0;
      alert_sent <= 1'b0;
    end else begin
      output_write <= output_write + {2'd0, push};
      output_read <= output_read + {2'd0, alert_valid && alert_ready};
      alert_sent <= alert_valid && alert_ready;
    end
  end

  for (genvar i = 0; i < OUTPUT_ENTRIES; i++) begin : g_output
    assign output_load[i] = push && (output_write[1:0] == i[1:0]);

    clock_gate u_gate (
      .clk(clk),
      .enable(output_load[i]),
      .test_enable(scan_en),
      .gated_clk(output_clk[i])
    );

    logic [47:0] stored_alert;

    always_ff @(posedge output_clk[i]) begin
      stored_alert <= push_data;
    end

    assign output_entry[i] = stored_alert;
  end

  assign alert_valid = output_write != output_read;
  assign alert_data = {16'd0, output_entry[output_read[1:0]]};

  assign empty = (stored == '0) && !returning && !alert_valid;

  assert property (@(posedge clk) disable iff (!rst_n)
    hit_valid[0] |-> stored[0] != 9'd256);
  assert property (@(posedge clk) disable iff (!rst_n)
    hit_valid[1] |-> stored[1] != 9'd256);
  assert property (@(posedge clk) disable iff (!rst_n)
    hit_valid[2] |-> stored[2] != 9'd256);
  assert property (@(posedge clk) disable iff (!rst_n)
    hit_valid[3] |-> stored[3] != 9'd256);
  assert property (@(posedge clk) disable iff (!rst_n) push |-> output_level != 3'(OUTPUT_ENTRIES));

endmodule
