`include "pcl_config.vh"

// Result array and rule vector read after the longest match
module pcl_result_stage (
    input  wire                   clk,
    input  wire                   reset,
    input  wire                   test_mode,

    input  wire                   in_valid,
    input  wire                   in_found,
    input  wire [7:0]             in_best,
    input  wire                   in_error,

    input  wire                   write_result,
    input  wire [`PCL_RULES/128-1:0] write_rule,
    input  wire [7:0]             write_address,
    input  wire [31:0]            write_data,
    input  wire [127:0]           write_vector,

    output reg                    label_valid,
    output reg  [`PCL_RULES-1:0]  match_vector,
    output reg                    match_error
);

    localparam RULE_SRAMS = `PCL_RULES / 128;

    // Result array
    wire [31:0] label_entry;
    reg         label_hit;
    reg         label_error;

    pcl_sram_256x32 u_result (
        .clk        (clk),
        .enable     ((in_valid & in_found & ~in_error & ~test_mode) | write_result),
        .write      (write_result),
        .address    (write_result ? write_address : in_best),
        .write_data (write_data),
        .read_data  (label_entry)
    );

    always @(posedge clk) begin
        if (reset)
            label_valid <= 1'b0;
        else
            label_valid <= in_valid;
        label_hit <= in_found & ~in_error;
        label_error <= in_error;
    end

    // Rule vector
    wire [`PCL_RULES-1:0] rule_bits;
    reg                   vector_valid;
    reg                   vector_hit;
    reg                   vector_error;

    genvar j;
    generate
        for (j = 0; j < RULE_SRAMS; j = j + 1) begin : g_rule
            pcl_sram_256x128 u_rule (
                .clk        (clk),
                .enable     ((label_valid & label_hit & ~test_mode) | write_rule[j]),
                .write      (write_rule[j]),
                .address    (write_rule[j] ? write_address : label_entry[7:0]),
                .write_data (write_vector),
                .read_data  (rule_bits[128 * j +: 128])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (reset)
            vector_valid <= 1'b0;
        else
            vector_valid <= label_valid;
        vector_hit <= label_hit;
        vector_error <= label_error;
    end

    // Output register, zero without a match
    always @(posedge clk) begin
        if (reset | ~(vector_valid & vector_hit))
            match_vector <= {`PCL_RULES{1'b0}};
        else
            match_vector <= rule_bits;
        if (reset)
            match_error <= 1'b0;
        else
            match_error <= vector_valid & vector_error;
    end

endmodule
