  task automatic phase(string what);
    $display("%0.1f ns: %s", $realtime, what);
  endtask

  // sets on every field, spread and packed, and a few dependent entries
  task automatic standard_tables();
    images[0] = make_image(0, 8, 512);
    images[1] = make_image(1, 6, 0);
    images[2] = make_image(2, 6, 128);
    images[3] = make_image(3, 8, 0);
    images[4] = make_image(4, 5, 0);
    images[5] = make_image(1, 4, 48);
    load_sets(6'b111111, 1'b1);
    $display("tables loaded at %0.1f ns", $realtime);
    clear_keys();
    for (int s = 0; s < 6; s++) add_image_keys(images[s], 2);
    standard_dependents();
    for (int i = 0; i < 16; i++) add_key(random_key(random));
    add_key('0);
    add_key('1);
  endtask

  task automatic standard_dependents();
    for (int e = 0; e < 4; e++) begin
      bit [103:0] value;
      bit [103:0] mask;
      value = random_key(random);
      mask = '0;
      mask[103:72] = 32'hFFFF_0000;
      mask[7:0] = 8'hFF;
      write_dependent(3 * e + 1, value, mask, random.next32()[11:0], random.next32()[3:0], 1'b1);
      add_key(value);
      add_key({value[103:8], 8'h00});
    end
  endtask

  task automatic test_workload();
    real per_cycle;
    int window;
    standard_tables();
    write_reg(REG_DEFAULT_ACTION, 32'h6);
    if (!$value$plusargs("cycles=%d", window)) window = 3000;
    load_percent = 100;
    measuring = 1'b1;
    wait_core(window + LATENCY);
    load_percent = 0;
    wait_core(LATENCY + 2);
    measuring = 1'b0;
    per_cycle = real'(results_counted) / real'(last_result_cycle - first_result_cycle + 1);
    $display("FIGURE lookups_per_cycle %0.3f", per_cycle);
    $display("FIGURE latency_cycles %0d", latency_cycles);
    $display("FIGURE cycles %0d", last_result_cycle - first_result_cycle + 1);
    if (per_cycle < 2.0) fail($sformatf("sustained rate %0.3f results per cycle, expected 2", per_cycle));
    if (latency_cycles != LATENCY) fail($sformatf("latency %0d cycles, expected %0d", latency_cycles, LATENCY));
    check_reg(REG_FATAL_COUNT);
    check_reg(REG_CORRECTED_COUNT);
    check_reg(REG_STATUS);
  endtask

  // keys from the pool that reach a leaf of the given bank in a set, on one lane
  task automatic bank_keys(int s, int bank, bit [103:0] candidates[$], int lane);
    if (lane == 0) pool0.delete();
    else pool1.delete();
    foreach (candidates[i]) begin
      int leaf;
      leaf = model.leaf_of(s, lane, candidates[i]);
      if (leaf >= 0 && leaf % 2 == bank) add_lane_key(lane, candidates[i]);
    end
  endtask

  function automatic rule_t changed_rule(rule_t rule);
    rule.action = rule.action + 4'd1 + 4'(random.below(14));
    rule.precedence = random.next32()[11:0];
    return rule;
  endfunction

  task automatic commit_rule(int s, int leaf, rule_t rule);
    images[s].place(leaf, rule);
    stage_payload(images[s].leaf_payload(leaf), 8);
    send_command(OP_WRITE_RULE, s, leaf, 0);
  endtask

  task automatic test_updates();
    bit [103:0] candidates[$];
    bit [31:0] data;
    set_image fresh;
    int free_given;
    longint rule_write_longest;
    rule_write_longest = 0;
    standard_tables();
    write_reg(REG_DEFAULT_ACTION, 32'h9);
    candidates = pool0;

    for (int s = 0; s < 6; s++) begin
      int busy_bank;
      int leaf;
      phase($sformatf("set %0d: a rule row in the bank that no lookup reads is written under full traffic", s));
      busy_bank = s % 2;
      bank_keys(s, busy_bank, candidates, 0);
      bank_keys(s, busy_bank, candidates, 1);
      if (pool0.size() == 0) begin
        busy_bank = 1 - busy_bank;
        bank_keys(s, busy_bank, candidates, 0);
        bank_keys(s, busy_bank, candidates, 1);
      end
      load_percent = 100;
      wait_core(40);
      leaf = -1;
      for (int l = 0; l < 512; l++) if (images[s].placed[l] && l % 2 != busy_bank) leaf = l;
      if (leaf >= 0) begin
        longint committed;
        commit_rule(s, leaf, changed_rule(images[s].rules[leaf]));
        committed = access_ack_cycle;
        wait_idle(32'h1 << s, 40);
        if (access_ack_cycle - committed > rule_write_longest) rule_write_longest = access_ack_cycle - committed;
      end

      phase($sformatf("set %0d: a rule row in the bank that every lookup reads waits for a slot", s));
      leaf = -1;
      for (int l = 0; l < 512; l++) if (images[s].placed[l] && l % 2 == busy_bank) leaf = l;
      if (leaf < 0 || pool0.size() == 0) begin
        fail($sformatf("set %0d has no rule in the bank that its keys read", s));
        continue;
      end
      commit_rule(s, leaf, changed_rule(images[s].rules[leaf]));
      model.busy_stuck[s] = 1'b1;
      for (int i = 0; i < 3; i++) begin
        int other;
        wait_core(100);
        check_reg(REG_STATUS);
        // other sets take other commands meanwhile
        other = (s + 1 + i) % 6;
        write_separator(other, i % 2, i % 2 == 0 ? 3 : 8 * 7 + 3, i % 2 == 0 ? images[other].level1[3] : images[other].level2[8 * 7 + 3], 1'b0);
      end

      // lane 1 idle: its copy is written, but lane 0 still has no slot
      lane_load[1] = 0;
      wait_core(200);
      check_reg(REG_STATUS);

      // lane 0 moves to the other bank: the row is written, busy clears
      model.busy_stuck[s] = 1'b0;
      bank_keys(s, 1 - busy_bank, candidates, 0);
      if (pool0.size() == 0) pool0 = candidates;
      wait_idle(32'h1 << s, 40);
      lane_load[1] = -1;
      wait_core(60);
    end
    $display("FIGURE rule_write_other_bank_cycles %0d", rule_write_longest);
    clear_keys();
    foreach (candidates[i]) add_key(candidates[i]);
    wait_core(100);

    phase("a tree row waits while every lookup reads the tree, and a separator does not");
    stage_payload(images[3].row_payload(63), 8);
    send_command(OP_WRITE_TREE, 3, 63, 0);
    model.busy_stuck[3] = 1'b1;
    wait_core(400);
    check_reg(REG_STATUS);
    model.busy_stuck[3] = 1'b0;
    load_percent = 85;
    wait_idle(32'h8, 100);
    load_percent = 100;
    write_separator(3, 1'b1, 8 * 7 + 6, images[3].level2[8 * 7 + 6], 1'b0);
    write_separator(0, 1'b0, 2, images[0].level1[2], 1'b0);

    // STATUS must read busy until both copies have had a slot
    phase("at two keys per cycle a tree row is written in one cycle without a key on each lane");
    stage_payload(images[1].row_payload(63), 8);
    send_command(OP_WRITE_TREE, 1, 63, 0);
    model.busy_stuck[1] = 1'b1;
    wait_core(60);
    read_reg(REG_STATUS, data);
    free_given = 0;
    while (data[1] && free_given < 4) begin
      free_cycles[free_given % 2] = 1;
      free_given++;
      if (free_given >= 2) model.busy_stuck[1] = 1'b0;
      wait_core(30);
      read_reg(REG_STATUS, data);
    end
    if (free_given != 2) fail($sformatf("tree row write took %0d cycles without a key, expected one on each lane", free_given));
    $display("FIGURE tree_write_free_slots %0d", free_given);

    phase("a set disabled, rewritten and enabled again under full traffic");
    fresh = make_image(0, 7, 0);
    add_image_keys(fresh, 2);
    write_config(0, 0, 1'b0);
    wait_core(50);
    images[0] = fresh;
    queue_image(0, fresh);
    run_work(1'b1);
    write_config(0, 0, 1'b1);
    wait_core(300);
    drain();
    check_reg(REG_STATUS);
    check_reg(REG_FATAL_COUNT);
    check_reg(REG_CORRECTED_COUNT);
    check_reg(REG_COMMAND_ERROR);
  endtask

  // error injection
  task automatic clear_error_registers();
    write_reg(REG_CORRECTED_COUNT, 32'h0);
    write_reg(REG_FATAL_COUNT, 32'h0);
    write_reg(REG_FATAL_STATUS, 32'h0);
    write_reg(REG_CORRECTED_STATUS, 32'h0);
  endtask

  function automatic bit [31:0] inject_word(int position_a, int position_b);
    bit [31:0] word;
    word = '0;
    if (position_a >= 0) word |= 32'h100 | 32'(position_a);
    if (position_b >= 0) word |= 32'h0100_0000 | (32'(position_b) << 16);
    return word;
  endfunction

  // rewrite a row of a set with up to two stored bits inverted (position -1 for none)
  task automatic write_row(int s, bit tree_row, int row, payload_t payload, int position_a, int position_b);
    wait_idle(32'h1 << s, 200);
    if (position_a >= 0 || position_b >= 0) write_reg(REG_INJECT, inject_word(position_a, position_b));
    stage_payload(payload, 8);
    send_command(tree_row ? OP_WRITE_TREE : OP_WRITE_RULE, s, row, 0);
    wait_idle(32'h1 << s, 200);
  endtask

  task automatic write_separator(int s, bit level2, int index, bit [31:0] value, bit bad_parity);
    wait_idle(32'h1 << s, 200);
    if (bad_parity) write_reg(REG_INJECT, inject_word(random.below(256), -1));
    stage_payload({196'h0, value}, 1);
    send_command(level2 ? OP_WRITE_LEVEL2 : OP_WRITE_LEVEL1, s, index, 0);
    wait_idle(32'h1 << s, 200);
  endtask

  task automatic burst(int cycles);
    load_percent = 100;
    wait_core(cycles);
    drain();
  endtask

  // the counters and status after a burst; the test also requires that the case happened
  task automatic check_errors(string what, bit corrected, bit fatal);
    bit [31:0] data;
    read_reg(REG_CORRECTED_COUNT, data);
    if ((data != 0) != corrected) fail($sformatf("%s: CORRECTED_COUNT %0d", what, data));
    read_reg(REG_FATAL_COUNT, data);
    if ((data != 0) != fatal) fail($sformatf("%s: FATAL_COUNT %0d", what, data));
    read_reg(REG_CORRECTED_STATUS, data);
    if (data[31] != corrected) fail($sformatf("%s: CORRECTED_STATUS %h", what, data));
    read_reg(REG_FATAL_STATUS, data);
    if (data[31] != fatal) fail($sformatf("%s: FATAL_STATUS %h", what, data));
  endtask

  task automatic pool_rule_keys(set_image image, int leaf, int count);
    for (int i = 0; i < count; i++) add_key(key_inside(random, image.rules[leaf]));
  endtask

  function automatic int placed_leaf(set_image image, int nth);
    int seen;
    seen = 0;
    for (int l = 0; l < 512; l++) begin
      if (!image.placed[l]) continue;
      if (seen == nth) return l;
      seen++;
    end
    return 511;
  endfunction

  // a second upset in another codeword of the same row, so the row is still corrected
  function automatic int other_codeword(int position);
    return (position + 1 + random.below(3) + 4 * random.below(8)) % 256;
  endfunction

  // the general keys, and a fifth as many again that hit one rule
  task automatic focus_keys(bit [103:0] keys[$], int s, int leaf);
    clear_keys();
    foreach (keys[i]) add_key(keys[i]);
    pool_rule_keys(images[s], leaf, keys.size() / 5 + 4);
  endtask

  // the corrected row met on one lane alone, so the status names that lane's own event
  task automatic lane_alone(int lane, string what);
    clear_error_registers();
    lane_load[1 - lane] = 0;
    burst(60);
    lane_load[1 - lane] = -1;
    check_errors(what, 1'b1, 1'b0);
  endtask

  // every kind of upset and parity error, in every set
  task automatic test_errors();
    int leaf;
    int row;
    int position;
    rule_t rule;
    row_t bits;
    bit [103:0] all_keys[$];
    for (int s = 0; s < 6; s++) images[s] = address_image(s % 5);
    load_sets(6'b111111, 1'b1);
    clear_keys();
    for (int s = 0; s < 6; s++) add_image_keys(images[s], 1);
    all_keys = pool0;
    phase("rules at leaves that differ in one address bit");
    burst(300);
    write_dependent(2, random_key(random), {32'hFF00_0000, 72'h0}, 12'h800, 4'h5, 1'b1);
    write_reg(REG_ERROR_ACTION, 32'hC);

    for (int s = 0; s < 6; s++) begin
      phase($sformatf("set %0d: a single upset in a rule row is corrected and counted", s));
      leaf = placed_leaf(images[s], random.below(8));
      focus_keys(all_keys, s, leaf);
      position = random.below(256);
      clear_error_registers();
      write_row(s, 1'b0, leaf, images[s].leaf_payload(leaf), position, -1);
      burst(100);
      check_errors("single upset in a rule row", 1'b1, 1'b0);
      lane_alone(1 - s % 2, "single upset in a rule row, one lane");
      read_row(s, 1'b0, leaf, s % 2, bits);

      phase($sformatf("set %0d: adjacent upsets in the overall parity bits of all four codewords leave the rule's bounds intact", s));
      // at the top priority the rule wins every key that it matches, so a changed bound always shows
      rule = images[s].rules[leaf];
      rule.precedence = 12'hFFF;
      images[s].place(leaf, rule);
      clear_keys();
      add_bound_keys(rule);
      clear_error_registers();
      // row bits 0 to 3 are the overall parity bits, so the corrector must leave every data bit as stored
      for (int pair = 0; pair < 2; pair++) begin
        write_row(s, 1'b0, leaf, images[s].leaf_payload(leaf), 2 * pair, 2 * pair + 1);
        burst(200);
      end
      check_errors("upsets in the overall parity bits of a rule row", 1'b1, 1'b0);
      write_row(s, 1'b0, leaf, images[s].leaf_payload(leaf), -1, -1);

      phase($sformatf("set %0d: upsets in two codewords of a tree row, adjacent or not, are corrected", s));
      leaf = placed_leaf(images[s], random.below(8));
      focus_keys(all_keys, s, leaf);
      row = leaf / 8;
      position = random.below(255);
      clear_error_registers();
      write_row(s, 1'b1, row, images[s].row_payload(row), position, s % 2 == 0 ? position + 1 : other_codeword(position));
      burst(100);
      check_errors("upsets in two codewords of a tree row", 1'b1, 1'b0);
      lane_alone(s % 2, "upsets in two codewords of a tree row, one lane");
      read_row(s, 1'b1, row, 1 - s % 2, bits);
      write_row(s, 1'b1, row, images[s].row_payload(row), -1, -1);

      phase($sformatf("set %0d: two upsets in one codeword of a rule row give error results", s));
      leaf = placed_leaf(images[s], random.below(8));
      focus_keys(all_keys, s, leaf);
      position = random.below(252);
      clear_error_registers();
      write_row(s, 1'b0, leaf, images[s].leaf_payload(leaf), position, position + 4 * (1 + random.below((255 - position) / 4)));
      burst(100);
      check_errors("two upsets in one codeword of a rule row", 1'b0, 1'b1);
      write_row(s, 1'b0, leaf, images[s].leaf_payload(leaf), -1, -1);

      // the leaf read after an uncorrectable tree row is unknown, so all eight under it are written
      phase($sformatf("set %0d: two upsets in one codeword of a tree row give error results", s));
      row = leaf / 8;
      for (int c = 0; c < 8; c++) begin
        if (images[s].use_leaf[8 * row + c]) continue;
        images[s].use_leaf[8 * row + c] = 1'b1;
        write_row(s, 1'b0, 8 * row + c, images[s].leaf_payload(8 * row + c), -1, -1);
      end
      position = random.below(252);
      clear_error_registers();
      write_row(s, 1'b1, row, images[s].row_payload(row), position, position + 4);
      burst(100);
      check_errors("two upsets in one codeword of a tree row", 1'b0, 1'b1);
      write_row(s, 1'b1, row, images[s].row_payload(row), -1, -1);
      clear_keys();
      foreach (all_keys[i]) add_key(all_keys[i]);

      phase($sformatf("set %0d: a level-1 separator parity error fails every lookup of the set", s));
      position = random.below(7);
      clear_error_registers();
      write_separator(s, 1'b0, position, images[s].level1[position], 1'b1);
      burst(80);
      check_errors("parity of a level-1 separator", 1'b0, 1'b1);
      write_separator(s, 1'b0, position, images[s].level1[position], 1'b0);

      phase($sformatf("set %0d: a level-2 separator parity error fails only the lookups through its node", s));
      // every separator of the last node, one of each other node, with keys through that node and others
      all_keys = pool0;
      for (int node = 0; node < 8; node++) begin
        bit reached;
        if (!images[s].use_node[node]) continue;
        reached = 1'b0;
        clear_keys();
        foreach (all_keys[i]) begin
          int reached_node;
          void'(images[s].walk(key_field(all_keys[i], images[s].field), reached_node, row));
          if (reached_node == node) reached = 1'b1;
          if (reached_node == node || i % 8 == 0) add_key(all_keys[i]);
        end
        for (int k = 0; k < 7; k++) begin
          if (node != 7 && k != (node + s) % 7) continue;
          position = 8 * node + k;
          clear_error_registers();
          write_separator(s, 1'b1, position, images[s].level2[position], 1'b1);
          burst(40);
          check_errors("parity of a level-2 separator", 1'b0, reached);
          write_separator(s, 1'b1, position, images[s].level2[position], 1'b0);
        end
      end
      clear_keys();
      foreach (all_keys[i]) add_key(all_keys[i]);

      phase($sformatf("set %0d: a configuration parity error fails every lookup", s));
      clear_error_registers();
      write_reg(REG_INJECT, inject_word(random.below(256), -1));
      write_config(s, images[s].field, s % 2);
      check_reg(REG_INJECT);
      burst(60);
      check_errors("parity of a set configuration", 1'b0, 1'b1);
      write_config(s, images[s].field, 1'b1);
    end

    phase("a dependent entry error as well: the set's index is lower and wins");
    write_reg(REG_INJECT, inject_word(random.below(256), -1));
    write_config(4, images[4].field, 1'b1);
    write_reg(REG_INJECT, inject_word(random.below(256), -1));
    write_reg(REG_DEP + 16'd16 * 9 + 16'd5, 32'h1234_5678);
    clear_error_registers();
    burst(60);
    check_reg(REG_FATAL_STATUS);
    check_reg(REG_FATAL_COUNT);
    write_config(4, images[4].field, 1'b1);

    phase("parity of a dependent entry that is not valid: every lookup, and the status keeps the first");
    clear_error_registers();
    burst(60);
    check_errors("parity of a dependent entry", 1'b0, 1'b1);
    write_reg(REG_DEP + 16'd16 * 9 + 16'd5, 32'h1234_5678);
    write_reg(REG_INJECT, inject_word(random.below(256), -1));
    write_reg(REG_DEP + 16'd16 * 9 + 16'd8, 32'h0000_0123);
    burst(60);
    write_reg(REG_DEP + 16'd16 * 9 + 16'd8, 32'h0000_0123);
    check_reg(REG_FATAL_STATUS);

    phase("parity of a valid entry that matches some keys");
    clear_error_registers();
    write_reg(REG_INJECT, inject_word(random.below(256), -1));
    write_reg(REG_DEP + 16'd16 * 2 + 16'd1, model.reg_dep[2][1]);
    add_key(model.dependent_entry(2).value);
    burst(60);
    check_errors("parity of a valid dependent entry", 1'b0, 1'b1);
    write_reg(REG_DEP + 16'd16 * 2 + 16'd1, model.reg_dep[2][1]);

    phase("enable B alone on a separator does nothing");
    clear_error_registers();
    write_reg(REG_INJECT, inject_word(-1, random.below(256)));
    stage_payload({196'h0, images[0].level1[5]}, 1);
    send_command(OP_WRITE_LEVEL1, 0, 5, 0);
    wait_idle(32'h1, 200);
    check_reg(REG_INJECT);
    burst(60);
    check_errors("enable B on a separator", 1'b0, 1'b0);

    phase("several errors in a row: the status keeps the first until cleared");
    leaf = placed_leaf(images[1], 4);
    write_row(1, 1'b0, leaf, images[1].leaf_payload(leaf), 7, 11);
    pool_rule_keys(images[1], leaf, 4);
    burst(40);
    write_reg(REG_INJECT, inject_word(9, -1));
    write_config(5, images[5].field, 1'b0);
    burst(40);
    check_reg(REG_FATAL_STATUS);
    write_reg(REG_FATAL_STATUS, 32'h0);
    burst(40);
    check_reg(REG_FATAL_STATUS);
    check_reg(REG_FATAL_COUNT);
    write_config(5, images[5].field, 1'b1);
    write_row(1, 1'b0, leaf, images[1].leaf_payload(leaf), -1, -1);
    clear_error_registers();
    burst(60);
    check_errors("after the repairs", 1'b0, 1'b0);
  endtask

  localparam int SWEEP_FIRST = 250;
  localparam int SCRUB_ROW_CYCLES = 21;
  localparam int SCRUB_WRITE_BACK_CYCLES = 2;

  // a row bit of the codeword that is not its overall parity bit, so the syndrome is never 0
  function automatic int codeword_upset(int codeword);
    return 4 * (1 + random.below(63)) + codeword % 4;
  endfunction

  // scrub over six sets whose every row is written
  task automatic test_scrub();
    int tree_row[6];
    int fixed_leaf[6];
    int broken_leaf[6];
    int first_codeword[6];
    int polls;
    int per_pass;
    bit [31:0] passes;
    bit [31:0] corrected;
    bit [31:0] fatal;
    bit [31:0] corrected_word;
    bit [31:0] fatal_word;
    longint stall_from;
    longint low;
    longint high;
    longint bound;
    row_t bits;
    for (int s = 0; s < 6; s++) begin
      images[s] = make_image(s % 5, 3, 0);
      images[s].use_everything();
      queue_image(s, images[s]);
    end

    // set 2 holds an uncorrectable leaf for every row bit position, with A there and B four bits on
    foreach (work[i]) begin
      if (work[i].set == 2 && work[i].op == OP_WRITE_RULE && work[i].row >= SWEEP_FIRST && work[i].row < SWEEP_FIRST + 256) begin
        work[i].inject = inject_word(work[i].row - SWEEP_FIRST, (work[i].row - SWEEP_FIRST + 4) % 256);
      end
    end
    run_work(1'b1);
    for (int s = 0; s < 6; s++) write_config(s, images[s].field, 1'b1);
    clear_keys();
    for (int s = 0; s < 6; s++) add_image_keys(images[s], 1);

    // distinct rows in each set, so that set 0 holds the first of each kind in scrub order, and
    // single upsets in all four codewords of each set across its tree row, fixed leaf and leaf 511
    for (int s = 0; s < 6; s++) begin
      int position;
      tree_row[s] = 2 + 10 * s + random.below(10);
      fixed_leaf[s] = 10 + 80 * s + random.below(40);
      broken_leaf[s] = fixed_leaf[s] + 1 + random.below(39);
      first_codeword[s] = random.below(4);
      write_row(s, 1'b1, tree_row[s], images[s].row_payload(tree_row[s]), codeword_upset(first_codeword[s]), codeword_upset(first_codeword[s] + 1));
      write_row(s, 1'b0, fixed_leaf[s], images[s].leaf_payload(fixed_leaf[s]), codeword_upset(first_codeword[s] + 2), -1);
      position = random.below(128);
      write_row(s, 1'b0, broken_leaf[s], images[s].leaf_payload(broken_leaf[s]), position, position + 4 * (1 + random.below(31)));
    end

    phase("under traffic on both lanes no set has a free slot, so scrub makes no pass");
    load_percent = 100;
    wait_core(20);
    write_reg(REG_SCRUB_CONTROL, 32'h0001_0001);
    stall_from = access_ack_cycle;
    wait_core(40);

    phase("a command held behind a stalled scrub row keeps its operation, row and payload while the next set takes another");
    for (int s = 0; s < 6; s++) begin
      if (s % 2 == 0) begin
        commit_rule(s, 509, changed_rule(images[s].rules[509]));
      end else begin
        stage_payload(images[s].row_payload(63), 8);
        send_command(OP_WRITE_TREE, s, 63, 0);
      end
    end
    for (int s = 0; s < 6; s++) model.busy_stuck[s] = 1'b1;
    wait_core(200);
    expect_reg(REG_SCRUB_PASSES, 32'h0, "scrub under full traffic");
    check_reg(REG_STATUS);
    $display("scrub at two keys per cycle: no row done and every set's command still held %0d core cycles after enabling", core_cycle - stall_from);
    for (int s = 0; s < 6; s++) model.busy_stuck[s] = 1'b0;
    write_reg(REG_SCRUB_CONTROL, 32'h0);
    drain();

    // the last row of every pass, upset only now so that no lookup meets it before scrub does
    for (int s = 0; s < 6; s++) write_row(s, 1'b0, 511, images[s].leaf_payload(511), codeword_upset(first_codeword[s] + 3), -1);

    phase("with idle lanes a pass completes, and corrected rows are written back");
    write_reg(REG_SCRUB_CONTROL, 32'h0001_0001);
    polls = 0;
    passes = 0;
    while (passes == 0 && polls < 100) begin
      wait_core(300);
      read_reg(REG_SCRUB_PASSES, passes);
      polls++;
    end
    if (passes == 0) fail("scrub made no pass with idle lanes");
    write_reg(REG_SCRUB_CONTROL, 32'h0);
    wait_core(100);

    // each copy of the corrected rows counts once, the broken rows at every pass
    per_pass = 2 * (6 + 256);
    read_reg(REG_SCRUB_PASSES, passes);
    read_reg(REG_CORRECTED_COUNT, corrected);
    read_reg(REG_FATAL_COUNT, fatal);
    read_reg(REG_CORRECTED_STATUS, corrected_word);
    read_reg(REG_FATAL_STATUS, fatal_word);
    if (corrected != 36) fail($sformatf("scrub corrected count %0d, expected 36", corrected));
    if (fatal < per_pass * passes || fatal > per_pass * (passes + 1)) fail($sformatf("scrub fatal count %0d after %0d passes", fatal, passes));
    if ((corrected_word & ~32'h0001_0000) != status_word(0, TABLE_TREE, 0, tree_row[0])) begin
      fail($sformatf("scrub corrected status %h, expected tree row %0d of set 0", corrected_word, tree_row[0]));
    end
    if ((fatal_word & ~32'h0001_0000) != status_word(0, TABLE_RULE, 0, broken_leaf[0])) begin
      fail($sformatf("scrub fatal status %h, expected leaf %0d of set 0", fatal_word, broken_leaf[0]));
    end
    model.scrub_settle(core_cycle, corrected, fatal, corrected_word, fatal_word);

    for (int s = 0; s < 6; s++) begin
      for (int lane = 0; lane < 2; lane++) begin
        read_row(s, 1'b1, tree_row[s], lane, bits);
        if (bits != encode_row(images[s].row_payload(tree_row[s]))) fail($sformatf("set %0d tree row %0d lane %0d not written back", s, tree_row[s], lane));
        read_row(s, 1'b0, fixed_leaf[s], lane, bits);
        if (bits != encode_row(images[s].leaf_payload(fixed_leaf[s]))) fail($sformatf("set %0d leaf %0d lane %0d not written back", s, fixed_leaf[s], lane));
      end
      read_row(s, 1'b0, broken_leaf[s], s % 2, bits);
      if (s % 2 == 0) read_row(s, 1'b0, 509, s / 2 % 2, bits);
    end
    burst(200);
    check_reg(REG_CORRECTED_COUNT);
    check_reg(REG_FATAL_COUNT);

    phase("after a core reset a pass with a quarter of the lookup slots free");
    core_reset_now();
    for (int s = 0; s < 6; s++) write_config(s, images[s].field, 1'b1);
    load_percent = 75;
    wait_core(20);
    timed_pass(0, low, high);
    $display("FIGURE scrub_pass_load75_cycles %0d", high);
    $display("scrub pass with 75%% of lookup slots used: counted %0d to %0d core cycles after the enabling write", low, high);
    drain();

    // 28 rows keep the model's pending changes under its limit
    phase("after a core reset a pass with idle lanes, in which set 4 writes back both copies of 28 rows");
    core_reset_now();
    for (int s = 0; s < 6; s++) write_config(s, images[s].field, 1'b1);
    for (int leaf = 0; leaf < 28; leaf++) write_row(4, 1'b0, leaf, images[4].leaf_payload(leaf), random.below(256), -1);
    wait_core(RETIRE_AFTER + 10);
    // at interval 1 a row takes 21 cycles, and each copy written back 2 more
    bound = 576 * SCRUB_ROW_CYCLES + SCRUB_WRITE_BACK_CYCLES * 2 * 28;
    timed_pass(bound, low, high);
    $display("FIGURE scrub_pass_idle_cycles %0d", high);
    $display("scrub pass with idle lanes: counted %0d to %0d core cycles after the enabling write, bound %0d", low, high, bound);
  endtask

  // enables scrub at interval 1 and reads SCRUB_PASSES until the first pass is counted. With a
  // bound, the last read starts only after it, so a pass that is late always reads 0 there.
  task automatic timed_pass(longint bound, output longint low, output longint high);
    bit [31:0] passes;
    longint start;
    write_reg(REG_SCRUB_CONTROL, 32'h0001_0001);
    start = access_ack_cycle;
    low = 0;
    passes = 0;
    while (passes == 0 && core_cycle < start + (bound > 0 ? bound : 200000)) begin
      read_reg(REG_SCRUB_PASSES, passes);
      if (passes == 0) low = access_req_cycle - start;
    end
    if (passes == 0 && bound > 0) read_reg(REG_SCRUB_PASSES, passes);
    high = access_ack_cycle - start;
    if (passes == 0) fail($sformatf("no scrub pass counted %0d core cycles after the enabling write", high));
    write_reg(REG_SCRUB_CONTROL, 32'h0);
  endtask

  bit insertion_active = 1'b0;

  // results that the test itself requires for some keys, on top of the model
  verdict_t required[bit [103:0]];

  function automatic void hook_result(int lane, bit [103:0] key, verdict_t verdict);
    if (required.exists(key) && required[key] != verdict) begin
      fail($sformatf("lane %0d key %h: hit %0d index %0d action %0d, the test requires hit %0d index %0d action %0d",
                     lane, key, verdict.hit, verdict.index, verdict.action, required[key].hit, required[key].index, required[key].action));
    end
    if (insertion_active) check_insertion(key, verdict);
  endfunction

  task automatic require(bit [103:0] key, bit hit, int index, bit [3:0] action);
    verdict_t verdict;
    verdict.hit = hit;
    verdict.index = 13'(index);
    verdict.action = action;
    required[key] = verdict;
    add_key(key);
  endtask

  // a partly filled set, an empty one, ties in the dependent array and in the merge, the default action
  task automatic test_padding();
    bit [103:0] entry_values[16];
    bit [103:0] entry_masks[16];
    bit [103:0] tie_key;
    bit [103:0] set_tie_key;
    bit [103:0] mask;
    images[1] = new(1);
    images[1].place(507, range_rule(1, 32'h0A00_0000, 32'h1FFF_FFFF, 12'h300, 4'h1));
    images[1].place(508, range_rule(1, 32'h2000_0000, 32'h3FFF_FFFF, 12'h300, 4'h2));
    images[1].place(509, range_rule(1, 32'h4000_0000, 32'h7FFF_FFFF, 12'h300, 4'h3));
    images[1].place(510, range_rule(1, 32'h8000_0000, 32'hBFFF_FFFF, 12'h300, 4'h4));
    images[1].place(511, range_rule(1, 32'hC000_0000, 32'hFFFF_FFFF, 12'h900, 4'h5));
    images[1].compile();
    images[2] = new(0);
    images[2].compile();
    images[3] = new(2);
    images[3].place(510, range_rule(2, 100, 200, 12'h200, 4'h6));
    images[3].place(511, range_rule(2, 60000, 65535, 12'h900, 4'h7));
    images[3].compile();
    images[4] = new(4);
    images[4].place(509, range_rule(4, 0, 5, 12'h050, 4'h8));
    images[4].place(510, range_rule(4, 6, 16, 12'h060, 4'h9));
    images[4].place(511, range_rule(4, 17, 255, 12'h070, 4'hA));
    images[4].compile();
    load_sets(6'b011110, 1'b1);
    clear_keys();
    for (int s = 1; s < 5; s++) add_image_keys(images[s], 2);

    // both entries match the tie key at equal priority: the lower entry wins
    tie_key = {32'h0100_0000, 32'h0000_0001, 16'd7, 16'd80, 8'd20};
    mask = {32'hFFFF_FF00, 32'h0, 16'hFFFF, 16'h0, 8'h0};
    write_dependent(7, tie_key, mask, 12'h700, 4'hB, 1'b1);
    write_dependent(3, tie_key, mask, 12'h700, 4'hC, 1'b1);
    // an entry at the priority of set 1's last rule: the set's lower index wins
    set_tie_key = {32'h0200_0000, 32'hC000_0001, 16'd9, 16'd9, 8'd99};
    write_dependent(5, set_tie_key, {32'hFFFF_FFFF, 72'h0}, 12'h900, 4'hD, 1'b1);
    write_reg(REG_DEFAULT_ACTION, 32'h4);

    phase("all ones and all zeros against partly filled and empty sets");
    require('1, 1'b1, 512 + 511, 4'h5);
    require('0, 1'b1, 2048 + 509, 4'h8);
    require({32'hFFFF_FFFF, 32'h0, 16'h0, 16'h0, 8'd6}, 1'b1, 2048 + 510, 4'h9);
    require({32'h0, 32'hFFFF_FFFF, 16'hFFFF, 16'hFFFF, 8'h0}, 1'b1, 512 + 511, 4'h5);
    require({32'h0, 32'h0500_0000, 16'd150, 16'h0, 8'd17}, 1'b1, 1536 + 510, 4'h6);
    require(tie_key, 1'b1, 3072 + 3, 4'hC);
    require(set_tie_key, 1'b1, 512 + 511, 4'h5);
    require({32'h0, 32'h0000_0001, 16'hFFFF, 16'h0, 8'h80}, 1'b1, 1536 + 511, 4'h7);
    result_hook = 1'b1;
    burst(400);

    phase("the default action on a miss, changed under traffic");
    write_config(4, 4, 1'b0);
    required.delete();
    require('0, 1'b0, 0, 4'h4);
    load_percent = 100;
    wait_core(100);
    required.delete();
    write_reg(REG_DEFAULT_ACTION, 32'hE);
    wait_core(8);
    require('0, 1'b0, 0, 4'hE);
    wait_core(100);
    required.delete();
    write_reg(REG_ERROR_ACTION, 32'h2);
    write_reg(REG_DEFAULT_ACTION, 32'h0);
    wait_core(8);
    require('0, 1'b0, 0, 4'h0);
    wait_core(100);
    drain();

    phase("a set removed from the merge and an entry cleared");
    write_config(1, 1, 1'b0);
    write_dependent(3, tie_key, mask, 12'h700, 4'hC, 1'b0);
    required.delete();
    require(tie_key, 1'b1, 3072 + 7, 4'hB);
    require(set_tie_key, 1'b1, 3072 + 5, 4'hD);
    burst(200);

    phase("every dependent entry, each matched by its own keys on both lanes");
    required.delete();
    for (int e = 0; e < 16; e++) begin
      entry_values[e] = random_key(random);
      entry_masks[e] = {random.next32(), random.next32(), random.next32(), 8'hFF} | {32'hFFFF_FFFF, 72'h0};
      entry_values[e][103:72] = 32'hA000_0000 + 32'(e);
      write_dependent(e, entry_values[e], entry_masks[e], 12'hF00 + 12'(e), 4'(e), 1'b1);
      require(entry_values[e], 1'b1, 3072 + e, 4'(e));
      require(entry_values[e] ^ ~entry_masks[e], 1'b1, 3072 + e, 4'(e));
    end
    burst(200);

    // the action parity flips in every entry, so a parity left from the old action would fail it
    required.delete();
    for (int e = 0; e < 16; e++) begin
      write_dependent(e, entry_values[e], entry_masks[e], 12'hF00 + 12'(e), 4'(e) ^ 4'h8, 1'b1);
      require(entry_values[e], 1'b1, 3072 + e, 4'(e) ^ 4'h8);
    end
    burst(100);

    // a value or mask word written again after the priority word changes no other field's parity
    for (int e = 0; e < 16; e++) write_reg(REG_DEP + 16'(16 * e + 4 + e % 3), model.reg_dep[e][4 + e % 3]);
    burst(200);
    result_hook = 1'b0;
    required.delete();
  endtask

  task automatic test_registers();
    bit [31:0] value;
    bit [15:0] unlisted[$];
    row_t bits;
    phase("reset values");
    expect_reg(REG_ID, 32'h5041_4331, "ID");
    expect_reg(REG_CAPS, 32'h2, "CAPS");
    expect_reg(REG_DEFAULT_ACTION, 32'h0, "DEFAULT_ACTION");
    expect_reg(REG_ERROR_ACTION, 32'hF, "ERROR_ACTION");
    for (int a = REG_SCRUB_CONTROL; a <= REG_SCRUB_PASSES; a++) if (a != 7) expect_reg(16'(a), 32'h0, "reset value");
    for (int w = 0; w < 8; w++) expect_reg(REG_STAGE + 16'(w), 32'h0, "STAGE");
    expect_reg(REG_INJECT, 32'h0, "INJECT");
    for (int w = 0; w <= 8; w++) expect_reg(REG_READBACK + 16'(w), 32'h0, "READBACK");
    for (int s = 0; s < 6; s++) expect_reg(REG_SET_CONFIG + 16'(s), 32'h0, "SET_CONFIG");
    for (int w = 0; w < 16; w++) begin
      expect_reg(REG_DEP + 16'(w), 32'h0, "DEP0");
      expect_reg(REG_DEP + 16'(16 * 15 + w), 32'h0, "DEP15");
    end

    phase("read and write registers, with the bits that are not listed");
    value = random.next32();
    write_reg(REG_DEFAULT_ACTION, value);
    expect_reg(REG_DEFAULT_ACTION, value & 32'hF, "DEFAULT_ACTION");
    value = random.next32();
    write_reg(REG_ERROR_ACTION, value);
    expect_reg(REG_ERROR_ACTION, value & 32'hF, "ERROR_ACTION");
    value = random.next32() & 32'hFFFF_FFFE;
    write_reg(REG_SCRUB_CONTROL, value);
    expect_reg(REG_SCRUB_CONTROL, value & 32'hFFFF_0000, "SCRUB_CONTROL");
    for (int w = 0; w < 8; w++) begin
      value = random.next32();
      write_reg(REG_STAGE + 16'(w), value);
      expect_reg(REG_STAGE + 16'(w), w == 7 ? value & 32'hF : value, "STAGE");
    end
    for (int s = 0; s < 6; s++) begin
      value = random.next32() & 32'hFFFF_FFEF;
      write_reg(REG_SET_CONFIG + 16'(s), value);
      expect_reg(REG_SET_CONFIG + 16'(s), value & 32'h7, "SET_CONFIG");
    end
    for (int w = 0; w < 16; w++) begin
      value = random.next32();
      write_reg(REG_DEP + 16'(16 * 6 + w), value);
      check_reg(REG_DEP + 16'(16 * 6 + w));
    end
    for (int w = 0; w < 9; w++) write_reg(REG_DEP + 16'(16 * 6 + w), 32'h0);

    phase("read-only registers and unlisted addresses");
    write_reg(REG_ID, random.next32());
    write_reg(REG_CAPS, random.next32());
    write_reg(REG_STATUS, random.next32());
    write_reg(REG_READBACK_STATUS, random.next32());
    write_reg(REG_READBACK + 16'd3, random.next32());
    write_reg(REG_COMMAND_ERROR, 32'h3);
    write_reg(REG_FATAL_COUNT, random.next32());
    write_reg(REG_SCRUB_PASSES, random.next32());
    expect_reg(REG_ID, 32'h5041_4331, "ID after a write");
    expect_reg(REG_CAPS, 32'h2, "CAPS after a write");
    expect_reg(REG_STATUS, 32'h0, "STATUS after a write");
    expect_reg(REG_READBACK_STATUS, 32'h0, "READBACK_STATUS after a write");
    expect_reg(REG_READBACK + 16'd3, 32'h0, "READBACK3 after a write");
    expect_reg(REG_COMMAND_ERROR, 32'h0, "COMMAND_ERROR");
    expect_reg(REG_FATAL_COUNT, 32'h0, "FATAL_COUNT after a write");
    unlisted = '{16'h0007, 16'h000D, 16'h000F, 16'h001A, 16'h001F, 16'h0029, 16'h003F, 16'h0046, 16'h0047,
                 16'h0080, 16'h00FF, 16'h0200, 16'h1000, 16'hFFFF};
    foreach (unlisted[i]) begin
      write_reg(unlisted[i], random.next32());
      expect_reg(unlisted[i], 32'h0, "unlisted address");
    end

    phase("injection enables, reserved commands, commands to sets 6 and 7, row reads");
    write_reg(REG_INJECT, 32'hFFFF_FFFF);
    expect_reg(REG_INJECT, 32'h01FF_01FF, "INJECT");
    write_reg(REG_INJECT, 32'h0);
    for (int s = 0; s < 6; s++) write_config(s, 0, 1'b0);
    send_command(6, 2, 0, 0);
    send_command(7, 5, 0, 0);
    expect_reg(REG_STATUS, 32'h0, "STATUS after reserved commands");
    send_command(OP_WRITE_RULE, 6, 3, 0);
    send_command(OP_READ_RULE, 7, 3, 0);
    expect_reg(REG_STATUS, 32'h0, "STATUS after commands to sets 6 and 7");
    expect_reg(REG_COMMAND_ERROR, 32'h0, "COMMAND_ERROR after reserved commands");
    for (int w = 0; w < 8; w++) write_reg(REG_STAGE + 16'(w), random.next32());
    send_command(OP_WRITE_RULE, 4, 77, 0);
    wait_idle(32'h10, 40);
    send_command(OP_WRITE_TREE, 4, 9, 0);
    wait_idle(32'h10, 40);
    for (int lane = 0; lane < 2; lane++) begin
      read_row(4, 1'b0, 77, lane, bits);
      if (bits != encode_row(model.stage_payload())) fail("rule row read back differs from the staged payload");
      read_row(4, 1'b1, 9, lane, bits);
    end

    phase("scrub with no set enabled completes passes at once");
    write_reg(REG_SCRUB_CONTROL, 32'h0000_0001);
    value = 0;
    for (int i = 0; i < 20 && value == 0; i++) begin
      wait_core(1000);
      read_reg(REG_SCRUB_PASSES, value);
    end
    if (value == 0) fail("no scrub pass with every set disabled");
    write_reg(REG_SCRUB_CONTROL, 32'h0);
    wait_core(700);
    expect_reg(REG_CORRECTED_COUNT, 32'h0, "scrub of disabled sets");
    expect_reg(REG_FATAL_COUNT, 32'h0, "scrub of disabled sets");
    model.scrub_settle(core_cycle, 0, 0, 32'h0, 32'h0);
    check_reg(REG_SCRUB_PASSES);
    write_reg(REG_SCRUB_PASSES, 32'h1);
    expect_reg(REG_SCRUB_PASSES, 32'h0, "SCRUB_PASSES after a write");
  endtask

  // two small sets and two dependent entries, kept in the images for restoring after a core reset
  bit [103:0] entry_values[2];

  task automatic small_tables();
    images[1] = make_image(1, 5, 0);
    images[3] = make_image(3, 6, 0);
    load_sets(6'b001010, 1'b1);
    clear_keys();
    add_image_keys(images[1], 2);
    add_image_keys(images[3], 2);
    for (int e = 0; e < 2; e++) begin
      entry_values[e] = random_key(random);
      add_key(entry_values[e]);
    end
    restore_entries();
  endtask

  task automatic restore_entries();
    write_dependent(4, entry_values[0], {32'hFFFF_0000, 72'h0}, 12'h0A0, 4'h3, 1'b1);
    write_dependent(9, entry_values[1], {32'h0, 32'hFFFF_FFFF, 40'h0}, 12'hF00, 4'h8, 1'b1);
  endtask

  // after a core reset: rewrite what a dropped command left unsure, then enable the sets again
  task automatic restore_tables();
    int kinds[$];
    int sets[$];
    int indices[$];
    model.unsure_elements(kinds, sets, indices);
    foreach (kinds[i]) begin
      case (kinds[i])
        CHANGE_RULE: queue_row(sets[i], OP_WRITE_RULE, indices[i], images[sets[i]].leaf_payload(indices[i]));
        CHANGE_TREE: queue_row(sets[i], OP_WRITE_TREE, indices[i], images[sets[i]].row_payload(indices[i]));
        CHANGE_LEVEL1: queue_separators(sets[i], OP_WRITE_LEVEL1, indices[i], images[sets[i]].level1[indices[i]]);
        default: queue_separators(sets[i], OP_WRITE_LEVEL2, indices[i], images[sets[i]].level2[indices[i]]);
      endcase
    end
    run_work(1'b1);
    write_config(1, images[1].field, 1'b1);
    write_config(3, images[3].field, 1'b1);
    restore_entries();
  endtask

  // reset pulses of the minimum length that end just before a falling edge of cfg_clk, where the
  // next access starts, and away from a rising edge of core_clk, where the next key is sampled
  function automatic real pulse_start(real earliest);
    real start;
    real release_time;
    real phase_in_cycle;
    start = cfg_pulse_start(earliest, RESET_NS);
    release_time = start + RESET_NS;
    phase_in_cycle = release_time - core_period / 2.0 - $floor((release_time - core_period / 2.0) / core_period) * core_period;
    if (phase_in_cycle < 0.06 || phase_in_cycle > core_period - 0.06) start -= 0.15;
    return start;
  endfunction

  task automatic core_reset_now();
    wait_until(pulse_start($realtime));
    core_reset_pulse(RESET_NS);
  endtask

  task automatic cfg_reset_now();
    wait_until(pulse_start($realtime));
    cfg_reset_pulse(RESET_NS);
  endtask

  // both resets, the register port's starting offset_ns after the core's
  task automatic both_resets_now(real offset_ns);
    real start;
    start = pulse_start($realtime + (offset_ns < 0.0 ? -offset_ns : 0.0)) - (offset_ns > 0.0 ? offset_ns : 0.0);
    fork
      begin
        wait_until(start);
        core_reset_pulse(RESET_NS);
      end
      begin
        wait_until(start + offset_ns);
        cfg_reset_pulse(RESET_NS);
      end
    join
  endtask

  // a reset (1 core, 2 register port, 3 both) that starts in cycle k of an access
  task automatic access_with_reset(bit write, bit [15:0] address, bit [31:0] data, int k, int which, real offset_ns);
    fork
      begin
        bit [31:0] rdata;
        bit aborted;
        port_access(write, address, data, 0, rdata, aborted);
      end
      begin
        wait (port_state == PORT_REQUEST);
        wait_cfg(k);
        if (which == 1) core_reset_now();
        else if (which == 2) cfg_reset_now();
        else both_resets_now(offset_ns);
      end
    join
  endtask

  task automatic test_core_reset();
    int separator;
    small_tables();
    write_reg(REG_DEFAULT_ACTION, 32'h7);
    load_percent = 100;
    wait_core(80);

    phase("core reset alone in mid-traffic, and an access in the first cycle after it");
    core_reset_now();
    expect_reg(REG_SET_CONFIG + 16'd1, 32'h0, "first access after the core reset");
    expect_reg(REG_DEFAULT_ACTION, 32'h0, "DEFAULT_ACTION after the core reset");
    check_reg(REG_STATUS);
    check_reg(REG_FATAL_COUNT);
    restore_tables();
    wait_core(100);

    phase("core reset in each cycle of a register transfer");
    for (int k = 0; k < 12; k++) begin
      case (k % 3)
        0: access_with_reset(1'b1, REG_DEFAULT_ACTION, 32'(k + 1), k, 1, 0.0);
        1: access_with_reset(1'b0, REG_SET_CONFIG + 16'd1, 32'h0, k, 1, 0.0);
        default: begin
          stage_payload(images[3].leaf_payload(508), 8);
          access_with_reset(1'b1, REG_COMMAND, command_word(OP_WRITE_RULE, 3, 508, 0), k, 1, 0.0);
        end
      endcase
      expect_reg(REG_DEFAULT_ACTION, 32'h0, "first access after a core reset in a transfer");
      check_reg(REG_STATUS);
      restore_tables();
      wait_core(40);
    end

    phase("a request raised during the core reset waits for its end");
    fork
      core_reset_now();
      begin
        wait (core_rst_n === 1'b0);
        #(25.0);
        check_reg(REG_ID);
        check_reg(REG_CAPS);
      end
    join
    restore_tables();
    wait_core(100);

    // every lookup reads the tree, so scrub's first tree row never gets a slot and the command stays held
    phase("a separator write held behind a stalled scrub row is dropped by the core reset");
    images[0] = make_image(0, 3, 0);
    load_sets(6'b000001, 1'b1);
    add_image_keys(images[0], 2);
    load_percent = 100;
    wait_core(20);
    write_reg(REG_SCRUB_CONTROL, 32'h0000_0001);
    wait_core(40);
    separator = random.below(7);
    write_reg(REG_INJECT, inject_word(random.below(256), -1));
    stage_payload({196'h0, images[0].level1[separator]}, 1);
    send_command(OP_WRITE_LEVEL1, 0, separator, 0);
    model.busy_stuck[0] = 1'b1;
    wait_core(100);
    check_reg(REG_STATUS);
    model.drop_held(0);
    core_reset_now();
    restore_tables();
    write_config(0, images[0].field, 1'b1);
    burst(100);
    check_reg(REG_FATAL_COUNT);
    check_reg(REG_FATAL_STATUS);
  endtask

  task automatic test_cfg_reset();
    small_tables();
    load_percent = 100;
    wait_core(60);

    phase("register port reset alone in mid-traffic, and an access in the first cycle after it");
    cfg_reset_now();
    expect_reg(REG_ID, 32'h5041_4331, "first access after the register port reset");
    check_reg(REG_SET_CONFIG + 16'd3);

    phase("register port reset in each cycle of a register transfer");
    for (int k = 0; k < 12; k++) begin
      case (k % 3)
        0: begin
          access_with_reset(1'b1, REG_STAGE + 16'd3, random.next32(), k, 2, 0.0);
          check_reg(REG_STAGE + 16'd3);
        end
        1: begin
          access_with_reset(1'b0, REG_SET_CONFIG + 16'd3, 32'h0, k, 2, 0.0);
          check_reg(REG_ID);
        end
        default: begin
          // the tree row has no slot under full traffic, so a second execution would be refused
          stage_payload(images[3].row_payload(63), 8);
          access_with_reset(1'b1, REG_COMMAND, command_word(OP_WRITE_TREE, 3, 63, 0), k, 2, 0.0);
          expect_reg(REG_COMMAND_ERROR, 32'h0, "a command cut by the register port reset ran twice");
          check_reg(REG_STATUS);
          load_percent = 85;
          wait_idle(32'h8, 100);
          stage_payload(images[3].row_payload(63), 8);
          send_command(OP_WRITE_TREE, 3, 63, 0);
          wait_idle(32'h8, 100);
          load_percent = 100;
        end
      endcase
    end
    wait_core(100);
    drain();
    check_reg(REG_FATAL_COUNT);
  endtask

  task automatic test_both_resets();
    real offsets[$];
    small_tables();
    load_percent = 100;
    wait_core(60);
    offsets = '{0.0, 10.0, -10.0, 25.0, -25.0, 39.0, -39.0, 2.5, -2.5, 0.0};
    foreach (offsets[i]) begin
      phase($sformatf("both resets, the register port's %0.1f ns after the core's, in cycle %0d of a transfer", offsets[i], i));
      if (i % 2 == 0) access_with_reset(1'b1, REG_STAGE + 16'd2, random.next32(), i, 3, offsets[i]);
      else access_with_reset(1'b0, REG_DEFAULT_ACTION, 32'h0, i, 3, offsets[i]);
      expect_reg(REG_STAGE + 16'd2, 32'h0, "first access after both resets");
      restore_tables();
      wait_core(60);
    end
    drain();
  endtask

  // the old and new classification of a key during a live change of set 5
  rule_t insertion_before[$];
  rule_t insertion_after[$];

  function automatic bit [3:0] classify(rule_t rules[$], bit [103:0] key, output bit hit);
    hit = 1'b0;
    foreach (rules[i]) begin
      if (rule_matches(rules[i], key)) begin
        hit = 1'b1;
        return rules[i].action;
      end
    end
    return model.reg_default_action;
  endfunction

  function automatic void check_insertion(bit [103:0] key, verdict_t verdict);
    bit hit_before;
    bit hit_after;
    bit [3:0] before_action;
    bit [3:0] after_action;
    before_action = classify(insertion_before, key, hit_before);
    after_action = classify(insertion_after, key, hit_after);
    if (!((verdict.hit == hit_before && verdict.action == before_action) || (verdict.hit == hit_after && verdict.action == after_action))) begin
      fail($sformatf("live change: key %h gave hit %0d action %0d, which neither the old nor the new list gives", key, verdict.hit, verdict.action));
    end
  endfunction

  task automatic live_step(int op, int row, payload_t payload);
    stage_payload(payload, 8);
    send_command(op, 5, row, 0);
    wait_idle(32'h20, 200);
  endtask

  task automatic test_cases();
    int leaf;
    row_t bits;
    payload_t first;
    payload_t second;
    rule_t rule_a;
    rule_t rule_b;
    rule_t rule_c;
    set_image old_image;
    set_image new_image;
    small_tables();

    phase("a second command to a busy set is refused and the pending one is kept");
    load_percent = 100;
    wait_core(40);
    stage_payload(images[3].row_payload(63), 8);
    send_command(OP_WRITE_TREE, 3, 63, 0);
    model.busy_stuck[3] = 1'b1;
    leaf = 506 + random.below(6);
    stage_payload(rule_payload(changed_rule(images[3].rules[leaf])), 8);
    send_command(OP_WRITE_RULE, 3, leaf, 0);
    expect_reg(REG_COMMAND_ERROR, 32'h1, "command to a busy set");
    check_reg(REG_STATUS);
    send_command(OP_READ_TREE, 1, 63, 1);
    model.busy_stuck[1] = 1'b1;
    model.read_stuck = 1'b1;
    send_command(OP_READ_RULE, 3, leaf, 0);
    send_command(OP_READ_RULE, 4, 3, 0);
    expect_reg(REG_COMMAND_ERROR, 32'h3, "row read while another is in flight");
    check_reg(REG_STATUS);
    write_reg(REG_COMMAND_ERROR, 32'h1);
    expect_reg(REG_COMMAND_ERROR, 32'h2, "COMMAND_ERROR bit 0 cleared");
    write_reg(REG_COMMAND_ERROR, 32'h2);
    expect_reg(REG_COMMAND_ERROR, 32'h0, "COMMAND_ERROR bit 1 cleared");
    model.busy_stuck[1] = 1'b0;
    model.busy_stuck[3] = 1'b0;
    model.read_stuck = 1'b0;
    drain();
    wait_idle(32'h10A, 100);
    for (int w = 0; w < 8; w++) check_reg(REG_READBACK + 16'(w));
    read_row(3, 1'b0, leaf, 0, bits);
    if (bits != encode_row(images[3].leaf_payload(leaf))) fail("a refused command changed the row");

    phase("a live set changed in the safe order under traffic, with no wrong result");
    write_config(1, images[1].field, 1'b0);
    write_config(3, images[3].field, 1'b0);
    write_dependent(4, entry_values[0], {32'hFFFF_0000, 72'h0}, 12'h0A0, 4'h3, 1'b0);
    write_dependent(9, entry_values[1], {32'h0, 32'hFFFF_FFFF, 40'h0}, 12'hF00, 4'h8, 1'b0);
    rule_a = range_rule(3, 10, 19, 12'h100, 4'h1);
    rule_b = range_rule(3, 30, 39, 12'h100, 4'h2);
    rule_c = range_rule(3, 20, 29, 12'h100, 4'h3);
    old_image = new(3);
    old_image.place(510, rule_a);
    old_image.place(511, rule_b);
    old_image.compile();
    new_image = new(3);
    new_image.place(509, rule_a);
    new_image.place(510, rule_c);
    new_image.place(511, rule_b);
    new_image.compile();
    // the padding leaf that the new tree row reaches is written with the set
    old_image.use_leaf[508] = 1'b1;
    images[5] = old_image;
    load_sets(6'b100000, 1'b1);
    clear_keys();
    for (int port = 0; port < 46; port++) add_key(key_with_field(random_key(random), 3, 32'(port)));
    insertion_before = '{rule_a, rule_b};
    insertion_after = '{rule_a, rule_b, rule_c};
    insertion_active = 1'b1;
    result_hook = 1'b1;
    load_percent = 90;
    wait_core(100);
    live_step(OP_WRITE_RULE, 509, new_image.leaf_payload(509));
    wait_core(50);
    live_step(OP_WRITE_TREE, 63, new_image.row_payload(63));
    wait_core(50);
    live_step(OP_WRITE_RULE, 510, new_image.leaf_payload(510));
    wait_core(100);

    // removal in the reverse order
    insertion_before = '{rule_a, rule_b, rule_c};
    insertion_after = '{rule_a, rule_b};
    live_step(OP_WRITE_RULE, 510, old_image.leaf_payload(510));
    wait_core(50);
    live_step(OP_WRITE_TREE, 63, old_image.row_payload(63));
    wait_core(50);
    live_step(OP_WRITE_RULE, 509, old_image.leaf_payload(509));
    wait_core(100);
    drain();
    images[5] = old_image;
    insertion_active = 1'b0;
    result_hook = 1'b0;

    phase("a core reset while reg_req stays high after an acknowledged commit does not commit it twice");
    write_config(1, images[1].field, 1'b1);
    write_config(3, images[3].field, 1'b1);
    first = rule_payload(changed_rule(images[3].rules[leaf]));
    second = rule_payload(changed_rule(images[3].rules[leaf]));
    stage_payload(first, 8);
    send_command(OP_WRITE_RULE, 3, leaf, 0);
    wait_idle(32'h8, 40);
    stage_payload(second, 8);
    fork
      begin
        bit [31:0] rdata;
        bit aborted;
        port_access(1'b1, REG_COMMAND, command_word(OP_WRITE_RULE, 3, leaf, 0), 24, rdata, aborted);
      end
      begin
        wait (port_state == PORT_HOLD);
        wait_cfg(3);
        core_reset_now();
      end
    join
    expect_reg(REG_COMMAND_ERROR, 32'h0, "after the core reset with the request held");
    check_reg(REG_STATUS);
    wait_core(200);
    for (int lane = 0; lane < 2; lane++) begin
      read_row(3, 1'b0, leaf, lane, bits);
      if (bits != encode_row(first) && bits != encode_row(second)) fail($sformatf("leaf %0d lane %0d was written again after the core reset", leaf, lane));
    end
    check_reg(REG_STATUS);
  endtask

  // random tables and random software actions under random traffic
  task automatic test_random();
    int steps;
    int broken_set;
    int broken_leaf;
    if (!$value$plusargs("steps=%d", steps)) steps = 60;
    for (int s = 0; s < 6; s++) begin
      int field;
      field = random.below(5);
      images[s] = make_image(field, 2 + random.below(6), random.chance(30) ? 64 + random.below(448) : 0);
    end
    load_sets(6'b111111, 1'b1);
    clear_keys();
    for (int s = 0; s < 6; s++) add_image_keys(images[s], 1);
    for (int e = 0; e < 16; e++) begin
      if (random.chance(40)) begin
        bit [103:0] value;
        value = random_key(random);
        write_dependent(e, value, {random.next32() | 32'hF000_0000, random.next32(), random.next32(), random.next32()[7:0]},
                        random.next32()[11:0], random.next32()[3:0], 1'b1);
        add_key(value);
      end
    end
    for (int i = 0; i < 8; i++) add_key(random_key(random));
    broken_set = -1;
    broken_leaf = 0;

    for (int step = 0; step < steps; step++) begin
      int s;
      int choice;
      s = random.below(6);
      choice = random.below(11);
      case (choice)
        0: load_percent = random.chance(50) ? 100 : 25 * random.below(4);
        1: write_reg(REG_DEFAULT_ACTION, random.next32());
        2: write_reg(REG_ERROR_ACTION, random.next32());
        3: write_config(s, images[s].field, random.chance(70));
        4: begin
          int e;
          e = random.below(16);
          write_dependent(e, model.dependent_entry(e).value, random.chance(50) ? model.dependent_entry(e).mask : {random.next32(), 72'h0},
                          random.next32()[11:0], random.next32()[3:0], random.chance(60));
        end
        5, 6: begin
          // a rule keeps its bound on the field, so the tree stays as it is
          int leaf;
          int saved;
          leaf = placed_leaf(images[s], random.below(8));
          if (!images[s].placed[leaf]) continue;
          saved = load_percent;
          if (load_percent == 100) load_percent = 90;
          wait_idle(32'h1 << s, 200);
          commit_rule(s, leaf, changed_rule(images[s].rules[leaf]));
          wait_idle(32'h1 << s, 200);
          load_percent = saved;
        end
        7: begin
          int saved;
          saved = load_percent;
          if (load_percent == 100) load_percent = 90;
          if (broken_set >= 0) begin
            write_row(broken_set, 1'b0, broken_leaf, images[broken_set].leaf_payload(broken_leaf), -1, -1);
            broken_set = -1;
          end else begin
            int position;
            broken_set = s;
            broken_leaf = placed_leaf(images[s], random.below(8));
            position = random.below(252);
            write_row(s, 1'b0, broken_leaf, images[s].leaf_payload(broken_leaf), position, random.chance(50) ? position + 4 : -1);
          end
          load_percent = saved;
        end
        8: begin
          bit [15:0] registers[$];
          registers = '{REG_STATUS, REG_COMMAND_ERROR, REG_CORRECTED_COUNT, REG_FATAL_COUNT, REG_FATAL_STATUS,
                        REG_CORRECTED_STATUS, REG_DEFAULT_ACTION, REG_SET_CONFIG + 16'(s), REG_DEP + 16'(16 * s + 8)};
          check_reg(registers[random.below(registers.size())]);
        end
        9: begin
          bit [15:0] registers[$];
          registers = '{REG_CORRECTED_COUNT, REG_FATAL_COUNT, REG_FATAL_STATUS, REG_CORRECTED_STATUS};
          write_reg(registers[random.below(registers.size())], random.next32());
        end
        default: wait_core(20 + random.below(200));
      endcase
    end
    drain();
    check_reg(REG_CORRECTED_COUNT);
    check_reg(REG_FATAL_COUNT);
    check_reg(REG_FATAL_STATUS);
    check_reg(REG_CORRECTED_STATUS);
    check_reg(REG_STATUS);
  endtask

