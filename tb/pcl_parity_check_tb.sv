`timescale 1ns/1ps

// Key parity check at its own ports, against a model of the flags in flight
//
// A key sampled at edge e flags error after edge e + STAGES - 1 (STAGES edges
// after the top's key register), unless reset is sampled at 1 from e to there.
module pcl_parity_check_tb;

  localparam int LONG = 20;
  localparam int SHORT = 3;
  localparam int RANDOM_CYCLES = 6000;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic key_valid = 1'b0;
  logic [255:0] key_data = '0;
  logic [7:0] key_parity = '0;
  wire [1:0] error;

  always #0.5 clk = ~clk;

  pcl_parity_check #(
    .STAGES (LONG)
  ) dut (
    .clk        (clk),
    .reset      (reset),
    .key_valid  (key_valid),
    .key_data   (key_data),
    .key_parity (key_parity),
    .error      (error[0])
  );

  pcl_parity_check #(
    .STAGES (SHORT)
  ) dut_short (
    .clk        (clk),
    .reset      (reset),
    .key_valid  (key_valid),
    .key_data   (key_data),
    .key_parity (key_parity),
    .error      (error[1])
  );

  // Random numbers
  int unsigned state = 32'h2468_ace1;

  function automatic int unsigned next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned pick(int unsigned limit);
    return next_random() % limit;
  endfunction

  // Field checks, counted rather than XORed
  function automatic logic [7:0] even_parity(logic [255:0] data);
    logic [7:0] parity;
    for (int field = 0; field < 8; field++)
      parity[field] = 1'($countones(data[32 * field +: 32]) % 2);
    return parity;
  endfunction

  function automatic bit key_bad(logic [255:0] data, logic [7:0] parity);
    return (even_parity(data) ^ parity) != 8'd0;
  endfunction

  // What each edge sampled: reset, key_valid and a bad field
  logic [2:0] sampled[$];
  int bad_keys = 0;
  int hidden_bad_keys = 0;
  int reset_edges = 0;
  int failures = 0;

  always @(posedge clk) begin
    sampled.push_back({reset, key_valid, key_bad(key_data, key_parity)});
    reset_edges += reset;
    if (!reset && key_valid && key_bad(key_data, key_parity))
      bad_keys++;
    if (!key_valid && key_bad(key_data, key_parity))
      hidden_bad_keys++;
  end

  function automatic string sampled_at(int edge_number);
    logic [2:0] inputs;
    if (edge_number < 1)
      return "before the first edge";
    inputs = sampled[edge_number - 1];
    return $sformatf("edge %0d sampled reset %b key_valid %b bad field %b",
                     edge_number, inputs[2], inputs[1], inputs[0]);
  endfunction

  function automatic bit reset_between(int first, int last);
    for (int edge_number = first; edge_number <= last; edge_number++)
      if (edge_number >= 1 && sampled[edge_number - 1][2])
        return 1;
    return 0;
  endfunction

  // Model and check of each line
  for (genvar line = 0; line < 2; line++) begin : g_line
    localparam int STAGES = line == 0 ? LONG : SHORT;

    int flagged[$];
    int edge_number = 0;
    bit expected = 1'b0;
    int checks = 0;
    int flags = 0;
    int pushed = 0;
    int lost = 0;

    always @(posedge clk) begin
      edge_number++;
      while (flagged.size() > 0 && flagged[0] <= edge_number - STAGES)
        void'(flagged.pop_front());
      if (reset) begin
        lost += flagged.size();
        flagged.delete();
      end else if (key_valid && key_bad(key_data, key_parity)) begin
        flagged.push_back(edge_number);
        pushed++;
      end
      expected = flagged.size() > 0 && flagged[0] == edge_number - STAGES + 1;
    end

    always @(negedge clk) begin
      if (edge_number > 0) begin
        checks++;
        flags += error[line] === 1'b1;
        if (error[line] !== expected) begin
          failures++;
          if (failures <= 10)
            $display("PARITY FAIL %0.3fns STAGES=%0d error %b after edge %0d, expected %b (%s, reset in between %b)",
                     $realtime, STAGES, error[line], edge_number, expected,
                     sampled_at(edge_number - STAGES + 1),
                     reset_between(edge_number - STAGES + 2, edge_number));
        end
      end
    end
  end

  // Stimulus, one key a cycle, driven at the falling edge to keep clear of
  // the sampling. A field in both masks has two bits inverted and stays good.
  task automatic send_key(bit valid, logic [7:0] parity_flips, logic [7:0] data_flips,
                          int bit_index = -1, bit in_reset = 1'b0);
    logic [255:0] data;
    logic [7:0] parity;
    int position;
    for (int word = 0; word < 8; word++)
      data[32 * word +: 32] = next_random();
    parity = even_parity(data) ^ parity_flips;
    for (int field = 0; field < 8; field++)
      if (data_flips[field]) begin
        position = 32 * field + (bit_index < 0 ? pick(32) : bit_index);
        data[position] = ~data[position];
      end
    @(negedge clk);
    key_valid = valid;
    key_data = data;
    key_parity = parity;
    reset = in_reset;
  endtask

  task automatic send_good(int count);
    repeat (count) send_key(1'b1, 8'h00, 8'h00);
  endtask

  task automatic send_random(bit in_reset);
    bit valid;
    logic [7:0] parity_flips;
    logic [7:0] data_flips;
    valid = pick(8) != 0;
    parity_flips = pick(3) == 0 ? 8'(pick(256)) : 8'h00;
    data_flips = pick(3) == 0 ? 8'(pick(256)) : 8'h00;
    send_key(valid, parity_flips, data_flips, -1, in_reset);
  endtask

  task automatic send_flipped(bit valid);
    logic [7:0] parity_flips;
    parity_flips = 8'(pick(256));
    send_key(valid, parity_flips, 8'(pick(256)));
  endtask

  initial begin
    // Reset, then good keys
    repeat (3) send_key(1'b1, 8'h00, 8'h00, -1, 1'b1);
    send_good(8);

    // Each field alone: its parity bit, its lowest, highest and a random data bit
    for (int field = 0; field < 8; field++) begin
      send_key(1'b1, 8'(1 << field), 8'h00);
      send_good(1);
      send_key(1'b1, 8'h00, 8'(1 << field), 0);
      send_good(1);
      send_key(1'b1, 8'h00, 8'(1 << field), 31);
      send_good(1);
      send_key(1'b1, 8'h00, 8'(1 << field));
      send_good(1);
    end

    // Several fields together, and fields inverted twice
    send_key(1'b1, 8'hff, 8'h00);
    send_key(1'b1, 8'h00, 8'hff);
    send_key(1'b1, 8'h81, 8'h18);
    send_key(1'b1, 8'h0f, 8'h0f);
    send_key(1'b1, 8'hff, 8'hff);
    send_key(1'b1, 8'h0f, 8'h03);
    for (int count = 0; count < 16; count++)
      send_flipped(1'b1);
    send_good(LONG + 2);

    // Bad keys without key_valid, between valid ones
    for (int field = 0; field < 8; field++) begin
      send_key(1'b0, 8'(1 << field), 8'h00);
      send_key(1'b0, 8'h00, 8'(1 << field));
      send_key(1'b1, 8'(1 << field), 8'h00);
      send_key(1'b0, 8'hff, 8'h00);
    end
    repeat (LONG + 2) send_flipped(1'b0);

    // One bad key alone, for the stage count
    send_key(1'b1, 8'h10, 8'h00);
    repeat (LONG + 2) send_key(1'b0, 8'h00, 8'h00);

    // Reset with a bad key at every place in the line: sampled at the reset
    // edge, and 1 to LONG + 1 edges before it. The key right after the reset
    // must come through.
    for (int ahead = 0; ahead <= LONG + 1; ahead++) begin
      if (ahead == 0) begin
        send_key(1'b1, 8'h01, 8'h00, -1, 1'b1);
      end else begin
        send_key(1'b1, 8'(1 << (ahead % 8)), 8'h00);
        send_good(ahead - 1);
        send_key(1'b1, 8'hff, 8'h00, -1, 1'b1);
      end
      send_key(1'b1, 8'h00, 8'h80);
      send_good(LONG + 1);
    end

    // Reset held for several edges under a stream of bad keys
    repeat (LONG / 2) send_key(1'b1, 8'(1 + pick(255)), 8'h00);
    repeat (4) send_key(1'b1, 8'(1 + pick(255)), 8'h00, -1, 1'b1);
    repeat (LONG + 4) send_key(1'b1, 8'h00, 8'(1 + pick(255)));
    send_good(LONG + 2);

    // Random keys, back to back and with gaps, and random resets
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      int unsigned choice;
      choice = pick(64);
      case (choice)
        0: repeat (1 + pick(4)) send_random(1'b1);
        1, 2, 3: repeat (1 + pick(6)) send_flipped(1'b0);
        default: send_random(1'b0);
      endcase
    end
    repeat (LONG + 2) send_key(1'b0, 8'h00, 8'h00);
    @(negedge clk);

    // Results
    if (g_line[0].flags != g_line[0].pushed - g_line[0].lost || g_line[1].flags != g_line[1].pushed - g_line[1].lost) begin
      $display("PARITY FAIL %0.3fns flags shown and sent differ: %0d of %0d and %0d of %0d", $realtime,
               g_line[0].flags, g_line[0].pushed - g_line[0].lost, g_line[1].flags, g_line[1].pushed - g_line[1].lost);
      failures++;
    end
    if (g_line[0].lost < 50 || g_line[1].lost < 20 || hidden_bad_keys < 100 || bad_keys < 500) begin
      $display("PARITY FAIL %0.3fns too few cases: %0d and %0d flags lost, %0d bad keys without key_valid, %0d bad keys",
               $realtime, g_line[0].lost, g_line[1].lost, hidden_bad_keys, bad_keys);
      failures++;
    end
    if (failures == 0)
      $display("PARITY PASS: STAGES=%0d %0d edges %0d flags %0d lost in reset, STAGES=%0d %0d edges %0d flags %0d lost in reset, %0d bad keys, %0d bad keys without key_valid, %0d edges in reset",
               LONG, g_line[0].checks, g_line[0].flags, g_line[0].lost,
               SHORT, g_line[1].checks, g_line[1].flags, g_line[1].lost,
               bad_keys, hidden_bad_keys, reset_edges);
    else
      $display("PARITY FAIL %0.3fns %0d checks failed", $realtime, failures);
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("PARITY FAIL %0.3fns watchdog", $realtime);
    $finish;
  end

endmodule
