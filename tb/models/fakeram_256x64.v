// Simulation model of the fakeram_256x64 macro
module fakeram_256x64 (
  input clk,
  input ce_in,
  input we_in,
  input [7:0] addr_in,
  input [63:0] wd_in,
  output [63:0] rd_out
);

  tb_sram #(.WIDTH(64)) u_sram (
    .clk(clk),
    .ce_in(ce_in),
    .we_in(we_in),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

endmodule
