module src_top_ticket_queue #(
  parameter int DEPTH = 64,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  push,
  input  logic [1:0]            push_slice,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [1:0]            head_slice,
  output logic [COUNT_BITS-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [1:0]              slices [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    pop_taken;

  assign head_valid = count != '0;
  assign head_slice = slices[read_pointer];
  assign pop_taken = pop && head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop_taken) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slices[write_pointer] <= push_slice;
    end
  end

  // the packet stream is held before the queue could fill, so every end of packet finds room
  assert property (@(posedge clk) disable iff (!rst_n) push |-> count < COUNT_BITS'(DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);

endmodule
