package pasiphae_acl_tb_pkg;

  typedef bit [227:0] payload_t;
  typedef bit [255:0] row_t;

  localparam int ROW_CLEAN = 0;
  localparam int ROW_CORRECTED = 1;
  localparam int ROW_UNCORRECTABLE = 2;

  // register numbers
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CAPS = 16'h0001;
  localparam bit [15:0] REG_DEFAULT_ACTION = 16'h0002;
  localparam bit [15:0] REG_ERROR_ACTION = 16'h0003;
  localparam bit [15:0] REG_SCRUB_CONTROL = 16'h0004;
  localparam bit [15:0] REG_STATUS = 16'h0005;
  localparam bit [15:0] REG_COMMAND_ERROR = 16'h0006;
  localparam bit [15:0] REG_CORRECTED_COUNT = 16'h0008;
  localparam bit [15:0] REG_FATAL_COUNT = 16'h0009;
  localparam bit [15:0] REG_FATAL_STATUS = 16'h000A;
  localparam bit [15:0] REG_CORRECTED_STATUS = 16'h000B;
  localparam bit [15:0] REG_SCRUB_PASSES = 16'h000C;
  localparam bit [15:0] REG_STAGE = 16'h0010;
  localparam bit [15:0] REG_COMMAND = 16'h0018;
  localparam bit [15:0] REG_INJECT = 16'h0019;
  localparam bit [15:0] REG_READBACK = 16'h0020;
  localparam bit [15:0] REG_READBACK_STATUS = 16'h0028;
  localparam bit [15:0] REG_SET_CONFIG = 16'h0040;
  localparam bit [15:0] REG_DEP = 16'h0100;

  localparam bit [31:0] ID_VALUE = 32'h5041_4331;

  // table operations
  localparam int OP_WRITE_RULE = 0;
  localparam int OP_WRITE_TREE = 1;
  localparam int OP_READ_RULE = 2;
  localparam int OP_READ_TREE = 3;
  localparam int OP_WRITE_LEVEL1 = 4;
  localparam int OP_WRITE_LEVEL2 = 5;

  // status table codes
  localparam int TABLE_RULE = 0;
  localparam int TABLE_TREE = 1;
  localparam int TABLE_LEVEL1 = 2;
  localparam int TABLE_LEVEL2 = 3;
  localparam int TABLE_CONFIG = 4;
  localparam int TABLE_DEPENDENT = 5;

  localparam int DEPENDENT_SET = 7;

  // codeword layout
  function automatic bit [63:0] encode_codeword(bit [56:0] data);
    bit [63:0] word;
    int next;
    word = '0;
    next = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        word[position] = data[next];
        next++;
      end
    end
    for (int m = 0; m < 6; m++) begin
      bit check;
      check = 1'b0;
      for (int position = 1; position < 64; position++) begin
        if (position[m] && position != (1 << m)) check ^= word[position];
      end
      word[1 << m] = check;
    end
    word[0] = ^word[63:1];
    return word;
  endfunction

  function automatic void decode_codeword(bit [63:0] word, output bit [56:0] data, output int outcome);
    bit [5:0] syndrome;
    bit parity;
    int next;
    syndrome = '0;
    for (int position = 1; position < 64; position++) begin
      if (word[position]) syndrome ^= position[5:0];
    end
    parity = ^word;
    if (parity) begin
      word[syndrome] = ~word[syndrome];
      outcome = ROW_CORRECTED;
    end else if (syndrome != 0) begin
      outcome = ROW_UNCORRECTABLE;
    end else begin
      outcome = ROW_CLEAN;
    end
    next = 0;
    data = '0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        data[next] = word[position];
        next++;
      end
    end
  endfunction

  function automatic row_t encode_row(payload_t payload);
    row_t row;
    for (int j = 0; j < 4; j++) begin
      bit [63:0] word;
      word = encode_codeword(payload[57 * j +: 57]);
      for (int b = 0; b < 64; b++) row[4 * b + j] = word[b];
    end
    return row;
  endfunction

  function automatic void decode_row(row_t row, output payload_t payload, output int outcome);
    outcome = ROW_CLEAN;
    payload = '0;
    for (int j = 0; j < 4; j++) begin
      bit [63:0] word;
      bit [56:0] data;
      int word_outcome;
      for (int b = 0; b < 64; b++) word[b] = row[4 * b + j];
      decode_codeword(word, data, word_outcome);
      payload[57 * j +: 57] = data;
      if (word_outcome > outcome) outcome = word_outcome;
    end
  endfunction

  // key fields by field code
  function automatic bit [31:0] key_field(bit [103:0] key, int code);
    case (code)
      0: return key[103:72];
      1: return key[71:40];
      2: return {16'h0, key[39:24]};
      3: return {16'h0, key[23:8]};
      4: return {24'h0, key[7:0]};
      default: return '0;
    endcase
  endfunction

  function automatic bit [31:0] field_max(int code);
    case (code)
      0, 1: return 32'hFFFF_FFFF;
      2, 3: return 32'h0000_FFFF;
      default: return 32'h0000_00FF;
    endcase
  endfunction

  function automatic bit [103:0] key_with_field(bit [103:0] key, int code, bit [31:0] value);
    case (code)
      0: key[103:72] = value;
      1: key[71:40] = value;
      2: key[39:24] = value[15:0];
      3: key[23:8] = value[15:0];
      4: key[7:0] = value[7:0];
      default: ;
    endcase
    return key;
  endfunction

  // rule row payload
  typedef struct packed {
    bit [4:0][31:0] low;
    bit [4:0][31:0] high;
    bit [11:0] precedence;
    bit [3:0] action;
    bit valid;
  } rule_t;

  function automatic payload_t rule_payload(rule_t rule);
    payload_t payload;
    payload = '0;
    payload[31:0] = rule.low[0];
    payload[63:32] = rule.high[0];
    payload[95:64] = rule.low[1];
    payload[127:96] = rule.high[1];
    payload[143:128] = rule.low[2][15:0];
    payload[159:144] = rule.high[2][15:0];
    payload[175:160] = rule.low[3][15:0];
    payload[191:176] = rule.high[3][15:0];
    payload[199:192] = rule.low[4][7:0];
    payload[207:200] = rule.high[4][7:0];
    payload[219:208] = rule.precedence;
    payload[223:220] = rule.action;
    payload[224] = rule.valid;
    return payload;
  endfunction

  function automatic rule_t payload_rule(payload_t payload);
    rule_t rule;
    rule.low[0] = payload[31:0];
    rule.high[0] = payload[63:32];
    rule.low[1] = payload[95:64];
    rule.high[1] = payload[127:96];
    rule.low[2] = {16'h0, payload[143:128]};
    rule.high[2] = {16'h0, payload[159:144]};
    rule.low[3] = {16'h0, payload[175:160]};
    rule.high[3] = {16'h0, payload[191:176]};
    rule.low[4] = {24'h0, payload[199:192]};
    rule.high[4] = {24'h0, payload[207:200]};
    rule.precedence = payload[219:208];
    rule.action = payload[223:220];
    rule.valid = payload[224];
    return rule;
  endfunction

  function automatic bit rule_matches(rule_t rule, bit [103:0] key);
    if (!rule.valid) return 1'b0;
    for (int code = 0; code < 5; code++) begin
      bit [31:0] value;
      value = key_field(key, code);
      if (value < rule.low[code] || value > rule.high[code]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // a rule open in every field but one
  function automatic rule_t range_rule(int code, bit [31:0] low, bit [31:0] high, bit [11:0] precedence, bit [3:0] action);
    rule_t rule;
    for (int c = 0; c < 5; c++) begin
      rule.low[c] = '0;
      rule.high[c] = field_max(c);
    end
    rule.low[code] = low;
    rule.high[code] = high;
    rule.precedence = precedence;
    rule.action = action;
    rule.valid = 1'b1;
    return rule;
  endfunction

  function automatic rule_t invalid_rule();
    rule_t rule;
    for (int c = 0; c < 5; c++) begin
      rule.low[c] = '0;
      rule.high[c] = '0;
    end
    rule.precedence = '0;
    rule.action = '0;
    rule.valid = 1'b0;
    return rule;
  endfunction

  function automatic payload_t tree_payload(bit [31:0] separators[7]);
    payload_t payload;
    payload = '0;
    for (int k = 0; k < 7; k++) payload[32 * k +: 32] = separators[k];
    return payload;
  endfunction

  function automatic int count_separators(payload_t payload, bit [31:0] value);
    int count;
    count = 0;
    for (int k = 0; k < 7; k++) begin
      if (payload[32 * k +: 32] <= value) count++;
    end
    return count;
  endfunction

  function automatic bit [31:0] status_word(int set, int table_code, int lane, int row);
    bit [31:0] word;
    word = '0;
    word[31] = 1'b1;
    word[26:24] = set[2:0];
    word[22:20] = table_code[2:0];
    word[16] = lane[0];
    word[8:0] = row[8:0];
    return word;
  endfunction

  // xorshift64*, so that a seed gives the same sequence in every simulator
  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
    endfunction

    function bit [63:0] next64();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function bit [31:0] next32();
      bit [63:0] value;
      value = next64();
      return value[63:32];
    endfunction

    function int below(int limit);
      bit [63:0] value;
      if (limit <= 1) return 0;
      value = next64();
      return int'(value[62:31] % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  function automatic bit [31:0] value_between(prng random, bit [31:0] low, bit [31:0] high);
    bit [63:0] span;
    if (high <= low) return low;
    span = {32'h0, high} - {32'h0, low} + 64'd1;
    return low + 32'(random.next64() % span);
  endfunction

  function automatic bit [103:0] key_inside(prng random, rule_t rule);
    bit [103:0] key;
    key = '0;
    for (int code = 0; code < 5; code++) key = key_with_field(key, code, value_between(random, rule.low[code], rule.high[code]));
    return key;
  endfunction

  function automatic bit [103:0] random_key(prng random);
    return {random.next32(), random.next32(), random.next32(), random.next32()[7:0]};
  endfunction

  // a set as software compiles it: bounds, separators and the rows that lookups can reach
  class set_image;
    int field;
    rule_t rules[512];
    bit placed[512];
    bit [31:0] bound[512];
    bit [31:0] level1[7];
    bit [31:0] level2[64];
    bit [31:0] separators[64][7];
    bit use_node[8];
    bit use_tree[64];
    bit use_leaf[512];

    function new(int field);
      this.field = field;
      for (int l = 0; l < 512; l++) placed[l] = 1'b0;
    endfunction

    // rules go in ascending order of their bound on the field, each at a higher leaf than the last
    function void place(int leaf, rule_t rule);
      rules[leaf] = rule;
      placed[leaf] = 1'b1;
    endfunction

    function void compile();
      int next_rule;
      bit [31:0] probes[$];
      // leaves between rules take the bound of the rule above, so they are never reached
      next_rule = -1;
      for (int l = 511; l >= 0; l--) begin
        if (placed[l]) next_rule = l;
        bound[l] = next_rule >= 0 ? rules[next_rule].low[field] : 32'h0;
      end
      // padding below the first rule has bound 0
      for (int l = 0; l < 512 && !placed[l]; l++) bound[l] = '0;
      for (int k = 0; k < 7; k++) level1[k] = bound[64 * (k + 1)];
      for (int m = 0; m < 8; m++) begin
        for (int k = 0; k < 7; k++) level2[8 * m + k] = bound[64 * m + 8 * (k + 1)];
        level2[8 * m + 7] = '0;
      end
      for (int r = 0; r < 64; r++) begin
        for (int k = 0; k < 7; k++) separators[r][k] = bound[8 * r + k + 1];
      end
      for (int m = 0; m < 8; m++) use_node[m] = 1'b0;
      for (int r = 0; r < 64; r++) use_tree[r] = 1'b0;
      for (int l = 0; l < 512; l++) use_leaf[l] = 1'b0;
      probes.push_back(32'h0);
      probes.push_back(field_max(field));
      for (int l = 0; l < 512; l++) begin
        probes.push_back(bound[l]);
        if (bound[l] != 0) probes.push_back(bound[l] - 1);
      end
      foreach (probes[i]) begin
        int node;
        int row;
        int leaf;
        leaf = walk(probes[i], node, row);
        use_node[node] = 1'b1;
        use_tree[row] = 1'b1;
        use_leaf[leaf] = 1'b1;
      end
    endfunction

    function int walk(bit [31:0] value, output int node, output int row);
      int c1;
      int c2;
      int c3;
      c1 = 0;
      c2 = 0;
      c3 = 0;
      for (int k = 0; k < 7; k++) if (level1[k] <= value) c1++;
      for (int k = 0; k < 7; k++) if (level2[8 * c1 + k] <= value) c2++;
      for (int k = 0; k < 7; k++) if (separators[8 * c1 + c2][k] <= value) c3++;
      node = c1;
      row = 8 * c1 + c2;
      return 64 * c1 + 8 * c2 + c3;
    endfunction

    function payload_t leaf_payload(int leaf);
      return placed[leaf] ? rule_payload(rules[leaf]) : '0;
    endfunction

    function payload_t row_payload(int row);
      bit [31:0] list[7];
      for (int k = 0; k < 7; k++) list[k] = separators[row][k];
      return tree_payload(list);
    endfunction

    // every leaf, row and node, for a set that scrub reads in full
    function void use_everything();
      for (int m = 0; m < 8; m++) use_node[m] = 1'b1;
      for (int r = 0; r < 64; r++) use_tree[r] = 1'b1;
      for (int l = 0; l < 512; l++) use_leaf[l] = 1'b1;
    endfunction
  endclass

endpackage
