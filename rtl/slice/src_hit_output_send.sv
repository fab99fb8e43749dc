module src_hit_output_send #(
  parameter int POINTER_BITS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        out_valid,
  input  logic [47:0] out_data,
  input  logic        out_done,
  input  logic [7:0]  out_lines,
  output logic        out_pop,
  input  logic        hit_credit,
  output logic        hit_valid,
  output logic [47:0] hit_data,
  output logic        win_release_valid,
  output logic [7:0]  win_release_lines,
  output logic        packet_done
);

  logic [56:0] queue_head;
  logic        queue_empty;
  logic        queue_full;
  logic [8:0]  credits;
  logic        head_done;
  logic        pop_clk;

  src_hit_output_fifo #(
    .WIDTH(57),
    .POINTER_BITS(POINTER_BITS)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .push(out_valid),
    .push_data({out_done, out_lines, out_data}),
    .pop(out_pop),
    .head(queue_head),
    .empty(queue_empty),
    .full(queue_full)
  );

  assign head_done = queue_head[56];
  assign out_pop = !queue_empty && (credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      win_release_valid <= 1'b0;
      packet_done <= 1'b0;
      credits <= 9'd256;
    end else begin
      hit_valid <= out_pop;
      win_release_valid <= out_pop && head_done;
      packet_done <= out_pop && head_done;
      if (out_pop && !hit_credit) begin
        credits <= credits - 1'b1;
      end else if (hit_credit && !out_pop) begin
        credits <= credits + 1'b1;
      end
    end
  end

  clock_gate u_pop_gate (
    .clk(clk),
    .enable(out_pop),
    .test_enable(test_enable),
    .gated_clk(pop_clk)
  );

  always_ff @(posedge pop_clk) begin
    hit_data <= queue_head[47:0];
    if (head_done) begin
      win_release_lines <= queue_head[55:48];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) out_valid |-> (!queue_full || out_pop));

endmodule
