`include "pcl_config.vh"

// Final AND and the lowest set bit of each 64-bit group
module pcl_group_priority (
    input  wire                          clk,
    input  wire [`PCL_RULES-1:0]         in_vector_a,
    input  wire                          in_error_a,
    input  wire [`PCL_RULES-1:0]         in_vector_b,
    input  wire                          in_error_b,
    output reg  [`PCL_RULES/64-1:0]      group_hit,
    output reg  [6*(`PCL_RULES/64)-1:0]  group_index,
    output reg                           error
);

    localparam GROUPS = `PCL_RULES / 64;

    function [5:0] lowest_set;
        input [63:0] bits;
        integer i;
        begin
            lowest_set = 6'd0;
            for (i = 63; i >= 0; i = i - 1)
                if (bits[i])
                    lowest_set = i[5:0];
        end
    endfunction

    wire [`PCL_RULES-1:0] matched = in_vector_a & in_vector_b;

    integer g;

    always @(posedge clk) begin
        for (g = 0; g < GROUPS; g = g + 1) begin
            group_hit[g] <= |matched[64 * g +: 64];
            group_index[6 * g +: 6] <= lowest_set(matched[64 * g +: 64]);
        end
        error <= in_error_a | in_error_b;
    end

endmodule
