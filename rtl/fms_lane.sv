// Pixel lane: carries one pixel's shade data alongside the bank read, then merges.
// The first merge stage picks each sample's value (new color where the coverage
// survives, stored value otherwise), the second compares the four samples, and the
// third compacts the values in sample order and rewrites the indices.
module fms_lane (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic [9:2]   advance,

    input  logic [31:0]  request_color,
    input  logic [3:0]   request_coverage,
    input  logic [3:0]   survival,
    input  logic [127:0] read_values,
    input  logic [7:0]   read_fmask,
    input  logic         capture_fresh,
    input  logic [31:0]  capture_clear,

    output logic [127:0] result_values,
    output logic [7:0]   result_fmask
);

    logic [9:2] stage_clk;

    for (genvar k = 2; k <= 9; k++) begin : g_gate
        fms_clock_gate u_gate (
            .clk       (clk),
            .enable    (advance[k]),
            .rst_n     (rst_n),
            .test_mode (test_mode),
            .gated_clk (stage_clk[k])
        );
    end

    // Shade data, stages 2 to 6
    logic [31:0] color [6:1];
    logic [3:0]  coverage [6:1];
    logic [3:0]  survived [6:2];

    assign color[1] = request_color;
    assign coverage[1] = request_coverage;
    assign survived[2] = survival;

    for (genvar k = 2; k <= 6; k++) begin : g_delay
        logic [31:0] color_q;
        logic [3:0]  coverage_q;

        always_ff @(posedge stage_clk[k]) begin
            color_q <= color[k-1];
            coverage_q <= coverage[k-1];
        end

        assign color[k] = color_q;
        assign coverage[k] = coverage_q;

        if (k >= 3) begin : g_survival
            logic [3:0] survived_q;

            always_ff @(posedge stage_clk[k]) begin
                survived_q <= survived[k-1];
            end

            assign survived[k] = survived_q;
        end
    end

    // Lane capture
    logic [127:0] stored_q;
    logic [7:0]   index_q;

    always_ff @(posedge stage_clk[6]) begin
        stored_q <= read_values;
        index_q <= read_fmask;
    end

    // Sample select
    logic [31:0]  sample [4];
    logic [127:0] sample_q;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            if (coverage[6][s] & survived[6][s]) begin
                sample[s] = color[6];
            end else if (capture_fresh) begin
                sample[s] = capture_clear;
            end else begin
                sample[s] = stored_q[index_q[2*s +: 2]*32 +: 32];
            end
        end
    end

    always_ff @(posedge stage_clk[7]) begin
        sample_q <= {sample[3], sample[2], sample[1], sample[0]};
    end

    // Compare
    logic [127:0] compared_q;
    logic [5:0]   equal_q;

    always_ff @(posedge stage_clk[8]) begin
        compared_q <= sample_q;
        equal_q[0] <= sample_q[63:32] == sample_q[31:0];
        equal_q[1] <= sample_q[95:64] == sample_q[31:0];
        equal_q[2] <= sample_q[95:64] == sample_q[63:32];
        equal_q[3] <= sample_q[127:96] == sample_q[31:0];
        equal_q[4] <= sample_q[127:96] == sample_q[63:32];
        equal_q[5] <= sample_q[127:96] == sample_q[95:64];
    end

    // Compaction
    logic [31:0] value [4];
    logic        equal01;
    logic        equal02;
    logic        equal12;
    logic        equal03;
    logic        equal13;
    logic        equal23;
    logic        new1;
    logic        new2;
    logic        new3;
    logic [1:0]  index1;
    logic [1:0]  index2;
    logic [1:0]  index3;
    logic [31:0] slot1;
    logic [31:0] slot2;
    logic [31:0] slot3;
    logic [127:0] values_q;
    logic [7:0]   fmask_q;

    assign value[0] = compared_q[31:0];
    assign value[1] = compared_q[63:32];
    assign value[2] = compared_q[95:64];
    assign value[3] = compared_q[127:96];
    assign equal01 = equal_q[0];
    assign equal02 = equal_q[1];
    assign equal12 = equal_q[2];
    assign equal03 = equal_q[3];
    assign equal13 = equal_q[4];
    assign equal23 = equal_q[5];

    // A sample is new when no earlier sample holds the same value
    assign new1 = ~equal01;
    assign new2 = ~equal02 & ~equal12;
    assign new3 = ~equal03 & ~equal13 & ~equal23;

    assign index1 = new1 ? 2'd1 : 2'd0;
    assign index2 = new2 ? 2'd1 + {1'b0, new1} : (equal02 ? 2'd0 : index1);
    assign index3 = new3 ? 2'd1 + {1'b0, new1} + {1'b0, new2} : (equal03 ? 2'd0 : (equal13 ? index1 : index2));

    assign slot1 = new1 ? value[1] : (new2 ? value[2] : (new3 ? value[3] : 32'd0));
    assign slot2 = (new1 & new2) ? value[2] : (((new1 ^ new2) & new3) ? value[3] : 32'd0);
    assign slot3 = (new1 & new2 & new3) ? value[3] : 32'd0;

    always_ff @(posedge stage_clk[9]) begin
        values_q <= {slot3, slot2, slot1, value[0]};
        fmask_q <= {index3, index2, index1, 2'd0};
    end

    assign result_values = values_q;
    assign result_fmask = fmask_q;

endmodule
