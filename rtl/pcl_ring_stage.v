// Ring register at the top's entry and exit
module pcl_ring_stage (
    input  wire        ring_clk,
    input  wire        reset,
    input  wire        in_valid,
    input  wire [31:0] in_data,
    output reg         out_valid,
    output reg  [31:0] out_data
);

    always @(posedge ring_clk) begin
        if (reset)
            out_valid <= 1'b0;
        else
            out_valid <= in_valid;
        out_data <= in_data;
    end

endmodule
