module src_driver_ring
  import src_model::*;
(
  input  logic        ring_clk,
  input  logic        ring_strobe,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);

  localparam int DRIVE_SKEW = 200;
  localparam int OP_READ = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_READ_DONE = 9;
  localparam int OP_WRITE_DONE = 10;
  localparam int OP_ERROR = 12;

  ring_message_t received[$];
  logic [15:0] partial[4];
  int partial_count;
  logic [15:0] outgoing[$];
  longint cycle;
  longint sent_cycle;
  int reset_cycles;
  bit armed;
  int next_tag;
  int timeout = 2000;
  longint accesses;
  longint access_cycles;

  initial begin
    ring_in_valid = 0;
    ring_in_data = '0;
    forever begin
      @(posedge ring_strobe);
      cycle++;
      observe();
      @(posedge ring_clk);
      #(DRIVE_SKEW);
      if (!ring_rst_n)
        outgoing.delete();
      if (outgoing.size() != 0) begin
        ring_in_valid = 1;
        ring_in_data = outgoing.pop_front();
        sent_cycle = cycle + 1;
      end
      else begin
        ring_in_valid = 0;
        ring_in_data = '0;
      end
    end
  end

  function automatic void observe();
    if (!ring_rst_n) begin
      reset_cycles++;
      if (reset_cycles >= 2)
        armed = 1;
      if (armed && ring_out_valid !== 1'b0)
        fail("ring_out_valid is not 0 during the ring reset");
      partial_count = 0;
      return;
    end
    reset_cycles = 0;
    if (!armed)
      return;
    if (ring_out_valid) begin
      partial[partial_count] = ring_out_data;
      partial_count++;
      if (partial_count == 4) begin
        ring_message_t message;
        message.flit = partial;
        message.cycle = cycle;
        received.push_back(message);
        partial_count = 0;
      end
    end
    else if (partial_count != 0) begin
      fail($sformatf("ring_out carried a message of %0d flits", partial_count));
      partial_count = 0;
    end
  endfunction

  function automatic string show(ring_message_t message);
    return $sformatf("%h %h %h %h", message.flit[0], message.flit[1], message.flit[2],
                     message.flit[3]);
  endfunction

  function automatic int take_tag();
    int tag;
    tag = next_tag;
    next_tag = (next_tag + 1) & 255;
    return tag;
  endfunction

  function automatic void post(int hop, int op, int tag, int address, logic [31:0] data);
    outgoing.push_back({4'(hop), 4'(op), 8'(tag)});
    outgoing.push_back(16'(address));
    outgoing.push_back(data[31:16]);
    outgoing.push_back(data[15:0]);
  endfunction

  task automatic send(int hop, int op, int tag, int address, logic [31:0] data);
    post(hop, op, tag, address, data);
    wait (outgoing.size() == 0);
    @(posedge ring_clk);
  endtask

  // an error response returns the request's own address and data flits
  function automatic bit error_echo(ring_message_t message, int tag, int address,
                                    logic [31:0] data);
    return message.flit[0] == {8'(OP_ERROR), 8'(tag)} && message.flit[1] == 16'(address) &&
           {message.flit[2], message.flit[3]} == data;
  endfunction

  // claims a message that already arrived
  function automatic bit claim(int tag, output ring_message_t message);
    foreach (received[index])
      if (received[index].flit[0][7:0] == 8'(tag)) begin
        message = received[index];
        received.delete(index);
        return 1;
      end
    return 0;
  endfunction

  // first message carrying the tag, with any hop and operation
  task automatic await(int tag, int limit, output bit found, output ring_message_t message);
    longint deadline;
    deadline = cycle + limit;
    found = 0;
    while (cycle < deadline) begin
      foreach (received[index])
        if (received[index].flit[0][7:0] == 8'(tag)) begin
          message = received[index];
          received.delete(index);
          found = 1;
          return;
        end
      @(posedge ring_clk);
    end
  endtask

  task automatic access(int hop, int op, int address, logic [31:0] data, output bit found,
                        output ring_message_t response);
    int tag;
    longint begun;
    tag = take_tag();
    send(hop, op, tag, address, data);
    begun = sent_cycle;
    await(tag, timeout, found, response);
    if (found) begin
      accesses++;
      access_cycles += response.cycle - begun;
    end
  endtask

  task automatic read(int hop, int address, output logic [31:0] data);
    bit found;
    ring_message_t response;
    access(hop, OP_READ, address, '0, found, response);
    data = '0;
    if (!found) begin
      fail($sformatf("no response to a read of hop %0d address %h", hop, address));
      return;
    end
    if (response.flit[0][15:8] != 8'(OP_READ_DONE) || response.flit[1] != 16'(address))
      fail($sformatf("read of hop %0d address %h answered with %s", hop, address,
                     show(response)));
    data = {response.flit[2], response.flit[3]};
  endtask

  task automatic write(int hop, int address, logic [31:0] data);
    bit found;
    ring_message_t response;
    access(hop, OP_WRITE, address, data, found, response);
    if (!found) begin
      fail($sformatf("no response to a write of hop %0d address %h", hop, address));
      return;
    end
    if (response.flit[0][15:8] != 8'(OP_WRITE_DONE) || response.flit[1] != 16'(address) ||
        {response.flit[2], response.flit[3]} != data)
      fail($sformatf("write of hop %0d address %h data %h answered with %s", hop, address,
                     data, show(response)));
  endtask

  // a write that shares the ring with requests to other stops, at most one at each stop
  task automatic write_beside(int hop, int address, logic [31:0] data);
    bit found;
    int tag;
    ring_message_t response;
    tag = take_tag();
    post(hop, OP_WRITE, tag, address, data);
    await(tag, timeout, found, response);
    if (!found) begin
      fail($sformatf("no response to a write of hop %0d address %h beside other requests", hop,
                     address));
      return;
    end
    if (response.flit[0][15:8] != 8'(OP_WRITE_DONE) || response.flit[1] != 16'(address) ||
        {response.flit[2], response.flit[3]} != data)
      fail($sformatf("write of hop %0d address %h data %h beside other requests answered with %s",
                     hop, address, data, show(response)));
  endtask

  task automatic check(int hop, int address, logic [31:0] wanted, logic [31:0] mask, string name);
    logic [31:0] value;
    read(hop, address, value);
    if ((value & mask) !== (wanted & mask))
      fail($sformatf("%s (hop %0d address %h) reads %h, expected %h under mask %h", name, hop,
                     address, value, wanted, mask));
  endtask

  task automatic quiet(int cycles, string when);
    longint deadline;
    deadline = cycle + cycles;
    while (cycle < deadline)
      @(posedge ring_clk);
    while (received.size() != 0) begin
      fail($sformatf("unexpected ring message %s %s", show(received[0]), when));
      void'(received.pop_front());
    end
  endtask

  function automatic void leftovers();
    foreach (received[index])
      fail($sformatf("unclaimed ring message %s", show(received[index])));
    received.delete();
  endfunction

endmodule
