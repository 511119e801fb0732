// Tile scoreboard: sixteen slots, each holding one tile while passes are pending on it.
// The first group of a depth pass is matched against all held tags in one cycle and
// either adds a pass to its slot or allocates the lowest free slot. A blend done is
// matched the cycle after it is sampled, and each count takes both changes at once, so
// a slot is released only when its count reaches zero.
module fms_scoreboard (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        lookup_request,
    input  logic [11:0] lookup_tile,
    output logic        lookup_grant,
    output logic [3:0]  lookup_slot,

    input  logic        done_valid,
    input  logic [11:0] done_tile,

    input  logic [3:0]  join_slot,
    input  logic [2:0]  join_row,
    output logic        join_pending,
    output logic        join_fresh,
    output logic [31:0] join_clear,
    input  logic        issue_first,
    input  logic        issue_last,

    input  logic        landing,
    input  logic [3:0]  landing_slot,
    input  logic [2:0]  landing_row,

    input  logic [31:0] clear_value,
    input  logic        error_clear,
    output logic        done_error,
    output logic [4:0]  occupancy
);

    logic [15:0] valid_q;
    logic [11:0] tag [16];
    logic [4:0]  count_q [16];
    logic [7:0]  fresh_q [16];
    logic [7:0]  pending_q [16];
    logic [31:0] clear [16];

    logic        done_valid_q;
    logic [11:0] done_tile_q;
    logic        error_q;
    logic [4:0]  occupancy_q;

    logic [15:0] lookup_hit;
    logic [15:0] done_hit;
    logic [15:0] full;
    logic [15:0] free_first;
    logic [15:0] increment;
    logic [15:0] allocate;
    logic [15:0] decrement;
    logic        hit_any;
    logic        hit_full;
    logic        free_any;
    logic        done_any;
    logic [3:0]  hit_slot;
    logic [3:0]  free_slot;
    logic [4:0]  held_count;

    // Done input register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done_valid_q <= 1'b0;
        end else begin
            done_valid_q <= done_valid;
        end
    end

    always_ff @(posedge clk) begin
        done_tile_q <= done_tile;
    end

    // Tag match
    always_comb begin
        for (int s = 0; s < 16; s++) begin
            lookup_hit[s] = valid_q[s] & (tag[s] == lookup_tile);
            done_hit[s] = valid_q[s] & (tag[s] == done_tile_q);
            full[s] = &count_q[s];
        end
    end

    assign hit_any = |lookup_hit;
    assign hit_full = |(lookup_hit & full);
    assign free_any = ~&valid_q;
    assign done_any = |done_hit;

    // Lowest free slot
    always_comb begin
        free_first = 16'd0;
        for (int s = 15; s >= 0; s--) begin
            if (!valid_q[s]) begin
                free_first = 16'd0;
                free_first[s] = 1'b1;
            end
        end
    end

    always_comb begin
        hit_slot = 4'd0;
        free_slot = 4'd0;
        for (int s = 0; s < 16; s++) begin
            hit_slot = hit_slot | (lookup_hit[s] ? 4'(s) : 4'd0);
            free_slot = free_slot | (free_first[s] ? 4'(s) : 4'd0);
        end
    end

    assign lookup_grant = lookup_request & (hit_any ? ~hit_full : free_any);
    assign lookup_slot = hit_any ? hit_slot : free_slot;
    assign increment = (lookup_grant & hit_any) ? lookup_hit : 16'd0;
    assign allocate = (lookup_grant & ~hit_any) ? free_first : 16'd0;
    assign decrement = done_valid_q ? done_hit : 16'd0;

    // Slot state
    for (genvar s = 0; s < 16; s++) begin : g_slot
        logic        allocate_clk;
        logic [11:0] tag_q;
        logic [31:0] clear_q;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                valid_q[s] <= 1'b0;
                count_q[s] <= 5'd0;
            end else if (allocate[s]) begin
                valid_q[s] <= 1'b1;
                count_q[s] <= 5'd1;
            end else if (increment[s] & ~decrement[s]) begin
                count_q[s] <= count_q[s] + 5'd1;
            end else if (decrement[s] & ~increment[s]) begin
                count_q[s] <= count_q[s] - 5'd1;
                valid_q[s] <= (count_q[s] != 5'd1);
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                fresh_q[s] <= 8'd0;
            end else if (allocate[s]) begin
                fresh_q[s] <= 8'hff;
            end else if (issue_last && join_slot == 4'(s)) begin
                fresh_q[s][join_row] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                pending_q[s] <= 8'd0;
            end else begin
                for (int y = 0; y < 8; y++) begin
                    if (issue_first && join_slot == 4'(s) && join_row == 3'(y)) begin
                        pending_q[s][y] <= 1'b1;
                    end else if (landing && landing_slot == 4'(s) && landing_row == 3'(y)) begin
                        pending_q[s][y] <= 1'b0;
                    end
                end
            end
        end

        // Tag and clear value, loaded at allocation
        fms_clock_gate u_allocate_gate (
            .clk       (clk),
            .enable    (allocate[s]),
            .rst_n     (rst_n),
            .test_mode (test_mode),
            .gated_clk (allocate_clk)
        );

        always_ff @(posedge allocate_clk) begin
            tag_q <= lookup_tile;
            clear_q <= clear_value;
        end

        assign tag[s] = tag_q;
        assign clear[s] = clear_q;
    end

    // Join-side reads
    assign join_pending = pending_q[join_slot][join_row];
    assign join_fresh = fresh_q[join_slot][join_row];
    assign join_clear = clear[join_slot];

    // Status
    always_comb begin
        held_count = 5'd0;
        for (int s = 0; s < 16; s++) begin
            held_count = held_count + {4'd0, valid_q[s]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            error_q <= 1'b0;
            occupancy_q <= 5'd0;
        end else begin
            error_q <= (error_q & ~error_clear) | (done_valid_q & ~done_any);
            occupancy_q <= held_count;
        end
    end

    assign done_error = error_q;
    assign occupancy = occupancy_q;

    // Invariants
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert ((lookup_hit & (lookup_hit - 16'd1)) == 16'd0);
            assert ((done_hit & (done_hit - 16'd1)) == 16'd0);
            assert (!(issue_first && pending_q[join_slot][join_row]));
            assert (!(landing && !pending_q[landing_slot][landing_row]));
        end
    end

endmodule
