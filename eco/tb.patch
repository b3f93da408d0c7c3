diff -ru a/tb/pasiphae_acl_model_pkg.sv b/tb/pasiphae_acl_model_pkg.sv
--- a/tb/pasiphae_acl_model_pkg.sv
+++ b/tb/pasiphae_acl_model_pkg.sv
@@ -729,11 +729,12 @@
         effect.fatal_sources[effect.fatal_words_used] = 3'd7;
         effect.fatal_words_used++;
       end else begin
+        // on equal priority an entry wins over a set, and the lower entry over a higher one
         for (int e = 0; e < 16; e++) begin
           dependent_t entry;
           entry = get_dependent(e, applied);
           if (dependent_matches(entry, key)) begin
-            if (!any_hit || entry.precedence > best_priority) begin
+            if (!any_hit || entry.precedence > best_priority || (entry.precedence == best_priority && best_index < 3072)) begin
               any_hit = 1'b1;
               best_priority = entry.precedence;
               best_index = 3072 + e;
@@ -1347,7 +1348,7 @@
       expected = "";
       case (address)
         REG_ID: want = ID_VALUE;
-        REG_CAPS: want = 32'd2;
+        REG_CAPS: want = CAPS_VALUE;
         REG_DEFAULT_ACTION: want = {28'h0, reg_default_action};
         REG_ERROR_ACTION: want = {28'h0, reg_error_action};
         REG_SCRUB_CONTROL: want = reg_scrub_control;
diff -ru a/tb/pasiphae_acl_tb.sv b/tb/pasiphae_acl_tb.sv
--- a/tb/pasiphae_acl_tb.sv
+++ b/tb/pasiphae_acl_tb.sv
@@ -322,7 +322,7 @@
     value = '0;
     case (address)
       REG_ID: value = ID_VALUE;
-      REG_CAPS: value = 32'd2;
+      REG_CAPS: value = CAPS_VALUE;
       REG_DEFAULT_ACTION: value = {28'h0, model.reg_default_action};
       REG_ERROR_ACTION: value = {28'h0, model.reg_error_action};
       REG_SCRUB_CONTROL: value = model.reg_scrub_control;
@@ -560,6 +560,11 @@
       "both_resets": test_both_resets();
       "cases": test_cases();
       "random": test_random();
+      "caps": test_caps();
+      "dependent_ties": test_dependent_ties();
+      "merge_ties": test_merge_ties();
+      "error_ties": test_error_ties();
+      "revision": test_revision();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
diff -ru a/tb/pasiphae_acl_tb_pkg.sv b/tb/pasiphae_acl_tb_pkg.sv
--- a/tb/pasiphae_acl_tb_pkg.sv
+++ b/tb/pasiphae_acl_tb_pkg.sv
@@ -29,6 +29,7 @@
   localparam bit [15:0] REG_DEP = 16'h0100;
 
   localparam bit [31:0] ID_VALUE = 32'h5041_4331;
+  localparam bit [31:0] CAPS_VALUE = 32'h0000_0102;
 
   // table operations
   localparam int OP_WRITE_RULE = 0;
diff -ru a/tb/pasiphae_acl_tb_tests.svh b/tb/pasiphae_acl_tb_tests.svh
--- a/tb/pasiphae_acl_tb_tests.svh
+++ b/tb/pasiphae_acl_tb_tests.svh
@@ -655,8 +655,10 @@
 
   // results that the test itself requires for some keys, on top of the model
   verdict_t required[bit [103:0]];
+  bit [1:0] required_lanes[bit [103:0]];
 
   function automatic void hook_result(int lane, bit [103:0] key, verdict_t verdict);
+    if (required.exists(key)) required_lanes[key][lane] = 1'b1;
     if (required.exists(key) && required[key] != verdict) begin
       fail($sformatf("lane %0d key %h: hit %0d index %0d action %0d, the test requires hit %0d index %0d action %0d",
                      lane, key, verdict.hit, verdict.index, verdict.action, required[key].hit, required[key].index, required[key].action));
@@ -707,7 +709,7 @@
     mask = {32'hFFFF_FF00, 32'h0, 16'hFFFF, 16'h0, 8'h0};
     write_dependent(7, tie_key, mask, 12'h700, 4'hB, 1'b1);
     write_dependent(3, tie_key, mask, 12'h700, 4'hC, 1'b1);
-    // an entry at the priority of set 1's last rule: the set's lower index wins
+    // an entry at the priority of set 1's last rule: the entry wins
     set_tie_key = {32'h0200_0000, 32'hC000_0001, 16'd9, 16'd9, 8'd99};
     write_dependent(5, set_tie_key, {32'hFFFF_FFFF, 72'h0}, 12'h900, 4'hD, 1'b1);
     write_reg(REG_DEFAULT_ACTION, 32'h4);
@@ -719,7 +721,7 @@
     require({32'h0, 32'hFFFF_FFFF, 16'hFFFF, 16'hFFFF, 8'h0}, 1'b1, 512 + 511, 4'h5);
     require({32'h0, 32'h0500_0000, 16'd150, 16'h0, 8'd17}, 1'b1, 1536 + 510, 4'h6);
     require(tie_key, 1'b1, 3072 + 3, 4'hC);
-    require(set_tie_key, 1'b1, 512 + 511, 4'h5);
+    require(set_tie_key, 1'b1, 3072 + 5, 4'hD);
     require({32'h0, 32'h0000_0001, 16'hFFFF, 16'h0, 8'h80}, 1'b1, 1536 + 511, 4'h7);
     result_hook = 1'b1;
     burst(400);
@@ -784,7 +786,7 @@
     row_t bits;
     phase("reset values");
     expect_reg(REG_ID, 32'h5041_4331, "ID");
-    expect_reg(REG_CAPS, 32'h2, "CAPS");
+    expect_reg(REG_CAPS, 32'h102, "CAPS");
     expect_reg(REG_DEFAULT_ACTION, 32'h0, "DEFAULT_ACTION");
     expect_reg(REG_ERROR_ACTION, 32'hF, "ERROR_ACTION");
     for (int a = REG_SCRUB_CONTROL; a <= REG_SCRUB_PASSES; a++) if (a != 7) expect_reg(16'(a), 32'h0, "reset value");
@@ -834,7 +836,7 @@
     write_reg(REG_FATAL_COUNT, random.next32());
     write_reg(REG_SCRUB_PASSES, random.next32());
     expect_reg(REG_ID, 32'h5041_4331, "ID after a write");
-    expect_reg(REG_CAPS, 32'h2, "CAPS after a write");
+    expect_reg(REG_CAPS, 32'h102, "CAPS after a write");
     expect_reg(REG_STATUS, 32'h0, "STATUS after a write");
     expect_reg(REG_READBACK_STATUS, 32'h0, "READBACK_STATUS after a write");
     expect_reg(REG_READBACK + 16'd3, 32'h0, "READBACK3 after a write");
@@ -1366,3 +1368,346 @@
     check_reg(REG_STATUS);
   endtask
 
+
+  // revision 1.1: ties between the sets and the dependent array
+  localparam bit [3:0] TIE_DEFAULT_ACTION = 4'hE;
+  localparam bit [3:0] TIE_ERROR_ACTION = 4'h7;
+
+  bit tie_tables_loaded = 1'b0;
+  int entry_tag[16];
+  bit [11:0] entry_level[16];
+
+  function automatic bit [3:0] set_action(int s);
+    return 4'(s + 1);
+  endfunction
+
+  function automatic bit [3:0] entry_action(int e);
+    return 4'h8 | 4'(e % 7);
+  endfunction
+
+  function automatic set_image single_rule_image(int field, bit [31:0] low, bit [31:0] high, int s);
+    set_image image;
+    image = new(field);
+    image.place(511, range_rule(field, low, high, 12'h0, set_action(s)));
+    image.compile();
+    return image;
+  endfunction
+
+  // set s hits keys in the upper half of its own field, and set 5 keys in the middle half of
+  // the source address, so any group of sets can hit one key together
+  task automatic tie_tables();
+    if (tie_tables_loaded) return;
+    images[0] = single_rule_image(0, 32'h8000_0000, 32'hFFFF_FFFF, 0);
+    images[1] = single_rule_image(1, 32'h8000_0000, 32'hFFFF_FFFF, 1);
+    images[2] = single_rule_image(2, 32'h8000, 32'hFFFF, 2);
+    images[3] = single_rule_image(3, 32'h8000, 32'hFFFF, 3);
+    images[4] = single_rule_image(4, 32'h80, 32'hFF, 4);
+    images[5] = single_rule_image(0, 32'h4000_0000, 32'hBFFF_FFFF, 5);
+    load_sets(6'b111111, 1'b1);
+    write_reg(REG_DEFAULT_ACTION, 32'(TIE_DEFAULT_ACTION));
+    write_reg(REG_ERROR_ACTION, 32'(TIE_ERROR_ACTION));
+    for (int e = 0; e < 16; e++) entry_tag[e] = -1;
+    tie_tables_loaded = 1'b1;
+  endtask
+
+  task automatic set_level(int s, bit [11:0] level);
+    rule_t rule;
+    rule = images[s].rules[511];
+    if (rule.precedence == level) return;
+    rule.precedence = level;
+    commit_rule(s, 511, rule);
+    wait_idle(32'h1 << s, 40);
+  endtask
+
+  task automatic set_levels(bit [11:0] levels[6]);
+    for (int s = 0; s < 6; s++) set_level(s, levels[s]);
+  endtask
+
+  // an entry matches the keys whose source address ends in 0xD000 plus its tag (-1 for none)
+  function automatic bit [103:0] tag_value(int tag);
+    return {16'h0, 16'hD000 | 16'(tag), 72'h0};
+  endfunction
+
+  task automatic set_entries(int tags[16], bit [11:0] levels[16]);
+    for (int e = 0; e < 16; e++) begin
+      if (tags[e] < 0 && entry_tag[e] < 0) continue;
+      write_dependent(e, tag_value(tags[e] < 0 ? e : tags[e]), {16'h0, 16'hFFFF, 72'h0}, levels[e], entry_action(e), tags[e] >= 0);
+      entry_tag[e] = tags[e];
+      entry_level[e] = levels[e];
+    end
+  endtask
+
+  function automatic bit [31:0] half_value(int code, bit upper);
+    bit [31:0] middle;
+    middle = field_max(code) / 2 + 1;
+    case (random.below(4))
+      0: return upper ? middle : middle - 1;
+      1: return upper ? field_max(code) : 32'h0;
+      default: return upper ? value_between(random, middle, field_max(code)) : value_between(random, 32'h0, middle - 1);
+    endcase
+  endfunction
+
+  // a key hit by the sets in group and by the entries of its tag (-1 for none)
+  function automatic bit [103:0] group_key(bit [5:0] group, int tag);
+    bit [103:0] key;
+    bit [31:0] top;
+    bit [15:0] low;
+    case ({group[5], group[0]})
+      2'b00: top = value_between(random, 32'h0000, 32'h3FFF);
+      2'b01: top = value_between(random, 32'hC000, 32'hFFFF);
+      2'b10: top = value_between(random, 32'h4000, 32'h7FFF);
+      default: top = value_between(random, 32'h8000, 32'hBFFF);
+    endcase
+    low = tag >= 0 ? 16'hD000 | 16'(tag) : 16'(random.below(32'hD000));
+    key = random_key(random);
+    key = key_with_field(key, 0, {top[15:0], low});
+    for (int code = 1; code < 5; code++) key = key_with_field(key, code, half_value(code, group[code]));
+    return key;
+  endfunction
+
+  // rule 2 of revision 1.1: the highest priority, then an entry over a set, then the lower index
+  function automatic verdict_t tie_verdict(bit [5:0] group, int tag);
+    verdict_t verdict;
+    bit found;
+    bit [11:0] level;
+    found = 1'b0;
+    level = '0;
+    verdict.hit = 1'b0;
+    verdict.index = '0;
+    verdict.action = TIE_DEFAULT_ACTION;
+    for (int s = 0; s < 6; s++) begin
+      if (group[s] && (!found || images[s].rules[511].precedence > level)) begin
+        found = 1'b1;
+        level = images[s].rules[511].precedence;
+        verdict.hit = 1'b1;
+        verdict.index = 13'(512 * s + 511);
+        verdict.action = set_action(s);
+      end
+    end
+    for (int e = 0; e < 16; e++) begin
+      if (tag >= 0 && entry_tag[e] == tag && (!found || entry_level[e] > level || (entry_level[e] == level && verdict.index < 3072))) begin
+        found = 1'b1;
+        level = entry_level[e];
+        verdict.hit = 1'b1;
+        verdict.index = 13'(3072 + e);
+        verdict.action = entry_action(e);
+      end
+    end
+    return verdict;
+  endfunction
+
+  task automatic require_tie(bit [5:0] group, int tag);
+    verdict_t verdict;
+    verdict = tie_verdict(group, tag);
+    require(group_key(group, tag), verdict.hit, verdict.index, verdict.action);
+  endtask
+
+  task automatic start_cases();
+    clear_keys();
+    required.delete();
+  endtask
+
+  // full traffic over the required keys, each of which must meet both lanes
+  task automatic run_cases(int cycles);
+    required_lanes.delete();
+    result_hook = 1'b1;
+    burst(cycles);
+    result_hook = 1'b0;
+    foreach (required[key]) begin
+      if (!required_lanes.exists(key) || required_lanes[key] != 2'b11) begin
+        fail($sformatf("key %h reached lanes %b of 11", key, required_lanes.exists(key) ? required_lanes[key] : 2'b00));
+      end
+    end
+    required.delete();
+  endtask
+
+  task automatic test_caps();
+    bit [31:0] data;
+    phase("CAPS gives two lanes and revision 1");
+    read_reg(REG_CAPS, data);
+    if (data[1:0] != 2'd2) fail($sformatf("CAPS %h gives %0d lanes, expected 2", data, data[1:0]));
+    if (data[15:8] != 8'd1) fail($sformatf("CAPS %h gives revision %0d, expected 1", data, data[15:8]));
+    if (data != 32'h0000_0102) fail($sformatf("CAPS reads %h, expected 00000102", data));
+    write_reg(REG_CAPS, ~data);
+    expect_reg(REG_CAPS, 32'h0000_0102, "CAPS after a write");
+
+    phase("CAPS in the first access after a core reset");
+    core_reset_now();
+    tie_tables_loaded = 1'b0;
+    expect_reg(REG_CAPS, 32'h0000_0102, "CAPS after the core reset");
+  endtask
+
+  // each set alone against an entry of its own priority
+  task automatic test_dependent_ties();
+    bit [11:0] levels[6] = '{12'h000, 12'hFFF, 12'h800, 12'h7FF, 12'h001, 12'hA5C};
+    int tie_entry[6] = '{0, 15, 6, 9, 12, 3};
+    int near_entry[6] = '{1, 14, 7, 10, 13, 4};
+    int tags[16];
+    bit [11:0] entry_levels[16];
+    tie_tables();
+    set_levels(levels);
+    for (int e = 0; e < 16; e++) begin
+      tags[e] = -1;
+      entry_levels[e] = '0;
+    end
+    // the near entry sits one below the set, or one above at priority 0
+    for (int s = 0; s < 6; s++) begin
+      tags[tie_entry[s]] = tie_entry[s];
+      entry_levels[tie_entry[s]] = levels[s];
+      tags[near_entry[s]] = near_entry[s];
+      entry_levels[near_entry[s]] = levels[s] == 0 ? 12'h001 : levels[s] - 12'h001;
+    end
+    set_entries(tags, entry_levels);
+
+    phase("an entry at the priority of a set's hit wins, for every set and both lanes");
+    start_cases();
+    for (int s = 0; s < 6; s++) begin
+      for (int i = 0; i < 2; i++) begin
+        require(group_key(6'b1 << s, tie_entry[s]), 1'b1, 3072 + tie_entry[s], entry_action(tie_entry[s]));
+        if (levels[s] == 0) require(group_key(6'b1 << s, near_entry[s]), 1'b1, 3072 + near_entry[s], entry_action(near_entry[s]));
+        else require(group_key(6'b1 << s, near_entry[s]), 1'b1, 512 * s + 511, set_action(s));
+        require(group_key(6'b1 << s, -1), 1'b1, 512 * s + 511, set_action(s));
+      end
+      require(group_key(6'b0, tie_entry[s]), 1'b1, 3072 + tie_entry[s], entry_action(tie_entry[s]));
+    end
+    require(group_key(6'b0, -1), 1'b0, 0, TIE_DEFAULT_ACTION);
+    run_cases(800);
+  endtask
+
+  // two or more sets and entries, all at one priority, then at two
+  task automatic test_merge_ties();
+    bit [11:0] level;
+    bit [11:0] levels[6];
+    int tags[16];
+    bit [11:0] entry_levels[16];
+    bit [5:0] groups[$];
+    int group_tags[5] = '{-1, 2, 8, 11, 14};
+    tie_tables();
+    level = 12'h3C3;
+    for (int s = 0; s < 6; s++) levels[s] = level;
+    set_levels(levels);
+    // entries 2 and 5 share a tag and tie with each other
+    for (int e = 0; e < 16; e++) begin
+      tags[e] = -1;
+      entry_levels[e] = '0;
+    end
+    tags[5] = 2;
+    entry_levels[5] = level;
+    tags[2] = 2;
+    entry_levels[2] = level;
+    tags[8] = 8;
+    entry_levels[8] = level + 12'h001;
+    tags[11] = 11;
+    entry_levels[11] = level - 12'h001;
+    tags[14] = 14;
+    entry_levels[14] = level;
+    set_entries(tags, entry_levels);
+    for (int s = 0; s < 6; s++) begin
+      for (int t = s + 1; t < 6; t++) groups.push_back((6'b1 << s) | (6'b1 << t));
+    end
+    groups.push_back(6'b111111);
+    groups.push_back(6'b111000);
+    groups.push_back(6'b010110);
+
+    phase("two sets and the dependent array at one priority");
+    start_cases();
+    foreach (groups[g]) foreach (group_tags[t]) require_tie(groups[g], group_tags[t]);
+    run_cases(1600);
+
+    phase("sets 3 to 5 one above sets 0 to 2, where entry 8 ties");
+    for (int s = 3; s < 6; s++) levels[s] = level + 12'h001;
+    set_levels(levels);
+    start_cases();
+    foreach (groups[g]) foreach (group_tags[t]) require_tie(groups[g], group_tags[t]);
+    run_cases(1600);
+  endtask
+
+  // an error candidate wins over hits of equal priority, and the tie rule returns once it is gone
+  task automatic test_error_ties();
+    bit [11:0] level;
+    bit [11:0] levels[6];
+    int tags[16];
+    bit [11:0] entry_levels[16];
+    int position;
+    tie_tables();
+    level = 12'h5A0;
+    for (int s = 0; s < 6; s++) levels[s] = level;
+    set_levels(levels);
+    for (int e = 0; e < 16; e++) begin
+      tags[e] = -1;
+      entry_levels[e] = '0;
+    end
+    tags[2] = 2;
+    entry_levels[2] = level;
+    tags[13] = 13;
+    entry_levels[13] = level;
+    set_entries(tags, entry_levels);
+
+    for (int s = 0; s < 6; s++) begin
+      phase($sformatf("a configuration parity error in set %0d against tied hits", s));
+      write_reg(REG_INJECT, inject_word(random.below(256), -1));
+      write_config(s, images[s].field, 1'b1);
+      start_cases();
+      require(group_key(6'b1 << ((s + 1) % 6), 2), 1'b1, 512 * s, TIE_ERROR_ACTION);
+      require(group_key((6'b1 << ((s + 2) % 6)) | (6'b1 << ((s + 4) % 6)), 13), 1'b1, 512 * s, TIE_ERROR_ACTION);
+      require(group_key(6'b111111, 2), 1'b1, 512 * s, TIE_ERROR_ACTION);
+      require(group_key(6'b0, 13), 1'b1, 512 * s, TIE_ERROR_ACTION);
+      run_cases(200);
+      write_config(s, images[s].field, 1'b1);
+    end
+
+    phase("an uncorrectable rule row in set 3: its keys fail, the others tie");
+    position = random.below(252);
+    write_row(3, 1'b0, 511, images[3].leaf_payload(511), position, position + 4);
+    start_cases();
+    for (int i = 0; i < 2; i++) begin
+      require(group_key(6'b001000, 2), 1'b1, 1536, TIE_ERROR_ACTION);
+      require(group_key(6'b101001, 13), 1'b1, 1536, TIE_ERROR_ACTION);
+      require(group_key(6'b100001, 2), 1'b1, 3074, entry_action(2));
+      require(group_key(6'b000110, 13), 1'b1, 3085, entry_action(13));
+      require(group_key(6'b010000, -1), 1'b1, 2048 + 511, set_action(4));
+    end
+    run_cases(400);
+
+    phase("a dependent entry parity error as well: set 3's index is lower");
+    write_reg(REG_INJECT, inject_word(random.below(256), -1));
+    write_reg(REG_DEP + 16'd16 * 9 + 16'd5, model.reg_dep[9][5]);
+    start_cases();
+    for (int i = 0; i < 2; i++) begin
+      require(group_key(6'b001000, 2), 1'b1, 1536, TIE_ERROR_ACTION);
+      require(group_key(6'b110001, 13), 1'b1, 3072, TIE_ERROR_ACTION);
+      require(group_key(6'b000001, 2), 1'b1, 3072, TIE_ERROR_ACTION);
+      require(group_key(6'b0, -1), 1'b1, 3072, TIE_ERROR_ACTION);
+    end
+    run_cases(400);
+
+    phase("a configuration parity error in set 5 as well");
+    write_reg(REG_INJECT, inject_word(random.below(256), -1));
+    write_config(5, images[5].field, 1'b1);
+    start_cases();
+    for (int i = 0; i < 2; i++) begin
+      require(group_key(6'b001010, 2), 1'b1, 1536, TIE_ERROR_ACTION);
+      require(group_key(6'b000011, 13), 1'b1, 2560, TIE_ERROR_ACTION);
+      require(group_key(6'b0, 2), 1'b1, 2560, TIE_ERROR_ACTION);
+    end
+    run_cases(300);
+
+    phase("every error repaired: the entries win the ties again");
+    write_config(5, images[5].field, 1'b1);
+    write_reg(REG_DEP + 16'd16 * 9 + 16'd5, model.reg_dep[9][5]);
+    write_row(3, 1'b0, 511, images[3].leaf_payload(511), -1, -1);
+    start_cases();
+    for (int i = 0; i < 2; i++) begin
+      require(group_key(6'b001000, 2), 1'b1, 3074, entry_action(2));
+      require(group_key(6'b101001, 13), 1'b1, 3085, entry_action(13));
+      require(group_key(6'b000011, -1), 1'b1, 511, set_action(0));
+    end
+    run_cases(300);
+  endtask
+
+  task automatic test_revision();
+    test_caps();
+    test_dependent_ties();
+    test_merge_ties();
+    test_error_ties();
+  endtask
