module src_lane_insert (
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
  input  logic         start_buffer,
  output logic [31:0]  start_touched,
  input  logic         peek_buffer,
  output logic [31:0]  peek_touched,
  input  logic         solve_read_request,
  input  logic [5:0]   solve_read_addr,
  output logic         solve_settled,
  output logic         solve_read_grant,
  output logic         sram_ce,
  output logic         sram_we,
  output logic [5:0]   sram_addr,
  output logic [255:0] sram_wd,
  input  logic [255:0] sram_rd,
  output logic         candidate_lost
);

  // slot j of a row word: offset [15j+11:15j], content [15j+13:15j+12], valid [15j+14]
  // row fields as its first insert found them: count [241:240], overflow [242], rule disabled [243]
  function automatic logic [1:0] share_owner(input int slot, input logic [1:0] count);
    case (count)
      2'd0: share_owner = 2'd0;
      2'd1: share_owner = (slot < 8) ? 2'd0 : 2'd1;
      2'd2: share_owner = (slot < 6) ? 2'd0 : ((slot < 11) ? 2'd1 : 2'd2);
      default: share_owner = 2'(slot / 4);
    endcase
  endfunction

  function automatic logic share_first(input int slot, input logic [1:0] count);
    case (count)
      2'd0: share_first = (slot == 0);
      2'd1: share_first = (slot == 0) || (slot == 8);
      2'd2: share_first = (slot == 0) || (slot == 6) || (slot == 11);
      default: share_first = (slot % 4 == 0);
    endcase
  endfunction

  function automatic logic share_last(input int slot, input logic [1:0] count);
    case (count)
      2'd0: share_last = (slot == 15);
      2'd1: share_last = (slot == 7) || (slot == 15);
      2'd2: share_last = (slot == 5) || (slot == 10) || (slot == 15);
      default: share_last = (slot % 4 == 3);
    endcase
  endfunction

  logic [1:0][31:0] touched;

  logic         lookup_valid;
  logic         lookup_fetched;
  logic         lookup_buffer;
  logic [4:0]   lookup_row;
  logic         lookup_touched;
  logic         lookup_open;
  logic [1:0]   lookup_content;
  logic [11:0]  lookup_offset;
  logic [1:0]   lookup_count;
  logic         lookup_disabled;

  logic         merge_valid;
  logic         merge_buffer;
  logic         merge_empty;
  logic [1:0]   merge_content;
  logic [11:0]  merge_offset;
  logic [1:0]   merge_count;
  logic         merge_disabled;
  logic         merge_writeback;
  logic [5:0]   merge_writeback_addr;

  logic         open_valid;
  logic         open_dirty;
  logic [5:0]   open_addr;
  logic [255:0] open_row;
  logic         open_clk;

  logic [5:0]   lookup_addr;
  logic [5:0]   insert_addr;
  logic         insert_touched;
  logic         insert_open;
  logic         lookup_hit;
  logic         lookup_needs_read;
  logic         lookup_read;
  logic         lookup_advance;
  logic         writeback_now;
  logic         capture;
  logic         capture_writeback;
  logic         spare_write;
  logic         lookup_clk;
  logic         merge_clk;

  // the touched bit and the open row match are looked up as the insert is taken, with this cycle's updates
  assign insert_addr = {insert_buffer, insert_row};
  assign insert_touched = (touched[insert_buffer][insert_row] && !(fill_start && (fill_buffer == insert_buffer)))
                       || (lookup_advance && (lookup_addr == insert_addr));
  assign insert_open = lookup_advance ? (lookup_addr == insert_addr) : (open_valid && (open_addr == insert_addr));

  // lookup stage; a row read from the sram is first taken into the open row, then merged as a hit
  assign lookup_addr = {lookup_buffer, lookup_row};
  assign lookup_hit = lookup_touched && (lookup_fetched || lookup_open);
  assign lookup_needs_read = lookup_touched && !lookup_hit;
  assign capture = lookup_valid && lookup_fetched;
  assign capture_writeback = capture && open_valid && open_dirty;

  // sram arbitration
  assign writeback_now = (merge_valid && merge_writeback) || capture_writeback;
  assign solve_read_grant = solve_read_request && !writeback_now;
  assign lookup_read = lookup_valid && lookup_needs_read && !writeback_now && !solve_read_request;
  assign lookup_advance = lookup_valid && !lookup_needs_read;
  assign insert_ready = !lookup_valid || lookup_advance;

  // an idle cycle writes the open row back early, so a later miss or solve need not wait for it
  assign spare_write = open_valid && open_dirty && !lookup_valid && !merge_valid && !solve_read_request;

  always_comb begin
    sram_ce = writeback_now || solve_read_grant || lookup_read || spare_write;
    sram_we = writeback_now || spare_write;
    sram_wd = open_row;
    if (capture_writeback) begin
      sram_addr = open_addr;
    end else if (writeback_now) begin
      sram_addr = merge_writeback_addr;
    end else if (solve_read_request) begin
      sram_addr = solve_read_addr;
    end else if (lookup_read) begin
      sram_addr = lookup_addr;
    end else begin
      sram_addr = open_addr;
    end
  end

  // an insert still in lookup has not set its touched bit yet
  always_comb begin
    start_touched = touched[start_buffer];
    if (lookup_valid && (lookup_buffer == start_buffer)) begin
      start_touched[lookup_row] = 1'b1;
    end
    peek_touched = touched[peek_buffer];
    if (lookup_valid && (lookup_buffer == peek_buffer)) begin
      peek_touched[lookup_row] = 1'b1;
    end
  end

  // the solve reads a row only when no insert or dirty copy of its buffer is left here
  assign solve_settled = !(lookup_valid && (lookup_buffer == solve_read_addr[5]))
                      && !(merge_valid && (merge_buffer == solve_read_addr[5]))
                      && !(open_valid && open_dirty && (open_addr[5] == solve_read_addr[5]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_fetched <= 1'b0;
    end else begin
      if (insert_ready) begin
        lookup_valid <= insert_valid;
      end
      lookup_fetched <= lookup_read;
    end
  end

  clock_gate u_lookup_gate (
    .clk(clk),
    .enable(insert_ready && insert_valid),
    .test_enable(test_enable),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_buffer <= insert_buffer;
    lookup_row <= insert_row;
    lookup_content <= insert_content;
    lookup_offset <= insert_offset;
    lookup_count <= insert_count;
    lookup_disabled <= insert_disabled;
    lookup_touched <= insert_touched;
    lookup_open <= insert_open;
  end

  // touched bits of each buffer
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_touched
    logic        clear;
    logic        mark;
    logic        buffer_clk;
    logic [31:0] rows;

    assign clear = fill_start && (fill_buffer == 1'(buffer));
    assign mark = lookup_advance && (lookup_buffer == 1'(buffer));

    clock_gate u_touched_gate (
      .clk(clk),
      .enable(!rst_n || clear || mark),
      .test_enable(test_enable),
      .gated_clk(buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      if (!rst_n) begin
        rows <= '0;
      end else begin
        if (clear) begin
          rows <= '0;
        end
        if (mark) begin
          rows[lookup_row] <= 1'b1;
        end
      end
    end

    assign touched[buffer] = rows;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      open_valid <= 1'b0;
      open_dirty <= 1'b0;
    end else begin
      merge_valid <= lookup_advance;
      if (lookup_advance) begin
        open_valid <= 1'b1;
        open_dirty <= 1'b1;
      end else if (spare_write) begin
        open_dirty <= 1'b0;
      end
    end
  end

  clock_gate u_merge_gate (
    .clk(clk),
    .enable(lookup_advance),
    .test_enable(test_enable),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_buffer <= lookup_buffer;
    merge_content <= lookup_content;
    merge_offset <= lookup_offset;
    merge_count <= lookup_count;
    merge_disabled <= lookup_disabled;
    merge_writeback <= !lookup_hit && open_valid && open_dirty;
    merge_writeback_addr <= open_addr;
    merge_empty <= !lookup_touched;
    open_addr <= lookup_addr;
  end

  // merge stage
  logic [255:0] base_row;
  logic [1:0]   base_count;
  logic         base_overflow;
  logic         base_disabled;
  logic [15:0]  slot_valid;
  logic [15:0]  in_share;
  logic [15:0]  below;
  logic [15:0]  same;
  logic [15:0]  last_taken;
  logic         duplicate;
  logic         share_full;
  logic         lost;
  logic [255:0] merged_row;

  always_comb begin
    base_row = open_row;
    if (merge_empty) begin
      base_count = merge_count;
      base_overflow = 1'b0;
      base_disabled = merge_disabled;
    end else begin
      base_count = base_row[241:240];
      base_overflow = base_row[242];
      base_disabled = base_row[243];
    end
    for (int j = 0; j < 16; j++) begin
      slot_valid[j] = base_row[15*j+14] && !merge_empty;
      in_share[j] = (share_owner(j, base_count) == merge_content) && !base_disabled;
      below[j] = slot_valid[j] && (base_row[15*j +: 12] < merge_offset);
      same[j] = slot_valid[j] && in_share[j] && (base_row[15*j +: 12] == merge_offset);
      last_taken[j] = slot_valid[j] && in_share[j] && share_last(j, base_count);
    end
    duplicate = |same;
    share_full = |last_taken;
    lost = share_full && !duplicate;
  end

  // shift the share up from the insert point; a full share drops its highest slot
  // a row whose first insert found the rule disabled takes no candidate, whatever its later inserts read
  always_comb begin
    merged_row = '0;
    for (int j = 0; j < 16; j++) begin
      if (!in_share[j] || below[j]) begin
        merged_row[15*j +: 14] = base_row[15*j +: 14];
        merged_row[15*j+14] = slot_valid[j];
      end else if (share_first(j, base_count) || below[(j+15)%16]) begin
        merged_row[15*j +: 15] = {1'b1, merge_content, merge_offset};
      end else begin
        merged_row[15*j +: 14] = base_row[15*((j+15)%16) +: 14];
        merged_row[15*j+14] = slot_valid[(j+15)%16];
      end
    end
    merged_row[241:240] = base_count;
    merged_row[242] = base_overflow || lost;
    merged_row[243] = base_disabled;
  end

  // a duplicate leaves the row as it is, so it holds the clock rather than steering every bit
  clock_gate u_open_gate (
    .clk(clk),
    .enable(capture || (merge_valid && !duplicate)),
    .test_enable(test_enable),
    .gated_clk(open_clk)
  );

  always_ff @(posedge open_clk) begin
    if (capture) begin
      open_row <= sram_rd;
    end else begin
      open_row <= merged_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_lost <= 1'b0;
    end else begin
      candidate_lost <= merge_valid && lost;
    end
  end

endmodule
