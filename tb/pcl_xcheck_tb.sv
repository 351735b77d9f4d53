// Four-state check of pcl_top: no control output unknown after the resets
`timescale 1ns/1ps
`include "pcl_config.vh"

module pcl_xcheck_tb;

    localparam RULE_BITS = $clog2(`PCL_RULES);
    localparam KEYS = 64;

    // Ports
    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;
    reg key_valid = 1'b0;
    reg [255:0] key_data = 256'd0;
    reg [15:0] key_tag = 16'd0;
    reg ring_in_valid = 1'b0;
    reg [31:0] ring_in_data = 32'd0;

    wire result_valid;
    wire result_hit;
    wire result_error;
    wire [RULE_BITS-1:0] result_rule;
    wire [15:0] result_tag;
    wire ring_out_valid;
    wire [31:0] ring_out_data;
    wire [15:0] scan_out;

    // Half periods of 472 and 471 ps give 943 ps, where #0.4715 would round
    // to 472 ps at the 1 ps precision
    always begin
        #0.472 clk = 1'b1;
        #0.471 clk = 1'b0;
    end

    always #2.0 ring_clk = ~ring_clk;

    pcl_top dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .key_valid      (key_valid),
        .key_data       (key_data),
        .key_tag        (key_tag),
        .result_valid   (result_valid),
        .result_hit     (result_hit),
        .result_error   (result_error),
        .result_rule    (result_rule),
        .result_tag     (result_tag),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (16'd0),
        .scan_out       (scan_out)
    );

    // Watchdog
    initial begin
        #20000;
        $display("XCHECK FAIL: watchdog at %t", $time);
        $error("watchdog");
        $finish;
    end

    // Both resets at their minimum lengths from time 0, released between
    // the ring clock's rising edges
    reg checking = 1'b0;
    reg command_sent = 1'b0;
    reg started_unknown = 1'b0;
    integer errors = 0;
    integer core_cycles = 0;
    integer ring_cycles = 0;
    integer results = 0;
    integer headers = 0;
    integer k;

    initial begin
        #12.0;
        ring_rst_n = 1'b1;
        #52.0;
        rst_n = 1'b1;
        checking = 1'b1;

        // One root write to partition 3 once the ring takes commands again
        repeat (20) @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = {1'b0, 3'd3, 4'd0, 8'h55, 2'd0, 14'd0};
        command_sent = 1'b1;
        @(negedge ring_clk);
        ring_in_data = 32'h0002_0a00;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 32'd0;
        repeat (30) @(negedge ring_clk);

        // Keys on tables that were never written
        for (k = 0; k < KEYS; k = k + 1) begin
            @(negedge clk);
            key_valid = 1'b1;
            key_data = {8{32'h0a0b_0c0d}};
            key_tag = k[15:0] + 16'd1;
        end
        @(negedge clk);
        key_valid = 1'b0;
        repeat (60) @(negedge clk);

        if (!started_unknown) begin
            $display("XCHECK FAIL: result_valid was known before any reset, so nothing was checked");
            $error("no unknown start");
        end else if (errors == 0 && results == KEYS && headers == 1) begin
            $display("XCHECK PASS: %0d clk and %0d ring_clk cycles checked, %0d results, header returned",
                     core_cycles, ring_cycles, results);
        end else begin
            $display("XCHECK FAIL: %0d unknown outputs, %0d of %0d results, %0d headers returned",
                     errors, results, KEYS, headers);
            $error("four-state check failed");
        end
        $finish;
    end

    // The check means something only if the design starts unknown
    initial begin
        @(posedge clk);
        started_unknown = $isunknown(result_valid);
    end

    // Result outputs. A result's own fields may be unknown because the
    // tables were never written, but nothing else may be.
    always @(posedge clk) begin
        if (checking) begin
            core_cycles = core_cycles + 1;
            if (result_valid === 1'b1)
                results = results + 1;
            if ($isunknown(result_valid)) begin
                errors = errors + 1;
                $display("unknown result_valid at %t", $time);
            end
            if (result_valid === 1'b0 && $isunknown({result_hit, result_error, result_rule, result_tag})) begin
                errors = errors + 1;
                $display("unknown result outputs without a result at %t: hit %b error %b rule %b tag %b",
                         $time, result_hit, result_error, result_rule, result_tag);
            end
        end
    end

    // Ring outputs, and the header of the one command on its way back
    always @(posedge ring_clk) begin
        if (checking) begin
            ring_cycles = ring_cycles + 1;
            if ($isunknown(ring_out_valid) || (ring_out_valid && $isunknown(ring_out_data))) begin
                errors = errors + 1;
                $display("unknown ring output at %t: valid %b data %h", $time, ring_out_valid, ring_out_data);
            end
            if (command_sent && ring_out_valid === 1'b1 && headers == 0) begin
                headers = headers + 1;
                $display("header returned at %t: %h (taken %b)", $time, ring_out_data, ring_out_data[31]);
            end
        end
    end

endmodule
