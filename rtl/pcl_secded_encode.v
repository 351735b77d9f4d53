// SEC-DED encoder for a node word
module pcl_secded_encode (
    input  wire [56:0] payload,
    output wire [63:0] word
);

`include "pcl_secded.vh"

    localparam [63:0] MASK_0 = secded_mask(0);
    localparam [63:0] MASK_1 = secded_mask(1);
    localparam [63:0] MASK_2 = secded_mask(2);
    localparam [63:0] MASK_3 = secded_mask(3);
    localparam [63:0] MASK_4 = secded_mask(4);
    localparam [63:0] MASK_5 = secded_mask(5);
    localparam [63:0] MASK_6 = secded_mask(6);

    wire [63:0] padded = {7'd0, payload};
    wire [6:0]  check;

    assign check[0] = ^(padded & MASK_0);
    assign check[1] = ^(padded & MASK_1);
    assign check[2] = ^(padded & MASK_2);
    assign check[3] = ^(padded & MASK_3);
    assign check[4] = ^(padded & MASK_4);
    assign check[5] = ^(padded & MASK_5);
    assign check[6] = ^(padded & MASK_6);

    assign word = {check, payload};

endmodule
