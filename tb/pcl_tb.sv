// Self-checking top-level testbench of pcl_top
`timescale 1ns/1ps
`include "pcl_config.vh"

module pcl_tb;

  localparam int RULES = `PCL_RULES;
  localparam int RULE_BITS = $clog2(RULES);
  localparam int RULE_SRAMS = RULES / 128;
  localparam int LATENCY = 23;
  localparam int RING_LATENCY = 18;
  localparam real RING_PERIOD = 4.0;
  localparam real RING_PHASE = 1.37;

  // Minimum reset lengths: 16 and 3 ring cycles
  localparam real CORE_RESET_NS = 64.0;
  localparam real RING_RESET_NS = 12.0;

  // ring_hold rises between 8 and 12 ns after rst_n falls, and the core is in reset by 56 ns
  localparam real HOLD_EARLIEST_NS = 8.0;
  localparam real HOLD_SURE_NS = 12.0;
  localparam real CORE_ENTRY_NS = 56.0;

  // Ring words sent up to this many cycles before ring_rst_n falls may be lost
  localparam int RING_LOSS_CYCLES = 19;
  localparam int NEVER = 1 << 30;

  localparam int MAX_COMMANDS = 8192;
  localparam int MAX_KEYS = 4096;
  localparam int MAX_RULES = 256;
  localparam int QUEUE = 2048;
  localparam int SLOTS = 64;

  localparam int EXPECT_REFUSE = 0;
  localparam int EXPECT_TAKE = 1;
  localparam int EXPECT_EITHER = 2;
  localparam int EXPECT_AUTO = 3;

  // Keys of this group and the next seven check the edit of partitions 0 to 7
  localparam int CHECK_GROUP = 100;

  localparam int MODE_IDLE = 0;
  localparam int MODE_FILE = 1;
  localparam int MODE_RULES = 2;
  localparam int MODE_DEEP = 3;
  localparam int MODE_ANY = 4;
  localparam int MODE_MERGE = 5;

  // Labels of the merge table: 0 holds every rule, 1 + 4k + v the rules whose base-4
  // digit k is v. Label t sits at root entry 37t + 11 (mod 256), which spreads the
  // labels over every address bit.
  localparam int MERGE_CASES = 9;

  // Expected result of a key whose table is unknown: valid and tag alone are checked
  localparam logic [15:0] ANY_RESULT = 16'hffff;

  // Clocks
  real period_ns;
  real clk_high_ns;
  real clk_low_ns;
  // Both clocks start at 0 without an edge at time 0
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    clk_high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // The ring clock starts at an odd offset, and 4.0 ns is no multiple of the core period.
  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Device under test
  logic rst_n;
  logic ring_rst_n;
  logic key_valid;
  logic [255:0] key_data;
  logic [15:0] key_tag;
  wire result_valid;
  wire result_hit;
  wire result_error;
  wire [RULE_BITS-1:0] result_rule;
  wire [15:0] result_tag;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  pcl_top dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .key_valid(key_valid),
    .key_data(key_data),
    .key_tag(key_tag),
    .result_valid(result_valid),
    .result_hit(result_hit),
    .result_error(result_error),
    .result_rule(result_rule),
    .result_tag(result_tag),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Random numbers
  // Each process draws from its own stream, so both simulators see the same stimulus.
  // The states live in an array because Verilator 5.046 lost a scalar state that was
  // passed as an inout argument, and every draw then returned 0.
  localparam int KEY_STREAM = 0;
  localparam int RING_STREAM = 1;
  localparam int TEST_STREAM = 2;
  logic [63:0] random_state [3];

  function automatic logic [31:0] next_random(int stream);
    logic [63:0] state;
    state = random_state[stream];
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    random_state[stream] = state;
    return 32'((state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic logic [255:0] random_wide(int stream);
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = next_random(stream);
    return value;
  endfunction

  // Failures
  int errors;
  int error_limit;
  string test_name;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t %s: %s", $realtime, test_name, message);
    $error("%s", message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Cases
  logic [167:0] commands [MAX_COMMANDS];
  int load_count;
  int command_count;
  logic [327:0] keys [MAX_KEYS];
  int key_count;
  logic [335:0] rules [MAX_RULES];
  int rule_count;

  function automatic int command_group(int index);
    return int'(commands[index][167:160]);
  endfunction

  function automatic logic [31:0] command_word(int index, int word);
    return commands[index][159 - 32*word -: 32];
  endfunction

  function automatic int command_partition(int index);
    return int'(commands[index][158:156]);
  endfunction

  function automatic int command_length(int index);
    return int'(commands[index][143:142]) + 1;
  endfunction

  function automatic bit command_legal(logic [31:0] header);
    int memory;
    int length;
    memory = int'(header[27:24]);
    length = int'(header[15:14]);
    if (memory >= 8 + RULE_SRAMS)
      return 1'b0;
    if (memory == 0 || memory == 7)
      return length == 0;
    if (memory <= 6)
      return length == 1 || length == 3;
    return length == 3;
  endfunction

  task automatic read_commands(input string load_file, input string run_file);
    for (int i = 0; i < MAX_COMMANDS; i++)
      commands[i] = '1;
    $readmemh(load_file, commands);
    load_count = 0;
    while (commands[load_count][167:160] != 8'hff)
      load_count++;
    command_count = load_count;
    if (run_file != "") begin
      $readmemh(run_file, commands, load_count);
      while (commands[command_count][167:160] != 8'hff)
        command_count++;
    end
    if (load_count == 0)
      fail($sformatf("no commands in %s", load_file));
  endtask

  task automatic read_keys(input string file);
    for (int i = 0; i < MAX_KEYS; i++)
      keys[i] = '1;
    $readmemh(file, keys);
    key_count = 0;
    while (keys[key_count][327:320] != 8'hff)
      key_count++;
    if (key_count == 0)
      fail($sformatf("no keys in %s", file));
  endtask

  task automatic read_rules(input string file);
    for (int i = 0; i < MAX_RULES; i++)
      rules[i] = '1;
    $readmemh(file, rules);
    rule_count = 0;
    while (rules[rule_count][335:320] != 16'hffff)
      rule_count++;
    if (rule_count == 0)
      fail($sformatf("no rules in %s", file));
  endtask

  function automatic logic [7:0] rule_length(int rule, int field);
    return rules[rule][319 - 40*field -: 8];
  endfunction

  function automatic logic [31:0] rule_value(int rule, int field);
    return rules[rule][311 - 40*field -: 32];
  endfunction

  // Brute-force classifier over the rule list, which is sorted by rule index
  function automatic logic [15:0] classify(logic [255:0] key);
    logic [31:0] mask;
    bit match;
    for (int rule = 0; rule < rule_count; rule++) begin
      match = 1'b1;
      for (int field = 0; field < 8 && match; field++) begin
        if (rule_length(rule, field) == 8'hff)
          match = 1'b0;
        else if (rule_length(rule, field) != 0) begin
          mask = 32'hffffffff << (32 - int'(rule_length(rule, field)));
          if (((key[32*field +: 32] ^ rule_value(rule, field)) & mask) != 0)
            match = 1'b0;
        end
      end
      if (match)
        return {4'b0001, rules[rule][331:320]};
    end
    return 16'h0000;
  endfunction

  function automatic logic [31:0] field_from_rule(int rule, int field, logic [31:0] noise);
    int length;
    length = int'(rule_length(rule, field));
    if (length == 8'hff || length == 0)
      return noise;
    if (length == 32)
      return rule_value(rule, field);
    return rule_value(rule, field) | (noise & (32'hffffffff >> length));
  endfunction

  // Core cycle count and key stimulus
  int clk_cycle;
  int ring_cycle;

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  int key_mode;
  int keys_left;
  int key_gap;
  int key_pause;
  int pause_next_state;
  int key_set [MAX_KEYS];
  int key_set_size;
  int key_set_next;
  bit key_set_shuffle;
  int state_old;
  int state_new;
  int transition;
  int transitions;
  int edit_state [8];
  bit edit_moving [8];
  int edit_transition [8];
  bit flipped [1024];
  logic [15:0] tag_next;
  realtime last_key_time;
  bit drive_noise;

  logic slot_valid [SLOTS];
  logic [15:0] slot_tag [SLOTS];
  logic [15:0] slot_expect [SLOTS][4];
  int slot_old [SLOTS];
  int slot_new [SLOTS];
  int slot_transition [SLOTS];
  int slot_key [SLOTS];
  int slot_edge [SLOTS];
  realtime slot_time [SLOTS];

  // Result checking
  bit result_check;
  int results_seen;
  int keys_sent;
  int keys_lost;
  realtime first_result_time;
  realtime last_result_time;
  int first_result_cycle;
  int first_key_cycle;

  // Reset figures, counted in edges of the port's clock after the pin rises. Keys
  // sampled up to keep_ns after rst_n falls and from the result_cycle-th clk edge after
  // it rises give results, commands sent from the take_cycle-th ring edge after it rises
  // are taken, and ring words sent from the carry_cycle-th ring edge after ring_rst_n
  // rises are carried. Plusargs can move them to see what else a run finds while a
  // figure is in question.
  real keep_ns;
  int result_cycle;
  int take_cycle;
  int carry_cycle;

  realtime core_fall_time;
  realtime core_rise_time;
  int core_rise_edge;
  int core_take_edge;
  bit core_reset_seen;
  bit core_rise_seen;
  int loss_phase;

  function automatic bit result_matches(logic [15:0] expected);
    if (expected === ANY_RESULT)
      return 1'b1;
    return result_hit === expected[12] && result_error === expected[13] &&
           result_rule === RULE_BITS'(expected[11:0]);
  endfunction

  function automatic string describe(logic [15:0] expected);
    return $sformatf("hit %0d error %0d rule %0d", expected[12], expected[13], expected[11:0]);
  endfunction

  // A key sampled after the keep window and before the result_cycle-th edge after the rise
  function automatic bit may_be_lost(int slot);
    if (!core_reset_seen || slot_time[slot] <= core_fall_time + keep_ns)
      return 1'b0;
    if (!core_rise_seen)
      return 1'b1;
    return slot_edge[slot] - core_rise_edge < result_cycle;
  endfunction

  // A key sampled while the core is surely in reset
  function automatic bit must_be_lost(int slot);
    if (!core_reset_seen || slot_time[slot] < core_fall_time + CORE_ENTRY_NS)
      return 1'b0;
    return !core_rise_seen || slot_edge[slot] <= core_rise_edge;
  endfunction

  task automatic check_result();
    int slot;
    bit old_ok;
    bit new_ok;
    if (result_check && clk_cycle >= LATENCY) begin
      slot = (clk_cycle - LATENCY) % SLOTS;
      if (result_valid === 1'b1) begin
        results_seen++;
        if (results_seen == 1)
          first_result_time = $realtime;
        last_result_time = $realtime;
        if (first_result_cycle < 0)
          first_result_cycle = clk_cycle;
        if (!slot_valid[slot])
          fail($sformatf("result (tag %h) without a key %0d cycles earlier", result_tag, LATENCY));
        else if (must_be_lost(slot))
          fail($sformatf("key %0d (tag %h) gave a result, sampled %0.1f ns after rst_n fell, while the core was in reset",
                         slot_key[slot], slot_tag[slot], slot_time[slot] - core_fall_time));
        else begin
          if (result_tag !== slot_tag[slot])
            fail($sformatf("key %0d: tag %h, expected %h", slot_key[slot], result_tag, slot_tag[slot]));
          old_ok = result_matches(slot_expect[slot][slot_old[slot]]);
          new_ok = result_matches(slot_expect[slot][slot_new[slot]]);
          if (!old_ok && !new_ok)
            fail($sformatf("key %0d (%h): hit %b error %b rule %0d, expected %s%s", slot_key[slot],
                           result_tag, result_hit, result_error, result_rule,
                           describe(slot_expect[slot][slot_new[slot]]),
                           slot_old[slot] == slot_new[slot] ? "" :
                           $sformatf(" or %s", describe(slot_expect[slot][slot_old[slot]]))));
          else if (slot_old[slot] != slot_new[slot] && slot_transition[slot] != 0) begin
            if (new_ok && !old_ok)
              flipped[slot_transition[slot]] = 1'b1;
            if (old_ok && !new_ok && flipped[slot_transition[slot]])
              fail($sformatf("key %0d: old table after a key had seen the new one", slot_key[slot]));
          end
          if (may_be_lost(slot) && loss_phase == 1)
            loss_phase = 2;
        end
      end
      else if (result_valid === 1'b0) begin
        if (result_hit !== 1'b0 || result_error !== 1'b0 || result_rule !== '0 || result_tag !== '0)
          fail($sformatf("result outputs %b %b %h %h while result_valid is 0",
                         result_hit, result_error, result_rule, result_tag));
        if (slot_valid[slot]) begin
          if (!may_be_lost(slot))
            fail($sformatf("key %0d (tag %h) gave no result%s", slot_key[slot], slot_tag[slot],
                           core_reset_seen ? $sformatf(", sampled %0.1f ns after rst_n fell and at edge %0d after it rose",
                                                       slot_time[slot] - core_fall_time,
                                                       slot_edge[slot] - core_rise_edge) : ""));
          else begin
            keys_lost++;
            if (loss_phase == 2)
              fail($sformatf("key %0d lost after a later key of the same reset gave its result",
                             slot_key[slot]));
            loss_phase = 1;
          end
        end
      end
      else
        fail($sformatf("result_valid is %b", result_valid));
      slot_valid[slot] = 1'b0;
    end
  endtask

  task automatic drive_key();
    int slot;
    bit send;
    slot = clk_cycle % SLOTS;
    slot_valid[slot] = 1'b0;
    send = 1'b0;
    if (drive_noise) begin
      key_valid <= next_random(KEY_STREAM) % 2 == 0;
      key_data <= random_wide(KEY_STREAM);
      key_tag <= 16'(next_random(KEY_STREAM));
    end
    else begin
      key_valid <= 1'b0;
      key_data <= random_wide(KEY_STREAM);
      key_tag <= 16'(next_random(KEY_STREAM));
      if (key_pause > 0) begin
        key_pause--;
        if (key_pause == 0 && pause_next_state >= 0) begin
          state_old = pause_next_state;
          state_new = pause_next_state;
          pause_next_state = -1;
        end
      end
      else if (key_mode != MODE_IDLE && keys_left != 0)
        send = key_gap == 0 || int'(next_random(KEY_STREAM) % 100) >= key_gap;
    end
    if (send)
      send_key(slot);
  endtask

  // Case 0 fixes the five digits of the rule in five partitions, so that it is the only
  // match. Case 1 + z fixes them in five partitions other than z and gives z the next
  // value of one digit, so that nothing matches unless a bit of this rule sticks at 1
  // somewhere behind z.
  int merge_next;

  task automatic merge_key(input int rule, input int merge_case, output logic [255:0] key,
                           output logic [15:0] expected);
    int labels [8];
    int first;
    int digit;
    for (int p = 0; p < 8; p++)
      labels[p] = 0;
    first = merge_case == 0 ? rule % 8 : merge_case;
    for (int k = 0; k < 5; k++)
      labels[(first + k) % 8] = 1 + 4 * k + (rule >> 2 * k & 3);
    if (merge_case > 0) begin
      digit = rule % 5;
      labels[merge_case - 1] = 1 + 4 * digit + ((rule >> 2 * digit & 3) + 1) % 4;
    end
    key = random_wide(KEY_STREAM);
    for (int p = 0; p < 8; p++)
      key[32 * p + 24 +: 8] = 8'(labels[p] * 37 + 11);
    expected = merge_case == 0 ? {4'b0001, 12'(rule)} : 16'h0000;
  endtask

  task automatic send_key(int slot);
    int index;
    int rule;
    int edit;
    int key_transition;
    logic [255:0] key;
    logic [15:0] expected;
    index = -1;
    key_transition = transition;
    if (key_mode == MODE_FILE) begin
      if (key_set_shuffle)
        index = key_set[next_random(KEY_STREAM) % key_set_size];
      else begin
        index = key_set[key_set_next];
        key_set_next = (key_set_next + 1) % key_set_size;
      end
      key = keys[index][319:64];
      for (int state = 0; state < 4; state++)
        slot_expect[slot][state] = keys[index][63 - 16*state -: 16];
      if (keys[index][327:320] >= CHECK_GROUP) begin
        edit = keys[index][327:320] - CHECK_GROUP;
        slot_new[slot] = edit_state[edit];
        slot_old[slot] = edit_moving[edit] ? 1 - edit_state[edit] : edit_state[edit];
        key_transition = edit_transition[edit];
      end
      else begin
        slot_old[slot] = state_old;
        slot_new[slot] = state_new;
      end
    end
    else if (key_mode == MODE_MERGE) begin
      merge_key(merge_next / MERGE_CASES, merge_next % MERGE_CASES, key, expected);
      merge_next++;
      for (int state = 0; state < 4; state++)
        slot_expect[slot][state] = expected;
      slot_old[slot] = 0;
      slot_new[slot] = 0;
    end
    else if (key_mode == MODE_ANY) begin
      key = random_wide(KEY_STREAM);
      for (int state = 0; state < 4; state++)
        slot_expect[slot][state] = ANY_RESULT;
      slot_old[slot] = 0;
      slot_new[slot] = 0;
    end
    else begin
      rule = int'(next_random(KEY_STREAM) % rule_count);
      for (int field = 0; field < 8; field++) begin
        if (key_mode == MODE_DEEP && next_random(KEY_STREAM) % 2 == 0)
          rule = int'(next_random(KEY_STREAM) % rule_count);
        if (key_mode == MODE_RULES && next_random(KEY_STREAM) % 100 < 12)
          key[32*field +: 32] = next_random(KEY_STREAM);
        else
          key[32*field +: 32] = field_from_rule(rule, field, next_random(KEY_STREAM));
      end
      if (key_mode == MODE_RULES && next_random(KEY_STREAM) % 100 < 10)
        key = random_wide(KEY_STREAM);
      expected = classify(key);
      for (int state = 0; state < 4; state++)
        slot_expect[slot][state] = expected;
      slot_old[slot] = 0;
      slot_new[slot] = 0;
    end

    key_valid <= 1'b1;
    key_data <= key;
    key_tag <= tag_next;
    slot_valid[slot] = 1'b1;
    slot_tag[slot] = tag_next;
    slot_key[slot] = index;
    slot_transition[slot] = key_transition;
    slot_edge[slot] = clk_cycle + 1;
    slot_time[slot] = $realtime + clk_low_ns;
    last_key_time = $realtime + clk_low_ns;
    tag_next = tag_next + 16'h3b1;
    if (first_key_cycle < 0)
      first_key_cycle = clk_cycle;
    keys_sent++;
    if (keys_left > 0)
      keys_left--;
  endtask

  always @(negedge clk) begin
    check_result();
    drive_key();
  end

  // Ring host
  int queue_command [8][QUEUE];
  int queue_expect [8][QUEUE];
  int queue_head [8];
  int queue_tail [8];
  bit outstanding [8];
  bit partition_hold [8];
  bit hold_on_refuse [8];
  bit partition_fresh [8];
  int last_taken [8];
  realtime taken_send_time [8];
  int first_send [8];
  int refused [8];
  bit host_enable;
  bit ring_check;
  bit ring_noise;

  // The command in flight to each partition and what has come back of it
  int flight_command [8];
  int flight_expect [8];
  realtime flight_time [8];
  int flight_edge [8];
  bit flight_taken [8];
  bit flight_lost [8];

  bit emitting;
  int emit_command;
  int emit_word;
  int emit_partition;
  int emit_expect;

  // A command that must go out at one ring edge exactly
  int pinned_partition;
  int pinned_edge;

  logic sent_valid [SLOTS];
  logic [31:0] sent_data [SLOTS];
  logic sent_header [SLOTS];
  logic sent_last [SLOTS];
  int sent_partition [SLOTS];
  realtime sent_time [SLOTS];

  realtime last_reset_time;
  realtime ring_fall_time;
  int ring_rise_cycle;
  int ring_start_edge;
  bit ring_reset_seen;
  bit ring_recover;
  int commands_taken;
  int commands_refused;
  int commands_lost;
  int words_lost;
  int next_partition;

  function automatic int queue_size(int partition);
    return (queue_tail[partition] - queue_head[partition] + QUEUE) % QUEUE;
  endfunction

  function automatic bit ring_busy();
    if (emitting || ring_recover)
      return 1'b1;
    for (int p = 0; p < 8; p++)
      if (outstanding[p] || (queue_size(p) != 0 && !partition_hold[p]))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int ring_hop(int partition);
    return partition < 4 ? partition : 11 - partition;
  endfunction

  function automatic int larger(int a, int b);
    return a > b ? a : b;
  endfunction

  // Words on the ring when ring_rst_n falls may be lost, and the host sends nothing
  // from the fall until it recovers.
  function automatic bit word_may_be_lost(int slot);
    return ring_reset_seen && ring_recover &&
           sent_time[slot] >= ring_fall_time - RING_LOSS_CYCLES * RING_PERIOD;
  endfunction

  // A command must be taken by a partition that a ring reset has freed, or when its last
  // taken command was sent after every core reset and no key was in flight since then,
  // so that its write went straight through.
  function automatic int auto_expect(int partition, logic [31:0] header);
    if (!command_legal(header))
      return EXPECT_REFUSE;
    if (partition_fresh[partition])
      return EXPECT_TAKE;
    if (taken_send_time[partition] < last_reset_time)
      return EXPECT_EITHER;
    if (last_key_time > taken_send_time[partition] - 30.0 * period_ns)
      return EXPECT_EITHER;
    return EXPECT_TAKE;
  endfunction

  // A core reset that came after the send can still decide the outcome. A header that
  // enters the ring at time t is judged in the input register of hop h against ring_hold
  // as it stood at t + 2h ring cycles.
  function automatic int final_expect(int partition);
    int expected;
    realtime hold_time;
    expected = flight_expect[partition];
    if (!command_legal(command_word(flight_command[partition], 0)))
      return EXPECT_REFUSE;
    if (core_reset_seen) begin
      hold_time = flight_time[partition] + 2 * ring_hop(partition) * RING_PERIOD;
      if (hold_time >= core_fall_time + HOLD_SURE_NS && hold_time <= core_rise_time)
        return EXPECT_REFUSE;
      if (expected == EXPECT_TAKE && hold_time > core_fall_time + HOLD_EARLIEST_NS &&
          flight_edge[partition] < core_take_edge)
        expected = EXPECT_EITHER;
    end
    return expected;
  endfunction

  // The host judges a command only once all of its words are back
  task automatic command_back(int partition);
    int index;
    int head;
    bit taken;
    index = flight_command[partition];
    taken = flight_taken[partition];
    head = queue_head[partition];
    outstanding[partition] = 1'b0;
    if (flight_lost[partition]) begin
      commands_lost++;
      return;
    end
    case (final_expect(partition))
      EXPECT_TAKE:
        if (!taken)
          fail($sformatf("command %0d to partition %0d refused (header %h)", index, partition, command_word(index, 0)));
      EXPECT_REFUSE:
        if (taken)
          fail($sformatf("command %0d to partition %0d taken (header %h)", index, partition, command_word(index, 0)));
      default: ;
    endcase
    if (taken) begin
      commands_taken++;
      last_taken[partition] = index;
      taken_send_time[partition] = flight_time[partition];
      partition_fresh[partition] = 1'b0;
    end
    else
      commands_refused++;
    if (queue_command[partition][head] != index)
      fail($sformatf("command %0d came back while %0d heads the queue", index, queue_command[partition][head]));
    else if (taken || !command_legal(command_word(index, 0))) begin
      queue_head[partition] = (head + 1) % QUEUE;
      first_send[partition] = 1;
    end
    else begin
      refused[partition]++;
      if (hold_on_refuse[partition]) begin
        partition_hold[partition] = 1'b1;
        hold_on_refuse[partition] = 1'b0;
      end
    end
  endtask

  task automatic word_back(int slot, bit lost, bit taken);
    int partition;
    partition = sent_partition[slot];
    if (sent_header[slot])
      flight_taken[partition] = taken;
    if (lost)
      flight_lost[partition] = 1'b1;
    if (sent_last[slot])
      command_back(partition);
  endtask

  task automatic check_ring();
    int slot;
    if (ring_check && ring_cycle >= RING_LATENCY) begin
      slot = (ring_cycle - RING_LATENCY) % SLOTS;
      if (ring_out_valid === 1'b1) begin
        if (!sent_valid[slot])
          fail($sformatf("ring word %h from nowhere", ring_out_data));
        else if (sent_header[slot]) begin
          if (ring_out_data[30:0] !== sent_data[slot][30:0])
            fail($sformatf("header %h came back as %h", sent_data[slot], ring_out_data));
          word_back(slot, 1'b0, ring_out_data[31]);
        end
        else begin
          if (ring_out_data !== sent_data[slot])
            fail($sformatf("data word %h came back as %h", sent_data[slot], ring_out_data));
          word_back(slot, 1'b0, 1'b0);
        end
      end
      else if (ring_out_valid === 1'b0) begin
        if (sent_valid[slot]) begin
          if (!word_may_be_lost(slot))
            fail($sformatf("ring word %h did not come back", sent_data[slot]));
          words_lost++;
          word_back(slot, 1'b1, 1'b0);
        end
      end
      else
        fail($sformatf("ring_out_valid is %b", ring_out_valid));
      sent_valid[slot] = 1'b0;
    end
  endtask

  // After a ring reset every word still on its way is lost and must not come back. The
  // host resends every command that did not come back whole, after the last taken
  // command of its partition, and every partition is free again.
  task automatic recover_ring();
    ring_recover = 1'b0;
    ring_check = 1'b1;
    for (int slot = 0; slot < SLOTS; slot++)
      if (sent_valid[slot]) begin
        sent_valid[slot] = 1'b0;
        words_lost++;
      end
    for (int p = 0; p < 8; p++) begin
      if (outstanding[p]) begin
        outstanding[p] = 1'b0;
        commands_lost++;
        queue_expect[p][queue_head[p]] = EXPECT_AUTO;
      end
      partition_fresh[p] = 1'b1;
      if (last_taken[p] >= 0) begin
        queue_head[p] = (queue_head[p] + QUEUE - 1) % QUEUE;
        queue_command[p][queue_head[p]] = last_taken[p];
        queue_expect[p][queue_head[p]] = EXPECT_AUTO;
        first_send[p] = 1;
      end
    end
  endtask

  // Other commands keep clear of a pinned edge, so the pinned one goes out exactly then
  function automatic bit may_start(int partition, int first_edge);
    int index;
    if (queue_size(partition) == 0 || outstanding[partition] || partition_hold[partition])
      return 1'b0;
    if (pinned_partition < 0)
      return 1'b1;
    if (partition == pinned_partition)
      return first_edge >= pinned_edge;
    index = queue_command[partition][queue_head[partition]];
    return first_edge + command_length(index) < pinned_edge;
  endfunction

  task automatic start_command(int partition);
    emitting = 1'b1;
    emit_partition = partition;
    emit_command = queue_command[partition][queue_head[partition]];
    emit_expect = queue_expect[partition][queue_head[partition]];
    if (emit_expect == EXPECT_AUTO || !first_send[partition])
      emit_expect = auto_expect(partition, command_word(emit_command, 0));
    emit_word = 0;
    next_partition = (partition + 1) % 8;
  endtask

  task automatic drive_ring();
    int slot;
    int partition;
    int first_edge;
    logic [31:0] word;
    slot = ring_cycle % SLOTS;
    first_edge = ring_cycle + 1;
    sent_valid[slot] = 1'b0;
    ring_in_valid <= 1'b0;
    ring_in_data <= next_random(RING_STREAM);

    // A command cut by a ring reset is dropped, since its data words would be read as
    // headers, and nothing goes out until the host recovers.
    if (ring_rst_n !== 1'b1)
      emitting = 1'b0;
    else if (ring_noise)
      ring_in_valid <= next_random(RING_STREAM) % 2 == 0;
    else if (first_edge >= ring_start_edge) begin
      if (ring_recover)
        recover_ring();
      if (!emitting && host_enable) begin
        if (pinned_partition >= 0 && first_edge >= pinned_edge) begin
          if (first_edge > pinned_edge || !may_start(pinned_partition, first_edge))
            fail($sformatf("command to partition %0d missed ring edge %0d", pinned_partition, pinned_edge));
          else
            start_command(pinned_partition);
          pinned_partition = -1;
        end
        for (int step = 0; step < 8 && !emitting; step++) begin
          partition = (next_partition + step) % 8;
          if (may_start(partition, first_edge))
            start_command(partition);
        end
      end
      if (emitting) begin
        word = command_word(emit_command, emit_word);
        ring_in_valid <= 1'b1;
        ring_in_data <= word;
        sent_valid[slot] = 1'b1;
        sent_data[slot] = word;
        sent_header[slot] = emit_word == 0;
        sent_last[slot] = emit_word == command_length(emit_command);
        sent_partition[slot] = emit_partition;
        sent_time[slot] = $realtime + RING_PERIOD / 2.0;
        if (emit_word == 0) begin
          outstanding[emit_partition] = 1'b1;
          first_send[emit_partition] = 0;
          flight_command[emit_partition] = emit_command;
          flight_expect[emit_partition] = emit_expect;
          flight_time[emit_partition] = sent_time[slot];
          flight_edge[emit_partition] = first_edge;
          flight_taken[emit_partition] = 1'b0;
          flight_lost[emit_partition] = 1'b0;
        end
        emit_word++;
        if (emit_word == command_length(emit_command) + 1)
          emitting = 1'b0;
      end
    end
  endtask

  always @(negedge ring_clk) begin
    check_ring();
    drive_ring();
  end

  // Test steps
  task automatic queue(int index, int expect_first);
    int partition;
    partition = command_partition(index);
    if (queue_size(partition) == 0)
      first_send[partition] = 1;
    queue_command[partition][queue_tail[partition]] = index;
    queue_expect[partition][queue_tail[partition]] = expect_first;
    queue_tail[partition] = (queue_tail[partition] + 1) % QUEUE;
  endtask

  task automatic queue_group(int group, int expect_first);
    for (int index = load_count; index < command_count; index++)
      if (command_group(index) == group)
        queue(index, expect_first);
  endtask

  function automatic int group_command(int group, int partition);
    for (int index = load_count; index < command_count; index++)
      if (command_group(index) == group && command_partition(index) == partition)
        return index;
    return -1;
  endfunction

  task automatic wait_ring_idle();
    do
      @(posedge ring_clk);
    while (ring_busy());
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles)
      @(posedge ring_clk);
  endtask

  task automatic load_table();
    @(posedge ring_clk);
    for (int index = 0; index < load_count; index++)
      queue(index, EXPECT_AUTO);
    host_enable = 1'b1;
    wait_ring_idle();
  endtask

  task automatic use_keys(int group_low, int group_high);
    key_set_size = 0;
    for (int index = 0; index < key_count; index++)
      if (keys[index][327:320] >= group_low && keys[index][327:320] <= group_high) begin
        key_set[key_set_size] = index;
        key_set_size++;
      end
    key_set_next = 0;
    if (key_set_size == 0)
      fail($sformatf("no keys in groups %0d to %0d", group_low, group_high));
  endtask

  task automatic start_keys(int mode, int count, int gap);
    @(posedge clk);
    key_mode = mode;
    keys_left = count;
    key_gap = gap;
  endtask

  task automatic stop_keys();
    @(posedge clk);
    keys_left = 0;
  endtask

  task automatic wait_keys();
    do
      @(posedge clk);
    while (keys_left != 0);
  endtask

  task automatic drain();
    stop_keys();
    wait_clk(LATENCY + 8);
  endtask

  task automatic run_keys(int mode, int count, int gap);
    start_keys(mode, count, gap);
    wait_keys();
    drain();
  endtask

  task automatic set_state(int old_state, int new_state);
    @(posedge clk);
    state_old = old_state;
    state_new = new_state;
    transitions++;
    transition = transitions;
  endtask

  // Either state, in any order, as when a resend can put an older word back for a while
  task automatic allow_states(int old_state, int new_state);
    @(posedge clk);
    state_old = old_state;
    state_new = new_state;
    transition = 0;
  endtask

  // Idle key cycles, after which the keys expect the given table state
  task automatic pause_keys(int cycles, int next_state);
    @(posedge clk);
    key_pause = cycles;
    pause_next_state = next_state;
    do
      @(posedge clk);
    while (key_pause != 0);
  endtask

  // Commands sent while rst_n is low follow the hold rules, and once it rises they are
  // taken from core_take_edge. A ring reset that ended during the core reset holds the
  // host until then.
  task automatic core_reset(real low_ns);
    core_fall_time = $realtime;
    core_rise_time = $realtime + low_ns;
    core_take_edge = NEVER;
    core_reset_seen = 1'b1;
    core_rise_seen = 1'b0;
    loss_phase = 0;
    last_reset_time = $realtime;
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    core_rise_edge = clk_cycle;
    core_rise_seen = 1'b1;
    core_take_edge = ring_cycle + take_cycle;
    if (ring_recover && ring_rst_n === 1'b1)
      ring_start_edge = larger(ring_rise_cycle + carry_cycle, core_take_edge);
  endtask

  task automatic ring_reset(real low_ns);
    ring_fall_time = $realtime;
    ring_reset_seen = 1'b1;
    ring_recover = 1'b1;
    ring_start_edge = NEVER;
    ring_rst_n = 1'b0;
    #(low_ns);
    ring_rst_n = 1'b1;
    ring_rise_cycle = ring_cycle;
    ring_start_edge = larger(ring_rise_cycle + carry_cycle, core_take_edge);
  endtask

  // Both resets at their minimum length from time 0. The first command goes out at the
  // first ring edge at which it must be taken.
  task automatic power_up();
    fork
      core_reset(CORE_RESET_NS);
      ring_reset(RING_RESET_NS);
    join
    result_check = 1'b1;
  endtask

  task automatic wait_recovered();
    while (ring_recover)
      @(posedge ring_clk);
  endtask

  // Runs

  task automatic test_directed();
    read_commands("tests/cases/directed_load.mem", "tests/cases/directed_commands.mem");
    read_keys("tests/cases/directed_keys.mem");
    load_table();
    use_keys(1, 1);
    run_keys(MODE_FILE, key_set_size, 30);

    // Illegal commands pass untaken and change nothing
    @(posedge ring_clk);
    queue_group(1, EXPECT_AUTO);
    wait_ring_idle();
    run_keys(MODE_FILE, key_set_size, 0);

    // Every rule through the merge, as the only match and as a near miss behind each partition
    read_commands("tests/cases/merge_load.mem", "");
    load_table();
    merge_next = 0;
    run_keys(MODE_MERGE, RULES * MERGE_CASES, 0);
  endtask

  task automatic test_random(int seed);
    read_commands($sformatf("tests/cases/random%0d_load.mem", seed % 2), "");
    read_rules($sformatf("tests/cases/random%0d_rules.mem", seed % 2));
    load_table();
    run_keys(MODE_RULES, 1500, 25);
    run_keys(MODE_RULES, 500, 0);
  endtask

  task automatic test_workload();
    real lookups_mpps;
    read_commands("tests/cases/workload_load.mem", "");
    read_rules("tests/cases/workload_rules.mem");
    load_table();
    wait_clk(40);
    results_seen = 0;
    first_result_cycle = -1;
    first_key_cycle = -1;
    run_keys(MODE_DEEP, 2400, 0);
    lookups_mpps = (results_seen - 1) / (last_result_time - first_result_time) * 1000.0;
    if (results_seen != 2400)
      fail($sformatf("workload gave %0d results for 2400 keys", results_seen));
    $display("FIGURE lookups_mpps %0.1f", lookups_mpps);
    $display("FIGURE latency_cycles %0d", first_result_cycle - first_key_cycle);
  endtask

  // Each injection and each clean rewrite goes in one of two ways. Held by back-to-back
  // keys for a few ring cycles and then written in a single idle cycle, so every key
  // before the idle cycle sees the old word and every key after it the new one. Or sent
  // under keys with idle cycles, in which each key sees the old or the new word and no
  // key sees the old one after a key has seen the new one.
  task automatic test_errors();
    int groups;
    int state;
    int step;
    read_commands("tests/cases/main_load.mem", "tests/cases/errors_commands.mem");
    read_keys("tests/cases/errors_keys.mem");
    load_table();
    groups = 0;
    for (int index = load_count; index < command_count; index++)
      groups = command_group(index) > groups ? command_group(index) : groups;
    key_set_shuffle = 1'b1;
    step = 0;
    for (int group = 1; group <= groups; group++) begin
      use_keys(group, group);
      state = 0;
      for (int index = load_count; index < command_count; index++)
        if (command_group(index) == group) begin
          if (step % 2 == 0) begin
            set_state(state, state);
            start_keys(MODE_FILE, -1, 0);
            wait_clk(30);
            @(posedge ring_clk);
            queue(index, EXPECT_AUTO);
            wait_ring_idle();
            wait_ring(step / 2 % 4);
            pause_keys(1, 1 - state);
            wait_clk(40);
            drain();
          end
          else begin
            set_state(state, 1 - state);
            start_keys(MODE_FILE, -1, 25);
            wait_clk(10);
            @(posedge ring_clk);
            queue(index, EXPECT_AUTO);
            wait_ring_idle();
            drain();
          end
          state = 1 - state;
          set_state(state, state);
          run_keys(MODE_FILE, key_set_size, 20);
          step++;
        end
    end
  endtask

  task automatic test_writes();
    int partition;
    int w1;
    int w2;
    int parent;
    read_commands("tests/cases/main_load.mem", "tests/cases/writes_commands.mem");
    read_keys("tests/cases/writes_keys.mem");
    load_table();

    // Writes in the bubbles of random traffic
    use_keys(1, 1);
    key_set_shuffle = 1'b1;
    set_state(0, 0);
    start_keys(MODE_FILE, -1, 40);
    @(posedge ring_clk);
    queue_group(1, EXPECT_AUTO);
    wait_ring_idle();
    wait_clk(50);
    drain();

    // A write held by back-to-back keys goes in at the first bubble, and a second
    // command to the same partition is refused until then
    w1 = group_command(2, 1);
    w2 = group_command(3, 1);
    partition = command_partition(w1);
    use_keys(1, 2);
    start_keys(MODE_FILE, -1, 0);
    wait_clk(30);
    @(posedge ring_clk);
    queue(w1, EXPECT_TAKE);
    wait_ring_idle();
    wait_ring(4);
    hold_on_refuse[partition] = 1'b1;
    queue(w2, EXPECT_REFUSE);
    do
      @(posedge ring_clk);
    while (!partition_hold[partition]);
    wait_ring_idle();
    wait_clk(300);
    pause_keys(1, 1);
    wait_clk(60);
    @(posedge ring_clk);
    partition_hold[partition] = 1'b0;
    wait_ring_idle();
    wait_clk(30);
    pause_keys(1, 2);
    wait_clk(100);
    drain();

    // Child-then-parent update under traffic: old or new, then new
    use_keys(1, 3);
    set_state(2, 2);
    start_keys(MODE_FILE, -1, 10);
    wait_clk(40);
    @(posedge ring_clk);
    queue_group(4, EXPECT_AUTO);
    wait_ring_idle();
    set_state(2, 3);
    @(posedge ring_clk);
    queue_group(5, EXPECT_AUTO);
    wait_ring_idle();
    pause_keys(30, 3);
    wait_clk(400);
    drain();

    // A rule word rewritten with its own value right after another word of the same SRAM,
    // under a key that reads it in every other cycle and must keep its result
    for (int p = 0; p < 8; p++) begin
      use_keys(6 + p, 6 + p);
      set_state(0, 0);
      start_keys(MODE_FILE, -1, 50);
      wait_clk(20);
      @(posedge ring_clk);
      queue_group(6 + p, EXPECT_AUTO);
      wait_ring_idle();
      wait_clk(40);
      drain();
    end
  endtask

  // Words on every ring cycle from before rst_n falls until the first cycle in which
  // commands are taken again, when one more command goes to another partition.
  task automatic burst_core_reset(int round, real phase_ns);
    int partition;
    wait_ring_idle();
    @(posedge ring_clk);
    host_enable = 1'b0;
    for (int k = 0; k < 5; k++) begin
      partition = (2 * round + k) % 8;
      queue(toggle_edit(partition), k < 4 ? EXPECT_AUTO : EXPECT_TAKE);
    end
    partition_hold[partition] = 1'b1;
    host_enable = 1'b1;
    wait_ring(6);
    #(phase_ns);
    core_reset(CORE_RESET_NS);
    pinned_partition = partition;
    pinned_edge = core_take_edge;
    partition_hold[partition] = 1'b0;
    while (pinned_partition >= 0)
      @(posedge ring_clk);
  endtask

  // The command that flips the edit of a partition. Until the ring settles, its check
  // keys may see the old or the new word, and never the old one after the new.
  function automatic int toggle_edit(int partition);
    edit_state[partition] = 1 - edit_state[partition];
    edit_moving[partition] = 1'b1;
    transitions++;
    edit_transition[partition] = transitions;
    return group_command(edit_state[partition] == 1 ? 1 : 2, partition);
  endfunction

  // Under back-to-back keys a held write never goes in, so the keys leave bubbles until
  // every queued command is taken, and then a pause lets the last write land.
  task automatic settle_ring(int next_state);
    int gap;
    gap = key_gap;
    @(posedge clk);
    key_gap = 30;
    wait_ring_idle();
    @(posedge clk);
    key_gap = gap;
    pause_keys(40, next_state);
  endtask

  task automatic check_edits();
    settle_ring(-1);
    for (int p = 0; p < 8; p++)
      edit_moving[p] = 1'b0;
    use_keys(CHECK_GROUP, CHECK_GROUP + 7);
    run_keys(MODE_FILE, 3 * key_set_size, 0);
  endtask

  task automatic test_core_reset();
    read_commands("tests/cases/main_load.mem", "tests/cases/reset_commands.mem");
    read_keys("tests/cases/reset_keys.mem");
    load_table();
    use_keys(1, 1);
    key_set_shuffle = 1'b1;
    for (int round = 0; round < 4; round++) begin
      use_keys(1, 1);
      start_keys(MODE_FILE, -1, 0);
      wait_clk(40);
      burst_core_reset(round, 0.3 + 0.9 * round);
      wait_clk(80);
      check_edits();
    end

    // A long reset, with a command at the first ring edge at which it must be taken
    use_keys(1, 1);
    start_keys(MODE_FILE, -1, 0);
    wait_clk(40);
    core_reset(150.0);
    pinned_partition = 1;
    pinned_edge = core_take_edge;
    queue(toggle_edit(1), EXPECT_TAKE);
    wait_clk(80);
    check_edits();
  endtask

  task automatic test_ring_reset();
    int target;
    int flip;
    int intended;
    int current;
    read_commands("tests/cases/main_load.mem", "tests/cases/ring_reset_commands.mem");
    read_keys("tests/cases/ring_reset_keys.mem");
    load_table();
    @(posedge ring_clk);
    queue_group(3, EXPECT_AUTO);
    wait_ring_idle();
    use_keys(1, 2);
    key_set_shuffle = 1'b1;
    set_state(0, 0);
    current = 0;
    for (int offset = 0; offset < 36; offset++) begin
      intended = 1 - current;
      for (int index = load_count; index < command_count; index++)
        if (command_group(index) == (intended == 1 ? 1 : 2))
          flip = index;
      target = command_partition(flip);
      start_keys(MODE_FILE, -1, 0);
      wait_clk(30);
      allow_states(current, intended);
      @(posedge ring_clk);
      queue(flip, EXPECT_EITHER);
      wait (outstanding[target]);
      fork
        begin
          wait_ring(24);
          pause_keys(1, -1);
        end
        begin
          wait_ring(offset);
          #(0.4 + 0.37 * (offset % 9));
          ring_reset(RING_RESET_NS);
        end
      join
      wait_recovered();
      wait_ring(40);
      settle_ring(intended);
      wait_clk(80);
      current = intended;
    end
    drain();
  endtask

  task automatic test_held_core_reset();
    int partition;
    int offset;
    int base;
    read_commands("tests/cases/main_load.mem", "tests/cases/reset_commands.mem");
    read_keys("tests/cases/reset_keys.mem");
    load_table();
    use_keys(1, 1);
    key_set_shuffle = 1'b1;

    // Back-to-back keys keep a taken write waiting through the reset
    for (int round = 0; round < 3; round++) begin
      partition = (3 * round + 2) % 8;
      use_keys(1, 1);
      start_keys(MODE_FILE, -1, 0);
      wait_clk(40);
      @(posedge ring_clk);
      queue(toggle_edit(partition), EXPECT_TAKE);
      wait_ring_idle();
      wait_ring(2 + 9 * round);
      #(1.1 * round + 0.2);
      core_reset(CORE_RESET_NS);
      wait_clk(120);
      check_edits();
    end

    // With no key in the way, rst_n falls in each ring cycle from four before a header
    // reaches its partition to one after. Either ring_hold refuses it, or the core enters
    // reset while the handshake of the write is ending.
    for (int step = 0; step < 12; step++) begin
      partition = (3 * step + 1) % 8;
      offset = 2 * ring_hop(partition) - 4 + step % 6;
      @(posedge ring_clk);
      base = ring_cycle + 24;
      pinned_partition = partition;
      pinned_edge = base;
      queue(toggle_edit(partition), EXPECT_EITHER);
      wait_ring(base + offset - ring_cycle);
      #(0.3 + 0.41 * (step % 9));
      core_reset(CORE_RESET_NS);
      wait_clk(60);
      check_edits();
    end

    // A taken write held by back-to-back keys until a single idle cycle that comes 16
    // to 40 ns after rst_n falls, so the core enters reset with the write still waiting,
    // just done and acknowledged, or at the end of its handshake. The keys are the check
    // key of that partition.
    for (int step = 0; step < 17; step++) begin
      partition = (5 * step + 3) % 8;
      use_keys(CHECK_GROUP + partition, CHECK_GROUP + partition);
      start_keys(MODE_FILE, -1, 0);
      wait_clk(30);
      @(posedge ring_clk);
      queue(toggle_edit(partition), EXPECT_AUTO);
      wait_ring_idle();
      #(0.37 * step);
      fork
        core_reset(CORE_RESET_NS);
        begin
          #(16.0 + 1.5 * step);
          pause_keys(1, -1);
        end
      join
      wait_clk(60);
      check_edits();
    end
  endtask

  task automatic test_both_resets();
    int group;
    real ring_delay_ns [4] = '{0.0, 17.3, 35.9, 52.0};
    read_commands("tests/cases/main_load.mem", "tests/cases/reset_commands.mem");
    read_keys("tests/cases/reset_keys.mem");
    load_table();
    for (int round = 0; round < 4; round++) begin
      group = round % 2 == 0 ? 1 : 2;
      use_keys(1, 1);
      key_set_shuffle = 1'b1;
      start_keys(MODE_FILE, -1, 0);
      wait_clk(40);
      @(posedge ring_clk);
      for (int p = 0; p < 8; p++) begin
        queue(group_command(group, p), EXPECT_AUTO);
        edit_state[p] = group == 1;
      end
      wait_ring(14 + 5 * round);
      #(0.7 + 1.3 * round);
      fork
        core_reset(CORE_RESET_NS);
        begin
          #(ring_delay_ns[round]);
          ring_reset(RING_RESET_NS);
        end
      join
      wait_recovered();
      wait_clk(100);
      check_edits();
    end
  endtask

  // Every input takes random values, then both resets are held for their minimum length.
  // Keys from the rise of rst_n are checked for their result and tag alone, since the
  // tables hold whatever they started with, and the first command goes out at the first
  // ring edge at which it must be taken.
  task automatic test_random_start();
    drive_noise = 1'b1;
    ring_noise = 1'b1;
    for (int step = 0; step < 40; step++) begin
      rst_n = next_random(TEST_STREAM) % 2 == 0;
      ring_rst_n = next_random(TEST_STREAM) % 2 == 0;
      scan_en = next_random(TEST_STREAM) % 2 == 0;
      test_mode = next_random(TEST_STREAM) % 2 == 0;
      scan_in = 16'(next_random(TEST_STREAM));
      #(0.61);
    end
    drive_noise = 1'b0;
    ring_noise = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    power_up();
    read_commands("tests/cases/main_load.mem", "tests/cases/reset_commands.mem");
    read_keys("tests/cases/reset_keys.mem");
    start_keys(MODE_ANY, 60, 0);
    load_table();
    drain();
    use_keys(1, CHECK_GROUP + 7);
    key_set_shuffle = 1'b1;
    run_keys(MODE_FILE, 800, 20);
  endtask

  // Watchdog
  initial begin
    real limit_ns;
    if (!$value$plusargs("watchdog_ns=%f", limit_ns))
      limit_ns = 2.0e6;
    #(limit_ns);
    for (int p = 0; p < 8; p++)
      $display("partition %0d: %0d queued, outstanding %0d, hold %0d, %0d refused", p, queue_size(p),
               outstanding[p], partition_hold[p], refused[p]);
    $display("keys left %0d, pause %0d, %0d keys sent", keys_left, key_pause, keys_sent);
    fail($sformatf("watchdog at %0.0f ns", limit_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // Main sequence
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state[KEY_STREAM] = 64'h9e3779b97f4a7c15 ^ 64'(seed);
    random_state[RING_STREAM] = 64'hc2b2ae3d27d4eb4f ^ (64'(seed) << 17);
    random_state[TEST_STREAM] = 64'h165667b19e3779f9 ^ (64'(seed) << 33);
    errors = 0;
    if (!$value$plusargs("core_keep_ns=%f", keep_ns))
      keep_ns = 20.0;
    if (!$value$plusargs("core_result_cycle=%d", result_cycle))
      result_cycle = 20;
    if (!$value$plusargs("core_take_cycle=%d", take_cycle))
      take_cycle = 12;
    if (!$value$plusargs("ring_carry_cycle=%d", carry_cycle))
      carry_cycle = 6;
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 20;
    result_check = 1'b0;
    ring_check = 1'b0;
    key_mode = MODE_IDLE;
    keys_left = 0;
    key_gap = 0;
    key_pause = 0;
    pause_next_state = -1;
    key_set_size = 0;
    key_set_next = 0;
    key_set_shuffle = 1'b0;
    state_old = 0;
    state_new = 0;
    transition = 1;
    transitions = 1;
    tag_next = 16'(next_random(TEST_STREAM));
    last_key_time = 0.0;
    drive_noise = 1'b0;
    ring_noise = 1'b0;
    results_seen = 0;
    keys_sent = 0;
    keys_lost = 0;
    first_result_cycle = -1;
    first_key_cycle = -1;
    core_reset_seen = 1'b0;
    core_rise_seen = 1'b0;
    core_take_edge = 0;
    loss_phase = 0;
    ring_reset_seen = 1'b0;
    ring_recover = 1'b0;
    ring_start_edge = 0;
    ring_rise_cycle = 0;
    host_enable = 1'b0;
    emitting = 1'b0;
    pinned_partition = -1;
    pinned_edge = 0;
    next_partition = 0;
    commands_taken = 0;
    commands_refused = 0;
    commands_lost = 0;
    words_lost = 0;
    last_reset_time = 0.0;
    clk_cycle = 0;
    ring_cycle = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_valid[slot] = 1'b0;
      sent_valid[slot] = 1'b0;
    end
    for (int p = 0; p < 8; p++) begin
      queue_head[p] = 0;
      queue_tail[p] = 0;
      outstanding[p] = 1'b0;
      partition_hold[p] = 1'b0;
      hold_on_refuse[p] = 1'b0;
      last_taken[p] = -1;
      taken_send_time[p] = 0.0;
      first_send[p] = 1;
      refused[p] = 0;
      edit_state[p] = 0;
      edit_moving[p] = 1'b0;
      edit_transition[p] = 0;
      partition_fresh[p] = 1'b0;
      flight_command[p] = -1;
    end
    for (int t = 0; t < 1024; t++)
      flipped[t] = 1'b0;
    key_valid = 1'b0;
    key_data = '0;
    key_tag = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (test_name == "random_start")
      test_random_start();
    else begin
      power_up();
      case (test_name)
        "directed": test_directed();
        "random": test_random(seed);
        "workload": test_workload();
        "errors": test_errors();
        "writes": test_writes();
        "core_reset": test_core_reset();
        "ring_reset": test_ring_reset();
        "held_core_reset": test_held_core_reset();
        "both_resets": test_both_resets();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end

    drain();
    wait_ring_idle();
    wait_ring(RING_LATENCY + 4);
    $display("%s: %0d keys, %0d results, %0d lost to resets, %0d commands taken, %0d refused, %0d lost, %0d ring words lost",
             test_name, keys_sent, results_seen, keys_lost, commands_taken, commands_refused, commands_lost, words_lost);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
