module src_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         insert_valid,
  output logic         insert_ready,
  input  logic         insert_buffer,
  input  logic [4:0]   insert_row,
  input  logic [1:0]   insert_content,
  input  logic [11:0]  insert_offset,
  input  logic [1:0]   insert_count,
  input  logic         insert_disabled,
  input  logic         fill_start,
  input  logic         fill_buffer,
  input  logic         fill_end,
  input  logic         filled_buffer,
  input  logic         solve_start,
  input  logic         solve_buffer,
  output logic         solve_busy,
  output logic [31:0]  solve_touched,
  output logic         rule_request,
  output logic [7:0]   rule_index,
  input  logic         rule_grant,
  input  logic         rule_valid,
  input  logic [127:0] rule_word,
  output logic         record_valid,
  input  logic         record_ready,
  output logic [1:0]   record_kind,
  output logic [4:0]   record_row,
  output logic [54:0]  record_payload,
  output logic         candidate_lost,
  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic         bist_wd,
  output logic [255:0] bist_rd
);

  typedef enum logic [2:0] {
    RULE_IDLE,
    RULE_ASK,
    RULE_WAIT,
    RULE_HELD,
    RULE_USED
  } rule_state_t;

  typedef enum logic [2:0] {
    ROW_IDLE,
    ROW_LOAD,
    ROW_BOUND,
    ROW_START,
    ROW_SEARCH
  } row_state_t;

  localparam logic [1:0] KIND_START = 2'd0;
  localparam logic [1:0] KIND_CHAIN = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam int RECORD_POINTER_BITS = 3;
  localparam int RECORD_DEPTH = 2 ** RECORD_POINTER_BITS;
  localparam int FIELD_POINTER_BITS = 2;
  localparam int FIELD_DEPTH = 2 ** FIELD_POINTER_BITS;

  logic         sram_ce;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic [255:0] sram_wd;
  logic [255:0] sram_rd;

  logic         busy;
  logic         solve_buffer_held;
  logic         insert_held;
  logic         insert_room;
  logic [31:0]  pending;
  logic [31:0]  start_touched;
  logic         solve_clk;

  rule_state_t  rule_state;
  logic [4:0]   rule_row;
  logic         rule_capture;
  logic         rule_free;
  logic [1:0]   rule_count;
  logic [71:0]  rule_links;
  logic [53:0]  rule_fields;
  logic         rule_clk;
  logic [4:0]   next_row;
  logic         rule_ahead;
  logic         rule_stale;
  logic         ahead_armed;
  logic         ahead_buffer;
  logic [31:0]  ahead_touched;
  logic [4:0]   ahead_row;
  logic [4:0]   start_row;
  logic         ahead_match;

  row_state_t   row_state;
  logic [1:0]   bound_group;
  logic [4:0]   solve_row;
  logic         solve_read_request;
  logic         solve_read_grant;
  logic         solve_settled;

  logic         step;
  logic         room;
  logic         chain_valid;
  logic [11:0]  chain_offset;
  logic         row_done;
  logic         row_overflow;

  logic [1:0]   entry_kind [RECORD_DEPTH];
  logic [4:0]   entry_row [RECORD_DEPTH];
  logic         entry_overflow [RECORD_DEPTH];
  logic [11:0]  entry_offset [RECORD_DEPTH];
  logic [53:0]  field_entry [FIELD_DEPTH];
  logic [FIELD_POINTER_BITS-1:0] field_write_pointer;
  logic [FIELD_POINTER_BITS-1:0] field_read_pointer;
  logic [FIELD_POINTER_BITS:0]   field_count;
  logic         field_full;
  logic         field_pop;
  logic [RECORD_POINTER_BITS-1:0] write_pointer;
  logic [RECORD_POINTER_BITS-1:0] read_pointer;
  logic [RECORD_POINTER_BITS:0]   fifo_count;
  logic         fifo_full;
  logic         push_start;
  logic         push_end;
  logic         push;
  logic         pop;

  sram_64x256 u_sram (
    .clk(clk),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wd(sram_wd),
    .rd(sram_rd),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wd(bist_wd)
  );

  assign bist_rd = sram_rd;

  // the next fill of the buffer being solved waits here until this lane's solve is done
  assign insert_held = busy && (solve_buffer_held == insert_buffer);
  assign insert_ready = insert_room && !insert_held;

  src_lane_insert u_insert (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .insert_valid(insert_valid && !insert_held),
    .insert_ready(insert_room),
    .insert_buffer(insert_buffer),
    .insert_row(insert_row),
    .insert_content(insert_content),
    .insert_offset(insert_offset),
    .insert_count(insert_count),
    .insert_disabled(insert_disabled),
    .fill_start(fill_start),
    .fill_buffer(fill_buffer),
    .start_buffer(solve_buffer),
    .start_touched(start_touched),
    .peek_buffer(ahead_buffer),
    .peek_touched(ahead_touched),
    .solve_read_request(solve_read_request),
    .solve_read_addr({solve_buffer_held, rule_row}),
    .solve_settled(solve_settled),
    .solve_read_grant(solve_read_grant),
    .sram_ce(sram_ce),
    .sram_we(sram_we),
    .sram_addr(sram_addr),
    .sram_wd(sram_wd),
    .sram_rd(sram_rd),
    .candidate_lost(candidate_lost)
  );

  // solve control
  assign solve_busy = busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (solve_start) begin
      busy <= 1'b1;
    end else if (busy && (pending == '0) && ((rule_state == RULE_IDLE) || rule_ahead) && (row_state == ROW_IDLE)) begin
      busy <= 1'b0;
    end
  end

  // the solve's own registers change only at a start or while the lane is busy
  clock_gate u_solve_gate (
    .clk(clk),
    .enable(!rst_n || solve_start || busy),
    .test_enable(test_enable),
    .gated_clk(solve_clk)
  );

  always_ff @(posedge solve_clk) begin
    if (!rst_n) begin
      solve_touched <= '0;
    end else if (solve_start) begin
      solve_buffer_held <= solve_buffer;
      solve_touched <= start_touched;
    end
  end

  // rows still to fetch. A word fetched ahead that is kept counts as the first row's fetch.
  always_ff @(posedge solve_clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (solve_start) begin
      pending <= start_touched;
      if (ahead_match) begin
        pending[rule_row] <= 1'b0;
      end
    end else if (rule_free && busy && (pending != '0)) begin
      pending[next_row] <= 1'b0;
    end
  end

  always_comb begin
    next_row = '0;
    ahead_row = '0;
    start_row = '0;
    for (int r = 31; r >= 0; r--) begin
      if (pending[r]) begin
        next_row = 5'(r);
      end
      if (ahead_touched[r]) begin
        ahead_row = 5'(r);
      end
      if (start_touched[r]) begin
        start_row = 5'(r);
      end
    end
  end

  // once a buffer is filled, an idle rule word fetches the first row of the next solve early. The start keeps the word
  // only if that row is still the first one, and a word still on its way is dropped when it arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_armed <= 1'b0;
    end else if (fill_end) begin
      ahead_armed <= 1'b1;
    end else if (solve_start) begin
      ahead_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_end) begin
      ahead_buffer <= filled_buffer;
    end
  end

  assign ahead_match = rule_ahead && !rule_stale && (start_touched != '0) && (rule_row == start_row);

  // rule word of the next touched row
  assign rule_request = (rule_state == RULE_ASK);
  assign rule_index = {rule_row, 3'(LANE)};
  assign rule_capture = rule_valid && ((rule_state == RULE_WAIT) || ((rule_state == RULE_ASK) && rule_grant));

  // the word stays until the bounds are set and its fields have gone into the row start record
  assign rule_free = (rule_state == RULE_IDLE)
                  || ((rule_state == RULE_USED) && (row_state != ROW_LOAD) && (row_state != ROW_BOUND)
                      && (row_state != ROW_START));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rule_state <= RULE_IDLE;
      rule_ahead <= 1'b0;
      rule_stale <= 1'b0;
    end else begin
      case (rule_state)
        RULE_ASK: begin
          if (rule_capture) begin
            rule_state <= RULE_HELD;
          end else if (rule_grant) begin
            rule_state <= RULE_WAIT;
          end
        end
        RULE_WAIT: begin
          if (rule_capture) begin
            rule_state <= RULE_HELD;
          end
        end
        RULE_HELD: begin
          if (solve_read_grant) begin
            rule_state <= RULE_USED;
          end
        end
        default: begin
          if (solve_start) begin
            rule_state <= RULE_IDLE;
          end else if (rule_free && busy && (pending != '0)) begin
            rule_state <= RULE_ASK;
          end else if (rule_free && ahead_armed && (ahead_touched != '0)) begin
            rule_state <= RULE_ASK;
            rule_ahead <= 1'b1;
          end else if (rule_free) begin
            rule_state <= RULE_IDLE;
          end
        end
      endcase

      // a word fetched ahead is kept, dropped now, or dropped when it arrives
      if (solve_start) begin
        if (ahead_match) begin
          rule_ahead <= 1'b0;
        end else if (rule_ahead && ((rule_state == RULE_HELD) || rule_capture)) begin
          rule_state <= RULE_IDLE;
          rule_ahead <= 1'b0;
          rule_stale <= 1'b0;
        end else if (rule_ahead) begin
          rule_stale <= 1'b1;
        end
      end else if (rule_stale && rule_capture) begin
        rule_state <= RULE_IDLE;
        rule_ahead <= 1'b0;
        rule_stale <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rule_free && busy && (pending != '0)) begin
      rule_row <= next_row;
    end else if (rule_free) begin
      rule_row <= ahead_row;
    end
  end

  clock_gate u_rule_gate (
    .clk(clk),
    .enable(rule_capture),
    .test_enable(test_enable),
    .gated_clk(rule_clk)
  );

  // the search takes its count, links, byte test and priority from this one read
  always_ff @(posedge rule_clk) begin
    rule_count <= rule_word[1:0];
    rule_links <= rule_word[73:2];
    rule_fields <= rule_word[127:74];
  end

  // row sequence: read, load, bounds with the row start record in the last one, search with the row end record in
  // the last check
  assign solve_read_request = (row_state == ROW_IDLE) && (rule_state == RULE_HELD) && !rule_ahead && solve_settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_state <= ROW_IDLE;
    end else begin
      case (row_state)
        ROW_IDLE: begin
          if (solve_read_grant) begin
            row_state <= ROW_LOAD;
          end
        end
        ROW_LOAD: begin
          row_state <= ROW_BOUND;
        end
        ROW_BOUND: begin
          if (push_start) begin
            row_state <= ROW_SEARCH;
          end else if (bound_group == 2'd3) begin
            row_state <= ROW_START;
          end
        end
        ROW_START: begin
          if (push_start) begin
            row_state <= ROW_SEARCH;
          end
        end
        default: begin
          if (row_done) begin
            row_state <= ROW_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (solve_read_grant) begin
      solve_row <= rule_row;
    end
  end

  always_ff @(posedge clk) begin
    if (row_state == ROW_BOUND) begin
      bound_group <= bound_group + 2'd1;
    end else begin
      bound_group <= 2'd0;
    end
  end

  src_lane_search u_search (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .load(row_state == ROW_LOAD),
    .bound(row_state == ROW_BOUND),
    .bound_group(bound_group),
    .row_word(sram_rd),
    .count(rule_count),
    .links(rule_links),
    .step(step),
    .chain_valid(chain_valid),
    .chain_offset(chain_offset),
    .row_done(row_done),
    .row_overflow(row_overflow)
  );

  // records
  assign fifo_full = (fifo_count == (RECORD_POINTER_BITS + 1)'(RECORD_DEPTH));
  assign field_full = (field_count == (FIELD_POINTER_BITS + 1)'(FIELD_DEPTH));
  assign push_start = ((row_state == ROW_START) || ((row_state == ROW_BOUND) && (bound_group == 2'd3))) && !fifo_full
                   && !field_full;
  assign push_end = row_done;
  assign push = push_start || push_end || chain_valid;
  assign pop = record_valid && record_ready;
  assign step = (row_state == ROW_SEARCH) && room;

  // a check may complete a chain or end the row, so it runs only with a free entry counted as if the last check
  // took one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= ((RECORD_POINTER_BITS + 2)'(fifo_count) + (RECORD_POINTER_BITS + 2)'(push_start || step)
               - (RECORD_POINTER_BITS + 2)'(pop)) < (RECORD_POINTER_BITS + 2)'(RECORD_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      fifo_count <= fifo_count + (RECORD_POINTER_BITS + 1)'(push) - (RECORD_POINTER_BITS + 1)'(pop);
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_count <= '0;
      field_write_pointer <= '0;
      field_read_pointer <= '0;
    end else begin
      field_count <= field_count + (FIELD_POINTER_BITS + 1)'(push_start) - (FIELD_POINTER_BITS + 1)'(field_pop);
      if (push_start) begin
        field_write_pointer <= field_write_pointer + 1'b1;
      end
      if (field_pop) begin
        field_read_pointer <= field_read_pointer + 1'b1;
      end
    end
  end

  for (genvar e = 0; e < RECORD_DEPTH; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && (write_pointer == RECORD_POINTER_BITS'(e))),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    logic [4:0]  row;
    logic        overflow;
    logic [11:0] offset;
    logic [1:0]  kind;

    // each entry is a register of its own, on its own gated clock
    always_ff @(posedge entry_clk) begin
      row <= solve_row;
      overflow <= row_overflow;
      offset <= chain_offset;
      if (push_start) begin
        kind <= KIND_START;
      end else if (push_end) begin
        kind <= KIND_END;
      end else begin
        kind <= KIND_CHAIN;
      end
    end

    assign entry_row[e] = row;
    assign entry_overflow[e] = overflow;
    assign entry_offset[e] = offset;
    assign entry_kind[e] = kind;
  end

  // the rule fields of row start records wait beside the records, so the rule word can be replaced meanwhile
  for (genvar e = 0; e < FIELD_DEPTH; e++) begin : g_field
    logic field_clk;

    clock_gate u_field_gate (
      .clk(clk),
      .enable(push_start && (field_write_pointer == FIELD_POINTER_BITS'(e))),
      .test_enable(test_enable),
      .gated_clk(field_clk)
    );

    logic [53:0] fields;

    always_ff @(posedge field_clk) begin
      fields <= rule_fields;
    end

    assign field_entry[e] = fields;
  end

  assign field_pop = pop && (record_kind == KIND_START);

  assign record_valid = (fifo_count != '0);
  assign record_kind = entry_kind[read_pointer];
  assign record_row = entry_row[read_pointer];

  always_comb begin
    case (record_kind)
      KIND_START: record_payload = {entry_overflow[read_pointer], field_entry[field_read_pointer]};
      KIND_CHAIN: record_payload = {43'd0, entry_offset[read_pointer]};
      default: record_payload = {54'd0, entry_overflow[read_pointer]};
    endcase
  end

endmodule
