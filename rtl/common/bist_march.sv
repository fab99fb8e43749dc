module bist_march #(
  parameter int DEPTH = 256,
  parameter int ADDR_BITS = 8,
  parameter int WIDTH = 64,
  parameter int COUNT = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   start,
  input  logic [COUNT*WIDTH-1:0] rd,
  output logic                   busy,
  output logic                   done,
  output logic [COUNT-1:0]       fail,
  output logic                   bist_ce,
  output logic                   bist_we,
  output logic [ADDR_BITS-1:0]   bist_addr,
  output logic                   bist_wd
);

  // march C-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  logic [2:0]           element;
  logic                 phase;
  logic [ADDR_BITS-1:0] address;
  logic                 last_address;
  logic                 descending;
  logic                 read_op;
  logic                 read_value;
  logic                 check_valid;
  logic                 check_value;
  logic                 element_has_write;
  logic                 march_clk;

  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_address = descending ? (address == '0) : (address == ADDR_BITS'(DEPTH - 1));
  assign element_has_write = (element != 3'd5);
  assign read_op = (element != 3'd0) && (phase == 1'b0);
  assign read_value = (element == 3'd2) || (element == 3'd4);

  // the march registers stand still between tests
  clock_gate u_march_gate (
    .clk(clk),
    .enable(!rst_n || start || busy || check_valid),
    .test_enable(test_enable),
    .gated_clk(march_clk)
  );

  always_ff @(posedge march_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      element <= 3'd0;
      phase <= 1'b0;
      address <= '0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      done <= 1'b0;
      element <= 3'd0;
      phase <= 1'b0;
      address <= '0;
    end else if (busy) begin
      if (read_op && element_has_write) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (last_address) begin
          if (element == 3'd5) begin
            busy <= 1'b0;
            done <= 1'b1;
          end else begin
            element <= element + 3'd1;
            address <= ((element == 3'd2) || (element == 3'd3)) ? ADDR_BITS'(DEPTH - 1) : '0;
          end
        end else begin
          address <= descending ? address - 1'b1 : address + 1'b1;
        end
      end
    end
  end

  // read data arrives one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_value <= 1'b0;
    end else begin
      check_valid <= busy && read_op;
      check_value <= read_value;
    end
  end

  always_ff @(posedge march_clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start && !busy) begin
      fail <= '0;
    end else if (check_valid) begin
      for (int memory = 0; memory < COUNT; memory++) begin
        if (rd[memory*WIDTH +: WIDTH] != {WIDTH{check_value}}) begin
          fail[memory] <= 1'b1;
        end
      end
    end
  end

  assign bist_ce = busy;
  assign bist_we = busy && !read_op;
  assign bist_addr = address;
  assign bist_wd = (element == 3'd1) || (element == 3'd3);

endmodule
