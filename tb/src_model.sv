package src_model;

  int unsigned errors;
  int unsigned error_limit = 40;

  function automatic void fail(string text);
    errors++;
    if (errors <= error_limit)
      $display("MISMATCH at %0t ps: %s", $time, text);
  endfunction

  // stimulus threads, each with a generator of its own, so that the traffic does not depend on the order in
  // which a simulator runs them
  localparam int THREAD_TEST = 0;
  localparam int THREAD_STREAM = 1;

  // the run's seed, +seed=N
  function automatic int unsigned run_seed();
    int unsigned seed;
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      ;
    return seed;
  endfunction

  class rng;
    longint unsigned state;

    function new(longint unsigned seed, int unsigned thread);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15 ^ (longint'(thread) * 64'hbf58_476d_1ce4_e5b9);
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'((next() >> 20) % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [31:0] word();
      return 32'(next() >> 16);
    endfunction
  endclass

  typedef struct {
    int rule;
    int content;
    int offset;
  } match_t;

  // rule word fields
  typedef struct packed {
    logic [4:0]  prio;
    logic [31:0] value;
    logic [2:0]  op;
    logic [1:0]  width;
    logic [11:0] test_offset;
    logic [11:0] within3;
    logic [11:0] distance3;
    logic [11:0] within2;
    logic [11:0] distance2;
    logic [11:0] within1;
    logic [11:0] distance1;
    logic [1:0]  count;
  } rule_t;

  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_EQUAL = 3'd1;
  localparam logic [2:0] OP_NOT_EQUAL = 3'd2;
  localparam logic [2:0] OP_LESS = 3'd3;
  localparam logic [2:0] OP_GREATER = 3'd4;
  localparam logic [2:0] OP_ANY_BIT = 3'd5;
  localparam logic [2:0] OP_FAIL = 3'd6;
  localparam logic [2:0] OP_DISABLED = 3'd7;

  localparam int KIND_HIT = 0;
  localparam int KIND_RULE = 1;
  localparam int KIND_PACKET = 2;

  function automatic logic [127:0] make_rule(int contents, int distance[3], int span[3],
                                             int test_offset, int width, logic [2:0] op,
                                             logic [31:0] value, int prio);
    rule_t rule;
    rule = '0;
    rule.count = 2'(contents - 1);
    rule.distance1 = 12'(distance[0]);
    rule.within1 = 12'(span[0]);
    rule.distance2 = 12'(distance[1]);
    rule.within2 = 12'(span[1]);
    rule.distance3 = 12'(distance[2]);
    rule.within3 = 12'(span[2]);
    rule.test_offset = 12'(test_offset);
    rule.width = 2'(width);
    rule.op = op;
    rule.value = value;
    rule.prio = 5'(prio);
    return rule;
  endfunction

  function automatic logic [63:0] make_alert(int kind, bit overflow, int prio, int flow, int seq,
                                             int rule, int offset);
    logic [63:0] alert;
    alert = '0;
    alert[11:0] = 12'(offset);
    alert[19:12] = 8'(rule);
    alert[27:20] = 8'(seq);
    alert[39:28] = 12'(flow);
    alert[44:40] = 5'(prio);
    alert[45] = overflow;
    alert[47:46] = 2'(kind);
    return alert;
  endfunction

  function automatic string show_alert(logic [63:0] alert);
    return $sformatf("%h (kind %0d flow %0d seq %0d rule %0d offset %0d prio %0d overflow %0d)",
                     alert, alert[47:46], alert[39:28], alert[27:20], alert[19:12], alert[11:0],
                     alert[44:40], alert[45]);
  endfunction

  typedef struct {
    logic [15:0] flit[4];
    longint      cycle;
  } ring_message_t;

  class packet;
    int flow;
    int seq;
    int slice;
    bit dropped;
    int region_load[4];
    byte unsigned data[$];
    match_t match_list[$];
    int serial;
    bit closed;
    bit counted;
  endclass

  class reference;
    // flow table
    bit flow_known[4096];
    bit flow_valid[4096];
    int flow_slice[4096];
    bit slot_busy[4096][2];
    int slot_seq[4096][2];
    bit slot_seq_known[4096][2];
    packet slot_packet[4096][2];

    // rule stores
    logic [127:0] rules[4][256];
    bit rule_known[4][256];

    // top counters
    longint unsigned events;
    longint unsigned packets;
    longint unsigned alerts;
    longint unsigned events_dropped;
    longint unsigned packets_dropped;

    // slice counters
    longint unsigned slice_events[4];
    longint unsigned region_drops[4];
    longint unsigned candidates_lost[4];
    longint unsigned records[4];
    longint unsigned records_most[4];

    // drop bit of each level, 0 the top and 1 to 4 the slices. drop_seen is the bit as the counters above
    // give it. The design counts a drop some cycles away from the transfer at which the model counts it, so
    // drop_sure says that the design has surely counted one by now and drop_maybe that it may have.
    bit drop_seen[5];
    bit drop_sure[5];
    bit drop_maybe[5];
    bit drop_pending[5];
    longint unsigned drop_alerts[5];
    longint unsigned alerts_taken;

    // statistics of the run
    longint unsigned hits_seen;
    longint unsigned rule_records_seen;
    longint unsigned packet_records_seen;
    longint unsigned packets_judged;
    longint unsigned dead_ends;
    longint unsigned waiting_ends_dropped;

    // ends of packet taken by each slice and packet-incomplete records of each slice, which bound from above the
    // ends that a slice and the ticket queue hold
    longint unsigned ends_taken[4];
    longint unsigned packet_records[4];

    logic [63:0] expected[$];
    logic [63:0] hand[int][$];
    packet stream_packet;
    packet pending_packet;
    int serial;

    // packets of each slice that hold a context, in start order
    packet slice_open[4][$];
    longint unsigned contexts_closed;

    // a rule rewritten while a packet of its slice is in flight. Outcome 0 takes the old word for the
    // candidates and the search, 1 the new word for both, 2 the old word for the candidates and the new one
    // for the search.
    bit rewrite_on;
    int rewrite_slice;
    int rewrite_rule;
    logic [127:0] rewrite_old;
    logic [127:0] rewrite_new;

    // records of the packet judged in the rewrite, any one outcome of which may come, after choice_ahead more
    // alerts of earlier packets
    bit choice_pending;
    int choice_ahead;
    int choice_taken;
    int choice_flow;
    int choice_seq;
    logic [63:0] choice_records[3][$];
    bit choice_live[3];
    int choice_outcome;
    int choice_slice;
    longint choice_lost[3];
    longint choice_most[3];
    int choice_count[3];
    bit choice_counters_open;

    function new();
      foreach (rule_known[slice, rule])
        rule_known[slice][rule] = 0;
      clear_counters();
    endfunction

    function void clear_top_counters();
      events = 0;
      packets = 0;
      alerts = 0;
      events_dropped = 0;
      packets_dropped = 0;
      clear_drop(0);
    endfunction

    function void clear_drop(int level);
      drop_seen[level] = 0;
      drop_sure[level] = 0;
      drop_maybe[level] = 0;
      drop_pending[level] = 0;
    endfunction

    // a slice's drops are counted before its packet's last alert leaves the top
    function void slice_drop(int slice);
      drop_seen[slice + 1] = 1;
      drop_maybe[slice + 1] = 1;
      drop_pending[slice + 1] = 1;
      drop_alerts[slice + 1] = alerts_taken + longint'(expected.size());
    endfunction

    function bit drop_low(int level);
      if (drop_pending[level] && alerts_taken >= drop_alerts[level])
        drop_sure[level] = 1;
      return drop_sure[level];
    endfunction

    function bit drop_high(int level);
      return drop_maybe[level];
    endfunction

    // no drop of the level is on its way
    function bit drop_settled(int level);
      return drop_low(level) == drop_high(level) && drop_high(level) == drop_seen[level];
    endfunction

    function void clear_slice_counters(int slice);
      slice_events[slice] = 0;
      region_drops[slice] = 0;
      candidates_lost[slice] = 0;
      records[slice] = 0;
      records_most[slice] = 0;
      clear_drop(slice + 1);
    endfunction

    function void clear_counters();
      clear_top_counters();
      for (int slice = 0; slice < 4; slice++)
        clear_slice_counters(slice);
    endfunction

    // configuration seen on the ring
    function void write_flow(int flow, logic [31:0] value);
      flow_known[flow] = 1;
      flow_valid[flow] = value[0];
      flow_slice[flow] = int'(value[2:1]);
    endfunction

    function void write_rule(int slice, int rule, logic [127:0] word);
      rules[slice][rule] = word;
      rule_known[slice][rule] = 1;
    endfunction

    function logic [31:0] flow_register(int flow, output logic [31:0] mask);
      logic [31:0] value;
      value = '0;
      mask = 32'h1fff_ffff;
      value[0] = flow_valid[flow];
      value[2:1] = 2'(flow_slice[flow]);
      value[3] = slot_busy[flow][0];
      value[11:4] = 8'(slot_seq[flow][0]);
      value[12] = slot_busy[flow][1];
      value[20:13] = 8'(slot_seq[flow][1]);
      if (!slot_seq_known[flow][0])
        mask[11:4] = '0;
      if (!slot_seq_known[flow][1])
        mask[20:13] = '0;
      if (!flow_known[flow])
        mask = '0;
      return value;
    endfunction

    // top BIST leaves every flow-table word at 0
    function void top_bist_done();
      for (int flow = 0; flow < 4096; flow++) begin
        flow_known[flow] = 1;
        flow_valid[flow] = 0;
        flow_slice[flow] = 0;
        for (int slot = 0; slot < 2; slot++) begin
          slot_busy[flow][slot] = 0;
          slot_seq[flow][slot] = 0;
          slot_seq_known[flow][slot] = 1;
        end
      end
    endfunction

    function void slice_bist_done(int slice);
      for (int rule = 0; rule < 256; rule++)
        write_rule(slice, rule, '0);
    endfunction

    function void core_reset();
      for (int flow = 0; flow < 4096; flow++)
        for (int slot = 0; slot < 2; slot++) begin
          slot_busy[flow][slot] = 0;
          slot_seq_known[flow][slot] = 0;
          slot_packet[flow][slot] = null;
        end
      stream_packet = null;
      pending_packet = null;
      expected.delete();
      for (int slice = 0; slice < 4; slice++)
        slice_open[slice].delete();
      rewrite_on = 0;
      choice_pending = 0;
      clear_counters();
    endfunction

    function void expect_by_hand(int flow, int seq, logic [63:0] alerts_by_hand[$]);
      hand[flow * 256 + seq] = alerts_by_hand;
    endfunction

    // port transfers
    function void beat(logic [255:0] data, logic [31:0] keep, bit last, logic [19:0] user);
      if (stream_packet == null) begin
        int flow;
        int seq;
        int slot;
        flow = int'(user[11:0]);
        seq = int'(user[19:12]);
        slot = seq & 1;
        stream_packet = new;
        stream_packet.flow = flow;
        stream_packet.seq = seq;
        stream_packet.serial = serial;
        serial++;
        if (!flow_known[flow])
          fail($sformatf("bench sent a packet of flow %0d, which was never programmed", flow));
        if (!flow_valid[flow]) begin
          stream_packet.dropped = 1;
          packets_dropped++;
          drop_seen[0] = 1;
          drop_maybe[0] = 1;
        end
        else begin
          stream_packet.slice = flow_slice[flow];
          // a start whose slot is busy waits after its first beat until the slot's packet ends
          if (slot_busy[flow][slot]) begin
            if (pending_packet != null)
              fail($sformatf("first beat of flow %0d seq %0d taken while the start of flow %0d seq %0d waits",
                             flow, seq, pending_packet.flow, pending_packet.seq));
            pending_packet = stream_packet;
          end
          else
            take_slot(stream_packet);
          slice_open[stream_packet.slice].push_back(stream_packet);
        end
      end
      else begin
        if (user != {8'(stream_packet.seq), 12'(stream_packet.flow)})
          fail($sformatf("pkt_tuser changed inside a packet: %h against flow %0d seq %0d, %0d bytes so far", user, stream_packet.flow, stream_packet.seq, stream_packet.data.size()));
        if (pending_packet != null)
          if (pending_packet == stream_packet)
            fail($sformatf("beat %0d of flow %0d seq %0d taken while slot %0d holds seq %0d",
                           stream_packet.data.size() / 32, stream_packet.flow, stream_packet.seq,
                           stream_packet.seq & 1, slot_seq[stream_packet.flow][stream_packet.seq & 1]));
      end
      for (int index = 0; index < 32; index++)
        stream_packet.data.push_back(keep[index] ? data[8 * index +: 8] : 8'h00);
      if (last) begin
        packets++;
        if (stream_packet.dropped)
          drop_sure[0] = 1;
        stream_packet = null;
      end
    endfunction

    // an end of packet closes its own context and, without a record, every context of its slice that
    // started before it. A late end, whose context is already closed, closes none of the later packets.
    function void close_context(packet target);
      packet kept[$];
      foreach (slice_open[target.slice][index]) begin
        packet other;
        other = slice_open[target.slice][index];
        if (other == target)
          continue;
        if (other.serial < target.serial) begin
          other.closed = 1;
          contexts_closed++;
          count_banks(other);
        end
        else
          kept.push_back(other);
      end
      slice_open[target.slice] = kept;
    endfunction

    // the slice counts a packet's matches as they reach its bank, which the model does when the packet is closed by
    // a later end, since its own end may never come
    function void count_banks(packet target);
      int in_quarter[4];
      longint unsigned drops_before;
      if (target.counted)
        return;
      target.counted = 1;
      drops_before = region_drops[target.slice];
      in_quarter = '{default: 0};
      foreach (target.match_list[index]) begin
        int quarter;
        quarter = (target.match_list[index].offset >> 10) & 3;
        if (in_quarter[quarter] == 64)
          region_drops[target.slice]++;
        else begin
          in_quarter[quarter]++;
          slice_events[target.slice]++;
        end
      end
      if (region_drops[target.slice] != drops_before)
        slice_drop(target.slice);
    endfunction

    function void take_slot(packet target);
      slot_busy[target.flow][target.seq & 1] = 1;
      slot_seq[target.flow][target.seq & 1] = target.seq;
      slot_seq_known[target.flow][target.seq & 1] = 1;
      slot_packet[target.flow][target.seq & 1] = target;
    endfunction

    function void event_transfer(logic [63:0] data);
      int flow;
      int seq;
      int slot;
      bit waiting;
      packet target;
      events++;
      flow = int'(data[41:30]);
      seq = int'(data[29:22]);
      slot = seq & 1;
      target = null;
      waiting = 0;
      if (flow_valid[flow] && slot_busy[flow][slot] && slot_seq[flow][slot] == seq)
        target = slot_packet[flow][slot];
      else if (pending_packet != null)
        if (flow_valid[flow] && pending_packet.flow == flow && pending_packet.seq == seq) begin
          target = pending_packet;
          waiting = 1;
        end
      // an end whose own start still waits for the slot is dropped, and its packet stays open as one whose end
      // never comes: it takes the slot once the slot's packet ends, and a later end of its slice closes it
      if (data[42] && waiting) begin
        target = null;
        waiting_ends_dropped++;
      end
      if (target == null) begin
        events_dropped++;
        drop_seen[0] = 1;
        drop_sure[0] = 1;
        drop_maybe[0] = 1;
        return;
      end
      if (data[42]) begin
        ends_taken[target.slice]++;
        slot_busy[flow][slot] = 0;
        slot_packet[flow][slot] = null;
        close_context(target);
        judge(target, int'(data[11:0]));
        if (pending_packet != null)
          if (pending_packet.flow == flow && (pending_packet.seq & 1) == slot) begin
            take_slot(pending_packet);
            pending_packet = null;
          end
      end
      else if (target.closed) begin
        // a late match of a packet whose context a later end closed
        region_drops[target.slice]++;
        slice_drop(target.slice);
      end
      else begin
        match_t match;
        match.offset = int'(data[11:0]);
        match.content = int'(data[13:12]);
        match.rule = int'(data[21:14]);
        target.match_list.push_back(match);
        // a match into a full region is dropped at edge 7, long before the packet is judged
        target.region_load[(match.offset >> 10) & 3]++;
        if (target.region_load[(match.offset >> 10) & 3] > 64)
          drop_maybe[target.slice + 1] = 1;
      end
    endfunction

    function void alert_transfer(logic [63:0] data);
      logic [63:0] wanted;
      alerts++;
      alerts_taken++;
      case (data[47:46])
        2'd0: hits_seen++;
        2'd1: rule_records_seen++;
        default: begin
          packet_records_seen++;
          packet_records[flow_slice[int'(data[39:28])]]++;
        end
      endcase
      if (choice_pending && choice_ahead == 0)
        if (take_choice(data))
          return;
      if (expected.size() == 0) begin
        fail($sformatf("unexpected alert %s", show_alert(data)));
        return;
      end
      wanted = expected.pop_front();
      if (choice_pending && choice_ahead > 0)
        choice_ahead--;
      if (data !== wanted)
        fail($sformatf("alert %s, expected %s", show_alert(data), show_alert(wanted)));
    endfunction

    // a record of the rewrite's packet keeps the outcomes that give it next
    function bit take_choice(logic [63:0] data);
      bit matched;
      bit complete;
      matched = 0;
      for (int outcome = 0; outcome < 3; outcome++)
        if (choice_live[outcome] && choice_records[outcome].size() > choice_taken)
          if (choice_records[outcome][choice_taken] === data)
            matched = 1;
      if (matched) begin
        for (int outcome = 0; outcome < 3; outcome++)
          choice_live[outcome] = choice_live[outcome] && choice_records[outcome].size() > choice_taken &&
                                 choice_records[outcome][choice_taken] === data;
        choice_taken++;
        complete = 1;
        for (int outcome = 0; outcome < 3; outcome++)
          if (choice_live[outcome] && choice_records[outcome].size() > choice_taken)
            complete = 0;
        if (complete)
          void'(settle_choice("after its last record"));
        return 1;
      end
      // an alert of a later packet ends the rewrite's packet, and any other one is a record no outcome gives
      if (expected.size() != 0)
        if (expected[0] === data) begin
          void'(settle_choice($sformatf("before alert %s", show_alert(data))));
          return 0;
        end
      fail($sformatf("alert %s, which no allowed outcome of flow %0d seq %0d gives after %0d records of it",
                     show_alert(data), choice_flow, choice_seq, choice_taken));
      show_choice();
      choice_pending = 0;
      choice_outcome = -1;
      return 1;
    endfunction

    function void show_choice();
      for (int outcome = 0; outcome < 3; outcome++) begin
        if (choice_records[outcome].size() == 0)
          $display("  outcome %0d: no record", outcome);
        foreach (choice_records[outcome][index])
          $display("  outcome %0d: %s", outcome, show_alert(choice_records[outcome][index]));
      end
    endfunction

    // the rewrite's packet has sent all it will send, which must be one whole outcome
    function bit settle_choice(string when);
      if (!choice_pending)
        return 1;
      choice_pending = 0;
      for (int outcome = 0; outcome < 3; outcome++)
        if (choice_live[outcome] && choice_records[outcome].size() == choice_taken) begin
          choice_outcome = outcome;
          follow_choice();
          return 1;
        end
      fail($sformatf("flow %0d seq %0d, judged in a rewrite of rule %0d, sent %0d records %s, which no allowed outcome gives",
                     choice_flow, choice_seq, rewrite_rule, choice_taken, when));
      show_choice();
      choice_outcome = -1;
      return 0;
    endfunction

    // the slice's counters as the outcome that came gives them. Outcomes with the same records but other counts
    // leave the counters open, and the test clears them.
    function void follow_choice();
      int slice;
      int outcome;
      slice = choice_slice;
      outcome = choice_outcome;
      for (int other = 0; other < 3; other++)
        if (choice_live[other] && choice_records[other].size() == choice_taken)
          if (choice_lost[other] != choice_lost[outcome] || choice_most[other] != choice_most[outcome] ||
              choice_count[other] != choice_count[outcome])
            choice_counters_open = 1;
      candidates_lost[slice] += longint'(choice_lost[outcome] - choice_lost[0]);
      records_most[slice] += longint'(choice_most[outcome] - choice_most[0]);
      records[slice] += longint'(choice_count[outcome] - choice_count[0]);
      if (choice_lost[outcome] != 0) begin
        drop_seen[slice + 1] = 1;
        drop_sure[slice + 1] = 1;
        drop_maybe[slice + 1] = 1;
      end
    endfunction

    function void begin_rewrite(int slice, int rule, logic [127:0] word);
      rewrite_on = 1;
      rewrite_slice = slice;
      rewrite_rule = rule;
      rewrite_old = rules[slice][rule];
      rewrite_new = word;
      choice_outcome = -1;
      choice_counters_open = 0;
    endfunction

    function void end_rewrite();
      rewrite_on = 0;
      write_rule(rewrite_slice, rewrite_rule, rewrite_new);
    endfunction

    function logic [127:0] word_for(int slice, int rule_number, int outcome, bit for_search);
      if (rewrite_on && slice == rewrite_slice && rule_number == rewrite_rule)
        return (outcome == 0 || (outcome == 2 && !for_search)) ? rewrite_old : rewrite_new;
      return rules[slice][rule_number];
    endfunction

    // byte test of one report
    function bit byte_test(packet target, rule_t rule, int end_offset, int last_byte);
      int position;
      longint unsigned field;
      longint unsigned value;
      if (rule.op == OP_NONE)
        return 1;
      if (rule.op == OP_FAIL)
        return 0;
      position = end_offset + int'(rule.test_offset);
      if (position + int'(rule.width) > last_byte)
        return 0;
      field = 0;
      for (int index = 0; index <= int'(rule.width); index++) begin
        int at;
        at = position + index;
        field = (field << 8) | ((at < target.data.size()) ? longint'(target.data[at]) : 0);
      end
      value = longint'(rule.value);
      case (rule.op)
        OP_EQUAL: return field == value;
        OP_NOT_EQUAL: return field != value;
        OP_LESS: return field < value;
        OP_GREATER: return field > value;
        OP_ANY_BIT: return (field & value) != 0;
        default: return 0;
      endcase
    endfunction

    function bit link_holds(rule_t rule, int link, int from, int to);
      int difference;
      int low;
      int high;
      difference = to - from;
      case (link)
        1: begin
          low = int'(rule.distance1);
          high = int'(rule.within1);
        end
        2: begin
          low = int'(rule.distance2);
          high = int'(rule.within2);
        end
        default: begin
          low = int'(rule.distance3);
          high = int'(rule.within3);
        end
      endcase
      return difference >= low && difference <= high;
    endfunction

    // depth-first search to the end, each report byte-tested in search order
    function bit search(packet target, rule_t rule, int candidates[4][$], int last_byte,
                        output int hit_offset, output int passes);
      int contents;
      bit dead[4][$];
      int path[4];
      int depth;
      contents = int'(rule.count) + 1;
      hit_offset = 0;
      passes = 0;
      for (int content = 0; content < 4; content++)
        foreach (candidates[content][index])
          dead[content].push_back(1'b0);
      for (int start = 0; start < candidates[0].size(); start++) begin
        if (dead[0][start])
          continue;
        depth = 0;
        path[0] = start;
        while (depth >= 0) begin
          int anchor;
          int found;
          anchor = candidates[depth][path[depth]];
          if (depth == contents - 1) begin
            if (byte_test(target, rule, anchor, last_byte)) begin
              if (passes == 0)
                hit_offset = anchor;
              passes++;
            end
            dead[depth][path[depth]] = 1;
            depth--;
            continue;
          end
          found = -1;
          for (int index = 0; index < candidates[depth + 1].size(); index++)
            if (!dead[depth + 1][index] &&
                link_holds(rule, depth + 1, anchor, candidates[depth + 1][index])) begin
              found = index;
              break;
            end
          if (found >= 0) begin
            depth++;
            path[depth] = found;
          end
          else begin
            if (depth > 0)
              dead_ends++;
            dead[depth][path[depth]] = 1;
            depth--;
          end
        end
      end
      return passes != 0;
    endfunction

    // candidate inserts and searches of one packet, with the words of one outcome
    function void apply_words(packet target, match_t ordered[4][$], int last_byte, int outcome,
                        output logic [63:0] produced[$], output longint lost, output longint most);
      int slice;
      int candidates[int][4][$];
      bit overflow[int];
      slice = target.slice;
      produced.delete();
      lost = 0;
      most = 0;

      // candidate shares
      for (int quarter = 0; quarter < 4; quarter++)
        foreach (ordered[quarter][index]) begin
          match_t match;
          rule_t rule;
          int contents;
          int share;
          int kept[$];
          bit duplicate;
          match = ordered[quarter][index];
          rule = word_for(slice, match.rule, outcome, 0);
          if (!rule_known[slice][match.rule] && outcome == 0)
            fail($sformatf("bench sent a match of rule %0d, never written in slice %0d",
                           match.rule, slice));
          if (rule.op == OP_DISABLED)
            continue;
          contents = int'(rule.count) + 1;
          if (match.content >= contents)
            continue;
          share = 16 / contents;
          if (match.content == 0)
            share += 16 % contents;
          if (!overflow.exists(match.rule))
            overflow[match.rule] = 0;
          kept = candidates[match.rule][match.content];
          duplicate = 0;
          foreach (kept[position])
            if (kept[position] == match.offset)
              duplicate = 1;
          if (duplicate)
            continue;
          if (kept.size() < share)
            kept.push_back(match.offset);
          else begin
            overflow[match.rule] = 1;
            lost++;
            if (match.offset < kept[kept.size() - 1])
              kept[kept.size() - 1] = match.offset;
          end
          kept.sort();
          candidates[match.rule][match.content] = kept;
        end

      // searches in ascending rule order
      foreach (candidates[rule_number]) begin
        rule_t rule;
        int hit_offset;
        int passes;
        rule = word_for(slice, rule_number, outcome, 1);
        if (search(target, rule, candidates[rule_number], last_byte, hit_offset, passes))
          produced.push_back(make_alert(KIND_HIT, overflow[rule_number], int'(rule.prio),
                                        target.flow, target.seq, rule_number, hit_offset));
        else if (overflow[rule_number])
          produced.push_back(make_alert(KIND_RULE, 1'b1, int'(rule.prio), target.flow,
                                        target.seq, rule_number, 0));
        most += (passes != 0) ? longint'(passes) : longint'(overflow[rule_number]);
      end
    endfunction

    function void judge(packet target, int last_byte);
      int slice;
      int in_quarter[4];
      match_t ordered[4][$];
      bit incomplete;
      bit rewritten;
      logic [63:0] produced[$];
      longint lost;
      longint most;
      int key;
      longint unsigned drops_before;

      slice = target.slice;
      drops_before = region_drops[slice] + candidates_lost[slice];
      incomplete = 0;
      rewritten = 0;
      in_quarter = '{default: 0};
      packets_judged++;

      // reorder regions
      foreach (target.match_list[index]) begin
        int quarter;
        quarter = (target.match_list[index].offset >> 10) & 3;
        if (in_quarter[quarter] == 64) begin
          incomplete = 1;
          if (!target.counted)
            region_drops[slice]++;
          continue;
        end
        in_quarter[quarter]++;
        if (!target.counted)
          slice_events[slice]++;
        ordered[quarter].push_back(target.match_list[index]);
        if (rewrite_on && slice == rewrite_slice && target.match_list[index].rule == rewrite_rule)
          rewritten = 1;
      end

      // a context closed by a later packet's end has lost its candidates, and its own end finds none
      if (target.closed) begin
        produced.delete();
        lost = 0;
        most = 0;
        incomplete = 1;
        rewritten = 0;
      end
      else
        apply_words(target, ordered, last_byte, 0, produced, lost, most);
      candidates_lost[slice] += longint'(lost);
      records_most[slice] += longint'(most);
      records[slice] += longint'(produced.size()) + 1;
      records_most[slice] += 1;
      if (incomplete)
        produced.push_back(make_alert(KIND_PACKET, 1'b0, 0, target.flow, target.seq, 0, 0));

      key = target.flow * 256 + target.seq;
      if (hand.exists(key)) begin
        logic [63:0] by_hand[$];
        bit same;
        by_hand = hand[key];
        same = by_hand.size() == produced.size();
        foreach (produced[index])
          if (same && by_hand[index] !== produced[index])
            same = 0;
        if (!same) begin
          fail($sformatf("model gives %0d records for flow %0d seq %0d against %0d by hand",
                         produced.size(), target.flow, target.seq, by_hand.size()));
          foreach (produced[index])
            $display("  model %s", show_alert(produced[index]));
          foreach (by_hand[index])
            $display("  hand  %s", show_alert(by_hand[index]));
        end
        hand.delete(key);
      end

      // the counters follow the old word until the outcome that came is known
      if (rewritten) begin
        if (choice_pending)
          fail($sformatf("model: flow %0d seq %0d judged while the rewrite's packet is still open",
                         target.flow, target.seq));
        choice_records[0] = produced;
        choice_lost[0] = lost;
        choice_most[0] = most;
        choice_count[0] = produced.size() - int'(incomplete);
        for (int outcome = 1; outcome < 3; outcome++) begin
          logic [63:0] other[$];
          apply_words(target, ordered, last_byte, outcome, other, choice_lost[outcome], choice_most[outcome]);
          choice_count[outcome] = other.size();
          if (incomplete)
            other.push_back(make_alert(KIND_PACKET, 1'b0, 0, target.flow, target.seq, 0, 0));
          choice_records[outcome] = other;
        end
        choice_slice = slice;
        choice_pending = 1;
        choice_ahead = expected.size();
        choice_taken = 0;
        choice_flow = target.flow;
        choice_seq = target.seq;
        choice_live = '{1, 1, 1};
        choice_outcome = -1;
      end
      else
        foreach (produced[index])
          expected.push_back(produced[index]);
      if (region_drops[slice] + candidates_lost[slice] != drops_before)
        slice_drop(slice);
    endfunction
  endclass

  reference golden;

endpackage
