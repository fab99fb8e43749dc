module src_hit_output_fifo #(
  parameter int WIDTH = 8,
  parameter int POINTER_BITS = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int DEPTH = 2 ** POINTER_BITS;

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  assign head = entries[read_pointer];
  assign empty = (count == '0);
  assign full = (count == (POINTER_BITS + 1)'(DEPTH));

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && (write_pointer == POINTER_BITS'(e))),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entries[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
