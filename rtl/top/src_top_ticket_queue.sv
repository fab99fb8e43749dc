module src_top_ticket_queue #(
  parameter int DEPTH = 64,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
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
  logic [COUNT_BITS-1:0]   stored;
  logic                    pop_taken;
  logic                    head_load;
  logic                    head_from_store;
  logic                    head_from_push;
  logic                    store_write;

  // the head is a register beside the merger, so the merger's loop never goes through the store's read mux
  assign pop_taken = pop && head_valid;
  assign head_load = pop_taken || !head_valid;
  assign head_from_store = head_load && (stored != '0);
  assign head_from_push = head_load && (stored == '0) && push;
  assign store_write = push && !head_from_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      head_valid <= 1'b0;
    end else begin
      if (store_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (head_from_store) begin
        read_pointer <= read_pointer + 1'b1;
      end
      stored <= stored + COUNT_BITS'(store_write) - COUNT_BITS'(head_from_store);
      if (head_load) begin
        head_valid <= head_from_store || head_from_push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_store) begin
      head_slice <= slices[read_pointer];
    end else if (head_from_push) begin
      head_slice <= push_slice;
    end
  end

  // entries are two bits wide, so one gate serves a group of eight
  for (genvar group = 0; group < DEPTH / 8; group++) begin : g_group
    logic       group_clk;
    logic [1:0] stored [8];

    clock_gate u_group_gate (
      .clk(clk),
      .enable(store_write && (write_pointer[POINTER_BITS-1:3] == (POINTER_BITS - 3)'(group))),
      .test_enable(test_enable),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int entry = 0; entry < 8; entry++) begin
        if (write_pointer[2:0] == 3'(entry)) begin
          stored[entry] <= push_slice;
        end
      end
    end

    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
      assign slices[8*group + entry] = stored[entry];
    end
  end

  assign count = stored + COUNT_BITS'(head_valid);

  // the packet stream is held before the queue could fill, so every end of packet finds room
  assert property (@(posedge clk) disable iff (!rst_n) push |-> count < COUNT_BITS'(DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);

endmodule
