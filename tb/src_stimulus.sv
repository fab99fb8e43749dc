package src_stimulus;

  import src_model::*;

  class packet_plan;
    int flow = -1;
    int seq = -1;
    int length;
    byte unsigned data[];
    match_t match_list[$];
    int eop_offset = -1;
    bit hold_eop;
    bit hold_last;
    bit quick_event;
    bit early;
    int want_half = -1;

    // driver state
    int half;
    int slice;
    int beats_accepted;
    bit started;
    bit beats_done;
    bit opened;
    bit finished;
    int next_match;
    int load[4];
    longint start_cycle;

    function new(int length);
      this.length = length;
      data = new[length];
    endfunction

    function int beats();
      return (length + 31) / 32;
    endfunction

    function int last_offset();
      return (eop_offset >= 0) ? eop_offset : length - 1;
    endfunction

    function void add(int rule, int content, int offset);
      match_t match;
      match.rule = rule;
      match.content = content;
      match.offset = offset;
      match_list.push_back(match);
    endfunction

    function void fill(rng source);
      foreach (data[index])
        data[index] = 8'(source.next() >> 24);
    endfunction

    function void shuffle(rng source);
      for (int index = match_list.size() - 1; index > 0; index--) begin
        int other;
        match_t swap;
        other = source.below(index + 1);
        swap = match_list[index];
        match_list[index] = match_list[other];
        match_list[other] = swap;
      end
    endfunction

    // sort by offset quarter only, keeping arrival order inside a quarter
    function void group_by_quarter();
      match_t grouped[$];
      for (int quarter = 0; quarter < 4; quarter++)
        foreach (match_list[index])
          if (((match_list[index].offset >> 10) & 3) == quarter)
            grouped.push_back(match_list[index]);
      match_list = grouped;
    endfunction

    function void count_load();
      load = '{default: 0};
      foreach (match_list[index])
        load[(match_list[index].offset >> 10) & 3]++;
    endfunction
  endclass

  function automatic int rule_contents(logic [127:0] word);
    rule_t rule;
    rule = word;
    return int'(rule.count) + 1;
  endfunction

  function automatic void link_bounds(logic [127:0] word, int link, output int low,
                                      output int high);
    rule_t rule;
    rule = word;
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
  endfunction

  // bytes that make the byte test of a chain ending at end_offset pass or fail
  function automatic bit shape_test(packet_plan plan, logic [127:0] word, int end_offset,
                                    bit pass, rng source);
    rule_t rule;
    int position;
    int width;
    longint unsigned field;
    longint unsigned limit;
    rule = word;
    position = end_offset + int'(rule.test_offset);
    width = int'(rule.width) + 1;
    if (rule.op == OP_NONE || rule.op == OP_FAIL || rule.op == OP_DISABLED)
      return 1;
    if (position + width - 1 > plan.last_offset())
      return !pass;
    limit = (longint'(1) << (8 * width)) - 1;
    field = longint'(source.word()) & limit;
    case (rule.op)
      OP_EQUAL: field = pass ? longint'(rule.value) & limit : ~longint'(rule.value) & limit;
      OP_NOT_EQUAL: field = pass ? ~longint'(rule.value) & limit : longint'(rule.value) & limit;
      OP_LESS: field = pass ? 0 : limit;
      OP_GREATER: field = pass ? limit : 0;
      OP_ANY_BIT: field = pass ? limit : ~longint'(rule.value) & limit;
      default: ;
    endcase
    for (int index = 0; index < width; index++)
      plan.data[position + index] = 8'(field >> (8 * (width - 1 - index)));
    return 1;
  endfunction

  // one chain of every content of the rule, starting at or after first
  function automatic bit plant_chain(packet_plan plan, int rule_number, logic [127:0] word,
                                     int first, int spread, bit pass, rng source,
                                     output int end_offset);
    int contents;
    int offsets[4];
    contents = rule_contents(word);
    offsets[0] = first;
    if (offsets[0] > plan.length - 1)
      return 0;
    for (int content = 1; content < contents; content++) begin
      int low;
      int high;
      link_bounds(word, content, low, high);
      if (high < low)
        return 0;
      if (high > low + spread)
        high = low + spread;
      offsets[content] = offsets[content - 1] + source.range(low, high);
      if (offsets[content] > plan.length - 1)
        return 0;
    end
    for (int content = 0; content < contents; content++)
      plan.add(rule_number, content, offsets[content]);
    end_offset = offsets[contents - 1];
    void'(shape_test(plan, word, end_offset, pass, source));
    return 1;
  endfunction

  function automatic logic [127:0] random_rule(rng source, int contents, logic [2:0] op,
                                              int prio);
    int distance[3];
    int span[3];
    int width;
    logic [31:0] value;
    for (int link = 0; link < 3; link++) begin
      distance[link] = source.chance(30) ? 0 : source.range(1, 24);
      span[link] = distance[link] + source.range(0, source.chance(20) ? 600 : 80);
    end
    width = source.below(4);
    value = source.word();
    if (width < 3)
      value &= (32'd1 << (8 * (width + 1))) - 1;
    if (op == OP_ANY_BIT && value == 0)
      value = 1;
    if (op == OP_LESS && value == 0)
      value = 1;
    if (op == OP_GREATER && value == ((width < 3) ? (32'd1 << (8 * (width + 1))) - 1 : '1))
      value--;
    return make_rule(contents, distance, span, source.range(0, 12), width, op, value, prio);
  endfunction

endpackage
