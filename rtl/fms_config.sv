// Core side of the configuration and status handshakes.
// Configuration arrives by a four-phase request/acknowledge handshake whose data the
// APB side holds until it sees the acknowledge. The configuration-needed level stays
// high from reset until a copy is loaded. Status goes back the same way, one transfer
// after another.
module fms_config (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        config_request,
    input  logic [32:0] config_data,
    output logic        config_acknowledge,
    output logic        config_needed,

    output logic        status_request,
    output logic [5:0]  status_data,
    input  logic        status_acknowledge,

    input  logic        done_error,
    input  logic [4:0]  occupancy,
    output logic        config_loaded,
    output logic [31:0] clear_value,
    output logic        error_clear
);

    // Configuration
    logic config_request_sync;
    logic config_acknowledge_q;
    logic config_needed_q;
    logic config_loaded_q;
    logic error_clear_q;
    logic capture;

    fms_sync u_config_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (config_request),
        .q     (config_request_sync)
    );

    assign capture = config_request_sync & ~config_acknowledge_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            config_acknowledge_q <= 1'b0;
            config_needed_q <= 1'b1;
            config_loaded_q <= 1'b0;
            error_clear_q <= 1'b0;
            clear_value <= 32'd0;
        end else begin
            config_acknowledge_q <= config_request_sync;
            error_clear_q <= capture & config_data[32];
            if (capture) begin
                config_needed_q <= 1'b0;
                config_loaded_q <= 1'b1;
                clear_value <= config_data[31:0];
            end
        end
    end

    assign config_acknowledge = config_acknowledge_q;
    assign config_needed = config_needed_q;
    assign config_loaded = config_loaded_q;
    assign error_clear = error_clear_q;

    // Status
    logic       status_acknowledge_sync;
    logic       status_request_q;
    logic [5:0] status_data_q;
    logic       status_start;

    fms_sync u_status_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (status_acknowledge),
        .q     (status_acknowledge_sync)
    );

    assign status_start = ~status_request_q & ~status_acknowledge_sync;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            status_request_q <= 1'b0;
        end else if (status_start) begin
            status_request_q <= 1'b1;
        end else if (status_acknowledge_sync) begin
            status_request_q <= 1'b0;
        end
    end

    // Held from the request until the acknowledge returns low
    always_ff @(posedge clk) begin
        if (status_start) begin
            status_data_q <= {done_error, occupancy};
        end
    end

    assign status_request = status_request_q;
    assign status_data = status_data_q;

endmodule
