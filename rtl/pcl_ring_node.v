`include "pcl_config.vh"

// Ring hop and command holding register of one partition
//
// Every ring word passes through two registers. The node follows the command
// framing of all passing traffic, and takes a legal command addressed to its
// partition when it holds no other and the ring is not held. The taken bit is
// set in the header as it passes, the data words are captured, and a request
// is raised to the core one cycle after the last word. The command address
// and data are left out of the ring reset, so a core write that is already
// under way still sees the command as sent.
module pcl_ring_node (
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire [2:0]   part_id,
    input  wire         ring_hold,

    input  wire         ring_in_valid,
    input  wire [31:0]  ring_in_data,
    output reg          ring_out_valid,
    output reg  [31:0]  ring_out_data,

    input  wire         acknowledge,
    output reg          request,
    output reg  [3:0]   command_memory,
    output reg  [7:0]   command_address,
    output reg  [127:0] command_data,
    output reg          command_masked
);

    localparam integer MEMORIES = 8 + `PCL_RULES / 128;

    // Input registers
    reg        reset_q;
    reg        in_valid_q;
    reg [31:0] in_data_q;
    reg        hold_q;
    reg [2:0]  part_q;

    always @(posedge ring_clk) begin
        reset_q <= ~ring_rst_n;
        if (reset_q)
            in_valid_q <= 1'b0;
        else
            in_valid_q <= ring_in_valid;
        in_data_q <= ring_in_data;
        hold_q <= ring_hold;
        part_q <= part_id;
    end

    wire acknowledge_seen;

    pcl_sync u_acknowledge_sync (
        .clk (ring_clk),
        .d   (acknowledge),
        .q   (acknowledge_seen)
    );

    // Framing
    reg  [2:0] remaining_q;
    wire       is_header = in_valid_q & (remaining_q == 3'd0);
    wire       is_data = in_valid_q & (remaining_q != 3'd0);

    wire       header_taken = in_data_q[31];
    wire [2:0] header_part = in_data_q[30:28];
    wire [3:0] header_memory = in_data_q[27:24];
    wire [7:0] header_address = in_data_q[23:16];
    wire [1:0] header_length = in_data_q[15:14];

    always @(posedge ring_clk) begin
        if (reset_q | ~in_valid_q)
            remaining_q <= 3'd0;
        else if (is_header)
            remaining_q <= {1'b0, header_length} + 3'd1;
        else
            remaining_q <= remaining_q - 3'd1;
    end

    // Legal lengths per memory
    reg legal;

    always @(*) begin
        if (header_memory == 4'd0 || header_memory == 4'd7)
            legal = (header_length == 2'd0);
        else if (header_memory <= 4'd6)
            legal = (header_length == 2'd1) || (header_length == 2'd3);
        else
            legal = ({28'd0, header_memory} < MEMORIES) && (header_length == 2'd3);
    end

    // Taking and capture
    reg        capturing_q;
    reg        complete_q;
    reg [1:0]  word_index_q;

    wire busy = capturing_q | complete_q | request | acknowledge_seen;
    wire take = is_header & ~header_taken & (header_part == part_q) & legal & ~busy & ~hold_q;
    wire last_word = is_data & (remaining_q == 3'd1);

    always @(posedge ring_clk) begin
        if (reset_q) begin
            capturing_q <= 1'b0;
            complete_q <= 1'b0;
        end else begin
            if (take)
                capturing_q <= 1'b1;
            else if (~is_data | last_word)
                capturing_q <= 1'b0;
            complete_q <= capturing_q & last_word;
        end
    end

    always @(posedge ring_clk) begin
        if (take) begin
            command_memory <= header_memory;
            command_address <= header_address;
            command_masked <= (header_length == 2'd3);
            word_index_q <= 2'd0;
        end else if (capturing_q & is_data) begin
            case (word_index_q)
                2'd0: command_data[31:0] <= in_data_q;
                2'd1: command_data[63:32] <= in_data_q;
                2'd2: command_data[95:64] <= in_data_q;
                default: command_data[127:96] <= in_data_q;
            endcase
            word_index_q <= word_index_q + 2'd1;
        end
    end

    // Four-phase request
    always @(posedge ring_clk) begin
        if (reset_q | acknowledge_seen)
            request <= 1'b0;
        else if (complete_q)
            request <= 1'b1;
    end

    // Output registers
    always @(posedge ring_clk) begin
        if (reset_q)
            ring_out_valid <= 1'b0;
        else
            ring_out_valid <= in_valid_q;
        ring_out_data <= take ? {1'b1, in_data_q[30:0]} : in_data_q;
    end

endmodule
