  // table commands as software issues them
  typedef struct packed {
    bit [2:0] set;
    bit [2:0] op;
    bit [8:0] row;
    bit [227:0] payload;
    bit [31:0] inject;
  } table_command_t;

  table_command_t work[$];
  set_image images[6];

  function automatic bit [31:0] command_word(int op, int s, int row, int lane);
    return (32'(row) << 16) | (32'(lane) << 8) | (32'(s) << 4) | 32'(op);
  endfunction

  // only the staged words that differ are written
  task automatic stage_payload(payload_t payload, int words);
    for (int w = 0; w < words; w++) begin
      bit [31:0] value;
      value = w == 7 ? {28'h0, payload[227:224]} : payload[32 * w +: 32];
      if (model.stage_unsure[w] || model.reg_stage[w] != value) write_reg(REG_STAGE + 16'(w), value);
    end
  endtask

  task automatic send_command(int op, int s, int row, int lane);
    write_reg(REG_COMMAND, command_word(op, s, row, lane));
  endtask

  // polls STATUS until the sets in mask (bit 8 for a row read) are idle
  task automatic wait_idle(bit [31:0] mask, int polls);
    bit [31:0] data;
    for (int i = 0; i < polls; i++) begin
      if ((model.status_expected_bits() & mask) == 0) return;
      read_reg(REG_STATUS, data);
    end
    if ((model.status_expected_bits() & mask) != 0) fail($sformatf("table commands not done after %0d polls, STATUS %h", polls, data));
  endtask

  task automatic queue_separators(int s, int op, int row, bit [31:0] value);
    table_command_t command;
    command = '0;
    command.set = s[2:0];
    command.op = op[2:0];
    command.row = row[8:0];
    command.payload = {196'h0, value};
    work.push_back(command);
  endtask

  task automatic queue_row(int s, int op, int row, payload_t payload);
    table_command_t command;
    command = '0;
    command.set = s[2:0];
    command.op = op[2:0];
    command.row = row[8:0];
    command.payload = payload;
    work.push_back(command);
  endtask

  // everything that lookups of the image reach, separators first
  task automatic queue_image(int s, set_image image);
    for (int k = 0; k < 7; k++) queue_separators(s, OP_WRITE_LEVEL1, k, image.level1[k]);
    for (int m = 0; m < 8; m++) begin
      if (!image.use_node[m]) continue;
      for (int k = 0; k < 7; k++) queue_separators(s, OP_WRITE_LEVEL2, 8 * m + k, image.level2[8 * m + k]);
    end
    for (int r = 0; r < 64; r++) if (image.use_tree[r]) queue_row(s, OP_WRITE_TREE, r, image.row_payload(r));
    for (int l = 0; l < 512; l++) if (image.use_leaf[l]) queue_row(s, OP_WRITE_RULE, l, image.leaf_payload(l));
  endtask

  // staged words that a command would have to rewrite
  function automatic int stage_cost(table_command_t command);
    int words;
    int cost;
    words = command.op == OP_WRITE_LEVEL1 || command.op == OP_WRITE_LEVEL2 ? 1 : 8;
    cost = 0;
    for (int w = 0; w < words; w++) begin
      bit [31:0] value;
      value = w == 7 ? {28'h0, command.payload[227:224]} : command.payload[32 * w +: 32];
      if (model.stage_unsure[w] || model.reg_stage[w] != value) cost++;
    end
    return cost;
  endfunction

  task automatic issue(table_command_t command);
    wait_idle(32'h1 << command.set, 200);
    if (command.inject != 0) write_reg(REG_INJECT, command.inject);
    if (command.op == OP_WRITE_LEVEL1 || command.op == OP_WRITE_LEVEL2) stage_payload(command.payload, 1);
    else stage_payload(command.payload, 8);
    send_command(command.op, command.set, command.row, 0);
  endtask

  // one command per set in turn; STATUS is read only when the set may still be busy. Sets that
  // are not enabled take their commands in any order, the cheapest to stage first
  task automatic run_work(bit any_order);
    while (work.size() != 0) begin
      bit [31:0] taken;
      taken = '0;
      if (any_order) begin
        forever begin
          int best;
          int best_cost;
          best = -1;
          best_cost = 99;
          foreach (work[i]) begin
            int cost;
            if (taken[work[i].set]) continue;
            cost = stage_cost(work[i]);
            if (cost < best_cost) begin
              best = i;
              best_cost = cost;
            end
          end
          if (best < 0) break;
          taken[work[best].set] = 1'b1;
          issue(work[best]);
          work.delete(best);
        end
      end else begin
        int i;
        i = 0;
        while (i < work.size()) begin
          if (taken[work[i].set]) begin
            i++;
          end else begin
            taken[work[i].set] = 1'b1;
            issue(work[i]);
            work.delete(i);
          end
        end
      end
    end
    wait_idle(32'h3F, 200);
  endtask

  task automatic write_config(int s, int field, bit enable);
    write_reg(REG_SET_CONFIG + 16'(s), (32'(enable) << 4) | 32'(field));
  endtask

  // load the images of the sets in mask and enable them
  task automatic load_sets(bit [5:0] mask, bit enable);
    for (int s = 0; s < 6; s++) if (mask[s]) queue_image(s, images[s]);
    run_work(1'b1);
    for (int s = 0; s < 6; s++) if (mask[s]) write_config(s, images[s].field, enable);
  endtask

  task automatic write_dependent(int e, bit [103:0] value, bit [103:0] mask, bit [11:0] precedence, bit [3:0] action, bit valid);
    bit [31:0] words[9];
    bit [15:0] base;
    base = REG_DEP + 16'(16 * e);
    for (int w = 0; w < 4; w++) begin
      words[w] = w == 3 ? {24'h0, value[103:96]} : value[32 * w +: 32];
      words[4 + w] = w == 3 ? {24'h0, mask[103:96]} : mask[32 * w +: 32];
    end
    words[8] = (32'(valid) << 24) | (32'(action) << 16) | 32'(precedence);
    if (model.reg_dep[e][8][24] && words[8] != model.reg_dep[e][8]) write_reg(base + 16'd8, model.reg_dep[e][8] & ~32'h0100_0000);
    for (int w = 0; w < 8; w++) if (model.reg_dep[e][w] != words[w] || model.reg_dep_bad[e] != 0) write_reg(base + 16'(w), words[w]);
    if (model.reg_dep[e][8] != words[8] || model.reg_dep_bad[e][2]) write_reg(base + 16'd8, words[8]);
  endtask

  task automatic read_row(int s, bit tree_row, int row, int lane, output row_t bits);
    bit [31:0] data;
    send_command(tree_row ? OP_READ_TREE : OP_READ_RULE, s, row, lane);
    wait_idle((32'h1 << s) | 32'h100, 200);
    expect_reg(REG_READBACK_STATUS, 32'h1, "row read done");
    for (int w = 0; w < 8; w++) begin
      read_reg(REG_READBACK + 16'(w), data);
      bits[32 * w +: 32] = data;
    end
  endtask

  // rules disjoint on the field, at leaves 512 - count to 511, or spread over the top span leaves
  function automatic set_image make_image(int field, int count, int span);
    int leaves[$];
    if (span > count) begin
      int leaf;
      leaf = 511;
      for (int i = 0; i < count; i++) begin
        leaves.push_front(leaf);
        leaf -= 1 + random.below(2 * span / (count + 1));
        if (leaf < count - i - 1) leaf = count - i - 1;
      end
    end else begin
      for (int i = 0; i < count; i++) leaves.push_back(512 - count + i);
    end
    return image_at(field, leaves);
  endfunction

  // rules at a leaf of each bank and at the leaves that differ from them in one address bit,
  // so that a row read from a wrong address gives another rule, and one rule in every level-2 node
  function automatic set_image address_image(int field);
    int leaves[$];
    int base;
    base = random.below(512);
    leaves.push_back(base);
    leaves.push_back(base ^ 1);
    for (int k = 1; k < 9; k++) begin
      leaves.push_back(base ^ (1 << k));
      leaves.push_back(base ^ 1 ^ (1 << k));
    end
    for (int node = 0; node < 8; node++) begin
      int leaf;
      leaf = 64 * node + random.below(64);
      if (!(leaf inside {leaves})) leaves.push_back(leaf);
    end
    leaves.sort();
    if (leaves[leaves.size() - 1] != 511) leaves.push_back(511);
    return image_at(field, leaves);
  endfunction

  // rules with random disjoint ranges on the field, at the given ascending leaves
  function automatic set_image image_at(int field, int leaves[$]);
    set_image image;
    bit [31:0] points[$];
    bit [31:0] top;
    int count;
    image = new(field);
    top = field_max(field);
    count = leaves.size();
    for (int i = 0; i < count; i++) begin
      bit [31:0] point;
      bit fresh;
      fresh = 1'b0;
      while (!fresh) begin
        point = value_between(random, 32'h1, top);
        fresh = 1'b1;
        foreach (points[p]) if (points[p] == point) fresh = 1'b0;
      end
      points.push_back(point);
    end
    points.sort();
    for (int i = 0; i < count; i++) begin
      rule_t rule;
      bit [31:0] high;
      high = i + 1 < count ? points[i + 1] - 1 : top;
      if (random.chance(40) && high > points[i]) high = value_between(random, points[i], high);
      rule = range_rule(field, points[i], high, random.next32()[11:0] & (random.chance(30) ? 12'h00F : 12'hFFF), random.next32()[3:0]);
      if (random.chance(30)) begin
        int other;
        bit [31:0] low_other;
        other = (field + 1 + random.below(4)) % 5;
        low_other = value_between(random, 0, field_max(other));
        rule.low[other] = low_other;
        rule.high[other] = value_between(random, low_other, field_max(other));
      end
      image.place(leaves[i], rule);
    end
    image.compile();
    return image;
  endfunction

  // keys that hit every rule of an image, its edges and the padding below it
  task automatic add_image_keys(set_image image, int per_rule);
    for (int l = 0; l < 512; l++) begin
      rule_t rule;
      bit [103:0] key;
      if (!image.placed[l]) continue;
      rule = image.rules[l];
      for (int i = 0; i < per_rule; i++) begin
        key = key_inside(random, rule);
        add_key(key);
      end
      key = key_inside(random, rule);
      key = key_with_field(key, image.field, rule.low[image.field]);
      add_key(key);
      key = key_with_field(key, image.field, rule.high[image.field]);
      add_key(key);
      if (rule.low[image.field] != 0) begin
        key = key_with_field(key, image.field, rule.low[image.field] - 1);
        add_key(key);
      end
      if (rule.high[image.field] != field_max(image.field)) begin
        key = key_with_field(key, image.field, rule.high[image.field] + 1);
        add_key(key);
      end
    end
  endtask

  // keys at both bounds of every field of a rule and just outside them
  task automatic add_bound_keys(rule_t rule);
    for (int code = 0; code < 5; code++) begin
      bit [103:0] key;
      key = key_inside(random, rule);
      add_key(key_with_field(key, code, rule.low[code]));
      add_key(key_with_field(key, code, rule.high[code]));
      if (rule.low[code] != 0) add_key(key_with_field(key, code, rule.low[code] - 1));
      if (rule.high[code] != field_max(code)) add_key(key_with_field(key, code, rule.high[code] + 1));
    end
  endtask

  task automatic add_key(bit [103:0] key);
    pool0.push_back(key);
    pool1.push_back(key);
  endtask

  task automatic add_lane_key(int lane, bit [103:0] key);
    if (lane == 0) pool0.push_back(key);
    else pool1.push_back(key);
  endtask

  task automatic clear_keys();
    pool0.delete();
    pool1.delete();
  endtask

  // lanes idle until every result has left
  task automatic drain();
    load_percent = 0;
    wait_core(LATENCY + 12);
  endtask
