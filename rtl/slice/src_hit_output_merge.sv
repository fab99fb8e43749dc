module src_hit_output_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         token_valid,
  input  logic         token_done,
  input  logic         token_slot,
  input  logic [7:0]   token_rule,
  output logic         token_pop,
  input  logic [7:0]   record_valid,
  output logic [7:0]   record_ready,
  input  logic [15:0]  record_kind,
  input  logic [39:0]  record_row,
  input  logic [439:0] record_payload,
  output logic         merged_valid,
  output logic [1:0]   merged_kind,
  output logic [54:0]  merged_payload,
  output logic [7:0]   merged_rule,
  output logic         merged_slot,
  input  logic         merged_pop
);

  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [1:0] KIND_DONE = 2'd3;

  logic [2:0]  lane;
  logic [1:0]  lane_kind;
  logic [4:0]  lane_row;
  logic [54:0] lane_payload;
  logic        queue_full;
  logic        queue_empty;
  logic        accept_open;
  logic        take;
  logic        pass_done;
  logic [65:0] queue_head;

  assign lane = token_rule[2:0];
  assign lane_kind = record_kind[2*lane +: 2];
  assign lane_row = record_row[5*lane +: 5];
  assign lane_payload = record_payload[55*lane +: 55];

  // only the lane that owns the current rule may hand over a record
  assign accept_open = token_valid && !token_done && !queue_full;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      record_ready[index] = accept_open && (lane == 3'(index));
    end
  end

  assign take = accept_open && record_valid[lane];
  assign pass_done = token_valid && token_done && !queue_full;
  assign token_pop = (take && (lane_kind == KIND_END)) || pass_done;

  src_hit_output_fifo #(
    .WIDTH(66),
    .POINTER_BITS(1)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .push(take || pass_done),
    .push_data({token_done ? KIND_DONE : lane_kind, lane_payload, token_rule, token_slot}),
    .pop(merged_pop),
    .head(queue_head),
    .empty(queue_empty),
    .full(queue_full)
  );

  assign merged_valid = !queue_empty;
  assign merged_kind = queue_head[65:64];
  assign merged_payload = queue_head[63:9];
  assign merged_rule = queue_head[8:1];
  assign merged_slot = queue_head[0];

  assert property (@(posedge clk) disable iff (!rst_n) take |-> (lane_row == token_rule[7:3]));

endmodule
