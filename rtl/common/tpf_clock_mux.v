// Clock select for scan shift
module tpf_clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire select,
    output wire clk_out
);

    wire select_n;

    // Fixed cells, because synthesis may build a mux with a consensus term (an OA222), through which both clocks
    // reach the registers whatever the select, so case analysis can't pick one clock per mode.
    // The select only changes with both clocks quiet, under test control, so no glitch-free mux is needed.
    INVx2_ASAP7_75t_L u_select_inverter (
        .A (select),
        .Y (select_n)
    );

    AO22x2_ASAP7_75t_L u_select (
        .A1 (clk1),
        .A2 (select),
        .B1 (clk0),
        .B2 (select_n),
        .Y  (clk_out)
    );

endmodule
