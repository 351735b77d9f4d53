// Reset controller for the core and the ring
//
// A core reset first raises ring_hold, so that no partition takes a new
// command. After ring_hold has been up for eight ring cycles, which covers
// the partition's input register and the longest command, the request is
// passed to clk and the core enters reset. On release the core leaves reset
// first, and ring_hold falls once the ring side has seen that. The ring reset
// is synchronized on its own and never touches the core.
module pcl_reset_control (
    input  wire clk,
    input  wire ring_clk,
    input  wire rst_n,
    input  wire ring_rst_n,

    output reg  core_reset,
    output reg  part_rst_n,
    output reg  ring_reset,
    output reg  part_ring_rst_n,
    output reg  ring_hold
);

    // Ring side
    wire core_pin_high;
    wire ring_pin_high;
    wire core_in_reset;

    pcl_sync u_core_pin_sync (
        .clk (ring_clk),
        .d   (rst_n),
        .q   (core_pin_high)
    );

    pcl_sync u_ring_pin_sync (
        .clk (ring_clk),
        .d   (ring_rst_n),
        .q   (ring_pin_high)
    );

    pcl_sync u_core_state_sync (
        .clk (ring_clk),
        .d   (core_reset),
        .q   (core_in_reset)
    );

    wire       core_request = ~core_pin_high;
    reg  [7:0] drain_q;
    reg        hold_done_q;
    reg        seen_reset_q;

    // Each term is forced by core_request, so a random start settles while rst_n is low
    always @(posedge ring_clk) begin
        ring_hold <= core_request | (ring_hold & ~(seen_reset_q & ~core_in_reset));
        drain_q <= ring_hold ? {drain_q[6:0], 1'b1} : 8'd0;
        hold_done_q <= ring_hold & drain_q[7] & (core_request | ~seen_reset_q);
        seen_reset_q <= ring_hold & (seen_reset_q | (hold_done_q & core_in_reset));
    end

    always @(posedge ring_clk) begin
        ring_reset <= ~ring_pin_high;
        part_ring_rst_n <= ring_pin_high;
    end

    // Core side
    wire hold_done_seen;

    pcl_sync u_hold_done_sync (
        .clk (clk),
        .d   (hold_done_q),
        .q   (hold_done_seen)
    );

    always @(posedge clk) begin
        core_reset <= hold_done_seen;
        part_rst_n <= ~hold_done_seen;
    end

endmodule
