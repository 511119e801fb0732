// Input register with one skid entry and a registered ready
module fms_skid #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             enable,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             head_valid_q;
    logic             spare_valid_q;
    logic             ready_q;
    logic [WIDTH-1:0] head_q;
    logic [WIDTH-1:0] spare_q;

    logic accept;
    logic pop;
    logic head_load;
    logic spare_load;
    logic head_valid_next;
    logic spare_valid_next;
    logic head_clk;
    logic spare_clk;

    assign accept = in_valid & ready_q;
    assign pop = head_valid_q & out_ready;
    assign head_load = spare_valid_q ? pop : accept & (~head_valid_q | pop);
    assign spare_load = accept & head_valid_q & ~pop;
    assign head_valid_next = spare_valid_q | accept | (head_valid_q & ~pop);
    assign spare_valid_next = spare_valid_q ? ~pop : spare_load;

    // Control
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid_q <= 1'b0;
            spare_valid_q <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            head_valid_q <= head_valid_next;
            spare_valid_q <= spare_valid_next;
            ready_q <= enable & ~spare_valid_next;
        end
    end

    // Data
    fms_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (head_load),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .gated_clk (head_clk)
    );

    fms_clock_gate u_spare_gate (
        .clk       (clk),
        .enable    (spare_load),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .gated_clk (spare_clk)
    );

    always_ff @(posedge head_clk) begin
        head_q <= spare_valid_q ? spare_q : in_data;
    end

    always_ff @(posedge spare_clk) begin
        spare_q <= in_data;
    end

    assign in_ready = ready_q;
    assign out_valid = head_valid_q;
    assign out_data = head_q;

endmodule
