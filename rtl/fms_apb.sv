// APB3 slave on pclk with the configuration registers and the APB side of both
// handshakes. An access is answered from registers loaded at the end of its setup
// phase. The whole configuration is sent again after a register write, after the APB
// reset, and for as long as the core shows that it needs one.
module fms_apb (
    input  logic        pclk,
    input  logic        rst_n,
    input  logic        core_alive,

    // Every access is answered from its first cycle, so penable and the byte
    // offset carry no information here
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    output logic        config_request,
    output logic [32:0] config_data,
    input  logic        config_acknowledge,
    input  logic        config_needed,

    input  logic        status_request,
    input  logic [5:0]  status_data,
    output logic        status_acknowledge
);

    // Crossings into pclk
    logic config_acknowledge_sync;
    logic config_needed_sync;
    logic status_request_sync;

    fms_sync u_config_acknowledge_sync (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (config_acknowledge),
        .q     (config_acknowledge_sync)
    );

    // Left out of the APB reset: pclk runs while presetn is low, so the copy follows
    // the core through that reset, and CORE_READY never reads a cleared copy
    fms_sync u_config_needed_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (config_needed),
        .q     (config_needed_sync)
    );

    // Held in reset with the core, so no request from before a core reset survives
    fms_sync u_status_request_sync (
        .clk   (pclk),
        .rst_n (core_alive),
        .d     (status_request),
        .q     (status_request_sync)
    );

    // Register decode
    logic        ready_q;
    logic        access;
    logic [9:0]  index;
    logic        select_clear;
    logic        select_status;
    logic        select_error;
    logic        select_occupancy;
    logic        error_response;
    logic        write_clear;
    logic        write_error;
    logic [31:0] read_value;

    logic [31:0] clear_value_q;
    logic        error_clear_q;
    logic        dirty_q;
    logic        request_q;
    logic        busy;
    logic        start;
    logic        core_ready;
    logic        status_acknowledge_q;
    logic        error_copy_q;
    logic [4:0]  occupancy_copy_q;

    // First cycle of a transfer, normally its setup phase
    assign access = apb_psel & ~ready_q;
    assign index = apb_paddr[11:2];
    assign select_clear = (index == 10'd0);
    assign select_status = (index == 10'd1);
    assign select_error = (index == 10'd2);
    assign select_occupancy = (index == 10'd3);
    assign error_response = ~(select_clear | select_status | select_error | select_occupancy)
                          | ((select_error | select_occupancy) & ~core_alive);
    assign write_clear = access & apb_pwrite & select_clear;
    assign write_error = access & apb_pwrite & select_error & ~error_response & apb_pwdata[0];

    assign busy = dirty_q | request_q | config_acknowledge_sync;
    assign core_ready = core_alive & ~config_needed_sync;

    always_comb begin
        read_value = 32'd0;
        if (select_clear) begin
            read_value = clear_value_q;
        end
        if (select_status) begin
            read_value = {30'd0, core_ready, busy};
        end
        if (select_error) begin
            read_value = {31'd0, error_copy_q};
        end
        if (select_occupancy) begin
            read_value = {27'd0, occupancy_copy_q};
        end
    end

    // Response
    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= 32'd0;
        end else begin
            ready_q <= access;
            apb_pslverr <= access & error_response;
            if (access) begin
                apb_prdata <= (apb_pwrite | error_response) ? 32'd0 : read_value;
            end
        end
    end

    assign apb_pready = ready_q;

    // Configuration registers and sender
    assign start = dirty_q & ~request_q & ~config_acknowledge_sync;

    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            clear_value_q <= 32'd0;
            error_clear_q <= 1'b0;
            dirty_q <= 1'b1;
            request_q <= 1'b0;
        end else begin
            if (write_clear) begin
                clear_value_q <= apb_pwdata;
            end
            error_clear_q <= (error_clear_q & ~start) | write_error;
            dirty_q <= (dirty_q & ~start) | write_clear | write_error | config_needed_sync;
            if (start) begin
                request_q <= 1'b1;
            end else if (config_acknowledge_sync) begin
                request_q <= 1'b0;
            end
        end
    end

    // Held from the request until the acknowledge returns low
    always_ff @(posedge pclk) begin
        if (start) begin
            config_data <= {error_clear_q, clear_value_q};
        end
    end

    // The request falls as soon as the APB reset asserts, so the core takes no
    // request while this side is in reset
    assign config_request = request_q & rst_n;

    // Status receiver
    always_ff @(posedge pclk) begin
        if (!core_alive) begin
            status_acknowledge_q <= 1'b0;
            error_copy_q <= 1'b0;
            occupancy_copy_q <= 5'd0;
        end else begin
            status_acknowledge_q <= status_request_sync;
            if (status_request_sync & ~status_acknowledge_q) begin
                error_copy_q <= status_data[5];
                occupancy_copy_q <= status_data[4:0];
            end
        end
    end

    // The acknowledge falls as soon as the core-alive flag does
    assign status_acknowledge = status_acknowledge_q & core_alive;

endmodule
