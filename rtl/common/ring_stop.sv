module ring_stop (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_link_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        core_clk,
  input  logic        core_link_rst_n,
  output logic        reg_request,
  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_done,
  input  logic [31:0] reg_read_data,
  input  logic        test_enable
);

  localparam logic [3:0] READ_REQUEST = 4'd1;
  localparam logic [3:0] WRITE_REQUEST = 4'd2;
  localparam logic [3:0] READ_DONE = 4'd9;
  localparam logic [3:0] WRITE_DONE = 4'd10;
  localparam logic [3:0] ERROR_RESPONSE = 4'd12;

  // messages that start within this many cycles of the ring reset are ignored
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  // requests are refused for ten cycles after the link reset ends. Behind the level's reset synchronizer, a request
  // that entered ring_in within 8 cycles of the reset is then still refused at hop 4, and one from 12 cycles on is served
  localparam logic [3:0] LINK_SETTLE_CYCLES = 4'd10;

  typedef enum logic [2:0] {
    IDLE,
    RECEIVE,
    WAIT,
    REPLY,
    SEND
  } stop_state_t;

  stop_state_t state;

  logic [1:0]  in_count;
  logic [2:0]  settle_count;
  logic        settled;
  logic        dropping;
  logic [1:0]  send_index;

  logic [7:0]  tag;
  logic        write;
  logic        fail;
  logic [15:0] address;
  logic [31:0] data;

  logic [3:0]  link_count;
  logic        link_ready;
  logic        request_toggle;
  logic        acknowledge_toggle;
  logic        acknowledge_sync;
  logic [31:0] read_data_hold;

  logic [3:0]  hop;
  logic [3:0]  operation;
  logic        first_flit;
  logic        last_flit;
  logic        is_request;
  logic        take;
  logic        discard;
  logic        pass_valid;
  logic [15:0] pass_data;
  logic        issue;
  logic        acknowledged;
  logic        send_start;
  logic        sending;
  logic [3:0]  reply_operation;
  logic [15:0] reply_flit;
  logic        buffer_push;
  logic        buffer_pop;
  logic        buffer_empty;
  logic [15:0] buffer_head;
  logic        take_clk;
  logic        message_clk;

  // input framing
  assign hop = ring_in_data[15:12];
  assign operation = ring_in_data[11:8];
  assign first_flit = ring_in_valid && (in_count == 2'd0);
  assign last_flit = ring_in_valid && (in_count == 2'd3);
  assign is_request = (operation == READ_REQUEST) || (operation == WRITE_REQUEST);
  assign settled = settle_count == SETTLE_CYCLES;

  // a run of flits that begins before the stop has settled is discarded up to the next gap, so framing restarts there
  assign discard = ring_in_valid && (!settled || dropping);
  assign take = first_flit && !discard && is_request && (hop == 4'd0) && (state == IDLE);
  assign pass_valid = ring_in_valid && !discard && !take && (state != RECEIVE);

  // a request refused by a busy stop is decremented like any other, because with its hop left at 0 the next stop
  // would take it and answer for the wrong registers
  always_comb begin
    pass_data = ring_in_data;
    if (first_flit && is_request) begin
      pass_data[15:12] = hop - 4'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_count <= 2'd0;
      settle_count <= 3'd0;
      dropping <= 1'b0;
    end else begin
      if (ring_in_valid) begin
        in_count <= in_count + 2'd1;
      end else begin
        in_count <= 2'd0;
      end
      if (!settled) begin
        settle_count <= settle_count + 3'd1;
      end
      dropping <= discard;
    end
  end

  // request and reply
  assign issue = (state == RECEIVE) && last_flit && !fail && link_ready;
  assign acknowledged = (state == WAIT) && link_ready && (acknowledge_sync == request_toggle);
  assign send_start = (state == REPLY) && (in_count == 2'd0);
  assign sending = send_start || (state == SEND);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      send_index <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= RECEIVE;
          end
        end
        RECEIVE: begin
          if (!ring_in_valid) begin
            state <= IDLE;
          end else if (last_flit) begin
            state <= issue ? WAIT : REPLY;
          end
        end
        WAIT: begin
          if (!link_ready || acknowledged) begin
            state <= REPLY;
          end
        end
        REPLY: begin
          if (send_start) begin
            state <= SEND;
          end
        end
        default: begin
          if (send_index == 2'd3) begin
            state <= IDLE;
          end
        end
      endcase
      if (sending) begin
        send_index <= send_index + 2'd1;
      end
    end
  end

  clock_gate u_take_gate (
    .clk(ring_clk),
    .enable(take),
    .test_enable(test_enable),
    .gated_clk(take_clk)
  );

  always_ff @(posedge take_clk) begin
    tag <= ring_in_data[7:0];
    write <= operation == WRITE_REQUEST;
  end

  always_ff @(posedge ring_clk) begin
    if (take) begin
      fail <= !link_ready;
    end
    if (((state == RECEIVE) || (state == WAIT)) && !link_ready) begin
      fail <= 1'b1;
    end
  end

  // address and data load only while a request is received or served
  clock_gate u_message_gate (
    .clk(ring_clk),
    .enable((state == RECEIVE) || (state == WAIT)),
    .test_enable(test_enable),
    .gated_clk(message_clk)
  );

  always_ff @(posedge message_clk) begin
    if ((state == RECEIVE) && ring_in_valid) begin
      case (in_count)
        2'd1: address <= ring_in_data;
        2'd2: data[31:16] <= ring_in_data;
        2'd3: data[15:0] <= ring_in_data;
        default: ;
      endcase
    end
    if (acknowledged && !write) begin
      data <= read_data_hold;
    end
  end

  // handshake, ring end
  always_ff @(posedge ring_clk) begin
    if (!ring_link_rst_n) begin
      link_count <= 4'd0;
      link_ready <= 1'b0;
      request_toggle <= 1'b0;
    end else begin
      if (!link_ready) begin
        link_count <= link_count + 4'd1;
      end
      link_ready <= link_ready || (link_count == LINK_SETTLE_CYCLES - 4'd1);
      if (issue) begin
        request_toggle <= !request_toggle;
      end
    end
  end

  synchronizer u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_link_rst_n),
    .d(acknowledge_toggle),
    .q(acknowledge_sync)
  );

  // handshake, core end
  ring_stop_core_end u_core_end (
    .core_clk(core_clk),
    .core_link_rst_n(core_link_rst_n),
    .request_toggle(request_toggle),
    .acknowledge_toggle(acknowledge_toggle),
    .read_data_hold(read_data_hold),
    .reg_request(reg_request),
    .reg_done(reg_done),
    .reg_read_data(reg_read_data),
    .test_enable(test_enable)
  );

  // held by the ring end from the toggle of the request until the acknowledge is seen
  assign reg_write = write;
  assign reg_address = address;
  assign reg_write_data = data;

  // output
  assign reply_operation = fail ? ERROR_RESPONSE : (write ? WRITE_DONE : READ_DONE);

  always_comb begin
    case (send_index)
      2'd0: reply_flit = {4'd0, reply_operation, tag};
      2'd1: reply_flit = address;
      2'd2: reply_flit = data[31:16];
      default: reply_flit = data[15:0];
    endcase
  end

  assign buffer_push = pass_valid && (sending || !buffer_empty);
  assign buffer_pop = !sending && !buffer_empty;

  ring_stop_buffer u_buffer (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_enable(test_enable),
    .push(buffer_push),
    .push_data(pass_data),
    .pop(buffer_pop),
    .empty(buffer_empty),
    .head(buffer_head)
  );

  // the four flits of a taken request empty the buffer, so a reply never starts ahead of a held message
  assert property (@(posedge ring_clk) disable iff (!ring_rst_n) state == REPLY |-> buffer_empty);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= sending || !buffer_empty || pass_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (sending) begin
      ring_out_data <= reply_flit;
    end else if (!buffer_empty) begin
      ring_out_data <= buffer_head;
    end else begin
      ring_out_data <= pass_data;
    end
  end

endmodule
