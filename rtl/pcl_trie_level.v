// One stride-4 level of the tree-bitmap walk
//
// The node SRAM is read at the edge where the key's state arrives, and the
// corrected word is registered with that state one cycle later. In the second
// cycle the external bits below the key's nibble are counted and added to the
// child base, and the sum goes straight to the next level's SRAM address. The
// internal bitmap is matched beside it, and the longest match so far moves on
// with the key. At level 6 the external bitmap holds the /32 prefixes.
module pcl_trie_level #(
    parameter LEVEL = 1
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        test_mode,

    input  wire        read_enable,
    input  wire [7:0]  read_address,
    input  wire        in_valid,
    input  wire        in_active,
    input  wire        in_found,
    input  wire [7:0]  in_best,
    input  wire        in_error,
    input  wire [23:0] in_field,

    input  wire        write_enable,
    input  wire [7:0]  write_address,
    input  wire [63:0] write_word,

    output reg         word_valid,
    output wire        next_read_enable,
    output wire [7:0]  next_read_address,
    output reg         out_valid,
    output reg         out_active,
    output reg         out_found,
    output reg  [7:0]  out_best,
    output reg         out_error,
    output reg  [23:0] out_field
);

    localparam NIBBLE_LSB = 24 - 4 * LEVEL;
    localparam LAST = (LEVEL == 6);

    function [3:0] popcount15;
        input [14:0] bits;
        integer i;
        begin
            popcount15 = 4'd0;
            for (i = 0; i < 15; i = i + 1)
                popcount15 = popcount15 + bits[i];
        end
    endfunction

    function [4:0] popcount16;
        input [15:0] bits;
        integer i;
        begin
            popcount16 = 5'd0;
            for (i = 0; i < 16; i = i + 1)
                popcount16 = popcount16 + bits[i];
        end
    endfunction

    // Node read and correction
    wire [63:0] read_word;
    wire [46:0] corrected;
    wire        uncorrectable;

    pcl_sram_256x64 u_sram (
        .clk        (clk),
        .enable     ((read_enable & ~test_mode) | write_enable),
        .write      (write_enable),
        .address    (write_enable ? write_address : read_address),
        .write_data (write_word),
        .read_data  (read_word)
    );

    pcl_secded_decode u_decode (
        .word          (read_word),
        .payload       (corrected),
        .uncorrectable (uncorrectable)
    );

    reg        word_active;
    reg        word_found;
    reg [7:0]  word_best;
    reg        word_error;
    reg [23:0] word_field;
    reg [46:0] word_payload;
    reg        word_bad;

    always @(posedge clk) begin
        if (reset)
            word_valid <= 1'b0;
        else
            word_valid <= in_valid;
        word_active <= in_active;
        word_found <= in_found;
        word_best <= in_best;
        word_error <= in_error;
        word_field <= in_field;
        word_payload <= corrected;
        word_bad <= uncorrectable;
    end

    // Node fields
    wire [14:0] internal = word_payload[14:0];
    wire [15:0] external = word_payload[30:15];
    wire [7:0]  child_base = word_payload[38:31];
    wire [7:0]  result_base = word_payload[46:39];
    wire [3:0]  nibble = word_field[NIBBLE_LSB +: 4];
    wire        live = word_valid & word_active & ~word_bad;

    // Child address
    wire [15:0] external_below = external & ((16'd1 << nibble) - 16'd1);
    wire [4:0]  external_rank = popcount16(external_below);
    wire        external_hit = external[nibble];

    assign next_read_enable = LAST ? 1'b0 : (live & external_hit);
    assign next_read_address = child_base + {3'd0, external_rank};

    // Longest internal match
    wire [3:0] index_3 = 4'd7 + {1'b0, nibble[3:1]};
    wire [3:0] index_2 = 4'd3 + {2'b0, nibble[3:2]};
    wire [3:0] index_1 = 4'd1 + {3'b0, nibble[3]};
    wire       hit_3 = internal[index_3];
    wire       hit_2 = internal[index_2];
    wire       hit_1 = internal[index_1];
    wire       hit_0 = internal[0];
    wire       internal_hit = hit_3 | hit_2 | hit_1 | hit_0;

    wire [3:0] match_index = hit_3 ? index_3 :
                             hit_2 ? index_2 :
                             hit_1 ? index_1 :
                             4'd0;
    wire [14:0] internal_below = internal & ((15'd1 << match_index) - 15'd1);
    wire [7:0]  internal_result = result_base + {4'd0, popcount15(internal_below)};

    // A /32 follows every internal prefix of its node
    wire [7:0] full_result = result_base + {4'd0, popcount15(internal)} + {3'd0, external_rank};
    wire       full_hit = LAST & live & external_hit;

    wire       take_internal = live & internal_hit;
    wire [7:0] best_next = full_hit      ? full_result :
                           take_internal ? internal_result :
                           word_best;

    always @(posedge clk) begin
        if (reset)
            out_valid <= 1'b0;
        else
            out_valid <= word_valid;
        out_active <= LAST ? 1'b0 : (live & external_hit);
        out_found <= word_found | take_internal | full_hit;
        out_best <= best_next;
        out_error <= word_error | (word_valid & word_active & word_bad);
        out_field <= word_field;
    end

endmodule
