// Reset synchronizer: asynchronous assert, release after two clock edges
module fms_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_n_sync
);

    logic first_q;
    logic second_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_q <= 1'b0;
            second_q <= 1'b0;
        end else begin
            first_q <= 1'b1;
            second_q <= first_q;
        end
    end

    // Scan controls the reset straight from the port
    assign rst_n_sync = test_mode ? rst_n : second_q;

endmodule
