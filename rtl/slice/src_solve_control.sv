module src_solve_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        fill_begin,
  input  logic [11:0] fill_flow,
  input  logic [7:0]  fill_sequence,
  input  logic [7:0]  fill_base,
  input  logic [11:0] fill_last,
  input  logic        fill_incomplete,
  input  logic        fill_end,
  output logic        fill_ready,
  output logic        fill_buffer,
  input  logic [7:0]  solve_busy,
  input  logic        packet_ready,
  input  logic        packet_done,
  output logic        solve_start,
  output logic        solve_buffer,
  output logic        packet_valid,
  output logic [11:0] packet_flow,
  output logic [7:0]  packet_sequence,
  output logic [7:0]  packet_base,
  output logic [11:0] packet_last,
  output logic        packet_incomplete,
  output logic        idle
);

  localparam logic [1:0] BUFFER_FREE = 2'd0;
  localparam logic [1:0] BUFFER_FILLING = 2'd1;
  localparam logic [1:0] BUFFER_FILLED = 2'd2;
  localparam logic [1:0] BUFFER_SOLVING = 2'd3;

  logic [1:0]  buffer_state [2];
  logic [40:0] buffer_descriptor [2];
  logic        filling;
  logic        solve_pointer;
  logic        solving;
  logic        holdoff;
  logic        lanes_idle;
  logic        solve_go;
  logic        solve_finished;
  logic [3:0]  outstanding;
  logic        packet_clk;

  assign lanes_idle = (solve_busy == '0);

  // a buffer still being solved takes the next fill, and each lane holds the inserts until its own part is solved
  assign fill_ready = (buffer_state[fill_buffer] == BUFFER_FREE) || (buffer_state[fill_buffer] == BUFFER_SOLVING);

  // solve_busy and packet_ready answer a solve one cycle after solve_start, so they are not looked at before then
  assign solve_go = (buffer_state[solve_pointer] == BUFFER_FILLED) && lanes_idle && packet_ready && !holdoff;
  assign solve_finished = (buffer_state[solving] == BUFFER_SOLVING) && lanes_idle && !holdoff;

  // buffers are filled and solved in turn, which keeps the close order
  // two fills can overlap, and they end in the order they began
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_state[0] <= BUFFER_FREE;
      buffer_state[1] <= BUFFER_FREE;
      fill_buffer <= 1'b0;
      filling <= 1'b0;
      solve_pointer <= 1'b0;
      solving <= 1'b0;
      holdoff <= 1'b0;
      solve_start <= 1'b0;
      packet_valid <= 1'b0;
    end else begin
      holdoff <= solve_go;
      solve_start <= solve_go;
      packet_valid <= solve_go;

      // a fill that begins as the solve of its buffer finishes must win, so it is assigned after the release
      if (solve_finished) begin
        buffer_state[solving] <= BUFFER_FREE;
      end
      if (fill_begin) begin
        buffer_state[fill_buffer] <= BUFFER_FILLING;
        fill_buffer <= !fill_buffer;
      end
      if (fill_end) begin
        buffer_state[filling] <= BUFFER_FILLED;
        filling <= !filling;
      end
      if (solve_go) begin
        buffer_state[solve_pointer] <= BUFFER_SOLVING;
        solving <= solve_pointer;
        solve_pointer <= !solve_pointer;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic        descriptor_clk;
    logic [40:0] descriptor;

    clock_gate u_descriptor_gate (
      .clk(clk),
      .enable(fill_begin && (fill_buffer == 1'(b))),
      .test_enable(test_enable),
      .gated_clk(descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      descriptor <= {fill_flow, fill_sequence, fill_base, fill_last, fill_incomplete};
    end

    assign buffer_descriptor[b] = descriptor;
  end

  clock_gate u_packet_gate (
    .clk(clk),
    .enable(solve_go),
    .test_enable(test_enable),
    .gated_clk(packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    solve_buffer <= solve_pointer;
    {packet_flow, packet_sequence, packet_base, packet_last, packet_incomplete} <= buffer_descriptor[solve_pointer];
  end

  // packets at the hit output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 4'(packet_valid) - 4'(packet_done);
    end
  end

  assign idle = (buffer_state[0] == BUFFER_FREE) && (buffer_state[1] == BUFFER_FREE) && lanes_idle && !holdoff
             && !packet_valid && (outstanding == '0);

  assert property (@(posedge clk) disable iff (!rst_n) fill_end |-> (buffer_state[filling] == BUFFER_FILLING));

  assert property (@(posedge clk) disable iff (!rst_n) !(packet_done && (outstanding == '0) && !packet_valid));

endmodule
