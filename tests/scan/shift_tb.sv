`timescale 1ps/1ps

module tb;

  `include "scan_expect.svh"

  localparam int CHAINS = 16;
  localparam int PERIOD = 1000;
  localparam int WORD_BITS = 64;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic stream [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

  always #(PERIOD / 2) clock = ~clock;

  // both chain clocks shift together, chain 15 on ring_clk
`ifdef SCAN_SLICE
  src_slice dut (
    .core_clk(clock), .ring_clk(clock), .core_rst_n(1'b1), .ring_rst_n(1'b1),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .dist_valid(1'b0), .dist_data(51'd0), .dist_paused(1'b0), .dist_credit(),
    .win_valid(1'b0), .win_line(8'd0), .win_data(256'd0), .win_start(1'b0), .win_user(20'd0), .win_last(1'b0),
    .win_release_valid(), .win_release_lines(),
    .hit_valid(), .hit_data(), .hit_credit(1'b0),
    .ring_in_valid(1'b0), .ring_in_data(16'd0), .ring_out_valid(), .ring_out_data());
`else
  src_top dut (
    .core_clk(clock), .ring_clk(clock), .core_rst_n(1'b1), .ring_rst_n(1'b1),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .evt_valid(1'b0), .evt_ready(), .evt_data(64'd0),
    .pkt_tvalid(1'b0), .pkt_tready(), .pkt_tdata(256'd0), .pkt_tkeep(32'd0), .pkt_tlast(1'b0), .pkt_tuser(20'd0),
    .alert_valid(), .alert_ready(1'b0), .alert_data(),
    .ring_in_valid(1'b0), .ring_in_data(16'd0), .ring_out_valid(), .ring_out_data());
`endif

  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // a random word, a walking one in a word of zeros, then random bits to the end
  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (32'(chain) * 32'h0100_0193) ^ 32'(SEED);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = next_random(state);
        if (cycle >= WORD_BITS && cycle < 2 * WORD_BITS)
          stream[chain][cycle] = (cycle == WORD_BITS + 5 + 3 * chain);
        else
          stream[chain][cycle] = state[7];
      end
    end
  end

  // drive on the falling edge, sample a quarter period later
  initial begin
    @(negedge clock);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream[chain][cycle];
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][cycle] = scan_out[chain];
    end
    check();
  end

  // written out because Icarus's $isunknown misreads elements of unpacked arrays
  function automatic bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  function automatic bit arrives(int chain, int length, bit invert);
    for (int cycle = length; cycle < CYCLES; cycle++)
      if (seen[chain][cycle] !== (stream[chain][cycle - length] ^ invert))
        return 0;
    return 1;
  endfunction

  task automatic check();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = -1;
      bit invert = 0;
      int unknown = 0;
      for (int cycle = 0; cycle < CYCLES; cycle++)
        unknown += !known(seen[chain][cycle]);
      for (int candidate = 0; candidate <= CYCLES - 2 * WORD_BITS && length < 0; candidate++)
        for (int polarity = 0; polarity < 2 && length < 0; polarity++)
          if (arrives(chain, candidate, polarity[0])) begin
            length = candidate;
            invert = polarity[0];
          end
      if (length < 0) begin
        $display("chain %0d length ? inverted ? expected %0d/%0d FAIL: pattern never seen at scan_out (%0d X samples of %0d)",
                 chain, expect_length(chain), expect_invert(chain), unknown, CYCLES);
        failures++;
      end else if (length != expect_length(chain) || invert != expect_invert(chain)) begin
        $display("chain %0d length %0d inverted %0d expected %0d/%0d FAIL: differs from the netlist trace",
                 chain, length, invert, expect_length(chain), expect_invert(chain));
        failures++;
      end else begin
        $display("chain %0d length %0d inverted %0d expected %0d/%0d ok, %0d of %0d samples X",
                 chain, length, invert, expect_length(chain), expect_invert(chain), unknown, CYCLES);
      end
    end
    $display("%s", failures ? "FAIL" : "PASS");
    if (failures)
      $fatal(1, "%0d chains failed", failures);
    $finish;
  endtask

endmodule
