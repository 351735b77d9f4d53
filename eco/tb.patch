diff -ruN a/tb/pcl_tb.sv b/tb/pcl_tb.sv
--- a/tb/pcl_tb.sv
+++ b/tb/pcl_tb.sv
@@ -54,6 +54,10 @@
   // Expected result of a key whose table is unknown: valid and tag alone are checked
   localparam logic [15:0] ANY_RESULT = 16'hffff;
 
+  // The parity cases are read from the patched copy of the sources, because
+  // tests/cases keeps release 1.0's files as they were.
+  localparam string PARITY_CASES = "build/pcl_top_eco1/src/tests/cases";
+
   // Clocks
   real period_ns;
   real clk_high_ns;
@@ -85,6 +89,7 @@
   logic key_valid;
   logic [255:0] key_data;
   logic [15:0] key_tag;
+  logic [7:0] key_parity;
   wire result_valid;
   wire result_hit;
   wire result_error;
@@ -107,6 +112,7 @@
     .key_valid(key_valid),
     .key_data(key_data),
     .key_tag(key_tag),
+    .key_parity(key_parity),
     .result_valid(result_valid),
     .result_hit(result_hit),
     .result_error(result_error),
@@ -129,7 +135,8 @@
   localparam int KEY_STREAM = 0;
   localparam int RING_STREAM = 1;
   localparam int TEST_STREAM = 2;
-  logic [63:0] random_state [3];
+  localparam int PARITY_STREAM = 3;
+  logic [63:0] random_state [4];
 
   function automatic logic [31:0] next_random(int stream);
     logic [63:0] state;
@@ -163,11 +170,12 @@
     end
   endtask
 
-  // Cases
+  // Cases. A parity case line has the mask of its inverted parity bits in front, and
+  // the older key files, which lack it, read as 0 there.
   logic [167:0] commands [MAX_COMMANDS];
   int load_count;
   int command_count;
-  logic [327:0] keys [MAX_KEYS];
+  logic [335:0] keys [MAX_KEYS];
   int key_count;
   logic [335:0] rules [MAX_RULES];
   int rule_count;
@@ -270,6 +278,13 @@
     return 16'h0000;
   endfunction
 
+  function automatic logic [7:0] good_parity(logic [255:0] key);
+    logic [7:0] parity;
+    for (int field = 0; field < 8; field++)
+      parity[field] = ^key[32*field +: 32];
+    return parity;
+  endfunction
+
   function automatic logic [31:0] field_from_rule(int rule, int field, logic [31:0] noise);
     int length;
     length = int'(rule_length(rule, field));
@@ -299,6 +314,7 @@
   int key_set_size;
   int key_set_next;
   bit key_set_shuffle;
+  int bad_parity_keys;
   int state_old;
   int state_new;
   int transition;
@@ -447,6 +463,7 @@
     slot = clk_cycle % SLOTS;
     slot_valid[slot] = 1'b0;
     send = 1'b0;
+    key_parity <= 8'(next_random(PARITY_STREAM));
     if (drive_noise) begin
       key_valid <= next_random(KEY_STREAM) % 2 == 0;
       key_data <= random_wide(KEY_STREAM);
@@ -504,7 +521,9 @@
     int key_transition;
     logic [255:0] key;
     logic [15:0] expected;
+    logic [7:0] faults;
     index = -1;
+    faults = '0;
     key_transition = transition;
     if (key_mode == MODE_FILE) begin
       if (key_set_shuffle)
@@ -514,6 +533,7 @@
         key_set_next = (key_set_next + 1) % key_set_size;
       end
       key = keys[index][319:64];
+      faults = keys[index][335:328];
       for (int state = 0; state < 4; state++)
         slot_expect[slot][state] = keys[index][63 - 16*state -: 16];
       if (keys[index][327:320] >= CHECK_GROUP) begin
@@ -564,6 +584,9 @@
     key_valid <= 1'b1;
     key_data <= key;
     key_tag <= tag_next;
+    key_parity <= good_parity(key) ^ faults;
+    if (faults != 0)
+      bad_parity_keys++;
     slot_valid[slot] = 1'b1;
     slot_tag[slot] = tag_next;
     slot_key[slot] = index;
@@ -1507,6 +1530,106 @@
     run_keys(MODE_FILE, 800, 20);
   endtask
 
+  // The first key sampled at the given clk edge, counted as clk_cycle counts them
+  task automatic start_keys_at(int sample_edge, int count);
+    if (clk_cycle > sample_edge - 2)
+      fail($sformatf("keys start after clk edge %0d", sample_edge));
+    while (clk_cycle < sample_edge - 2)
+      @(negedge clk);
+    start_keys(MODE_FILE, count, 0);
+  endtask
+
+  // Keys with bad parity in one field and in several, next to and together with node
+  // errors, and as the first keys after each reset. Group 3 holds bad keys alone,
+  // whose result doesn't depend on the table, so they also go before it is loaded.
+  task automatic test_parity();
+    read_commands("tests/cases/main_load.mem", {PARITY_CASES, "/parity_commands.mem"});
+    read_keys({PARITY_CASES, "/parity_keys.mem"});
+
+    // First keys after both resets, on empty tables
+    use_keys(3, 3);
+    start_keys_at(core_rise_edge + result_cycle, key_set_size);
+    wait_keys();
+    drain();
+    load_table();
+
+    // Every field alone and several together, back to back, with idle cycles, and shuffled
+    use_keys(1, 1);
+    run_keys(MODE_FILE, key_set_size, 0);
+    run_keys(MODE_FILE, key_set_size, 30);
+    key_set_shuffle = 1'b1;
+    run_keys(MODE_FILE, 2 * key_set_size, 0);
+
+    // A node error in each half of the merge, in the same keys as bad parity and next to them
+    @(posedge ring_clk);
+    queue_group(1, EXPECT_AUTO);
+    wait_ring_idle();
+    wait_clk(40);
+    set_state(1, 1);
+    use_keys(2, 2);
+    key_set_shuffle = 1'b0;
+    run_keys(MODE_FILE, key_set_size, 0);
+    key_set_shuffle = 1'b1;
+    run_keys(MODE_FILE, 3 * key_set_size, 0);
+    @(posedge ring_clk);
+    queue_group(2, EXPECT_AUTO);
+    wait_ring_idle();
+    wait_clk(40);
+    set_state(0, 0);
+    run_keys(MODE_FILE, key_set_size, 0);
+
+    // Core reset under back-to-back keys, with bad keys alone from the rise, so that the
+    // first keys to give a result after the reset are bad
+    use_keys(1, 1);
+    start_keys(MODE_FILE, -1, 0);
+    wait_clk(40);
+    #(0.3);
+    core_reset(CORE_RESET_NS);
+    use_keys(3, 3);
+    key_set_shuffle = 1'b0;
+    wait_clk(result_cycle + 20);
+    use_keys(1, 2);
+    key_set_shuffle = 1'b1;
+    wait_clk(200);
+    drain();
+
+    // Core reset with no keys, then the first key at the first clk edge that must give a result
+    core_reset(CORE_RESET_NS);
+    use_keys(3, 3);
+    key_set_shuffle = 1'b0;
+    start_keys_at(core_rise_edge + result_cycle, key_set_size);
+    wait_keys();
+    use_keys(1, 2);
+    key_set_shuffle = 1'b1;
+    run_keys(MODE_FILE, 200, 0);
+
+    // Ring reset under back-to-back keys, then with no keys and bad keys right after the rise.
+    // The host's resends wait for the idle cycles that follow.
+    start_keys(MODE_FILE, -1, 0);
+    wait_clk(40);
+    #(0.5);
+    ring_reset(RING_RESET_NS);
+    use_keys(3, 3);
+    key_set_shuffle = 1'b0;
+    wait_clk(30);
+    use_keys(1, 2);
+    key_set_shuffle = 1'b1;
+    key_gap = 30;
+    wait_recovered();
+    wait_ring_idle();
+    drain();
+    ring_reset(RING_RESET_NS);
+    use_keys(3, 3);
+    key_set_shuffle = 1'b0;
+    run_keys(MODE_FILE, key_set_size, 0);
+    wait_recovered();
+    wait_ring_idle();
+    use_keys(1, 2);
+    key_set_shuffle = 1'b1;
+    run_keys(MODE_FILE, 200, 20);
+    $display("parity: %0d keys with bad parity", bad_parity_keys);
+  endtask
+
   // Watchdog
   initial begin
     real limit_ns;
@@ -1532,6 +1655,7 @@
     random_state[KEY_STREAM] = 64'h9e3779b97f4a7c15 ^ 64'(seed);
     random_state[RING_STREAM] = 64'hc2b2ae3d27d4eb4f ^ (64'(seed) << 17);
     random_state[TEST_STREAM] = 64'h165667b19e3779f9 ^ (64'(seed) << 33);
+    random_state[PARITY_STREAM] = 64'hd6e8feb86659fd93 ^ (64'(seed) << 41);
     errors = 0;
     if (!$value$plusargs("core_keep_ns=%f", keep_ns))
       keep_ns = 20.0;
@@ -1564,6 +1688,7 @@
     results_seen = 0;
     keys_sent = 0;
     keys_lost = 0;
+    bad_parity_keys = 0;
     first_result_cycle = -1;
     first_key_cycle = -1;
     core_reset_seen = 1'b0;
@@ -1611,6 +1736,7 @@
     key_valid = 1'b0;
     key_data = '0;
     key_tag = '0;
+    key_parity = '0;
     ring_in_valid = 1'b0;
     ring_in_data = '0;
     scan_en = 1'b0;
@@ -1631,6 +1757,7 @@
         "ring_reset": test_ring_reset();
         "held_core_reset": test_held_core_reset();
         "both_resets": test_both_resets();
+        "parity": test_parity();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
diff -ruN a/tb/pcl_xcheck_tb.sv b/tb/pcl_xcheck_tb.sv
--- a/tb/pcl_xcheck_tb.sv
+++ b/tb/pcl_xcheck_tb.sv
@@ -15,6 +15,7 @@
     reg key_valid = 1'b0;
     reg [255:0] key_data = 256'd0;
     reg [15:0] key_tag = 16'd0;
+    wire [7:0] key_parity;
     reg ring_in_valid = 1'b0;
     reg [31:0] ring_in_data = 32'd0;
 
@@ -36,6 +37,14 @@
 
     always #2.0 ring_clk = ~ring_clk;
 
+    // Good parity on every field
+    genvar f;
+    generate
+        for (f = 0; f < 8; f = f + 1) begin : g_parity
+            assign key_parity[f] = ^key_data[32 * f +: 32];
+        end
+    endgenerate
+
     pcl_top dut (
         .clk            (clk),
         .ring_clk       (ring_clk),
@@ -44,6 +53,7 @@
         .key_valid      (key_valid),
         .key_data       (key_data),
         .key_tag        (key_tag),
+        .key_parity     (key_parity),
         .result_valid   (result_valid),
         .result_hit     (result_hit),
         .result_error   (result_error),
