`timescale 1ns/1ps

// Held command of one ring node under random ring traffic
//
// The core side of the partition reads the node's held command across the
// clock crossing while the request is up, and until its acknowledge is
// back. This bench drives the node's ports alone: random commands to every
// partition, taken and untaken headers, ring holds and ring resets on
// ring_clk, and a core side on clk that answers each request after a random
// delay. At every edge of both clocks, the held command must not move while
// the request or the acknowledge is up.
module pcl_ring_node_tb;

  localparam int PART = 3;
  localparam int RING_CYCLES = 20000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_hold = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic acknowledge = 1'b0;

  wire ring_out_valid;
  wire [31:0] ring_out_data;
  wire request;
  wire [3:0] command_memory;
  wire [7:0] command_address;
  wire [127:0] command_data;
  wire command_masked;

  always #0.4715 clk = ~clk;
  always #2.0 ring_clk = ~ring_clk;

  pcl_ring_node dut (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .part_id         (3'(PART)),
    .ring_hold       (ring_hold),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .acknowledge     (acknowledge),
    .request         (request),
    .command_memory  (command_memory),
    .command_address (command_address),
    .command_data    (command_data),
    .command_masked  (command_masked)
  );

  // Random numbers
  int unsigned state = 32'h1234_5678;

  function automatic int unsigned next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned pick(int unsigned limit);
    return next_random() % limit;
  endfunction

  // Core side: the request through two flops, the acknowledge after a random
  // delay, and back down once the request has gone
  logic [1:0] request_sync = '0;
  int unsigned wait_cycles = 0;

  always @(posedge clk) begin
    request_sync <= {request_sync[0], request};
    if (request_sync[1] && !acknowledge) begin
      if (wait_cycles == 0) begin
        acknowledge <= 1'b1;
        wait_cycles <= pick(6);
      end else begin
        wait_cycles <= wait_cycles - 1;
      end
    end else if (!request_sync[1] && acknowledge) begin
      acknowledge <= 1'b0;
    end
  end

  // Check
  logic [140:0] held;
  wire [140:0] command = {command_memory, command_address, command_masked, command_data};
  logic armed = 1'b0;
  int failures = 0;
  int requests = 0;
  int passing_headers = 0;
  int previous_request = 0;

  always @(posedge clk or posedge ring_clk) begin
    if (armed && (request === 1'b1 || acknowledge === 1'b1) && command !== held) begin
      failures++;
      if (failures <= 5)
        $display("NODE FAIL at %0t: held command moved (address %h to %h, memory %h to %h)",
                 $time, held[136:129], command[136:129], held[140:137], command[140:137]);
    end
    held = command;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      armed <= 1'b1;
    if (request === 1'b1 && previous_request == 0)
      requests++;
    previous_request <= (request === 1'b1);
  end

  // Ring traffic
  task automatic send_word(input logic [31:0] word);
    ring_in_valid <= 1'b1;
    ring_in_data <= word;
    @(posedge ring_clk);
  endtask

  task automatic send_command();
    logic [1:0] length;
    logic [3:0] memory;
    logic [2:0] part;
    part = pick(3) == 0 ? 3'(pick(8)) : 3'(PART);
    memory = 4'(pick(14));
    length = (memory == 0 || memory == 7) ? 2'd0 : (pick(2) == 0 ? 2'd1 : 2'd3);
    if (pick(16) == 0)
      length = 2'(pick(4));
    if (request === 1'b1)
      passing_headers++;
    send_word({1'(pick(8) == 0), part, memory, 8'(pick(256)), length, 14'd0});
    for (int word = 0; word <= length; word++)
      send_word(next_random());
  endtask

  initial begin
    repeat (4) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    for (int cycle = 0; cycle < RING_CYCLES; cycle++) begin
      case (pick(40))
        0: begin
          ring_rst_n <= 1'b0;
          ring_in_valid <= 1'b0;
          repeat (3 + pick(4)) @(posedge ring_clk);
          ring_rst_n <= 1'b1;
        end
        1: ring_hold <= ~ring_hold;
        default: begin
          if (pick(3) == 0) begin
            ring_in_valid <= 1'b0;
            @(posedge ring_clk);
          end else begin
            send_command();
          end
        end
      endcase
    end
    ring_in_valid <= 1'b0;
    repeat (40) @(posedge ring_clk);

    if (requests < 100 || passing_headers < 100) begin
      $display("NODE FAIL: too few cases, %0d requests and %0d headers passing under a request",
               requests, passing_headers);
      failures++;
    end
    if (failures == 0)
      $display("NODE PASS: %0d requests, %0d headers passed while a command was held", requests, passing_headers);
    else
      $display("NODE FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule
