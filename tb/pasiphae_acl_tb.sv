module pasiphae_acl_tb;

  import pasiphae_acl_tb_pkg::*;
  import pasiphae_acl_model_pkg::*;

  localparam real RESET_NS = 40.0;
  localparam int ACK_CYCLES = 12;
  localparam int RELEASE_CYCLES = 6;
  localparam int MAX_FAILURES = 20;

  // clocks and resets
  real core_period = 0.68965;
  real cfg_period = 5.0;
  real cfg_phase;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // ports
  logic         key0_valid = 1'b0;
  logic [103:0] key0_tuple = '0;
  logic [15:0]  key0_tag = '0;
  logic         key1_valid = 1'b0;
  logic [103:0] key1_tuple = '0;
  logic [15:0]  key1_tag = '0;
  logic         res0_valid;
  logic         res0_hit;
  logic [12:0]  res0_index;
  logic [3:0]   res0_action;
  logic [15:0]  res0_tag;
  logic         res1_valid;
  logic         res1_hit;
  logic [12:0]  res1_index;
  logic [3:0]   res1_action;
  logic [15:0]  res1_tag;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  pasiphae_acl dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .key0_valid  (key0_valid),
    .key0_tuple  (key0_tuple),
    .key0_tag    (key0_tag),
    .key1_valid  (key1_valid),
    .key1_tuple  (key1_tuple),
    .key1_tag    (key1_tag),
    .res0_valid  (res0_valid),
    .res0_hit    (res0_hit),
    .res0_index  (res0_index),
    .res0_action (res0_action),
    .res0_tag    (res0_tag),
    .res1_valid  (res1_valid),
    .res1_hit    (res1_hit),
    .res1_index  (res1_index),
    .res1_action (res1_action),
    .res1_tag    (res1_tag),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  acl_model model;
  prng random;
  string test_name;
  int seed;
  int failures = 0;
  bit started = 1'b0;
  longint core_cycle = 0;
  longint cfg_cycle = 0;

  // failures
  function automatic void fail(string text);
    failures++;
    $display("MISMATCH at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, text);
  endfunction

  task automatic finish_bench();
    if (model.bench_faults > 0) begin
      failures++;
      $display("bench fault (%0d of them), first: %s", model.bench_faults, model.first_note);
      $display("last: %s", model.bench_note);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in test %s", failures, test_name);
    end
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (failures >= MAX_FAILURES) begin
      $display("stopping after %0d failures", failures);
      finish_bench();
    end
  end

  // keys as the design samples them
  typedef struct packed {
    bit valid;
    bit [103:0] key;
    bit [15:0] tag;
  } sampled_t;

  sampled_t line[2][32];
  bit line_unsure[2][32];
  verdict_t line_verdicts[2][32][8];
  int line_verdict_count[2][32];
  real core_judge_from = RESET_NS;
  real core_reset_at = 0.0;
  real core_release_at = 0.0;
  int core_reset_count = 0;

  // traffic
  int load_percent = 0;
  int lane_load[2] = '{-1, -1};
  int free_cycles[2] = '{0, 0};
  bit [103:0] pool0[$];
  bit [103:0] pool1[$];
  bit result_hook = 1'b0;

  // figures of the workload
  bit measuring = 1'b0;
  longint results_counted = 0;
  longint first_result_cycle = -1;
  longint last_result_cycle = -1;
  longint latency_cycles = -1;
  longint first_key_cycle = -1;
  longint results_checked = 0;
  longint hits_checked = 0;
  longint errors_checked = 0;

  always @(posedge core_clk) begin
    int slot;
    core_cycle++;
    slot = int'(core_cycle % 32);
    line[0][slot] = {key0_valid && core_rst_n, key0_tuple, key0_tag};
    line[1][slot] = {key1_valid && core_rst_n, key1_tuple, key1_tag};
    line_unsure[0][slot] = 1'b0;
    line_unsure[1][slot] = 1'b0;
    if (measuring && first_key_cycle < 0 && (key0_valid || key1_valid) && core_rst_n) first_key_cycle = core_cycle;
  end

  function automatic bit [103:0] pick_key(int lane);
    if (lane == 0) return pool0.size() == 0 ? random_key(random) : pool0[random.below(pool0.size())];
    return pool1.size() == 0 ? random_key(random) : pool1[random.below(pool1.size())];
  endfunction

  // a lane with free_cycles left gets no key, whatever its load
  function automatic void drive_keys();
    key0_valid = random.below(100) < (lane_load[0] >= 0 ? lane_load[0] : load_percent) && free_cycles[0] == 0;
    key0_tuple = key0_valid ? pick_key(0) : random_key(random);
    key0_tag = random.next32()[15:0];
    key1_valid = random.below(100) < (lane_load[1] >= 0 ? lane_load[1] : load_percent) && free_cycles[1] == 0;
    key1_tuple = key1_valid ? pick_key(1) : random_key(random);
    key1_tag = random.next32()[15:0];
    for (int lane = 0; lane < 2; lane++) if (free_cycles[lane] > 0) free_cycles[lane]--;
  endfunction

  function automatic void check_results();
    longint key_cycle;
    int slot;
    bit [1:0] present;
    lookup_effect_t certain[2];
    lookup_effect_t possible[2];
    model.retire(core_cycle);
    if ($realtime < core_judge_from) return;
    key_cycle = core_cycle - LATENCY;
    slot = int'((key_cycle + 64) % 32);
    present = '0;
    for (int lane = 0; lane < 2; lane++) begin
      logic valid;
      logic hit;
      logic [12:0] index;
      logic [3:0] action;
      logic [15:0] tag;
      sampled_t entry;
      valid = lane == 0 ? res0_valid : res1_valid;
      hit = lane == 0 ? res0_hit : res1_hit;
      index = lane == 0 ? res0_index : res1_index;
      action = lane == 0 ? res0_action : res1_action;
      tag = lane == 0 ? res0_tag : res1_tag;
      certain[lane] = '0;
      possible[lane] = '0;
      entry = key_cycle >= 1 ? line[lane][slot] : '0;

      if (line_unsure[lane][slot]) begin
        // a reset came while this key was in flight: no result, or the one it would have given
        bit ok;
        ok = {valid, hit, index, action, tag} === '0;
        for (int v = 0; v < line_verdict_count[lane][slot]; v++) begin
          if (valid === 1'b1 && tag === entry.tag && {hit, index, action} === line_verdicts[lane][slot][v]) ok = 1'b1;
        end
        if (!ok) fail($sformatf("lane %0d across a core reset: valid %b hit %b index %0d action %0d tag %h, expected no result or the key's own",
                                lane, valid, hit, index, action, tag));
      end else if (entry.valid) begin
        verdict_t observed;
        string expected;
        observed = {hit, index, action};
        if (valid !== 1'b1 || tag !== entry.tag) begin
          fail($sformatf("lane %0d key of cycle %0d (tag %h): valid %b tag %h", lane, key_cycle, entry.tag, valid, tag));
        end else if ($isunknown({hit, index, action})) begin
          fail($sformatf("lane %0d key of cycle %0d: unknown result hit %b index %b action %b", lane, key_cycle, hit, index, action));
        end else if (!model.check_lookup(lane, key_cycle, entry.key, observed, expected, certain[lane], possible[lane])) begin
          present[lane] = 1'b1;
          fail($sformatf("lane %0d key %h of cycle %0d: hit %0d index %0d action %0d, expected%s",
                         lane, entry.key, key_cycle, hit, index, action, expected));
        end else begin
          present[lane] = 1'b1;
          results_checked++;
          if (hit) hits_checked++;
          if (certain[lane].fatal) errors_checked++;
          if (result_hook) hook_result(lane, entry.key, observed);
        end
        if (measuring) begin
          results_counted++;
          if (first_result_cycle < 0) first_result_cycle = core_cycle;
          last_result_cycle = core_cycle;
          if (latency_cycles < 0 && valid === 1'b1) latency_cycles = core_cycle - first_key_cycle;
        end
      end else if ({valid, hit, index, action, tag} !== '0) begin
        fail($sformatf("lane %0d with no key in cycle %0d: valid %b hit %b index %0d action %0d tag %h, expected all zero",
                       lane, key_cycle, valid, hit, index, action, tag));
      end
    end
    model.record_cycle(present, key_cycle, certain, possible);
  endfunction

  always @(negedge core_clk) begin
    if (started) check_results();
    drive_keys();
  end

  // a core reset of the given length, starting now
  task automatic core_reset_pulse(real length_ns);
    for (longint k = core_cycle - LATENCY; k <= core_cycle; k++) begin
      int slot;
      slot = int'((k + 64) % 32);
      for (int lane = 0; lane < 2; lane++) begin
        verdict_t verdicts[$];
        line_verdict_count[lane][slot] = 0;
        if (k < 1 || !line[lane][slot].valid) continue;
        model.possible_verdicts(lane, k, line[lane][slot].key, verdicts);
        line_unsure[lane][slot] = 1'b1;
        foreach (verdicts[v]) begin
          if (v < 8) line_verdicts[lane][slot][v] = verdicts[v];
        end
        line_verdict_count[lane][slot] = verdicts.size() > 8 ? 8 : verdicts.size();
      end
    end
    model.core_reset();
    core_rst_n = 1'b0;
    core_reset_at = $realtime;
    core_reset_count++;
    port_core_reset();
    #(length_ns);
    core_rst_n = 1'b1;
    core_release_at = $realtime;
    port_core_release();
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_cfg(int cycles);
    repeat (cycles) @(negedge cfg_clk);
  endtask

  // register port: one access at a time, driven and judged at the falling edge of cfg_clk
  localparam int PORT_IDLE = 0;
  localparam int PORT_REQUEST = 1;
  localparam int PORT_HOLD = 2;
  localparam int PORT_RELEASE = 3;

  int port_state = PORT_IDLE;
  bit access_pending = 1'b0;
  bit access_done = 1'b0;
  bit access_write;
  bit [15:0] access_address;
  bit [31:0] access_wdata;
  int access_hold;
  bit [31:0] access_rdata;
  bit access_aborted;
  longint access_req_cycle;
  longint access_ack_cycle;
  real access_req_time;
  int access_core_resets;
  bit access_pre_known;
  bit [31:0] access_pre_value;
  bit access_during_reset;
  longint port_since;
  longint port_deadline;
  bit [31:0] last_rdata = '0;
  real cfg_judge_from = 4 * 5.0 + 1.0;
  longint longest_ack = 0;
  longint longest_release = 0;
  longint accesses = 0;
  longint status_polls = 0;
  longint stage_writes = 0;

  // the value a plain register holds, for a read that a core reset may cut short
  function automatic bit exact_value(bit [15:0] address, output bit [31:0] value);
    value = '0;
    case (address)
      REG_ID: value = ID_VALUE;
      REG_CAPS: value = 32'd2;
      REG_DEFAULT_ACTION: value = {28'h0, model.reg_default_action};
      REG_ERROR_ACTION: value = {28'h0, model.reg_error_action};
      REG_SCRUB_CONTROL: value = model.reg_scrub_control;
      REG_COMMAND_ERROR: value = {30'h0, model.command_error};
      default: begin
        if (address >= REG_STAGE && address < REG_STAGE + 8 && !model.stage_unsure[address - REG_STAGE]) value = model.reg_stage[address - REG_STAGE];
        else if (address >= REG_SET_CONFIG && address < REG_SET_CONFIG + 6) value = {27'h0, model.reg_set_config[address - REG_SET_CONFIG][3], 1'b0, model.reg_set_config[address - REG_SET_CONFIG][2:0]};
        else return 1'b0;
      end
    endcase
    return 1'b1;
  endfunction

  // a completed access: writes were given to the model when requested, and are confirmed here
  function automatic void access_complete();
    bit overlapped;
    overlapped = core_reset_count != access_core_resets;
    if (access_write) begin
      if (reg_rdata !== 32'h0) fail($sformatf("write to %04h acknowledged with rdata %h", access_address, reg_rdata));
      if (!overlapped) begin
        model.access_confirm(access_ack_cycle);
        model.write_acknowledged(access_address, access_req_cycle, access_ack_cycle);
      end
    end else begin
      string expected;
      bit ok;
      if ($isunknown(reg_rdata)) begin
        fail($sformatf("read of %04h returned %h", access_address, reg_rdata));
      end else if (overlapped) begin
        ok = reg_rdata == 0 || (access_pre_known && reg_rdata == access_pre_value) ||
             model.check_read(access_address, reg_rdata, access_req_cycle, access_ack_cycle, expected);
        if (!ok) fail($sformatf("read of %04h across a core reset returned %h, expected 0, %h or %s",
                                access_address, reg_rdata, access_pre_value, expected));
      end else if (!model.check_read(access_address, reg_rdata, access_req_cycle, access_ack_cycle, expected)) begin
        fail($sformatf("read of %04h returned %h, expected %s", access_address, reg_rdata, expected));
      end
    end
  endfunction

  function automatic void port_finish(bit aborted);
    access_aborted = aborted;
    access_rdata = last_rdata;
    access_done = 1'b1;
    port_state = PORT_IDLE;
  endfunction

  always @(negedge cfg_clk) begin
    cfg_cycle++;

    // judge
    if (!started || $realtime < cfg_judge_from) begin
    end else if (!cfg_rst_n) begin
      if (reg_ack !== 1'b0 || reg_rdata !== 32'h0) fail($sformatf("during the register port reset: ack %b rdata %h", reg_ack, reg_rdata));
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (reg_ack !== 1'b0) fail($sformatf("reg_ack %b with no request", reg_ack));
          if (reg_rdata !== 32'h0 && reg_rdata !== last_rdata) fail($sformatf("reg_rdata %h with no access", reg_rdata));
        end
        PORT_REQUEST: begin
          if (reg_ack === 1'b1) begin
            access_ack_cycle = core_cycle;
            if (cfg_cycle - port_since > longest_ack && core_reset_count == access_core_resets) longest_ack = cfg_cycle - port_since;
            if (access_during_reset && !core_rst_n) fail($sformatf("access to %04h requested during the core reset was acknowledged before it ended", access_address));
            access_complete();
            last_rdata = reg_rdata;
            if (access_hold > 0) begin
              port_state = PORT_HOLD;
            end else begin
              reg_req = 1'b0;
              port_state = PORT_RELEASE;
              port_since = cfg_cycle;
            end
          end else if (reg_ack !== 1'b0) begin
            fail($sformatf("reg_ack %b while waiting", reg_ack));
          end else begin
            if (reg_rdata !== 32'h0 && reg_rdata !== last_rdata) fail($sformatf("reg_rdata %h before the acknowledge", reg_rdata));
            if (cfg_cycle > port_deadline) begin
              fail($sformatf("access to %04h not acknowledged within %0d cycles", access_address, port_deadline - port_since));
              reg_req = 1'b0;
              port_finish(1'b1);
            end
          end
        end
        PORT_HOLD: begin
          if (reg_ack !== 1'b1 || reg_rdata !== last_rdata) begin
            fail($sformatf("acknowledge not held while reg_req stays high: ack %b rdata %h", reg_ack, reg_rdata));
          end
          access_hold--;
          if (access_hold <= 0) begin
            reg_req = 1'b0;
            port_state = PORT_RELEASE;
            port_since = cfg_cycle;
          end
        end
        PORT_RELEASE: begin
          if (reg_ack === 1'b0) begin
            if (cfg_cycle - port_since > longest_release) longest_release = cfg_cycle - port_since;
            if (reg_rdata !== 32'h0 && reg_rdata !== last_rdata) fail($sformatf("reg_rdata %h after the acknowledge fell", reg_rdata));
            port_finish(1'b0);
          end else if (reg_ack !== 1'b1 || reg_rdata !== last_rdata) begin
            fail($sformatf("during release: ack %b rdata %h, expected rdata %h", reg_ack, reg_rdata, last_rdata));
          end else if (cfg_cycle - port_since >= RELEASE_CYCLES) begin
            fail($sformatf("reg_ack still high %0d cycles after reg_req fell", cfg_cycle - port_since));
            port_finish(1'b1);
          end
        end
        default: ;
      endcase
    end

    // drive the next access
    if (port_state == PORT_IDLE && access_pending && cfg_rst_n) begin
      access_pending = 1'b0;
      accesses++;
      if (access_address == REG_STATUS) status_polls++;
      if (access_address >= REG_STAGE && access_address < REG_STAGE + 8) stage_writes++;
      reg_write = access_write;
      reg_addr = access_address;
      reg_wdata = access_write ? access_wdata : random.next32();
      reg_req = 1'b1;
      access_req_cycle = core_cycle;
      access_req_time = $realtime;
      access_core_resets = core_reset_count;
      access_during_reset = !core_rst_n;
      if (!core_rst_n && $realtime - core_reset_at < 20.0) model.bench_fault("request raised too close to a core reset");
      access_pre_known = exact_value(access_address, access_pre_value);
      model.access_start();
      if (access_write) model.write(access_address, access_wdata, access_req_cycle, NEVER);
      port_state = PORT_REQUEST;
      port_since = cfg_cycle;
      port_deadline = core_rst_n ? cfg_cycle + ACK_CYCLES : NEVER;
    end
  end

  // the core reset lengthens the wait for an acknowledge
  function automatic void port_core_reset();
    if (port_state == PORT_REQUEST && cfg_cycle + ACK_CYCLES > port_deadline) port_deadline = cfg_cycle + ACK_CYCLES;
  endfunction

  function automatic void port_core_release();
    if (port_state == PORT_REQUEST && access_during_reset) port_deadline = cfg_cycle + ACK_CYCLES + 4;
  endfunction

  // a register port reset of the given length, starting now; the master drops its request
  task automatic cfg_reset_pulse(real length_ns);
    if (port_state == PORT_REQUEST) begin
      if (access_write && core_reset_count == access_core_resets) model.access_abandon();
      port_finish(1'b1);
    end else if (port_state != PORT_IDLE) begin
      port_finish(1'b1);
    end
    reg_req = 1'b0;
    cfg_rst_n = 1'b0;
    last_rdata = '0;
    cfg_judge_from = $realtime + 4 * cfg_period + 0.01;
    #(length_ns);
    cfg_rst_n = 1'b1;
  endtask

  task automatic port_access(bit write, bit [15:0] address, bit [31:0] wdata, int hold, output bit [31:0] rdata, output bit aborted);
    wait (port_state == PORT_IDLE && !access_pending && cfg_rst_n);
    access_write = write;
    access_address = address;
    access_wdata = wdata;
    access_hold = hold;
    access_done = 1'b0;
    access_pending = 1'b1;
    wait (access_done);
    access_done = 1'b0;
    rdata = access_rdata;
    aborted = access_aborted;
  endtask

  task automatic write_reg(bit [15:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit aborted;
    port_access(1'b1, address, data, 0, rdata, aborted);
  endtask

  task automatic read_reg(bit [15:0] address, output bit [31:0] data);
    bit aborted;
    port_access(1'b0, address, '0, 0, data, aborted);
  endtask

  task automatic check_reg(bit [15:0] address);
    bit [31:0] data;
    read_reg(address, data);
  endtask

  // a read whose value the test itself also requires
  task automatic expect_reg(bit [15:0] address, bit [31:0] want, string what);
    bit [31:0] data;
    read_reg(address, data);
    if (data !== want) fail($sformatf("%s: register %04h reads %h, expected %h", what, address, data, want));
  endtask

  `include "pasiphae_acl_tb_software.svh"
  `include "pasiphae_acl_tb_tests.svh"

  // core reset timing: a pulse that ends just before a falling edge, so the next key is the first after it
  function automatic real core_pulse_start(real earliest, real length_ns);
    real release_time;
    real edges;
    edges = $ceil((earliest + length_ns + 0.05) / core_period);
    release_time = edges * core_period - 0.05;
    return release_time - length_ns;
  endfunction

  // register port timing: a pulse that ends just before a falling edge of cfg_clk, where the next access starts
  function automatic real cfg_pulse_start(real earliest, real length_ns);
    real first_fall;
    real edges;
    real release_time;
    first_fall = cfg_phase + cfg_period / 2.0;
    edges = $ceil((earliest + length_ns + 0.1 - first_fall) / cfg_period);
    release_time = first_fall + edges * cfg_period - 0.1;
    return release_time - length_ns;
  endfunction

  task automatic wait_until(real when);
    if (when > $realtime) #(when - $realtime);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "updates": test_updates();
      "errors": test_errors();
      "scrub": test_scrub();
      "padding": test_padding();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "both_resets": test_both_resets();
      "cases": test_cases();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    real watchdog_ns;
    real period_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%f", period_ns)) core_period = period_ns;
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) watchdog_ns = 400000.0;
    random = new(64'(seed) * 64'd7919 + 64'(test_name.len()));
    model = new();
    cfg_phase = 0.1 + real'(random.below(4800)) / 1000.0;
    cfg_judge_from = cfg_phase + 4 * cfg_period + 0.01;

    // clocks
    fork
      begin
        #(core_period / 2.0);
        forever begin
          core_clk = 1'b1;
          #(core_period / 2.0);
          core_clk = 1'b0;
          #(core_period / 2.0);
        end
      end
      begin
        #(cfg_phase);
        forever begin
          cfg_clk = 1'b1;
          #(cfg_period / 2.0);
          cfg_clk = 1'b0;
          #(cfg_period / 2.0);
        end
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_bench();
      end
    join_none

    // gate-level runs fill variables at random, so the key line starts empty
    for (int slot = 0; slot < 32; slot++) begin
      for (int lane = 0; lane < 2; lane++) begin
        line[lane][slot] = '0;
        line_unsure[lane][slot] = 1'b0;
        line_verdict_count[lane][slot] = 0;
      end
    end

    // both resets from the start; outputs are judged once they have acted
    started = 1'b1;
    wait_until(core_pulse_start(RESET_NS, 0.0));
    core_rst_n = 1'b1;
    wait_until(cfg_pulse_start($realtime, 0.0));
    cfg_rst_n = 1'b1;

    run_test();
    drain();
    wait_cfg(2);
    $display("results checked %0d: %0d hits, %0d error results", results_checked, hits_checked, errors_checked);
    $display("register port: %0d accesses, longest wait for acknowledge %0d cycles, for its fall %0d", accesses, longest_ack, longest_release);
    finish_bench();
  end

endmodule
