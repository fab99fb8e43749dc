module src_tb;

  import src_model::*;
  import src_stimulus::*;

  localparam int CORE_LEAD = 40;
  localparam int RING_LEAD = 300;
  localparam int RING_PERIOD = 4000;
  localparam int SWEEP_LIMIT = 4200;
  localparam int RING_SETTLE = 18;

  localparam int TOP = 0;
  localparam int ID = 'h0000;
  localparam int CONTROL = 'h0001;
  localparam int STATUS = 'h0002;
  localparam int BIST_FAIL = 'h0003;
  localparam int EVENTS = 'h0004;
  localparam int PACKETS = 'h0005;
  localparam int ALERTS = 'h0006;
  localparam int EVENTS_DROPPED = 'h0007;
  localparam int PACKETS_DROPPED = 'h0008;
  localparam int REGION_DROPS = 'h0005;
  localparam int CANDIDATES_LOST = 'h0006;
  localparam int RECORDS = 'h0007;
  localparam int FLOW_BASE = 'h1000;
  localparam int RULE_BASE = 'h1000;
  localparam logic [31:0] TOP_ID = 32'h5352_0101;
  localparam logic [31:0] SLICE_ID = 32'h5352_0102;
  localparam int TOP_DROP_BIT = 6;
  localparam int SLICE_DROP_BIT = 5;

  real period_ns = 0.9009;
  int unsigned seed = 1;
  string test_name = "review";
  bit running = 1;
  rng source;

  logic core_clk = 0;
  logic core_strobe = 0;
  logic ring_clk = 0;
  logic ring_strobe = 0;
  logic core_rst_n = 1;
  logic ring_rst_n = 1;
  logic test_mode = 0;

  logic         evt_valid;
  logic         evt_ready;
  logic [63:0]  evt_data;
  logic         pkt_tvalid;
  logic         pkt_tready;
  logic [255:0] pkt_tdata;
  logic [31:0]  pkt_tkeep;
  logic         pkt_tlast;
  logic [19:0]  pkt_tuser;
  logic         alert_valid;
  logic         alert_ready;
  logic [63:0]  alert_data;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [15:0]  scan_out;

  // both resets fall just after time 0, so that the reset flops see an edge whatever state they start in
  initial begin
    #1;
    core_rst_n = 0;
    ring_rst_n = 0;
  end

  src_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_data       (evt_data),
    .pkt_tvalid     (pkt_tvalid),
    .pkt_tready     (pkt_tready),
    .pkt_tdata      (pkt_tdata),
    .pkt_tkeep      (pkt_tkeep),
    .pkt_tlast      (pkt_tlast),
    .pkt_tuser      (pkt_tuser),
    .alert_valid    (alert_valid),
    .alert_ready    (alert_ready),
    .alert_data     (alert_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  src_driver_stream u_stream (
    .core_clk    (core_clk),
    .core_strobe (core_strobe),
    .core_rst_n  (core_rst_n),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .evt_data    (evt_data),
    .pkt_tvalid  (pkt_tvalid),
    .pkt_tready  (pkt_tready),
    .pkt_tdata   (pkt_tdata),
    .pkt_tkeep   (pkt_tkeep),
    .pkt_tlast   (pkt_tlast),
    .pkt_tuser   (pkt_tuser),
    .alert_valid (alert_valid),
    .alert_ready (alert_ready),
    .alert_data  (alert_data)
  );

  src_driver_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_strobe    (ring_strobe),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // clocks, with a sampling strobe shortly before each rising edge
  initial begin
    real period_ps;
    longint count;
    longint moment;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    period_ps = period_ns * 1000.0;
    count = 1;
    while (running) begin
      moment = longint'(period_ps * real'(count));
      #(moment - $time);
      core_strobe = 0;
      core_clk = 1;
      moment = longint'(period_ps * (real'(count) + 0.5));
      #(moment - $time);
      core_clk = 0;
      moment = longint'(period_ps * real'(count + 1)) - CORE_LEAD;
      #(moment - $time);
      core_strobe = 1;
      count++;
    end
  end

  initial begin
    longint phase;
    phase = 0;
    if ($value$plusargs("seed=%d", seed))
      ;
    phase = 400 + longint'((seed * 2654435761) % 3600);
    #(phase);
    while (running) begin
      ring_strobe = 0;
      ring_clk = 1;
      #(RING_PERIOD / 2);
      ring_clk = 0;
      #(RING_PERIOD / 2 - RING_LEAD);
      ring_strobe = 1;
      #(RING_LEAD);
    end
  end

  // ring activity for the evt_ready reports
  always @(posedge core_strobe)
    if (ring_in_valid === 1'b1 || ring_out_valid === 1'b1)
      u_stream.ring_seen_cycle = u_stream.cycle;

  // reset bookkeeping and sweep length after each core reset
  longint core_released_cycle;
  longint sweep_cycles;
  bit ready_after_reset;
  int core_resets;

  initial begin
    forever begin
      wait (core_rst_n === 1'b0);
      ready_after_reset = 0;
      wait (core_rst_n === 1'b1);
      core_released_cycle = u_stream.cycle;
      while (core_rst_n === 1'b1 && !ready_after_reset) begin
        @(posedge core_strobe);
        if (core_rst_n === 1'b1 && evt_ready === 1'b1 && pkt_tready === 1'b1) begin
          ready_after_reset = 1;
          sweep_cycles = u_stream.cycle - core_released_cycle;
          if (sweep_cycles > SWEEP_LIMIT + 8)
            fail($sformatf("evt_ready rose %0d cycles after core_rst_n", sweep_cycles));
        end
        else if (core_rst_n === 1'b1 && u_stream.cycle - core_released_cycle > SWEEP_LIMIT + 8 &&
                 u_stream.cycle - core_released_cycle < SWEEP_LIMIT + 10)
          fail($sformatf("evt_ready %b pkt_tready %b still 0 %0d cycles after core_rst_n",
                         evt_ready, pkt_tready, u_stream.cycle - core_released_cycle));
      end
    end
  end

  // ring register access

  // data flits of a read, nonzero in both halves, which an error response must return
  function automatic logic [31:0] read_filler();
    logic [31:0] word;
    do
      word = source.word();
    while (word[31:16] == 16'h0 || word[15:0] == 16'h0);
    return word;
  endfunction

  task automatic top_read(int address, output logic [31:0] value);
    u_ring.read(TOP, address, value);
  endtask

  // a write of CONTROL bit 2 clears the level's counters and drop bit
  task automatic top_write(int address, logic [31:0] value);
    u_ring.write(TOP, address, value);
    if (address == CONTROL && value[2])
      golden.clear_top_counters();
  endtask

  task automatic slice_read(int slice, int address, output logic [31:0] value);
    u_ring.read(slice + 1, address, value);
  endtask

  task automatic slice_write(int slice, int address, logic [31:0] value);
    u_ring.write(slice + 1, address, value);
    if (address == CONTROL && value[2])
      golden.clear_slice_counters(slice);
  endtask

  function automatic logic [31:0] id_value(int hop);
    return (hop == TOP) ? TOP_ID : SLICE_ID;
  endfunction

  function automatic int drop_bit(int hop);
    return (hop == TOP) ? TOP_DROP_BIT : SLICE_DROP_BIT;
  endfunction

  // drop bit of a STATUS read, against the model's bounds before the request and after the response
  int drop_exact_checks;
  int drop_loose_checks;

  function automatic void check_drop_bit(int hop, logic [31:0] value, bit low, bit high, string name);
    logic seen;
    seen = value[drop_bit(hop)];
    if (low == high)
      drop_exact_checks++;
    else
      drop_loose_checks++;
    if (seen !== 1'b0 && seen !== 1'b1)
      fail($sformatf("%s: drop bit of hop %0d reads %b", name, hop, seen));
    else if (low == high && seen !== low)
      fail($sformatf("%s: drop bit of hop %0d reads %b, expected %b (STATUS %h)", name, hop, seen, low,
                     value));
  endfunction

  task automatic read_status(int hop, output logic [31:0] value, input string name);
    bit low;
    bit high;
    low = golden.drop_low(hop);
    u_ring.read(hop, STATUS, value);
    high = golden.drop_high(hop);
    check_drop_bit(hop, value, low, high, name);
  endtask

  task automatic check_status(int hop, logic [31:0] wanted, logic [31:0] mask, string name);
    logic [31:0] value;
    mask[drop_bit(hop)] = 1'b0;
    read_status(hop, value, name);
    if ((value & mask) !== (wanted & mask))
      fail($sformatf("%s (hop %0d STATUS) reads %h, expected %h under mask %h", name, hop, value, wanted,
                     mask));
  endtask

  // drop bits of every level where the counters are checked, with no drop on its way
  task automatic check_drop_bits(string when);
    for (int hop = 0; hop < 5; hop++) begin
      if (!golden.drop_settled(hop))
        fail($sformatf("model: drop bit of hop %0d not settled %s (seen %b, sure %b, maybe %b)", hop, when,
                       golden.drop_seen[hop], golden.drop_low(hop), golden.drop_high(hop)));
      check_status(hop, 0, 0, $sformatf("STATUS of hop %0d %s", hop, when));
    end
  endtask

  task automatic program_flow(int flow, bit valid, int slice);
    logic [31:0] value;
    value = {29'b0, 2'(slice), valid};
    top_write(FLOW_BASE + flow, value);
    golden.write_flow(flow, value);
  endtask

  task automatic program_rule(int slice, int rule, logic [127:0] word);
    for (int part = 0; part < 4; part++)
      slice_write(slice, RULE_BASE + 4 * rule + part, word[32 * part +: 32]);
    golden.write_rule(slice, rule, word);
  endtask

  // the flow table takes writes only while the top is paused and empty
  task automatic pause_level();
    top_write(CONTROL, 1);
    poll(TOP, STATUS, 1, 1, 2000, "paused and empty");
  endtask

  task automatic resume_level();
    top_write(CONTROL, 0);
  endtask

  task automatic check_flow(int flow);
    logic [31:0] wanted;
    logic [31:0] mask;
    wanted = golden.flow_register(flow, mask);
    u_ring.check(TOP, FLOW_BASE + flow, wanted, mask, $sformatf("FLOW %0d", flow));
  endtask

  task automatic check_rule(int slice, int rule);
    logic [127:0] word;
    word = golden.rules[slice][rule];
    for (int part = 0; part < 4; part++)
      u_ring.check(slice + 1, RULE_BASE + 4 * rule + part, word[32 * part +: 32], '1,
                   $sformatf("RULE %0d word %0d of slice %0d", rule, part, slice));
  endtask

  task automatic check_counters(string when);
    logic [31:0] value;
    u_ring.check(TOP, EVENTS, 32'(golden.events), '1, {"EVENTS ", when});
    u_ring.check(TOP, PACKETS, 32'(golden.packets), '1, {"PACKETS ", when});
    u_ring.check(TOP, ALERTS, 32'(golden.alerts), '1, {"ALERTS ", when});
    u_ring.check(TOP, EVENTS_DROPPED, 32'(golden.events_dropped), '1,
                 {"EVENTS_DROPPED ", when});
    u_ring.check(TOP, PACKETS_DROPPED, 32'(golden.packets_dropped), '1,
                 {"PACKETS_DROPPED ", when});
    for (int slice = 0; slice < 4; slice++) begin
      u_ring.check(slice + 1, EVENTS, 32'(golden.slice_events[slice]), '1,
                   $sformatf("slice %0d EVENTS %s", slice, when));
      u_ring.check(slice + 1, REGION_DROPS, 32'(golden.region_drops[slice]), '1,
                   $sformatf("slice %0d REGION_DROPS %s", slice, when));
      u_ring.check(slice + 1, CANDIDATES_LOST, 32'(golden.candidates_lost[slice]), '1,
                   $sformatf("slice %0d CANDIDATES_LOST %s", slice, when));
      // a slice may repeat a hit record of one rule, which the merger drops
      slice_read(slice, RECORDS, value);
      if (value < 32'(golden.records[slice]) || value > 32'(golden.records_most[slice]))
        fail($sformatf("slice %0d RECORDS %s reads %0d, expected %0d to %0d", slice, when, value,
                       golden.records[slice], golden.records_most[slice]));
    end
    check_drop_bits(when);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic poll(int hop, int address, logic [31:0] mask, logic [31:0] wanted, int limit,
                      string what);
    logic [31:0] value;
    longint deadline;
    deadline = u_ring.cycle + limit;
    value = ~wanted;
    while ((value & mask) != wanted && u_ring.cycle < deadline) begin
      if (address == STATUS)
        read_status(hop, value, what);
      else
        u_ring.read(hop, address, value);
      if ((value & mask) != wanted)
        ring_cycles(16);
    end
    if ((value & mask) != wanted)
      fail($sformatf("%s: hop %0d address %h reads %h after %0d ring cycles", what, hop, address,
                     value, limit));
  endtask

  // resets

  task automatic power_on();
    int hold;
    int skew;
    hold = 50000 + source.below(40000);
    skew = source.below(8000);
    #(hold);
    if (source.chance(50)) begin
      ring_rst_n = 1;
      #(skew);
      core_rst_n = 1;
    end
    else begin
      core_rst_n = 1;
      #(skew);
      ring_rst_n = 1;
    end
    ring_cycles(RING_SETTLE);
  endtask

  // resets fall between sampling points, at a random place in the core cycle
  task automatic reset_moment();
    @(posedge core_strobe);
    #(100 + source.below(int'(period_ns * 1000.0) - 300));
  endtask

  task automatic core_reset(int hold_ps);
    reset_moment();
    core_rst_n = 0;
    golden.core_reset();
    core_resets++;
    #(hold_ps);
    core_rst_n = 1;
  endtask

  task automatic check_sweep_running();
    check_status(TOP, 32'h0000_0020, 32'h0000_0020, "STATUS sweep bit after reset");
  endtask

  task automatic wait_ready();
    longint deadline;
    deadline = u_stream.cycle + SWEEP_LIMIT + 100;
    while (!ready_after_reset && u_stream.cycle < deadline)
      @(posedge core_strobe);
    if (!ready_after_reset)
      fail("evt_ready never rose after the reset");
  endtask

  // workload helpers

  localparam int FILLER_RULE = 250;
  localparam int RULES_PER_LANE = 8;

  // no call or operator takes two draws among its operands, because simulators evaluate them in different orders
  function automatic void fill_matches(packet_plan plan, int slice, int rule_list[$],
                                       int total, int pass_percent, int noise_percent);
    int guard;
    guard = 0;
    while (plan.match_list.size() < total && guard < 4 * total + 8) begin
      int rule;
      logic [127:0] word;
      int end_offset;
      int content;
      int offset;
      bit pass;
      guard++;
      rule = rule_list[source.below(rule_list.size())];
      word = golden.rules[slice][rule];
      if (source.chance(noise_percent) ||
          total - plan.match_list.size() < rule_contents(word)) begin
        int contents;
        contents = rule_contents(word);
        offset = source.below(plan.length);
        content = source.chance(90) ? source.below(contents) : source.below(4);
        plan.add(rule, content, offset);
      end
      else begin
        pass = source.chance(pass_percent);
        offset = source.below(plan.length);
        void'(plant_chain(plan, rule, word, offset, 40, pass, source, end_offset));
      end
    end
    while (plan.match_list.size() > total)
      void'(plan.match_list.pop_back());
    plan.shuffle(source);
  endfunction

  function automatic packet_plan random_packet(int flow, int length, int slice, int rule_list[$],
                                               int total, int pass_percent, int noise_percent);
    packet_plan plan;
    plan = new(length);
    plan.flow = flow;
    plan.fill(source);
    fill_matches(plan, slice, rule_list, total, pass_percent, noise_percent);
    return plan;
  endfunction

  // keeps every quarter of a packet span the 64 match_list of a reorder region
  function automatic void trim_regions(packet_plan plan);
    int count[4];
    match_t kept[$];
    count = '{default: 0};
    foreach (plan.match_list[index]) begin
      int quarter;
      quarter = (plan.match_list[index].offset >> 10) & 3;
      if (count[quarter] < 64) begin
        count[quarter]++;
        kept.push_back(plan.match_list[index]);
      end
    end
    plan.match_list = kept;
  endfunction

  // the four slices take their rules side by side, with one request in flight at each stop
  int beside_rules[4][$];
  logic [127:0] beside_words[4][$];
  int beside_finished;

  task automatic program_slice_beside(int slice);
    foreach (beside_rules[slice][index])
      for (int part = 0; part < 4; part++)
        u_ring.write_beside(slice + 1, RULE_BASE + 4 * beside_rules[slice][index] + part,
                            beside_words[slice][index][32 * part +: 32]);
    beside_finished++;
  endtask

  task automatic program_slices_beside(int rule_lists[4][$], logic [127:0] word_lists[4][$]);
    beside_rules = rule_lists;
    beside_words = word_lists;
    beside_finished = 0;
    for (int slice = 0; slice < 4; slice++)
      fork
        automatic int hop_slice = slice;
        program_slice_beside(hop_slice);
      join_none
    wait (beside_finished == 4);
    for (int slice = 0; slice < 4; slice++)
      foreach (rule_lists[slice][index])
        golden.write_rule(slice, rule_lists[slice][index], word_lists[slice][index]);
  endtask

  task automatic program_rules_beside(int rule_list[$], logic [127:0] words[$]);
    int rule_lists[4][$];
    logic [127:0] word_lists[4][$];
    for (int slice = 0; slice < 4; slice++) begin
      rule_lists[slice] = rule_list;
      word_lists[slice] = words;
    end
    program_slices_beside(rule_lists, word_lists);
  endtask

  // a rule base like a deployed one, with as many rules in every lane on random rows and the
  // same words in every slice
  task automatic program_sustained_rules(ref int rule_list[$]);
    logic [127:0] words[$];
    int contents_seen[4];
    int ops_seen[8];
    int rows_used[32];
    int lane_count[8];
    int rows;
    int distance[3];
    int span[3];

    contents_seen = '{default: 0};
    ops_seen = '{default: 0};
    rows_used = '{default: 0};
    lane_count = '{default: 0};
    for (int lane = 0; lane < 8; lane++) begin
      int row_list[$];
      for (int row = 0; row < 32; row++)
        if (8 * row + lane != FILLER_RULE)
          row_list.push_back(row);
      for (int pick = 0; pick < RULES_PER_LANE; pick++) begin
        int index;
        int contents;
        logic [2:0] op;
        index = source.below(row_list.size());
        rule_list.push_back(8 * row_list[index] + lane);
        rows_used[row_list[index]]++;
        lane_count[lane]++;
        row_list.delete(index);
        case (source.below(20))
          0, 1, 2, 3, 4, 5: contents = 1;
          6, 7, 8, 9, 10, 11: contents = 2;
          12, 13, 14, 15: contents = 3;
          default: contents = 4;
        endcase
        op = source.chance(25) ? OP_NONE : 3'(source.range(1, 5));
        contents_seen[contents - 1]++;
        ops_seen[op]++;
        words.push_back(random_rule(source, contents, op, source.below(32)));
      end
    end

    distance = '{0, 0, 0};
    span = '{0, 0, 0};
    rule_list.push_back(FILLER_RULE);
    words.push_back(make_rule(1, distance, span, 0, 0, OP_DISABLED, 0, 0));
    program_rules_beside(rule_list, words);
    void'(rule_list.pop_back());

    rows = 0;
    foreach (rows_used[row])
      if (rows_used[row] != 0)
        rows++;
    $display("INFO sustained rules: %0d rules, lanes 0 to 7 hold %0d %0d %0d %0d %0d %0d %0d %0d, %0d of 32 rows in use, %0d/%0d/%0d/%0d of 1/2/3/4 contents, byte tests none %0d, equal %0d, not equal %0d, less %0d, greater %0d, any bit %0d, and the filler rule %0d disabled",
             rule_list.size(), lane_count[0], lane_count[1], lane_count[2],
             lane_count[3], lane_count[4], lane_count[5], lane_count[6], lane_count[7], rows,
             contents_seen[0], contents_seen[1], contents_seen[2], contents_seen[3],
             ops_seen[OP_NONE], ops_seen[OP_EQUAL], ops_seen[OP_NOT_EQUAL], ops_seen[OP_LESS],
             ops_seen[OP_GREATER], ops_seen[OP_ANY_BIT], FILLER_RULE);
  endtask

  // flows spread over both flow-table halves and all slices
  function automatic void pick_flows(int per_group, ref int flows[2][4][$]);
    bit used[4096];
    for (int half = 0; half < 2; half++)
      for (int slice = 0; slice < 4; slice++)
        for (int index = 0; index < per_group; index++) begin
          int flow;
          do
            flow = 2 * source.below(2048) + half;
          while (used[flow]);
          used[flow] = 1;
          flows[half][slice].push_back(flow);
        end
  endfunction

  task automatic program_pools(ref int flows[2][4][$]);
    pause_level();
    for (int half = 0; half < 2; half++)
      for (int slice = 0; slice < 4; slice++)
        foreach (flows[half][slice][index]) begin
          program_flow(flows[half][slice][index], 1, slice);
          u_stream.seq_next[flows[half][slice][index]] = source.below(256);
        end
    resume_level();
  endtask

  // rules and lanes that the matches of one packet reach
  function automatic void count_spread(packet_plan plan, inout int rules, inout int lanes,
                                       inout int busiest);
    bit seen[256];
    int per_lane[8];
    int most;
    per_lane = '{default: 0};
    foreach (plan.match_list[index]) begin
      int rule;
      rule = plan.match_list[index].rule;
      if (!seen[rule]) begin
        seen[rule] = 1;
        rules++;
        if (per_lane[rule % 8] == 0)
          lanes++;
        per_lane[rule % 8]++;
      end
    end
    most = 0;
    foreach (per_lane[lane])
      if (per_lane[lane] > most)
        most = per_lane[lane];
    busiest += most;
  endfunction

  // sustained workload

  task automatic run_sustained();
    int flows[2][4][$];
    longint start_cycle;
    longint start_events;
    longint start_bytes;
    longint start_low;
    longint start_idle;
    longint start_fillers;
    longint start_repeats;
    longint start_packets;
    longint start_ends;
    longint window;
    longint events;
    longint fillers;
    longint ends;
    real events_per_kcycle;
    real gbps;
    int packets;
    int rule_list[$];
    int rules_touched;
    int lanes_touched;
    int busiest_lane;

    power_on();
    check_sweep_running();
    program_sustained_rules(rule_list);
    wait_ready();
    $display("INFO sweep took %0d cycles", sweep_cycles);
    pick_flows(32, flows);
    program_pools(flows);
    u_stream.pool = flows;
    u_stream.keep_busy = 1;
    u_stream.alternate = 1;
    u_stream.filler_rule = FILLER_RULE;
    u_stream.alert_percent = 100;

    // pairs of equal packets, one in each flow-table half, drawn from a shuffled 7:4:1 deck
    packets = 0;
    while (packets < 420) begin
      int deck[$];
      for (int index = 0; index < 12; index++)
        deck.push_back((index < 7) ? 64 : (index < 11) ? 576 : 1500);
      for (int index = 11; index > 0; index--) begin
        int other;
        int swap;
        other = source.below(index + 1);
        swap = deck[index];
        deck[index] = deck[other];
        deck[other] = swap;
      end
      foreach (deck[index]) begin
        packet_plan pair[2];
        for (int half = 0; half < 2; half++) begin
          pair[half] = random_packet(-1, deck[index], 0, rule_list,
                                     (deck[index] + 31) / 32 + 2, 50, 30);
          trim_regions(pair[half]);
          pair[half].want_half = half;
        end
        for (int half = 0; half < 2; half++)
          while (pair[half].match_list.size() < pair[1 - half].match_list.size()) begin
            int rule;
            int content;
            int offset;
            rule = rule_list[source.below(rule_list.size())];
            offset = source.below(deck[index]);
            content = source.below(rule_contents(golden.rules[0][rule]));
            pair[half].add(rule, content, offset);
          end
        for (int half = 0; half < 2; half++)
          count_spread(pair[half], rules_touched, lanes_touched, busiest_lane);
        u_stream.submit(pair[0]);
        u_stream.submit(pair[1]);
        packets += 2;
      end
    end

    while (u_stream.packets_started < 40)
      @(posedge core_strobe);
    start_cycle = u_stream.cycle;
    start_events = u_stream.events_accepted;
    start_bytes = u_stream.bytes_accepted;
    start_low = u_stream.ready_low_cycles;
    start_idle = u_stream.valid_low_cycles;
    start_fillers = u_stream.fillers_sent;
    start_repeats = u_stream.half_repeats;
    start_packets = u_stream.packets_started;
    start_ends = u_stream.ends_sent;
    $display("INFO sustained packets: %0d planned, matches of %0.1f rules in %0.1f lanes each on average, %0.1f rules in the busiest lane",
             packets, real'(rules_touched) / real'(packets), real'(lanes_touched) / real'(packets),
             real'(busiest_lane) / real'(packets));
    $display("INFO evt_ready reports: evt 0 and 1 are matches and D and E ends of packet of flow-table halves 0 and 1, pkt S and T first beats of halves 0 and 1 and B other beats, lower case offered and not taken, the low cycle in brackets");
    u_stream.watch_ready = 1;
    u_stream.cycles(4096);
    u_stream.watch_ready = 0;
    window = u_stream.cycle - start_cycle;
    if (u_stream.waiting.size() < 16)
      fail("sustained workload ran short before the end of the window");
    events = u_stream.events_accepted - start_events;
    fillers = u_stream.fillers_sent - start_fillers;
    ends = u_stream.ends_sent - start_ends;
    events_per_kcycle = 1000.0 * real'(events) / real'(window);
    gbps = 8.0 * real'(u_stream.bytes_accepted - start_bytes) / (real'(window) * period_ns);
    $display("INFO window %0d cycles from cycle %0d, %0d events, %0d bytes, %0d packets started, evt_ready low %0d cycles, evt_valid low %0d cycles, %0d of the events fillers, %0d events in the half of the one before",
             window, start_cycle, u_stream.events_accepted - start_events,
             u_stream.bytes_accepted - start_bytes,
             u_stream.packets_started - start_packets, u_stream.ready_low_cycles - start_low,
             u_stream.valid_low_cycles - start_idle, u_stream.fillers_sent - start_fillers,
             u_stream.half_repeats - start_repeats);
    $display("INFO window events: %0d accepted, %0d matches of enabled rules, %0d fillers (matches of disabled rule %0d), %0d ends of packet, %0.1f per kcycle without the fillers",
             events, events - fillers - ends, fillers, FILLER_RULE, ends,
             1000.0 * real'(events - fillers) / real'(window));
    $display("INFO window ports: evt_valid 0 in %0d cycles with every admitted packet ended in %0d of them, a first beat offered and pkt_tready 0 in %0d, a later beat waiting in %0d, no beat offered in %0d, a beat taken in %0d, and pkt_tready 0 at a first beat %0d, a second beat %0d and a later beat %0d cycles",
             u_stream.valid_low_cycles - start_idle, u_stream.dry_all_ended,
             u_stream.dry_first_beat, u_stream.dry_beat, u_stream.dry_no_packet,
             u_stream.dry_other, u_stream.first_beat_waits, u_stream.second_beat_waits,
             u_stream.beat_waits);
    $display("FIGURE sustained_events_per_kcycle %0.1f", events_per_kcycle);
    $display("FIGURE sustained_packet_gbps %0.1f", gbps);
    $display("FIGURE sustained_evt_ready_low_cycles %0d", u_stream.ready_low_cycles - start_low);

    u_stream.drain(40000, "sustained");
    check_counters("after the sustained workload");
    for (int index = 0; index < 8; index++)
      check_flow(flows[index & 1][(index >> 1) & 3][index]);
  endtask

  // power virus

  localparam int VIRUS_PACKETS = 220;
  localparam int VIRUS_LENGTH = 2048;
  localparam int VIRUS_RULES_PER_LANE = 8;
  localparam int VIRUS_FLOWS_PER_GROUP = 32;
  localparam int VIRUS_TEST_REACH = 60;
  localparam int VIRUS_BURST = 3;
  localparam int VIRUS_WARMUP_PACKETS = 8;
  localparam int VIRUS_CYCLE_LIMIT = 50000;

  int virus_rule_list[$];
  int virus_flows[2][4][$];
  int virus_flow_turn[2][4];
  bit virus_window;

  // one content and a four-byte test that random bytes pass, apart from equal, whose field the packet carries.
  // Less and greater compare against a value near the far end of the range, and any bit against a value with a
  // set bit in every byte, so that about one test in 150 fails.
  function automatic logic [127:0] virus_rule(logic [2:0] op);
    int distance[3];
    logic [31:0] value;
    int priority_level;
    int test_offset;
    distance = '{0, 0, 0};
    value = source.word();
    case (op)
      OP_LESS: value |= 32'hfc00_0000;
      OP_GREATER: value &= 32'h03ff_ffff;
      OP_ANY_BIT: value |= 32'h0101_0101;
      default: ;
    endcase
    // one draw a statement, in the order in which Verilator took the arguments, so that every simulator plans the
    // same rules
    priority_level = source.below(32);
    test_offset = source.range(0, VIRUS_TEST_REACH);
    return make_rule(1, distance, distance, test_offset, 3, op, value, priority_level);
  endfunction

  // every rule once in every packet, at a random end offset whose test field lies inside the packet, so that each
  // match loads a row of one candidate, completes its chain and gives a hit of its own. Dedup in the merger then
  // drops none, so the alert link carries an alert for nearly every match.
  function automatic packet_plan virus_packet(int index);
    packet_plan plan;
    int half;
    int slice;
    half = index & 1;
    slice = (index / VIRUS_BURST) % 4;
    plan = new(VIRUS_LENGTH);
    plan.fill(source);
    plan.flow = virus_flows[half][slice][virus_flow_turn[half][slice]];
    virus_flow_turn[half][slice] = (virus_flow_turn[half][slice] + 1) % VIRUS_FLOWS_PER_GROUP;
    foreach (virus_rule_list[position]) begin
      rule_t fields;
      int rule;
      int end_offset;
      rule = virus_rule_list[position];
      fields = golden.rules[slice][rule];
      end_offset = source.below(VIRUS_LENGTH - 4 - int'(fields.test_offset));
      plan.add(rule, 0, end_offset);
      if (fields.op == OP_EQUAL)
        void'(shape_test(plan, fields, end_offset, 1, source));
    end
    plan.shuffle(source);
    return plan;
  endfunction

  // counters of the five stops read side by side, one request at each stop
  logic [31:0] virus_counters[5][4];
  int virus_reads_done;

  task automatic virus_read_stop(int hop);
    for (int index = 0; index < 4; index++)
      u_ring.read(hop, EVENTS + index, virus_counters[hop][index]);
    virus_reads_done++;
  endtask

  task automatic virus_check_counters();
    longint wanted[5][4];
    virus_reads_done = 0;
    for (int hop = 0; hop < 5; hop++)
      fork
        automatic int stop = hop;
        virus_read_stop(stop);
      join_none
    wait (virus_reads_done == 5);
    wanted[0] = '{golden.events, golden.packets, golden.alerts, golden.events_dropped};
    for (int slice = 0; slice < 4; slice++)
      wanted[slice + 1] = '{golden.slice_events[slice], golden.region_drops[slice],
                            golden.candidates_lost[slice], golden.records[slice]};
    for (int hop = 0; hop < 5; hop++)
      for (int index = 0; index < 4; index++) begin
        longint most;
        most = (hop > 0 && index == 3) ? golden.records_most[hop - 1] : wanted[hop][index];
        if (virus_counters[hop][index] < 32'(wanted[hop][index]) ||
            virus_counters[hop][index] > 32'(most))
          fail($sformatf("hop %0d address %h reads %0d after the power virus, expected %0d to %0d",
                         hop, EVENTS + index, virus_counters[hop][index], wanted[hop][index],
                         most));
      end
  endtask

  task automatic run_virus();
    int flows[2][4][$];
    int rule_list[$];
    logic [127:0] words[$];
    int distance[3];
    longint rules_cycle;
    longint flows_cycle;
    longint start_cycle;
    longint start_events;
    longint start_bytes;
    longint start_low;
    longint start_idle;
    longint start_fillers;
    longint start_ends;
    longint start_alerts;
    longint window;
    int ops_seen[8];
    rule_t fields;

    power_on();
    check_sweep_running();

    // eight rules in every lane on random rows, the same words in every slice, the operators in turn
    ops_seen = '{default: 0};
    for (int lane = 0; lane < 8; lane++) begin
      int row_list[$];
      for (int row = 0; row < 32; row++)
        if (8 * row + lane != FILLER_RULE)
          row_list.push_back(row);
      for (int pick = 0; pick < VIRUS_RULES_PER_LANE; pick++) begin
        int index;
        index = source.below(row_list.size());
        rule_list.push_back(8 * row_list[index] + lane);
        row_list.delete(index);
        fields = virus_rule(3'(OP_EQUAL + (lane + pick) % 5));
        words.push_back(fields);
        ops_seen[fields.op]++;
      end
    end
    distance = '{0, 0, 0};
    rule_list.push_back(FILLER_RULE);
    words.push_back(make_rule(1, distance, distance, 0, 0, OP_DISABLED, 0, 0));

    // rule writes take the ring through the sweep, and the flows share it once the sweep is over
    pick_flows(VIRUS_FLOWS_PER_GROUP, flows);
    fork
      begin
        program_rules_beside(rule_list, words);
        rules_cycle = u_stream.cycle;
      end
      begin
        wait_ready();
        program_pools(flows);
        flows_cycle = u_stream.cycle;
      end
    join
    void'(rule_list.pop_back());
    $display("INFO virus setup: %0d rules of one content in each slice by cycle %0d, byte tests equal %0d, not equal %0d, less %0d, greater %0d, any bit %0d, %0d flows by cycle %0d, sweep %0d cycles",
             rule_list.size(), rules_cycle, ops_seen[OP_EQUAL], ops_seen[OP_NOT_EQUAL],
             ops_seen[OP_LESS], ops_seen[OP_GREATER], ops_seen[OP_ANY_BIT],
             8 * VIRUS_FLOWS_PER_GROUP, flows_cycle, sweep_cycles);

    u_stream.keep_busy = 1;
    u_stream.alternate = 1;
    u_stream.filler_rule = FILLER_RULE;
    u_stream.alert_percent = 100;
    virus_flows = flows;
    virus_flow_turn = '{default: '{default: 0}};
    virus_rule_list = rule_list;
    for (int index = 0; index < VIRUS_PACKETS; index++)
      u_stream.submit(virus_packet(index));

    // power is taken once the pipeline is full, up to the start of the last packet
    while (u_stream.packets_started < VIRUS_WARMUP_PACKETS)
      @(posedge core_strobe);
    start_cycle = u_stream.cycle;
    start_events = u_stream.events_accepted;
    start_bytes = u_stream.bytes_accepted;
    start_low = u_stream.ready_low_cycles;
    start_idle = u_stream.valid_low_cycles;
    start_fillers = u_stream.fillers_sent;
    start_ends = u_stream.ends_sent;
    start_alerts = golden.alerts;
    virus_window = 1;
    $display("FIGURE virus_window_start_ns %0.3f", $realtime / 1000.0);
    while (u_stream.waiting.size() != 0)
      @(posedge core_strobe);
    virus_window = 0;
    $display("FIGURE virus_window_end_ns %0.3f", $realtime / 1000.0);
    window = u_stream.cycle - start_cycle;
    $display("INFO virus window: %0d cycles from cycle %0d, %0d events (%0d fillers, %0d ends of packet), %0d beats, %0d alerts, evt_ready low %0d cycles, evt_valid low %0d cycles",
             window, start_cycle, u_stream.events_accepted - start_events,
             u_stream.fillers_sent - start_fillers, u_stream.ends_sent - start_ends,
             (u_stream.bytes_accepted - start_bytes) / 32, golden.alerts - start_alerts,
             u_stream.ready_low_cycles - start_low, u_stream.valid_low_cycles - start_idle);

    u_stream.drain(20000, "virus");
    $display("INFO virus traffic: %0d packets of %0d bytes, %0d matches each, %0d events (%0d fillers)",
             VIRUS_PACKETS, VIRUS_LENGTH, rule_list.size(), u_stream.events_accepted,
             u_stream.fillers_sent);
    $display("INFO virus alerts: %0d, of them %0d hits, %0d rule records and %0d packet records",
             golden.alerts, golden.hits_seen, golden.rule_records_seen, golden.packet_records_seen);
    virus_check_counters();
    check_drop_bits("after the power virus");
    $display("INFO virus: %0d cycles in all", u_stream.cycle);
    if (u_stream.cycle >= VIRUS_CYCLE_LIMIT)
      fail($sformatf("the power virus took %0d cycles, at most %0d", u_stream.cycle,
                     VIRUS_CYCLE_LIMIT - 1));
  endtask

  // register map, ring topology and counters

  task automatic run_ring();
    logic [31:0] value;
    bit found;
    ring_message_t message;
    int tag;
    int tag_second;
    longint ready_cycle;
    longint answered_cycle;
    int flows[$];
    int top_unmapped[6];
    int slice_unmapped[6];
    int far_hops[4];

    power_on();
    check_sweep_running();
    u_ring.check(TOP, ID, TOP_ID, '1, "top ID");
    for (int slice = 0; slice < 4; slice++)
      u_ring.check(slice + 1, ID, SLICE_ID, '1, $sformatf("slice %0d ID", slice));

    // a flow-table access waits for the sweep
    fork
      begin
        tag = u_ring.take_tag();
        u_ring.send(TOP, 1, tag, FLOW_BASE + 12, 32'h0);
        u_ring.await(tag, 3000, found, message);
        answered_cycle = u_stream.cycle;
      end
      begin
        wait_ready();
        ready_cycle = u_stream.cycle;
      end
    join
    if (!found || message.flit[0] != {8'h09, 8'(tag)})
      fail("FLOW read during the sweep was not answered");
    else if (answered_cycle + 10 < ready_cycle)
      fail($sformatf("FLOW read answered at cycle %0d, before the sweep ended at %0d",
                     answered_cycle, ready_cycle));
    pause_level();
    program_flow(12, 1, 2);
    resume_level();
    check_flow(12);
    top_write(FLOW_BASE + 12, 32'h0000_0007);
    check_flow(12);

    // control and status
    u_ring.check(TOP, CONTROL, 0, '1, "top CONTROL after reset");
    check_status(TOP, 0, '1, "top STATUS after the sweep");
    for (int slice = 0; slice < 4; slice++) begin
      u_ring.check(slice + 1, CONTROL, 0, '1, $sformatf("slice %0d CONTROL", slice));
      check_status(slice + 1, 1, '1, $sformatf("slice %0d STATUS", slice));
    end
    top_write(CONTROL, 32'hffff_fff8);
    u_ring.check(TOP, CONTROL, 0, '1, "top CONTROL reserved bits");
    top_write(CONTROL, 1);
    u_ring.check(TOP, CONTROL, 1, '1, "top CONTROL pause");
    poll(TOP, STATUS, 1, 1, 200, "paused and empty");
    u_stream.cycles(4);
    if (evt_ready !== 1'b0)
      fail("evt_ready is 1 while the top is paused");
    top_write(CONTROL, 5);
    u_ring.check(TOP, CONTROL, 1, '1, "top CONTROL after clear counters");
    top_write(CONTROL, 0);
    u_stream.cycles(8);
    if (evt_ready !== 1'b1)
      fail("evt_ready stays 0 after the pause ends");
    slice_write(2, CONTROL, 32'hffff_fff9);
    u_ring.check(3, CONTROL, 0, '1, "slice 2 CONTROL reserved bits");
    top_write(ID, 32'h1234_5678);
    u_ring.check(TOP, ID, TOP_ID, '1, "top ID after a write");
    slice_write(1, ID, 32'h0);
    u_ring.check(2, ID, SLICE_ID, '1, "slice 1 ID after a write");

    // unmapped addresses
    top_unmapped = '{'h0009, 'h00ff, 'h0fff, 'h2000, 'h8001, 'hffff};
    slice_unmapped = '{'h0008, 'h0100, 'h0fff, 'h1400, 'h2000, 'hffff};
    foreach (top_unmapped[index]) begin
      top_write(top_unmapped[index], 32'hdead_beef);
      u_ring.check(TOP, top_unmapped[index], 0, '1,
                   $sformatf("top address %h", top_unmapped[index]));
    end
    foreach (slice_unmapped[index]) begin
      slice_write(index & 3, slice_unmapped[index], 32'hcafe_f00d);
      u_ring.check((index & 3) + 1, slice_unmapped[index], 0, '1,
                   $sformatf("slice %0d address %h", index & 3, slice_unmapped[index]));
    end

    // rule words are held until word 3
    begin
      logic [127:0] first;
      logic [127:0] second;
      for (int part = 3; part >= 0; part--)
        first[32 * part +: 32] = source.word();
      for (int part = 3; part >= 0; part--)
        second[32 * part +: 32] = source.word();
      program_rule(2, 77, first);
      check_rule(2, 77);
      slice_write(2, RULE_BASE + 4 * 77, second[31:0]);
      u_ring.check(3, RULE_BASE + 4 * 77, first[31:0], '1, "RULE word 0 before word 3");
      slice_write(2, RULE_BASE + 4 * 77 + 3, second[127:96]);
      golden.write_rule(2, 77, {second[127:96], first[95:32], second[31:0]});
      check_rule(2, 77);
      program_rule(0, 255, second);
      program_rule(3, 0, first);
      check_rule(0, 255);
      check_rule(3, 0);
      check_rule(2, 77);
    end

    // flows
    pause_level();
    for (int index = 0; index < 12; index++) begin
      int flow;
      flow = (index == 0) ? 4095 : (index == 1) ? 0 : 1 + source.below(4094);
      if (flow == 12)
        flow = 13;
      flows.push_back(flow);
      program_flow(flow, index != 5, index & 3);
    end
    foreach (flows[index])
      check_flow(flows[index]);
    program_flow(flows[3], 1, 2);
    resume_level();
    check_flow(flows[3]);
    flow_read_busy(flows[1]);

    // hops past the last stop come back as requests
    far_hops = '{5, 6, 9, 15};
    foreach (far_hops[index]) begin
      int hop;
      hop = far_hops[index];
      tag = u_ring.take_tag();
      u_ring.send(hop, 1, tag, 16'h0002, 32'h1357_9bdf);
      u_ring.await(tag, 200, found, message);
      if (!found)
        fail($sformatf("request with hop %0d vanished", hop));
      else if (message.flit[0] != {4'(hop - 5), 4'h1, 8'(tag)} || message.flit[1] != 16'h0002 ||
               message.flit[2] != 16'h1357 || message.flit[3] != 16'h9bdf)
        fail($sformatf("request with hop %0d came back as %s", hop, u_ring.show(message)));
    end

    // a request that meets a busy stop passes it
    tag = u_ring.take_tag();
    tag_second = u_ring.take_tag();
    u_ring.post(4, 1, tag, ID, 32'h0);
    u_ring.post(4, 2, tag_second, CONTROL, 32'h0000_0004);
    u_ring.await(tag, 200, found, message);
    if (!found || message.flit[0] != {8'h09, 8'(tag)} || message.flit[1] != 16'(ID) ||
        {message.flit[2], message.flit[3]} != SLICE_ID)
      fail($sformatf("first of two requests to a slice answered with %s",
                     found ? u_ring.show(message) : "nothing"));
    u_ring.await(tag_second, 200, found, message);
    if (!found || message.flit[0] != {8'hf2, 8'(tag_second)} || message.flit[1] != 16'(CONTROL) ||
        {message.flit[2], message.flit[3]} != 32'h0000_0004)
      fail($sformatf("request that met a busy stop came back as %s",
                     found ? u_ring.show(message) : "nothing"));
    u_ring.quiet(40, "after the busy-stop request");

    // counters
    run_counter_traffic(flows);
    check_counters("after the counter traffic");
    foreach (flows[index])
      check_flow(flows[index]);
    top_write(CONTROL, 4);
    for (int slice = 0; slice < 4; slice++)
      slice_write(slice, CONTROL, 4);
    check_counters("after clearing the counters");
    u_ring.check(TOP, CONTROL, 0, '1, "top CONTROL after clear counters");
    $display("INFO ring: %0d accesses, %0.1f ring cycles each", u_ring.accesses,
             real'(u_ring.access_cycles) / real'(u_ring.accesses));
  endtask

  // a FLOW read while an event of the same half is offered in every cycle, against the same read with no events;
  // the read waits 15 cycles and then takes a cycle from the events, so it ends within 8 ring cycles of the quiet
  // one and long before the stream
  task automatic flow_read_busy(int flow);
    localparam int STREAM = 1200;
    logic [31:0] wanted;
    logic [31:0] mask;
    longint latency[2];
    longint low_before;
    longint low_during;
    int left_at_answer;
    bit found;
    ring_message_t message;
    int tag;
    longint begun;

    wanted = golden.flow_register(flow, mask);
    for (int busy = 0; busy < 2; busy++) begin
      if (busy) begin
        for (int index = 0; index < STREAM; index++)
          u_stream.inject({21'b0, 1'b0, 11'(source.below(2048)), 1'(flow), 8'(source.below(256)),
                           8'(source.below(256)), 2'(source.below(4)), 12'(source.below(4096))});
        while (u_stream.injected.size() > STREAM - 50)
          u_stream.cycles(1);
      end
      low_before = u_stream.ready_low_cycles;
      tag = u_ring.take_tag();
      u_ring.send(TOP, 1, tag, FLOW_BASE + flow, 32'h0);
      begun = u_ring.sent_cycle;
      u_ring.await(tag, 2000, found, message);
      left_at_answer = u_stream.injected.size();
      low_during = u_stream.ready_low_cycles - low_before;
      if (!found) begin
        fail($sformatf("FLOW %0d read %s got no answer", flow, busy ? "beside events" : "alone"));
        return;
      end
      latency[busy] = message.cycle - begun;
      if (message.flit[0] != {8'h09, 8'(tag)} || message.flit[1] != 16'(FLOW_BASE + flow) ||
          ({message.flit[2], message.flit[3]} & mask) != (wanted & mask))
        fail($sformatf("FLOW %0d read %s answered with %s, expected data %h under mask %h", flow,
                       busy ? "beside events" : "alone", u_ring.show(message), wanted, mask));
    end
    if (left_at_answer == 0)
      fail($sformatf("FLOW %0d read beside events of its half was answered only after the %0d events ended",
                     flow, STREAM));
    if (latency[1] > latency[0] + 8)
      fail($sformatf("FLOW %0d read took %0d ring cycles beside events of its half and %0d alone", flow,
                     latency[1], latency[0]));
    if (low_during == 0)
      fail($sformatf("evt_ready never fell for the FLOW %0d read beside events of its half", flow));
    $display("INFO FLOW read beside events: %0d ring cycles against %0d alone, evt_ready low %0d cycles, %0d events left",
             latency[1], latency[0], low_during, left_at_answer);
    u_stream.drain(4 * STREAM, "events beside a FLOW read");
  endtask

  // traffic with dropped events, dropped packets, region drops and lost candidates
  task automatic run_counter_traffic(int flows[$]);
    int distance[3];
    int span[3];
    int rule_list[$];
    distance = '{1, 0, 0};
    span = '{300, 0, 0};
    for (int slice = 0; slice < 4; slice++) begin
      program_rule(slice, 3, make_rule(2, distance, span, 0, 0, OP_NONE, 0, 4));
      program_rule(slice, 130, make_rule(1, distance, span, 1, 1, OP_LESS, 32'h8000, 11));
    end
    rule_list = '{3, 130};
    for (int index = 0; index < 40; index++) begin
      packet_plan plan;
      int flow;
      int slice;
      int total;
      int length;
      flow = flows[source.below(flows.size())];
      slice = golden.flow_slice[flow];
      total = source.range(1, 30);
      length = 1 + source.below(1400);
      plan = random_packet(flow, length, slice, rule_list, total, 50, 20);
      if (index % 9 == 4)
        for (int extra = 0; extra < 70; extra++)
          plan.add(3, extra & 1, source.below(plan.length < 1024 ? plan.length : 1024));
      u_stream.submit(plan);
    end
    u_stream.drain(30000, "counter traffic");
    begin
      packet_plan plan;
      plan = new(100);
      plan.flow = flows[0];
      plan.fill(source);
      plan.add(3, 0, 10);
      u_stream.submit(plan);
      u_stream.drain(2000, "counter traffic");
    end
    // events with no packet in flight
    begin
      packet_plan plan;
      plan = new(64);
      plan.flow = flows[1];
      plan.add(3, 0, 5);
      u_stream.submit(plan);
      u_stream.drain(2000, "counter traffic");
    end
    stray_events(flows[2], 3);
  endtask

  // match_list and an end of packet for a sequence that is not in flight
  task automatic stray_events(int flow, int count);
    int seq;
    seq = (u_stream.seq_next[flow] + 7) & 255;
    for (int index = 0; index <= count; index++)
      u_stream.inject({21'b0, index == count, 12'(flow), 8'(seq), 8'd3, 2'd0, 12'(index)});
    u_stream.drain(2000, "stray events");
  endtask

  // resets

  task automatic traffic_setup(ref int flows[2][4][$], ref int rule_list[$], input int slices);
    int distance[3];
    int span[3];
    pick_flows(2, flows);
    rule_list = '{7, 64, 128, 201};
    for (int slice = 0; slice < slices; slice++) begin
      distance = '{0, 0, 0};
      span = '{0, 0, 0};
      program_rule(slice, 7, make_rule(1, distance, span, 0, 0, OP_NONE, 0, 2));
      distance = '{1, 1, 0};
      span = '{120, 60, 0};
      program_rule(slice, 64, make_rule(3, distance, span, 1, 0, OP_EQUAL, 32'h33, 6));
      distance = '{0, 0, 0};
      span = '{40, 0, 0};
      program_rule(slice, 128, make_rule(2, distance, span, 0, 1, OP_GREATER, 32'h4000, 12));
      distance = '{1, 1, 1};
      span = '{50, 50, 50};
      program_rule(slice, 201, make_rule(4, distance, span, 3, 3, OP_ANY_BIT, 32'h0101_0101, 20));
    end
  endtask

  function automatic void random_traffic(ref int flows[2][4][$], input int rule_list[$],
                                         input int packets, input int max_length);
    for (int index = 0; index < packets; index++) begin
      packet_plan plan;
      int half;
      int slice;
      int flow;
      int total;
      int length;
      half = source.below(2);
      slice = source.below(4);
      flow = flows[half][slice][source.below(flows[half][slice].size())];
      total = source.range(1, 24);
      length = source.range(1, max_length);
      plan = random_packet(flow, length, slice, rule_list, total, 50, 25);
      trim_regions(plan);
      u_stream.submit(plan);
    end
  endfunction

  task automatic program_all_flows(ref int flows[2][4][$]);
    pause_level();
    for (int half = 0; half < 2; half++)
      for (int slice = 0; slice < 4; slice++)
        foreach (flows[half][slice][index])
          program_flow(flows[half][slice][index], 1, slice);
    resume_level();
  endtask

  // one request, answered with an error because of a core reset
  task automatic expect_error(int tag, int address, logic [31:0] data, string when);
    bit found;
    ring_message_t message;
    u_ring.await(tag, 400, found, message);
    if (!found)
      fail($sformatf("no response %s", when));
    else if (!u_ring.error_echo(message, tag, address, data))
      fail($sformatf("response %s is %s, expected an error with address %h and data %h", when,
                     u_ring.show(message), 16'(address), data));
  endtask

  task automatic run_reset_core();
    int flows[2][4][$];
    int rule_list[$];
    int tag;
    int tag_second;
    int tag_third;
    logic [31:0] data_first;
    logic [31:0] data_second;
    logic [31:0] data_third;
    packet_plan held;
    logic [31:0] value;
    int errors_seen;
    int normal_seen;

    power_on();
    check_sweep_running();
    traffic_setup(flows, rule_list, 4);
    wait_ready();
    program_all_flows(flows);
    u_stream.alert_percent = 60;

    // core reset in traffic, with a packet held in flight and a ring access under way
    random_traffic(flows, rule_list, 20, 1500);
    held = random_packet(flows[1][2][0], 300, 2, rule_list, 10, 60, 10);
    held.hold_eop = 1;
    u_stream.submit(held);
    random_traffic(flows, rule_list, 10, 800);
    wait (held.started);
    u_stream.cycles(200 + source.below(300));
    top_write(CONTROL, 32'h1);
    tag = u_ring.take_tag();
    data_first = read_filler();
    u_ring.post(TOP, 1, tag, STATUS, data_first);
    wait (ring_in_valid === 1'b1);
    ring_cycles(1);
    #(source.below(3000));
    reset_moment();
    core_rst_n = 0;
    golden.core_reset();
    core_resets++;
    ring_cycles(4);
    tag_second = u_ring.take_tag();
    data_second = read_filler();
    u_ring.post(2, 1, tag_second, ID, data_second);
    ring_cycles(10);
    core_rst_n = 1;
    @(posedge ring_clk);
    #(RING_PERIOD / 4);
    tag_third = u_ring.take_tag();
    data_third = read_filler();
    u_ring.post(TOP, 1, tag_third, ID, data_third);
    expect_error(tag, STATUS, data_first, "to a request that met a core reset");
    expect_error(tag_second, ID, data_second, "to a request that arrived in a core reset");
    expect_error(tag_third, ID, data_third,
                 "to a request in the first ring cycle after the core reset");
    ring_cycles(RING_SETTLE);
    u_ring.check(TOP, ID, TOP_ID, '1, "top ID after a core reset");
    check_sweep_running();
    u_ring.check(TOP, CONTROL, 0, '1, "top CONTROL after a core reset");
    u_ring.check(TOP, EVENTS, 0, '1, "EVENTS after a core reset");
    wait_ready();
    $display("INFO sweep took %0d cycles", sweep_cycles);
    check_counters("after a core reset");
    check_flow(held.flow);
    for (int slice = 0; slice < 4; slice++)
      check_rule(slice, rule_list[slice]);

    // the same flows again, the held one first
    begin
      packet_plan again;
      again = random_packet(held.flow, 200, 2, rule_list, 12, 60, 10);
      again.seq = held.seq;
      u_stream.submit(again);
    end
    random_traffic(flows, rule_list, 20, 1500);
    u_stream.drain(20000, "traffic after a core reset");
    check_counters("traffic after a core reset");

    // core reset swept over the lifetime of a ring access
    for (int hop = 0; hop < 5; hop += 4) begin
      int latency;
      longint begun;
      u_ring.read(hop, ID, value);
      latency = int'(u_ring.access_cycles) / int'(u_ring.accesses);
      errors_seen = 0;
      normal_seen = 0;
      for (int step = 0; step < (latency + 2) * 9 / 2; step += (hop == 0) ? 1 : 3) begin
        bit found;
        ring_message_t message;
        logic [31:0] data;
        tag = u_ring.take_tag();
        data = read_filler();
        u_ring.post(hop, 1, tag, ID, data);
        wait (ring_in_valid === 1'b1);
        begun = u_stream.cycle;
        while (u_stream.cycle < begun + step - 1)
          @(posedge core_strobe);
        core_reset(40000);
        u_ring.await(tag, 400, found, message);
        if (!found)
          fail($sformatf("no response to a read of hop %0d with a core reset %0d cycles in", hop,
                         step));
        else if (u_ring.error_echo(message, tag, ID, data))
          errors_seen++;
        else if (message.flit[0] == {8'h09, 8'(tag)} && message.flit[1] == 16'(ID) &&
                 {message.flit[2], message.flit[3]} == id_value(hop) &&
                 step >= 4 * (hop + 4))
          normal_seen++;
        else
          fail($sformatf("read of hop %0d with a core reset %0d cycles in answered with %s", hop,
                         step, u_ring.show(message)));
        ring_cycles(RING_SETTLE);
      end
      $display("INFO core reset over a hop %0d read: %0d errors, %0d normal answers", hop,
               errors_seen, normal_seen);
      u_ring.quiet(20, "after the reset sweep");
    end

    // read arrival swept over the end of a core reset, at every stop
    for (int hop = 0; hop < 5; hop++) begin
      int last_error;
      int first_served;
      last_error = -1;
      first_served = -1;
      for (int lead = 0; lead < 20; lead++) begin
        bit found;
        ring_message_t message;
        logic [31:0] data;
        int post_slot;
        tag = u_ring.take_tag();
        data = read_filler();
        reset_moment();
        core_rst_n = 0;
        golden.core_reset();
        core_resets++;
        ring_cycles(12);

        // slot 0 releases the reset, and a read posted in slot s reaches its stop at ring edge
        // s + hop + 2 after the release, a quarter cycle short of that many ring cycles
        post_slot = lead - hop - 2;
        for (int slot = (post_slot < 0) ? post_slot : 0; slot <= ((post_slot > 0) ? post_slot : 0);
             slot++) begin
          @(posedge ring_clk);
          #(RING_PERIOD / 4);
          if (slot == 0)
            core_rst_n = 1;
          if (slot == post_slot)
            u_ring.post(hop, 1, tag, ID, data);
        end

        // an error is allowed up to edge 16, a served read from edge 9
        u_ring.await(tag, 400, found, message);
        if (!found)
          fail($sformatf("no response to a read of hop %0d at ring edge %0d after a core reset",
                         hop, lead));
        else if (u_ring.error_echo(message, tag, ID, data) && lead <= 16)
          last_error = lead;
        else if (message.flit[0] == {8'h09, 8'(tag)} && message.flit[1] == 16'(ID) &&
                 {message.flit[2], message.flit[3]} == id_value(hop) &&
                 lead >= 9) begin
          if (first_served < 0)
            first_served = lead;
        end
        else
          fail($sformatf("read of hop %0d with data %h at edge %0d after a core reset answered with %s",
                         hop, data, lead, u_ring.show(message)));
        ring_cycles(RING_SETTLE);
      end
      $display("INFO read of hop %0d after a core reset: errors up to edge %0d, served from %0d",
               hop, last_error, first_served);
      u_ring.quiet(20, "after the sweep over the end of a core reset");
    end
    wait_ready();
    check_flow(held.flow);
    random_traffic(flows, rule_list, 15, 1000);
    u_stream.drain(20000, "traffic after the reset sweep");
    check_counters("after the reset sweep");
  endtask

  task automatic run_reset_ring();
    int flows[2][4][$];
    int rule_list[$];
    int tag;
    int address;
    logic [31:0] data;
    ring_message_t message;
    bit low;

    power_on();
    check_sweep_running();
    traffic_setup(flows, rule_list, 4);
    wait_ready();
    program_all_flows(flows);
    u_stream.alert_percent = 80;
    for (int round = 0; round < 4; round++) begin
      random_traffic(flows, rule_list, 30, 1500);
      u_stream.cycles(200 + source.below(400));
      if (u_stream.idle())
        fail("no traffic at the ring reset");
      tag = u_ring.take_tag();
      address = (round == 1) ? RULE_BASE + 4 * 250 :
                (round == 3) ? RULE_BASE + 4 * 64 + 1 : STATUS;
      data = (round == 1) ? 32'h5 : read_filler();
      low = golden.drop_low(round);
      if (round == 1)
        u_ring.post(2, 2, tag, address, data);
      else
        u_ring.post(round, 1, tag, address, data);
      wait (ring_in_valid === 1'b1);
      ring_cycles(source.below(8));
      #(source.below(3000));
      reset_moment();
      ring_rst_n = 0;
      if (u_ring.claim(tag, message)) begin
        if (message.flit[0][15:8] == 8'h0c && !u_ring.error_echo(message, tag, address, data))
          fail($sformatf("error response %s before the ring reset, expected address %h data %h",
                         u_ring.show(message), 16'(address), data));
        if (message.flit[0][15:8] == 8'h09 && address == STATUS)
          check_drop_bit(round, {message.flit[2], message.flit[3]}, low, golden.drop_high(round),
                         "STATUS answered before a ring reset");
        $display("INFO request answered before the ring reset");
      end
      #(40000 + source.below(20000));
      ring_rst_n = 1;
      @(posedge ring_clk);
      #(RING_PERIOD / 4);
      u_ring.post(source.below(3), 1, u_ring.take_tag(), ID, 0);
      u_ring.quiet(60, "after a ring reset");
      u_ring.check(round, ID, id_value(round), '1,
                   "ID after a ring reset");
    end
    u_stream.drain(60000, "traffic across ring resets");
    check_counters("after the ring resets");

    // test mode takes the resets straight from the pins, past the synchronizers
    test_mode = 1;
    for (int hop = 0; hop < 5; hop++)
      u_ring.check(hop, ID, id_value(hop), '1, "ID in test mode");
    reset_moment();
    ring_rst_n = 0;
    #(50000);
    ring_rst_n = 1;
    ring_cycles(RING_SETTLE);
    for (int hop = 0; hop < 5; hop++)
      u_ring.check(hop, ID, id_value(hop), '1,
                   "ID after a ring reset in test mode");
    test_mode = 0;
    u_ring.check(1, ID, SLICE_ID, '1, "ID after test mode");
    $display("INFO ring reset and register access in test mode, errors %0d", errors);
  endtask

  task automatic run_reset_both();
    int flows[2][4][$];
    int rule_list[$];
    int tag;
    int hop;
    logic [31:0] data;
    ring_message_t message;
    bit low;
    bit high;

    power_on();
    check_sweep_running();
    traffic_setup(flows, rule_list, 4);
    wait_ready();
    program_all_flows(flows);
    u_stream.alert_percent = 90;
    for (int round = 0; round < 2; round++) begin
      random_traffic(flows, rule_list, 25, 1200);
      u_stream.cycles(200 + source.below(800));
      tag = u_ring.take_tag();
      data = read_filler();
      hop = source.below(5);
      low = golden.drop_low(hop);
      u_ring.post(hop, 1, tag, STATUS, data);
      wait (ring_in_valid === 1'b1);
      ring_cycles(source.below(8));
      #(source.below(3000));
      reset_moment();
      high = golden.drop_high(hop);
      ring_rst_n = 0;
      core_rst_n = 0;
      golden.core_reset();
      core_resets++;
      if (u_ring.claim(tag, message)) begin
        if (message.flit[0][15:8] == 8'h0c && !u_ring.error_echo(message, tag, STATUS, data))
          fail($sformatf("error response %s before both resets, expected address %h data %h",
                         u_ring.show(message), 16'(STATUS), data));
        if (message.flit[0][15:8] == 8'h09)
          check_drop_bit(hop, {message.flit[2], message.flit[3]}, low, high,
                         "STATUS answered before both resets");
        $display("INFO request answered before both resets");
      end
      #(40000);
      ring_rst_n = 1;
      core_rst_n = 1;
      @(posedge ring_clk);
      #(RING_PERIOD / 4);
      u_ring.post(TOP, 1, u_ring.take_tag(), ID, 0);
      u_ring.quiet(40, "after both resets");
      check_sweep_running();
      u_ring.check(1 + source.below(4), ID, SLICE_ID, '1, "slice ID after both resets");
      wait_ready();
      u_ring.check(TOP, EVENTS, 0, '1, "EVENTS after both resets");
      check_flow(flows[round & 1][round][0]);
      check_rule(round, 128);
    end
    random_traffic(flows, rule_list, 30, 1500);
    u_stream.drain(40000, "traffic after both resets");
    check_counters("after both resets");
  endtask

  // BIST

  task automatic run_bist(bit stuck);
    int flows[2][4][$];
    int rule_list[$];
    logic [31:0] value;
    logic [127:0] words[4][2];

    if (stuck != $test$plusargs("stuck_fakeram_256x128"))
      fail("bist_stuck runs with +stuck_fakeram_256x128 and bist without it");
    power_on();
    check_sweep_running();
    traffic_setup(flows, rule_list, 4);
    for (int slice = 0; slice < 4; slice++) begin
      words[slice][0] = golden.rules[slice][64];
      words[slice][1] = golden.rules[slice][128];
    end
    wait_ready();
    program_all_flows(flows);
    u_stream.alert_percent = 85;

    // starts refused in traffic, and a pause in traffic
    random_traffic(flows, rule_list, stuck ? 20 : 30, 1500);
    u_stream.cycles(300);
    top_write(CONTROL, 2);
    check_status(TOP, 32'h10, 32'h1e, "top STATUS after a start in traffic");
    slice_write(1, CONTROL, 2);
    check_status(2, 32'h10, 32'h1e, "slice 1 STATUS after a start in traffic");
    top_write(CONTROL, 1);
    poll(TOP, STATUS, 1, 1, 2000, "paused and empty in traffic");
    for (int count = 0; count < 200; count++) begin
      @(posedge core_strobe);
      if (evt_ready !== 1'b0) begin
        fail("evt_ready is 1 while the top is paused");
        break;
      end
    end
    top_write(CONTROL, 0);
    u_stream.drain(40000, "traffic before BIST");
    check_counters("before BIST");

    // memory tests
    top_write(CONTROL, 1);
    poll(TOP, STATUS, 1, 1, 400, "paused and empty before BIST");
    for (int slice = 0; slice < 4; slice++)
      slice_write(slice, CONTROL, 2);
    check_status(4, 32'h2, 32'h1e, "slice 3 STATUS while its BIST runs");
    for (int slice = 0; slice < 4; slice++)
      poll(slice + 1, STATUS, 32'h6, 32'h4, 2000, $sformatf("slice %0d BIST done", slice));
    top_write(CONTROL, 3);
    check_status(TOP, 32'h2, 32'h1e, "top STATUS while its BIST runs");
    poll(TOP, STATUS, 32'h6, 32'h4, 8000, "top BIST done");
    check_status(TOP, 32'h5, 32'h1f, "top STATUS after its BIST");
    u_ring.check(TOP, BIST_FAIL, 0, '1, "top BIST_FAIL");
    for (int slice = 0; slice < 4; slice++) begin
      if (stuck) begin
        check_status(slice + 1, 32'hd, 32'h1f, $sformatf("slice %0d STATUS", slice));
        slice_read(slice, BIST_FAIL, value);
        if (value[7:6] != 2'b11)
          fail($sformatf("slice %0d BIST_FAIL reads %h without bits 7:6", slice, value));
        $display("INFO slice %0d BIST_FAIL %h", slice, value);
      end
      else begin
        check_status(slice + 1, 32'h5, 32'h1f, $sformatf("slice %0d STATUS", slice));
        u_ring.check(slice + 1, BIST_FAIL, 0, '1, $sformatf("slice %0d BIST_FAIL", slice));
      end
      golden.slice_bist_done(slice);
    end
    golden.top_bist_done();

    // every tested word ends at 0, then flows and rules are loaded again
    for (int slice = 0; slice < 4; slice++)
      check_rule(slice, (slice == 0) ? 255 : rule_list[slice]);
    check_flow(flows[0][1][0]);
    check_flow(4095);
    if (stuck) begin
      int distance[3];
      int span[3];
      distance = '{0, 0, 0};
      span = '{300, 300, 300};
      rule_list = '{7, 130};
      for (int slice = 0; slice < 4; slice++)
        foreach (rule_list[index])
          program_rule(slice, rule_list[index],
                       make_rule(1 + 2 * index, distance, span, 0, 0, OP_NONE, 0, index + 1));
    end
    else begin
      rule_list = '{64, 128};
      for (int slice = 0; slice < 4; slice++)
        foreach (rule_list[index])
          program_rule(slice, rule_list[index], words[slice][index]);
    end
    program_all_flows(flows);
    for (int slice = 0; slice < 4; slice++)
      check_rule(slice, rule_list[slice & 1]);
    for (int half = 0; half < 2; half++)
      for (int slice = 0; slice < 4; slice++)
        check_flow(flows[half][slice][0]);
    top_write(CONTROL, 0);
    random_traffic(flows, rule_list, stuck ? 20 : 30, 1500);
    u_stream.drain(40000, "traffic after BIST");
    check_counters("after BIST");
  endtask

  // directed cases

  localparam int TEST_RULE = 60;
  localparam logic [31:0] TEST_VALUE = 32'ha5c3_0f96;
  localparam int RESET_FLOW = 5;
  localparam int AHEAD_FIRST = 110;
  localparam int AHEAD_LAST = 150;
  localparam int SLOT_FIRST = 60;
  localparam int SLOT_LAST = 110;

  task automatic run_review();
    int flows[2][4][$];
    int distance[3];
    int span[3];
    int test_rules[$];
    logic [31:0] value;
    int flow;
    int seq;
    int stray;
    bit row_lost;

    power_on();
    check_sweep_running();
    for (int slice = 0; slice < 4; slice++) begin
      distance = '{0, 0, 0};
      span = '{0, 0, 0};
      program_rule(slice, 1, make_rule(1, distance, span, 0, 0, OP_NONE, 0, 5));
      program_rule(slice, TEST_RULE, make_rule(1, distance, span, 1, 3, OP_EQUAL, TEST_VALUE, 12));
    end
    distance = '{0, 1, 0};
    span = '{100, 10, 0};
    program_rule(1, 20, make_rule(3, distance, span, 0, 0, OP_NONE, 0, 7));
    distance = '{1, 0, 0};
    span = '{20, 0, 0};
    program_rule(1, 21, make_rule(2, distance, span, 0, 0, OP_NONE, 0, 8));
    distance = '{1, 0, 0};
    span = '{40, 0, 0};
    program_rule(1, 22, make_rule(2, distance, span, 1, 0, OP_EQUAL, 32'h90, 9));
    distance = '{0, 0, 0};
    span = '{0, 0, 0};
    program_rule(1, 255, make_rule(1, distance, span, 0, 0, OP_NONE, 0, 31));
    wait_ready();
    pick_flows(2, flows);
    for (int half = 0; half < 2; half++)
      for (int slice = 0; slice < 4; slice++)
        foreach (flows[half][slice][index])
          if (flows[half][slice][index] == RESET_FLOW)
            flows[half][slice][index] = spare_flow(flows, 1);
    stray = spare_flow(flows, 0);
    program_all_flows(flows);
    pause_level();
    program_flow(RESET_FLOW, 1, 2);
    program_flow(stray, 1, 3);
    resume_level();
    test_rules = '{1, TEST_RULE};

    // R1: the third packet of one flow is offered while the first is in flight
    begin
      packet_plan plans[5];
      flow = flows[0][1][0];
      for (int index = 0; index < 5; index++) begin
        plans[index] = new(64);
        plans[index].flow = flow;
        plans[index].fill(source);
        plans[index].add(1, 0, 3 + index);
        plans[index].early = index >= 2;
        u_stream.submit(plans[index]);
      end
      plans[0].hold_eop = 1;
      while (!plans[1].started)
        @(posedge core_strobe);
      u_stream.cycles(60);
      if (plans[0].finished || plans[2].beats_accepted > 1 || pkt_tvalid !== 1'b1 ||
          pkt_tready !== 1'b0)
        fail($sformatf("R1: third packet of flow %0d has %0d beats taken, pkt_tready %b, while the first is in flight",
                       flow, plans[2].beats_accepted, pkt_tready));
      check_flow(flow);
      $display("INFO case R1 back-to-back packets: flow %0d, third packet held after %0d beat while the first was in flight, errors %0d",
               flow, plans[2].beats_accepted, errors);
      u_stream.release_ends();
      u_stream.drain(3000, "R1 back-to-back packets");
    end

    // R2 and R3: event in the cycle after the first beat, three contents with one hit
    begin
      packet_plan plan;
      logic [63:0] hand[$];
      longint on_time;
      on_time = u_stream.quick_on_time;
      plan = new(300);
      plan.flow = flows[1][1][0];
      plan.seq = 40;
      plan.fill(source);
      plan.quick_event = 1;
      plan.add(20, 0, 10);
      plan.add(20, 0, 30);
      plan.add(20, 1, 100);
      plan.add(20, 2, 105);
      hand.push_back(make_alert(KIND_HIT, 0, 7, plan.flow, 40, 20, 105));
      golden.expect_by_hand(plan.flow, 40, hand);
      u_stream.submit(plan);
      u_stream.drain(3000, "three-content rule");
      if (u_stream.quick_on_time != on_time + 1)
        fail("R2: first event of an idle link not taken in the cycle after its first beat");
      $display("INFO case R3 chain 10/30, 100, 105 with the first event one cycle after the first beat, errors %0d",
               errors);
    end

    // R7 and R5: 16 early starts and one late second content, then rule 255
    begin
      packet_plan plan;
      logic [63:0] hand[$];
      plan = new(400);
      plan.flow = flows[1][1][1];
      plan.seq = 3;
      plan.fill(source);
      for (int index = 1; index <= 16; index++)
        plan.add(21, 0, 10 * index);
      plan.add(21, 1, 170);
      plan.add(255, 0, 399);
      hand.push_back(make_alert(KIND_RULE, 1, 8, plan.flow, 3, 21, 0));
      hand.push_back(make_alert(KIND_HIT, 0, 31, plan.flow, 3, 255, 399));
      golden.expect_by_hand(plan.flow, 3, hand);
      u_stream.submit(plan);
      u_stream.drain(3000, "rule-incomplete record");
      $display("INFO case R7 16 early content-0 candidates give a rule-incomplete record, errors %0d",
               errors);
      $display("INFO case R5 rule 255 hit after rule 21, errors %0d", errors);
    end

    // S1: a byte test decides between two chains of one start
    begin
      packet_plan plan;
      logic [63:0] hand[$];
      plan = new(64);
      plan.flow = flows[0][1][1];
      plan.seq = 200;
      plan.fill(source);
      plan.data[21] = 8'h00;
      plan.data[31] = 8'h90;
      plan.add(22, 0, 10);
      plan.add(22, 1, 20);
      plan.add(22, 1, 30);
      hand.push_back(make_alert(KIND_HIT, 0, 9, plan.flow, 200, 22, 30));
      golden.expect_by_hand(plan.flow, 200, hand);
      u_stream.submit(plan);
      u_stream.drain(3000, "byte test");
      $display("INFO case S1 byte test fails at 20 and passes at 30, errors %0d", errors);
    end

    // S5: a hit of a rule without a byte test while the next packet of its slice streams in
    // Operator 0 reads no window line, so its hit never waits for the line writes of the next
    // packet and must come out long before that packet's 96 beats are written.
    begin
      packet_plan first;
      packet_plan second;
      logic [63:0] hand[$];
      longint alerts;
      longint hit_cycle;
      first = new(64);
      first.flow = flows[0][0][0];
      first.seq = 9;
      first.fill(source);
      first.add(1, 0, 40);
      second = new(3072);
      second.flow = flows[1][0][0];
      second.seq = 12;
      second.fill(source);
      hand.push_back(make_alert(KIND_HIT, 0, 5, first.flow, 9, 1, 40));
      golden.expect_by_hand(first.flow, 9, hand);
      alerts = golden.alerts;
      u_stream.submit(first);
      u_stream.submit(second);
      wait (first.started);
      hit_cycle = -1;
      while (hit_cycle < 0 && u_stream.cycle < first.start_cycle + 3000) begin
        @(posedge core_strobe);
        if (golden.alerts != alerts)
          hit_cycle = u_stream.cycle;
      end
      if (hit_cycle < 0)
        fail("S5: hit of rule 1 never came");
      else if (!second.started || second.beats_done)
        fail($sformatf("S5: hit of rule 1 came after %0d of the %0d beats of the next packet of slice 0",
                       second.beats_accepted, second.beats()));
      $display("INFO case S5 rule without a byte test hit %0d cycles after its packet started, %0d of %0d beats of the next packet written, errors %0d",
               hit_cycle - first.start_cycle, second.beats_accepted, second.beats(), errors);
      u_stream.drain(3000, "S5 hit beside line writes");
    end

    // R6: a full reorder region
    begin
      packet_plan plan;
      logic [63:0] hand[$];
      plan = new(1100);
      plan.flow = flows[0][1][0];
      plan.seq = 17;
      plan.fill(source);
      for (int index = 0; index < 72; index++)
        plan.add(1, 0, 1000 - 10 * index);
      plan.add(1, 0, 1050);
      hand.push_back(make_alert(KIND_HIT, 1, 5, plan.flow, 17, 1, 370));
      hand.push_back(make_alert(KIND_PACKET, 0, 0, plan.flow, 17, 0, 0));
      golden.expect_by_hand(plan.flow, 17, hand);
      u_stream.submit(plan);
      u_stream.drain(3000, "full reorder region");
      $display("INFO case R6 72 matches into one region, errors %0d", errors);
    end

    // R4: several flows on one slice, packets under 1 KB, the first end held until four are open
    begin
      packet_plan first;
      longint events;
      longint begun;
      u_stream.open_most = 0;
      events = u_stream.events_accepted;
      begun = u_stream.cycle;
      for (int index = 0; index < 24; index++) begin
        packet_plan plan;
        int slice_rules[$];
        int total;
        int length;
        slice_rules = '{1, 20, 21, 22, 255};
        total = source.range(1, 20);
        length = source.range(1, 1023);
        plan = random_packet(flows[index & 1][1][(index >> 1) & 1], length, 1, slice_rules, total,
                             60, 20);
        if (index == 0) begin
          plan.hold_eop = 1;
          first = plan;
        end
        u_stream.submit(plan);
      end
      while (u_stream.open_count < 4 && u_stream.cycle < begun + 2000)
        @(posedge core_strobe);
      first.hold_eop = 0;
      u_stream.drain(8000, "several flows on one slice");
      if (u_stream.open_most < 4)
        fail($sformatf("R4: at most %0d packets open at once on slice 1", u_stream.open_most));
      $display("INFO case R4 24 packets of 4 flows on slice 1, up to %0d open at once, %0d events in %0d cycles, errors %0d",
               u_stream.open_most, u_stream.events_accepted - events, u_stream.cycle - begun,
               errors);
    end

    // R2: every event on one flow-table SRAM, 64-byte packets, first events one cycle after the first beat
    begin
      longint on_time;
      longint late;
      longint strays;
      longint low;
      longint idle;
      longint begun;
      on_time = u_stream.quick_on_time;
      idle = u_stream.valid_low_cycles;
      late = u_stream.quick_late;
      strays = u_stream.strays_sent;
      low = u_stream.ready_low_cycles;
      begun = u_stream.cycle;
      u_stream.stray_flow = stray;
      for (int index = 0; index < 48; index++) begin
        packet_plan plan;
        int slice;
        slice = source.below(4);
        plan = random_packet(flows[0][slice][index & 1], 64, slice, test_rules, source.range(1, 3),
                             50, 10);
        plan.quick_event = index % 3 == 1;
        u_stream.submit(plan);
      end
      sent_out(12000);
      if (u_stream.quick_on_time == on_time)
        fail("R2: no first event taken in the cycle after its first beat under load");
      $display("INFO case R2 48 packets of 64 bytes on even flows, %0d stray events, evt_valid low %0d and evt_ready low %0d of %0d cycles, %0d first events in the next cycle and %0d later, errors %0d",
               u_stream.strays_sent - strays, u_stream.valid_low_cycles - idle,
               u_stream.ready_low_cycles - low, u_stream.cycle - begun,
               u_stream.quick_on_time - on_time,
               u_stream.quick_late - late, errors);
      u_stream.stray_flow = -1;
      u_stream.drain(12000, "R2 one flow-table SRAM");
    end

    // S3: both slots of one flow back to back while other flows keep its SRAM busy
    begin
      packet_plan plans[4];
      longint low;
      longint idle;
      longint begun;
      low = u_stream.ready_low_cycles;
      idle = u_stream.valid_low_cycles;
      begun = u_stream.cycle;
      flow = flows[0][2][1];
      u_stream.stray_flow = stray;
      for (int index = 0; index < 4; index++) begin
        int slice;
        slice = source.below(4);
        u_stream.submit(random_packet(flows[0][slice][0], 64, slice, test_rules, 3, 50, 10));
      end
      // each packet passes its test at its own place and fails at the other three
      for (int index = 0; index < 4; index++) begin
        logic [63:0] hand[$];
        plans[index] = new(64);
        plans[index].flow = flow;
        plans[index].seq = index;
        plans[index].early = index >= 2;
        plans[index].quick_event = index < 2;
        plans[index].fill(source);
        for (int place = 0; place < 4; place++) begin
          logic [31:0] field;
          field = (place == index) ? TEST_VALUE : ~TEST_VALUE;
          for (int part = 0; part < 4; part++)
            plans[index].data[9 + 12 * place + part] = field[31 - 8 * part -: 8];
        end
        plans[index].add(TEST_RULE, 0, 8 + 12 * ((index + 1) % 4));
        plans[index].add(TEST_RULE, 0, 8 + 12 * index);
        hand.push_back(make_alert(KIND_HIT, 0, 12, flow, index, TEST_RULE, 8 + 12 * index));
        golden.expect_by_hand(flow, index, hand);
        u_stream.submit(plans[index]);
      end
      for (int index = 0; index < 4; index++) begin
        int slice;
        slice = source.below(4);
        u_stream.submit(random_packet(flows[0][slice][0], 64, slice, test_rules, 3, 50, 10));
      end
      sent_out(6000);
      $display("INFO case S3 flow %0d sequences 0 to 3 back to back on a busy SRAM, evt_valid low %0d and evt_ready low %0d of %0d cycles, errors %0d",
               flow, u_stream.valid_low_cycles - idle, u_stream.ready_low_cycles - low,
               u_stream.cycle - begun, errors);
      u_stream.stray_flow = -1;
      u_stream.drain(6000, "S3 both slots under load");
      check_flow(flow);
    end

    // R3: random three- and four-content rules with candidates around each chain
    begin
      int rule_numbers[4];
      longint hits;
      longint incomplete;
      longint dead_ends;
      rule_numbers = '{40, 41, 42, 43};
      for (int index = 0; index < 4; index++) begin
        int width;
        logic [2:0] op;
        logic [31:0] compare;
        for (int link = 0; link < 3; link++) begin
          distance[link] = source.range(1, 8);
          span[link] = distance[link] + source.range(4, 24);
        end
        width = source.below(2);
        op = (index == 1) ? OP_EQUAL : (index == 3) ? OP_ANY_BIT : OP_NONE;
        compare = (source.word() & ((32'd1 << (8 * (width + 1))) - 1)) | 32'd1;
        program_rule(3, rule_numbers[index], make_rule(3 + index / 2, distance, span,
                                                       source.range(0, 6), width, op, compare,
                                                       10 + index));
      end
      hits = golden.hits_seen;
      incomplete = golden.rule_records_seen;
      dead_ends = golden.dead_ends;
      for (int index = 0; index < 16; index++) begin
        packet_plan plan;
        plan = new(source.range(200, 900));
        plan.flow = flows[index & 1][3][(index >> 1) & 1];
        plan.fill(source);
        for (int chain = 0; chain < 2; chain++) begin
          int rule;
          int first;
          int last;
          int end_offset;
          int offset;
          bit pass;
          rule = rule_numbers[source.below(4)];
          first = plan.match_list.size();
          pass = source.chance(60);
          offset = source.below(plan.length / 2);
          void'(plant_chain(plan, rule, golden.rules[3][rule], offset, 16, pass, source, end_offset));
          last = plan.match_list.size();
          for (int at = first; at < last; at++) begin
            match_t element;
            int copies;
            element = plan.match_list[at];
            copies = source.range(0, 2);
            for (int copy = 0; copy < copies; copy++) begin
              int offset;
              offset = element.offset + source.range(-12, 12);
              if (offset >= 0 && offset < plan.length)
                plan.add(rule, element.content, offset);
            end
          end
        end
        plan.shuffle(source);
        u_stream.submit(plan);
      end
      u_stream.drain(8000, "R3 random rules");
      if (golden.dead_ends == dead_ends)
        fail("R3: no search met a dead end");
      $display("INFO case R3 random rules of 3 and 4 contents: %0d hits, %0d rule-incomplete records, %0d dead ends, errors %0d",
               golden.hits_seen - hits, golden.rule_records_seen - incomplete,
               golden.dead_ends - dead_ends, errors);
    end

    // S4: a hit with overflow, a rule-incomplete record and a packet-incomplete record last
    begin
      packet_plan plan;
      logic [63:0] hand[$];
      plan = new(1100);
      plan.flow = flows[1][1][0];
      plan.seq = 77;
      plan.fill(source);
      for (int index = 1; index <= 16; index++)
        plan.add(21, 0, 10 * index);
      plan.add(21, 1, 170);
      for (int index = 0; index < 55; index++)
        plan.add(1, 0, 200 + 10 * index);
      plan.add(255, 0, 1030);
      hand.push_back(make_alert(KIND_HIT, 1, 5, plan.flow, 77, 1, 200));
      hand.push_back(make_alert(KIND_RULE, 1, 8, plan.flow, 77, 21, 0));
      hand.push_back(make_alert(KIND_HIT, 0, 31, plan.flow, 77, 255, 1030));
      hand.push_back(make_alert(KIND_PACKET, 0, 0, plan.flow, 77, 0, 0));
      golden.expect_by_hand(plan.flow, 77, hand);
      u_stream.submit(plan);
      u_stream.drain(3000, "S4 record kinds");
      $display("INFO case S4 hit, rule-incomplete and packet-incomplete records of one packet, errors %0d",
               errors);
    end

    // L1: every lane of every slice, two rows each, with crowded shares
    begin
      int rows[8];
      int slice_rules[4][$];
      logic [127:0] slice_words[4][$];
      int lane_contents[8];
      longint hits;
      longint incomplete;
      longint lost;
      longint drops;
      rows = '{6, 22, 3, 25, 10, 27, 14, 29};
      lane_contents = '{1, 2, 3, 4, 2, 4, 2, 3};
      hits = golden.hits_seen;
      incomplete = golden.rule_records_seen;
      lost = 0;
      drops = 0;
      for (int slice = 0; slice < 4; slice++) begin
        lost -= golden.candidates_lost[slice];
        drops -= golden.region_drops[slice];
      end
      for (int slice = 0; slice < 4; slice++)
        for (int pass = 0; pass < 2; pass++)
          for (int lane = 0; lane < 8; lane++) begin
            int width;
            int test_offset;
            logic [2:0] op;
            logic [31:0] value;
            // the links take bounds that never overlap, so a mixed-up link cannot pass a chain
            for (int link = 0; link < 3; link++) begin
              distance[link] = 1 + 12 * link + source.below(4);
              span[link] = distance[link] + source.range(2, 8);
            end
            width = source.below(2);
            op = (lane % 3 == 0) ? OP_NONE : (lane % 3 == 1) ? OP_ANY_BIT : OP_NOT_EQUAL;
            value = source.word() | 32'd1;
            test_offset = source.range(0, 6);
            slice_rules[slice].push_back(8 * rows[2 * slice + pass] + lane);
            slice_words[slice].push_back(make_rule(lane_contents[lane], distance, span, test_offset,
                                                   width, op, value, 10 + lane));
          end
      program_slices_beside(slice_rules, slice_words);
      for (int slice = 0; slice < 4; slice++) begin
        int lane_rules[$];
        packet_plan plans[7];
        lane_rules = slice_rules[slice];
        for (int index = 0; index < 6; index++) begin
          plans[index] = new(source.range(300, 900));
          plans[index].flow = flows[index & 1][slice][(index >> 1) & 1];
          plans[index].fill(source);
          for (int chain = 0; chain < 10; chain++) begin
            int rule;
            int first;
            int last;
            int end_offset;
            int offset;
            bit pass;
            rule = lane_rules[(chain < 8) ? chain : source.below(16)];
            first = plans[index].match_list.size();
            pass = source.chance(60);
            offset = source.below(plans[index].length / 2);
            void'(plant_chain(plans[index], rule, golden.rules[slice][rule], offset, 16, pass, source,
                              end_offset));
            last = plans[index].match_list.size();
            for (int at = first; at < last; at++) begin
              int offset;
              offset = plans[index].match_list[at].offset + source.range(-12, 12);
              if (source.chance(50) && offset >= 0 && offset < plans[index].length)
                plans[index].add(rule, plans[index].match_list[at].content, offset);
            end
          end
          // more candidates than the shares of two rules hold
          for (int crowd = 0; crowd < 2; crowd++) begin
            int rule;
            int center;
            rule = lane_rules[(crowd == 0) ? (index + 5) % 8 : source.below(16)];
            center = source.below(plans[index].length - 40);
            repeat (source.range(14, 22)) begin
              int offset;
              offset = center + source.below(40);
              plans[index].add(rule, source.below(lane_contents[rule % 8]), offset);
            end
          end
          plans[index].shuffle(source);
        end

        // chains of the two rows of lane 7 side by side, in offset order, so that the lane
        // leaves each row and comes back to it
        for (int pair = 0; pair < 3; pair++) begin
          int start;
          int end_offset;
          start = source.below(plans[5].length / 2);
          void'(plant_chain(plans[5], lane_rules[7], golden.rules[slice][lane_rules[7]], start, 16,
                            1, source, end_offset));
          void'(plant_chain(plans[5], lane_rules[15], golden.rules[slice][lane_rules[15]],
                            start + 1, 16, 1, source, end_offset));
        end
        // ties are broken by rule and content, because simulators differ in how they sort equal keys
        plans[5].match_list.sort(match) with ({32'(match.offset), 32'(match.rule), 32'(match.content)});

        // eight second contents of lane 6 in rising order, of which only the last two follow
        // the first content within its bounds
        begin
          int low;
          int high;
          int base;
          link_bounds(golden.rules[slice][lane_rules[6]], 1, low, high);
          plans[6] = new(source.range(200, 400));
          plans[6].flow = flows[1][slice][1];
          plans[6].fill(source);
          base = 20 + source.below(plans[6].length - 40);
          plans[6].add(lane_rules[6], 0, base + 6 - low);
          for (int step = 0; step < 8; step++)
            plans[6].add(lane_rules[6], 1, base + step);
        end

        // a third content of lane 5 just past its link's bound, behind two earlier ones, must
        // not complete the chain
        begin
          logic [127:0] word;
          int low;
          int high;
          int start;
          int second;
          int third;
          word = golden.rules[slice][lane_rules[5]];
          start = plans[6].length - 100;
          link_bounds(word, 1, low, high);
          second = start + low;
          link_bounds(word, 2, low, high);
          third = second + high + 1;
          link_bounds(word, 3, low, high);
          plans[6].add(lane_rules[5], 0, start);
          plans[6].add(lane_rules[5], 1, second);
          plans[6].add(lane_rules[5], 2, start - 3);
          plans[6].add(lane_rules[5], 2, start - 2);
          plans[6].add(lane_rules[5], 2, third);
          plans[6].add(lane_rules[5], 3, third + low);
          void'(shape_test(plans[6], word, third + low, 1, source));
        end

        // the later packets meet their first events at once in the contexts left beside the held
        // one, and the second fills its region
        plans[0].hold_eop = 1;
        for (int index = 1; index < 7; index++)
          plans[index].quick_event = 1;
        repeat (70)
          plans[1].add(lane_rules[0], 0, source.below(plans[1].length));
        foreach (plans[index])
          u_stream.submit(plans[index]);
        while (!plans[1].finished && !plans[1].beats_done)
          @(posedge core_strobe);
        u_stream.cycles(200);
        u_stream.release_ends();
        u_stream.drain(12000, $sformatf("every lane of slice %0d", slice));
      end
      for (int slice = 0; slice < 4; slice++) begin
        lost += golden.candidates_lost[slice];
        drops += golden.region_drops[slice];
      end
      $display("INFO case L1 every lane of every slice at rows 6 and 22, 3 and 25, 10 and 27, 14 and 29: %0d hits, %0d rule-incomplete records, %0d candidates lost, %0d region drops, errors %0d",
               golden.hits_seen - hits, golden.rule_records_seen - incomplete, lost, drops, errors);
    end

    // J1: packets of slice 0 whose first event, in the last region, follows the first beat at
    // once, while a held packet keeps the lowest context and stray lookups delay the starts
    begin
      packet_plan held;
      longint drops;
      drops = golden.region_drops[0];
      held = random_packet(flows[0][0][0], 700, 0, test_rules, 3, 50, 10);
      held.hold_eop = 1;
      u_stream.submit(held);
      u_stream.stray_flow = stray;
      for (int index = 0; index < 24; index++) begin
        packet_plan plan;
        plan = new(3200);
        plan.flow = (index % 3 == 0) ? flows[0][0][1] : flows[1][0][index % 3 - 1];
        plan.fill(source);
        plan.quick_event = 1;
        repeat (66 + source.below(4))
          plan.add(1, 0, 3072 + source.below(128));
        plan.add(TEST_RULE, 0, source.below(3072));
        u_stream.submit(plan);
      end
      wait (held.beats_done);
      u_stream.cycles(400);
      u_stream.stray_flow = -1;
      u_stream.release_ends();
      u_stream.drain(12000, "J1 first events beside a held packet");
      $display("INFO case J1 24 packets of slice 0 with full last regions and first events at once beside a held packet, %0d region drops, errors %0d",
               golden.region_drops[0] - drops, errors);
    end

    // H1: starts and ends of many even flows while stray lookups keep their SRAM busy, so the
    // posted writes pile up and evt_ready must fall before the buffer overflows
    begin
      int even_flows[$];
      bit taken[4096];
      longint low;
      longint begun;
      for (int half = 0; half < 2; half++)
        for (int slice = 0; slice < 4; slice++)
          foreach (flows[half][slice][index])
            taken[flows[half][slice][index]] = 1;
      taken[RESET_FLOW] = 1;
      taken[stray] = 1;
      pause_level();
      while (even_flows.size() < 24) begin
        flow = 2 * source.below(2048);
        if (!taken[flow]) begin
          taken[flow] = 1;
          program_flow(flow, 1, even_flows.size() % 4);
          even_flows.push_back(flow);
        end
      end
      resume_level();
      low = u_stream.ready_low_cycles;
      begun = u_stream.cycle;
      u_stream.stray_flow = stray;
      for (int index = 0; index < 96; index++)
        u_stream.submit(random_packet(even_flows[index % 24], 64, index % 4, test_rules,
                                      source.range(1, 3), 50, 10));
      sent_out(6000);
      if (!u_stream.idle_packets())
        fail($sformatf("H1: packets still unsent %0d cycles into the stray lookups, evt_ready low %0d cycles",
                       u_stream.cycle - begun, u_stream.ready_low_cycles - low));
      $display("INFO case H1 96 packets of 24 even flows under stray lookups, evt_ready low %0d of %0d cycles, errors %0d",
               u_stream.ready_low_cycles - low, u_stream.cycle - begun, errors);
      u_stream.stray_flow = -1;
      u_stream.drain(12000, "H1 posted writes of many flows");
      foreach (even_flows[index])
        check_flow(even_flows[index]);
    end

    // C1: with alert_ready held at 0, slice 0 must spend all 256 of its credits
    begin
      int credit_rules[$];
      logic [127:0] credit_words[$];
      logic [31:0] sent;
      distance = '{0, 0, 0};
      span = '{0, 0, 0};
      for (int index = 0; index < 16; index++) begin
        credit_rules.push_back(160 + index);
        credit_words.push_back(make_rule(1, distance, span, 0, 0, OP_NONE, 0, 20 + index));
      end
      program_rules_beside(credit_rules, credit_words);
      u_stream.alert_percent = 0;
      for (int index = 0; index < 24; index++) begin
        packet_plan plan;
        plan = new(128);
        plan.flow = flows[index & 1][0][(index >> 1) & 1];
        plan.fill(source);
        foreach (credit_rules[rule])
          plan.add(credit_rules[rule], 0, source.below(128));
        plan.shuffle(source);
        u_stream.submit(plan);
      end
      slice_read(0, RECORDS, value);
      sent = value;
      sent_out(6000);
      u_stream.cycles(2000);
      slice_read(0, RECORDS, value);
      sent = value - sent;
      if (sent < 32'd256)
        fail($sformatf("C1: slice 0 sent %0d records with 408 ready and alert_ready at 0, fewer than its 256 credits",
                       sent));
      u_stream.alert_percent = 100;
      u_stream.drain(12000, "C1 credits");
      $display("INFO case C1 slice 0 sent %0d records before the first alert was taken, errors %0d",
               sent, errors);
    end

    // both slots of one flow held together
    begin
      packet_plan first;
      packet_plan second;
      flow = flows[1][3][0];
      seq = 2 * source.below(128);
      first = new(64);
      first.flow = flow;
      first.seq = seq;
      first.hold_eop = 1;
      first.add(1, 0, 9);
      second = new(64);
      second.flow = flow;
      second.seq = seq + 1;
      second.hold_eop = 1;
      second.add(1, 0, 11);
      u_stream.submit(first);
      u_stream.submit(second);
      wait (second.started);
      u_stream.cycles(40);
      check_flow(flow);
      top_read(FLOW_BASE + flow, value);
      if (value[3] !== 1'b1 || value[12] !== 1'b1)
        fail($sformatf("FLOW %0d reads %h with both slots in flight", flow, value));
      u_stream.release_ends();
      u_stream.drain(3000, "both slots");
      check_flow(flow);
    end
    check_counters("before the core reset");

    // S2: flow 5 sequence 0 in flight at a core reset, then flow 5 with an even sequence
    begin
      packet_plan held;
      packet_plan again;
      logic [63:0] hand[$];
      held = new(700);
      held.flow = RESET_FLOW;
      held.seq = 0;
      held.fill(source);
      held.hold_eop = 1;
      held.add(1, 0, 650);
      u_stream.submit(held);
      wait (held.started);
      u_stream.cycles(60);
      check_flow(RESET_FLOW);
      top_read(FLOW_BASE + RESET_FLOW, value);
      if (value[3] !== 1'b1 || value[11:4] !== 8'd0)
        fail($sformatf("S2: FLOW %0d reads %h with sequence 0 in flight", RESET_FLOW, value));
      core_reset(45000);
      ring_cycles(RING_SETTLE);
      wait_ready();
      check_flow(RESET_FLOW);
      again = new(90);
      again.flow = RESET_FLOW;
      again.seq = 2;
      again.fill(source);
      again.add(1, 0, 80);
      hand.push_back(make_alert(KIND_HIT, 0, 5, RESET_FLOW, 2, 1, 80));
      golden.expect_by_hand(RESET_FLOW, 2, hand);
      u_stream.submit(again);
      u_stream.drain(3000, "S2 after a core reset");
      check_flow(RESET_FLOW);
      $display("INFO case S2 flow %0d sequence 2 taken after a core reset with sequence 0 in flight, errors %0d",
               RESET_FLOW, errors);
    end
    check_counters("after the directed cases");

    // L2: a packet with no candidates solved between a long solve and a packet whose first rows
    // are fetched ahead. Its end of packet is swept over the end of the long solve, so that the
    // words fetched ahead are still on their way at the empty solve and at the next one.
    begin
      int long_rules[$];
      int ahead_rules[$];
      longint hits;
      distance = '{0, 0, 0};
      span = '{0, 0, 0};
      for (int row = 1; row <= 12; row++) begin
        long_rules.push_back(8 * row + 5);
        program_rule(0, 8 * row + 5, make_rule(1, distance, span, 0, 0, OP_NONE, 0, 14));
      end
      for (int lane = 0; lane < 8; lane++)
        if (lane != 5) begin
          ahead_rules.push_back(160 + lane);
          program_rule(0, 160 + lane, make_rule(1, distance, span, 0, 0, OP_NONE, 0, 15));
        end
      hits = golden.hits_seen;
      for (int delay = AHEAD_FIRST; delay <= AHEAD_LAST; delay++) begin
        packet_plan long_solve;
        packet_plan empty;
        packet_plan ahead;
        long_solve = new(64);
        long_solve.flow = flows[0][0][0];
        long_solve.fill(source);
        foreach (long_rules[index])
          long_solve.add(long_rules[index], 0, source.below(64));
        empty = new(64);
        empty.flow = flows[0][0][1];
        empty.fill(source);
        ahead = new(64);
        ahead.flow = flows[1][0][0];
        ahead.fill(source);
        foreach (ahead_rules[index])
          ahead.add(ahead_rules[index], 0, source.below(64));
        ahead.hold_eop = 1;
        u_stream.submit(long_solve);
        u_stream.submit(empty);
        u_stream.submit(ahead);
        wait (long_solve.finished);
        u_stream.cycles(delay);
        ahead.hold_eop = 0;
        // a lost row leaves slice 0 waiting for it, so the sweep ends at the first miss
        begin
          int errors_before;
          errors_before = errors;
          u_stream.drain(3000, $sformatf("L2 end of packet %0d cycles after the long solve's", delay));
          row_lost = errors != errors_before;
          if (row_lost)
            break;
        end
      end
      $display("INFO case L2 empty solve between a long solve and rows fetched ahead, ends swept over %0d to %0d cycles, %0d hits, errors %0d",
               AHEAD_FIRST, AHEAD_LAST, golden.hits_seen - hits, errors);
    end

    if (row_lost)
      $display("INFO case L3 left out, slice 0 still waits for the row lost in L2");

    // L3: as L2, with two packets without candidates. The long solve ends with a byte test that
    // waits behind the line writes of a held packet, so the second empty solve waits for its
    // packet slot while the next packet's first rows are fetched ahead, and that packet's solve
    // follows it at once. The held packet is let go at swept times.
    if (!row_lost) begin
      int long_rules[$];
      int ahead_rules[$];
      longint hits;
      for (int row = 1; row <= 12; row++)
        long_rules.push_back(8 * row + 5);
      program_rule(0, 101, make_rule(1, distance, span, 0, 0, OP_EQUAL, 32'h5a, 14));
      ahead_rules = '{160, 161, 162, 163};
      hits = golden.hits_seen;
      for (int delay = SLOT_FIRST; delay <= SLOT_LAST; delay++) begin
        packet_plan long_solve;
        packet_plan empty[2];
        packet_plan ahead;
        packet_plan writes;
        long_solve = new(64);
        long_solve.flow = flows[0][0][0];
        long_solve.fill(source);
        foreach (long_rules[index])
          long_solve.add(long_rules[index], 0, source.below(64));
        for (int index = 0; index < 2; index++) begin
          empty[index] = new(64);
          empty[index].flow = flows[0][0][1];
          empty[index].fill(source);
        end
        ahead = new(64);
        ahead.flow = flows[1][0][0];
        ahead.fill(source);
        foreach (ahead_rules[index])
          ahead.add(ahead_rules[index], 0, source.below(64));
        writes = new(2048);
        writes.flow = flows[1][0][1];
        writes.fill(source);
        u_stream.submit(long_solve);
        u_stream.submit(empty[0]);
        u_stream.submit(empty[1]);
        u_stream.submit(ahead);
        wait (ahead.started);
        u_stream.hold_packets = 1;
        u_stream.submit(writes);
        wait (long_solve.finished);
        u_stream.cycles(delay);
        u_stream.hold_packets = 0;
        begin
          int errors_before;
          errors_before = errors;
          u_stream.drain(3000, $sformatf("L3 line writes %0d cycles after the long solve's end of packet", delay));
          if (errors != errors_before)
            break;
        end
      end
      $display("INFO case L3 two empty solves between a long solve and rows fetched ahead, line writes swept over %0d to %0d cycles, %0d hits, errors %0d",
               SLOT_FIRST, SLOT_LAST, golden.hits_seen - hits, errors);
    end
  endtask

  // every submitted packet has ended on evt_
  task automatic sent_out(int limit);
    longint deadline;
    deadline = u_stream.cycle + limit;
    while (!u_stream.idle_packets() && u_stream.cycle < deadline)
      @(posedge core_strobe);
  endtask

  // a flow of one half that no pool holds
  function automatic int spare_flow(ref int flows[2][4][$], input int half);
    int flow;
    bit taken;
    flow = 4096 + half;
    do begin
      flow -= 2;
      taken = flow == RESET_FLOW;
      for (int group = 0; group < 2; group++)
        for (int slice = 0; slice < 4; slice++)
          foreach (flows[group][slice][index])
            if (flows[group][slice][index] == flow)
              taken = 1;
    end while (taken);
    return flow;
  endfunction

  // random rules and match_list

  task automatic run_random();
    int flows[2][4][$];
    int rule_list[4][$];
    int slice_rules[$];
    int invalid_flow;

    power_on();
    check_sweep_running();
    for (int slice = 0; slice < 4; slice++) begin
      slice_rules = rule_list[slice];
      random_rules(slice, 4, slice_rules);
      rule_list[slice] = slice_rules;
    end
    wait_ready();
    pick_flows(2, flows);
    invalid_flow = 1 + 2 * source.below(2047);
    while (flows[1][1][0] == invalid_flow || flows[1][1][1] == invalid_flow)
      invalid_flow = (invalid_flow + 2) & 4095;
    pause_level();
    program_flow(invalid_flow, 0, 1);
    resume_level();
    program_all_flows(flows);
    for (int round = 0; round < 3; round++) begin
      if (round != 0)
        for (int slice = 0; slice < 4; slice++) begin
          slice_rules = rule_list[slice];
          random_rules(slice, 2, slice_rules);
          rule_list[slice] = slice_rules;
        end
      u_stream.alert_percent = (round == 1) ? 100 : 40 + source.below(50);
      for (int index = 0; index < 60; index++) begin
        packet_plan plan;
        int half;
        int slice;
        int length;
        int total;
        int flow;
        half = source.below(2);
        slice = source.below(4);
        length = source.chance(70) ? source.range(1, 400) : source.range(401, 4096);
        total = source.range(1, source.chance(10) ? 90 : 30);
        flow = flows[half][slice][source.below(2)];
        plan = random_packet(flow, length, slice, rule_list[slice], total, 50, 30);
        if (source.chance(10))
          plan.flow = invalid_flow;
        if (source.chance(10) && plan.match_list.size() != 0)
          for (int copy = 0; copy < 3; copy++)
            plan.match_list.push_back(plan.match_list[source.below(plan.match_list.size())]);
        if (source.chance(8))
          for (int extra = 0; extra < 40; extra++) begin
            int offset;
            offset = source.below(length);
            plan.add(rule_list[slice][0], source.below(2), offset);
          end
        u_stream.submit(plan);
      end
      u_stream.drain(60000, $sformatf("random round %0d", round));
      check_counters($sformatf("after random round %0d", round));
    end
    $display("INFO random: %0d packets, %0d hits, %0d rule records, %0d packet records",
             golden.packets_judged, golden.hits_seen, golden.rule_records_seen,
             golden.packet_records_seen);
  endtask

  // replaces the oldest rules of a slice with new random ones
  task automatic random_rules(int slice, int count, inout int rule_list[$]);
    for (int index = 0; index < count; index++) begin
      int rule;
      int prio;
      logic [2:0] op;
      rule = source.below(256);
      op = source.chance(8) ? OP_DISABLED : 3'(source.below(7));
      if (rule_list.size() >= 4)
        void'(rule_list.pop_front());
      rule_list.push_back(rule);
      prio = source.below(32);
      program_rule(slice, rule, random_rule(source, source.range(1, 4), op, prio));
    end
  endtask

  // every flow in one flow-table half, short packets

  task automatic run_adversarial();
    int flows[2][4][$];
    int rule_list[$];
    power_on();
    check_sweep_running();
    traffic_setup(flows, rule_list, 4);
    wait_ready();
    for (int slice = 0; slice < 4; slice++)
      flows[1][slice] = flows[0][slice];
    program_all_flows(flows);
    u_stream.pool = flows;
    u_stream.alert_percent = 70;
    for (int index = 0; index < 500; index++) begin
      packet_plan plan;
      int slice;
      int total;
      slice = source.below(4);
      total = source.range(1, 4);
      if (index % 2 == 0)
        plan = random_packet(-1, 64, 0, rule_list, total, 50, 20);
      else
        plan = random_packet(flows[0][slice][source.below(2)], 64, slice, rule_list, total, 50, 20);
      u_stream.submit(plan);
    end
    u_stream.drain(40000, "adversarial");
    check_counters("after the adversarial traffic");
    $display("INFO adversarial: evt_ready low %0d of %0d cycles", u_stream.ready_low_cycles,
             u_stream.cycle);
  endtask

  // drain and context release

  localparam int LAST_RULE = 161;
  localparam int NEXT_RULE = 162;
  localparam int CHAIN_RULE = 171;
  localparam int TAIL_RULE = 173;
  localparam logic [31:0] NEXT_VALUE = 32'h5a69_f00d;

  int drain_flows[2][4][$];
  int drain_flow_turn;
  int drain_stray;
  int drain_slow[8][$];
  int drain_hits[$];
  int drain_lane_hits[8][$];
  int drain_record_rules[$];
  bit drain_watch;
  longint drain_first_stalls;
  bit drain_reading;
  bit drain_reader_done;
  int drain_reads;
  string drain_cases;

  // cycles in which a first beat is offered and not taken
  always @(posedge core_strobe)
    if (drain_watch && pkt_tvalid === 1'b1 && pkt_tready === 1'b0)
      if (u_stream.streaming != null)
        if (u_stream.streaming.beats_accepted == 0)
          drain_first_stalls++;

  function automatic int drain_flow();
    int flow;
    flow = drain_flows[drain_flow_turn & 1][0][(drain_flow_turn >> 1) & 3];
    drain_flow_turn++;
    return flow;
  endfunction

  function automatic int drain_half_flow(int half);
    int flow;
    flow = drain_flows[half][0][drain_flow_turn & 3];
    drain_flow_turn++;
    return flow;
  endfunction

  function automatic packet_plan drain_packet(int flow, int length);
    packet_plan plan;
    plan = new(length);
    plan.flow = flow;
    plan.fill(source);
    return plan;
  endfunction

  // matches of one-content rules of lanes 0 to 6, in offset range low to high
  function automatic void add_hits(packet_plan plan, int count, int low, int high);
    for (int index = 0; index < count; index++) begin
      int rule;
      int offset;
      rule = drain_hits[source.below(drain_hits.size())];
      offset = source.range(low, high);
      plan.add(rule, 0, offset);
    end
  endfunction

  function automatic packet_plan drain_holder();
    packet_plan plan;
    plan = drain_packet(drain_flow(), 64);
    add_hits(plan, 1, 0, 63);
    plan.hold_eop = 1;
    return plan;
  endfunction

  // four candidates of every content of three four-content rules of one lane, every path valid and every
  // byte test failing, so that the lane searches for a long time
  function automatic packet_plan slow_packet(int lane);
    packet_plan plan;
    plan = drain_packet(drain_flow(), 1500);
    for (int rule = 0; rule < 3; rule++)
      for (int content = 0; content < 4; content++)
        for (int copy = 0; copy < 4; copy++)
          plan.add(drain_slow[lane][rule], content, 300 * rule + 40 * content + 3 * copy + 5);
    plan.shuffle(source);
    return plan;
  endfunction

  // bytes that pass a four-byte equal test one byte past the match
  function automatic void plant_value(packet_plan plan, int offset, logic [31:0] value);
    for (int part = 0; part < 4; part++)
      plan.data[offset + 1 + part] = value[31 - 8 * part -: 8];
  endfunction

  task automatic wait_started(packet_plan plan, int limit, string what);
    longint deadline;
    deadline = u_stream.cycle + limit;
    while (!plan.started && u_stream.cycle < deadline)
      @(posedge core_strobe);
    if (!plan.started)
      fail($sformatf("%s not taken in %0d cycles", what, limit));
  endtask

  task automatic wait_finished(packet_plan plan, int limit, string what);
    longint deadline;
    deadline = u_stream.cycle + limit;
    while (!plan.finished && u_stream.cycle < deadline)
      @(posedge core_strobe);
    if (!plan.finished)
      fail($sformatf("%s not taken in %0d cycles", what, limit));
  endtask

  task automatic wait_sent(packet_plan plan, int limit, string what);
    longint deadline;
    deadline = u_stream.cycle + limit;
    while (!(plan.beats_done && plan.next_match == plan.match_list.size()) &&
           u_stream.cycle < deadline)
      @(posedge core_strobe);
    if (!plan.beats_done || plan.next_match != plan.match_list.size())
      fail($sformatf("%s: %0d of %0d beats and %0d of %0d matches sent in %0d cycles", what,
                     plan.beats_accepted, plan.beats(), plan.next_match, plan.match_list.size(),
                     limit));
  endtask

  task automatic drain_rules();
    int rule_lists[4][$];
    logic [127:0] word_lists[4][$];
    int distance[3];
    int span[3];

    // long searches in lanes 3 and 7
    distance = '{1, 1, 1};
    span = '{200, 200, 200};
    foreach (drain_slow[lane])
      drain_slow[lane].delete();
    for (int row = 1; row <= 3; row++)
      for (int lane = 3; lane < 8; lane += 4) begin
        drain_slow[lane].push_back(8 * row + lane);
        rule_lists[0].push_back(8 * row + lane);
        word_lists[0].push_back(make_rule(4, distance, span, 0, 3, OP_EQUAL, 32'h0bad_cafe, 3));
      end

    // one-content hits in every lane
    distance = '{0, 0, 0};
    span = '{0, 0, 0};
    drain_hits.delete();
    for (int index = 0; index < 2; index++)
      for (int lane = 0; lane < 8; lane++) begin
        int rule;
        rule = 8 * (5 + index) + lane;
        drain_lane_hits[lane].push_back(rule);
        if (lane != 7)
          drain_hits.push_back(rule);
        rule_lists[0].push_back(rule);
        word_lists[0].push_back(make_rule(1, distance, span, 0, 0, OP_NONE, 0, 4 + lane + 8 * index));
      end

    // byte tests, a chain and a tail
    rule_lists[0].push_back(LAST_RULE);
    word_lists[0].push_back(make_rule(1, distance, span, 1, 3, OP_EQUAL, TEST_VALUE, 25));
    rule_lists[0].push_back(NEXT_RULE);
    word_lists[0].push_back(make_rule(1, distance, span, 1, 3, OP_EQUAL, NEXT_VALUE, 26));
    rule_lists[0].push_back(TAIL_RULE);
    word_lists[0].push_back(make_rule(1, distance, span, 0, 0, OP_NONE, 0, 27));
    rule_lists[0].push_back(FILLER_RULE);
    word_lists[0].push_back(make_rule(1, distance, span, 0, 0, OP_DISABLED, 0, 0));
    distance = '{1, 0, 0};
    span = '{300, 0, 0};
    rule_lists[0].push_back(CHAIN_RULE);
    word_lists[0].push_back(make_rule(2, distance, span, 0, 0, OP_NONE, 0, 28));

    // one-content rules of lane 1 in slices 1 to 3
    distance = '{0, 0, 0};
    span = '{0, 0, 0};
    drain_record_rules.delete();
    for (int row = 1; row <= 8; row++) begin
      drain_record_rules.push_back(8 * row + 1);
      for (int slice = 1; slice < 4; slice++) begin
        rule_lists[slice].push_back(8 * row + 1);
        word_lists[slice].push_back(make_rule(1, distance, span, 0, 0, OP_NONE, 0, 8 + row));
      end
    end
    program_slices_beside(rule_lists, word_lists);
  endtask

  // +cases=F3,F9 runs only those cases, for a look at one of them
  function automatic bit case_listed(string cases, string name);
    int from;
    if (cases == "")
      return 1;
    from = 0;
    for (int at = 0; at <= cases.len(); at++)
      if (at == cases.len() || cases[at] == ",") begin
        if (cases.substr(from, at - 1) == name)
          return 1;
        from = at + 1;
      end
    return 0;
  endfunction

  function automatic bit drain_case(string name);
    return case_listed(drain_cases, name);
  endfunction

  task automatic run_drain();
    if (!$value$plusargs("cases=%s", drain_cases))
      drain_cases = "";
    power_on();
    check_sweep_running();
    drain_rules();
    wait_ready();
    $display("INFO drain setup: rules of slice 0 written by cycle %0d, sweep %0d cycles", u_stream.cycle,
             sweep_cycles);
    pick_flows(4, drain_flows);
    drain_stray = spare_flow(drain_flows, 0);
    program_all_flows(drain_flows);
    pause_level();
    program_flow(drain_stray, 1, 3);
    resume_level();
    drain_flow_turn = 0;
    u_stream.alert_percent = 100;

    if (drain_case("tickets"))
      drain_tickets();
    if (drain_case("records"))
      drain_records();
    if (drain_case("F1"))
      drain_scope();
    if (drain_case("F2"))
      drain_empty();
    if (drain_case("F3"))
      drain_room();
    if (drain_case("F4"))
      drain_held_end();
    if (drain_case("F5"))
      drain_rate_mix();
    if (drain_case("F6"))
      drain_rate_lane();
    if (drain_case("F7"))
      drain_admission();
    if (drain_case("F9"))
      drain_follow();
    check_counters("after the drain cases");
    if (drain_case("F10")) begin
      drain_bist();
      check_counters("after the BIST starts");
    end
    $display("INFO drain: %0d core cycles", u_stream.cycle);
  endtask

  // a slice-0 packet whose six alerts fill the merger's output while alert_ready is low, so that its ticket
  // stays at the head and every later end of packet goes into the ticket store
  function automatic packet_plan drain_blocker();
    packet_plan plan;
    plan = drain_packet(drain_flows[0][0][0], 64);
    for (int index = 0; index < 6; index++)
      plan.add(drain_hits[index], 0, 9 * index + 4);
    return plan;
  endfunction

  // tickets stored behind a held head, seven a round from the reset on, so that the store's write pointer runs
  // through its first group twice. Each stored ticket's slice follows its place in the store and changes
  // between the two passes, and every packet has one alert, so a ticket written to the wrong entry, or an entry
  // left stale, sends the merger to another slice's packet and its alerts out of order.
  task automatic drain_tickets();
    int stored;
    int turn[4];
    stored = 0;
    turn = '{default: 0};
    for (int round = 0; round < 10; round++) begin
      packet_plan blocker;
      packet_plan plan;
      blocker = drain_blocker();
      u_stream.alert_percent = 0;
      u_stream.submit(blocker);
      wait_finished(blocker, 1000, "ticket round blocker");
      for (int index = 0; index < 7; index++) begin
        int slice;
        slice = (stored + 1 + 2 * (stored >> 6)) & 3;
        plan = drain_packet(drain_flows[turn[slice] & 1][slice][1 + ((turn[slice] >> 1) % 3)], 64);
        turn[slice]++;
        if (slice == 0)
          add_hits(plan, 1, 0, 63);
        else
          plan.add(drain_record_rules[stored & 7], 0, source.below(64));
        u_stream.submit(plan);
        stored++;
      end
      wait_finished(plan, 2000, "ticket round last packet");
      u_stream.cycles(20);
      u_stream.alert_percent = 100;
      u_stream.drain(4000, $sformatf("tickets %0d to %0d stored behind a held head", stored - 7, stored - 1));
    end
    $display("INFO case tickets %0d tickets stored behind a held head over ten rounds, errors %0d", stored, errors);
  endtask

  // lane 1 of slice 2 reports 16 hits of each of seven rules in every packet while the merger is held on a
  // slice-0 packet, so that slice 2's alert buffer and hit queues fill and the lane's record FIFO stays full
  // with a row still in progress. A round pushes an odd number of records into that FIFO, so the place at
  // which it fills moves through all eight entries over the eight rounds.
  task automatic drain_records();
    for (int round = 0; round < 8; round++) begin
      packet_plan blocker;
      packet_plan plans[4];
      packet_plan last;
      blocker = drain_blocker();
      u_stream.alert_percent = 0;
      u_stream.submit(blocker);
      wait_finished(blocker, 1000, "record round blocker");
      foreach (plans[index]) begin
        plans[index] = drain_packet(drain_flows[index & 1][2][index >> 1], 2048);
        for (int rule = 0; rule < 7; rule++)
          for (int copy = 0; copy < 16; copy++)
            plans[index].add(drain_record_rules[rule], 0, 128 * copy + 17 * rule + source.below(8));
        plans[index].shuffle(source);
        u_stream.submit(plans[index]);
      end
      last = drain_packet(drain_flows[1][2][2], 64);
      last.add(drain_record_rules[7], 0, source.below(64));
      u_stream.submit(last);
      u_stream.cycles(1500);
      u_stream.alert_percent = 100;
      u_stream.drain(8000, $sformatf("record round %0d, slice 2 held behind a slice-0 packet", round));
    end
    $display("INFO case records eight rounds of 449 lane-1 hits in slice 2 held behind a full alert path, errors %0d",
             errors);
  endtask

  // F1: a short packet that closes while a long one drains, slice 0 full and the next packet waiting for
  // a credit. The second sweep lets the short packet in only after the long one ended, with stray lookups
  // delaying its start, so that its end of packet comes before its last beat is written.
  task automatic drain_scope();
    int least[2];
    int most[2];
    least = '{100000, 100000};
    most = '{0, 0};
    for (int late = 0; late < 2; late++)
      for (int gap = 0; gap <= 40; gap += 5) begin
        packet_plan long_packet;
        packet_plan short_packet;
        packet_plan holders[2];
        packet_plan next;
        long_packet = drain_packet(drain_flow(), 1500);
        add_hits(long_packet, 49, 0, 1499);
        long_packet.hold_eop = 1;
        short_packet = drain_packet(late ? drain_half_flow(0) : drain_flow(), 64);
        add_hits(short_packet, 3, 0, 63);
        short_packet.hold_eop = !late;
        short_packet.quick_event = late;
        foreach (holders[index])
          holders[index] = drain_holder();
        next = drain_packet(late ? drain_half_flow(0) : drain_flow(), 64);
        add_hits(next, 2, 0, 63);
        next.quick_event = 1;
        u_stream.submit(long_packet);
        if (!late) begin
          u_stream.submit(short_packet);
          foreach (holders[index])
            u_stream.submit(holders[index]);
          u_stream.submit(next);
          wait_sent(holders[1], 3000, "F1 holder");
          wait_sent(short_packet, 100, "F1 short packet");
        end
        wait_sent(long_packet, 3000, "F1 long packet");
        if (late) begin
          u_stream.hold_packets = 1;
          u_stream.submit(short_packet);
          foreach (holders[index])
            u_stream.submit(holders[index]);
          u_stream.submit(next);
        end
        long_packet.hold_eop = 0;
        wait_finished(long_packet, 200, "F1 end of the long packet");
        u_stream.cycles(gap);
        if (late) begin
          u_stream.stray_flow = drain_stray;
          u_stream.hold_packets = 0;
        end
        short_packet.hold_eop = 0;
        wait_started(next, 1000, "F1 first beat of the next packet");
        if (next.started) begin
          int wait_cycles;
          wait_cycles = int'(next.start_cycle - short_packet.start_cycle);
          if (wait_cycles < least[late])
            least[late] = wait_cycles;
          if (wait_cycles > most[late])
            most[late] = wait_cycles;
        end
        u_stream.cycles(100);
        u_stream.stray_flow = -1;
        u_stream.release_ends();
        u_stream.drain(4000, $sformatf("F1 short packet %0d cycles after the long one%s", gap,
                                       late ? ", late start" : ""));
      end
    $display("INFO case F1 short packet closed 0 to 40 cycles into a 49-match drain with slice 0 full, next first beat %0d to %0d cycles after the short packet's, with a late start %0d to %0d, errors %0d",
             least[0], most[0], least[1], most[1], errors);
  endtask

  // F2: short, empty and short packets on slice 0, every first beat taken to the end
  task automatic drain_empty();
    longint started;
    longint records;
    logic [31:0] value;
    started = u_stream.packets_started;
    slice_read(0, RECORDS, value);
    records = value;
    for (int index = 0; index < 198; index++) begin
      packet_plan plan;
      plan = drain_packet(drain_flow(), 64);
      add_hits(plan, (index % 3 == 0) ? 2 : (index % 3 == 1) ? 0 : 3, 0, 63);
      u_stream.submit(plan);
    end
    u_stream.drain(6000, "F2 empty packets");
    if (u_stream.packets_started - started != 198)
      fail($sformatf("F2: %0d of 198 packets started", u_stream.packets_started - started));
    slice_read(0, RECORDS, value);
    if (value - 32'(records) < 32'd198)
      fail($sformatf("F2: slice 0 sent %0d records for 198 packets", value - 32'(records)));
    $display("INFO case F2 198 packets of 2, 0 and 3 matches on slice 0, %0d records, errors %0d",
             value - 32'(records), errors);
  endtask

  // F3 and F8: lane 7 still searching when a 49-match packet brings eight lane-7 inserts from read
  // 23 to 33 on, so that the drain stalls near its end, and its last match sits alone in the last
  // quarter. The next packet, admitted on the credit, starts in that quarter. Both carry byte tests.
  // The long search ends its packet only once the long packet is in, so that its search is still
  // under way when the inserts come.
  task automatic drain_room();
    for (int lead = 0; lead <= 10; lead += 2) begin
      packet_plan slow;
      packet_plan middle;
      packet_plan long_packet;
      packet_plan holders[3];
      packet_plan next;
      int first;
      longint ended;
      slow = slow_packet(7);
      middle = drain_packet(drain_flow(), 64);
      add_hits(middle, 1, 0, 63);
      long_packet = drain_packet(drain_flow(), 3200);
      first = 22 + lead;
      add_hits(long_packet, first, 0, 1023);
      for (int index = 0; index < 8; index++)
        long_packet.add(drain_lane_hits[7][index & 1], 0, source.range(0, 1023));
      add_hits(long_packet, 48 - first - 8, 0, 1023);
      long_packet.add(LAST_RULE, 0, 3100);
      plant_value(long_packet, 3100, TEST_VALUE);
      foreach (holders[index])
        holders[index] = drain_holder();
      next = drain_packet(drain_flow(), 3200);
      next.quick_event = 1;
      next.add(NEXT_RULE, 0, 3090);
      plant_value(next, 3090, NEXT_VALUE);
      next.add(LAST_RULE, 0, 3120);
      add_hits(next, 2, 0, 3199);
      slow.hold_eop = 1;
      u_stream.submit(slow);
      u_stream.submit(middle);
      u_stream.submit(long_packet);
      foreach (holders[index])
        u_stream.submit(holders[index]);
      u_stream.submit(next);
      wait_sent(long_packet, 3000, "F3 long packet");
      slow.hold_eop = 0;
      wait_finished(long_packet, 1000, "F3 end of the long packet");
      ended = u_stream.cycle;
      wait_started(next, 2000, "F3 first beat of the next packet");
      $display("INFO case F3 lane-7 inserts at reads %0d to %0d: next packet's first beat %0d cycles after the long packet's end of packet",
               first + 1, first + 8, next.start_cycle - ended);
      u_stream.cycles(300);
      u_stream.release_ends();
      u_stream.drain(6000, $sformatf("F3 lane-7 inserts from read %0d", first + 1));
    end
    $display("INFO case F3 F8 held lane-7 inserts near the end of a drain, last match alone in its quarter, byte tests on both packets, errors %0d",
             errors);
  endtask

  // F4: lane 3 still searching when the next packet but one brings the match that completes a chain
  // of lane 3 first and a lane-5 match, or a match of a disabled rule, last
  task automatic drain_held_end();
    for (int round = 0; round < 4; round++) begin
      packet_plan slow;
      packet_plan middle;
      packet_plan chain;
      logic [63:0] hand[$];
      slow = slow_packet(3);
      middle = drain_packet(drain_flow(), 64);
      add_hits(middle, 1 + round, 0, 63);
      chain = drain_packet(drain_flow(), 600);
      chain.seq = 2 * round + 101;
      chain.add(CHAIN_RULE, 1, 250);
      chain.add(CHAIN_RULE, 0, 120 + round);
      chain.add(drain_lane_hits[0][0], 0, 30);
      chain.add(drain_lane_hits[6][1], 0, 40);
      chain.add((round & 1) ? FILLER_RULE : TAIL_RULE, 0, 500);
      hand.push_back(make_alert(KIND_HIT, 0, 4, chain.flow, chain.seq, drain_lane_hits[0][0], 30));
      hand.push_back(make_alert(KIND_HIT, 0, 18, chain.flow, chain.seq, drain_lane_hits[6][1], 40));
      hand.push_back(make_alert(KIND_HIT, 0, 28, chain.flow, chain.seq, CHAIN_RULE, 250));
      if (!(round & 1))
        hand.push_back(make_alert(KIND_HIT, 0, 27, chain.flow, chain.seq, TAIL_RULE, 500));
      golden.expect_by_hand(chain.flow, chain.seq, hand);
      slow.hold_eop = 1;
      u_stream.submit(slow);
      u_stream.submit(middle);
      u_stream.submit(chain);
      wait_sent(chain, 2000, "F4 chain packet");
      slow.hold_eop = 0;
      u_stream.drain(4000, $sformatf("F4 chain behind a long lane-3 search, %s last",
                                     (round & 1) ? "disabled rule" : "lane 5"));
    end
    $display("INFO case F4 chain of lane 3 completed by a held insert, lane-5 or disabled match last, errors %0d",
             errors);

    // with every lane idle the solve starts two cycles after the fill ends. Two matches that the drain drops go
    // directly before a lone match, so that every earlier insert has left by the second drop and the lone match
    // reaches its lane three cycles after it, in the cycle of the solve start. An end given one insert early
    // would leave that match out of the solve. Behind a single drop the insert before it leaves a cycle later
    // and hides the early end.
    for (int round = 0; round < 4; round++) begin
      packet_plan plan;
      int lone;
      int lone_prio;
      string dropped;
      logic [63:0] hand[$];
      plan = drain_packet(drain_flow(), 600);
      plan.seq = 2 * round + 111;
      lone = (round < 2) ? TAIL_RULE : drain_lane_hits[3][0];
      lone_prio = (round < 2) ? 27 : 7;
      plan.add(CHAIN_RULE, 1, 250);
      plan.add(CHAIN_RULE, 0, 120 + round);
      plan.add(drain_lane_hits[0][0], 0, 30);
      if (round & 1) begin
        plan.add(drain_lane_hits[6][1], 2, 400);
        plan.add(drain_lane_hits[2][0], 1, 410);
        dropped = "past their rule's count";
      end
      else begin
        plan.add(FILLER_RULE, 0, 400);
        plan.add(FILLER_RULE, 0, 410);
        dropped = "of a disabled rule";
      end
      plan.add(lone, 0, 500);
      hand.push_back(make_alert(KIND_HIT, 0, 4, plan.flow, plan.seq, drain_lane_hits[0][0], 30));
      if (round >= 2)
        hand.push_back(make_alert(KIND_HIT, 0, lone_prio, plan.flow, plan.seq, lone, 500));
      hand.push_back(make_alert(KIND_HIT, 0, 28, plan.flow, plan.seq, CHAIN_RULE, 250));
      if (round < 2)
        hand.push_back(make_alert(KIND_HIT, 0, lone_prio, plan.flow, plan.seq, lone, 500));
      golden.expect_by_hand(plan.flow, plan.seq, hand);
      u_stream.submit(plan);
      u_stream.drain(1000, $sformatf("F4 lone lane-%0d match behind two matches %s", (round < 2) ? 5 : 3, dropped));
    end
    $display("INFO case F4 lone lane-5 or lane-3 match last, behind two dropped matches, every lane idle, errors %0d",
             errors);
  endtask

  // F5: 49-match packets each behind a packet of seven rules, with rule reads on the ring
  task automatic drain_rate_mix();
    packet_plan plans[16];
    longint ended[16];
    longint begun;
    longint events;
    longint stalls;
    longint window;
    int most;
    for (int index = 0; index < 16; index++) begin
      if (index % 2 == 0) begin
        int picked[$];
        plans[index] = drain_packet(drain_flow(), 576);
        picked = drain_hits;
        for (int rule = 0; rule < 7; rule++) begin
          int at;
          at = source.below(picked.size());
          plans[index].add(picked[at], 0, source.below(576));
          plans[index].add(picked[at], 0, source.below(576));
          picked.delete(at);
        end
      end
      else begin
        plans[index] = drain_packet(drain_flow(), 1500);
        add_hits(plans[index], 49, 0, 1499);
      end
      plans[index].shuffle(source);
    end
    foreach (plans[index])
      u_stream.submit(plans[index]);
    begun = u_stream.cycle;
    events = u_stream.events_accepted;
    stalls = drain_first_stalls;
    drain_watch = 1;
    drain_reading = 1;
    drain_reader_done = 0;
    drain_reads = 0;
    fork
      begin
        while (drain_reading) begin
          check_rule(0, drain_hits[drain_reads % drain_hits.size()]);
          drain_reads++;
        end
        drain_reader_done = 1;
      end
    join_none
    for (int index = 0; index < 16; index++) begin
      wait_finished(plans[index], 4000, $sformatf("F5 end of packet %0d", index));
      ended[index] = u_stream.cycle;
    end
    window = u_stream.cycle - begun;
    drain_watch = 0;
    drain_reading = 0;
    most = 0;
    for (int index = 1; index < 15; index += 2)
      if (int'(plans[index + 1].start_cycle - ended[index]) > most)
        most = int'(plans[index + 1].start_cycle - ended[index]);
    u_stream.drain(4000, "F5 mix with rule reads");
    wait (drain_reader_done);
    $display("INFO case F5 8 pairs of a 14-match packet and a 49-match packet, %0d rule reads over the ring, %0d events in %0d cycles, longest wait from a long packet's end of packet to the next first beat %0d cycles, errors %0d",
             drain_reads, u_stream.events_accepted - events, window, most, errors);
    $display("FIGURE drain_f5_events_per_kcycle %0.1f",
             1000.0 * real'(u_stream.events_accepted - events) / real'(window));
    $display("FIGURE drain_f5_first_beat_wait_cycles %0d", drain_first_stalls - stalls);
  endtask

  // F6: a long lane-7 search, then a 1,500-byte packet with 14 matches of two lane-7 rules, then more
  task automatic drain_rate_lane();
    packet_plan slow;
    packet_plan wide;
    packet_plan rest[10];
    longint begun;
    longint events;
    longint stalls;
    longint window;
    slow = slow_packet(7);
    wide = drain_packet(drain_flow(), 1500);
    for (int index = 0; index < 14; index++)
      wide.add(drain_lane_hits[7][index & 1], 0, source.below(1500));
    add_hits(wide, 35, 0, 1499);
    wide.shuffle(source);
    foreach (rest[index]) begin
      rest[index] = drain_packet(drain_flow(), 576);
      add_hits(rest[index], 18, 0, 575);
    end
    begun = u_stream.cycle;
    events = u_stream.events_accepted;
    stalls = drain_first_stalls;
    drain_watch = 1;
    slow.hold_eop = 1;
    u_stream.submit(slow);
    u_stream.submit(wide);
    foreach (rest[index])
      u_stream.submit(rest[index]);
    wait_sent(wide, 2000, "F6 lane-7 packet");
    slow.hold_eop = 0;
    sent_out(4000);
    window = u_stream.cycle - begun;
    drain_watch = 0;
    u_stream.drain(4000, "F6 lane-7 inserts of a long packet");
    $display("INFO case F6 long lane-7 search, 14 lane-7 matches in a 49-match packet, 10 more packets, %0d events in %0d cycles, errors %0d",
             u_stream.events_accepted - events, window, errors);
    $display("FIGURE drain_f6_events_per_kcycle %0.1f",
             1000.0 * real'(u_stream.events_accepted - events) / real'(window));
    $display("FIGURE drain_f6_first_beat_wait_cycles %0d", drain_first_stalls - stalls);
  endtask

  // F7: three held packets in slice 0 and back-to-back short packets, the first time with stray lookups
  // delaying their starts, so only one of them may take the last context
  task automatic drain_admission();
    for (int round = 0; round < 2; round++) begin
      packet_plan holders[3];
      packet_plan burst[4];
      int taken;
      foreach (holders[index]) begin
        holders[index] = drain_packet(drain_flows[0][0][index], 64);
        add_hits(holders[index], 1, 0, 63);
        holders[index].hold_eop = 1;
        u_stream.submit(holders[index]);
      end
      wait_sent(holders[2], 1000, "F7 held packets");
      if (round == 0)
        u_stream.stray_flow = drain_stray;
      foreach (burst[index]) begin
        burst[index] = drain_packet((index < 2) ? drain_flows[0][0][3] : drain_flows[1][0][5 - index], 64);
        burst[index].quick_event = 1;
        add_hits(burst[index], 2, 0, 63);
        u_stream.submit(burst[index]);
      end
      u_stream.cycles(200);
      taken = 0;
      foreach (burst[index])
        if (burst[index].beats_accepted > 1)
          taken++;
      if (taken > 1)
        fail($sformatf("F7: %0d packets of slice 0 taken whole with three of its contexts held", taken));
      u_stream.stray_flow = -1;
      u_stream.release_ends();
      u_stream.drain(4000, "F7 back-to-back starts with one free context");
    end
    $display("INFO case F7 back-to-back 64-byte packets with one free context, with and without delayed starts, errors %0d",
             errors);
  endtask

  // F9: a long packet with an empty quarter directly followed by a short one, the long packet's last
  // read the only match of its rule
  task automatic drain_follow();
    for (int index = 0; index < 6; index++) begin
      packet_plan long_packet;
      packet_plan short_packet;
      long_packet = drain_packet(drain_flow(), 2300);
      add_hits(long_packet, 30, 0, 1023);
      add_hits(long_packet, 18, 2048, 2290);
      long_packet.shuffle(source);
      long_packet.add(LAST_RULE, 0, 2291);
      plant_value(long_packet, 2291, TEST_VALUE);
      short_packet = drain_packet(drain_flow(), 64);
      add_hits(short_packet, 1 + index % 3, 0, 63);
      short_packet.quick_event = 1;
      u_stream.submit(long_packet);
      u_stream.submit(short_packet);
    end
    u_stream.drain(6000, "F9 short packet after a long one");
    $display("INFO case F9 six 49-match packets with an empty quarter, each followed by a short packet, errors %0d",
             errors);
  endtask

  // F10: pause and a slice 0 BIST start posted at swept times after the end of a 49-match packet
  task automatic drain_bist();
    int refused;
    bit accepted;
    refused = 0;
    accepted = 0;
    for (int delay = 0; delay <= 300 && !accepted; delay += 6) begin
      packet_plan plan;
      int tags[2];
      bit found;
      ring_message_t message;
      logic [31:0] value;
      plan = drain_packet(drain_flow(), 1500);
      add_hits(plan, 48, 0, 1499);
      plan.add(LAST_RULE, 0, 1400);
      plant_value(plan, 1400, TEST_VALUE);
      u_stream.submit(plan);
      wait_finished(plan, 3000, "F10 end of packet");
      u_stream.cycles(delay);
      tags[0] = u_ring.take_tag();
      tags[1] = u_ring.take_tag();
      u_ring.post(TOP, 2, tags[0], CONTROL, 32'h1);
      u_ring.post(1, 2, tags[1], CONTROL, 32'h2);
      foreach (tags[index]) begin
        u_ring.await(tags[index], 400, found, message);
        if (!found)
          fail($sformatf("F10: no response to the %s", index ? "slice BIST start" : "pause"));
      end
      read_status(1, value, "F10 slice 0 STATUS after a BIST start");
      if (value[4])
        refused++;
      else begin
        accepted = 1;
        poll(1, STATUS, 32'h6, 32'h4, 2000, "F10 slice 0 BIST done");
        check_status(1, 32'h5, 32'h1f, "F10 slice 0 STATUS after its BIST");
        u_ring.check(1, BIST_FAIL, 0, '1, "F10 slice 0 BIST_FAIL");
        golden.slice_bist_done(0);
        $display("INFO case F10 BIST start %0d cycles after the end of packet accepted, %0d refused before it",
                 delay, refused);
      end
      top_write(CONTROL, 0);
      u_stream.drain(4000, $sformatf("F10 BIST start %0d cycles after the end of packet", delay));
    end
    if (!accepted)
      fail("F10: every BIST start was refused");
    $display("INFO case F10 slice BIST start swept over the end of a 49-match packet, %0d refused, errors %0d",
             refused, errors);
  endtask

  // drop bit

  localparam int DROP_RULE = 1;
  // gap windows of the clear sweeps, first reaches to aim at and step bounds
  localparam int TOP_GAP_FIRST = -3;
  localparam int TOP_GAP_LAST = 9;
  localparam int TOP_CLEAR_REACH = 15;
  localparam int TOP_CLEAR_STEPS = 48;
  localparam int SLICE_GAP_FIRST = -2;
  localparam int SLICE_GAP_LAST = 2;
  localparam int SLICE_CLEAR_REACH = 20;
  localparam int SLICE_CLEAR_STEPS = 24;

  int drop_flows[2][4][$];
  int drop_invalid;
  int drop_stray;

  function automatic logic [63:0] event_word(int flow, int seq, bit eop, int rule, int offset);
    logic [63:0] word;
    word = '0;
    word[11:0] = 12'(offset);
    word[21:14] = 8'(rule);
    word[29:22] = 8'(seq);
    word[41:30] = 12'(flow);
    word[42] = eop;
    return word;
  endfunction

  task automatic inject_taken(logic [63:0] word);
    u_stream.inject(word);
    while (u_stream.injected.size() != 0)
      @(posedge core_strobe);
  endtask

  task automatic drop_tables();
    int distance[3];
    int span[3];
    distance = '{0, 0, 0};
    span = '{0, 0, 0};
    for (int slice = 0; slice < 4; slice++) begin
      program_rule(slice, DROP_RULE, make_rule(1, distance, span, 0, 0, OP_NONE, 0, 5));
      program_rule(slice, FILLER_RULE, make_rule(1, distance, span, 0, 0, OP_DISABLED, 0, 0));
    end
  endtask

  task automatic drop_flow_table();
    program_all_flows(drop_flows);
    pause_level();
    program_flow(drop_invalid, 0, 1);
    program_flow(drop_stray, 1, 3);
    resume_level();
  endtask

  task automatic check_ids(string when);
    for (int hop = 0; hop < 5; hop++)
      u_ring.check(hop, ID, id_value(hop), '1, $sformatf("ID of hop %0d %s", hop, when));
  endtask

  task automatic check_drops(string when);
    for (int hop = 0; hop < 5; hop++)
      check_level(hop, when);
  endtask

  // the drop counters and the drop bit of one level
  task automatic check_level(int hop, string when);
    if (!golden.drop_settled(hop))
      fail($sformatf("model: drop bit of hop %0d not settled %s", hop, when));
    if (hop == TOP) begin
      u_ring.check(TOP, EVENTS_DROPPED, 32'(golden.events_dropped), '1, {"EVENTS_DROPPED ", when});
      u_ring.check(TOP, PACKETS_DROPPED, 32'(golden.packets_dropped), '1, {"PACKETS_DROPPED ", when});
    end
    else begin
      u_ring.check(hop, REGION_DROPS, 32'(golden.region_drops[hop - 1]), '1,
                   $sformatf("slice %0d REGION_DROPS %s", hop - 1, when));
      u_ring.check(hop, CANDIDATES_LOST, 32'(golden.candidates_lost[hop - 1]), '1,
                   $sformatf("slice %0d CANDIDATES_LOST %s", hop - 1, when));
    end
    check_status(hop, 0, 0, $sformatf("STATUS of hop %0d %s", hop, when));
  endtask

  // the directed cases must have dropped what they were written to drop
  function automatic void expect_drops(int hop, longint first, longint second, string what);
    longint counted[2];
    if (hop == TOP)
      counted = '{golden.events_dropped, golden.packets_dropped};
    else
      counted = '{golden.region_drops[hop - 1], golden.candidates_lost[hop - 1]};
    if (counted[0] != first || counted[1] != second)
      fail($sformatf("%s: model counts %0d and %0d drops at hop %0d, the case is written for %0d and %0d",
                     what, counted[0], counted[1], hop, first, second));
  endfunction

  // 70 matches of the disabled rule into the first quarter, six of them past a full region
  function automatic packet_plan region_packet(int flow);
    packet_plan plan;
    plan = new(1100);
    plan.flow = flow;
    plan.fill(source);
    for (int index = 0; index < 70; index++)
      plan.add(FILLER_RULE, 0, 3 + 13 * index);
    return plan;
  endfunction

  // 20 candidates of a one-content rule, four past its share of 16
  function automatic packet_plan share_packet(int flow, int base);
    packet_plan plan;
    plan = new(base + 400);
    plan.flow = flow;
    plan.fill(source);
    for (int index = 0; index < 20; index++)
      plan.add(DROP_RULE, 0, base + 17 * index);
    plan.shuffle(source);
    return plan;
  endfunction

  task automatic run_drop_status();
    power_on();
    check_sweep_running();
    drop_tables();
    wait_ready();
    pick_flows(2, drop_flows);
    drop_invalid = spare_flow(drop_flows, 1);
    drop_stray = spare_flow(drop_flows, 0);
    drop_flow_table();
    check_ids("after power-on");
    check_counters("after power-on");

    $display("INFO drop_status setup done at cycle %0d", u_stream.cycle);
    drop_top();
    $display("INFO drop_status top cases done at cycle %0d", u_stream.cycle);
    drop_slices();
    $display("INFO drop_status slice cases done at cycle %0d", u_stream.cycle);
    drop_paused();
    $display("INFO drop_status pause cases done at cycle %0d", u_stream.cycle);
    drop_bist();
    $display("INFO drop_status BIST done at cycle %0d", u_stream.cycle);
    drop_clear_top();
    $display("INFO drop_status top clear sweep done at cycle %0d", u_stream.cycle);
    drop_clear_slice(1);
    $display("INFO drop_status slice clear sweep done at cycle %0d", u_stream.cycle);
    drop_core_reset();
    $display("INFO drop_status core reset done at cycle %0d", u_stream.cycle);
    drop_ring_reset();
  endtask

  // top: each kind of drop alone, each cleared, then a packet drop and a drop again after its clear
  task automatic drop_top();
    string names[4];
    packet_plan plan;
    names = '{"a match of a flow that is not valid", "an end of packet of a flow that is not valid",
              "a match with no packet in flight", "an end of packet with no packet in flight"};
    for (int kind = 0; kind < 4; kind++) begin
      int flow;
      flow = (kind < 2) ? drop_invalid : drop_stray;
      inject_taken(event_word(flow, source.below(256), kind & 1, DROP_RULE, 5 + kind));
      u_stream.drain(2000, names[kind]);
      expect_drops(TOP, 1, 0, names[kind]);
      check_level(TOP, {"after ", names[kind]});
      check_drop_bits({"after ", names[kind]});
      top_write(CONTROL, 4);
      check_level(TOP, {"after the clear of ", names[kind]});
    end

    // a packet of a flow that is not valid, its end of packet held
    plan = new(200);
    plan.flow = drop_invalid;
    plan.fill(source);
    plan.hold_eop = 1;
    u_stream.submit(plan);
    wait_sent(plan, 1000, "dropped packet");
    u_stream.cycles(20);
    expect_drops(TOP, 0, 1, "a packet of a flow that is not valid");
    check_level(TOP, "after a packet of a flow that is not valid");
    u_ring.check(TOP, ID, TOP_ID, '1, "top ID with the drop bit set");
    top_write(CONTROL, 4);
    check_level(TOP, "after the clear of a dropped packet");
    u_stream.release_ends();
    u_stream.drain(2000, "end of the dropped packet");
    expect_drops(TOP, 1, 0, "the end of the dropped packet");
    check_level(TOP, "after a drop that follows a clear");
    $display("INFO drop_status top: four kinds of dropped event and a dropped packet, each cleared, errors %0d", errors);
  endtask

  // slices: region drops alone, a clear, then candidates lost alone
  task automatic drop_slices();
    for (int slice = 0; slice < 4; slice++) begin
      int flow;
      flow = drop_flows[slice & 1][slice][0];
      u_stream.submit(region_packet(flow));
      u_stream.drain(4000, $sformatf("region drops of slice %0d", slice));
      expect_drops(slice + 1, 6, 0, "region drops");
      check_level(slice + 1, "after region drops");
      check_drop_bits($sformatf("after region drops in slice %0d", slice));
      u_ring.check(slice + 1, ID, SLICE_ID, '1, "slice ID with the drop bit set");
      slice_write(slice, CONTROL, 4);
      check_level(slice + 1, "after the clear of region drops");
      u_stream.submit(share_packet(flow, 40));
      u_stream.drain(4000, $sformatf("candidates lost in slice %0d", slice));
      expect_drops(slice + 1, 0, 4, "candidates lost");
      check_level(slice + 1, "after candidates lost that follow a clear");
    end
    $display("INFO drop_status slices: region drops, a clear and candidates lost in each slice, errors %0d", errors);
  endtask

  // drops that the top's pipeline and a slice's drain count after the pause is taken
  task automatic drop_paused();
    logic [31:0] value;
    longint paused_at;
    int left;
    packet_plan plan;
    int slice;

    top_write(CONTROL, 4);
    for (int index = 0; index < 300; index++)
      u_stream.inject(event_word((index & 1) ? drop_invalid : drop_stray, source.below(256), 0, DROP_RULE,
                                 index));
    while (u_stream.injected.size() > 200)
      @(posedge core_strobe);
    top_write(CONTROL, 1);
    paused_at = u_stream.cycle;
    poll(TOP, STATUS, 1, 1, 2000, "paused and empty with dropped events in flight");
    left = u_stream.injected.size();
    u_stream.cycles(100);
    if (u_stream.injected.size() != left)
      fail("events taken while the top is paused");
    check_level(TOP, "while paused after a stream of dropped events");
    $display("INFO drop_status paused: %0d dropped events taken before the pause, the pause write answered at cycle %0d",
             300 - left, paused_at);

    // a packet of a flow that is not valid offered while paused
    top_write(CONTROL, 5);
    check_level(TOP, "after a clear while paused");
    plan = new(64);
    plan.flow = drop_invalid;
    plan.fill(source);
    plan.hold_eop = 1;
    u_stream.submit(plan);
    u_stream.cycles(300);
    check_level(TOP, "while paused with a dropped packet offered");
    $display("INFO drop_status paused: a packet of a flow that is not valid offered for 300 cycles while paused, %0d beats taken",
             plan.beats_accepted);
    top_write(CONTROL, 0);
    u_stream.release_ends();
    u_stream.drain(4000, "dropped events and packet after the pause");
    check_level(TOP, "after the pause");

    // candidates lost at the end of a long drain, the pause taken just after the end of packet
    slice = 2;
    slice_write(slice, CONTROL, 4);
    plan = new(4000);
    plan.flow = drop_flows[0][slice][0];
    plan.fill(source);
    for (int quarter = 0; quarter < 3; quarter++)
      for (int index = 0; index < 60; index++)
        plan.add(FILLER_RULE, 0, 1024 * quarter + 17 * index);
    for (int index = 0; index < 20; index++)
      plan.add(DROP_RULE, 0, 3100 + 17 * index);
    plan.shuffle(source);
    u_stream.submit(plan);
    wait_finished(plan, 4000, "long drain packet");
    top_write(CONTROL, 1);
    slice_read(slice, CANDIDATES_LOST, value);
    poll(TOP, STATUS, 1, 1, 2000, "paused and empty after a long drain");
    expect_drops(slice + 1, 0, 4, "candidates lost at the end of a drain");
    if (value >= 32'd4)
      fail($sformatf("slice %0d had counted all %0d lost candidates before the pause was taken", slice, value));
    check_level(slice + 1, "while paused after candidates lost in the pause");
    $display("INFO drop_status paused: slice %0d read CANDIDATES_LOST %0d just after the pause write, 4 once paused and empty",
             slice, value);
    top_write(CONTROL, 0);
    u_stream.drain(4000, "long drain packet");
    check_drops("after drops in a pause");
  endtask

  // every drop bit set, then kept through the slices' BIST and the top's pause around it
  task automatic drop_bist();
    inject_taken(event_word(drop_stray, 0, 1, DROP_RULE, 0));
    for (int slice = 0; slice < 4; slice++)
      u_stream.submit(share_packet(drop_flows[1][slice][0], 100));
    u_stream.drain(4000, "drops before BIST");
    check_drops("before BIST");
    pause_level();
    for (int slice = 0; slice < 4; slice++)
      slice_write(slice, CONTROL, 2);
    for (int slice = 0; slice < 4; slice++)
      check_status(slice + 1, 32'h2, 32'h1e, $sformatf("slice %0d STATUS while its BIST runs", slice));
    for (int slice = 0; slice < 4; slice++)
      poll(slice + 1, STATUS, 32'h6, 32'h4, 2000, $sformatf("slice %0d BIST done", slice));
    for (int slice = 0; slice < 4; slice++) begin
      check_status(slice + 1, 32'h5, 32'h1f, $sformatf("slice %0d STATUS after its BIST", slice));
      golden.slice_bist_done(slice);
    end
    check_status(TOP, 32'h1, 32'h1f, "top STATUS paused over the slices' BIST");
    top_write(CONTROL, 0);
    check_drops("after BIST");
    drop_tables();
  endtask

  // a clear of the top swept over the end of a run of dropped events. Four dropped events and then twelve
  // matches of a held packet are taken in consecutive cycles around the clear, so EVENTS places the clear
  // within the run, and EVENTS_DROPPED gives its lag behind EVENTS, which must be the same at every step. A step
  // whose last dropped event is counted in the cycle of the clear must leave EVENTS_DROPPED and the drop bit at 0.
  localparam int RUN_DROPS = 4;
  localparam int RUN_MATCHES = 12;
  localparam int HELD_MATCHES = 256;

  // the clear is taken a cycle earlier or later after its ring request depending on the phase of ring_clk, so a
  // fixed wait after the request skips gaps. Each step starts its run from a reach (wait plus gap) that an earlier
  // step measured and tries the other reaches seen when it misses. A sweep ends once every gap of its window has
  // been seen, and fails after a fixed number of steps.
  function automatic int next_gap(int seen[int], int first, int last);
    for (int gap = last; gap >= first; gap--)
      if (!seen.exists(gap))
        return gap;
    return first - 1;
  endfunction

  function automatic int pick_reach(int reaches[$], int tries, int guess);
    return (reaches.size() != 0) ? reaches[tries % reaches.size()] : guess;
  endfunction

  function automatic void add_reach(ref int reaches[$], input int reach);
    foreach (reaches[index])
      if (reaches[index] == reach)
        return;
    reaches.push_back(reach);
  endfunction

  function automatic string missing_gaps(int seen[int], int first, int last);
    string text;
    text = "";
    for (int gap = last; gap >= first; gap--)
      if (!seen.exists(gap))
        text = {text, $sformatf(" %0d", gap)};
    return text;
  endfunction

  task automatic hold_top_packet(ref packet_plan held);
    if (held != null) begin
      u_stream.release_ends();
      u_stream.drain(4000, "packet held over the top's clear");
    end
    held = new(4096);
    held.flow = drop_flows[0][0][1];
    held.fill(source);
    held.hold_eop = 1;
    u_stream.submit(held);
    wait_started(held, 2000, "packet held over the top's clear");
    wait_sent(held, 2000, "packet held over the top's clear");
  endtask

  task automatic drop_clear_top();
    packet_plan held;
    int seen[int];
    int tries[int];
    int reaches[$];
    int gaps[$];
    int counts[$];
    int guess;
    int steps;
    int lag_low;
    int lag_high;
    int hits;
    int placed;
    string pattern;

    held = null;
    placed = HELD_MATCHES;
    guess = TOP_CLEAR_REACH;
    steps = 0;
    pattern = "";
    while (steps < TOP_CLEAR_STEPS && next_gap(seen, TOP_GAP_FIRST, TOP_GAP_LAST) >= TOP_GAP_FIRST) begin
      int target;
      int delay;
      int tag;
      bit found;
      ring_message_t message;
      longint posted;
      longint clear_cycle;
      logic [31:0] events;
      logic [31:0] dropped;
      logic [31:0] packets;
      logic [31:0] status;

      // aim
      target = next_gap(seen, TOP_GAP_FIRST, TOP_GAP_LAST);
      if (!tries.exists(target))
        tries[target] = 0;
      delay = pick_reach(reaches, tries[target], guess) - target;
      tries[target]++;
      if (delay < 0)
        delay = 0;
      if (placed + RUN_MATCHES > HELD_MATCHES) begin
        hold_top_packet(held);
        placed = 0;
      end

      // clear over the run
      inject_taken(event_word(drop_stray, source.below(256), 0, DROP_RULE, 1));
      ring_cycles(source.below(4));
      tag = u_ring.take_tag();
      u_ring.post(TOP, 2, tag, CONTROL, 32'h4);
      wait (ring_in_valid === 1'b1);
      posted = u_stream.cycle;
      while (u_stream.cycle < posted + delay)
        @(posedge core_strobe);
      u_stream.raw_cycles.delete();
      for (int index = 0; index < RUN_DROPS; index++)
        u_stream.inject(event_word(drop_stray, index, 0, DROP_RULE, 2));
      for (int index = 0; index < RUN_MATCHES; index++) begin
        u_stream.inject(event_word(held.flow, held.seq, 0, FILLER_RULE,
                                   1024 * (placed / 64) + 15 * (placed % 64)));
        placed++;
      end
      while (u_stream.injected.size() != 0)
        @(posedge core_strobe);
      u_ring.await(tag, 400, found, message);
      if (!found || message.flit[0][15:8] != 8'h0a)
        fail($sformatf("clear of the top at step %0d answered with %s", steps,
                       found ? u_ring.show(message) : "nothing"));
      u_stream.cycles(12);

      // counters
      top_read(EVENTS, events);
      top_read(EVENTS_DROPPED, dropped);
      top_read(PACKETS_DROPPED, packets);
      top_read(STATUS, status);
      if (u_stream.raw_cycles.size() != RUN_DROPS + RUN_MATCHES ||
          u_stream.raw_cycles[RUN_DROPS + RUN_MATCHES - 1] != u_stream.raw_cycles[0] + RUN_DROPS + RUN_MATCHES - 1)
        fail($sformatf("step %0d of the top's clear: the run of events was not taken in consecutive cycles", steps));
      if (dropped > RUN_DROPS || events > RUN_DROPS + RUN_MATCHES || packets != 0)
        fail($sformatf("step %0d of the top's clear: EVENTS %0d, EVENTS_DROPPED %0d, PACKETS_DROPPED %0d after the run",
                       steps, events, dropped, packets));
      if (status[TOP_DROP_BIT] !== (dropped != 0 || packets != 0))
        fail($sformatf("step %0d of the top's clear: drop bit %b with EVENTS_DROPPED %0d and PACKETS_DROPPED %0d",
                       steps, status[TOP_DROP_BIT], dropped, packets));

      // the clear's cycle is known only while it falls inside the run
      if (events > 0 && events < RUN_DROPS + RUN_MATCHES) begin
        clear_cycle = u_stream.raw_cycles[RUN_DROPS + RUN_MATCHES - 1] - longint'(events);
        gaps.push_back(int'(clear_cycle - u_stream.raw_cycles[RUN_DROPS - 1]));
        counts.push_back(int'(dropped));
        seen[gaps[$]] = 1;
        add_reach(reaches, gaps[$] + delay);
        pattern = {pattern, $sformatf(" %0d:%0d", gaps[$], dropped)};
      end
      else begin
        if (reaches.size() == 0)
          guess = (events == 0) ? delay + RUN_MATCHES : delay - RUN_DROPS;
        pattern = {pattern, " -"};
      end
      steps++;
    end
    $display("INFO drop_status clear of the top: cycles from the last dropped event to the clear and EVENTS_DROPPED by step:%s",
             pattern);
    if (next_gap(seen, TOP_GAP_FIRST, TOP_GAP_LAST) >= TOP_GAP_FIRST)
      fail($sformatf("the sweep of the top's clear reached no step at gaps%s in %0d steps",
                     missing_gaps(seen, TOP_GAP_FIRST, TOP_GAP_LAST), steps));

    // the lag follows from every step whose clear fell inside its run
    lag_low = 0;
    lag_high = 1000;
    foreach (gaps[index])
      if (counts[index] == 0) begin
        if (gaps[index] < lag_high)
          lag_high = gaps[index];
      end
      else if (counts[index] == RUN_DROPS) begin
        if (gaps[index] + RUN_DROPS > lag_low)
          lag_low = gaps[index] + RUN_DROPS;
      end
      else begin
        if (counts[index] + gaps[index] > lag_low)
          lag_low = counts[index] + gaps[index];
        if (counts[index] + gaps[index] < lag_high)
          lag_high = counts[index] + gaps[index];
      end
    hits = 0;
    foreach (gaps[index])
      if (gaps[index] == lag_low)
        hits++;
    if (lag_low != lag_high)
      fail($sformatf("the sweep of the top's clear gives EVENTS_DROPPED a lag of %0d to %0d cycles, not one lag",
                     lag_low, lag_high));
    else if (hits == 0)
      fail("the sweep of the top's clear never counted the last dropped event in the cycle of the clear");
    $display("INFO drop_status clear of the top: EVENTS_DROPPED counts %0d cycles after EVENTS, the last drop counted in the cycle of the clear at %0d of %0d steps",
             lag_low, hits, steps);
    u_stream.release_ends();
    u_stream.drain(4000, "packet held over the top's clear");
    top_write(CONTROL, 4);
    check_level(TOP, "after the sweep of the top's clear");
  endtask

  // the same for a slice, with a region already full. Each step sends two matches into a free region, one into the
  // full region and three more into the free one, in consecutive cycles. Drops and written matches reach the slice's
  // counters at edge 7, so EVENTS places the clear and REGION_DROPS must count the drop exactly when it came after
  // the clear. A step whose clear falls in the cycle of the drop must leave REGION_DROPS and the drop bit at 0.
  localparam int WRITTEN_BEFORE = 2;
  localparam int WRITTEN_AFTER = 3;
  localparam int WRITTEN_MATCHES = 192;

  task automatic drop_clear_slice(int slice);
    packet_plan held;
    int seen[int];
    int tries[int];
    int reaches[$];
    int guess;
    int steps;
    int written;
    int hits;
    string pattern;

    held = new(4096);
    held.flow = drop_flows[1][slice][1];
    held.fill(source);
    for (int index = 0; index < 64; index++)
      held.add(FILLER_RULE, 0, 15 * index);
    held.hold_eop = 1;
    u_stream.submit(held);
    wait_sent(held, 2000, "packet with a full region");
    u_stream.cycles(20);
    guess = SLICE_CLEAR_REACH;
    steps = 0;
    written = 0;
    hits = 0;
    pattern = "";
    while (steps < SLICE_CLEAR_STEPS && next_gap(seen, SLICE_GAP_FIRST, SLICE_GAP_LAST) >= SLICE_GAP_FIRST) begin
      int target;
      int delay;
      int tag;
      int gap;
      bit found;
      ring_message_t message;
      longint posted;
      logic [31:0] events;
      logic [31:0] drops;
      logic [31:0] lost;
      logic [31:0] status;

      // aim
      target = next_gap(seen, SLICE_GAP_FIRST, SLICE_GAP_LAST);
      if (!tries.exists(target))
        tries[target] = 0;
      delay = pick_reach(reaches, tries[target], guess) - target;
      tries[target]++;
      if (delay < 0)
        delay = 0;
      if (written + WRITTEN_BEFORE + WRITTEN_AFTER > WRITTEN_MATCHES)
        fail($sformatf("the sweep of slice %0d's clear has filled the free regions of its packet", slice));

      // clear over the run
      inject_taken(event_word(held.flow, held.seq, 0, FILLER_RULE, 1000));
      ring_cycles(source.below(4));
      tag = u_ring.take_tag();
      u_ring.post(slice + 1, 2, tag, CONTROL, 32'h4);
      wait (ring_in_valid === 1'b1);
      posted = u_stream.cycle;
      while (u_stream.cycle < posted + delay)
        @(posedge core_strobe);
      u_stream.raw_cycles.delete();
      for (int index = 0; index < WRITTEN_BEFORE + 1 + WRITTEN_AFTER; index++)
        if (index == WRITTEN_BEFORE)
          u_stream.inject(event_word(held.flow, held.seq, 0, FILLER_RULE, 1001));
        else begin
          u_stream.inject(event_word(held.flow, held.seq, 0, FILLER_RULE,
                                     1024 * (1 + written / 64) + 15 * (written % 64)));
          written++;
        end
      while (u_stream.injected.size() != 0)
        @(posedge core_strobe);
      if (u_stream.raw_cycles.size() != WRITTEN_BEFORE + 1 + WRITTEN_AFTER ||
          u_stream.raw_cycles[WRITTEN_BEFORE + WRITTEN_AFTER] != u_stream.raw_cycles[0] + WRITTEN_BEFORE + WRITTEN_AFTER)
        fail($sformatf("step %0d of slice %0d's clear: the drop and the written matches were not taken in consecutive cycles",
                       steps, slice));
      u_ring.await(tag, 400, found, message);
      if (!found || message.flit[0][15:8] != 8'h0a)
        fail($sformatf("clear of slice %0d at step %0d answered with %s", slice, steps,
                       found ? u_ring.show(message) : "nothing"));
      u_stream.cycles(12);

      // counters
      slice_read(slice, EVENTS, events);
      slice_read(slice, REGION_DROPS, drops);
      slice_read(slice, CANDIDATES_LOST, lost);
      slice_read(slice, STATUS, status);
      if (events > WRITTEN_BEFORE + WRITTEN_AFTER || drops > 1 || lost != 0)
        fail($sformatf("step %0d of slice %0d's clear: EVENTS %0d, REGION_DROPS %0d, CANDIDATES_LOST %0d after %0d written matches and a drop",
                       steps, slice, events, drops, lost, WRITTEN_BEFORE + WRITTEN_AFTER));
      else if ((events > WRITTEN_AFTER && drops != 1) || (events < WRITTEN_AFTER && drops != 0))
        fail($sformatf("step %0d of slice %0d's clear: REGION_DROPS %0d with %0d written matches counted, %0d of them after the drop",
                       steps, slice, drops, events, WRITTEN_AFTER));
      if (status[SLICE_DROP_BIT] !== (drops != 0 || lost != 0))
        fail($sformatf("step %0d of slice %0d's clear: drop bit %b with REGION_DROPS %0d and CANDIDATES_LOST %0d",
                       steps, slice, status[SLICE_DROP_BIT], drops, lost));

      // cycles from the drop to the clear, known while the clear falls inside the run
      if (events > WRITTEN_AFTER)
        gap = WRITTEN_AFTER - int'(events) - 1;
      else if (events == WRITTEN_AFTER)
        gap = (drops != 0) ? -1 : 0;
      else
        gap = WRITTEN_AFTER - int'(events);
      if (events > 0 && events < WRITTEN_BEFORE + WRITTEN_AFTER) begin
        seen[gap] = 1;
        add_reach(reaches, gap + delay);
        if (gap == 0)
          hits++;
        pattern = {pattern, $sformatf(" %0d:%0d", gap, drops)};
      end
      else begin
        if (reaches.size() == 0)
          guess = (events == 0) ? delay + WRITTEN_AFTER : delay - WRITTEN_BEFORE - 1;
        pattern = {pattern, " -"};
      end
      steps++;
    end
    $display("INFO drop_status clear of slice %0d: cycles from the region drop to the clear and REGION_DROPS by step:%s",
             slice, pattern);
    if (next_gap(seen, SLICE_GAP_FIRST, SLICE_GAP_LAST) >= SLICE_GAP_FIRST)
      fail($sformatf("the sweep of slice %0d's clear reached no step at gaps%s in %0d steps", slice,
                     missing_gaps(seen, SLICE_GAP_FIRST, SLICE_GAP_LAST), steps));
    $display("INFO drop_status clear of slice %0d: the region drop fell in the cycle of the clear at %0d of %0d steps",
             slice, hits, steps);
    u_stream.release_ends();
    u_stream.drain(4000, "packet with a full region");
    slice_write(slice, CONTROL, 4);
    check_level(slice + 1, "after the sweep of the slice's clear");
  endtask

  // every drop bit set, then a core reset in a stream of drops at the top and into a full region of slice 0
  task automatic drop_core_reset();
    packet_plan held;
    inject_taken(event_word(drop_invalid, 0, 0, DROP_RULE, 0));
    for (int slice = 0; slice < 4; slice++)
      u_stream.submit(share_packet(drop_flows[0][slice][1], 200));
    u_stream.drain(4000, "drops before a core reset");
    check_drops("before a core reset");
    held = new(1100);
    held.flow = drop_flows[0][0][1];
    held.fill(source);
    for (int index = 0; index < 64; index++)
      held.add(FILLER_RULE, 0, 15 * index);
    held.hold_eop = 1;
    u_stream.submit(held);
    wait_sent(held, 2000, "packet with a full region");
    u_stream.cycles(20);
    for (int index = 0; index < 400; index++)
      u_stream.inject((index & 1) ? event_word(held.flow, held.seq, 0, FILLER_RULE, index) :
                                    event_word(drop_stray, source.below(256), 0, DROP_RULE, index));
    u_stream.cycles(100 + source.below(100));
    if (u_stream.injected.size() == 0)
      fail("the stream of drops ended before the core reset");
    core_reset(45000);
    ring_cycles(RING_SETTLE);
    check_sweep_running();
    check_ids("after a core reset");
    wait_ready();
    check_counters("after a core reset in a stream of drops");
  endtask

  // drops before a ring reset and in it, all kept, then a ring reset with none
  task automatic drop_ring_reset();
    inject_taken(event_word(drop_invalid, 0, 1, DROP_RULE, 0));
    u_stream.submit(share_packet(drop_flows[0][0][0], 300));
    u_stream.submit(region_packet(drop_flows[0][1][0]));
    u_stream.drain(4000, "drops before a ring reset");
    check_drops("before a ring reset");
    reset_moment();
    ring_rst_n = 0;
    u_stream.submit(share_packet(drop_flows[1][2][0], 300));
    u_stream.submit(region_packet(drop_flows[1][3][0]));
    for (int index = 0; index < 8; index++)
      u_stream.inject(event_word(drop_stray, source.below(256), index & 1, DROP_RULE, index));
    u_stream.drain(4000, "drops in a ring reset");
    #(50000);
    ring_rst_n = 1;
    ring_cycles(RING_SETTLE);
    check_ids("after a ring reset");
    check_drops("after drops in a ring reset");
    reset_moment();
    ring_rst_n = 0;
    #(50000);
    ring_rst_n = 1;
    ring_cycles(RING_SETTLE);
    check_counters("after a ring reset alone");
  endtask

  // ring reset with a register access waiting

  localparam int ACCESS_RULE = 5;
  localparam int ACCESS_FLOW = 1;
  localparam int ACCESS_READ_FLOW = 7;
  localparam int ACCESS_SLICE_FLOW = 3;

  task automatic ring_reset_alone();
    reset_moment();
    ring_rst_n = 0;
    #(40000);
    ring_rst_n = 1;
  endtask

  // a request that a ring reset cut must stay unanswered
  task automatic expect_lost(int tag, string what);
    ring_message_t message;
    if (u_ring.claim(tag, message))
      fail($sformatf("%s, cut by a ring reset, answered with %s", what, u_ring.show(message)));
  endtask

  function automatic packet_plan access_packet(int flow, int hits);
    packet_plan plan;
    plan = new(300);
    plan.flow = flow;
    plan.fill(source);
    for (int index = 0; index < hits; index++)
      plan.add(ACCESS_RULE, 0, 20 + 40 * index);
    plan.shuffle(source);
    return plan;
  endfunction

  task automatic run_access();
    int distance[3];
    int span[3];
    int tag;
    int address;
    int delay;

    power_on();
    check_sweep_running();
    distance = '{0, 0, 0};
    span = '{0, 0, 0};
    for (int slice = 0; slice < 4; slice++)
      program_rule(slice, ACCESS_RULE, make_rule(1, distance, span, 0, 0, OP_NONE, 0, 9));
    wait_ready();
    pause_level();
    program_flow(ACCESS_FLOW, 1, 1);
    program_flow(ACCESS_READ_FLOW, 1, 2);
    program_flow(ACCESS_SLICE_FLOW, 1, 0);
    resume_level();
    check_flow(ACCESS_FLOW);
    u_stream.alert_percent = 100;

    // a FLOW read waiting for the sweep, cut by a ring reset, then a CONTROL write, or a FLOW write that the
    // running level must ignore
    for (int round = 0; round < 2; round++) begin
      string next;
      next = (round == 0) ? "CONTROL write" : "FLOW write while running";
      if (round != 0) begin
        pause_level();
        program_flow(ACCESS_FLOW, 1, 1);
        resume_level();
      end
      core_reset(40000);
      ring_cycles(RING_SETTLE);
      tag = u_ring.take_tag();
      u_ring.post(TOP, 1, tag, FLOW_BASE + ACCESS_READ_FLOW, read_filler());
      delay = 200 + source.below(1300);
      u_stream.cycles(delay);
      if (ready_after_reset)
        fail("bench: the sweep ended before the ring reset, so the FLOW read never waited across it");
      ring_reset_alone();
      ring_cycles(40);
      if (round == 0)
        top_write(CONTROL, 4);
      else
        top_write(FLOW_BASE + ACCESS_FLOW, 0);
      wait_ready();
      expect_lost(tag, "a FLOW read waiting for the sweep");
      check_flow(ACCESS_FLOW);
      check_flow(ACCESS_READ_FLOW);
      u_stream.submit(access_packet(ACCESS_FLOW, 2));
      u_stream.submit(access_packet(ACCESS_READ_FLOW, 1));
      u_stream.drain(3000, {"packets of the flows around a FLOW read cut before a ", next});
      check_counters({"after a FLOW read cut by a ring reset before a ", next});
      $display("INFO access: FLOW read cut by a ring reset %0d cycles into the sweep, then a %s, errors %0d", delay,
               next, errors);
    end

    // a RULE read of slice 0 waiting for its BIST, cut by a ring reset, then a counter clear
    u_stream.submit(access_packet(ACCESS_SLICE_FLOW, 5));
    u_stream.drain(3000, "a packet of slice 0 before its BIST");
    pause_level();
    slice_write(0, CONTROL, 2);
    tag = u_ring.take_tag();
    address = RULE_BASE + 4 * ACCESS_RULE + 1;
    u_ring.post(1, 1, tag, address, read_filler());
    wait (ring_in_valid === 1'b1);
    ring_cycles(8);
    ring_reset_alone();
    ring_cycles(40);
    slice_write(0, CONTROL, 4);
    poll(1, STATUS, 32'h6, 32'h4, 2000, "slice 0 BIST done after a ring reset");
    golden.slice_bist_done(0);
    expect_lost(tag, "a RULE read waiting for the BIST");
    u_ring.check(1, EVENTS, 0, '1, "slice 0 EVENTS after a clear that followed the ring reset");
    u_ring.check(1, RECORDS, 0, '1, "slice 0 RECORDS after a clear that followed the ring reset");
    check_rule(0, 0);
    check_rule(0, ACCESS_RULE);
    program_rule(0, ACCESS_RULE, make_rule(1, distance, span, 0, 0, OP_NONE, 0, 9));
    resume_level();
    u_stream.submit(access_packet(ACCESS_SLICE_FLOW, 3));
    u_stream.drain(3000, "a packet of slice 0 after its BIST");
    u_ring.quiet(20, "after the accesses cut by ring resets");
    check_counters("after a RULE read cut by a ring reset");
    $display("INFO access: RULE read cut by a ring reset in the BIST of slice 0, errors %0d", errors);
  endtask

  // pause written in mid-packet

  localparam int PAUSE_RULE = 12;
  localparam int PAUSE_FLOW = 9;
  localparam int PAUSE_NEXT_FLOW = 11;
  localparam int PAUSE_SPARE_FLOW = 13;

  task automatic run_pause();
    int distance[3];
    int span[3];
    packet_plan current;
    packet_plan next;
    logic [31:0] value;
    longint deadline;
    int beats_at_answer;
    bit empty;

    power_on();
    check_sweep_running();
    distance = '{0, 0, 0};
    span = '{0, 0, 0};
    for (int slice = 2; slice < 4; slice++) begin
      program_rule(slice, PAUSE_RULE, make_rule(1, distance, span, 0, 0, OP_NONE, 0, 6));
      program_rule(slice, PAUSE_RULE + 1, make_rule(1, distance, span, 0, 0, OP_NONE, 0, 7));
    end
    wait_ready();
    pause_level();
    program_flow(PAUSE_FLOW, 1, 2);
    program_flow(PAUSE_NEXT_FLOW, 1, 3);
    resume_level();
    u_stream.alert_percent = 100;

    current = new(3872);
    current.flow = PAUSE_FLOW;
    current.fill(source);
    current.add(PAUSE_RULE, 0, 100);
    current.add(PAUSE_RULE + 1, 0, 3000);
    current.add(PAUSE_RULE + 1, 0, 3860);
    next = new(200);
    next.flow = PAUSE_NEXT_FLOW;
    next.fill(source);
    next.add(PAUSE_RULE, 0, 50);
    u_stream.submit(current);
    u_stream.submit(next);
    while (current.beats_accepted < 18)
      @(posedge core_strobe);
    top_write(CONTROL, 1);
    beats_at_answer = current.beats_accepted;
    if (current.beats_done)
      fail("bench: the pause was answered after the packet's last beat, so it did not fall in mid-packet");

    // paused and empty only once the current packet and its alerts have left
    empty = 0;
    deadline = u_ring.cycle + 1000;
    while (!empty && u_ring.cycle < deadline) begin
      read_status(TOP, value, "STATUS polled after a pause in mid-packet");
      empty = value[0];
      if (empty && (!current.finished || golden.expected.size() != 0))
        fail($sformatf("STATUS bit 0 set with %0d of %0d beats taken, end of packet %s and %0d alerts to come",
                       current.beats_accepted, current.beats(), current.finished ? "taken" : "not taken",
                       golden.expected.size()));
      if (!empty)
        ring_cycles(16);
    end
    if (!empty)
      fail($sformatf("pause in mid-packet: STATUS bit 0 still 0 after 1000 ring cycles, %0d of %0d beats taken, end of packet %s, pkt_tready %b evt_ready %b",
                     current.beats_accepted, current.beats(), current.finished ? "taken" : "not taken", pkt_tready,
                     evt_ready));
    else begin
      program_flow(PAUSE_SPARE_FLOW, 1, 0);
      check_flow(PAUSE_SPARE_FLOW);
      u_stream.cycles(300);
      if (next.started)
        fail("the first beat of a new packet was taken while the top was paused");
    end
    $display("INFO pause: written at beat 18 and answered at beat %0d of %0d, paused and empty %0d, next packet offered %b and taken %b",
             beats_at_answer, current.beats(), empty, pkt_tvalid, next.started);
    top_write(CONTROL, 0);
    u_stream.drain(4000, "packets around a pause in mid-packet");
    check_flow(PAUSE_FLOW);
    check_counters("after a pause in mid-packet");
  endtask

  // ends of packet out of start order

  localparam int LATE_FIRST = 21;
  localparam int LATE_SECOND = 23;
  localparam int LATE_OTHER = 25;
  localparam int LATE_THIRD = 27;

  function automatic packet_plan late_packet(int flow, int length, int rule_first, int rule_last);
    packet_plan plan;
    plan = new(length);
    plan.flow = flow;
    plan.fill(source);
    for (int rule = rule_first; rule <= rule_last; rule++)
      plan.add(rule, 0, 10 + 13 * rule);
    plan.hold_eop = 1;
    return plan;
  endfunction

  task automatic run_late_end();
    int distance[3];
    int span[3];
    int gaps[3];

    power_on();
    check_sweep_running();
    distance = '{0, 0, 0};
    span = '{0, 0, 0};
    for (int slice = 1; slice < 3; slice++)
      for (int rule = 1; rule <= 4; rule++)
        program_rule(slice, rule, make_rule(1, distance, span, 0, 0, OP_NONE, 0, 3 * rule));
    wait_ready();
    pause_level();
    program_flow(LATE_FIRST, 1, 1);
    program_flow(LATE_SECOND, 1, 1);
    program_flow(LATE_OTHER, 1, 2);
    program_flow(LATE_THIRD, 1, 1);
    resume_level();
    u_stream.alert_percent = 100;

    // the third round sends a match of the first packet after the second packet's end, then its end
    gaps = '{1, 3000, 1};
    foreach (gaps[round]) begin
      packet_plan first;
      packet_plan second;
      packet_plan other;
      string name;
      name = $sformatf("late end of packet %0d cycles after a later packet's end", gaps[round]);
      if (round == 2)
        name = {name, ", behind a late match"};
      first = late_packet(LATE_FIRST, 40 + source.below(361), 1, 2);
      second = late_packet(LATE_SECOND, 100, 3, 3);
      other = late_packet(LATE_OTHER, 100, 4, 4);
      u_stream.submit(first);
      u_stream.submit(second);
      u_stream.submit(other);
      wait_sent(first, 2000, "first packet");
      wait_sent(second, 2000, "second packet");
      wait_sent(other, 2000, "packet of the other slice");

      if (!(first.beats_done && second.beats_done && other.beats_done)) begin
        u_stream.release_ends();
        u_stream.drain(4000, "packets that never sent all their beats");
        continue;
      end

      // the second packet's end closes the first packet's context, whose own end then finds none
      u_stream.inject_end(second);
      if (gaps[round] > 1) begin
        while (u_stream.injected.size() != 0)
          @(posedge core_strobe);
        u_stream.cycles(gaps[round] - 1);
      end
      if (round == 2)
        u_stream.inject(event_word(first.flow, first.seq, 0, 2, 30));
      u_stream.inject_end(first);
      u_stream.inject_end(other);
      u_stream.drain(4000, name);

      // traffic goes on in both slices
      u_stream.submit(late_packet(LATE_FIRST, 64, 2, 4));
      u_stream.submit(late_packet(LATE_SECOND, 64, 1, 1));
      u_stream.submit(late_packet(LATE_OTHER, 64, 1, 3));
      u_stream.release_ends();
      u_stream.drain(4000, {"traffic after a ", name});
      $display("INFO late end: %s, %0d contexts closed by the model, errors %0d", name, golden.contexts_closed,
               errors);

      // whether the slice counts a match that finds its context closed is left open, so its counters restart
      if (round == 2)
        slice_write(1, CONTROL, 4);

      // a slice that stopped for good comes back only with a core reset, which lets the next round run alone
      if (!u_stream.idle() || golden.expected.size() != 0 || u_stream.waiting.size() != 0) begin
        core_reset(40000);
        ring_cycles(RING_SETTLE);
        wait_ready();
      end
    end
    late_end_behind_closes();
    check_counters("after late ends of packet");
  endtask

  task automatic wait_beats(packet_plan plan, int beats, int limit, string what);
    longint deadline;
    deadline = u_stream.cycle + limit;
    while (plan.beats_accepted < beats && u_stream.cycle < deadline)
      @(posedge core_strobe);
    if (plan.beats_accepted < beats)
      fail($sformatf("%s: %0d of %0d beats sent in %0d cycles", what, plan.beats_accepted, beats, limit));
  endtask

  task automatic wait_injected(int limit, string what);
    longint deadline;
    deadline = u_stream.cycle + limit;
    while (u_stream.injected.size() != 0 && u_stream.cycle < deadline)
      @(posedge core_strobe);
    if (u_stream.injected.size() != 0)
      fail($sformatf("%s: %0d raw events not taken in %0d cycles", what, u_stream.injected.size(), limit));
  endtask

  // the late end of packet comes while the slice holds four closes, the first waiting for its last beat
  task automatic late_end_behind_closes();
    packet_plan held[3];
    packet_plan closed[3];
    packet_plan lost;
    packet_plan closer;
    packet_plan blocking;
    int flows[3];
    int waiting;
    longint deadline;
    string name;

    name = "late end of packet behind four waiting closes";
    flows = '{LATE_SECOND, LATE_THIRD, LATE_SECOND};

    // three packets without matches hold three contexts, so that the lost packet takes the fourth
    foreach (held[index]) begin
      held[index] = late_packet(flows[index], 64, 1, 0);
      u_stream.submit(held[index]);
    end
    lost = late_packet(LATE_FIRST, 100, 1, 2);
    u_stream.submit(lost);
    wait_beats(lost, lost.beats(), 2000, "lost packet");
    u_stream.cycles(20);
    foreach (held[index])
      held[index].hold_eop = 0;
    wait_sent(lost, 2000, "lost packet");

    // a later packet's end closes the lost packet's context, which the slice then remembers
    closer = late_packet(LATE_THIRD, 100, 3, 4);
    u_stream.submit(closer);
    wait_sent(closer, 2000, "packet that closes the lost one");
    u_stream.inject_end(closer);
    wait_injected(2000, name);
    deadline = u_stream.cycle + 2000;
    while (golden.expected.size() != 0 && u_stream.cycle < deadline)
      @(posedge core_strobe);
    if (golden.expected.size() != 0)
      fail($sformatf("%s: %0d records of the closing packet missing", name, golden.expected.size()));
    u_stream.cycles(100);

    // three packets to close take the three other contexts and one stopped before its last beat takes the lost
    // packet's, because closing a packet in that context would replace the flow and sequence the slice remembers
    foreach (closed[index]) begin
      closed[index] = late_packet(flows[index], 64, 1, 0);
      u_stream.submit(closed[index]);
    end
    blocking = late_packet(LATE_THIRD, 200, 1, 0);
    blocking.hold_last = 1;
    u_stream.submit(blocking);
    wait_beats(blocking, blocking.beats() - 1, 2000, "packet held before its last beat");
    u_stream.cycles(20);

    // its end closes the three and waits for the last beat, then the three late ends and the lost one queue behind
    u_stream.inject(event_word(blocking.flow, blocking.seq, 0, 3, 40));
    u_stream.inject(event_word(blocking.flow, blocking.seq, 0, 4, 90));
    u_stream.inject_end(blocking);
    foreach (closed[index])
      u_stream.inject_end(closed[index]);
    u_stream.inject_end(lost);
    wait_injected(200, name);
    waiting = golden.expected.size();
    u_stream.cycles(100);
    if (golden.expected.size() != waiting)
      fail($sformatf("%s: %0d of %0d records left before the last beat was sent", name,
                     waiting - golden.expected.size(), waiting));
    blocking.hold_last = 0;
    u_stream.drain(3000, name);

    // a record lost here would shift every later comparison, so the level restarts before the traffic
    if (golden.expected.size() != 0) begin
      core_reset(40000);
      ring_cycles(RING_SETTLE);
      wait_ready();
    end

    // traffic goes on
    u_stream.submit(late_packet(LATE_FIRST, 64, 2, 4));
    u_stream.submit(late_packet(LATE_SECOND, 64, 1, 1));
    u_stream.submit(late_packet(LATE_THIRD, 64, 1, 3));
    u_stream.submit(late_packet(LATE_OTHER, 64, 1, 3));
    u_stream.release_ends();
    u_stream.drain(3000, {"traffic after a ", name});
    $display("INFO late end: %s, %0d records waited for the last beat, %0d contexts closed by the model, errors %0d",
             name, waiting, golden.contexts_closed, errors);
  endtask

  // rule rewritten while its packet is judged

  localparam int REWRITE_SLICE = 0;
  localparam int REWRITE_FLOW = 17;
  localparam int REWRITE_TEST = 10;
  localparam int REWRITE_CHAIN = 177;

  // words 0 to 2 of the new word are held before the packet, and word 3 is requested lead cycles before its end,
  // or after it for a negative lead
  task automatic rewrite_round(int rule, logic [127:0] old_word, logic [127:0] new_word, packet_plan plan,
                               int lead, string name);
    int tag;
    bit found;
    ring_message_t message;
    longint posted;
    logic [31:0] value;
    string outcomes[3];
    string side;

    outcomes = '{"old word", "new word", "old candidates and new search"};
    program_rule(REWRITE_SLICE, rule, old_word);
    for (int part = 0; part < 3; part++)
      u_ring.write(REWRITE_SLICE + 1, RULE_BASE + 4 * rule + part, new_word[32 * part +: 32]);
    plan.flow = REWRITE_FLOW;
    plan.hold_eop = 1;
    u_stream.submit(plan);
    wait_sent(plan, 2000, name);
    u_stream.cycles(20);
    golden.begin_rewrite(REWRITE_SLICE, rule, new_word);
    tag = u_ring.take_tag();
    if (lead < 0) begin
      u_stream.inject_end(plan);
      wait_injected(200, name);
      u_stream.cycles(-lead);
    end
    u_ring.post(REWRITE_SLICE + 1, 2, tag, RULE_BASE + 4 * rule + 3, new_word[127:96]);
    wait (ring_in_valid === 1'b1);
    if (lead >= 0) begin
      posted = u_stream.cycle;
      while (u_stream.cycle < posted + lead)
        @(posedge core_strobe);
      u_stream.inject_end(plan);
    end
    u_ring.await(tag, 400, found, message);
    if (!found || message.flit[0][15:8] != 8'h0a)
      fail($sformatf("%s: word 3 of rule %0d answered with %s", name, rule, found ? u_ring.show(message) : "nothing"));
    u_stream.drain(3000, name);
    // the slice's drop bit follows whichever outcome came, so STATUS is read without the model's drop check
    value = 0;
    for (int count = 0; count < 20 && !value[0]; count++) begin
      u_ring.read(REWRITE_SLICE + 1, STATUS, value);
      if (!value[0])
        ring_cycles(16);
    end
    if (!value[0])
      fail($sformatf("%s: slice %0d not idle after the packet", name, REWRITE_SLICE));
    u_stream.cycles(100);
    void'(golden.settle_choice({"by the end of ", name}));
    golden.end_rewrite();
    check_rule(REWRITE_SLICE, rule);
    // counters after a record that no outcome gives follow nothing the model knows, so they restart too
    if (golden.choice_counters_open || golden.choice_outcome < 0)
      slice_write(REWRITE_SLICE, CONTROL, 4);
    check_level(REWRITE_SLICE + 1, {"after ", name});
    u_ring.read(REWRITE_SLICE + 1, RECORDS, value);
    if (value < 32'(golden.records[REWRITE_SLICE]) || value > 32'(golden.records_most[REWRITE_SLICE]))
      fail($sformatf("%s: slice %0d RECORDS reads %0d, expected %0d to %0d", name, REWRITE_SLICE, value,
                     golden.records[REWRITE_SLICE], golden.records_most[REWRITE_SLICE]));
    side = (lead < 0) ? "after" : "before";
    $display("INFO rewrite: %s, word 3 requested %0d cycles %s the end of packet, outcome %s", name,
             (lead < 0) ? -lead : lead, side,
             (golden.choice_outcome < 0) ? "none allowed" : outcomes[golden.choice_outcome]);
  endtask

  task automatic run_rewrite();
    int distance[3];
    int span[3];
    int leads[$];
    int lead;
    logic [127:0] old_word;
    logic [127:0] new_word;

    power_on();
    check_sweep_running();
    wait_ready();
    pause_level();
    program_flow(REWRITE_FLOW, 1, REWRITE_SLICE);
    resume_level();
    u_stream.alert_percent = 100;
    if ($value$plusargs("lead=%d", lead))
      leads = '{lead};
    else
      leads = '{4, 8, 12};

    // one content with a test that every report passes, then four contents that six matches overflow
    foreach (leads[index]) begin
      packet_plan plan;
      distance = '{0, 0, 0};
      span = '{0, 0, 0};
      old_word = make_rule(1, distance, span, 20, 2, OP_NOT_EQUAL, 32'h0100_0000, 14);
      span = '{100, 100, 100};
      new_word = make_rule(4, distance, span, 19, 2, OP_LESS, 32'h0100_0000, 22);
      plan = new(300);
      plan.fill(source);
      for (int match = 0; match < 6; match++)
        plan.add(REWRITE_TEST, 0, 40 + 31 * match);
      plan.shuffle(source);
      rewrite_round(REWRITE_TEST, old_word, new_word, plan, leads[index],
                    $sformatf("rule %0d from one content to four", REWRITE_TEST));
    end

    // a chain of three contents, then one content
    foreach (leads[index]) begin
      packet_plan plan;
      distance = '{1, 1, 0};
      span = '{50, 50, 0};
      old_word = make_rule(3, distance, span, 0, 0, OP_NONE, 0, 9);
      distance = '{0, 0, 0};
      span = '{0, 0, 0};
      new_word = make_rule(1, distance, span, 0, 0, OP_NONE, 0, 17);
      plan = new(200);
      plan.fill(source);
      plan.add(REWRITE_CHAIN, 0, 10);
      plan.add(REWRITE_CHAIN, 0, 40);
      plan.add(REWRITE_CHAIN, 1, 30);
      plan.add(REWRITE_CHAIN, 2, 60);
      rewrite_round(REWRITE_CHAIN, old_word, new_word, plan, leads[index],
                    $sformatf("rule %0d from a chain of three to one content", REWRITE_CHAIN));
    end
    check_counters("after rules rewritten in flight");
  endtask

  // rule enabled while its packet is judged

  localparam int ENABLE_RULE = 26;

  task automatic run_enable();
    int distance[3];
    int span[3];
    int leads[$];
    int lead;
    logic [127:0] old_word;
    logic [127:0] new_word;

    power_on();
    check_sweep_running();
    wait_ready();
    pause_level();
    program_flow(REWRITE_FLOW, 1, REWRITE_SLICE);
    resume_level();
    u_stream.alert_percent = 100;

    // word 3 lands among the packet's 48 candidate inserts for leads from about 14 down to -31, so the sweep covers
    // that span in steps of 6 from a random start, with one write well before it and one well after
    if ($value$plusargs("lead=%d", lead))
      leads = '{lead};
    else begin
      leads = '{40};
      for (lead = 14 - source.below(6); lead >= -31; lead -= 6)
        leads.push_back(lead);
      leads.push_back(-45);
    end
    distance = '{0, 0, 0};
    span = '{0, 0, 0};
    foreach (leads[index]) begin
      packet_plan plan;
      old_word = make_rule(1, distance, span, 0, 0, OP_DISABLED, 0, 9);
      new_word = make_rule(1, distance, span, 0, 0, OP_NONE, 0, 18);
      plan = new(source.range(340, 600));
      plan.fill(source);
      for (int offset = 5; offset <= 334; offset += 7)
        plan.add(ENABLE_RULE, 0, offset);
      rewrite_round(ENABLE_RULE, old_word, new_word, plan, leads[index],
                    $sformatf("rule %0d enabled with 48 matches in flight", ENABLE_RULE));
    end
    check_counters("after a rule enabled in flight");
  endtask

  // late ends of packet whose contexts were closed and used again

  localparam int REPEAT_SLICE = 1;
  localparam int REPEAT_OTHER_SLICE = 2;
  localparam int REPEAT_FLOWS[8] = '{61, 62, 63, 64, 65, 66, 67, 68};
  localparam int REPEAT_OTHER = 69;
  localparam int REPEAT_TESTED = 17;

  string repeat_cases;

  task automatic wait_alerts(int limit, string what);
    longint deadline;
    deadline = u_stream.cycle + limit;
    while (golden.expected.size() != 0 && u_stream.cycle < deadline)
      @(posedge core_strobe);
    if (golden.expected.size() != 0)
      fail($sformatf("%s: %0d alerts missing after %0d cycles", what, golden.expected.size(), limit));
  endtask

  // a slice that stopped for good comes back only with a core reset, which lets the next round run alone
  task automatic recover_level();
    if (!u_stream.idle() || golden.expected.size() != 0 || u_stream.waiting.size() != 0) begin
      core_reset(40000);
      ring_cycles(RING_SETTLE);
      wait_ready();
    end
  endtask

  task automatic run_late_repeat();
    int rule_lists[4][$];
    logic [127:0] word_lists[4][$];
    int distance[3];
    int span[3];

    if (!$value$plusargs("cases=%s", repeat_cases))
      repeat_cases = "";
    power_on();
    check_sweep_running();
    distance = '{0, 0, 0};
    span = '{0, 0, 0};
    for (int slice = REPEAT_SLICE; slice <= REPEAT_OTHER_SLICE; slice++)
      for (int rule = 1; rule <= 16; rule++) begin
        rule_lists[slice].push_back(rule);
        word_lists[slice].push_back(make_rule(1, distance, span, 0, 0, OP_NONE, 0, rule));
      end
    program_slices_beside(rule_lists, word_lists);
    wait_ready();
    pause_level();
    foreach (REPEAT_FLOWS[index])
      program_flow(REPEAT_FLOWS[index], 1, REPEAT_SLICE);
    program_flow(REPEAT_OTHER, 1, REPEAT_OTHER_SLICE);
    resume_level();
    u_stream.alert_percent = 100;

    if (case_listed(repeat_cases, "reused"))
      repeat_reused();
    if (case_listed(repeat_cases, "lines"))
      repeat_lines();
    check_counters("after late ends of packets whose contexts were used again");
  endtask

  // the context of a packet closed without its end is closed a second time, for another packet, before that end
  task automatic repeat_reused();
    int gaps[$];
    int gap;

    // the third round sends a match of the first packet just before its end
    if ($value$plusargs("gap=%d", gap))
      gaps = '{gap};
    else
      gaps = '{1, 3000, 2 + source.below(40)};
    foreach (gaps[round]) begin
      packet_plan first;
      packet_plan closer;
      packet_plan reuser;
      packet_plan reuser_closer;
      packet_plan other;
      string name;
      name = $sformatf("late end %0d cycles after its context was closed a second time", gaps[round]);
      if (round == 2)
        name = {name, ", behind a late match"};

      // the second packet's end closes the first packet's context
      first = late_packet(REPEAT_FLOWS[0], 40 + source.below(361), 1, 1);
      closer = late_packet(REPEAT_FLOWS[1], 100, 2, 2);
      u_stream.submit(first);
      u_stream.submit(closer);
      wait_sent(first, 2000, {name, ", first packet"});
      wait_sent(closer, 2000, {name, ", packet that closes it"});
      u_stream.inject_end(closer);
      wait_injected(2000, name);
      wait_alerts(2000, {name, ", first close"});
      u_stream.cycles(2000);

      // a third packet takes the freed context, and a fourth packet's end closes it in turn
      reuser = late_packet(REPEAT_FLOWS[2], 60 + source.below(341), 3, 3);
      reuser_closer = late_packet(REPEAT_FLOWS[3], 100, 4, 4);
      u_stream.submit(reuser);
      u_stream.submit(reuser_closer);
      wait_sent(reuser, 2000, {name, ", third packet"});
      wait_sent(reuser_closer, 2000, {name, ", packet that closes the third"});
      u_stream.inject_end(reuser_closer);
      if (gaps[round] > 1) begin
        wait_injected(2000, name);
        u_stream.cycles(gaps[round] - 1);
      end
      if (round == 2)
        u_stream.inject(event_word(first.flow, first.seq, 0, 1, 30));
      u_stream.inject_end(first);
      u_stream.inject_end(reuser);

      // traffic goes on in the other slice
      other = late_packet(REPEAT_OTHER, 100, 6, 6);
      other.hold_eop = 0;
      u_stream.submit(other);
      u_stream.drain(4000, name);
      $display("INFO late repeat: %s, %0d contexts closed by the model, errors %0d", name, golden.contexts_closed,
               errors);
      recover_level();
    end
  endtask

  // six late ends while four packets in flight hold every context and most of the window
  task automatic repeat_lines();
    int distance[3];
    int span[3];

    distance = '{0, 0, 0};
    span = '{0, 0, 0};
    for (int round = 0; round < 2; round++) begin
      packet_plan lost[6];
      packet_plan closers[2];
      packet_plan holders[4];
      packet_plan follower;
      logic [127:0] words[4];
      int offsets[4];
      int lines_held;
      int room;
      int taken;
      string name;
      name = $sformatf("six late ends behind four held contexts, round %0d", round);

      // each holder's byte test reads a field in its own first line
      foreach (words[index]) begin
        words[index] = make_rule(1, distance, span, 8, 3, OP_EQUAL, source.word(), 20 + index);
        program_rule(REPEAT_SLICE, REPEAT_TESTED + index, words[index]);
      end

      // three packets without matches, closed by a fourth packet's end, and again in the three flows' other slots
      for (int pass = 0; pass < 2; pass++) begin
        for (int index = 0; index < 3; index++) begin
          lost[3 * pass + index] = late_packet(REPEAT_FLOWS[index], 40 + source.below(361), 1, 0);
          u_stream.submit(lost[3 * pass + index]);
        end
        closers[pass] = late_packet(REPEAT_FLOWS[3], 100, 1, 0);
        u_stream.submit(closers[pass]);
        wait_sent(closers[pass], 2000, {name, ", closing packet"});

        // the driver sends no match behind a packet that never opens, so matches go raw here
        u_stream.inject(event_word(closers[pass].flow, closers[pass].seq, 0, 2, 36));
        u_stream.inject_end(closers[pass]);
        wait_injected(2000, name);
        wait_alerts(2000, {name, ", closing packet"});
        u_stream.cycles(2000);
      end

      // four holders take the four contexts, the first of them short
      lines_held = 0;
      foreach (holders[index]) begin
        holders[index] = late_packet(REPEAT_FLOWS[4 + index],
                                    (index == 0) ? source.range(200, 600) : source.range(1600, 2300), 1, 0);
        offsets[index] = source.range(4, 12);
        void'(shape_test(holders[index], words[index], offsets[index], 1, source));
        u_stream.submit(holders[index]);
        lines_held += holders[index].beats();
      end
      foreach (holders[index])
        wait_sent(holders[index], 3000, {name, ", holder"});
      foreach (holders[index])
        u_stream.inject(event_word(holders[index].flow, holders[index].seq, 0, REPEAT_TESTED + index,
                                   offsets[index]));

      // the six late ends in start order, then the first holder's end
      foreach (lost[index])
        u_stream.inject_end(lost[index]);
      u_stream.inject_end(holders[0]);
      wait_injected(2000, name);
      wait_alerts(3000, name);
      u_stream.cycles(100);

      // a packet that needs more lines than are free stops at the free ones while three holders wait for their ends
      room = 256 - lines_held;
      follower = late_packet(REPEAT_FLOWS[0], 32 * (room + holders[0].beats() + 2), 1, 0);
      u_stream.submit(follower);
      wait_started(follower, 2000, {name, ", packet behind the holders"});
      taken = -1;
      while (follower.beats_accepted != taken && !follower.beats_done) begin
        taken = follower.beats_accepted;
        u_stream.cycles(200);
      end
      // the top takes one beat into its input register before it has a line for it
      if (follower.beats_accepted > room + 1)
        fail($sformatf("%s: %0d beats of a packet of %0d taken while slice %0d had %0d free lines", name,
                       follower.beats_accepted, follower.beats(), REPEAT_SLICE, room));
      taken = follower.beats_accepted;
      for (int index = 1; index < 4; index++)
        u_stream.inject_end(holders[index]);
      wait_sent(follower, 3000, {name, ", packet behind the holders"});
      u_stream.inject(event_word(follower.flow, follower.seq, 0, 5, 40));
      u_stream.inject_end(follower);
      u_stream.drain(4000, name);
      $display("INFO late repeat: %s, %0d of 256 lines held, %0d of %0d beats of the next packet taken before the holders' ends, errors %0d",
               name, lines_held, taken, follower.beats(), errors);
      recover_level();
    end
  endtask

  // evt_ready hold behind late ends of packet

  localparam int HOLD_RULE_FIRST = 160;
  localparam int HOLD_RULES = 16;
  localparam int HOLD_LATE_SLICE = 1;
  localparam int HOLD_OTHER_SLICE = 2;
  localparam int HOLD_QUEUE = 16;
  localparam int HOLD_TICKETS = 64;

  string hold_cases;

  // evt_ready at the ports while hold_watch is set. With hold_strict every low cycle fails. Otherwise a low cycle
  // fails unless, in the cycle before, the ends taken since the baseline and not yet answered by a packet-incomplete
  // record, plus the one that evt_ready may take and one for the merger's output, reach the close-queue limit of a
  // slice or the ticket limit. Those counts bound the design's own counts from above, because an end's record comes
  // out after the drain took the end and after the merger passed its done record.
  bit hold_watch;
  bit hold_strict;
  bit hold_allowed;
  longint hold_low_cycles;
  longint hold_bad_cycles;
  longint hold_ends_base[4];
  longint hold_records_base[4];
  longint hold_open_most[4];
  longint hold_total_most;
  string hold_name;

  function automatic longint hold_open(int slice);
    return longint'(golden.ends_taken[slice]) - hold_ends_base[slice] -
           (longint'(golden.packet_records[slice]) - hold_records_base[slice]);
  endfunction

  function automatic void hold_start(string name, bit strict);
    for (int slice = 0; slice < 4; slice++) begin
      hold_ends_base[slice] = longint'(golden.ends_taken[slice]);
      hold_records_base[slice] = longint'(golden.packet_records[slice]);
      hold_open_most[slice] = 0;
    end
    hold_total_most = 0;
    hold_low_cycles = 0;
    hold_bad_cycles = 0;
    hold_allowed = 0;
    hold_name = name;
    hold_strict = strict;
    hold_watch = 1;
  endfunction

  // the strobe comes before the driver's sampling, so the check waits a picosecond for the model
  always @(posedge core_strobe) begin
    #1;
    if (hold_watch && core_rst_n === 1'b1) begin
      longint total;
      bit allowed;
      if (evt_ready !== 1'b1) begin
        hold_low_cycles++;
        if (hold_strict || !hold_allowed) begin
          hold_bad_cycles++;
          if (hold_bad_cycles <= 4)
            fail($sformatf("%s: evt_ready %b at cycle %0d, with ends open by slice %0d %0d %0d %0d",
                           hold_name, evt_ready, u_stream.cycle, hold_open(0), hold_open(1), hold_open(2),
                           hold_open(3)));
        end
      end
      total = 0;
      allowed = 0;
      for (int slice = 0; slice < 4; slice++) begin
        longint ends;
        ends = hold_open(slice);
        total += ends;
        if (ends > hold_open_most[slice])
          hold_open_most[slice] = ends;
        if (ends + 2 >= HOLD_QUEUE - 1)
          allowed = 1;
      end
      if (total > hold_total_most)
        hold_total_most = total;
      if (total + 2 >= HOLD_TICKETS - 1)
        allowed = 1;
      hold_allowed = allowed;
    end
  end

  function automatic void hold_stop();
    hold_watch = 0;
    $display("INFO end hold: %s, evt_ready low %0d cycles, %0d of them not allowed, most ends open %0d %0d %0d %0d and %0d in all",
             hold_name, hold_low_cycles, hold_bad_cycles, hold_open_most[0], hold_open_most[1],
             hold_open_most[2], hold_open_most[3], hold_total_most);
  endfunction

  task automatic run_end_hold();
    int rule_list[$];
    logic [127:0] words[$];
    int distance[3];
    int span[3];

    if (!$value$plusargs("hold_cases=%s", hold_cases))
      hold_cases = "";
    power_on();
    check_sweep_running();
    distance = '{0, 0, 0};
    span = '{0, 0, 0};
    for (int index = 0; index < HOLD_RULES; index++) begin
      rule_list.push_back(HOLD_RULE_FIRST + index);
      words.push_back(make_rule(1, distance, span, 0, 0, OP_NONE, 0, 20 + index));
    end
    rule_list.push_back(FILLER_RULE);
    words.push_back(make_rule(1, distance, span, 0, 0, OP_DISABLED, 0, 0));
    program_rules_beside(rule_list, words);
    void'(rule_list.pop_back());
    wait_ready();
    if (case_listed(hold_cases, "ordinary"))
      hold_ordinary(rule_list);
    if (case_listed(hold_cases, "burst"))
      hold_burst();
    check_counters("after the end hold");
  endtask

  // packets of 16 hits each, then empty ones, all of slice 0 and ending in start order while alert_ready is 0 for a
  // long time. Fifteen heavy packets take all but one of the slice's 256 credits, so the empty packets' done records
  // queue in the slice, and twenty stop its searches and then the packet stream. The events alternate between the
  // flow-table halves, with fillers where one half has none, because a run of events in one half makes a packet
  // start wait for its SRAM, which may take evt_ready down for a cycle.
  task automatic hold_ordinary(int rule_list[$]);
    int flows[2][4][$];
    int heavies[$];
    int heavy;
    int light;
    longint stalled;
    longint alerts;
    string name;

    if ($value$plusargs("heavy=%d", heavy))
      heavies = '{heavy};
    else
      heavies = '{15, 20};
    if (!$value$plusargs("light=%d", light))
      light = 30;
    pick_flows(2, flows);
    program_all_flows(flows);
    while (evt_ready !== 1'b1)
      @(posedge core_strobe);
    u_stream.alternate = 1;
    u_stream.keep_busy = 1;
    u_stream.filler_rule = FILLER_RULE;

    foreach (heavies[round]) begin
      name = $sformatf("%0d packets of 16 hits and %0d empty ones in start order behind alert_ready at 0",
                       heavies[round], light);
      u_stream.alert_percent = 0;
      stalled = u_stream.packets_started;
      hold_start(name, 1);
      for (int index = 0; index < heavies[round] + light; index++) begin
        packet_plan plan;
        plan = new((index < heavies[round]) ? 128 : 40);
        plan.flow = flows[index & 1][0][(index >> 1) & 1];
        plan.fill(source);
        if (index < heavies[round])
          foreach (rule_list[rule])
            plan.add(rule_list[rule], 0, source.below(128));
        u_stream.submit(plan);
      end
      sent_out(6000);
      u_stream.cycles(2000);
      stalled = u_stream.packets_started - stalled;
      alerts = golden.alerts;
      u_stream.alert_percent = 100;
      u_stream.drain(20000, name);
      hold_stop();
      $display("INFO end hold: %s, %0d packets started before alert_ready rose, %0d alerts after it, errors %0d",
               name, stalled, golden.alerts - alerts, errors);
    end
    u_stream.alternate = 0;
    u_stream.keep_busy = 0;
  endtask

  // packets that lose their ends: each round starts three of them and a fourth packet whose end closes the three
  task automatic hold_lose(int flows[$], int closer_flow, int count, ref packet_plan lost[$], input string name);
    for (int round = 0; round < (count + 2) / 3; round++) begin
      packet_plan batch[$];
      packet_plan closer;
      for (int index = 3 * round; index < 3 * round + 3 && index < count; index++) begin
        packet_plan plan;
        plan = late_packet(flows[index % flows.size()], 64, 1, 0);
        batch.push_back(plan);
        u_stream.submit(plan);
      end
      closer = late_packet(closer_flow, 64, 1, 0);
      u_stream.submit(closer);
      foreach (batch[index])
        wait_sent(batch[index], 3000, {name, ", packet that loses its end"});
      wait_sent(closer, 3000, {name, ", closing packet"});
      u_stream.inject_end(closer);
      wait_injected(3000, {name, ", closing end"});
      foreach (batch[index])
        lost.push_back(batch[index]);
    end
  endtask

  // flows of one slice in both halves, numbered from first
  task automatic hold_flows(int first, int count, int slice, ref int flows[$]);
    for (int index = 0; index < count; index++) begin
      flows.push_back(first + index);
      program_flow(first + index, 1, slice);
    end
  endtask

  // late ends in a burst while alert_ready is 0: the close queue of one slice fills behind an end waiting for its
  // last beat, then the ticket queue fills with the late ends of a second slice
  task automatic hold_burst();
    int late_flows[$];
    int other_flows[$];
    int late_count;
    int other_count;
    packet_plan late[$];
    packet_plan other[$];
    packet_plan blocking;
    longint records;
    int offered;
    int taken;
    string name;

    if (!$value$plusargs("late_ends=%d", late_count))
      late_count = 24;
    if (!$value$plusargs("other_ends=%d", other_count))
      other_count = 48;
    name = $sformatf("%0d late ends behind a waiting close and %0d of another slice behind alert_ready at 0",
                     late_count, other_count);
    pause_level();
    hold_flows(1400, 12, HOLD_LATE_SLICE, late_flows);
    hold_flows(1500, 24, HOLD_OTHER_SLICE, other_flows);
    program_flow(1450, 1, HOLD_LATE_SLICE);
    program_flow(1451, 1, HOLD_LATE_SLICE);
    program_flow(1550, 1, HOLD_OTHER_SLICE);
    resume_level();
    u_stream.alert_percent = 100;
    records = golden.packet_records_seen;
    hold_lose(late_flows, 1450, late_count, late, name);
    hold_lose(other_flows, 1550, other_count, other, name);
    wait_alerts(3000, {name, ", closing packets"});
    u_stream.cycles(100);

    // a packet held before its last beat, whose end then waits at the head of the close queue
    u_stream.alert_percent = 0;
    blocking = late_packet(1451, 300, 1, 0);
    blocking.hold_last = 1;
    u_stream.submit(blocking);
    wait_beats(blocking, blocking.beats() - 1, 2000, {name, ", packet held before its last beat"});
    u_stream.cycles(20);
    hold_start(name, 0);
    u_stream.inject_end(blocking);
    foreach (late[index])
      u_stream.inject_end(late[index]);
    offered = late.size() + 1;
    u_stream.cycles(400);

    // the queue takes at most its 16 entries, and the hold keeps the other late ends at the port
    taken = offered - u_stream.injected.size();
    if (taken > HOLD_QUEUE || evt_ready !== 1'b0)
      fail($sformatf("%s: %0d ends taken into slice %0d while the head of its %0d-entry close queue waited, evt_ready %b",
                     name, taken, HOLD_LATE_SLICE, HOLD_QUEUE, evt_ready));
    $display("INFO end hold: %s, %0d ends taken into the close queue behind its waiting head, %0d held at the port",
             name, taken, u_stream.injected.size());

    // the last beat frees the queue, and the late ends of the other slice fill the ticket queue. The merger can pass
    // a few done records into its output while alert_ready is 0, so the ports bound the ends taken only loosely.
    blocking.hold_last = 0;
    foreach (other[index])
      u_stream.inject_end(other[index]);
    offered += other.size();
    u_stream.cycles(1000);
    taken = offered - u_stream.injected.size();
    if (taken >= offered || evt_ready !== 1'b0)
      fail($sformatf("%s: %0d of %0d ends taken while alert_ready was 0, with %0d tickets, evt_ready %b", name,
                     taken, offered, HOLD_TICKETS, evt_ready));
    $display("INFO end hold: %s, %0d ends taken behind alert_ready at 0, %0d held at the port", name, taken,
             u_stream.injected.size());

    // every late end gives its record in end order once alert_ready rises
    u_stream.alert_percent = 100;
    wait_injected(3000, name);
    wait_alerts(4000, name);
    hold_stop();
    u_stream.drain(2000, name);
    $display("INFO end hold: %s, %0d packet-incomplete records, errors %0d", name,
             golden.packet_records_seen - records, errors);
    recover_level();
  endtask

  // an end of packet that meets its own start waiting for the slot of a packet of its flow that lost its end

  localparam int WAIT_SLICE = 1;
  localparam int WAIT_OTHER_SLICE = 2;
  localparam int WAIT_RULE = 3;

  string wait_cases;

  task automatic run_end_wait();
    int distance[3];
    int span[3];

    if (!$value$plusargs("wait_cases=%s", wait_cases))
      wait_cases = "";
    power_on();
    check_sweep_running();
    distance = '{0, 0, 0};
    span = '{0, 0, 0};
    program_rule(WAIT_SLICE, WAIT_RULE, make_rule(1, distance, span, 0, 0, OP_NONE, 0, 9));
    wait_ready();
    u_stream.alert_percent = 100;
    if (case_listed(wait_cases, "queue"))
      wait_queue();
    if (case_listed(wait_cases, "tickets"))
      wait_tickets();
    check_counters("after ends that met their own starts waiting for a slot");
  endtask

  // the start of the next packet in the slot of a packet that lost its end, then a match of that packet, which
  // would give a hit if the packet were judged, and its end
  task automatic wait_behind(packet_plan first, ref packet_plan behind, input string name);
    behind = late_packet(first.flow, 64, 1, 0);
    behind.seq = (first.seq + 2) & 255;
    behind.early = 1;
    u_stream.submit(behind);
    wait_started(behind, 3000, {name, ", packet behind the lost end"});
    u_stream.cycles(200);
    if (behind.beats_accepted != 1)
      fail($sformatf("%s: %0d beats of flow %0d seq %0d taken while seq %0d holds its slot", name,
                     behind.beats_accepted, behind.flow, behind.seq, first.seq));
    u_stream.inject(event_word(behind.flow, behind.seq, 0, WAIT_RULE, 20));
    u_stream.inject_end(behind);
    wait_injected(3000, {name, ", end of the packet behind the lost end"});
    u_stream.cycles(200);
  endtask

  // once the lost end comes the packet behind it takes its slot and sends its beats, keeps the slot, and is
  // closed by the next end of its slice
  task automatic wait_after(packet_plan behind, int closer_flow, longint dropped, input string name);
    packet_plan closer;
    wait_sent(behind, 3000, {name, ", packet behind the lost end"});
    if (golden.waiting_ends_dropped != dropped + 1)
      fail($sformatf("%s: the model dropped %0d ends of a start waiting for its slot, expected 1", name,
                     golden.waiting_ends_dropped - dropped));
    check_flow(behind.flow);
    closer = late_packet(closer_flow, 64, 1, 0);
    closer.hold_eop = 0;
    u_stream.submit(closer);
    u_stream.drain(3000, {name, ", packet that closes the one behind the lost end"});
    check_flow(behind.flow);
  endtask

  // fifteen late packets in one slice, then the end of the packet waiting for the first one's slot, and the
  // fourteen other late ends queued behind it
  task automatic wait_queue();
    int first_flow[$];
    int flows[$];
    packet_plan lost[$];
    packet_plan behind;
    longint dropped;
    longint events_dropped;
    longint records;
    int count;
    string name;

    if (!$value$plusargs("queue_lost=%d", count))
      count = 15;
    name = $sformatf("end of a packet waiting for a slot, ahead of %0d late ends of its slice", count - 1);
    pause_level();
    first_flow.push_back(1000);
    program_flow(1000, 1, WAIT_SLICE);
    hold_flows(1001, 7, WAIT_SLICE, flows);
    program_flow(1010, 1, WAIT_SLICE);
    resume_level();

    // the first lost packet alone in flow 1000, the others in both slots of flows 1001 to 1007
    hold_lose(first_flow, 1010, 1, lost, name);
    hold_lose(flows, 1010, count - 1, lost, name);
    wait_alerts(3000, {name, ", closing packets"});
    dropped = golden.waiting_ends_dropped;
    events_dropped = golden.events_dropped;
    records = golden.packet_records_seen;
    wait_behind(lost[0], behind, name);

    for (int index = 1; index < lost.size(); index++)
      u_stream.inject_end(lost[index]);
    u_stream.inject_end(lost[0]);
    wait_injected(3000, name);
    wait_alerts(3000, name);
    wait_after(behind, 1010, dropped, name);
    $display("INFO end wait: %s, %0d ends dropped at the top, %0d packet-incomplete records, errors %0d", name,
             golden.events_dropped - events_dropped, golden.packet_records_seen - records, errors);
    recover_level();
  endtask

  // a late packet in one slice, the end of the packet waiting for its slot, then the late ends of 64 packets of
  // another slice that fill the ticket queue behind it
  task automatic wait_tickets();
    int first_flow[$];
    int flows[$];
    packet_plan first[$];
    packet_plan lost[$];
    packet_plan behind;
    longint dropped;
    longint events_dropped;
    longint records;
    int count;
    string name;

    if (!$value$plusargs("tickets_lost=%d", count))
      count = 64;
    name = $sformatf("end of a packet waiting for a slot, ahead of %0d late ends of another slice", count);
    pause_level();
    first_flow.push_back(1020);
    program_flow(1020, 1, WAIT_SLICE);
    program_flow(1030, 1, WAIT_SLICE);
    hold_flows(1100, 40, WAIT_OTHER_SLICE, flows);
    program_flow(1200, 1, WAIT_OTHER_SLICE);
    resume_level();

    hold_lose(first_flow, 1030, 1, first, name);
    hold_lose(flows, 1200, count, lost, name);
    wait_alerts(3000, {name, ", closing packets"});
    dropped = golden.waiting_ends_dropped;
    events_dropped = golden.events_dropped;
    records = golden.packet_records_seen;
    wait_behind(first[0], behind, name);

    foreach (lost[index])
      u_stream.inject_end(lost[index]);
    u_stream.inject_end(first[0]);
    wait_injected(3000, name);
    wait_alerts(3000, name);
    wait_after(behind, 1030, dropped, name);
    $display("INFO end wait: %s, %0d ends dropped at the top, %0d packet-incomplete records, errors %0d", name,
             golden.events_dropped - events_dropped, golden.packet_records_seen - records, errors);
    recover_level();
  endtask

  // events steered before their packet's first beat is written

  localparam int EARLY_RULE = 200;
  localparam int EARLY_RULES = 6;
  localparam int EARLY_TESTED = 206;
  localparam int EARLY_FLOW = 3000;
  localparam int EARLY_ROUNDS = 5;

  logic [127:0] early_word;
  int early_seq[int];
  longint early_waiting_matches;

  // two flows of each half in every slice
  function automatic int early_flow(int slice, int index);
    return EARLY_FLOW + 8 * (index / 2) + 2 * slice + (index % 2);
  endfunction

  function automatic packet_plan early_packet(int flow, int length, int match_count);
    packet_plan plan;
    plan = new(length);
    plan.flow = flow;
    plan.seq = early_seq[flow];
    early_seq[flow] = (early_seq[flow] + 1) & 255;
    plan.fill(source);
    for (int index = 0; index < match_count; index++) begin
      int rule;
      int offset;
      rule = EARLY_RULE + source.below(EARLY_RULES);
      offset = source.below(length);
      plan.add(rule, 0, offset);
    end
    if (match_count > 0 && source.chance(60)) begin
      int offset;
      bit pass;
      offset = source.below(length);
      pass = source.chance(70);
      plan.add(EARLY_TESTED, 0, offset);
      void'(shape_test(plan, early_word, offset, pass, source));
    end
    return plan;
  endfunction

  task automatic wait_sent_matches(packet_plan plan, int limit, string what);
    longint deadline;
    deadline = u_stream.cycle + limit;
    while (plan.next_match < plan.match_list.size() && u_stream.cycle < deadline)
      @(posedge core_strobe);
    if (plan.next_match < plan.match_list.size())
      fail($sformatf("%s: %0d of %0d matches sent in %0d cycles", what, plan.next_match, plan.match_list.size(),
                     limit));
  endtask

  task automatic run_early_event();
    int rule_lists[4][$];
    logic [127:0] word_lists[4][$];
    int distance[3];
    int span[3];

    power_on();
    check_sweep_running();
    distance = '{0, 0, 0};
    span = '{0, 0, 0};
    early_word = make_rule(1, distance, span, 3, 1, OP_EQUAL, 32'(source.below(65536)), 17);
    for (int slice = 0; slice < 4; slice++) begin
      for (int rule = EARLY_RULE; rule < EARLY_RULE + EARLY_RULES; rule++) begin
        rule_lists[slice].push_back(rule);
        word_lists[slice].push_back(make_rule(1, distance, span, 0, 0, OP_NONE, 0, rule - EARLY_RULE + 1));
      end
      rule_lists[slice].push_back(EARLY_TESTED);
      word_lists[slice].push_back(early_word);
    end
    program_slices_beside(rule_lists, word_lists);
    wait_ready();
    pause_level();
    for (int slice = 0; slice < 4; slice++)
      for (int index = 0; index < 4; index++) begin
        program_flow(early_flow(slice, index), 1, slice);
        early_seq[early_flow(slice, index)] = source.below(256);
      end
    resume_level();

    // a test earlier in the run may have left the driver's workload on
    u_stream.keep_busy = 0;
    u_stream.alternate = 0;
    u_stream.stray_flow = -1;
    u_stream.hold_packets = 0;
    u_stream.watch_ready = 0;
    u_stream.alert_percent = 100;
    early_waiting_matches = 0;

    for (int slice = 0; slice < 4; slice++) begin
      for (int round = 0; round < EARLY_ROUNDS; round++)
        early_behind(slice, round);
      early_quick(slice);
      early_crowded(slice);
      early_full(slice);
      check_counters($sformatf("after early events of slice %0d", slice));
    end
    early_burst();
    $display("INFO early event: %0d matches sent while their first beat waited for its slot or a line, %0d first matches one cycle after the first beat, errors %0d",
             early_waiting_matches, u_stream.quick_on_time, errors);
    check_counters("after early events");
  endtask

  // the third packet of a flow waits at its first beat for the first packet's slot while its matches come, and
  // the first packet's end frees the slot after all, some or none of them
  task automatic early_behind(int slice, int round);
    packet_plan first;
    packet_plan second;
    packet_plan third;
    int flow;
    int match_count;
    int length;
    int release_after;
    int gap;
    longint deadline;
    string name;

    flow = early_flow(slice, round % 4);
    case (round)
      0: begin
        match_count = 1;
        length = 1 + source.below(32);
        release_after = 1;
        gap = 0;
      end
      1: begin
        match_count = source.range(2, 3);
        length = source.range(33, 64);
        release_after = match_count;
        gap = source.range(1, 3);
      end
      2: begin
        match_count = source.range(4, 6);
        length = source.range(64, 400);
        release_after = source.range(1, match_count - 1);
        gap = 0;
      end
      3: begin
        match_count = source.range(3, 6);
        length = source.range(1, 400);
        release_after = match_count;
        gap = source.range(100, 300);
      end
      default: begin
        match_count = source.range(1, 6);
        length = source.range(1, 200);
        release_after = 0;
        gap = 0;
      end
    endcase
    name = $sformatf("slice %0d flow %0d: %0d matches of a start waiting for its slot, end of the slot's packet after %0d of them and %0d cycles",
                     slice, flow, match_count, release_after, gap);

    first = early_packet(flow, source.range(40, 300), 2);
    first.hold_eop = 1;
    second = early_packet(flow, source.range(40, 300), 1);
    second.hold_eop = 1;
    third = early_packet(flow, length, match_count);
    third.early = 1;
    u_stream.submit(first);
    u_stream.submit(second);
    u_stream.submit(third);
    wait_sent(first, 2000, {name, ", first packet"});
    wait_sent(second, 2000, {name, ", second packet"});
    wait_started(third, 2000, {name, ", third packet"});
    deadline = u_stream.cycle + 2000;
    while (third.next_match < release_after && u_stream.cycle < deadline)
      @(posedge core_strobe);
    if (third.next_match < release_after)
      fail($sformatf("%s: %0d matches sent in 2000 cycles", name, third.next_match));

    // the flow table shows the first two packets in their slots while the third waits
    if (round == 3)
      check_flow(flow);
    u_stream.cycles(gap);
    if (third.beats_accepted != 1)
      fail($sformatf("%s: %0d beats of the third packet taken while its slot was busy", name,
                     third.beats_accepted));
    early_waiting_matches += third.next_match;
    u_stream.release_ends();
    u_stream.drain(4000, name);
    check_flow(flow);
  endtask

  // single short packets, each with its matches and end right behind its first beat, either from the driver or
  // raw after a few cycles
  task automatic early_quick(int slice);
    for (int round = 0; round < 12; round++) begin
      packet_plan plan;
      int flow;
      int length;
      int match_count;
      int delay;
      string name;
      flow = early_flow(slice, round % 4);
      length = (round < 8) ? source.range(1, 32) : source.range(33, 96);
      match_count = round % 4;
      delay = source.below(4);
      plan = early_packet(flow, length, match_count);
      name = $sformatf("slice %0d flow %0d: packet of %0d bytes with %0d events right behind its first beat",
                       slice, flow, length, plan.match_list.size() + 1);
      if (round % 2 == 0) begin
        plan.quick_event = 1;
        u_stream.submit(plan);
      end
      else begin
        match_t raw[$];
        raw = plan.match_list;
        plan.match_list.delete();
        plan.hold_eop = 1;
        u_stream.submit(plan);
        wait_started(plan, 2000, name);
        u_stream.cycles(delay);
        foreach (raw[index])
          u_stream.inject(event_word(plan.flow, plan.seq, 0, raw[index].rule, raw[index].offset));
        wait_beats(plan, plan.beats(), 2000, name);
        u_stream.inject_end(plan);
      end
      u_stream.drain(3000, name);
    end
  endtask

  // a train of matches of an earlier packet on the same half of the flow table keeps a short packet's start from
  // the table for up to 8 cycles, while the packet's own events follow its first beat. The first beat is let go
  // a stepped number of cycles into the train, so that its events come before, at and after the start's table write.
  task automatic early_crowded(int slice);
    for (int lead = 0; lead < 12; lead++) begin
      packet_plan holder;
      packet_plan plan;
      match_t raw[$];
      int half;
      int holder_slice;
      int length;
      int match_count;
      int train;
      string name;
      half = lead % 2;
      holder_slice = source.below(4);
      length = (lead % 3 == 2) ? source.range(33, 96) : source.range(1, 32);
      match_count = source.below(5);
      train = source.range(lead + 4, lead + 12);
      holder = early_packet(early_flow(holder_slice, 2 + half), source.range(40, 400), 0);
      holder.hold_eop = 1;
      plan = early_packet(early_flow(slice, half), length, match_count);
      raw = plan.match_list;
      plan.match_list.delete();
      plan.hold_eop = 1;
      name = $sformatf("slice %0d flow %0d: packet of %0d bytes with %0d events, let go %0d cycles into a train of %0d matches of slice %0d",
                       slice, plan.flow, length, raw.size() + 1, lead, train, holder_slice);

      u_stream.submit(holder);
      wait_beats(holder, holder.beats(), 2000, {name, ", earlier packet"});
      u_stream.hold_packets = 1;
      u_stream.submit(plan);
      for (int index = 0; index < train; index++) begin
        int rule;
        int offset;
        rule = EARLY_RULE + source.below(EARLY_RULES);
        offset = source.below(holder.length);
        u_stream.inject(event_word(holder.flow, holder.seq, 0, rule, offset));
      end
      u_stream.inject_end(holder);
      u_stream.cycles(lead);
      u_stream.hold_packets = 0;
      wait_started(plan, 2000, name);
      foreach (raw[index])
        u_stream.inject(event_word(plan.flow, plan.seq, 0, raw[index].rule, raw[index].offset));
      wait_beats(plan, plan.beats(), 2000, name);
      u_stream.inject_end(plan);
      u_stream.drain(3000, name);
    end
  endtask

  // two packets of 128 lines fill the slice's window, the first ended and the second with its end held, so the next
  // packet's first beat waits for a line while its matches come. The second packet's end frees the first's lines,
  // and the end of a one-beat packet right behind it finds the beat still waiting.
  task automatic early_full(int slice);
    for (int round = 0; round < 4; round++) begin
      packet_plan filler;
      packet_plan holder;
      packet_plan plan;
      int match_count;
      int length;
      string name;
      match_count = (round == 0) ? 0 : source.range(1, 6);
      length = (round < 2) ? source.range(1, 32) : source.range(33, 200);
      filler = early_packet(early_flow(slice, 2 + round % 2), 4096, 1);
      holder = early_packet(early_flow(slice, 3 - round % 2), 4096, 1);
      holder.hold_eop = 1;
      plan = early_packet(early_flow(slice, round % 2), length, match_count);
      name = $sformatf("slice %0d flow %0d: %0d matches of a packet waiting for a window line", slice, plan.flow,
                       match_count);
      u_stream.submit(filler);
      u_stream.submit(holder);
      u_stream.submit(plan);
      wait_finished(filler, 4000, {name, ", first large packet"});
      wait_sent(holder, 4000, {name, ", second large packet"});
      wait_started(plan, 2000, name);
      wait_sent_matches(plan, 2000, name);
      u_stream.cycles(source.range(1, 100));
      if (plan.beats() > 1 && plan.beats_accepted != 1)
        fail($sformatf("%s: %0d beats taken while the window was full", name, plan.beats_accepted));
      early_waiting_matches += plan.next_match;
      u_stream.release_ends();
      u_stream.drain(6000, name);
    end
  endtask

  // short packets of every slice back to back, each with its events close behind its first beat
  task automatic early_burst();
    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index < 16; index++) begin
        packet_plan plan;
        int slice;
        int length;
        int match_count;
        slice = source.below(4);
        length = source.range(1, 64);
        match_count = source.below(4);
        plan = early_packet(early_flow(slice, source.below(4)), length, match_count);
        plan.quick_event = 1;
        u_stream.submit(plan);
      end
      u_stream.drain(6000, $sformatf("burst %0d of short packets with early events", round));
    end
  endtask

  // run control

  // each test runs in a process of its own, started by name, so that the code that the simulator builds for one
  // process stays small enough to compile; the test is one statement under an if, because a process that the
  // simulator splits into parts can lose the join of a fork
  localparam string TESTS[22] = '{"sustained", "virus", "ring", "reset_core", "reset_ring", "reset_both", "bist",
                                  "bist_stuck", "review", "random", "adversarial", "drain", "access", "pause",
                                  "late_end", "rewrite", "drop_status", "enable", "late_repeat", "end_hold",
                                  "end_wait", "early_event"};
  string chain[$];
  int active_test = -1;
  bit test_finished;

  task automatic run_test(string name);
    int number;
    number = -1;
    foreach (TESTS[index])
      if (TESTS[index] == name)
        number = index;
    if (number < 0) begin
      fail($sformatf("unknown test %s", name));
      return;
    end
    test_finished = 0;
    active_test = number;
    wait (test_finished);
    active_test = -1;
  endtask

  initial begin
    wait (active_test == 0);
    if (active_test == 0)
      run_sustained();
    test_finished = 1;
  end

  initial begin
    wait (active_test == 1);
    if (active_test == 1)
      run_virus();
    test_finished = 1;
  end

  initial begin
    wait (active_test == 2);
    if (active_test == 2)
      run_ring();
    test_finished = 1;
  end

  initial begin
    wait (active_test == 3);
    if (active_test == 3)
      run_reset_core();
    test_finished = 1;
  end

  initial begin
    wait (active_test == 4);
    if (active_test == 4)
      run_reset_ring();
    test_finished = 1;
  end

  initial begin
    wait (active_test == 5);
    if (active_test == 5)
      run_reset_both();
    test_finished = 1;
  end

  initial begin
    wait (active_test == 6);
    if (active_test == 6)
      run_bist(0);
    test_finished = 1;
  end

  initial begin
    wait (active_test == 7);
    if (active_test == 7)
      run_bist(1);
    test_finished = 1;
  end

  initial begin
    wait (active_test == 8);
    if (active_test == 8)
      run_review();
    test_finished = 1;
  end

  initial begin
    wait (active_test == 9);
    if (active_test == 9)
      run_random();
    test_finished = 1;
  end

  initial begin
    wait (active_test == 10);
    if (active_test == 10)
      run_adversarial();
    test_finished = 1;
  end

  initial begin
    wait (active_test == 11);
    if (active_test == 11)
      run_drain();
    test_finished = 1;
  end

  initial begin
    wait (active_test == 12);
    if (active_test == 12)
      run_access();
    test_finished = 1;
  end

  initial begin
    wait (active_test == 13);
    if (active_test == 13)
      run_pause();
    test_finished = 1;
  end

  initial begin
    wait (active_test == 14);
    if (active_test == 14)
      run_late_end();
    test_finished = 1;
  end

  initial begin
    wait (active_test == 15);
    if (active_test == 15)
      run_rewrite();
    test_finished = 1;
  end

  initial begin
    wait (active_test == 16);
    if (active_test == 16)
      run_drop_status();
    test_finished = 1;
  end

  initial begin
    wait (active_test == 17);
    if (active_test == 17)
      run_enable();
    test_finished = 1;
  end

  initial begin
    wait (active_test == 18);
    if (active_test == 18)
      run_late_repeat();
    test_finished = 1;
  end

  initial begin
    wait (active_test == 19);
    if (active_test == 19)
      run_end_hold();
    test_finished = 1;
  end

  initial begin
    wait (active_test == 20);
    if (active_test == 20)
      run_end_wait();
    test_finished = 1;
  end

  initial begin
    wait (active_test == 21);
    if (active_test == 21)
      run_early_event();
    test_finished = 1;
  end

  longint watchdog_ns;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("test=%s", test_name))
      ;
    source = new(longint'(seed), THREAD_TEST);
    golden = new;
    case (test_name)
      "sustained": watchdog_ns = 200000;
      "virus": watchdog_ns = 120000;
      "bist", "bist_stuck": watchdog_ns = 160000;
      "drain": watchdog_ns = 100000;
      "drop_status": watchdog_ns = 200000;
      default: watchdog_ns = 100000;
    endcase
    fork
      begin
        longint limit;
        limit = watchdog_ns * 1000;
        while (running && $time < limit)
          #(1000000);
        if (running) begin
          fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
          conclude();
        end
      end
    join_none
    $display("INFO test %s seed %0d period %0.4f ns", test_name, seed, period_ns);
    if (test_name == "drop_status" && $test$plusargs("then_ring"))
      chain = {test_name, "ring"};
    else
      chain = {test_name};

    // a second test in the same run, from both resets
    if ($test$plusargs("then_access"))
      chain.push_back("access");
    if ($test$plusargs("then_pause"))
      chain.push_back("pause");
    if ($test$plusargs("then_late_end"))
      chain.push_back("late_end");
    if ($test$plusargs("then_rewrite"))
      chain.push_back("rewrite");
    if ($test$plusargs("then_enable"))
      chain.push_back("enable");
    if ($test$plusargs("then_late_repeat"))
      chain.push_back("late_repeat");
    if ($test$plusargs("then_end_hold"))
      chain.push_back("end_hold");
    if ($test$plusargs("then_end_wait"))
      chain.push_back("end_wait");
    if ($test$plusargs("then_early_event"))
      chain.push_back("early_event");
    foreach (chain[index]) begin
      if (index > 0)
        restart();
      run_test(chain[index]);
    end
    conclude();
  end

  // both resets, as at power-on, and the test's draws from their start, so that a second test of the same run
  // begins as it would alone; the sign-off allows a bench twelve runs
  task automatic restart();
    reset_moment();
    ring_rst_n = 0;
    core_rst_n = 0;
    golden.core_reset();
    core_resets++;
    source = new(longint'(seed), THREAD_TEST);
  endtask

  task automatic conclude();
    void'(golden.settle_choice("by the end of the run"));
    if (golden.expected.size() != 0)
      fail($sformatf("%0d alerts never came", golden.expected.size()));
    if (golden.hand.size() != 0)
      fail($sformatf("%0d directed packets were never judged", golden.hand.size()));
    u_ring.leftovers();
    $display("INFO drop bit: %0d exact checks, %0d within bounds while a drop was on its way", drop_exact_checks,
             drop_loose_checks);
    $display("INFO %0d core cycles, %0d packets judged, %0d alerts, %0d core resets",
             u_stream.cycle, golden.packets_judged, golden.alerts, core_resets);
    running = 0;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
  endtask

endmodule
