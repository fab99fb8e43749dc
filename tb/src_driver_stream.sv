module src_driver_stream
  import src_model::*;
  import src_stimulus::*;
(
  input  logic         core_clk,
  input  logic         core_strobe,
  input  logic         core_rst_n,
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [63:0]  evt_data,
  output logic         pkt_tvalid,
  input  logic         pkt_tready,
  output logic [255:0] pkt_tdata,
  output logic [31:0]  pkt_tkeep,
  output logic         pkt_tlast,
  output logic [19:0]  pkt_tuser,
  input  logic         alert_valid,
  output logic         alert_ready,
  input  logic [63:0]  alert_data
);

  localparam int DRIVE_SKEW = 50;
  localparam int EVENT_MATCH = 0;
  localparam int EVENT_END = 1;
  localparam int EVENT_FILLER = 2;
  localparam int EVENT_RAW = 3;
  localparam int EVENT_STRAY = 4;

  packet_plan waiting[$];
  packet_plan started[$];
  packet_plan streaming;
  packet_plan event_plan;
  logic [63:0] injected[$];
  longint raw_cycles[$];
  int event_kind;
  bit event_offered;
  int open_count;
  int last_half;
  int last_start_half;

  int alert_percent = 100;
  bit keep_busy;
  bit alternate;
  int filler_rule;
  int stray_flow = -1;
  bit hold_packets;
  rng source;

  int pool[2][4][$];
  int pool_turn[2][4];
  int flows_in_flight[4096];
  int slot_taken[4096][2];
  int seq_next[4096];
  int next_slice;

  longint cycle;
  longint events_accepted;
  longint bytes_accepted;
  longint ready_low_cycles;
  longint valid_low_cycles;
  longint fillers_sent;
  longint ends_sent;
  longint packets_started;
  longint strays_sent;
  longint half_repeats;
  int previous_half = -1;
  longint quick_on_time;
  longint quick_late;
  int open_most;
  bit armed;
  int reset_cycles;
  bit alert_stalled;
  logic [63:0] stalled_alert;
  bit pkt_fire;
  bit evt_fire;
  bit alert_fire;

  // port history for the evt_ready reports
  localparam int HISTORY = 16;
  localparam int REPORT_DELAY = 3;
  int event_history[HISTORY];
  int packet_history[HISTORY];
  bit watch_ready;
  int reports_left = 40;
  longint low_cycles[$];
  longint ring_seen_cycle = -1;

  // why evt_valid was 0 in the watched cycles, as the ports show it
  longint dry_first_beat;
  longint dry_beat;
  longint dry_no_packet;
  longint dry_other;
  longint dry_all_ended;
  longint first_beat_waits;
  longint second_beat_waits;
  longint beat_waits;

  // the seed goes through a variable, because Verilator passes a function's result to a constructor as 0
  initial begin
    longint unsigned seed;
    seed = run_seed();
    source = new(seed, THREAD_STREAM);
    drive_idle();
    alert_ready = 0;
    forever begin
      @(posedge core_strobe);
      cycle++;
      observe();
      @(posedge core_clk);
      #(DRIVE_SKEW);
      advance();
    end
  end

  function automatic void drive_idle();
    evt_valid = 0;
    evt_data = '0;
    pkt_tvalid = 0;
    pkt_tdata = '0;
    pkt_tkeep = '0;
    pkt_tlast = 0;
    pkt_tuser = '0;
  endfunction

  function automatic void observe();
    pkt_fire = 0;
    evt_fire = 0;
    alert_fire = 0;
    if (!core_rst_n) begin
      reset_cycles++;
      if (reset_cycles >= 2)
        armed = 1;
      if (armed && (evt_ready !== 1'b0 || pkt_tready !== 1'b0 || alert_valid !== 1'b0))
        fail($sformatf("during core reset evt_ready %b pkt_tready %b alert_valid %b", evt_ready,
                       pkt_tready, alert_valid));
      alert_stalled = 0;
      return;
    end
    reset_cycles = 0;
    if (!armed)
      return;
    pkt_fire = pkt_tvalid && pkt_tready;
    evt_fire = evt_valid && evt_ready;
    alert_fire = alert_valid && alert_ready;
    if (alert_stalled && (alert_valid !== 1'b1 || alert_data !== stalled_alert))
      fail($sformatf("alert %h withdrawn or changed while alert_ready was 0", stalled_alert));
    alert_stalled = alert_valid && !alert_ready;
    stalled_alert = alert_data;
    if (!evt_ready)
      ready_low_cycles++;
    if (!evt_valid)
      valid_low_cycles++;
    if (pkt_fire) begin
      golden.beat(pkt_tdata, pkt_tkeep, pkt_tlast, pkt_tuser);
      bytes_accepted += $countones(pkt_tkeep);
    end
    if (evt_fire) begin
      golden.event_transfer(evt_data);
      events_accepted++;
      if (int'(evt_data[30]) == previous_half)
        half_repeats++;
      previous_half = int'(evt_data[30]);
    end
    if (alert_fire)
      golden.alert_transfer(alert_data);
    record_history();
    if (watch_ready && !evt_ready)
      low_cycles.push_back(cycle);
    if (watch_ready)
      classify_idle();
    if (low_cycles.size() != 0)
      if (cycle == low_cycles[0] + REPORT_DELAY) begin
        if (reports_left > 0)
          report_low(low_cycles[0]);
        reports_left--;
        void'(low_cycles.pop_front());
      end
  endfunction

  function automatic void classify_idle();
    bit first_beat;
    first_beat = 0;
    if (streaming != null)
      first_beat = streaming.beats_accepted == 0;
    if (pkt_tvalid && !pkt_tready) begin
      if (first_beat)
        first_beat_waits++;
      else if (streaming.beats_accepted == 1)
        second_beat_waits++;
      else
        beat_waits++;
    end
    if (evt_valid)
      return;
    if (started.size() == 0)
      dry_all_ended++;
    if (!pkt_tvalid)
      dry_no_packet++;
    else if (!pkt_tready && first_beat)
      dry_first_beat++;
    else if (!pkt_tready)
      dry_beat++;
    else
      dry_other++;
  endfunction

  // event code: 0 idle, 1 offered, 2 taken, plus 4 for half 1 and 8 for an end of packet
  // packet code: 0 idle, 1 offered, 2 taken, plus 4 for a first beat and 8 for half 1
  function automatic void record_history();
    int slot;
    int event_code;
    int packet_code;
    slot = int'(cycle % HISTORY);
    event_code = 0;
    if (evt_valid) begin
      event_code = evt_fire ? 2 : 1;
      event_code += evt_data[30] ? 4 : 0;
      event_code += evt_data[42] ? 8 : 0;
    end
    packet_code = 0;
    if (streaming != null)
      if (pkt_tvalid) begin
        packet_code = pkt_fire ? 2 : 1;
        packet_code += (streaming.beats_accepted == 0) ? 4 : 0;
        packet_code += pkt_tuser[0] ? 8 : 0;
      end
    event_history[slot] = event_code;
    packet_history[slot] = packet_code;
  endfunction

  function automatic string event_symbol(int code);
    string symbol;
    if (code == 0)
      return ".";
    symbol = (code & 8) ? ((code & 4) ? "E" : "D") : ((code & 4) ? "1" : "0");
    return ((code & 3) == 2) ? symbol : symbol.tolower();
  endfunction

  function automatic string packet_symbol(int code);
    string symbol;
    if (code == 0)
      return ".";
    symbol = (code & 4) ? ((code & 8) ? "T" : "S") : "B";
    return ((code & 3) == 2) ? symbol : symbol.tolower();
  endfunction

  // the cycles before and after a low evt_ready, with the posted writes that the ports imply
  function automatic void report_low(longint low);
    string events;
    string packets;
    int starts[2];
    int ends[2];
    starts = '{0, 0};
    ends = '{0, 0};
    events = "";
    packets = "";
    for (longint at = cycle - HISTORY + 1; at <= cycle; at++) begin
      int event_code;
      int packet_code;
      event_code = event_history[int'(at % HISTORY)];
      packet_code = packet_history[int'(at % HISTORY)];
      if (at == low) begin
        events = {events, "[", event_symbol(event_code), "]"};
        packets = {packets, "[", packet_symbol(packet_code), "]"};
      end
      else begin
        events = {events, event_symbol(event_code)};
        packets = {packets, packet_symbol(packet_code)};
      end
      if (at <= low && (event_code & 11) == 10)
        ends[(event_code >> 2) & 1]++;
      if (at <= low && (packet_code & 7) == 6)
        starts[(packet_code >> 3) & 1]++;
    end
    $display("INFO evt_ready low at cycle %0d: evt %s pkt %s from cycle %0d, first beats %0d/%0d and ends %0d/%0d by half up to it, ring last active %0d cycles before",
             low, events, packets, cycle - HISTORY + 1, starts[0], starts[1], ends[0], ends[1],
             (ring_seen_cycle < 0) ? -1 : low - ring_seen_cycle);
  endfunction

  function automatic void forget();
    waiting.delete();
    started.delete();
    injected.delete();
    streaming = null;
    event_plan = null;
    event_offered = 0;
    open_count = 0;
    low_cycles.delete();
    foreach (flows_in_flight[flow]) begin
      flows_in_flight[flow] = 0;
      slot_taken[flow][0] = 0;
      slot_taken[flow][1] = 0;
    end
  endfunction

  function automatic void advance();
    if (!core_rst_n) begin
      forget();
      drive_idle();
      alert_ready = 0;
      return;
    end
    advance_packets();
    advance_events();
    alert_ready = (alert_percent >= 100) ? 1'b1 : source.chance(alert_percent);
  endfunction

  // packet side
  function automatic void advance_packets();
    if (pkt_fire) begin
      streaming.beats_accepted++;
      if (streaming.beats_accepted == 1) begin
        streaming.started = 1;
        streaming.start_cycle = cycle;
        started.push_back(streaming);
        packets_started++;
      end
      if (streaming.beats_accepted == streaming.beats()) begin
        streaming.beats_done = 1;
        streaming = null;
      end
    end
    // nested on purpose: the simulator folds a null test joined to a negated bit wrongly
    if (streaming == null)
      if (waiting.size() != 0)
        if (!hold_packets)
          if (place(waiting[0]))
            streaming = waiting.pop_front();
    if (streaming != null)
      if (streaming.hold_last && streaming.beats_accepted == streaming.beats() - 1) begin
        pkt_tvalid = 0;
        pkt_tlast = 0;
        return;
      end
    if (streaming == null) begin
      pkt_tvalid = 0;
      pkt_tdata = '0;
      pkt_tkeep = '0;
      pkt_tlast = 0;
      pkt_tuser = '0;
      return;
    end
    pkt_tvalid = 1;
    pkt_tlast = streaming.beats_accepted == streaming.beats() - 1;
    pkt_tuser = {8'(streaming.seq), 12'(streaming.flow)};
    for (int index = 0; index < 32; index++) begin
      int at;
      at = 32 * streaming.beats_accepted + index;
      pkt_tkeep[index] = at < streaming.length;
      pkt_tdata[8 * index +: 8] = (at < streaming.length) ? streaming.data[at] : 8'h00;
    end
  endfunction

  // a packet is offered only once the earlier packet in its slot has ended, unless it is early
  function automatic bit place(packet_plan plan);
    int seq;
    if (plan.flow < 0)
      if (!choose_flow(plan))
        return 0;
    seq = (plan.seq < 0) ? seq_next[plan.flow] : plan.seq;
    if (slot_taken[plan.flow][seq & 1] != 0 && !plan.early)
      return 0;
    plan.seq = seq;
    seq_next[plan.flow] = (seq + 1) & 255;
    slot_taken[plan.flow][seq & 1]++;
    plan.half = plan.flow & 1;
    last_start_half = plan.half;
    flows_in_flight[plan.flow]++;
    plan.count_load();
    return 1;
  endfunction

  // flow for a packet of the sustained workload, picked when its first beat is offered
  function automatic bit choose_flow(packet_plan plan);
    longint remaining[2];
    int progress[4];
    int half;
    int slice;
    int best;
    remaining = '{0, 0};
    progress = '{default: 0};
    foreach (started[index]) begin
      remaining[started[index].half] += longint'(started[index].match_list.size() -
                                                 started[index].next_match + 1);
      if (started[index].slice >= 0)
        progress[started[index].slice]++;
    end
    if (plan.want_half >= 0)
      half = plan.want_half;
    else if (remaining[0] != remaining[1])
      half = (remaining[0] < remaining[1]) ? 0 : 1;
    else
      half = 1 - last_start_half;
    slice = -1;
    for (int step = 0; step < 4; step++) begin
      int candidate;
      candidate = (next_slice + step) & 3;
      if (pool[half][candidate].size() == 0)
        continue;
      if (slice < 0 || progress[candidate] < progress[slice])
        slice = candidate;
    end
    if (slice < 0) begin
      half = 1 - half;
      for (int candidate = 0; candidate < 4; candidate++)
        if (slice < 0 && pool[half][candidate].size() != 0)
          slice = candidate;
    end
    next_slice = (slice + 1) & 3;
    best = -1;
    for (int step = 0; step < pool[half][slice].size(); step++) begin
      int index;
      int flow;
      index = (pool_turn[half][slice] + step) % pool[half][slice].size();
      flow = pool[half][slice][index];
      if (flows_in_flight[flow] == 0) begin
        best = index;
        break;
      end
      if (best < 0 && slot_taken[flow][seq_next[flow] & 1] == 0)
        best = index;
    end
    if (best < 0)
      return 0;
    pool_turn[half][slice] = (best + 1) % pool[half][slice].size();
    plan.flow = pool[half][slice][best];
    plan.slice = slice;
    return 1;
  endfunction

  // event side
  function automatic void advance_events();
    if (evt_fire && event_kind == EVENT_RAW) begin
      void'(injected.pop_front());
      raw_cycles.push_back(cycle);
      event_offered = 0;
    end
    else if (evt_fire && event_kind == EVENT_STRAY) begin
      strays_sent++;
      last_half = stray_flow & 1;
      event_offered = 0;
    end
    else if (evt_fire) begin
      if (event_plan.quick_event && !event_plan.opened && event_kind != EVENT_END) begin
        if (cycle == event_plan.start_cycle + 1)
          quick_on_time++;
        else
          quick_late++;
      end
      case (event_kind)
        EVENT_MATCH: begin
          event_plan.next_match++;
          open(event_plan);
        end
        EVENT_FILLER: begin
          open(event_plan);
          fillers_sent++;
        end
        default: begin
          void'(started.pop_front());
          if (event_plan.opened)
            open_count--;
          flows_in_flight[event_plan.flow]--;
          slot_taken[event_plan.flow][event_plan.seq & 1]--;
          event_plan.finished = 1;
          ends_sent++;
        end
      endcase
      last_half = event_plan.half;
      event_offered = 0;
    end
    if (!event_offered)
      pick_event();
    if (!event_offered) begin
      evt_valid = 0;
      evt_data = '0;
    end
  endfunction

  function automatic void open(packet_plan plan);
    if (!plan.opened) begin
      plan.opened = 1;
      open_count++;
      if (open_count > open_most)
        open_most = open_count;
    end
  endfunction

  function automatic logic [63:0] match_word(packet_plan plan, match_t match);
    logic [63:0] word;
    word = '0;
    word[11:0] = 12'(match.offset);
    word[13:12] = 2'(match.content);
    word[21:14] = 8'(match.rule);
    word[29:22] = 8'(plan.seq);
    word[41:30] = 12'(plan.flow);
    return word;
  endfunction

  function automatic void pick_event();
    int target;
    packet_plan chosen;
    packet_plan fallback;
    packet_plan quick;
    int chosen_kind;
    int fallback_kind;
    bit earlier_open;
    chosen = null;
    fallback = null;
    quick = null;
    chosen_kind = EVENT_MATCH;
    fallback_kind = EVENT_MATCH;
    if (injected.size() != 0) begin
      event_kind = EVENT_RAW;
      event_offered = 1;
      evt_valid = 1;
      evt_data = injected[0];
      return;
    end
    target = 1 - last_half;
    if (!alternate)
      if (streaming != null)
        if (streaming.beats_accepted == 0)
          target = 1 - streaming.half;
    // packets open on evt_ in start order, so the oldest can always be closed
    earlier_open = 1;
    foreach (started[index]) begin
      packet_plan plan;
      int kind;
      plan = started[index];
      kind = -1;
      if (plan.next_match < plan.match_list.size()) begin
        if (plan.opened || (earlier_open && open_count < 4))
          kind = EVENT_MATCH;
      end
      else if (index == 0 && plan.beats_done && !plan.hold_eop)
        kind = EVENT_END;
      if (!plan.opened)
        earlier_open = 0;
      if (kind < 0)
        continue;
      if (quick == null)
        if (kind == EVENT_MATCH && plan.quick_event && !plan.opened)
          quick = plan;
      if (chosen == null)
        if (plan.half == target) begin
          chosen = plan;
          chosen_kind = kind;
        end
      if (fallback == null) begin
        fallback = plan;
        fallback_kind = kind;
      end
    end
    if (quick != null) begin
      chosen = quick;
      chosen_kind = EVENT_MATCH;
    end
    // a filler keeps the halves alternating while real events wait for their turn
    if (chosen == null)
      if (alternate && keep_busy)
        if (offer_filler(target))
          return;
    if (chosen == null) begin
      chosen = fallback;
      chosen_kind = fallback_kind;
    end
    if (chosen == null) begin
      if (stray_flow >= 0 && !idle_packets())
        offer_stray();
      else if (keep_busy)
        void'(offer_filler(-1));
      return;
    end
    event_plan = chosen;
    event_kind = chosen_kind;
    event_offered = 1;
    evt_valid = 1;
    if (chosen_kind == EVENT_MATCH)
      evt_data = match_word(chosen, chosen.match_list[chosen.next_match]);
    else begin
      match_t ignored;
      ignored.offset = chosen.last_offset();
      ignored.rule = source.below(256);
      ignored.content = source.below(4);
      evt_data = match_word(chosen, ignored);
      evt_data[42] = 1;
    end
  endfunction

  // a match of a flow with no packet in flight, which the top looks up and drops
  function automatic void offer_stray();
    event_kind = EVENT_STRAY;
    event_offered = 1;
    evt_valid = 1;
    evt_data = '0;
    evt_data[11:0] = 12'(source.below(4096));
    evt_data[21:14] = 8'(source.below(256));
    evt_data[29:22] = 8'(source.below(256));
    evt_data[41:30] = 12'(stray_flow);
  endfunction

  // a match of a disabled rule, placed in a quarter that still has room
  function automatic bit offer_filler(int half);
    bit earlier_open;
    earlier_open = 1;
    foreach (started[index]) begin
      packet_plan plan;
      bit may_open;
      plan = started[index];
      may_open = plan.opened || (earlier_open && open_count < 4);
      if (!plan.opened)
        earlier_open = 0;
      if (!may_open)
        break;
      if (half >= 0 && plan.half != half)
        continue;
      for (int quarter = 0; quarter < 4; quarter++)
        if (1024 * quarter < plan.length && plan.load[quarter] < 64) begin
          match_t filler;
          int high;
          high = (plan.length - 1 < 1024 * quarter + 1023) ? plan.length - 1 :
                 1024 * quarter + 1023;
          filler.rule = filler_rule;
          filler.content = 0;
          filler.offset = source.range(1024 * quarter, high);
          plan.load[quarter]++;
          event_plan = plan;
          event_kind = EVENT_FILLER;
          event_offered = 1;
          evt_valid = 1;
          evt_data = match_word(plan, filler);
          return 1;
        end
    end
    return 0;
  endfunction

  function automatic void submit(packet_plan plan);
    plan.slice = -1;
    waiting.push_back(plan);
  endfunction

  function automatic void inject(logic [63:0] word);
    injected.push_back(word);
  endfunction

  // an end of packet out of start order, sent as a raw event once the packet's beats and matches are sent
  function automatic void inject_end(packet_plan plan);
    logic [63:0] word;
    int found;
    word = '0;
    word[11:0] = 12'(plan.last_offset());
    word[29:22] = 8'(plan.seq);
    word[41:30] = 12'(plan.flow);
    word[42] = 1'b1;
    injected.push_back(word);
    found = -1;
    foreach (started[index])
      if (started[index] == plan)
        found = index;
    if (found < 0) begin
      fail($sformatf("bench: end of flow %0d seq %0d injected for a packet not started", plan.flow, plan.seq));
      return;
    end
    started.delete(found);
    if (plan.opened)
      open_count--;
    flows_in_flight[plan.flow]--;
    slot_taken[plan.flow][plan.seq & 1]--;
    plan.finished = 1;
    ends_sent++;
  endfunction

  function automatic bit idle_packets();
    bit streaming_done;
    streaming_done = streaming == null;
    return streaming_done && waiting.size() == 0 && started.size() == 0;
  endfunction

  function automatic bit idle();
    return idle_packets() && !event_offered && injected.size() == 0;
  endfunction

  function automatic void release_ends();
    foreach (started[index])
      started[index].hold_eop = 0;
    foreach (waiting[index])
      waiting[index].hold_eop = 0;
    if (streaming != null)
      streaming.hold_eop = 0;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge core_strobe);
  endtask

  task automatic drain(int limit, string when);
    longint deadline;
    deadline = cycle + limit;
    while (!(idle() && golden.expected.size() == 0) && cycle < deadline)
      @(posedge core_strobe);
    if (!idle() || golden.expected.size() != 0) begin
      fail($sformatf("%s: traffic did not drain in %0d cycles (%0d packets waiting, %0d started or streaming, %0d alerts expected, evt_ready %b pkt_tready %b)",
                     when, limit, waiting.size(), started.size(),
                     golden.expected.size(), evt_ready, pkt_tready));
      if (golden.expected.size() != 0)
        $display("  next expected %s", show_alert(golden.expected[0]));
    end
    cycles(64);
    if (golden.expected.size() != 0)
      fail($sformatf("%s: %0d alerts missing", when, golden.expected.size()));
  endtask

endmodule
