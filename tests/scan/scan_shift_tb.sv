// Scan shift through every chain of one netlist, set up by scan_netlist.svh
`timescale 1ns/1ps
`include "scan_netlist.svh"

module scan_shift_tb;

    localparam integer CHAINS = `SCAN_CHAINS;
    localparam integer EDGES = `SCAN_EDGES;

    // Both clock ports take the 100 MHz shift clock
    reg shift_clock = 1'b0;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    always #5.0 shift_clock = ~shift_clock;

    `SCAN_DUT

    // Chain c shifts runs of c + 2 equal bits (0011, 000111 and so on), so
    // that every flop holds both values and two chains swapped at their
    // ends do not look alike
    integer edge_index;
    integer chain;

    initial begin
        for (edge_index = 1; edge_index <= EDGES; edge_index = edge_index + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                scan_in[chain] = ((edge_index - 1) / (chain + 2)) % 2;
            @(posedge shift_clock);
            @(negedge shift_clock);
            $display("SHIFT %0d %b %b", edge_index, scan_in, scan_out);
        end
        $display("SHIFT DONE %0d", EDGES);
        $finish;
    end

endmodule
