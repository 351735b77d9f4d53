// Self-checking testbench of the field-lookup partition at its own ports
`timescale 1ns/100fs
`include "pcl_config.vh"

module pcl_field_tb;

  localparam int RULES = `PCL_RULES;
  localparam int RULE_SRAMS = RULES / 128;
  localparam int MEMORIES = 8 + RULE_SRAMS;
  localparam int LATENCY = 17;
  localparam real RING_PERIOD = 4.0;

  // Half a picosecond off the core clock's grid of whole picoseconds, so that no
  // ring edge ever falls on a clk edge and every crossing has a single outcome
  localparam real RING_PHASE = 1.3705;

  // Shortest resets at the partition
  localparam real CORE_RESET_NS = 12.0;
  localparam int RING_RESET_CYCLES = 2;

  localparam int HISTORY = 64;
  localparam int NEVER = 1 << 30;
  localparam int MAX_LOAD = 4096;
  localparam int MAX_EDITS = 256;
  localparam int MAX_KEYS = 4096;
  localparam int MAX_VECTORS = 1024;
  localparam int MAX_COMMANDS = 16384;
  localparam int MAX_TRANSITIONS = 4096;

  // Key groups and command groups of the case files
  localparam int GROUP_LABELS = 1;
  localparam int GROUP_DEPTHS = 2;
  localparam int GROUP_DEEP = 3;
  localparam int GROUP_RANDOM = 4;
  localparam int GROUP_EDIT = 16;
  localparam int GROUP_ERROR = 64;

  // Clocks
  real period_ns;
  real clk_low_ns;
  real clk_high_ns;
  int core_reset_cycles;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns = (period_ps - period_ps / 2) / 1000.0;
    core_reset_cycles = ($rtoi(CORE_RESET_NS * 1000.0) + period_ps - 1) / period_ps;

    // The busy window and the crossings assume three clk periods in a ring period
    if (3.0 * period_ns >= RING_PERIOD) begin
      $display("BENCH FAIL period %0.3f ns is too long for a %0.1f ns ring clock", period_ns, RING_PERIOD);
      $finish;
    end
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Device under test
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [2:0] part_id = 3'd0;
  logic ring_hold = 1'b0;
  logic field_valid = 1'b0;
  logic [31:0] field_data = '0;
  wire [RULES-1:0] match_vector;
  wire match_error;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  wire [1:0] scan_out;

  pcl_field dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .part_id(part_id),
    .ring_hold(ring_hold),
    .field_valid(field_valid),
    .field_data(field_data),
    .match_vector(match_vector),
    .match_error(match_error),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  // Random numbers, one stream for each process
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

  function automatic int pick(int stream, int limit);
    return int'(next_random(stream) % limit);
  endfunction

  // Failures
  int errors;
  int error_limit;
  string test_name;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %0.4f ns %s: %s", $realtime, test_name, message);
    $error("%s", message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Cases
  string cases_dir;
  logic [167:0] load_lines [MAX_LOAD];
  int load_count;
  logic [167:0] edit_lines [MAX_EDITS];
  int edit_count;
  logic [103:0] key_lines [MAX_KEYS];
  int key_count;
  logic [RULES-1:0] vectors [MAX_VECTORS];
  int vector_count;

  task automatic read_cases();
    for (int i = 0; i < MAX_LOAD; i++)
      load_lines[i] = '1;
    for (int i = 0; i < MAX_EDITS; i++)
      edit_lines[i] = '1;
    for (int i = 0; i < MAX_KEYS; i++)
      key_lines[i] = '1;
    for (int i = 0; i < MAX_VECTORS; i++)
      vectors[i] = '1;
    $readmemh({cases_dir, "/field_load.mem"}, load_lines);
    $readmemh({cases_dir, "/field_commands.mem"}, edit_lines);
    $readmemh({cases_dir, "/field_keys.mem"}, key_lines);
    $readmemh({cases_dir, "/field_vectors.mem"}, vectors);
    load_count = 0;
    while (load_count < MAX_LOAD && load_lines[load_count][167:160] != 8'hff)
      load_count++;
    edit_count = 0;
    while (edit_count < MAX_EDITS && edit_lines[edit_count][167:160] != 8'hff)
      edit_count++;
    key_count = 0;
    while (key_count < MAX_KEYS && key_lines[key_count][103:96] != 8'hff)
      key_count++;
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count] !== '1)
      vector_count++;
    if (load_count == 0 || edit_count == 0 || key_count == 0 || vector_count < 257)
      fail($sformatf("cases in %s: %0d load commands, %0d commands, %0d keys, %0d vectors",
                     cases_dir, load_count, edit_count, key_count, vector_count));
  endtask

  function automatic int key_group(int index);
    return int'(key_lines[index][103:96]);
  endfunction

  function automatic logic [31:0] key_field(int index);
    return key_lines[index][95:64];
  endfunction

  function automatic logic [15:0] key_answer(int index, int column);
    return key_lines[index][63 - 16 * column -: 16];
  endfunction

  function automatic int read_offset(int memory);
    if (memory == 0)
      return 1;
    if (memory <= 6)
      return 2 * memory;
    if (memory == 7)
      return 15;
    return 16;
  endfunction

  function automatic bit header_legal(logic [31:0] header);
    int memory;
    int length;
    memory = int'(header[27:24]);
    length = int'(header[15:14]);
    if (memory >= MEMORIES)
      return 1'b0;
    if (memory == 0 || memory == 7)
      return length == 0;
    if (memory <= 6)
      return length == 1 || length == 3;
    return length == 3;
  endfunction

  // Commands of the run: words, the table change that their write makes, and what
  // came back of them
  logic [31:0] command_words [MAX_COMMANDS][5];
  int command_length [MAX_COMMANDS];
  int command_transition [MAX_COMMANDS];
  int command_expect [MAX_COMMANDS];
  bit command_done [MAX_COMMANDS];
  bit command_taken [MAX_COMMANDS];
  bit command_written [MAX_COMMANDS];
  int command_count;

  localparam int FILLER_SLOTS = 32;
  int filler_next;

  function automatic int new_command(logic [167:0] line, int partition, bit taken);
    int index;
    index = command_count;
    if (command_count < MAX_COMMANDS - FILLER_SLOTS - 1)
      command_count++;
    else
      fail("out of command records");
    fill_command(index, line, partition, taken);
    return index;
  endfunction

  function automatic int new_filler(logic [167:0] line, int partition, bit taken);
    int index;
    index = MAX_COMMANDS - FILLER_SLOTS + filler_next;
    filler_next = (filler_next + 1) % FILLER_SLOTS;
    fill_command(index, line, partition, taken);
    return index;
  endfunction

  function automatic void fill_command(int index, logic [167:0] line, int partition, bit taken);
    for (int w = 0; w < 5; w++)
      command_words[index][w] = line[159 - 32 * w -: 32];
    command_words[index][0][31] = taken;
    command_words[index][0][30:28] = 3'(partition);
    command_length[index] = int'(line[143:142]) + 2;
    command_transition[index] = -1;
    command_expect[index] = -1;
    command_done[index] = 1'b0;
    command_taken[index] = 1'b0;
    command_written[index] = 1'b0;
  endfunction

  function automatic int load_command(int line);
    return new_command(load_lines[line], part_id, 1'b0);
  endfunction

  function automatic int edit_command(int group, int which);
    int found;
    found = 0;
    for (int i = 0; i < edit_count; i++)
      if (int'(edit_lines[i][167:160]) == group) begin
        if (found == which)
          return new_command(edit_lines[i], part_id, 1'b0);
        found++;
      end
    fail($sformatf("no command %0d in group %0d", which, group));
    return new_command(edit_lines[0], part_id, 1'b0);
  endfunction

  function automatic bit group_exists(int group);
    for (int i = 0; i < edit_count; i++)
      if (int'(edit_lines[i][167:160]) == group)
        return 1'b1;
    return 1'b0;
  endfunction

  // Table states. A key sees the new state of a transition when it reads the
  // target memory after the edge at which the write was done.
  int transition_old [MAX_TRANSITIONS];
  int transition_new [MAX_TRANSITIONS];
  int transition_read [MAX_TRANSITIONS];
  int transition_write [MAX_TRANSITIONS];
  int transition_count;
  int current_transition;
  int current_column;
  bit table_known;

  function automatic int new_transition(int old_column, int new_column, int memory);
    int index;
    index = transition_count;
    transition_count = (transition_count + 1) % MAX_TRANSITIONS;
    transition_old[index] = old_column;
    transition_new[index] = new_column;
    transition_read[index] = read_offset(memory);
    transition_write[index] = NEVER;
    return index;
  endfunction

  // Core side: what each clk edge sampled
  int clk_edge;
  bit hist_rst [HISTORY];
  bit hist_valid [HISTORY];
  int hist_key [HISTORY];
  int hist_transition [HISTORY];
  int hist_column [HISTORY];
  logic [31:0] hist_field [HISTORY];

  // rst_n sampled at 1 at every edge from first to last
  function automatic bit core_running(int first, int last);
    for (int edge_index = first; edge_index <= last; edge_index++)
      if (edge_index < 1 || !hist_rst[edge_index % HISTORY])
        return 1'b0;
    return 1'b1;
  endfunction

  // A key in the stage that reads a memory at edge k, and not yet taken by a core reset
  function automatic bit slot_busy(int k, int offset);
    int sampled;
    sampled = k - offset;
    if (sampled < 1 || !hist_valid[sampled % HISTORY])
      return 1'b0;
    return core_running(sampled - 1, k - 2);
  endfunction

  // Ring side: what each ring edge sampled
  int ring_edge;
  bit ring_hist_rst [HISTORY];
  bit ring_hist_valid [HISTORY];
  logic [31:0] ring_hist_data [HISTORY];
  bit ring_hist_hold [HISTORY];
  int ring_hist_command [HISTORY];
  bit ring_hist_header [HISTORY];

  // Ring node and write handshake as the partition's ports show them: words pass
  // two registers, framing follows every valid word, a taken command raises its
  // request two edges after its last data word, the request and the acknowledge
  // each cross through two flops, and the scheduler writes at the first edge at
  // which it sees the request and its memory's stage is free.
  bit node_reset_q;
  bit node_valid;
  logic [31:0] node_data;
  int node_command;
  int node_remaining;
  bit node_hold;
  bit node_capturing;
  bit node_complete;
  bit node_request;
  bit node_ack_sync;
  bit node_ack_seen;
  bit node_take;
  bit node_is_header;
  bit node_is_data;
  bit node_last_word;
  int held_memory;
  int held_command;
  int held_transition;

  bit core_reset_q;
  bit core_request_sync;
  bit core_request_seen;
  bit core_ack;

  // Expected ring outputs after each edge
  bit expect_out_valid [HISTORY];
  logic [31:0] expect_out_data [HISTORY];
  int expect_out_command [HISTORY];
  bit expect_out_header [HISTORY];
  bit expect_out_addressed [HISTORY];

  int writes_done;

  function automatic bit node_busy();
    return node_capturing || node_complete || node_request || node_ack_seen;
  endfunction

  // Busy as the next edge will see it, for the host
  function automatic bit busy_next();
    bit capturing;
    bit complete;
    bit request;
    capturing = node_reset_q ? 1'b0 : node_take ? 1'b1 :
                (!node_is_data || node_last_word) ? 1'b0 : node_capturing;
    complete = !node_reset_q && node_capturing && node_last_word;
    request = (node_reset_q || node_ack_seen) ? 1'b0 : node_complete ? 1'b1 : node_request;
    return capturing || complete || request || node_ack_sync;
  endfunction

  task automatic ring_model(int j);
    int h;
    bit capturing;
    bit complete;
    bit request;
    bit addressed;
    logic [31:0] header;
    h = j % HISTORY;

    // Registers at edge j, from the word sampled at j - 1
    if (node_reset_q || !node_valid)
      node_remaining = 0;
    else if (node_is_header)
      node_remaining = int'(node_data[15:14]) + 1;
    else
      node_remaining = node_remaining - 1;
    capturing = node_reset_q ? 1'b0 : node_take ? 1'b1 :
                (!node_is_data || node_last_word) ? 1'b0 : node_capturing;
    complete = !node_reset_q && node_capturing && node_last_word;
    request = (node_reset_q || node_ack_seen) ? 1'b0 : node_complete ? 1'b1 : node_request;
    node_capturing = capturing;
    node_complete = complete;
    node_request = request;
    node_ack_seen = node_ack_sync;
    node_ack_sync = core_ack;
    node_valid = !node_reset_q && ring_hist_valid[h];
    node_data = ring_hist_data[h];
    node_command = ring_hist_header[h] ? ring_hist_command[h] : -1;
    node_reset_q = !ring_hist_rst[h];
    node_hold = ring_hist_hold[h];

    // The word sampled at j
    node_is_header = node_valid && node_remaining == 0;
    node_is_data = node_valid && node_remaining != 0;
    node_last_word = node_is_data && node_remaining == 1;
    header = node_data;
    addressed = node_is_header && !header[31] && header[30:28] == part_id && header_legal(header);
    node_take = addressed && !node_busy() && !node_hold;
    if (node_take) begin
      held_memory = int'(header[27:24]);
      held_command = node_command;
      held_transition = node_command >= 0 ? command_transition[node_command] : -1;
    end

    h = (j + 1) % HISTORY;
    expect_out_valid[h] = !node_reset_q && node_valid;
    expect_out_data[h] = node_take ? {1'b1, node_data[30:0]} : node_data;
    expect_out_command[h] = node_is_header ? node_command : -1;
    expect_out_header[h] = node_is_header;
    expect_out_addressed[h] = addressed;
  endtask

  task automatic core_model(int k);
    bit write;
    write = core_request_seen && !core_ack && !core_reset_q && !slot_busy(k, read_offset(held_memory));
    core_ack = (core_reset_q || !core_request_seen) ? 1'b0 : write ? 1'b1 : core_ack;
    core_request_seen = core_request_sync;
    core_request_sync = node_request;
    core_reset_q = !hist_rst[k % HISTORY];
    if (write) begin
      writes_done++;
      if (held_command >= 0)
        command_written[held_command] = 1'b1;
      if (held_transition >= 0 && transition_write[held_transition] == NEVER)
        transition_write[held_transition] = k;
    end
  endtask

  always @(posedge clk) begin
    clk_edge++;
    core_model(clk_edge);
  end

  always @(posedge ring_clk) begin
    ring_edge++;
    ring_model(ring_edge);
  end

  // Match outputs after every clk edge
  bit match_check;
  int match_check_from;
  int keys_sent;
  int keys_lost;
  int vectors_checked;
  int hits_checked;
  int errors_checked;
  int zeros_checked;
  int unknown_skipped;

  function automatic string vector_name(logic [RULES-1:0] value);
    if (value === '0)
      return "zero";
    for (int i = 1; i < vector_count; i++)
      if (value === vectors[i])
        return $sformatf("vector %0d", i);
    return "a vector of no entry";
  endfunction

  task automatic check_match(int t);
    int e;
    int column;
    int tr;
    int read_edge;
    logic [15:0] answer;
    logic [RULES-1:0] expected_vector;
    bit expected_error;
    bit live;
    if (!match_check || t < match_check_from)
      return;
    e = t - LATENCY;
    live = e >= 1 && hist_valid[e % HISTORY] && core_running(e - 1, t - 1);
    if (e >= 1 && hist_valid[e % HISTORY] && !live)
      keys_lost++;
    if (live && hist_key[e % HISTORY] < 0) begin
      unknown_skipped++;
      return;
    end
    expected_vector = '0;
    expected_error = 1'b0;
    if (live) begin
      tr = hist_transition[e % HISTORY];
      column = hist_column[e % HISTORY];
      if (tr >= 0) begin
        read_edge = e + transition_read[tr];
        column = transition_write[tr] < read_edge ? transition_new[tr] : transition_old[tr];
      end
      answer = key_answer(hist_key[e % HISTORY], column);
      expected_error = answer[15];
      expected_vector = answer[15] ? '0 : vectors[int'(answer[11:0])];
      vectors_checked++;
      if (expected_error)
        errors_checked++;
      else if (expected_vector != '0)
        hits_checked++;
    end
    else
      zeros_checked++;
    if (match_vector !== expected_vector || match_error !== expected_error) begin
      if (live)
        fail($sformatf("edge %0d: key of edge %0d (field %h, line %0d of field_keys.mem, state %0d) gave %s error %b, expected %s error %b",
                       t, e, hist_field[e % HISTORY], hist_key[e % HISTORY] + 2, column,
                       vector_name(match_vector), match_error, vector_name(expected_vector), expected_error));
      else
        fail($sformatf("edge %0d: %s error %b without a key (edge %0d %s)", t, vector_name(match_vector), match_error,
                       e, !hist_valid[e % HISTORY] ? "had no key" : "had a key lost to a core reset"));
    end
  endtask

  // Key stimulus
  int key_set [MAX_KEYS];
  int key_set_size;
  int key_set_next;
  bit key_shuffle;
  int key_gap;
  bit keys_on;
  int keys_left;
  int key_pause;
  int hit_keys [MAX_KEYS];
  int hit_key_count;

  // Core resets
  int core_reset_left;
  int core_reset_first;
  int core_reset_last;
  int core_resets;
  bit hit_in_reset;
  int keys_after_reset;
  int quiet_after_reset;
  bit random_inputs;

  function automatic int next_key();
    int index;
    if (key_shuffle)
      index = key_set[pick(KEY_STREAM, key_set_size)];
    else begin
      index = key_set[key_set_next];
      key_set_next = (key_set_next + 1) % key_set_size;
    end
    return index;
  endfunction

  task automatic drive_core();
    int n;
    int slot;
    int key;
    bit reset_now;
    bit valid;
    logic [31:0] data;
    n = clk_edge + 1;
    slot = n % HISTORY;

    if (random_inputs)
      reset_now = next_random(TEST_STREAM) % 2;
    else if (core_reset_left > 0) begin
      reset_now = 1'b0;
      if (core_reset_first < 0 || core_reset_last >= core_reset_first)
        core_reset_first = n;
      core_reset_left--;
      if (core_reset_left == 0) begin
        core_reset_last = n;
        core_resets++;
      end
    end
    else
      reset_now = 1'b1;

    key = -1;
    valid = 1'b0;
    data = next_random(KEY_STREAM);
    if (random_inputs)
      valid = next_random(KEY_STREAM) % 2;
    else if (hit_in_reset && (!reset_now || n == core_reset_last + 1)) begin
      // Fields that hit, so that a key that should be lost shows if it is not
      key = hit_keys[pick(KEY_STREAM, hit_key_count)];
      valid = !reset_now || pick(KEY_STREAM, 4) != 0;
    end
    else if (key_pause > 0)
      key_pause--;
    else if (n == core_reset_last + 2 && keys_after_reset > 0) begin
      key = next_key();
      valid = 1'b1;
      keys_after_reset--;
    end
    else if (n > core_reset_last && n <= core_reset_last + 1 + quiet_after_reset)
      ;
    else if (keys_on && keys_left != 0 && key_set_size > 0 &&
             (key_gap == 0 || pick(KEY_STREAM, 100) >= key_gap)) begin
      key = next_key();
      valid = 1'b1;
      if (keys_left > 0)
        keys_left--;
    end
    if (key >= 0)
      data = key_field(key);
    if (valid)
      keys_sent++;

    rst_n <= reset_now;
    field_valid <= valid;
    field_data <= data;
    hist_rst[slot] = reset_now;
    hist_valid[slot] = valid;
    hist_key[slot] = (valid && table_known) ? key : -1;
    hist_field[slot] = data;
    hist_transition[slot] = current_transition;
    hist_column[slot] = current_column;
  endtask

  always @(negedge clk) begin
    check_match(clk_edge);
    drive_core();
  end

  // Ring outputs after every ring edge
  int last_taken;
  bit ring_check;
  int ring_check_from;
  int commands_taken;
  int commands_refused;
  int commands_forwarded;
  int data_words;

  task automatic check_ring(int t);
    int h;
    int c;
    h = t % HISTORY;
    if (!ring_check || t < ring_check_from)
      return;
    if (ring_out_valid !== expect_out_valid[h]) begin
      fail($sformatf("ring edge %0d: ring_out_valid %b, expected %b", t, ring_out_valid, expect_out_valid[h]));
      return;
    end
    if (!expect_out_valid[h])
      return;
    if (ring_out_data !== expect_out_data[h])
      fail($sformatf("ring edge %0d: %s %h left as %h, expected %h", t,
                     expect_out_header[h] ? "header" : "data word", ring_hist_data[(t - 1) % HISTORY],
                     ring_out_data, expect_out_data[h]));
    if (!expect_out_header[h]) begin
      data_words++;
      return;
    end
    if (expect_out_addressed[h]) begin
      if (ring_out_data[31])
        commands_taken++;
      else
        commands_refused++;
    end
    else
      commands_forwarded++;
    c = expect_out_command[h];
    if (c >= 0) begin
      command_done[c] = 1'b1;
      command_taken[c] = ring_out_data[31] === 1'b1 && !ring_hist_data[(t - 1) % HISTORY][31];
      if (command_taken[c] && c < MAX_COMMANDS - FILLER_SLOTS)
        last_taken = c;
      if (command_expect[c] >= 0 && command_taken[c] != command_expect[c])
        fail($sformatf("ring edge %0d: header %h %s, expected %s", t, command_words[c][0],
                       command_taken[c] ? "taken" : "refused", command_expect[c] ? "taken" : "refused"));
    end
  endtask

  // Ring host. Commands in the host queue go out one at a time, each as soon as the
  // partition will be free for its header, and a refused one is sent again. A test
  // can pin one command to a ring edge instead. Words of other partitions, illegal
  // commands and headers already taken fill the gaps.
  int host_queue [MAX_COMMANDS];
  int host_head;
  int host_tail;
  bit host_waiting;
  bit fillers_on;
  int hold_percent;
  bit hold_level;

  int emit_command;
  int emit_word;
  int emit_stop;

  int pinned_command;
  int pinned_edge;
  int pinned_cut;
  int follow_command;
  int follow_edge;
  int decoy_edge;
  int resend_after_reset;
  int quiet_edge;
  int hold_edge;

  int ring_reset_left;
  int ring_reset_first;
  int ring_reset_last;
  int ring_resets;

  function automatic int host_size();
    return (host_tail - host_head + MAX_COMMANDS) % MAX_COMMANDS;
  endfunction

  task automatic host_push(int c);
    host_queue[host_tail] = c;
    host_tail = (host_tail + 1) % MAX_COMMANDS;
  endtask

  // Edges from the next one on at which the partition is busy whatever the core does
  function automatic int busy_left();
    if (node_capturing && node_is_data)
      return node_remaining + 5;
    if (node_complete)
      return 5;
    if (node_request && !node_ack_sync && !node_ack_seen)
      return 4;
    if (node_request && !node_ack_seen)
      return 3;
    if (node_request)
      return 2;
    return 0;
  endfunction

  // A filler that this partition must not take
  function automatic int make_filler();
    int kind;
    int c;
    logic [167:0] line;
    line = load_lines[pick(RING_STREAM, load_count)];
    kind = pick(RING_STREAM, 4);
    if (kind == 0)
      c = new_filler(line, (part_id + 1 + pick(RING_STREAM, 7)) % 8, 1'b0);
    else if (kind == 1)
      c = new_filler(line, part_id, 1'b1);
    else begin
      c = new_filler(line, part_id, 1'b0);
      if (kind == 2)
        command_words[c][0][27:24] = 4'(MEMORIES + pick(RING_STREAM, 16 - MEMORIES));
      else if (command_words[c][0][27:24] == 0 || command_words[c][0][27:24] == 7)
        command_words[c][0][15:14] = 2'(1 + pick(RING_STREAM, 3));
      else if (command_words[c][0][27:24] <= 6)
        command_words[c][0][15:14] = pick(RING_STREAM, 2) ? 2'd0 : 2'd2;
      else
        command_words[c][0][15:14] = 2'(pick(RING_STREAM, 3));
      command_length[c] = int'(command_words[c][0][15:14]) + 2;
      // Data words that would be taken if they were framed as headers
      for (int w = 1; w < command_length[c]; w++)
        command_words[c][w] = {1'b0, part_id, 4'd0, 8'(next_random(RING_STREAM)), 16'd0};
    end
    return c;
  endfunction

  task automatic drive_ring();
    int n;
    int slot;
    int c;
    bit reset_now;
    bit valid;
    bit header;
    bit hold;
    bit open;
    logic [31:0] data;
    n = ring_edge + 1;
    slot = n % HISTORY;

    if (random_inputs)
      reset_now = next_random(TEST_STREAM) % 2;
    else if (ring_reset_left > 0) begin
      reset_now = 1'b0;
      if (ring_reset_first < 0 || ring_reset_last >= ring_reset_first)
        ring_reset_first = n;
      ring_reset_left--;
      if (ring_reset_left == 0) begin
        ring_reset_last = n;
        ring_resets++;
        if (resend_after_reset >= 0) begin
          decoy_edge = n + 1;
          pinned_command = resend_after_reset;
          pinned_edge = n + 2;
          resend_after_reset = -1;
        end
      end
    end
    else
      reset_now = 1'b1;

    valid = 1'b0;
    header = 1'b0;
    c = -1;
    data = next_random(RING_STREAM);
    open = n > ring_reset_last + 1 && n != quiet_edge;
    if (random_inputs || !reset_now) begin
      // Words sent while the ring reset is low must all be lost
      valid = next_random(RING_STREAM) % 2;
      emit_command = -1;
    end
    else begin
      if (open && emit_command < 0 && pinned_command >= 0 && (n == pinned_edge || pinned_edge == 0)) begin
        emit_command = pinned_command;
        emit_word = 0;
        emit_stop = pinned_cut >= 0 ? pinned_cut : command_length[pinned_command];
        pinned_command = follow_command;
        pinned_edge = follow_edge;
        pinned_cut = -1;
        follow_command = -1;
      end
      if (open && emit_command < 0 && host_size() != 0 && !host_waiting && pinned_command < 0 &&
          !busy_next() && !hold_level && n != hold_edge) begin
        emit_command = host_queue[host_head];
        emit_word = 0;
        emit_stop = command_length[emit_command];
        host_waiting = 1'b1;
      end
      if (open && emit_command < 0 && fillers_on && busy_left() >= 2 &&
          (pinned_command < 0 || n + 6 < pinned_edge) && pick(RING_STREAM, 3) != 0) begin
        emit_command = make_filler();
        emit_word = 0;
        emit_stop = command_length[emit_command];
        if (command_length[emit_command] > busy_left())
          emit_command = -1;
      end
      if (n == decoy_edge) begin
        // A header for this partition in the cycle before the first carried word
        valid = 1'b1;
        data = {1'b0, part_id, 4'd0, 8'(next_random(RING_STREAM)), 16'd0};
      end
      else if (emit_command >= 0) begin
        valid = 1'b1;
        data = command_words[emit_command][emit_word];
        header = emit_word == 0;
        c = emit_command;
        emit_word++;
        if (emit_word >= emit_stop) begin
          if (emit_stop < command_length[emit_command])
            quiet_edge = n + 1;
          emit_command = -1;
        end
      end
    end

    if (random_inputs)
      hold = next_random(RING_STREAM) % 2;
    else
      hold = hold_level || n == hold_edge || (hold_percent > 0 && pick(RING_STREAM, 100) < hold_percent);

    ring_rst_n <= reset_now;
    ring_in_valid <= valid;
    ring_in_data <= data;
    ring_hold <= hold;
    ring_hist_rst[slot] = reset_now;
    ring_hist_valid[slot] = valid;
    ring_hist_data[slot] = data;
    ring_hist_hold[slot] = hold;
    ring_hist_command[slot] = c;
    ring_hist_header[slot] = header;
  endtask

  // The host learns each outcome from the header that comes back
  task automatic host_follow();
    int c;
    if (!host_waiting)
      return;
    c = host_queue[host_head];
    if (!command_done[c])
      return;
    host_waiting = 1'b0;
    if (command_taken[c])
      host_head = (host_head + 1) % MAX_COMMANDS;
    else
      command_done[c] = 1'b0;
  endtask

  always @(negedge ring_clk) begin
    check_ring(ring_edge);
    host_follow();
    drive_ring();
  end

  // Test steps act a tenth of a nanosecond after a rising edge, clear of the drivers
  // on the falling edges and of the edge counts on the rising ones, so that every
  // simulator orders them alike
  task automatic step_clk();
    @(posedge clk);
    #(0.1);
  endtask

  task automatic step_ring();
    @(posedge ring_clk);
    #(0.1);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles)
      step_clk();
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles)
      step_ring();
  endtask

  task automatic wait_ring_edge(int target);
    while (ring_edge < target)
      step_ring();
  endtask

  // Every queued command taken and written, and the partition free again
  task automatic wait_host();
    do
      step_ring();
    while (host_size() != 0 || host_waiting || emit_command >= 0 || node_busy() || busy_next());
  endtask

  task automatic use_keys(int low, int high);
    key_set_size = 0;
    for (int i = 0; i < key_count; i++)
      if (key_group(i) >= low && key_group(i) <= high) begin
        key_set[key_set_size] = i;
        key_set_size++;
      end
    key_set_next = 0;
    if (key_set_size == 0)
      fail($sformatf("no keys in groups %0d to %0d", low, high));
  endtask

  task automatic start_keys(int count, int gap);
    step_clk();
    keys_left = count;
    key_gap = gap;
    keys_on = 1'b1;
  endtask

  task automatic stop_keys();
    step_clk();
    keys_on = 1'b0;
    keys_left = 0;
  endtask

  // Stop the keys and wait until the last one has given its vector
  task automatic drain();
    stop_keys();
    wait_clk(LATENCY + 4);
  endtask

  task automatic run_keys(int count, int gap);
    start_keys(count, gap);
    while (keys_left != 0)
      step_clk();
    drain();
  endtask

  task automatic pause_keys(int cycles);
    step_clk();
    key_pause = cycles;
    while (key_pause != 0)
      step_clk();
  endtask

  // A table change: keys from now on see the old or the new column by the edge of its write
  task automatic begin_transition(int c, int old_column, int new_column);
    step_clk();
    command_transition[c] = new_transition(old_column, new_column, int'(command_words[c][0][27:24]));
    current_transition = command_transition[c];
  endtask

  // Once the write is done, keys see the new column whatever their timing
  task automatic end_transition();
    int tr;
    tr = current_transition;
    if (tr < 0)
      return;
    while (transition_write[tr] == NEVER || clk_edge <= transition_write[tr])
      step_clk();
    step_clk();
    current_column = transition_new[tr];
    current_transition = -1;
  endtask

  // A command sent through the host queue, and its write awaited
  task automatic write_command(int c);
    host_push(c);
    wait_host();
  endtask

  // Send a command with its header at one ring edge exactly, optionally cut after a
  // number of words, and wait until its header is back
  task automatic pin_command(int c, int edge_index, int cut);
    pin_pair(c, edge_index, cut, -1, NEVER);
  endtask

  // Two commands at two ring edges, the first optionally cut after some words. A
  // ring reset may take them, and otherwise each header must be back.
  task automatic pin_pair(int first, int first_edge, int cut, int second, int second_edge);
    int resets;
    resets = ring_resets + (ring_reset_left > 0);
    pinned_command = first;
    pinned_edge = first_edge;
    pinned_cut = cut;
    follow_command = second;
    follow_edge = second_edge;
    wait_ring_edge((second >= 0 ? second_edge : first_edge) + 2);
    if (ring_resets + (ring_reset_left > 0) == resets &&
        (!command_done[first] || (second >= 0 && !command_done[second])))
      fail($sformatf("pinned commands did not leave at ring edges %0d and %0d", first_edge, second_edge));
    if (pinned_command == first || pinned_command == second)
      pinned_command = -1;
    if (follow_command == second)
      follow_command = -1;
  endtask

  // The next free edge, with the partition idle and nothing else on the ring
  task automatic pin_next(int c);
    wait_host();
    pin_command(c, ring_edge + 2, -1);
  endtask

  function automatic int copy_command(int c);
    int index;
    index = new_command(load_lines[0], 0, 1'b0);
    for (int w = 0; w < 5; w++)
      command_words[index][w] = command_words[c][w];
    command_length[index] = command_length[c];
    command_transition[index] = command_transition[c];
    return index;
  endfunction

  // After a ring reset the host forgets the command it waited for and sends a copy, and
  // before it the last taken command, where that one's write may have been lost
  task automatic recover_ring();
    int c;
    if (host_waiting) begin
      host_queue[host_head] = copy_command(host_queue[host_head]);
      host_waiting = 1'b0;
    end
    c = last_taken;
    if (c >= 0 && (command_transition[c] < 0 || command_transition[c] == current_transition)) begin
      host_head = (host_head + MAX_COMMANDS - 1) % MAX_COMMANDS;
      host_queue[host_head] = copy_command(c);
    end
  endtask

  task automatic wait_request_seen();
    while (!core_request_seen)
      step_clk();
  endtask

  task automatic core_reset(int cycles);
    step_clk();
    core_reset_left = cycles;
    while (core_reset_left != 0)
      step_clk();
  endtask

  task automatic ring_reset(int cycles);
    step_ring();
    ring_reset_left = cycles;
    while (ring_reset_left != 0)
      step_ring();
  endtask

  // Both resets at their minimum length from time 0. rst_n is sampled at 0 from the
  // first clk edge and ring_rst_n from the first ring edge.
  task automatic power_up();
    core_reset_first = 1;
    core_reset_last = -1;
    core_reset_left = core_reset_cycles - 1;
    ring_reset_first = 1;
    ring_reset_last = -1;
    ring_reset_left = RING_RESET_CYCLES - 1;
    match_check_from = 2;
    ring_check_from = 3;
    match_check = 1'b1;
    ring_check = 1'b1;
    while (core_reset_left != 0 || ring_reset_left != 0)
      step_clk();
  endtask

  task automatic load_table();
    table_known = 1'b0;
    fillers_on = 1'b1;
    for (int i = 0; i < load_count; i++)
      host_push(load_command(i));
    wait_host();
    fillers_on = 1'b0;
    wait_clk(4);
    step_clk();
    table_known = 1'b1;
    current_column = 0;
    current_transition = -1;
  endtask

  // Runs

  // Keys that end at every label and every level, then deep and random keys, back to
  // back and with idle cycles
  task automatic test_lookups();
    load_table();
    use_keys(GROUP_LABELS, GROUP_DEPTHS);
    run_keys(key_set_size, 30);
    run_keys(key_set_size, 0);
    key_shuffle = 1'b1;
    use_keys(GROUP_DEEP, GROUP_DEEP);
    run_keys(1500, 0);
    run_keys(600, 50);
    use_keys(GROUP_LABELS, GROUP_RANDOM);
    run_keys(2000, 20);
    run_keys(1000, 0);
  endtask

  // One table change and its undoing, seen by the keys of its group. The change goes
  // in through the idle cycles of the keys, and the undoing waits under back-to-back
  // keys and goes in at a single idle cycle.
  task automatic edit_round(int group);
    int c;
    int r;
    use_keys(group, group);
    key_shuffle = 1'b1;
    start_keys(-1, 30);
    wait_clk(30);
    c = edit_command(group, 0);
    begin_transition(c, 0, 1);
    write_command(c);
    end_transition();
    wait_clk(40);
    start_keys(-1, 0);
    wait_clk(20);
    c = edit_command(group, 1);
    begin_transition(c, 1, 0);
    host_push(c);
    wait_request_seen();

    // Busy while the keys hold the write back
    r = load_command(pick(TEST_STREAM, load_count));
    command_expect[r] = 0;
    pin_command(r, ring_edge + 2, -1);
    wait_clk(pick(TEST_STREAM, 20));
    pause_keys(1);
    wait_host();
    end_transition();
    wait_clk(40);
    drain();
  endtask

  // A header some edges after a taken one, with no key and nothing else on the ring
  task automatic busy_probe(int first, int second, int offset, int expected);
    int a;
    int b;
    int start;
    wait_host();
    a = load_command(first);
    b = load_command(second);
    command_expect[a] = 1;
    command_expect[b] = expected;
    start = ring_edge + 2;
    pin_pair(a, start, -1, b, start + command_length[a] - 2 + offset);
    if (!command_taken[b])
      write_command(copy_command(b));
    wait_host();
  endtask

  function automatic int load_line_of(int memory, int which);
    int found;
    found = 0;
    for (int i = 0; i < load_count; i++)
      if (int'(load_lines[i][155:152]) == memory) begin
        if (found == which)
          return i;
        found++;
      end
    return 0;
  endfunction

  // Variants of a table change that must all leave the table as it was, then the change
  task automatic untaken_round(int group);
    int c;
    int v;
    int memory;
    int length;
    use_keys(group, group);
    key_shuffle = 1'b1;
    start_keys(-1, 25);
    c = edit_command(group, 0);
    memory = int'(command_words[c][0][27:24]);
    begin_transition(c, 0, 1);
    for (int variant = 0; variant < 7; variant++) begin
      v = copy_command(c);
      case (variant)
        0: command_words[v][0][31] = 1'b1;
        1: command_words[v][0][30:28] = part_id + 3'(1 + pick(TEST_STREAM, 7));
        2: command_words[v][0][27:24] = 4'd14;
        3: command_words[v][0][27:24] = 4'd15;
        4: begin
          length = memory == 0 || memory == 7 ? 1 + pick(TEST_STREAM, 3) :
                   memory <= 6 ? 2 * pick(TEST_STREAM, 2) : pick(TEST_STREAM, 3);
          command_words[v][0][15:14] = 2'(length);
          command_length[v] = length + 2;
          for (int w = 1; w < 5; w++)
            if (w >= command_length[c])
              command_words[v][w] = {1'b0, part_id, 4'(memory), 8'(w), 16'd0};
        end
        default: ;
      endcase
      if (variant < 5) begin
        command_expect[v] = 0;
        pin_next(v);
      end
      else begin
        // Cut by a word with valid at 0: taken, never written, and the partition free
        // for a header right after the cut
        wait_host();
        command_expect[v] = 1;
        length = 1 + pick(TEST_STREAM, command_length[c] - 1);
        pin_pair(v, ring_edge + 2, length, variant == 6 ? c : -1, ring_edge + 3 + length);
      end
      wait_clk(40);
    end
    wait_host();
    end_transition();
    wait_clk(40);
    c = edit_command(group, 1);
    begin_transition(c, 1, 0);
    write_command(c);
    end_transition();
    wait_clk(30);
    drain();
  endtask

  task automatic test_commands();
    int memory;
    load_table();

    // The busy window at every memory: a header right after the data words, one n + 7
    // edges after a taken header of length field n, and one n + 8 edges after it
    for (memory = 0; memory < MEMORIES; memory++) begin
      busy_probe(load_line_of(memory, 0), load_line_of(memory, 1), 7, 0);
      busy_probe(load_line_of(memory, 2), load_line_of(memory, 3), 8, 1);
    end
    busy_probe(load_line_of(1, 4), load_line_of(0, 4), 2, 0);
    busy_probe(load_line_of(8, 4), load_line_of(7, 4), 5, 0);

    // ring_hold at the header's edge refuses it, and at the edges around it does not
    for (int round = 0; round < 2; round++) begin
      int c;
      wait_host();
      c = load_command(load_line_of(round * 7, 5));
      command_expect[c] = round;
      hold_edge = ring_edge + 2 + round;
      pin_command(c, ring_edge + 2, -1);
      hold_edge = -1;
      if (!command_taken[c])
        write_command(copy_command(c));
    end

    // Untaken and cut commands change nothing
    untaken_round(GROUP_EDIT);
    untaken_round(GROUP_EDIT + 3);
    untaken_round(GROUP_EDIT + 7);
    untaken_round(GROUP_EDIT + 8);

    // Every illegal length at every memory, and the unused memory codes, with data words
    // that would be taken if they were framed as headers
    for (memory = 0; memory < 16; memory++)
      for (int length = 0; length < 4; length++) begin
        int v;
        logic [31:0] header;
        v = copy_command(load_command(load_line_of(memory < MEMORIES ? memory : 0, 0)));
        header = command_words[v][0];
        header[27:24] = 4'(memory);
        header[15:14] = 2'(length);
        if (header_legal(header))
          continue;
        command_words[v][0] = header;
        command_length[v] = length + 2;
        for (int w = 1; w < 5; w++)
          command_words[v][w] = {1'b0, part_id, 4'd0, 8'(w), 16'd0};
        command_expect[v] = 0;
        pin_next(v);
      end

    // A change and its undoing at every memory
    for (int group = GROUP_EDIT; group_exists(group); group++)
      edit_round(group);

    // Rewrites of loaded words under keys, with ring_hold at random and fillers
    use_keys(GROUP_LABELS, GROUP_RANDOM);
    key_shuffle = 1'b1;
    start_keys(-1, 40);
    fillers_on = 1'b1;
    hold_percent = 30;
    for (int i = 0; i < 120; i++)
      host_push(load_command(pick(TEST_STREAM, load_count)));
    wait_host();
    hold_percent = 0;
    fillers_on = 1'b0;
    drain();
  endtask

  task automatic test_errors();
    load_table();
    for (int group = GROUP_ERROR; group_exists(group); group++)
      edit_round(group);
    use_keys(GROUP_LABELS, GROUP_DEEP);
    key_shuffle = 1'b1;
    run_keys(1000, 10);
  endtask

  // A core reset at its minimum length under keys and ring traffic, with a change of the
  // table on its way in one of several ways, hitting fields in the reset, a key in the
  // cycle after the reset that must be lost and one in the next that must not
  task automatic core_reset_round(int group, int variant, int cycles);
    int c;
    int r;
    use_keys(group, group);
    key_shuffle = 1'b1;
    hit_in_reset = 1'b1;
    keys_after_reset = 1;
    quiet_after_reset = variant % 2 == 1 ? 24 : 0;
    start_keys(-1, variant % 3 == 0 ? 20 : 0);
    fillers_on = 1'b1;
    wait_clk(30);
    c = edit_command(group, 0);
    begin_transition(c, 0, 1);
    case (variant % 5)
      0: begin
        // Held under back-to-back keys
        start_keys(-1, 0);
        host_push(c);
        wait_request_seen();
        wait_clk(pick(TEST_STREAM, 8));
        core_reset(cycles);
      end
      1: begin
        // Taken while the core is in reset
        fork
          core_reset(cycles);
          begin
            wait_clk(pick(TEST_STREAM, cycles / 2));
            host_push(c);
          end
        join
      end
      2: begin
        // Written just before the reset, whose acknowledge the reset clears
        stop_keys();
        host_push(c);
        while (!command_written[c])
          step_clk();
        wait_clk(pick(TEST_STREAM, 6));
        start_keys(-1, 0);
        core_reset(cycles);
      end
      3: begin
        // ring_hold up through the reset refuses the command
        hold_level = 1'b1;
        fork
          core_reset(cycles);
          begin
            wait_ring(1);
            r = copy_command(c);
            command_expect[r] = 0;
            pin_command(r, ring_edge + 2, -1);
          end
        join
        hold_level = 1'b0;
        host_push(c);
      end
      default: begin
        core_reset(cycles);
        host_push(c);
      end
    endcase
    // A command at the first ring edge after the reset
    r = load_command(pick(TEST_STREAM, load_count));
    pinned_command = r;
    pinned_edge = 0;
    wait_clk(60);
    start_keys(-1, 25);
    wait_host();
    fillers_on = 1'b0;
    end_transition();
    wait_clk(30);
    c = edit_command(group, 1);
    begin_transition(c, 1, 0);
    write_command(c);
    end_transition();
    wait_clk(30);
    drain();
    hit_in_reset = 1'b0;
    keys_after_reset = 0;
    quiet_after_reset = 0;
  endtask

  // Core resets of one to four cycles with no command held, under back-to-back keys
  // that hit. Their data registers still hold real keys when the reset ends, so a
  // valid bit that the reset fails to clear shows as a vector in the quiet spell.
  task automatic short_reset_round(int cycles);
    wait_host();
    wait_ring(16);
    use_keys(GROUP_LABELS, GROUP_LABELS);
    key_shuffle = 1'b1;
    hit_in_reset = 1'b1;
    quiet_after_reset = 24;
    start_keys(-1, 0);
    wait_clk(30);
    core_reset(cycles);
    wait_clk(40);
    drain();
    hit_in_reset = 1'b0;
    quiet_after_reset = 0;
  endtask

  // A core reset while keys that meet an uncorrectable node error come out back to
  // back, so that the reset must clear match_error as well as the vector
  task automatic error_reset_round(int group);
    int c;
    use_keys(group, group);
    key_shuffle = 1'b1;
    c = edit_command(group, 0);
    begin_transition(c, 0, 1);
    write_command(c);
    end_transition();
    start_keys(-1, 0);
    wait_clk(LATENCY + 8 + pick(TEST_STREAM, 8));
    core_reset(core_reset_cycles);
    wait_clk(40);
    drain();
    c = edit_command(group, 1);
    begin_transition(c, 1, 0);
    write_command(c);
    end_transition();
    wait_clk(30);
  endtask

  // A core reset a few cycles after a write, before the ring side has seen its
  // acknowledge. The reset clears the acknowledge, so the partition stays busy
  // through the reset, and a header pinned inside it must come back as the busy
  // rule says.
  task automatic acknowledge_round(int group);
    int c;
    int r;
    int line;
    use_keys(group, group);
    key_shuffle = 1'b1;
    stop_keys();
    wait_host();
    wait_ring(16);
    c = edit_command(group, 0);
    begin_transition(c, 0, 1);
    host_push(c);
    while (!command_written[c])
      step_clk();
    wait_clk(pick(TEST_STREAM, 4));
    line = load_line_of((int'(command_words[c][0][27:24]) + 1) % MEMORIES, 0);
    fork
      core_reset(core_reset_cycles);
      begin
        wait_ring(1 + pick(TEST_STREAM, 2));
        r = load_command(line);
        pin_command(r, ring_edge + 2, -1);
      end
    join
    wait_host();
    end_transition();
    wait_clk(30);
    start_keys(-1, 20);
    wait_clk(60);
    drain();
    c = edit_command(group, 1);
    begin_transition(c, 1, 0);
    write_command(c);
    end_transition();
    wait_clk(30);
  endtask

  task automatic test_core_reset();
    load_table();
    for (int group = GROUP_ERROR; group < GROUP_ERROR + 6; group++)
      error_reset_round(group);
    for (int round = 0; round < 6; round++)
      acknowledge_round(GROUP_EDIT + round);
    for (int round = 0; round < 15; round++)
      core_reset_round(GROUP_EDIT + round % 14, round, core_reset_cycles);
    core_reset_round(GROUP_EDIT + 5, 0, $rtoi(150.0 / period_ns));
    core_reset_round(GROUP_EDIT + 9, 2, $rtoi(150.0 / period_ns));
    for (int cycles = 1; cycles <= 4; cycles++)
      short_reset_round(cycles);
  endtask

  // A ring reset at its minimum length under back-to-back keys, at an offset from the
  // header of a table change, with one idle key cycle 24 ring cycles after that header.
  // The host resends the change as the first word carried after the reset, behind a
  // word that the reset must take.
  task automatic ring_reset_round(int group, int offset);
    int c;
    int r;
    int start;
    use_keys(group, group);
    key_shuffle = 1'b1;
    start_keys(-1, 0);
    wait_clk(30);
    c = edit_command(group, 0);
    begin_transition(c, 0, 1);
    wait_host();
    fillers_on = 1'b1;
    start = ring_edge + 3;
    fork
      pin_command(c, start, -1);
      begin
        wait_ring_edge(start + 24);
        pause_keys(1);
      end
      begin
        wait_ring_edge(start + offset - 2);
        r = copy_command(c);
        command_expect[r] = 1;
        resend_after_reset = r;
        ring_reset(RING_RESET_CYCLES);
        wait_ring(3);
      end
    join
    wait_ring(20);
    fillers_on = 1'b0;
    start_keys(-1, 30);
    wait_host();
    end_transition();
    wait_clk(30);
    c = edit_command(group, 1);
    begin_transition(c, 1, 0);
    write_command(c);
    end_transition();
    wait_clk(30);
    drain();
  endtask

  task automatic test_ring_reset();
    load_table();
    for (int offset = 0; offset < 36; offset++)
      ring_reset_round(GROUP_EDIT + offset % 14, offset);
  endtask

  // Both resets under back-to-back keys while a taken change waits for its memory. With
  // the ring reset inside the core reset the request is gone before the core leaves
  // reset, and keys must see the old word until the host resends the change.
  task automatic both_round(int group, int ring_delay, int cycles);
    int c;
    use_keys(group, group);
    key_shuffle = 1'b1;
    hit_in_reset = 1'b1;
    keys_after_reset = 1;
    start_keys(-1, 0);
    wait_clk(30);
    c = edit_command(group, 0);
    begin_transition(c, 0, 1);
    host_push(c);
    wait_request_seen();
    wait_clk(4);
    fork
      core_reset(cycles);
      begin
        wait_clk(ring_delay);
        ring_reset(RING_RESET_CYCLES);
      end
    join
    wait_clk(80);
    recover_ring();
    start_keys(-1, 30);
    wait_host();
    end_transition();
    wait_clk(30);
    c = edit_command(group, 1);
    begin_transition(c, 1, 0);
    write_command(c);
    end_transition();
    wait_clk(30);
    drain();
    hit_in_reset = 1'b0;
    keys_after_reset = 0;
  endtask

  task automatic test_both_resets();
    int cycles;
    load_table();
    cycles = core_reset_cycles;
    both_round(GROUP_EDIT, 2, cycles + 10);
    both_round(GROUP_EDIT + 7, 1, cycles + 6);
    both_round(GROUP_EDIT + 3, 0, cycles);
    both_round(GROUP_EDIT + 8, 2, cycles);
    both_round(GROUP_EDIT, cycles / 2, cycles);
    both_round(GROUP_EDIT + 5, cycles - 4, cycles);
    both_round(GROUP_EDIT + 9, cycles - 1, cycles);
    both_round(GROUP_EDIT + 13, cycles + 3, cycles);
  endtask

  // Random values on every input, then both resets at their minimum length, with rst_n
  // rising after ring_rst_n. The tables start unknown and are loaded before any key is
  // checked, and then core resets under keys give whatever the pipeline holds a chance
  // to show after each reset.
  task automatic test_random_start();
    random_inputs = 1'b1;
    #(24.0);
    step_ring();
    random_inputs = 1'b0;
    ring_reset_first = -1;
    core_reset_first = -1;
    ring_reset_left = RING_RESET_CYCLES;
    core_reset_left = core_reset_cycles + 1;
    while (ring_reset_first < 0 || core_reset_first < 0)
      step_clk();
    ring_check_from = ring_reset_first + 2;
    match_check_from = core_reset_first + 1;
    ring_check = 1'b1;
    match_check = 1'b1;
    while (core_reset_left != 0 || ring_reset_left != 0)
      step_clk();
    load_table();
    use_keys(GROUP_LABELS, GROUP_DEEP);
    key_shuffle = 1'b1;
    run_keys(600, 20);
    for (int round = 0; round < 10; round++) begin
      hit_in_reset = round % 2 == 0;
      quiet_after_reset = round % 3 == 0 ? 30 : 0;
      keys_after_reset = 1;
      start_keys(-1, round % 4 == 0 ? 30 : 0);
      wait_clk(20 + pick(TEST_STREAM, 20));
      core_reset(core_reset_cycles);
      wait_clk(60);
      if (round % 3 == 1) begin
        ring_reset(RING_RESET_CYCLES);
        recover_ring();
      end
      drain();
    end
    hit_in_reset = 1'b0;
    keys_after_reset = 0;
    quiet_after_reset = 0;
    core_reset_round(GROUP_EDIT + 4, 1, core_reset_cycles);
    both_round(GROUP_EDIT + 2, 2, core_reset_cycles + 8);
  endtask

  // Rounds of every kind in random order, on random groups and at random phases
  task automatic test_traffic();
    int group;
    int kind;
    int variant;
    int cycles;
    load_table();
    for (int round = 0; round < 24; round++) begin
      group = GROUP_EDIT + pick(TEST_STREAM, 14);
      // Draws one at a time, since simulators evaluate arguments in different orders
      kind = pick(TEST_STREAM, 5);
      variant = pick(TEST_STREAM, 36);
      cycles = core_reset_cycles + pick(TEST_STREAM, 10);
      case (kind)
        0: edit_round(group);
        1: core_reset_round(group, variant % 5, cycles);
        2: ring_reset_round(group, variant);
        3: both_round(group, variant % (core_reset_cycles + 6), cycles);
        default: edit_round(GROUP_ERROR + variant % 14);
      endcase
    end
    use_keys(GROUP_LABELS, GROUP_RANDOM);
    key_shuffle = 1'b1;
    run_keys(1500, 15);
  endtask

  // A run passes only if it checked what it is for
  function automatic void require(string what, int count, int least);
    if (count < least)
      fail($sformatf("%s: %0d, expected at least %0d", what, count, least));
  endfunction

  function automatic void check_minimums();
    require("vectors checked", vectors_checked, 1000);
    require("hits checked", hits_checked, 1000);
    require("cycles checked at 0", zeros_checked, 10000);
    require("commands taken", commands_taken, load_count);
    require("commands forwarded", commands_forwarded, 1000);
    require("data words checked", data_words, 5000);
    if (unknown_skipped != 0)
      fail($sformatf("%0d keys on unknown tables", unknown_skipped));
    case (test_name)
      "commands": require("commands refused", commands_refused, 50);
      "errors": require("errors checked", errors_checked, 100);
      "core_reset": begin
        require("core resets", core_resets, 25);
        require("keys lost", keys_lost, 200);
        require("errors checked", errors_checked, 20);
      end
      "ring_reset": require("ring resets", ring_resets, 30);
      "both_resets": begin
        require("core resets", core_resets, 8);
        require("ring resets", ring_resets, 8);
        require("keys lost", keys_lost, 100);
      end
      "random_start": begin
        require("core resets", core_resets, 10);
        require("keys lost", keys_lost, 100);
      end
      "traffic": begin
        require("core resets", core_resets, 5);
        require("ring resets", ring_resets, 5);
        require("errors checked", errors_checked, 1);
      end
      default: ;
    endcase
  endfunction

  // Watchdog
  initial begin
    real limit_ns;
    if (!$value$plusargs("watchdog_ns=%f", limit_ns))
      limit_ns = 5.0e5;
    #(limit_ns);
    $display("host queue %0d, waiting %0d, emitting %0d, busy %0d, keys left %0d", host_size(), host_waiting,
             emit_command, node_busy(), keys_left);
    fail($sformatf("watchdog at %0.0f ns", limit_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // Main sequence
  initial begin
    int seed;
    int part;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "lookups";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("part_id=%d", part))
      part = 0;
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 5;
    random_state[KEY_STREAM] = 64'h9e3779b97f4a7c15 ^ 64'(seed);
    random_state[RING_STREAM] = 64'hc2b2ae3d27d4eb4f ^ (64'(seed) << 17);
    random_state[TEST_STREAM] = 64'h165667b19e3779f9 ^ (64'(seed) << 33);
    part_id = 3'(part);
    errors = 0;
    command_count = 0;
    filler_next = 0;
    transition_count = 0;
    current_transition = -1;
    current_column = 0;
    table_known = 1'b0;
    clk_edge = 0;
    ring_edge = 0;
    for (int i = 0; i < HISTORY; i++) begin
      hist_rst[i] = 1'b0;
      hist_valid[i] = 1'b0;
      hist_key[i] = -1;
      hist_transition[i] = -1;
      hist_column[i] = 0;
      hist_field[i] = '0;
      ring_hist_rst[i] = 1'b0;
      ring_hist_valid[i] = 1'b0;
      ring_hist_data[i] = '0;
      ring_hist_hold[i] = 1'b0;
      ring_hist_command[i] = -1;
      ring_hist_header[i] = 1'b0;
      expect_out_valid[i] = 1'b0;
      expect_out_data[i] = '0;
      expect_out_command[i] = -1;
      expect_out_header[i] = 1'b0;
      expect_out_addressed[i] = 1'b0;
    end
    node_reset_q = 1'b1;
    node_valid = 1'b0;
    node_data = '0;
    node_command = -1;
    node_remaining = 0;
    node_hold = 1'b0;
    node_capturing = 1'b0;
    node_complete = 1'b0;
    node_request = 1'b0;
    node_ack_sync = 1'b0;
    node_ack_seen = 1'b0;
    node_take = 1'b0;
    node_is_header = 1'b0;
    node_is_data = 1'b0;
    node_last_word = 1'b0;
    held_memory = 0;
    held_command = -1;
    held_transition = -1;
    core_reset_q = 1'b1;
    core_request_sync = 1'b0;
    core_request_seen = 1'b0;
    core_ack = 1'b0;
    writes_done = 0;
    match_check = 1'b0;
    ring_check = 1'b0;
    match_check_from = NEVER;
    ring_check_from = NEVER;
    keys_sent = 0;
    keys_lost = 0;
    vectors_checked = 0;
    hits_checked = 0;
    errors_checked = 0;
    zeros_checked = 0;
    unknown_skipped = 0;
    key_set_size = 0;
    key_set_next = 0;
    key_shuffle = 1'b0;
    key_gap = 0;
    keys_on = 1'b0;
    keys_left = 0;
    key_pause = 0;
    core_reset_left = 0;
    core_reset_first = -1;
    core_reset_last = -100;
    core_resets = 0;
    hit_in_reset = 1'b0;
    keys_after_reset = 0;
    quiet_after_reset = 0;
    random_inputs = 1'b0;
    ring_reset_left = 0;
    ring_reset_first = -1;
    ring_reset_last = -100;
    ring_resets = 0;
    commands_taken = 0;
    commands_refused = 0;
    commands_forwarded = 0;
    data_words = 0;
    host_head = 0;
    host_tail = 0;
    host_waiting = 1'b0;
    fillers_on = 1'b0;
    hold_percent = 0;
    hold_level = 1'b0;
    emit_command = -1;
    emit_word = 0;
    emit_stop = 0;
    pinned_command = -1;
    pinned_edge = NEVER;
    pinned_cut = -1;
    follow_command = -1;
    follow_edge = NEVER;
    decoy_edge = -1;
    resend_after_reset = -1;
    quiet_edge = -1;
    hold_edge = -1;
    last_taken = -1;

    read_cases();
    hit_key_count = 0;
    for (int i = 0; i < key_count; i++)
      if (key_group(i) == GROUP_LABELS) begin
        hit_keys[hit_key_count] = i;
        hit_key_count++;
      end

    if (test_name != "random_start")
      power_up();
    case (test_name)
      "lookups": test_lookups();
      "commands": test_commands();
      "errors": test_errors();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "random_start": test_random_start();
      "traffic": test_traffic();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    wait_host();
    wait_ring(4);
    $display("%s: part_id %0d, %0d keys, %0d lost to core resets, %0d vectors checked (%0d hits, %0d errors), %0d cycles checked at 0, %0d keys on unknown tables",
             test_name, part_id, keys_sent, keys_lost, vectors_checked, hits_checked, errors_checked, zeros_checked, unknown_skipped);
    $display("%s: %0d commands taken, %0d refused, %0d forwarded, %0d table writes, %0d core resets, %0d ring resets",
             test_name, commands_taken, commands_refused, commands_forwarded, writes_done, core_resets, ring_resets);
    check_minimums();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
