// Two-flop synchronizer for a level entering the domain of clk
module fms_sync #(
    parameter int WIDTH = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] first_q;
    logic [WIDTH-1:0] second_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_q <= RESET_VALUE;
            second_q <= RESET_VALUE;
        end else begin
            first_q <= d;
            second_q <= first_q;
        end
    end

    assign q = second_q;

endmodule
