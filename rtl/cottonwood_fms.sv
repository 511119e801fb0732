// Cottonwood-FMS, multisample fragment-mask synchronizer
module cottonwood_fms #(
    parameter int LANES = 8
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          depth_valid,
    output logic          depth_ready,
    input  logic [11:0]   depth_tile,
    input  logic [31:0]   depth_mask,
    input  logic          shade_valid,
    output logic          shade_ready,
    input  logic [255:0]  shade_color,
    input  logic [31:0]   shade_coverage,
    output logic          blend_valid,
    input  logic          blend_ready,
    output logic [1023:0] blend_values,
    output logic [63:0]   blend_fmask,
    input  logic          done_valid,
    input  logic [11:0]   done_tile,
    input  logic          pclk,
    input  logic          presetn,
    input  logic          apb_psel,
    input  logic          apb_penable,
    input  logic          apb_pwrite,
    input  logic [11:0]   apb_paddr,
    input  logic [31:0]   apb_pwdata,
    output logic [31:0]   apb_prdata,
    output logic          apb_pready,
    output logic          apb_pslverr,
    // Scan is inserted by the flow, so these only reach ports here
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic          scan_en,
    input  logic [7:0]    scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic          test_mode,
    output logic [7:0]    scan_out
);

    // Resets. Each synchronized reset clears the synchronizer flops asynchronously
    // and every other control flop synchronously. The APB side's copy of
    // config_needed has no reset.
    /* verilator lint_off SYNCASYNCNET */
    logic core_rst_n;
    logic apb_rst_n;
    logic core_alive;
    /* verilator lint_on SYNCASYNCNET */

    fms_reset_sync u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (core_rst_n)
    );

    fms_reset_sync u_apb_reset (
        .clk        (pclk),
        .rst_n      (presetn),
        .test_mode  (test_mode),
        .rst_n_sync (apb_rst_n)
    );

    // Core-in-reset flag on pclk, also low during the APB reset
    fms_reset_sync u_core_alive (
        .clk        (pclk),
        .rst_n      (rst_n & presetn),
        .test_mode  (test_mode),
        .rst_n_sync (core_alive)
    );

    // Configuration and status
    logic        config_request;
    logic [32:0] config_data;
    logic        config_acknowledge;
    logic        config_needed;
    logic        status_request;
    logic [5:0]  status_data;
    logic        status_acknowledge;
    logic        config_loaded;
    logic [31:0] clear_value;
    logic        error_clear;
    logic        done_error;
    logic [4:0]  occupancy;
    logic        apb_ready;

    fms_apb u_apb (
        .pclk               (pclk),
        .rst_n              (apb_rst_n),
        .core_alive         (core_alive),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_paddr          (apb_paddr),
        .apb_pwdata         (apb_pwdata),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_ready),
        .apb_pslverr        (apb_pslverr),
        .config_request     (config_request),
        .config_data        (config_data),
        .config_acknowledge (config_acknowledge),
        .config_needed      (config_needed),
        .status_request     (status_request),
        .status_data        (status_data),
        .status_acknowledge (status_acknowledge)
    );

    fms_config u_config (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .config_request     (config_request),
        .config_data        (config_data),
        .config_acknowledge (config_acknowledge),
        .config_needed      (config_needed),
        .status_request     (status_request),
        .status_data        (status_data),
        .status_acknowledge (status_acknowledge),
        .done_error         (done_error),
        .occupancy          (occupancy),
        .config_loaded      (config_loaded),
        .clear_value        (clear_value),
        .error_clear        (error_clear)
    );

    // Ingress and scoreboard
    logic                 stop;
    logic                 depth_ready_q;
    logic                 shade_ready_q;
    logic                 lookup_request;
    logic [11:0]          lookup_tile;
    logic                 lookup_grant;
    logic [3:0]           lookup_slot;
    logic [3:0]           join_slot;
    logic [2:0]           join_row;
    logic                 join_pending;
    logic                 join_fresh;
    logic [31:0]          join_clear;
    logic                 issue_first;
    logic                 issue_last;
    logic                 landing;
    logic [3:0]           landing_slot;
    logic [2:0]           landing_row;
    logic                 request_valid;
    logic [3:0]           request_slot;
    logic [2:0]           request_row;
    logic                 request_beat;
    logic                 request_fresh;
    logic [31:0]          request_clear;
    logic [LANES*32-1:0]  request_color;
    logic [LANES*4-1:0]   request_coverage;
    logic [LANES*4-1:0]   survival;

    fms_ingress #(
        .LANES (LANES)
    ) u_ingress (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .enable           (config_loaded),
        .stop             (stop),
        .depth_valid      (depth_valid),
        .depth_ready      (depth_ready_q),
        .depth_tile       (depth_tile),
        .depth_mask       (depth_mask),
        .shade_valid      (shade_valid),
        .shade_ready      (shade_ready_q),
        .shade_color      (shade_color),
        .shade_coverage   (shade_coverage),
        .lookup_request   (lookup_request),
        .lookup_tile      (lookup_tile),
        .lookup_grant     (lookup_grant),
        .lookup_slot      (lookup_slot),
        .join_slot        (join_slot),
        .join_row         (join_row),
        .join_pending     (join_pending),
        .join_fresh       (join_fresh),
        .join_clear       (join_clear),
        .issue_first      (issue_first),
        .issue_last       (issue_last),
        .request_valid    (request_valid),
        .request_slot     (request_slot),
        .request_row      (request_row),
        .request_beat     (request_beat),
        .request_fresh    (request_fresh),
        .request_clear    (request_clear),
        .request_color    (request_color),
        .request_coverage (request_coverage),
        .survival         (survival)
    );

    fms_scoreboard u_scoreboard (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .lookup_request (lookup_request),
        .lookup_tile    (lookup_tile),
        .lookup_grant   (lookup_grant),
        .lookup_slot    (lookup_slot),
        .done_valid     (done_valid),
        .done_tile      (done_tile),
        .join_slot      (join_slot),
        .join_row       (join_row),
        .join_pending   (join_pending),
        .join_fresh     (join_fresh),
        .join_clear     (join_clear),
        .issue_first    (issue_first),
        .issue_last     (issue_last),
        .landing        (landing),
        .landing_slot   (landing_slot),
        .landing_row    (landing_row),
        .clear_value    (clear_value),
        .error_clear    (error_clear),
        .done_error     (done_error),
        .occupancy      (occupancy)
    );

    // Pipeline control
    logic [10:2] advance;
    logic [1:0]  rotation_row;
    logic        rotation_beat;
    logic        capture_fresh;
    logic [31:0] capture_clear;
    logic [3:0]  merge_slot;
    logic [2:0]  merge_row;
    logic        merge_beat;

    fms_control u_control (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .stop          (stop),
        .request_valid (request_valid),
        .request_slot  (request_slot),
        .request_row   (request_row),
        .request_beat  (request_beat),
        .request_fresh (request_fresh),
        .request_clear (request_clear),
        .advance       (advance),
        .rotation_row  (rotation_row),
        .rotation_beat (rotation_beat),
        .capture_fresh (capture_fresh),
        .capture_clear (capture_clear),
        .merge_slot    (merge_slot),
        .merge_row     (merge_row),
        .merge_beat    (merge_beat)
    );

    // Store and crossbar
    logic [1023:0]        bank_data;
    logic [63:0]          fmask_data;
    logic [7:0]           write_enable;
    logic [6:0]           write_address;
    logic [1023:0]        write_data;
    logic                 fmask_write_enable;
    logic [63:0]          fmask_write_data;
    logic [63:0]          fmask_write_mask;
    logic [LANES*128-1:0] lane_values;
    logic [LANES*8-1:0]   lane_fmask;
    logic [LANES*128-1:0] result_values;
    logic [LANES*8-1:0]   result_fmask;

    fms_store u_store (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .test_mode          (test_mode),
        .stop               (stop),
        .request_valid      (request_valid),
        .request_address    ({request_slot, request_row}),
        .read_data          (bank_data),
        .fmask_read_data    (fmask_data),
        .write_enable       (write_enable),
        .write_address      (write_address),
        .write_data         (write_data),
        .fmask_write_enable (fmask_write_enable),
        .fmask_write_data   (fmask_write_data),
        .fmask_write_mask   (fmask_write_mask)
    );

    fms_crossbar #(
        .LANES (LANES)
    ) u_crossbar (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .test_mode          (test_mode),
        .read_advance       (advance[5]),
        .bank_data          (bank_data),
        .fmask_data         (fmask_data),
        .rotation_row       (rotation_row),
        .rotation_beat      (rotation_beat),
        .lane_values        (lane_values),
        .lane_fmask         (lane_fmask),
        .write_advance      (advance[10]),
        .merge_slot         (merge_slot),
        .merge_row          (merge_row),
        .merge_beat         (merge_beat),
        .result_values      (result_values),
        .result_fmask       (result_fmask),
        .write_enable       (write_enable),
        .write_address      (write_address),
        .write_data         (write_data),
        .fmask_write_enable (fmask_write_enable),
        .fmask_write_data   (fmask_write_data),
        .fmask_write_mask   (fmask_write_mask),
        .landing            (landing),
        .landing_slot       (landing_slot),
        .landing_row        (landing_row)
    );

    // Pixel lanes
    for (genvar l = 0; l < LANES; l++) begin : g_lane
        fms_lane u_lane (
            .clk              (clk),
            .rst_n            (core_rst_n),
            .test_mode        (test_mode),
            .advance          (advance[9:2]),
            .request_color    (request_color[l*32 +: 32]),
            .request_coverage (request_coverage[l*4 +: 4]),
            .survival         (survival[l*4 +: 4]),
            .read_values      (lane_values[l*128 +: 128]),
            .read_fmask       (lane_fmask[l*8 +: 8]),
            .capture_fresh    (capture_fresh),
            .capture_clear    (capture_clear),
            .result_values    (result_values[l*128 +: 128]),
            .result_fmask     (result_fmask[l*8 +: 8])
        );
    end

    // Output packer
    logic blend_valid_q;

    fms_packer #(
        .LANES (LANES)
    ) u_packer (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .advance       (advance[10]),
        .merge_beat    (merge_beat),
        .result_values (result_values),
        .result_fmask  (result_fmask),
        .blend_valid   (blend_valid_q),
        .blend_ready   (blend_ready),
        .blend_values  (blend_values),
        .blend_fmask   (blend_fmask),
        .stop          (stop)
    );

    // Handshake outputs fall as soon as their domain enters reset
    assign depth_ready = depth_ready_q & core_rst_n;
    assign shade_ready = shade_ready_q & core_rst_n;
    assign blend_valid = blend_valid_q & core_rst_n;
    assign apb_pready = apb_ready & apb_rst_n;
    assign scan_out = 8'd0;

endmodule
