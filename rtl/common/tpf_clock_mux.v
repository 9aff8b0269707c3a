// Clock select for scan shift
module tpf_clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire select,
    output wire clk_out
);

    // Only ever switched with both clocks quiet (mode change under test control), so no glitch-free mux is needed.
    assign clk_out = select ? clk1 : clk0;

endmodule
