module src_lane_search (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         load,
  input  logic         bound,
  input  logic [1:0]   bound_group,
  input  logic [255:0] row_word,
  input  logic [1:0]   count,
  input  logic [71:0]  links,
  input  logic         step,
  output logic         chain_valid,
  output logic [11:0]  chain_offset,
  output logic         row_done,
  output logic         row_overflow
);

  logic [15:0] slot_valid;
  logic [11:0] slot_offset [16];
  logic [1:0]  slot_content [16];
  logic [11:0] slot_low [16];
  logic [11:0] slot_high [16];
  logic [1:0]  row_count;
  logic        row_clk;

  logic [15:0] live;
  logic [1:0]  depth;
  logic [11:0] anchor;
  logic [3:0]  path_slot [3];
  logic [11:0] path_offset [2];
  logic        search_clk;

  // the row is taken as read, and its bounds are worked out in the next four cycles
  clock_gate u_row_gate (
    .clk(clk),
    .enable(load),
    .test_enable(test_enable),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int j = 0; j < 16; j++) begin
      slot_valid[j] <= row_word[15*j+14];
      slot_offset[j] <= row_word[15*j +: 12];
      slot_content[j] <= row_word[15*j+12 +: 2];
    end
    row_count <= count;
    row_overflow <= row_word[242];
  end

  // bounds are set for four slots a cycle, slots 4g to 4g+3 in the cycle of group g
  logic [11:0] group_low [4];
  logic [11:0] group_high [4];
  logic [3:0]  group_live;
  logic [11:0] group_offset [4];
  logic [1:0]  group_content [4];
  logic [11:0] link_distance [4];
  logic [11:0] link_within [4];
  logic [12:0] low [4];
  logic [12:0] high [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      group_offset[q] = slot_offset[4*bound_group+q];
      group_content[q] = slot_content[4*bound_group+q];
      case (group_content[q])
        2'd1: begin
          link_distance[q] = links[11:0];
          link_within[q] = links[23:12];
        end
        2'd2: begin
          link_distance[q] = links[35:24];
          link_within[q] = links[47:36];
        end
        default: begin
          link_distance[q] = links[59:48];
          link_within[q] = links[71:60];
        end
      endcase
      low[q] = {1'b0, group_offset[q]} - {1'b0, link_within[q]};
      high[q] = {1'b0, group_offset[q]} - {1'b0, link_distance[q]};
      // a start slot takes any anchor; a negative low bound is clamped, a negative high bound can never be met
      if (group_content[q] == 2'd0) begin
        group_low[q] = 12'd0;
        group_high[q] = 12'hfff;
      end else begin
        group_low[q] = low[q][12] ? 12'd0 : low[q][11:0];
        group_high[q] = high[q][11:0];
      end
      group_live[q] = slot_valid[4*bound_group+q]
                   && (group_content[q] <= row_count)
                   && ((group_content[q] == 2'd0) || !high[q][12]);
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_bound
    logic        bound_clk;
    logic [11:0] low_held [4];
    logic [11:0] high_held [4];

    clock_gate u_bound_gate (
      .clk(clk),
      .enable(bound && (bound_group == 2'(g))),
      .test_enable(test_enable),
      .gated_clk(bound_clk)
    );

    always_ff @(posedge bound_clk) begin
      low_held <= group_low;
      high_held <= group_high;
    end

    for (genvar q = 0; q < 4; q++) begin : g_slot
      assign slot_low[4*g+q] = low_held[q];
      assign slot_high[4*g+q] = high_held[q];
    end
  end

  // one check: first live slot of the next content that meets the link from the anchor
  logic [15:0] candidate;
  logic [15:0] hit;
  logic        hit_any;
  logic [11:0] hit_offset;
  logic [3:0]  hit_slot;
  logic        complete;
  logic        advance;
  logic        back_up;
  logic [15:0] kill;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      candidate[j] = live[j]
                  && (slot_content[j] == depth)
                  && (anchor >= slot_low[j])
                  && (anchor <= slot_high[j]);
    end
  end

  always_comb begin
    logic earlier;
    earlier = 1'b0;
    for (int j = 0; j < 16; j++) begin
      hit[j] = candidate[j] && !earlier;
      earlier = earlier || candidate[j];
    end
  end

  always_comb begin
    hit_offset = '0;
    hit_slot = '0;
    for (int j = 0; j < 16; j++) begin
      hit_offset = hit_offset | ({12{hit[j]}} & slot_offset[j]);
      hit_slot = hit_slot | ({4{hit[j]}} & 4'(j));
    end
  end

  assign hit_any = |candidate;
  assign complete = hit_any && (depth == row_count);
  assign advance = hit_any && (depth != row_count);
  assign back_up = !hit_any && (depth != 2'd0);

  logic [3:0] anchor_slot;

  always_comb begin
    case (depth)
      2'd1: anchor_slot = path_slot[0];
      2'd2: anchor_slot = path_slot[1];
      default: anchor_slot = path_slot[2];
    endcase
    if (complete) begin
      kill = hit;
    end else if (back_up) begin
      kill = 16'(1) << anchor_slot;
    end else begin
      kill = '0;
    end
  end

  assign chain_valid = step && complete;
  assign chain_offset = hit_offset;
  assign row_done = step && !hit_any && (depth == 2'd0);

  // the search registers are clocked only for bounds and checks, both decoded from flops. The anchor loop's advance
  // and back-up stay on the data side, so the gate adds nothing to that loop.
  clock_gate u_search_gate (
    .clk(clk),
    .enable(!rst_n || bound || step),
    .test_enable(test_enable),
    .gated_clk(search_clk)
  );

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      live <= '0;
      depth <= '0;
    end else if (bound) begin
      // each group is written at a fixed place, because a variable base comes out of yosys as a part-select
      // with a negative base, which verilator misreads
      for (int g = 0; g < 4; g++) begin
        if (bound_group == 2'(g)) begin
          live[4*g +: 4] <= group_live;
        end
      end
      depth <= '0;
    end else if (step) begin
      live <= live & ~kill;
      if (advance) begin
        depth <= depth + 2'd1;
      end else if (back_up) begin
        depth <= depth - 2'd1;
      end
    end
  end

  // the anchor is not used at depth 0, but a defined value keeps the start check free of x in simulation
  always_ff @(posedge search_clk) begin
    if (bound) begin
      anchor <= '0;
    end else if (step) begin
      if (advance) begin
        anchor <= hit_offset;
        if (depth != 2'd3) begin
          path_slot[depth] <= hit_slot;
        end
        if (depth < 2'd2) begin
          path_offset[depth[0]] <= hit_offset;
        end
      end else if (back_up && (depth >= 2'd2)) begin
        anchor <= path_offset[depth[0]];
      end
    end
  end

endmodule
