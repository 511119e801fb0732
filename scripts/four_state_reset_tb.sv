`timescale 1ns/1ps
// Four-state reset check: no control output is unknown after both resets
module four_state_reset_tb;

    localparam real CLK_HALF = 0.5;
    localparam real PCLK_HALF = 5.0;
    // pclk starts +pclk_offset_ps=N after time zero (default 300 ps), so its first
    // rising edge comes 5 ns later
    real pclk_offset = 0.3;
    localparam int RESET_CYCLES = 4;
    localparam int PRESET_CYCLES = 3;
    localparam int SETTLE_CYCLES = 10;
    localparam int PSETTLE_CYCLES = 5;
    localparam int RUN_PCLK_CYCLES = 400;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n;
    logic presetn;

    wire          depth_ready;
    wire          shade_ready;
    wire          blend_valid;
    wire [1023:0] blend_values;
    wire [63:0]   blend_fmask;
    wire [31:0]   apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    wire [7:0]    scan_out;

    // Every input idle, only clocks and resets move
    cottonwood_fms dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .depth_valid    (1'b0),
        .depth_ready    (depth_ready),
        .depth_tile     (12'd0),
        .depth_mask     (32'd0),
        .shade_valid    (1'b0),
        .shade_ready    (shade_ready),
        .shade_color    (256'd0),
        .shade_coverage (32'd0),
        .blend_valid    (blend_valid),
        .blend_ready    (1'b0),
        .blend_values   (blend_values),
        .blend_fmask    (blend_fmask),
        .done_valid     (1'b0),
        .done_tile      (12'd0),
        .pclk           (pclk),
        .presetn        (presetn),
        .apb_psel       (1'b0),
        .apb_penable    (1'b0),
        .apb_pwrite     (1'b0),
        .apb_paddr      (12'd0),
        .apb_pwdata     (32'd0),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .test_mode      (1'b0),
        .scan_out       (scan_out)
    );

    // Clocks, pclk offset so that no two edges meet (offsets of a whole or half
    // nanosecond would put pclk edges on clk edges)
    always #(CLK_HALF) clk = ~clk;

    int pclk_offset_ps;

    initial begin
        if ($value$plusargs("pclk_offset_ps=%d", pclk_offset_ps))
            pclk_offset = pclk_offset_ps / 1000.0;
        $display("pclk offset %0.3f ns, first pclk edge at %0.3f ns", pclk_offset, pclk_offset + PCLK_HALF);
        #(pclk_offset);
        forever #(PCLK_HALF) pclk = ~pclk;
    end

    // Resets at their minimum length, released together from time zero
    real core_start;
    real apb_start;

    initial begin
        rst_n = 1'b0;
        presetn = 1'b0;
        core_start = RESET_CYCLES * 2 * CLK_HALF + SETTLE_CYCLES * 2 * CLK_HALF;
        apb_start = PRESET_CYCLES * 2 * PCLK_HALF + PSETTLE_CYCLES * 2 * PCLK_HALF;
        fork
            #(RESET_CYCLES * 2 * CLK_HALF) rst_n = 1'b1;
            #(PRESET_CYCLES * 2 * PCLK_HALF) presetn = 1'b1;
        join
    end

    // Start state, before the first clock edge
    initial begin
        #0.1;
        $display("start: depth_ready=%b shade_ready=%b blend_valid=%b apb_pready=%b apb_pslverr=%b",
                 depth_ready, shade_ready, blend_valid, apb_pready, apb_pslverr);
    end

    // Sampled mid-cycle in each domain
    int core_samples = 0;
    int apb_samples = 0;
    int failures = 0;

    task automatic check(string name, logic value);
        if ($isunknown(value)) begin
            failures++;
            if (failures <= 10)
                $display("FAIL: %s is %b at %0.1f ns", name, value, $realtime);
        end
    endtask

    always @(negedge clk) begin
        if ($realtime >= core_start) begin
            core_samples++;
            check("depth_ready", depth_ready);
            check("shade_ready", shade_ready);
            check("blend_valid", blend_valid);
        end
    end

    always @(negedge pclk) begin
        if ($realtime >= apb_start) begin
            apb_samples++;
            check("apb_pready", apb_pready);
            check("apb_pslverr", apb_pslverr);
        end
    end

    initial begin
        #(1);
        #(pclk_offset + RUN_PCLK_CYCLES * 2 * PCLK_HALF - 1);
        $display("checked %0d clk and %0d pclk cycles from %0.1f and %0.1f ns",
                 core_samples, apb_samples, core_start, apb_start);
        $display("end: depth_ready=%b shade_ready=%b blend_valid=%b apb_pready=%b apb_pslverr=%b",
                 depth_ready, shade_ready, blend_valid, apb_pready, apb_pslverr);
        if (failures == 0 && core_samples > 0 && apb_samples > 0)
            $display("four_state_reset: PASS");
        else
            $display("four_state_reset: FAIL, %0d unknown samples", failures);
        $finish;
    end

endmodule
