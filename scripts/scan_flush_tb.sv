`timescale 1ns/1ps
// Scan flush: a pattern shifted through every chain must come out unchanged
module scan_flush_tb;

    localparam int CHAINS = 8;
    localparam int MARGIN = 64;
    localparam int MAX_BITS = 32768;
    localparam real HALF = 5.0;

    logic clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    wire          depth_ready;
    wire          shade_ready;
    wire          blend_valid;
    wire [1023:0] blend_values;
    wire [63:0]   blend_fmask;
    wire [31:0]   apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;

    // Shift mode, both clocks from one 100 MHz source, resets inactive
    cottonwood_fms dut (
        .clk            (clk),
        .rst_n          (1'b1),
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
        .pclk           (clk),
        .presetn        (1'b1),
        .apb_psel       (1'b0),
        .apb_penable    (1'b0),
        .apb_pwrite     (1'b0),
        .apb_paddr      (12'd0),
        .apb_pwdata     (32'd0),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .test_mode      (1'b1),
        .scan_out       (scan_out)
    );

    always #(HALF) clk = ~clk;

    // Chain table: chain, flops, inversions
    int length [CHAINS];
    bit invert [CHAINS];
    bit pattern [CHAINS][MAX_BITS];
    int returned [CHAINS];
    int wrong [CHAINS];
    int cycles;
    int failures;

    initial begin
        string path;
        int file;
        int chain;
        int flops;
        int inversions;
        int seed;
        int run;
        bit value;
        for (int c = 0; c < CHAINS; c++)
            length[c] = -1;
        if (!$value$plusargs("chains=%s", path)) begin
            $display("FAIL: no +chains= table");
            $finish;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("FAIL: cannot read %s", path);
            $finish;
        end
        void'($fgets(path, file));
        while ($fscanf(file, "%d %d %d", chain, flops, inversions) == 3) begin
            if (chain < 0 || chain >= CHAINS || flops + MARGIN > MAX_BITS) begin
                $display("FAIL: chain %0d with %0d flops does not fit the bench", chain, flops);
                $finish;
            end
            length[chain] = flops;
            invert[chain] = inversions % 2;
        end
        $fclose(file);

        // Patterns are random runs of 1 to 16 equal bits. A bit that arrives a
        // cycle early or late still shows at every run edge, and the netlist
        // toggles far less than with random bits, which halves the run time.
        cycles = 0;
        seed = 1;
        for (int c = 0; c < CHAINS; c++) begin
            if (length[c] < 1) begin
                $display("FAIL: chain %0d missing from the table", c);
                $finish;
            end
            value = $random(seed);
            run = 0;
            for (int k = 0; k < length[c] + MARGIN; k++) begin
                if (run == 0) begin
                    value = ~value;
                    run = 1 + ($random(seed) & 15);
                end
                pattern[c][k] = value;
                run--;
            end
            if (2 * length[c] + MARGIN > cycles)
                cycles = 2 * length[c] + MARGIN;
        end
    end

    // Before rising edge n: bit n - length has reached scan_out, bit n goes in
    initial begin
        #1;
        for (int n = 0; n < cycles; n++) begin
            @(negedge clk);
            for (int c = 0; c < CHAINS; c++) begin
                int k;
                k = n - length[c];
                if (k >= 0 && k < length[c] + MARGIN) begin
                    if (scan_out[c] === (pattern[c][k] ^ invert[c])) begin
                        returned[c]++;
                    end else begin
                        wrong[c]++;
                        if (wrong[c] <= 3)
                            $display("FAIL: chain %0d bit %0d came out as %b after %0d cycles",
                                     c, k, scan_out[c], n);
                    end
                end
                scan_in[c] = n < length[c] + MARGIN ? pattern[c][n] : 1'b0;
            end
        end
        failures = 0;
        for (int c = 0; c < CHAINS; c++) begin
            $display("chain %0d: %0d flops, %0s, %0d of %0d bits returned after %0d cycles",
                     c, length[c], invert[c] ? "inverting" : "not inverting",
                     returned[c], length[c] + MARGIN, length[c]);
            if (wrong[c] > 0 || returned[c] != length[c] + MARGIN)
                failures++;
        end
        if (failures == 0)
            $display("scan_flush: PASS");
        else
            $display("scan_flush: FAIL");
        $finish;
    end

endmodule
