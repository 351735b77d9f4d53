`include "pcl_config.vh"

// Field-lookup partition
//
// Looks up one 32-bit field in a root table and six tree-bitmap levels and
// returns the rule vector of the longest matching prefix, 17 cycles after the
// field is registered. Table writes arrive over the ring and are scheduled
// into cycles in which the reading stage carries no key.
module pcl_field (
    input  wire                  clk,
    input  wire                  ring_clk,
    input  wire                  rst_n,
    input  wire                  ring_rst_n,
    input  wire [2:0]            part_id,
    input  wire                  ring_hold,

    input  wire                  field_valid,
    input  wire [31:0]           field_data,
    output wire [`PCL_RULES-1:0] match_vector,
    output wire                  match_error,

    input  wire                  ring_in_valid,
    input  wire [31:0]           ring_in_data,
    output wire                  ring_out_valid,
    output wire [31:0]           ring_out_data,

    input  wire                  scan_en,
    input  wire                  test_mode,
    input  wire [1:0]            scan_in,
    output wire [1:0]            scan_out
);

    localparam RULE_SRAMS = `PCL_RULES / 128;
    localparam MEMORIES = 8 + RULE_SRAMS;

    // Scan chains are stitched after placement
    assign scan_out = 2'b00;

    // Input registers
    reg        reset_q;
    reg        field_valid_q;
    reg [31:0] field_q;

    always @(posedge clk) begin
        reset_q <= ~rst_n;
        if (reset_q)
            field_valid_q <= 1'b0;
        else
            field_valid_q <= field_valid;
        field_q <= field_data;
    end

    // Ring node and write scheduler
    wire         request;
    wire         acknowledge;
    wire [3:0]   command_memory;
    wire [7:0]   command_address;
    wire [127:0] command_data;
    wire         command_masked;

    pcl_ring_node u_ring_node (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .part_id         (part_id),
        .ring_hold       (ring_hold),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .acknowledge     (acknowledge),
        .request         (request),
        .command_memory  (command_memory),
        .command_address (command_address),
        .command_data    (command_data),
        .command_masked  (command_masked)
    );

    wire [MEMORIES-1:0] slot_busy;
    wire [MEMORIES-1:0] write_enable;
    wire [7:0]          write_address;
    wire [31:0]         write_data;
    wire [63:0]         write_word;
    wire [127:0]        write_vector;

    pcl_write_scheduler u_scheduler (
        .clk             (clk),
        .reset           (reset_q),
        .test_mode       (test_mode),
        .request         (request),
        .command_memory  (command_memory),
        .command_address (command_address),
        .command_data    (command_data),
        .command_masked  (command_masked),
        .slot_busy       (slot_busy),
        .write_enable    (write_enable),
        .write_address   (write_address),
        .write_data      (write_data),
        .write_word      (write_word),
        .write_vector    (write_vector),
        .acknowledge     (acknowledge)
    );

    // Root
    wire        root_stage_valid;
    wire        root_read_enable;
    wire [7:0]  root_read_address;
    wire        root_valid;
    wire        root_active;
    wire        root_found;
    wire [7:0]  root_best;
    wire [23:0] root_field;

    pcl_trie_root u_root (
        .clk               (clk),
        .reset             (reset_q),
        .test_mode         (test_mode),
        .in_valid          (field_valid_q),
        .in_field          (field_q),
        .write_enable      (write_enable[0]),
        .write_address     (write_address),
        .write_data        (write_data),
        .stage_valid       (root_stage_valid),
        .next_read_enable  (root_read_enable),
        .next_read_address (root_read_address),
        .out_valid         (root_valid),
        .out_active        (root_active),
        .out_found         (root_found),
        .out_best          (root_best),
        .out_field         (root_field)
    );

    // Six node levels, chained; index 0 is the root's output
    wire        level_word_valid   [0:6];
    wire        level_read_enable  [0:6];
    wire [7:0]  level_read_address [0:6];
    wire        level_valid        [0:6];
    wire        level_active       [0:6];
    wire        level_found        [0:6];
    wire [7:0]  level_best         [0:6];
    wire        level_error        [0:6];
    wire [23:0] level_field        [0:6];

    assign level_word_valid[0] = root_stage_valid;
    assign level_read_enable[0] = root_read_enable;
    assign level_read_address[0] = root_read_address;
    assign level_valid[0] = root_valid;
    assign level_active[0] = root_active;
    assign level_found[0] = root_found;
    assign level_best[0] = root_best;
    assign level_error[0] = 1'b0;
    assign level_field[0] = root_field;

    genvar k;
    generate
        for (k = 1; k <= 6; k = k + 1) begin : g_level
            pcl_trie_level #(
                .LEVEL (k)
            ) u_level (
                .clk               (clk),
                .reset             (reset_q),
                .test_mode         (test_mode),
                .read_enable       (level_read_enable[k-1]),
                .read_address      (level_read_address[k-1]),
                .in_valid          (level_valid[k-1]),
                .in_active         (level_active[k-1]),
                .in_found          (level_found[k-1]),
                .in_best           (level_best[k-1]),
                .in_error          (level_error[k-1]),
                .in_field          (level_field[k-1]),
                .write_enable      (write_enable[k]),
                .write_address     (write_address),
                .write_word        (write_word),
                .word_valid        (level_word_valid[k]),
                .next_read_enable  (level_read_enable[k]),
                .next_read_address (level_read_address[k]),
                .out_valid         (level_valid[k]),
                .out_active        (level_active[k]),
                .out_found         (level_found[k]),
                .out_best          (level_best[k]),
                .out_error         (level_error[k]),
                .out_field         (level_field[k])
            );
        end
    endgenerate

    // Result array and rule vector
    wire label_valid;

    pcl_result_stage u_result (
        .clk           (clk),
        .reset         (reset_q),
        .test_mode     (test_mode),
        .in_valid      (level_valid[6]),
        .in_found      (level_found[6]),
        .in_best       (level_best[6]),
        .in_error      (level_error[6]),
        .write_result  (write_enable[7]),
        .write_rule    (write_enable[MEMORIES-1:8]),
        .write_address (write_address),
        .write_data    (write_data),
        .write_vector  (write_vector),
        .label_valid   (label_valid),
        .match_vector  (match_vector),
        .match_error   (match_error)
    );

    // Write slots: the stage ahead of each SRAM's address edge
    assign slot_busy[0] = field_valid_q;
    assign slot_busy[1] = level_word_valid[0];
    assign slot_busy[2] = level_word_valid[1];
    assign slot_busy[3] = level_word_valid[2];
    assign slot_busy[4] = level_word_valid[3];
    assign slot_busy[5] = level_word_valid[4];
    assign slot_busy[6] = level_word_valid[5];
    assign slot_busy[7] = level_valid[6];
    assign slot_busy[MEMORIES-1:8] = {RULE_SRAMS{label_valid}};

endmodule
