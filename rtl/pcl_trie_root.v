// Root table stage, indexed by the field's top byte
module pcl_trie_root (
    input  wire        clk,
    input  wire        reset,
    input  wire        test_mode,

    input  wire        in_valid,
    input  wire [31:0] in_field,

    input  wire        write_enable,
    input  wire [7:0]  write_address,
    input  wire [31:0] write_data,

    output reg         stage_valid,
    output wire        next_read_enable,
    output wire [7:0]  next_read_address,
    output reg         out_valid,
    output reg         out_active,
    output reg         out_found,
    output reg  [7:0]  out_best,
    output reg  [23:0] out_field
);

    wire [31:0] entry;
    reg  [23:0] stage_field;

    pcl_sram_256x32 u_sram (
        .clk        (clk),
        .enable     ((in_valid & ~test_mode) | write_enable),
        .write      (write_enable),
        .address    (write_enable ? write_address : in_field[31:24]),
        .write_data (write_data),
        .read_data  (entry)
    );

    always @(posedge clk) begin
        if (reset)
            stage_valid <= 1'b0;
        else
            stage_valid <= in_valid;
        stage_field <= in_field[23:0];
    end

    // Entry fields
    wire [7:0] child = entry[7:0];
    wire       has_child = entry[8];
    wire [7:0] result = entry[16:9];
    wire       has_result = entry[17];

    assign next_read_enable = stage_valid & has_child;
    assign next_read_address = child;

    always @(posedge clk) begin
        if (reset)
            out_valid <= 1'b0;
        else
            out_valid <= stage_valid;
        out_active <= has_child;
        out_found <= has_result;
        out_best <= result;
        out_field <= stage_field;
    end

endmodule
