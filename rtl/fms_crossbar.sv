// Lane-to-bank crossbar: two 4x4 halves, one wire-stage register on each side.
// Pixel x of row y sits in bank 4*(x/4) + (x+y) mod 4, so a row is rotated by y over
// its half's four banks. The read side registers the bank data next to the lanes and
// each lane picks its bank with a 4:1 mux. The write side rotates the merged pixels
// back and registers them next to the banks, one write pulse per group or beat.
module fms_crossbar #(
    parameter int LANES = 8
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_mode,

    input  logic                 read_advance,
    input  logic [1023:0]        bank_data,
    input  logic [63:0]          fmask_data,
    input  logic [1:0]           rotation_row,
    input  logic                 rotation_beat,
    output logic [LANES*128-1:0] lane_values,
    output logic [LANES*8-1:0]   lane_fmask,

    input  logic                 write_advance,
    input  logic [3:0]           merge_slot,
    input  logic [2:0]           merge_row,
    input  logic                 merge_beat,
    input  logic [LANES*128-1:0] result_values,
    input  logic [LANES*8-1:0]   result_fmask,
    output logic [7:0]           write_enable,
    output logic [6:0]           write_address,
    output logic [1023:0]        write_data,
    output logic                 fmask_write_enable,
    output logic [63:0]          fmask_write_data,
    output logic [63:0]          fmask_write_mask,
    output logic                 landing,
    output logic [3:0]           landing_slot,
    output logic [2:0]           landing_row
);

    localparam int HALF_LANES = LANES / 2;
    localparam logic LAST_BEAT = (LANES == 4);

    // Read side wire stage
    logic [127:0] back_q [8];
    logic [63:0]  fmask_back_q;
    logic         back_clk;

    fms_clock_gate u_back_gate (
        .clk       (clk),
        .enable    (read_advance),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .gated_clk (back_clk)
    );

    always_ff @(posedge back_clk) begin
        for (int b = 0; b < 8; b++) begin
            back_q[b] <= bank_data[b*128 +: 128];
        end
        fmask_back_q <= fmask_data;
    end

    // Read rotation
    for (genvar l = 0; l < LANES; l++) begin : g_lane
        localparam int HALF = l / HALF_LANES;
        localparam int POSITION = l % HALF_LANES;

        logic [1:0] offset;
        logic [1:0] bank;
        logic [2:0] pixel;

        assign offset = 2'(POSITION) + (rotation_beat ? 2'(HALF_LANES) : 2'd0);
        assign bank = offset + rotation_row;
        assign pixel = {1'(HALF), offset};
        assign lane_values[l*128 +: 128] = back_q[{1'(HALF), bank}];
        assign lane_fmask[l*8 +: 8] = fmask_back_q[pixel*8 +: 8];
    end

    // Write rotation
    logic [7:0]   bank_write;
    logic [127:0] bank_value [8];
    logic [63:0]  fmask_value;
    logic [63:0]  fmask_select;
    logic [1:0]   beat_offset;

    assign beat_offset = merge_beat ? 2'(HALF_LANES) : 2'd0;

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            bank_write[b] = 1'b0;
            bank_value[b] = 128'd0;
            for (int j = 0; j < HALF_LANES; j++) begin
                if (2'(b) - merge_row[1:0] - beat_offset == 2'(j)) begin
                    bank_write[b] = 1'b1;
                    bank_value[b] = result_values[((b / 4) * HALF_LANES + j)*128 +: 128];
                end
            end
        end
    end

    always_comb begin
        fmask_value = 64'd0;
        fmask_select = 64'd0;
        for (int l = 0; l < LANES; l++) begin
            for (int c = 0; c < 8 / LANES; c++) begin
                if (merge_beat == 1'(c)) begin
                    fmask_value[(4 * (l / HALF_LANES) + HALF_LANES * c + l % HALF_LANES)*8 +: 8] = result_fmask[l*8 +: 8];
                    fmask_select[(4 * (l / HALF_LANES) + HALF_LANES * c + l % HALF_LANES)*8 +: 8] = 8'hff;
                end
            end
        end
    end

    // Write side wire stage
    logic [7:0]   write_enable_q;
    logic         fmask_write_enable_q;
    logic         last_q;
    logic [6:0]   write_address_q;
    logic [127:0] write_data_q [8];
    logic [63:0]  fmask_write_data_q;
    logic [63:0]  fmask_write_mask_q;
    logic         write_clk;

    // One pulse per beat, so a write is never repeated while the pipeline is stopped
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_enable_q <= 8'd0;
            fmask_write_enable_q <= 1'b0;
            last_q <= 1'b0;
        end else begin
            write_enable_q <= write_advance ? bank_write : 8'd0;
            fmask_write_enable_q <= write_advance;
            last_q <= write_advance & (merge_beat == LAST_BEAT);
        end
    end

    fms_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (write_advance),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_address_q <= {merge_slot, merge_row};
        for (int b = 0; b < 8; b++) begin
            write_data_q[b] <= bank_value[b];
        end
        fmask_write_data_q <= fmask_value;
        fmask_write_mask_q <= fmask_select;
    end

    assign write_enable = write_enable_q;
    assign write_address = write_address_q;
    for (genvar b = 0; b < 8; b++) begin : g_bank
        assign write_data[b*128 +: 128] = write_data_q[b];
    end
    assign fmask_write_enable = fmask_write_enable_q;
    assign fmask_write_data = fmask_write_data_q;
    assign fmask_write_mask = fmask_write_mask_q;
    assign landing = last_q;
    assign landing_slot = write_address_q[6:3];
    assign landing_row = write_address_q[2:0];

endmodule
