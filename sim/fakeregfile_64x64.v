`timescale 1ns/1ps
// Simulation model of fakeregfile_64x64 with the pins of its LEF
module fakeregfile_64x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [5:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] mem [0:63];

    integer    identity;
    real       presented_ns;
    real       edge_ns;
    real       read_ns;
    real       write_ns;
    reg  [5:0] read_address;
    reg  [5:0] write_address;
    reg  [5:0] last_address;
    reg        last_enable;
    reg        output_valid;
    reg        collision;

    initial begin
        identity = fms_macro_events::register_macro($sformatf("%m"));
        presented_ns = -1.0;
        edge_ns = -1.0;
        read_ns = -1.0;
        write_ns = -1.0;
        read_address = 0;
        write_address = 0;
        last_address = 0;
        last_enable = 0;
        output_valid = 0;
    end

    // A read of the word that is written at the same edge returns the
    // inverted old word, so that a design relying on either order fails.
    always @(posedge rclk) begin
        // read pins took their value just after the last edge where they changed
        if ({ren_in, raddr_in} != {last_enable, last_address})
            presented_ns = edge_ns;
        edge_ns = $realtime;

        if (ren_in) begin
            collision = write_ns == $realtime && write_address == raddr_in;
            if (collision)
                rdata_out <= ~mem[raddr_in];
            else
                rdata_out <= mem[raddr_in];
            fms_macro_events::note_read(identity, raddr_in, $realtime, presented_ns,
                                        last_enable && last_address == raddr_in, collision);
            read_ns = $realtime;
            read_address = raddr_in;
            output_valid <= 1'b1;
        end else if (fms_macro_events::poison_reads && output_valid) begin
            rdata_out <= ~rdata_out;
            output_valid <= 1'b0;
        end
        last_enable = ren_in;
        last_address = raddr_in;
    end

    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
            collision = read_ns == $realtime && read_address == waddr_in;
            if (collision)
                rdata_out <= ~mem[waddr_in];
            fms_macro_events::note_write(identity, waddr_in, $realtime, collision);
            write_ns = $realtime;
            write_address = waddr_in;
        end
    end

endmodule
