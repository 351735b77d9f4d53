`include "pcl_config.vh"

// Table write scheduler on the core side of the ring handshake
//
// The ring node holds one command stable while its request is up. Once the
// request has been synchronized, the write goes to the target SRAM in the
// first cycle in which the lookup stage that reads that SRAM has no key, and
// only then is the acknowledge raised. The acknowledge falls when the request
// does, which completes the four-phase handshake.
module pcl_write_scheduler (
    input  wire                           clk,
    input  wire                           reset,
    input  wire                           test_mode,

    input  wire                           request,
    input  wire [3:0]                     command_memory,
    input  wire [7:0]                     command_address,
    input  wire [127:0]                   command_data,
    input  wire                           command_masked,
    input  wire [8+`PCL_RULES/128-1:0]    slot_busy,

    output wire [8+`PCL_RULES/128-1:0]    write_enable,
    output wire [7:0]                     write_address,
    output wire [31:0]                    write_data,
    output wire [63:0]                    write_word,
    output wire [127:0]                   write_vector,
    output reg                            acknowledge
);

    localparam MEMORIES = 8 + `PCL_RULES / 128;

    wire request_seen;

    pcl_sync u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_seen)
    );

    // Target memory
    wire pending = request_seen & ~acknowledge & ~reset & ~test_mode;

    genvar m;
    generate
        for (m = 0; m < MEMORIES; m = m + 1) begin : g_target
            assign write_enable[m] = pending & (command_memory == m) & ~slot_busy[m];
        end
    endgenerate

    always @(posedge clk) begin
        if (reset | ~request_seen)
            acknowledge <= 1'b0;
        else if (|write_enable)
            acknowledge <= 1'b1;
    end

    // Write data for each kind of memory
    wire [63:0] encoded;

    pcl_secded_encode u_encode (
        .payload (command_data[56:0]),
        .word    (encoded)
    );

    assign write_address = command_address;
    assign write_data = command_data[31:0];
    assign write_word = encoded ^ (command_masked ? command_data[127:64] : 64'd0);
    assign write_vector = command_data;

endmodule
