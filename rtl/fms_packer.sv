// Output packer: the blend output register and one skid entry. The lane pipeline is
// stopped only while the skid entry is full, so groups keep moving into an empty
// packer whatever blend_ready does. With four lanes the first beat of a group waits
// in an assembly register for the second.
module fms_packer #(
    parameter int LANES = 8
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_mode,

    input  logic                 advance,
    // Only four lanes split a group into beats
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic                 merge_beat,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [LANES*128-1:0] result_values,
    input  logic [LANES*8-1:0]   result_fmask,

    output logic                 blend_valid,
    input  logic                 blend_ready,
    output logic [1023:0]        blend_values,
    output logic [63:0]          blend_fmask,
    output logic                 stop
);

    localparam int HALF_LANES = LANES / 2;

    logic [1087:0] group;
    logic          arrive;

    // Group assembly, values in the low 1024 bits
    if (LANES == 8) begin : g_direct
        assign arrive = advance;
        assign group = {result_fmask, result_values};
    end else begin : g_assembly
        logic [LANES*128-1:0] first_values_q;
        logic [LANES*8-1:0]   first_fmask_q;
        logic                 first_clk;

        fms_clock_gate u_first_gate (
            .clk       (clk),
            .enable    (advance & ~merge_beat),
            .rst_n     (rst_n),
            .test_mode (test_mode),
            .gated_clk (first_clk)
        );

        always_ff @(posedge first_clk) begin
            first_values_q <= result_values;
            first_fmask_q <= result_fmask;
        end

        assign arrive = advance & merge_beat;

        for (genvar x = 0; x < 8; x++) begin : g_pixel
            localparam int LANE = (x / 4) * HALF_LANES + (x % 4) % HALF_LANES;

            if ((x % 4) < HALF_LANES) begin : g_first
                assign group[x*128 +: 128] = first_values_q[LANE*128 +: 128];
                assign group[1024 + x*8 +: 8] = first_fmask_q[LANE*8 +: 8];
            end else begin : g_second
                assign group[x*128 +: 128] = result_values[LANE*128 +: 128];
                assign group[1024 + x*8 +: 8] = result_fmask[LANE*8 +: 8];
            end
        end
    end

    // Output register and skid entry
    logic          out_valid_q;
    logic          spare_valid_q;
    logic [1087:0] out_q;
    logic [1087:0] spare_q;
    logic          transfer;
    logic          out_free;
    logic          out_load;
    logic          spare_load;
    logic          out_clk;
    logic          spare_clk;

    assign transfer = out_valid_q & blend_ready;
    assign out_free = ~out_valid_q | transfer;
    assign out_load = out_free & (spare_valid_q | arrive);
    assign spare_load = arrive & ~out_free;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
            spare_valid_q <= 1'b0;
        end else begin
            out_valid_q <= spare_valid_q | arrive | (out_valid_q & ~transfer);
            spare_valid_q <= spare_valid_q ? ~out_free : spare_load;
        end
    end

    fms_clock_gate u_out_gate (
        .clk       (clk),
        .enable    (out_load),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .gated_clk (out_clk)
    );

    fms_clock_gate u_spare_gate (
        .clk       (clk),
        .enable    (spare_load),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .gated_clk (spare_clk)
    );

    always_ff @(posedge out_clk) begin
        out_q <= spare_valid_q ? spare_q : group;
    end

    always_ff @(posedge spare_clk) begin
        spare_q <= group;
    end

    assign blend_valid = out_valid_q;
    assign blend_values = out_q[1023:0];
    assign blend_fmask = out_q[1087:1024];
    assign stop = spare_valid_q;

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(arrive && spare_valid_q));
        end
    end

endmodule
