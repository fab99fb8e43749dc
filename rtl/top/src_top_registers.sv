module src_top_registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_rst_n,
  input  logic         scan_en,

  input  logic         reg_request,
  input  logic         reg_write,
  input  logic [15:0]  reg_address,
  input  logic [31:0]  reg_write_data,
  output logic         reg_done,
  output logic [31:0]  reg_read_data,

  input  logic         level_empty,
  input  logic         packets_idle,
  input  logic         evt_ready,
  input  logic         sweep_running,
  output logic         paused,
  output logic         events_held,
  output logic         paused_empty,

  input  logic         event_accepted,
  input  logic         packet_ended,
  input  logic         alert_sent,
  input  logic         event_dropped,
  input  logic         packet_dropped,

  output logic         flow_start,
  output logic         flow_write,
  output logic [11:0]  flow_number,
  output logic [2:0]   flow_write_data,
  input  logic         flow_done,
  input  logic [20:0]  flow_read_data,

  output logic         flow_bist_en,
  output logic         flow_bist_ce,
  output logic         flow_bist_we,
  output logic [10:0]  flow_bist_addr,
  output logic         flow_bist_wd,
  input  logic [77:0]  flow_bist_rd,

  output logic         alert_bist_en,
  output logic         alert_bist_ce,
  output logic         alert_bist_we,
  output logic [7:0]   alert_bist_addr,
  output logic         alert_bist_wd,
  input  logic [255:0] alert_bist_rd
);

  localparam logic [31:0] ID_VALUE = 32'h5352_0101;

  logic        access_rst_n;
  logic        flow_access;
  logic        flow_waiting;
  logic        control_write;
  logic        bist_start;
  logic        bist_running;
  logic        bist_done;
  logic        flow_bist_done;
  logic        alert_bist_done;
  logic [1:0]  flow_bist_fail;
  logic [3:0]  alert_bist_fail;
  logic        start_refused;
  logic        clear_counters;
  logic [31:0] events;
  logic [31:0] packets;
  logic [31:0] alerts;
  logic [31:0] events_dropped;
  logic [31:0] packets_dropped;
  logic        drop_seen;
  logic [31:0] status;
  logic [31:0] read_value;
  logic        read_load;
  logic        read_clk;
  logic [2:0]  count_step;
  logic [2:0]  count_clk;

  // a ring handshake reset drops the access in progress
  assign access_rst_n = rst_n && link_rst_n;

  // a FLOW write is taken only while paused and empty, so a flow never changes slice under a packet in flight
  assign flow_access = (reg_address[15:12] == 4'h1) && (!reg_write || paused_empty);
  assign flow_write = reg_write;
  assign flow_number = reg_address[11:0];
  assign flow_write_data = reg_write_data[2:0];
  assign flow_start = reg_request && flow_access;

  always_ff @(posedge clk) begin
    if (!access_rst_n) begin
      flow_waiting <= 1'b0;
      reg_done <= 1'b0;
    end else begin
      if (flow_start) begin
        flow_waiting <= 1'b1;
      end else if (flow_done) begin
        flow_waiting <= 1'b0;
      end
      reg_done <= (reg_request && !flow_access) || (flow_waiting && flow_done);
    end
  end

  // control
  assign control_write = reg_request && reg_write && (reg_address == 16'h0001);
  assign bist_start = control_write && reg_write_data[1] && paused_empty && !bist_running;
  assign clear_counters = control_write && reg_write_data[2];

  // a pause holds new packets at their first beat, and events only once no packet is in flight, so that a started
  // packet can finish. Paused and empty also waits for evt_ready to be low, so that no event taken in that cycle
  // slips in behind a BIST start or a FLOW write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      paused <= 1'b0;
      start_refused <= 1'b0;
      events_held <= 1'b0;
      paused_empty <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      if (control_write) begin
        paused <= reg_write_data[0];
        if (reg_write_data[1]) begin
          start_refused <= !bist_start;
        end
      end
      events_held <= paused && packets_idle;
      paused_empty <= paused && events_held && level_empty && !evt_ready && !sweep_running;
      bist_done <= flow_bist_done && alert_bist_done;
    end
  end

  // counters
  // the drop counters stay on the free clock, because their steps come late from the flow table's read
  assign count_step = {alert_sent, packet_ended, event_accepted};

  for (genvar counter = 0; counter < 3; counter++) begin : g_count
    clock_gate u_count_gate (
      .clk(clk),
      .enable(!rst_n || clear_counters || count_step[counter]),
      .test_enable(scan_en),
      .gated_clk(count_clk[counter])
    );
  end

  always_ff @(posedge count_clk[0]) begin
    if (!rst_n || clear_counters) begin
      events <= '0;
    end else begin
      events <= events + {31'd0, event_accepted};
    end
  end

  always_ff @(posedge count_clk[1]) begin
    if (!rst_n || clear_counters) begin
      packets <= '0;
    end else begin
      packets <= packets + {31'd0, packet_ended};
    end
  end

  always_ff @(posedge count_clk[2]) begin
    if (!rst_n || clear_counters) begin
      alerts <= '0;
    end else begin
      alerts <= alerts + {31'd0, alert_sent};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_counters) begin
      events_dropped <= '0;
      packets_dropped <= '0;
    end else begin
      events_dropped <= events_dropped + {31'd0, event_dropped};
      packets_dropped <= packets_dropped + {31'd0, packet_dropped};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_counters) begin
      drop_seen <= 1'b0;
    end else if (event_dropped || packet_dropped) begin
      drop_seen <= 1'b1;
    end
  end

  // March C- of the flow table and of the alert buffers
  bist_march #(
    .DEPTH(2048),
    .ADDR_BITS(11),
    .WIDTH(39),
    .COUNT(2)
  ) u_flow_bist (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .start(bist_start),
    .rd(flow_bist_rd),
    .busy(flow_bist_en),
    .done(flow_bist_done),
    .fail(flow_bist_fail),
    .bist_ce(flow_bist_ce),
    .bist_we(flow_bist_we),
    .bist_addr(flow_bist_addr),
    .bist_wd(flow_bist_wd)
  );

  bist_march #(
    .DEPTH(256),
    .ADDR_BITS(8),
    .WIDTH(64),
    .COUNT(4)
  ) u_alert_bist (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .start(bist_start),
    .rd(alert_bist_rd),
    .busy(alert_bist_en),
    .done(alert_bist_done),
    .fail(alert_bist_fail),
    .bist_ce(alert_bist_ce),
    .bist_we(alert_bist_we),
    .bist_addr(alert_bist_addr),
    .bist_wd(alert_bist_wd)
  );

  assign bist_running = flow_bist_en || alert_bist_en;

  // read data
  assign status = {25'd0, drop_seen, sweep_running, start_refused, (|flow_bist_fail) || (|alert_bist_fail), bist_done,
                   bist_running, paused_empty};

  always_comb begin
    case (reg_address)
      16'h0000: read_value = ID_VALUE;
      16'h0001: read_value = {31'd0, paused};
      16'h0002: read_value = status;
      16'h0003: read_value = {26'd0, alert_bist_fail, flow_bist_fail};
      16'h0004: read_value = events;
      16'h0005: read_value = packets;
      16'h0006: read_value = alerts;
      16'h0007: read_value = events_dropped;
      16'h0008: read_value = packets_dropped;
      default:  read_value = '0;
    endcase
    if (flow_waiting) begin
      read_value = {11'd0, flow_read_data};
    end
  end

  assign read_load = (reg_request && !flow_access) || (flow_waiting && flow_done);

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_load),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    reg_read_data <= read_value;
  end

endmodule
