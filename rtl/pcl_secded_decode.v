// SEC-DED corrector for a node word
//
// The syndrome is the XOR of the columns of the set bits. An odd syndrome
// names one bit, which is inverted; an even non-zero one is a double error.
// Only the 47 payload bits that the trie reads are corrected.
module pcl_secded_decode (
    input  wire [63:0] word,
    output wire [46:0] payload,
    output wire        uncorrectable
);

`include "pcl_secded.vh"

    localparam [63:0] MASK_0 = secded_mask(0);
    localparam [63:0] MASK_1 = secded_mask(1);
    localparam [63:0] MASK_2 = secded_mask(2);
    localparam [63:0] MASK_3 = secded_mask(3);
    localparam [63:0] MASK_4 = secded_mask(4);
    localparam [63:0] MASK_5 = secded_mask(5);
    localparam [63:0] MASK_6 = secded_mask(6);

    wire [6:0] syndrome;

    assign syndrome[0] = ^(word & MASK_0);
    assign syndrome[1] = ^(word & MASK_1);
    assign syndrome[2] = ^(word & MASK_2);
    assign syndrome[3] = ^(word & MASK_3);
    assign syndrome[4] = ^(word & MASK_4);
    assign syndrome[5] = ^(word & MASK_5);
    assign syndrome[6] = ^(word & MASK_6);

    genvar d;
    generate
        for (d = 0; d < 47; d = d + 1) begin : g_correct
            wire [6:0] column;
            assign column = {MASK_6[d], MASK_5[d], MASK_4[d], MASK_3[d], MASK_2[d], MASK_1[d], MASK_0[d]};
            assign payload[d] = word[d] ^ (syndrome == column);
        end
    endgenerate

    assign uncorrectable = (syndrome != 7'd0) & ~(^syndrome);

endmodule
