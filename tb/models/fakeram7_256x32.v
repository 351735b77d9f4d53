// Simulation model of the fakeram7_256x32 macro
module fakeram7_256x32 (
  input clk,
  input ce_in,
  input we_in,
  input [7:0] addr_in,
  input [31:0] wd_in,
  output [31:0] rd_out
);

  tb_sram #(.WIDTH(32)) u_sram (
    .clk(clk),
    .ce_in(ce_in),
    .we_in(we_in),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

endmodule
