module ring_stop_buffer (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_enable,
  input  logic        push,
  input  logic [15:0] push_data,
  input  logic        pop,
  output logic        empty,
  output logic [15:0] head
);

  logic [15:0] entries [4];
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [2:0]  count;

  assign empty = count == 3'd0;
  assign head = entries[read_pointer];

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic        entry_clk;
    logic [15:0] stored;

    clock_gate u_entry_gate (
      .clk(ring_clk),
      .enable(push && (write_pointer == 2'(e))),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entries[e] = stored;
  end

  // the stop starts a reply only into an empty buffer, and pushes at most once a cycle for the four reply cycles
  assert property (@(posedge ring_clk) disable iff (!ring_rst_n) push && !pop |-> count != 3'd4);
  assert property (@(posedge ring_clk) disable iff (!ring_rst_n) pop |-> !empty);

endmodule
