module src_hit_output_byte_test #(
  parameter int RESERVE_LIMIT = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             in_valid,
  input  logic [1:0]       in_kind,
  input  logic [54:0]      in_payload,
  input  logic [7:0]       in_rule,
  input  logic             in_slot,
  output logic             in_pop,
  input  logic [1:0][7:0]  slot_base,
  input  logic [1:0][11:0] slot_last,
  input  logic [1:0][11:0] slot_flow,
  input  logic [1:0][7:0]  slot_sequence,
  input  logic [1:0]       slot_incomplete,
  output logic [1:0]       slot_release,
  input  logic             win_valid,
  output logic             read_enable,
  output logic [7:0]       read_line_low,
  output logic [7:0]       read_line_high,
  input  logic [255:0]     read_data,
  output logic             out_valid,
  output logic [47:0]      out_data,
  output logic             out_done,
  output logic [7:0]       out_lines,
  input  logic             out_pop
);

  localparam logic [1:0] KIND_START = 2'd0;
  localparam logic [1:0] KIND_CHAIN = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [1:0] KIND_DONE = 2'd3;

  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  rule;
    logic        slot;
    logic [11:0] end_offset;
    logic [2:0]  op;
    logic [31:0] value;
    logic [4:0]  rule_priority;
    logic        lost;
  } test_record_t;

  logic [11:0]     rule_offset;
  logic [1:0]      rule_width;
  logic [2:0]      rule_op;
  logic [31:0]     rule_value;
  logic [4:0]      rule_priority;
  logic            rule_lost;

  logic            position_valid;
  logic [1:0]      position_kind;
  logic [7:0]      position_rule;
  logic            position_slot;
  logic [11:0]     position_end;
  logic            position_lost;
  logic            position_advance;
  test_record_t    position_record;

  logic            locate_valid;
  logic            locate_free;
  logic            locate_advance;
  test_record_t    locate_record;
  logic [12:0]     locate_position;
  logic [1:0]      locate_width;
  logic [7:0]      locate_base;
  logic [11:0]     locate_last;
  logic [7:0]      line;
  logic [7:0]      line_next;
  logic [13:0]     field_tail;
  logic [5:0]      tail_in_line;
  logic            too_long;
  logic            needs_read;
  logic [3:0][4:0] byte_index;
  logic [3:0]      byte_enable;

  logic            read_valid;
  logic            read_free;
  logic            read_advance;
  test_record_t    read_record;
  logic            read_fail;
  logic            read_needed;
  logic [3:0][4:0] read_byte_index;
  logic [3:0]      read_byte_enable;

  logic            extract_valid;
  test_record_t    extract_record;
  logic            extract_fail;
  logic [3:0][4:0] extract_byte_index;
  logic [3:0]      extract_byte_enable;
  logic [31:0]     field;

  logic            compare_valid;
  test_record_t    compare_record;
  logic            compare_fail;
  logic [31:0]     compare_field;
  logic            compare_hold;

  logic            report_valid;
  test_record_t    report_record;
  logic            report_pass;
  logic            report_drop;
  logic [11:0]     report_flow;
  logic [7:0]      report_sequence;
  logic            rule_passed;
  logic [7:0]      free_pointer;

  logic [4:0]      reserved;
  logic            reserve_open;

  logic            position_clk;
  logic            rule_clk;
  logic            locate_clk;
  logic            read_clk;
  logic            extract_clk;
  logic            compare_clk;
  logic            report_clk;

  // position stage, where row starts end after loading the rule context
  assign locate_free = !locate_valid || locate_advance;
  assign position_advance = position_valid && locate_free;
  assign in_pop = in_valid && (!position_valid || locate_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
    end else if (in_pop) begin
      position_valid <= (in_kind != KIND_START);
    end else if (position_advance) begin
      position_valid <= 1'b0;
    end
  end

  // a stage is clocked while the stage ahead holds a record and still loads only when that record moves on. The
  // moves wait on win_valid from the slice pins, too late for a gate's enable, while the valids come from flops.
  clock_gate u_position_gate (
    .clk(clk),
    .enable(in_valid && (in_kind != KIND_START)),
    .test_enable(test_enable),
    .gated_clk(position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (in_pop) begin
      position_kind <= in_kind;
      position_rule <= in_rule;
      position_slot <= in_slot;
      position_end <= in_payload[11:0];
      position_lost <= in_payload[0];
    end
  end

  clock_gate u_rule_gate (
    .clk(clk),
    .enable(in_valid && (in_kind == KIND_START)),
    .test_enable(test_enable),
    .gated_clk(rule_clk)
  );

  always_ff @(posedge rule_clk) begin
    if (in_pop) begin
      rule_offset <= in_payload[11:0];
      rule_width <= in_payload[13:12];
      rule_op <= in_payload[16:14];
      rule_value <= in_payload[48:17];
      rule_priority <= in_payload[53:49];
      rule_lost <= in_payload[54];
    end
  end

  always_comb begin
    position_record.kind = position_kind;
    position_record.rule = position_rule;
    position_record.slot = position_slot;
    position_record.end_offset = position_end;
    position_record.op = rule_op;
    position_record.value = rule_value;
    position_record.rule_priority = rule_priority;
    position_record.lost = (position_kind == KIND_END) ? position_lost : rule_lost;
  end

  // locate stage
  assign read_free = !read_valid || read_advance;
  assign locate_advance = locate_valid && read_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locate_valid <= 1'b0;
    end else if (locate_free) begin
      locate_valid <= position_valid;
    end
  end

  clock_gate u_locate_gate (
    .clk(clk),
    .enable(position_valid),
    .test_enable(test_enable),
    .gated_clk(locate_clk)
  );

  always_ff @(posedge locate_clk) begin
    if (position_advance) begin
      locate_record <= position_record;
      locate_position <= {1'b0, position_end} + {1'b0, rule_offset};
      locate_width <= rule_width;
    end
  end

  assign locate_base = slot_base[locate_record.slot];
  assign locate_last = slot_last[locate_record.slot];
  assign line = locate_base + locate_position[12:5];
  assign line_next = locate_base + locate_position[12:5] + 8'd1;
  assign field_tail = {1'b0, locate_position} + {12'd0, locate_width};
  assign too_long = (field_tail > {2'd0, locate_last});
  assign tail_in_line = {1'b0, locate_position[4:0]} + {4'd0, locate_width};
  assign needs_read = (locate_record.kind == KIND_CHAIN) && !too_long && (locate_record.op != 3'd0)
                      && (locate_record.op < 3'd6);

  // field byte 0 is the least significant, so it is the last one in the window
  always_comb begin
    for (int field_byte = 0; field_byte < 4; field_byte++) begin
      byte_index[field_byte] = tail_in_line[4:0] - 5'(field_byte);
      byte_enable[field_byte] = needs_read && (locate_width >= 2'(field_byte));
    end
  end

  // read stage. A window write takes both SRAMs first, so the read waits for a free cycle.
  assign reserve_open = (reserved < 5'(RESERVE_LIMIT));
  assign read_advance = read_valid && reserve_open && !(read_needed && win_valid);
  assign read_enable = read_valid && read_needed && reserve_open && !win_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (read_free) begin
      read_valid <= locate_valid;
    end
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(locate_valid),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (locate_advance) begin
      read_record <= locate_record;
      read_fail <= too_long && (locate_record.op != 3'd0);
      read_needed <= needs_read;
      read_line_low <= tail_in_line[5] ? line_next : line;
      read_line_high <= line;
      read_byte_index <= byte_index;
      read_byte_enable <= byte_enable;
    end
  end

  // extract stage, the only cycle in which the read data is valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extract_valid <= 1'b0;
    end else begin
      extract_valid <= read_advance;
    end
  end

  clock_gate u_extract_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(test_enable),
    .gated_clk(extract_clk)
  );

  always_ff @(posedge extract_clk) begin
    if (read_advance) begin
      extract_record <= read_record;
      extract_fail <= read_fail;
      extract_byte_index <= read_byte_index;
      extract_byte_enable <= read_byte_enable;
    end
  end

  always_comb begin
    field = '0;
    for (int field_byte = 0; field_byte < 4; field_byte++) begin
      for (int position = 0; position < 32; position++) begin
        if (extract_byte_enable[field_byte] && (extract_byte_index[field_byte] == 5'(position))) begin
          field[8*field_byte +: 8] = field[8*field_byte +: 8] | read_data[8*position +: 8];
        end
      end
    end
  end

  // compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= extract_valid;
    end
  end

  clock_gate u_compare_gate (
    .clk(clk),
    .enable(extract_valid),
    .test_enable(test_enable),
    .gated_clk(compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_record <= extract_record;
    compare_fail <= extract_fail;
    compare_field <= field;
  end

  always_comb begin
    case (compare_record.op)
      3'd0: compare_hold = 1'b1;
      3'd1: compare_hold = (compare_field == compare_record.value);
      3'd2: compare_hold = (compare_field != compare_record.value);
      3'd3: compare_hold = (compare_field < compare_record.value);
      3'd4: compare_hold = (compare_field > compare_record.value);
      3'd5: compare_hold = ((compare_field & compare_record.value) != '0);
      default: compare_hold = 1'b0;
    endcase
  end

  // report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= compare_valid;
    end
  end

  clock_gate u_report_gate (
    .clk(clk),
    .enable(compare_valid),
    .test_enable(test_enable),
    .gated_clk(report_clk)
  );

  always_ff @(posedge report_clk) begin
    report_record <= compare_record;
    report_pass <= (compare_record.kind == KIND_CHAIN) && !compare_fail && compare_hold;
  end

  assign report_flow = slot_flow[report_record.slot];
  assign report_sequence = slot_sequence[report_record.slot];

  always_comb begin
    out_valid = 1'b0;
    out_data = {KIND_DONE, slot_incomplete[report_record.slot], 5'd0, report_flow, report_sequence, 8'd0, 12'd0};
    case (report_record.kind)
      KIND_CHAIN: begin
        out_valid = report_valid && report_pass;
        out_data = {2'd0, report_record.lost, report_record.rule_priority, report_flow, report_sequence,
                    report_record.rule, report_record.end_offset};
      end
      KIND_END: begin
        out_valid = report_valid && report_record.lost && !rule_passed;
        out_data = {2'd1, 1'b1, report_record.rule_priority, report_flow, report_sequence, report_record.rule,
                    12'd0};
      end
      KIND_DONE: begin
        out_valid = report_valid;
      end
      default: begin
        out_valid = 1'b0;
      end
    endcase
  end

  assign out_done = (report_record.kind == KIND_DONE);
  assign out_lines = slot_base[report_record.slot] - free_pointer;
  assign report_drop = report_valid && !out_valid;
  assign slot_release[0] = report_valid && out_done && !report_record.slot;
  assign slot_release[1] = report_valid && out_done && report_record.slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rule_passed <= 1'b0;
      free_pointer <= '0;
    end else if (report_valid) begin
      if (report_record.kind == KIND_END) begin
        rule_passed <= 1'b0;
      end else if (report_pass) begin
        rule_passed <= 1'b1;
      end
      if (out_done) begin
        free_pointer <= slot_base[report_record.slot];
      end
    end
  end

  // output queue places held by records past the read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 5'(read_advance) - 5'(report_drop) - 5'(out_pop);
    end
  end

endmodule
