// Valid bits and tags of the lane pipeline, stages 2 to 9, and their advance enables
module fms_control (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        stop,

    input  logic        request_valid,
    input  logic [3:0]  request_slot,
    input  logic [2:0]  request_row,
    input  logic        request_beat,
    input  logic        request_fresh,
    input  logic [31:0] request_clear,

    output logic [10:2] advance,
    output logic [1:0]  rotation_row,
    output logic        rotation_beat,
    output logic        capture_fresh,
    output logic [31:0] capture_clear,
    output logic [3:0]  merge_slot,
    output logic [2:0]  merge_row,
    output logic        merge_beat
);

    logic [9:1]  valid;
    logic [3:0]  slot [9:1];
    logic [2:0]  row [9:1];
    logic        beat [9:1];
    logic        fresh [6:1];
    logic [31:0] clear [6:1];

    assign valid[1] = request_valid;
    assign slot[1] = request_slot;
    assign row[1] = request_row;
    assign beat[1] = request_beat;
    assign fresh[1] = request_fresh;
    assign clear[1] = request_clear;

    for (genvar k = 2; k <= 10; k++) begin : g_advance
        assign advance[k] = valid[k-1] & ~stop;
    end

    for (genvar k = 2; k <= 9; k++) begin : g_stage
        logic       stage_clk;
        logic       valid_q;
        logic [3:0] slot_q;
        logic [2:0] row_q;
        logic       beat_q;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                valid_q <= 1'b0;
            end else if (!stop) begin
                valid_q <= valid[k-1];
            end
        end

        fms_clock_gate u_gate (
            .clk       (clk),
            .enable    (advance[k]),
            .rst_n     (rst_n),
            .test_mode (test_mode),
            .gated_clk (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
            slot_q <= slot[k-1];
            row_q <= row[k-1];
            beat_q <= beat[k-1];
        end

        assign valid[k] = valid_q;
        assign slot[k] = slot_q;
        assign row[k] = row_q;
        assign beat[k] = beat_q;

        // The clear value is only needed up to the first merge stage
        if (k <= 6) begin : g_clear
            logic        fresh_q;
            logic [31:0] clear_q;

            always_ff @(posedge stage_clk) begin
                fresh_q <= fresh[k-1];
                clear_q <= clear[k-1];
            end

            assign fresh[k] = fresh_q;
            assign clear[k] = clear_q;
        end
    end

    assign rotation_row = row[5][1:0];
    assign rotation_beat = beat[5];
    assign capture_fresh = fresh[6];
    assign capture_clear = clear[6];
    assign merge_slot = slot[9];
    assign merge_row = row[9];
    assign merge_beat = beat[9];

endmodule
