`include "pcl_config.vh"

// Group select and the result output register
module pcl_result_register (
    input  wire                          clk,
    input  wire                          reset,
    input  wire                          in_valid,
    input  wire [15:0]                   in_tag,
    input  wire [`PCL_RULES/64-1:0]      group_hit,
    input  wire [6*(`PCL_RULES/64)-1:0]  group_index,
    input  wire                          in_error,
    output reg                           result_valid,
    output reg                           result_hit,
    output reg                           result_error,
    output reg  [$clog2(`PCL_RULES)-1:0] result_rule,
    output reg  [15:0]                   result_tag
);

    localparam GROUPS = `PCL_RULES / 64;
    localparam RULE_BITS = $clog2(`PCL_RULES);

    // Lowest group with a match
    reg [RULE_BITS-1:0] first_rule;
    integer rule_index;
    integer g;

    always @(*) begin
        rule_index = 0;
        for (g = GROUPS - 1; g >= 0; g = g - 1)
            if (group_hit[g])
                rule_index = 64 * g + {26'd0, group_index[6 * g +: 6]};
        first_rule = rule_index[RULE_BITS-1:0];
    end

    wire hit = in_valid & ~in_error & (|group_hit);

    always @(posedge clk) begin
        if (reset) begin
            result_valid <= 1'b0;
            result_hit <= 1'b0;
            result_error <= 1'b0;
            result_rule <= {RULE_BITS{1'b0}};
            result_tag <= 16'd0;
        end else begin
            result_valid <= in_valid;
            result_hit <= hit;
            result_error <= in_valid & in_error;
            result_rule <= hit ? first_rule : {RULE_BITS{1'b0}};
            result_tag <= in_valid ? in_tag : 16'd0;
        end
    end

endmodule
