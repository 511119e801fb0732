// Integrated clock gate, held open during reset and scan
module fms_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic rst_n,
    input  logic test_mode,
    output logic gated_clk
);

    // Synchronous reset must reach the flops behind a closed gate
    logic open;

    assign open = enable | ~rst_n;

    ICGx1_ASAP7_75t_L u_cell (
        .CLK  (clk),
        .ENA  (open),
        .SE   (test_mode),
        .GCLK (gated_clk)
    );

endmodule
