module src_slice_registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_rst_n,
  input  logic         test_enable,
  input  logic         reg_request,
  input  logic         reg_write,
  input  logic [15:0]  reg_address,
  input  logic [31:0]  reg_write_data,
  output logic         reg_done,
  output logic [31:0]  reg_read_data,
  output logic         rule_request,
  output logic         rule_write,
  output logic [7:0]   rule_index,
  output logic [127:0] rule_write_word,
  input  logic         rule_grant,
  input  logic         rule_valid,
  input  logic [127:0] rule_word,
  output logic         bist_start,
  input  logic         idle,
  input  logic         bist_running,
  input  logic         bist_done,
  input  logic         bist_failed,
  input  logic         bist_refused,
  input  logic [15:0]  bist_fail,
  input  logic         event_written,
  input  logic         region_drop,
  input  logic [7:0]   candidate_lost,
  input  logic         record_sent
);

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0001;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0002;
  localparam logic [15:0] BIST_FAIL_ADDRESS = 16'h0003;
  localparam logic [15:0] EVENTS_ADDRESS = 16'h0004;
  localparam logic [15:0] REGION_DROPS_ADDRESS = 16'h0005;
  localparam logic [15:0] CANDIDATES_LOST_ADDRESS = 16'h0006;
  localparam logic [15:0] RECORDS_ADDRESS = 16'h0007;
  localparam logic [5:0]  RULE_PAGE = 6'b000100;
  localparam logic [31:0] SLICE_ID = 32'h5352_0102;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_GRANT,
    ACCESS_DATA
  } access_state_t;

  access_state_t state;

  logic        access_rst_n;
  logic        rule_access;
  logic [1:0]  rule_word_select;
  logic [95:0] held_words;
  logic        clear_counters;
  logic [31:0] simple_read_data;

  logic [31:0] events;
  logic [31:0] region_drops;
  logic [31:0] candidates_lost;
  logic [31:0] records;
  logic [7:0]  lost_q;
  logic        drop_seen;
  logic [3:0]  lost_count;

  logic        word_taken;
  logic        read_load;
  logic        read_clk;
  logic [3:0]  count_step;
  logic [3:0]  count_clk;

  assign rule_access = (reg_address[15:10] == RULE_PAGE);
  assign rule_word_select = reg_address[1:0];
  assign rule_index = reg_address[9:2];
  assign rule_write = reg_write;
  assign rule_write_word = {reg_write_data, held_words};

  always_comb begin
    case (reg_address)
      ID_ADDRESS: simple_read_data = SLICE_ID;
      STATUS_ADDRESS: simple_read_data = {26'd0, drop_seen, bist_refused, bist_failed, bist_done, bist_running, idle};
      BIST_FAIL_ADDRESS: simple_read_data = {16'd0, bist_fail};
      EVENTS_ADDRESS: simple_read_data = events;
      REGION_DROPS_ADDRESS: simple_read_data = region_drops;
      CANDIDATES_LOST_ADDRESS: simple_read_data = candidates_lost;
      RECORDS_ADDRESS: simple_read_data = records;
      default: simple_read_data = 32'd0;
    endcase
  end

  // ring accesses, of which rule reads and writes of rule word 3 use the rule store
  // a ring handshake reset drops the access, because the ring stop loads its address and data again for the next
  // request
  assign access_rst_n = rst_n && link_rst_n;

  always_ff @(posedge clk) begin
    if (!access_rst_n) begin
      state <= ACCESS_IDLE;
      rule_request <= 1'b0;
      reg_done <= 1'b0;
      bist_start <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      reg_done <= 1'b0;
      bist_start <= 1'b0;
      clear_counters <= 1'b0;
      case (state)
        ACCESS_IDLE: begin
          if (reg_request) begin
            if (rule_access && (!reg_write || (rule_word_select == 2'd3))) begin
              state <= ACCESS_GRANT;
              rule_request <= 1'b1;
            end else begin
              reg_done <= 1'b1;
              if (reg_write && (reg_address == CONTROL_ADDRESS)) begin
                bist_start <= reg_write_data[1];
                clear_counters <= reg_write_data[2];
              end
            end
          end
        end
        ACCESS_GRANT: begin
          if (rule_grant) begin
            rule_request <= 1'b0;
            if (reg_write) begin
              state <= ACCESS_IDLE;
              reg_done <= 1'b1;
            end else begin
              state <= ACCESS_DATA;
            end
          end
        end
        default: begin
          if (rule_valid) begin
            state <= ACCESS_IDLE;
            reg_done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign word_taken = (state == ACCESS_IDLE) && reg_request && reg_write && rule_access;

  for (genvar word = 0; word < 3; word++) begin : g_held
    logic word_clk;

    clock_gate u_word_gate (
      .clk(clk),
      .enable(word_taken && (rule_word_select == 2'(word))),
      .test_enable(test_enable),
      .gated_clk(word_clk)
    );

    logic [31:0] held;

    always_ff @(posedge word_clk) begin
      held <= reg_write_data;
    end

    assign held_words[32*word +: 32] = held;
  end

  assign read_load = ((state == ACCESS_IDLE) && reg_request) || ((state == ACCESS_DATA) && rule_valid);

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_load),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if ((state == ACCESS_IDLE) && reg_request) begin
      reg_read_data <= reg_write ? 32'd0 : simple_read_data;
    end else if ((state == ACCESS_DATA) && rule_valid) begin
      reg_read_data <= rule_word[rule_word_select*32 +: 32];
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_q <= '0;
    end else begin
      lost_q <= candidate_lost;
    end
  end

  always_comb begin
    lost_count = '0;
    for (int lane = 0; lane < 8; lane++) begin
      lost_count = lost_count + 4'(lost_q[lane]);
    end
  end

  // each counter is clocked only to count or clear
  assign count_step = {record_sent, (lost_q != '0), region_drop, event_written};

  for (genvar counter = 0; counter < 4; counter++) begin : g_count
    clock_gate u_count_gate (
      .clk(clk),
      .enable(!rst_n || clear_counters || count_step[counter]),
      .test_enable(test_enable),
      .gated_clk(count_clk[counter])
    );
  end

  always_ff @(posedge count_clk[0]) begin
    if (!rst_n || clear_counters) begin
      events <= '0;
    end else begin
      events <= events + 32'(event_written);
    end
  end

  always_ff @(posedge count_clk[1]) begin
    if (!rst_n || clear_counters) begin
      region_drops <= '0;
    end else begin
      region_drops <= region_drops + 32'(region_drop);
    end
  end

  always_ff @(posedge count_clk[2]) begin
    if (!rst_n || clear_counters) begin
      candidates_lost <= '0;
    end else begin
      candidates_lost <= candidates_lost + 32'(lost_count);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_counters) begin
      drop_seen <= 1'b0;
    end else if (region_drop || (lost_q != '0)) begin
      drop_seen <= 1'b1;
    end
  end

  always_ff @(posedge count_clk[3]) begin
    if (!rst_n || clear_counters) begin
      records <= '0;
    end else begin
      records <= records + 32'(record_sent);
    end
  end

endmodule
