`include "pcl_config.vh"

// Packet classifier top
//
// The key is registered at the west edge and each 32-bit field goes to its
// own partition. The eight rule vectors come back 18 cycles later and are
// ANDed in three steps along the spine, the lowest set bit is found in each
// 64-bit group, and the result register at the east edge picks the first
// group. Valid and tag travel in a delay line beside the merge.
module pcl_top (
    input  wire                          clk,
    input  wire                          ring_clk,
    input  wire                          rst_n,
    input  wire                          ring_rst_n,

    input  wire                          key_valid,
    input  wire [255:0]                  key_data,
    input  wire [15:0]                   key_tag,

    output wire                          result_valid,
    output wire                          result_hit,
    output wire                          result_error,
    output wire [$clog2(`PCL_RULES)-1:0] result_rule,
    output wire [15:0]                   result_tag,

    input  wire                          ring_in_valid,
    input  wire [31:0]                   ring_in_data,
    output wire                          ring_out_valid,
    output wire [31:0]                   ring_out_data,

    input  wire                          scan_en,
    input  wire                          test_mode,
    input  wire [15:0]                   scan_in,
    output wire [15:0]                   scan_out
);

    localparam RULES = `PCL_RULES;

    // Resets
    wire core_reset;
    wire part_rst_n;
    wire ring_reset;
    wire part_ring_rst_n;
    wire ring_hold;

    pcl_reset_control u_reset_control (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (rst_n),
        .ring_rst_n      (ring_rst_n),
        .core_reset      (core_reset),
        .part_rst_n      (part_rst_n),
        .ring_reset      (ring_reset),
        .part_ring_rst_n (part_ring_rst_n),
        .ring_hold       (ring_hold)
    );

    // Key register
    reg         key_valid_q;
    reg [255:0] key_data_q;
    reg [15:0]  key_tag_q;

    always @(posedge clk) begin
        if (core_reset)
            key_valid_q <= 1'b0;
        else
            key_valid_q <= key_valid;
        key_data_q <= key_data;
        key_tag_q <= key_tag;
    end

    // Ring entry and exit; the partitions are chained 0, 1, 2, 3, 7, 6, 5, 4
    wire        hop_valid [0:8];
    wire [31:0] hop_data  [0:8];

    pcl_ring_stage u_ring_entry (
        .ring_clk  (ring_clk),
        .reset     (ring_reset),
        .in_valid  (ring_in_valid),
        .in_data   (ring_in_data),
        .out_valid (hop_valid[0]),
        .out_data  (hop_data[0])
    );

    pcl_ring_stage u_ring_exit (
        .ring_clk  (ring_clk),
        .reset     (ring_reset),
        .in_valid  (hop_valid[8]),
        .in_data   (hop_data[8]),
        .out_valid (ring_out_valid),
        .out_data  (ring_out_data)
    );

    // Partitions
    wire [RULES-1:0] match_vector [0:7];
    wire [7:0]       match_error;

    // Scan: chains 0 to 7 are the partitions' clk chains, and chains 8 and
    // 9 their ring_clk chains in ring order, four partitions each. Chains
    // 10 to 15 are the top's own flops, which scan insertion stitches after
    // placement.
    wire [7:0] ring_scan_in;
    wire [7:0] ring_scan_out;

    assign ring_scan_in = {ring_scan_out[6:4], scan_in[9], ring_scan_out[2:0], scan_in[8]};
    assign scan_out[9:8] = {ring_scan_out[7], ring_scan_out[3]};
    assign scan_out[15:10] = 6'b000000;

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_field
            localparam HOP = (p < 4) ? p : 11 - p;

            pcl_field u_field (
                .clk            (clk),
                .ring_clk       (ring_clk),
                .rst_n          (part_rst_n),
                .ring_rst_n     (part_ring_rst_n),
                .part_id        (p[2:0]),
                .ring_hold      (ring_hold),
                .field_valid    (key_valid_q),
                .field_data     (key_data_q[32 * p +: 32]),
                .match_vector   (match_vector[p]),
                .match_error    (match_error[p]),
                .ring_in_valid  (hop_valid[HOP]),
                .ring_in_data   (hop_data[HOP]),
                .ring_out_valid (hop_valid[HOP + 1]),
                .ring_out_data  (hop_data[HOP + 1]),
                .scan_en        (scan_en),
                .test_mode      (test_mode),
                .scan_in        ({ring_scan_in[HOP], scan_in[p]}),
                .scan_out       ({ring_scan_out[HOP], scan_out[p]})
            );
        end
    endgenerate

    // Column merge: partitions k and k+4 face each other across the spine
    wire [RULES-1:0] column_vector [0:3];
    wire [3:0]       column_error;

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_column
            pcl_vector_and u_column (
                .clk         (clk),
                .in_vector_a (match_vector[p]),
                .in_error_a  (match_error[p]),
                .in_vector_b (match_vector[p + 4]),
                .in_error_b  (match_error[p + 4]),
                .out_vector  (column_vector[p]),
                .out_error   (column_error[p])
            );
        end
    endgenerate

    // Half merge
    wire [RULES-1:0] half_vector [0:1];
    wire [1:0]       half_error;

    pcl_vector_and u_half_west (
        .clk         (clk),
        .in_vector_a (column_vector[0]),
        .in_error_a  (column_error[0]),
        .in_vector_b (column_vector[1]),
        .in_error_b  (column_error[1]),
        .out_vector  (half_vector[0]),
        .out_error   (half_error[0])
    );

    pcl_vector_and u_half_east (
        .clk         (clk),
        .in_vector_a (column_vector[2]),
        .in_error_a  (column_error[2]),
        .in_vector_b (column_vector[3]),
        .in_error_b  (column_error[3]),
        .out_vector  (half_vector[1]),
        .out_error   (half_error[1])
    );

    // Final AND and group priority
    wire [RULES/64-1:0]     group_hit;
    wire [6*(RULES/64)-1:0] group_index;
    wire                    group_error;

    pcl_group_priority u_priority (
        .clk         (clk),
        .in_vector_a (half_vector[0]),
        .in_error_a  (half_error[0]),
        .in_vector_b (half_vector[1]),
        .in_error_b  (half_error[1]),
        .group_hit   (group_hit),
        .group_index (group_index),
        .error       (group_error)
    );

    // Valid and tag beside the merge, edges 2 to 22
    wire        delayed_valid;
    wire [15:0] delayed_tag;

    pcl_tag_delay #(
        .STAGES (21)
    ) u_tag_delay (
        .clk       (clk),
        .reset     (core_reset),
        .in_valid  (key_valid_q),
        .in_tag    (key_tag_q),
        .out_valid (delayed_valid),
        .out_tag   (delayed_tag)
    );

    pcl_result_register u_result (
        .clk          (clk),
        .reset        (core_reset),
        .in_valid     (delayed_valid),
        .in_tag       (delayed_tag),
        .group_hit    (group_hit),
        .group_index  (group_index),
        .in_error     (group_error),
        .result_valid (result_valid),
        .result_hit   (result_hit),
        .result_error (result_error),
        .result_rule  (result_rule),
        .result_tag   (result_tag)
    );

endmodule
