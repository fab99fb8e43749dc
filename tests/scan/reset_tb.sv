`timescale 1ps/1ps

module tb;

  `include "scan_expect.svh"

  localparam int CORE_PERIOD = 900;
  localparam int RING_PERIOD = 4000;
  localparam int RESET_RING_CYCLES = 10;
  localparam int IDLE_CORE_CYCLES = 400;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic released = 1'b0;
  logic done = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // ring_clk starts a third of a core period late, as the two are asynchronous
  initial begin
    #(CORE_PERIOD / 3);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

`ifdef SCAN_SLICE
  localparam int OUTPUTS = 4;
  localparam logic [OUTPUTS-1:0] ON_RING = 4'b1000;
  wire dist_credit, win_release_valid, hit_valid, ring_out_valid;
  wire [OUTPUTS-1:0] watched = {ring_out_valid, hit_valid, win_release_valid, dist_credit};

  src_slice dut (
    .core_clk, .ring_clk, .core_rst_n, .ring_rst_n,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'd0), .scan_out(),
    .dist_valid(1'b0), .dist_data(51'd0), .dist_paused(1'b0), .dist_credit,
    .win_valid(1'b0), .win_line(8'd0), .win_data(256'd0), .win_start(1'b0), .win_user(20'd0), .win_last(1'b0),
    .win_release_valid, .win_release_lines(),
    .hit_valid, .hit_data(), .hit_credit(1'b0),
    .ring_in_valid(1'b0), .ring_in_data(16'd0), .ring_out_valid, .ring_out_data());
`else
  localparam int OUTPUTS = 4;
  localparam logic [OUTPUTS-1:0] ON_RING = 4'b1000;
  wire evt_ready, pkt_tready, alert_valid, ring_out_valid;
  wire [OUTPUTS-1:0] watched = {ring_out_valid, alert_valid, pkt_tready, evt_ready};

  src_top dut (
    .core_clk, .ring_clk, .core_rst_n, .ring_rst_n,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'd0), .scan_out(),
    .evt_valid(1'b0), .evt_ready, .evt_data(64'd0),
    .pkt_tvalid(1'b0), .pkt_tready, .pkt_tdata(256'd0), .pkt_tkeep(32'd0), .pkt_tlast(1'b0), .pkt_tuser(20'd0),
    .alert_valid, .alert_ready(1'b1), .alert_data(),
    .ring_in_valid(1'b0), .ring_in_data(16'd0), .ring_out_valid, .ring_out_data());
`endif

  function automatic string name(int index);
`ifdef SCAN_SLICE
    case (index)
      0: return "dist_credit";
      1: return "win_release_valid";
      2: return "hit_valid";
      default: return "ring_out_valid";
    endcase
`else
    case (index)
      0: return "evt_ready";
      1: return "pkt_tready";
      2: return "alert_valid";
      default: return "ring_out_valid";
    endcase
`endif
  endfunction

  // written out because Icarus's $isunknown misreads elements of unpacked arrays
  function automatic bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  int unknown_in_reset [OUTPUTS];
  int last_unknown [OUTPUTS];

  function automatic void sample(bit ring);
    for (int index = 0; index < OUTPUTS; index++)
      if (ON_RING[index] == ring) begin
        if (!released) begin
          unknown_in_reset[index] += !known(watched[index]);
        end else begin
          samples[index]++;
          if (!known(watched[index])) begin
            unknown[index]++;
            last_unknown[index] = samples[index];
          end
        end
      end
  endfunction

  // outputs are sampled just before each rising edge of their own clock
  always @(negedge core_clk) if (!done) sample(0);
  always @(negedge ring_clk) if (!done) sample(1);

  initial begin
    #(RESET_RING_CYCLES * RING_PERIOD + RING_PERIOD / 4);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    $display("note reset held %0d ns", $time / 1000);

    repeat (IDLE_CORE_CYCLES) @(posedge core_clk);
    done = 1'b1;
    report();
  end

  task automatic report();
    int failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples[index] == 0) begin
        $display("output %s FAIL: never sampled", name(index));
        failures++;
      end else if (unknown[index]) begin
        $display("output %s FAIL: X or Z in %0d of %0d samples after reset, last at sample %0d, now %b",
                 name(index), unknown[index], samples[index], last_unknown[index], watched[index]);
        failures++;
      end else begin
        $display("output %s ok: known in all %0d samples after reset, %0d unknown during reset, now %b",
                 name(index), samples[index], unknown_in_reset[index], watched[index]);
      end
    end
    $display("%s", failures ? "FAIL" : "PASS");
    if (failures)
      $fatal(1, "%0d outputs failed", failures);
    $finish;
  endtask

endmodule
