// Valid and tag delay line beside the lookup pipeline
module pcl_tag_delay #(
    parameter STAGES = 21
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        in_valid,
    input  wire [15:0] in_tag,
    output wire        out_valid,
    output wire [15:0] out_tag
);

    reg [STAGES-1:0] valid_q;
    reg [15:0]       tag_q [0:STAGES-1];

    integer i;

    always @(posedge clk) begin
        if (reset)
            valid_q <= {STAGES{1'b0}};
        else
            valid_q <= {valid_q[STAGES-2:0], in_valid};
        tag_q[0] <= in_tag;
        for (i = 1; i < STAGES; i = i + 1)
            tag_q[i] <= tag_q[i-1];
    end

    assign out_valid = valid_q[STAGES-1];
    assign out_tag = tag_q[STAGES-1];

endmodule
