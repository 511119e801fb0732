// Value banks and fragment mask. Each macro's read port is a pipeline stage of its own:
// while the pipeline is stopped it re-reads the address it last sampled, so its output
// still belongs to the row waiting in front of the bank read register.
module fms_store (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          test_mode,
    input  logic          stop,

    input  logic          request_valid,
    input  logic [6:0]    request_address,
    output logic [1023:0] read_data,
    output logic [63:0]   fmask_read_data,

    input  logic [7:0]    write_enable,
    input  logic [6:0]    write_address,
    input  logic [1023:0] write_data,
    input  logic          fmask_write_enable,
    input  logic [63:0]   fmask_write_data,
    input  logic [63:0]   fmask_write_mask
);

    logic advance;

    assign advance = request_valid & ~stop;

    // Value banks
    for (genvar b = 0; b < 8; b++) begin : g_bank
        logic [6:0]   address_q;
        logic         read_q;
        logic [6:0]   held_address_q;
        logic         held_read_q;
        logic [6:0]   macro_address;
        logic         macro_read;
        logic [127:0] macro_data;
        logic [127:0] data_q;
        logic         address_clk;
        logic         data_clk;

        // Wire stage out
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                read_q <= 1'b0;
            end else if (!stop) begin
                read_q <= request_valid;
            end
        end

        fms_clock_gate u_address_gate (
            .clk       (clk),
            .enable    (advance),
            .rst_n     (rst_n),
            .test_mode (test_mode),
            .gated_clk (address_clk)
        );

        always_ff @(posedge address_clk) begin
            address_q <= request_address;
        end

        // Re-read while stopped
        assign macro_address = stop ? held_address_q : address_q;
        assign macro_read = stop ? held_read_q : read_q;

        always_ff @(posedge clk) begin
            held_address_q <= macro_address;
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                held_read_q <= 1'b0;
            end else begin
                held_read_q <= macro_read;
            end
        end

        fms_sram_128x64 u_ram_lo (
            .clk           (clk),
            .read_enable   (macro_read),
            .read_address  (macro_address),
            .read_data     (macro_data[63:0]),
            .write_enable  (write_enable[b]),
            .write_address (write_address),
            .write_data    (write_data[b*128 +: 64]),
            .write_mask    ({64{1'b1}})
        );

        fms_sram_128x64 u_ram_hi (
            .clk           (clk),
            .read_enable   (macro_read),
            .read_address  (macro_address),
            .read_data     (macro_data[127:64]),
            .write_enable  (write_enable[b]),
            .write_address (write_address),
            .write_data    (write_data[b*128+64 +: 64]),
            .write_mask    ({64{1'b1}})
        );

        // Bank read register
        fms_clock_gate u_data_gate (
            .clk       (clk),
            .enable    (held_read_q & ~stop),
            .rst_n     (rst_n),
            .test_mode (test_mode),
            .gated_clk (data_clk)
        );

        always_ff @(posedge data_clk) begin
            data_q <= macro_data;
        end

        assign read_data[b*128 +: 128] = data_q;

        always_ff @(posedge clk) begin
            if (rst_n) begin
                assert (!(macro_read && write_enable[b] && macro_address == write_address));
            end
        end
    end

    // Fragment mask
    logic [6:0]  fmask_address_q;
    logic        fmask_read_q;
    logic [6:0]  fmask_held_address_q;
    logic        fmask_held_read_q;
    logic [6:0]  fmask_macro_address;
    logic        fmask_macro_read;
    logic [63:0] fmask_macro_data;
    logic [63:0] fmask_data_q;
    logic        fmask_address_clk;
    logic        fmask_data_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fmask_read_q <= 1'b0;
        end else if (!stop) begin
            fmask_read_q <= request_valid;
        end
    end

    fms_clock_gate u_fmask_address_gate (
        .clk       (clk),
        .enable    (advance),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .gated_clk (fmask_address_clk)
    );

    always_ff @(posedge fmask_address_clk) begin
        fmask_address_q <= request_address;
    end

    assign fmask_macro_address = stop ? fmask_held_address_q : fmask_address_q;
    assign fmask_macro_read = stop ? fmask_held_read_q : fmask_read_q;

    always_ff @(posedge clk) begin
        fmask_held_address_q <= fmask_macro_address;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fmask_held_read_q <= 1'b0;
        end else begin
            fmask_held_read_q <= fmask_macro_read;
        end
    end

    fms_sram_128x64 u_fmask_ram (
        .clk           (clk),
        .read_enable   (fmask_macro_read),
        .read_address  (fmask_macro_address),
        .read_data     (fmask_macro_data),
        .write_enable  (fmask_write_enable),
        .write_address (write_address),
        .write_data    (fmask_write_data),
        .write_mask    (fmask_write_mask)
    );

    fms_clock_gate u_fmask_data_gate (
        .clk       (clk),
        .enable    (fmask_held_read_q & ~stop),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .gated_clk (fmask_data_clk)
    );

    always_ff @(posedge fmask_data_clk) begin
        fmask_data_q <= fmask_macro_data;
    end

    assign fmask_read_data = fmask_data_q;

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(fmask_macro_read && fmask_write_enable && fmask_macro_address == write_address));
        end
    end

endmodule
