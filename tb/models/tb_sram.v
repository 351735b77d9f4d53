// Single-port SRAM behaviour shared by the macro models
module tb_sram #(
  parameter WIDTH = 32
) (
  input clk,
  input ce_in,
  input we_in,
  input [7:0] addr_in,
  input [WIDTH-1:0] wd_in,
  output reg [WIDTH-1:0] rd_out
);

  reg [WIDTH-1:0] words [0:255];
  integer i;

  // An unknown enable or address spoils what it could have written, as silicon would
  always @(posedge clk) begin
    if (ce_in === 1'b0)
      rd_out <= {WIDTH{1'bx}};
    else if (ce_in === 1'b1 && ^addr_in !== 1'bx) begin
      rd_out <= words[addr_in];
      if (we_in === 1'b1)
        words[addr_in] <= wd_in;
      else if (we_in !== 1'b0)
        words[addr_in] <= {WIDTH{1'bx}};
    end
    else begin
      rd_out <= {WIDTH{1'bx}};
      if (we_in !== 1'b0)
        for (i = 0; i < 256; i = i + 1)
          words[i] <= {WIDTH{1'bx}};
    end
  end

endmodule
