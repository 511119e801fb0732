// Ingress: joins the n-th depth group with the n-th shaded group into one lane request.
// Depth groups go row by row into the survival-mask queue, and the first group of a
// pass takes its tile slot from the scoreboard in its first cycle at the head. A shaded
// group issues once its depth row is queued and the row's last merge has been written
// back. We capture its survival mask on the edge after the read whatever the stop, so
// the queue needs no re-read and its entry is free from then on.
module fms_ingress #(
    parameter int LANES = 8
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_mode,
    input  logic                 enable,
    input  logic                 stop,

    input  logic                 depth_valid,
    output logic                 depth_ready,
    input  logic [11:0]          depth_tile,
    input  logic [31:0]          depth_mask,
    input  logic                 shade_valid,
    output logic                 shade_ready,
    input  logic [255:0]         shade_color,
    input  logic [31:0]          shade_coverage,

    output logic                 lookup_request,
    output logic [11:0]          lookup_tile,
    input  logic                 lookup_grant,
    input  logic [3:0]           lookup_slot,
    output logic [3:0]           join_slot,
    output logic [2:0]           join_row,
    input  logic                 join_pending,
    input  logic                 join_fresh,
    input  logic [31:0]          join_clear,
    output logic                 issue_first,
    output logic                 issue_last,

    output logic                 request_valid,
    output logic [3:0]           request_slot,
    output logic [2:0]           request_row,
    output logic                 request_beat,
    output logic                 request_fresh,
    output logic [31:0]          request_clear,
    output logic [LANES*32-1:0]  request_color,
    output logic [LANES*4-1:0]   request_coverage,
    output logic [LANES*4-1:0]   survival
);

    localparam int HALF_LANES = LANES / 2;
    localparam logic LAST_BEAT = (LANES == 4);

    // Input buffers
    logic         depth_head_valid;
    logic [43:0]  depth_head;
    logic         shade_head_valid;
    logic [287:0] shade_head;
    logic         depth_advance;
    logic         shade_pop;

    fms_skid #(
        .WIDTH (44)
    ) u_depth_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .enable    (enable),
        .in_valid  (depth_valid),
        .in_ready  (depth_ready),
        .in_data   ({depth_tile, depth_mask}),
        .out_valid (depth_head_valid),
        .out_ready (depth_advance),
        .out_data  (depth_head)
    );

    fms_skid #(
        .WIDTH (288)
    ) u_shade_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .enable    (enable),
        .in_valid  (shade_valid),
        .in_ready  (shade_ready),
        .in_data   ({shade_coverage, shade_color}),
        .out_valid (shade_head_valid),
        .out_ready (shade_pop),
        .out_data  (shade_head)
    );

    // Depth side
    logic [2:0] depth_row_q;
    logic       lookup_done_q;
    logic [3:0] held_slot_q;
    logic [3:0] write_pass_q;
    logic [4:0] pass_count_q;
    logic [3:0] pass_slot_q [16];
    logic [7:0] available_q;

    logic       first_row;
    logic       space;
    logic       pass_start;
    logic       pass_end;
    logic       pass_free;
    logic [3:0] pass_slot;
    logic [5:0] write_word;

    assign first_row = (depth_row_q == 3'd0);
    assign space = ~pass_count_q[4];
    assign lookup_request = depth_head_valid & first_row & ~lookup_done_q;
    assign lookup_tile = depth_head[43:32];
    assign depth_advance = depth_head_valid & (~first_row | ((lookup_done_q | lookup_grant) & space));
    assign pass_start = depth_advance & first_row;
    assign pass_end = depth_advance & (depth_row_q == 3'd7);
    assign pass_slot = lookup_done_q ? held_slot_q : lookup_slot;
    assign write_word = {write_pass_q, depth_row_q[2:1]};

    // Join side
    logic [3:0] join_pass_q;
    logic [3:0] join_slot_q;
    logic [2:0] join_row_q;
    logic       join_beat_q;
    logic       request_valid_q;
    logic       request_new_q;

    logic [5:0] join_word;
    logic       first_beat;
    logic       last_beat;
    logic       word_conflict;
    logic       survival_read;
    logic       join_go;
    logic       join_done;
    logic       join_next_pass;
    logic [3:0] next_pass;
    logic [3:0] next_slot;
    logic       advance;

    assign join_slot = join_slot_q;
    assign join_row = join_row_q;
    assign join_word = {join_pass_q, join_row_q[2:1]};
    assign first_beat = ~join_beat_q;
    assign last_beat = (join_beat_q == LAST_BEAT);

    // The depth head may write the word the join wants to read. Rather than read and
    // write one word at one edge, the join waits a cycle. The check ignores the lookup
    // result on purpose, which keeps it off the tag-match path.
    assign word_conflict = depth_head_valid & (~first_row | space) & (write_word == join_word);
    assign survival_read = (available_q != 8'd0) & ~word_conflict;
    assign join_go = ~stop & shade_head_valid & survival_read & (~first_beat | ~join_pending);
    assign join_done = join_go & last_beat;
    assign issue_first = join_go & first_beat;
    assign issue_last = join_done;
    assign shade_pop = join_done;
    assign join_next_pass = join_done & (join_row_q == 3'd7);
    assign advance = request_valid_q & ~stop;

    // The slot of the joining pass is kept in a register, so the FIFO read is off
    // the join path. A pass that starts in this cycle is taken from the lookup.
    assign next_pass = join_pass_q + 4'd1;
    assign next_slot = (pass_start && write_pass_q == next_pass) ? pass_slot : pass_slot_q[next_pass];

    always_ff @(posedge clk) begin
        if (join_next_pass) begin
            join_slot_q <= next_slot;
        end else if (pass_start && write_pass_q == join_pass_q) begin
            join_slot_q <= pass_slot;
        end
    end

    // Counters
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            depth_row_q <= 3'd0;
            lookup_done_q <= 1'b0;
            write_pass_q <= 4'd0;
            pass_count_q <= 5'd0;
            available_q <= 8'd0;
            join_pass_q <= 4'd0;
            join_row_q <= 3'd0;
            join_beat_q <= 1'b0;
        end else begin
            if (depth_advance) begin
                depth_row_q <= depth_row_q + 3'd1;
            end
            lookup_done_q <= ~pass_start & (lookup_done_q | lookup_grant);
            if (pass_end) begin
                write_pass_q <= write_pass_q + 4'd1;
            end
            if (pass_start && !pass_free) begin
                pass_count_q <= pass_count_q + 5'd1;
            end else if (pass_free && !pass_start) begin
                pass_count_q <= pass_count_q - 5'd1;
            end
            if (depth_advance && !join_done) begin
                available_q <= available_q + 8'd1;
            end else if (join_done && !depth_advance) begin
                available_q <= available_q - 8'd1;
            end
            if (join_go) begin
                join_beat_q <= ~last_beat;
            end
            if (join_done) begin
                join_row_q <= join_row_q + 3'd1;
            end
            if (join_next_pass) begin
                join_pass_q <= next_pass;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (lookup_grant) begin
            held_slot_q <= lookup_slot;
        end
    end

    // Pass FIFO
    always_ff @(posedge clk) begin
        if (pass_start) begin
            pass_slot_q[write_pass_q] <= pass_slot;
        end
    end

    // Survival-mask queue
    logic [63:0] survival_word;
    logic [63:0] survival_mask;

    assign survival_mask = depth_row_q[0] ? {32'hffff_ffff, 32'd0} : {32'd0, 32'hffff_ffff};

    fms_sram_64x64 u_survival_ram (
        .clk           (clk),
        .read_enable   (survival_read),
        .read_address  (join_word),
        .read_data     (survival_word),
        .write_enable  (depth_advance),
        .write_address (write_word),
        .write_data    ({depth_head[31:0], depth_head[31:0]}),
        .write_mask    (survival_mask)
    );

    // Request register
    logic request_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_valid_q <= 1'b0;
            request_new_q <= 1'b0;
        end else begin
            request_valid_q <= stop ? request_valid_q : join_go;
            request_new_q <= join_go;
        end
    end

    fms_clock_gate u_request_gate (
        .clk       (clk),
        .enable    (join_go),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .gated_clk (request_clk)
    );

    always_ff @(posedge request_clk) begin
        request_slot <= join_slot;
        request_row <= join_row_q;
        request_beat <= join_beat_q;
        request_fresh <= join_fresh;
        request_clear <= join_clear;
    end

    assign request_valid = request_valid_q;

    // The last row's mask is now in a register, so its queue entry is free
    assign pass_free = request_new_q & (request_row == 3'd7) & (request_beat == LAST_BEAT);

    // Per-lane pixel data
    logic [LANES*4-1:0] survival_selected;
    logic [LANES*4-1:0] survival_capture_q;
    logic               capture_clk;
    logic               survival_clk;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        localparam int HALF = l / HALF_LANES;
        localparam int POSITION = l % HALF_LANES;
        localparam int PIXEL = 4 * HALF + POSITION;

        logic [2:0] join_pixel;
        logic [2:0] request_pixel;

        assign join_pixel = 3'(PIXEL) + (join_beat_q ? 3'(HALF_LANES) : 3'd0);
        assign request_pixel = 3'(PIXEL) + (request_beat ? 3'(HALF_LANES) : 3'd0);

        always_ff @(posedge request_clk) begin
            request_color[l*32 +: 32] <= shade_head[join_pixel*32 +: 32];
            request_coverage[l*4 +: 4] <= shade_head[256 + join_pixel*4 +: 4];
        end

        assign survival_selected[l*4 +: 4] = survival_word[{request_row[0], request_pixel, 2'd0} +: 4];
    end

    fms_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (request_new_q),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .gated_clk (capture_clk)
    );

    fms_clock_gate u_survival_gate (
        .clk       (clk),
        .enable    (advance),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .gated_clk (survival_clk)
    );

    always_ff @(posedge capture_clk) begin
        survival_capture_q <= survival_selected;
    end

    always_ff @(posedge survival_clk) begin
        survival <= request_new_q ? survival_selected : survival_capture_q;
    end

    // Invariants
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(survival_read && depth_advance && write_word == join_word));
            assert (pass_count_q <= 5'd16);
            assert (available_q <= 8'd128);
            assert (!(pass_free && pass_count_q == 5'd0));
        end
    end

endmodule
