`include "pcl_config.vh"

// Registered AND of two rule vectors, with their error flags
module pcl_vector_and (
    input  wire                  clk,
    input  wire [`PCL_RULES-1:0] in_vector_a,
    input  wire                  in_error_a,
    input  wire [`PCL_RULES-1:0] in_vector_b,
    input  wire                  in_error_b,
    output reg  [`PCL_RULES-1:0] out_vector,
    output reg                   out_error
);

    always @(posedge clk) begin
        out_vector <= in_vector_a & in_vector_b;
        out_error <= in_error_a | in_error_b;
    end

endmodule
