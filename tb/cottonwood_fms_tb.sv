`timescale 1ns/1ps
// Self-checking top-level testbench of cottonwood_fms
module cottonwood_fms_tb;

    localparam int RING = 2048;
    localparam int INSTANCES = 64;
    localparam int VECTORS = 512;
    localparam real SETTLE_NS = 250.0;

    // Blend receiver modes
    localparam int BLEND_ALWAYS = 0;
    localparam int BLEND_RANDOM = 1;
    localparam int BLEND_AFTER_VALID = 2;
    localparam int BLEND_FORCED = 3;
    localparam int BLEND_ROW_DROP = 4;
    localparam int BLEND_PERIODIC = 5;

    // Registers
    localparam logic [11:0] CLEAR_VALUE = 12'h000;
    localparam logic [11:0] STATUS = 12'h004;
    localparam logic [11:0] ERROR = 12'h008;
    localparam logic [11:0] OCCUPANCY = 12'h00C;

    // Run options
    string test_name = "workload";
    int unsigned seed = 1;
    real clk_period_ns = 1.0;
    real pclk_period_ns = 10.0;
    real pclk_phase_ns = 3.3;
    real first_edge_ns = 0.5;
    real watchdog_ns = 2.0e6;
    bit trace_apb = 0;

    // Ports
    logic           clk = 1'b0;
    logic           rst_n = 1'b1;
    logic           depth_valid = 1'b0;
    wire            depth_ready;
    logic [11:0]    depth_tile = '0;
    logic [31:0]    depth_mask = '0;
    logic           shade_valid = 1'b0;
    wire            shade_ready;
    logic [255:0]   shade_color = '0;
    logic [31:0]    shade_coverage = '0;
    wire            blend_valid;
    logic           blend_ready = 1'b0;
    wire [1023:0]   blend_values;
    wire [63:0]     blend_fmask;
    logic           done_valid = 1'b0;
    logic [11:0]    done_tile = '0;
    logic           pclk = 1'b0;
    logic           presetn = 1'b1;
    logic           apb_psel = 1'b0;
    logic           apb_penable = 1'b0;
    logic           apb_pwrite = 1'b0;
    logic [11:0]    apb_paddr = '0;
    logic [31:0]    apb_pwdata = '0;
    wire [31:0]     apb_prdata;
    wire            apb_pready;
    wire            apb_pslverr;
    logic           scan_en = 1'b0;
    logic           test_mode = 1'b0;
    logic [7:0]     scan_in = '0;
    wire [7:0]      scan_out;

    cottonwood_fms dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .depth_valid    (depth_valid),
        .depth_ready    (depth_ready),
        .depth_tile     (depth_tile),
        .depth_mask     (depth_mask),
        .shade_valid    (shade_valid),
        .shade_ready    (shade_ready),
        .shade_color    (shade_color),
        .shade_coverage (shade_coverage),
        .blend_valid    (blend_valid),
        .blend_ready    (blend_ready),
        .blend_values   (blend_values),
        .blend_fmask    (blend_fmask),
        .done_valid     (done_valid),
        .done_tile      (done_tile),
        .pclk           (pclk),
        .presetn        (presetn),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------
    // Random numbers (own generator, so stimulus does not follow $urandom)

    int unsigned random_state = 32'h1234_5678;

    function automatic int unsigned random_word();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int unsigned random_below(int unsigned limit);
        return limit == 0 ? 0 : random_word() % limit;
    endfunction

    function automatic bit chance(int percent);
        return random_below(100) < percent;
    endfunction

    // Loop bounds set at run time: constant bounds make Verilator unroll these loops into every
    // place a task is inlined, and the bench then takes many minutes to compile
    int sample_count = 0;
    int pixel_count = 0;
    int row_count = 0;
    int slot_count = 0;
    int instance_total = 0;
    int macro_count = 0;
    int pair_count = 0;

    // ------------------------------------------------------------------
    // Verdict

    int errors = 0;
    bit checking = 0;
    longint cycle = 0;

    function automatic void fail(string message);
        errors++;
        $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
        if (errors >= 20) begin
            $display("BENCH FAIL: %0d errors", errors);
            $finish;
        end
    endfunction

    task automatic finish_run();
        repeat (4) @(posedge clk);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    endtask

    // ------------------------------------------------------------------
    // Pixel merge

    function automatic void merge_pixel(input logic [127:0] values, input logic [7:0] indices, input logic [31:0] color,
                                        input logic [3:0] effective, output logic [127:0] new_values,
                                        output logic [7:0] new_indices);
        logic [31:0] samples [4];
        logic [31:0] kept [4];
        int used;
        int found;
        for (int s = 0; s < sample_count; s++)
            samples[s] = effective[s] ? color : values[32 * int'(indices[2 * s +: 2]) +: 32];
        used = 0;
        new_values = '0;
        new_indices = '0;
        for (int s = 0; s < sample_count; s++) begin
            found = -1;
            for (int k = 0; k < used; k++)
                if (found < 0 && kept[k] == samples[s])
                    found = k;
            if (found < 0) begin
                kept[used] = samples[s];
                found = used;
                used++;
            end
            new_indices[2 * s +: 2] = 2'(found);
        end
        for (int k = 0; k < used; k++)
            new_values[32 * k +: 32] = kept[k];
    endfunction

    function automatic int bank_of(int x, int y);
        return 4 * (x / 4) + (x + y) % 4;
    endfunction

    function automatic int lane_of(int bank, int y);
        return 4 * (bank / 4) + ((bank % 4) - (y % 4) + 4) % 4;
    endfunction

    // ------------------------------------------------------------------
    // Stimulus queues and driver settings

    typedef struct {
        logic [11:0] tile;
        logic [31:0] mask;
    } depth_item_t;

    typedef struct {
        logic [255:0] color;
        logic [31:0]  coverage;
    } shade_item_t;

    typedef struct {
        logic [11:0] tile;
        longint      due;
    } done_item_t;

    typedef struct {
        logic [11:0] tile;
        int          style;
    } pass_request_t;

    pass_request_t pass_requests[$];
    depth_item_t depth_queue[$];
    shade_item_t shade_queue[$];
    done_item_t  done_queue[$];
    done_item_t  exact_dones[$];

    int     depth_gap_percent = 0;
    int     shade_gap_percent = 0;
    int     shade_pause_percent = 0;
    int     shade_pause_max = 1;
    longint shade_pause_at = -1;
    int     shade_pause_length = 0;
    int     depth_period = 0;
    int     blend_period = 1;
    int     blend_phase = 0;
    bit     blend_primed = 0;
    longint depth_hold_until = 0;
    longint shade_hold_until = 0;
    int     shade_lag = -1;
    int     blend_mode = BLEND_ALWAYS;
    int     blend_drop_percent = 0;
    bit     blend_forced_value = 1'b1;
    int     blend_wait = 0;
    int     blend_drop_row = -1;
    int     blend_drop_length = 1;
    int     blend_drop_left = 0;
    longint blend_drop_group = -1;
    bit     auto_done = 1'b1;
    int     done_delay_max = 3;
    bit     flush_request = 0;
    bit     no_auto_done [4096];

    // ------------------------------------------------------------------
    // Transaction-level model: joined groups, tile instances, slots

    longint depth_count = 0;
    longint shade_count = 0;
    longint delivered_count = 0;
    longint epoch_start = 0;

    int          group_instance [RING];
    int          group_row [RING];
    logic [31:0] group_mask [RING];
    logic [255:0] group_color [RING];
    logic [31:0] group_coverage [RING];
    bit          group_fresh [RING];
    longint      group_accept_cycle [RING];
    bit          group_file_check [RING];
    logic [1023:0] group_file_values [RING];
    logic [63:0] group_file_fmask [RING];

    int          next_instance = 0;
    logic [11:0] instance_tile [INSTANCES];
    int          instance_count [INSTANCES];
    bit          instance_alive [INSTANCES];
    int          instance_slot [INSTANCES];
    bit          instance_seen [INSTANCES];
    bit          instance_ambiguous [INSTANCES];
    int          instance_waiting_first [INSTANCES];
    longint      instance_accept_cycle [INSTANCES];
    int          instance_clear_low [INSTANCES];
    int          instance_clear_index [INSTANCES];
    bit          instance_row_used [INSTANCES * 8];
    logic [127:0] stored_values [INSTANCES * 64];
    logic [7:0]  stored_indices [INSTANCES * 64];

    int          tile_owner [4096];
    int          slot_instance [16];
    int          waiting_for_slot[$];
    longint      last_release_cycle = -1000;

    // Clear values: every value the core copy has been or may be, in order
    logic [31:0] clear_history[$];
    real         clear_history_ns[$];
    int          clear_floor = 0;

    // Core status as the model sees it
    bit          model_done_error = 0;
    real         error_changed_ns = -1.0e9;
    typedef struct {
        real at_ns;
        int  value;
    } occupancy_change_t;
    occupancy_change_t occupancy_history[$];
    int          model_occupancy = 0;

    // Reset and readiness tracking
    real         core_reset_fall_ns = -1.0e9;
    real         core_reset_rise_ns = -1.0e9;
    real         core_ready_ns = -1.0;
    real         apb_reset_fall_ns = -1.0e9;
    real         apb_reset_rise_ns = -1.0e9;
    bit          core_in_reset = 0;

    // Statistics
    longint      delivered_cycles[$];
    longint      last_done_sample_cycle = -1;
    longint      last_first_accept_cycle = -1;
    int          latency_minimum [32];
    int          latency_maximum [32];
    int          latency_samples [32];
    int          collisions_seen = 0;
    int          reads_matched = 0;
    int          writes_matched = 0;
    int          file_groups_checked = 0;

    longint      word_write_edge [128];
    int          word_read_gap [128];

    longint      read_pointer [17];
    longint      write_pointer [17];

    function automatic int ring(longint group);
        return int'(group % RING);
    endfunction

    function automatic void record_occupancy();
        int held = 0;
        occupancy_change_t change;
        for (int slot = 0; slot < slot_count; slot++)
            if (slot_instance[slot] >= 0)
                held++;
        if (held != model_occupancy) begin
            model_occupancy = held;
            change.at_ns = $realtime;
            change.value = held;
            occupancy_history.push_back(change);
            while (occupancy_history.size() > 64 && occupancy_history[1].at_ns < $realtime - 4 * SETTLE_NS)
                void'(occupancy_history.pop_front());
        end
    endfunction

    function automatic void model_reset();
        occupancy_change_t change;
        for (int tile = 0; tile < 4096; tile++)
            tile_owner[tile] = -1;
        for (int slot = 0; slot < slot_count; slot++)
            slot_instance[slot] = -1;
        for (int number = 0; number < instance_total; number++) begin
            instance_alive[number] = 0;
            instance_count[number] = 0;
            instance_waiting_first[number] = 0;
        end
        waiting_for_slot.delete();
        done_queue.delete();
        epoch_start = depth_count;
        shade_count = depth_count;
        delivered_count = depth_count;
        for (int macro = 0; macro < macro_count; macro++) begin
            read_pointer[macro] = depth_count;
            write_pointer[macro] = depth_count;
        end
        if (model_done_error)
            error_changed_ns = $realtime;
        model_done_error = 0;
        if (model_occupancy != 0) begin
            model_occupancy = 0;
            change.at_ns = $realtime;
            change.value = 0;
            occupancy_history.push_back(change);
        end
    endfunction

    function automatic void model_start();
        for (int number = 0; number < instance_total; number++) begin
            instance_slot[number] = -1;
            instance_seen[number] = 0;
        end
        for (int pair = 0; pair < pair_count; pair++) begin
            latency_minimum[pair] = 1000;
            latency_maximum[pair] = -1;
            latency_samples[pair] = 0;
        end
        for (int group = 0; group < RING; group++)
            group_file_check[group] = 0;
        foreach (word_write_edge[word]) begin
            word_write_edge[word] = -1;
            word_read_gap[word] = -1;
        end
        clear_history.delete();
        clear_history_ns.delete();
        clear_history.push_back(32'h0);
        clear_history_ns.push_back(0.0);
        clear_floor = 0;
        model_reset();
    endfunction

    function automatic int lowest_free_slot();
        for (int slot = 0; slot < slot_count; slot++)
            if (slot_instance[slot] < 0)
                return slot;
        return -1;
    endfunction

    function automatic int new_instance(logic [11:0] tile);
        int number;
        for (int tries = 0; tries < instance_total; tries++) begin
            number = next_instance;
            next_instance = (next_instance + 1) % INSTANCES;
            if (!instance_alive[number])
                break;
        end
        if (instance_alive[number])
            fail("bench: out of tile instances");
        instance_tile[number] = tile;
        instance_count[number] = 0;
        instance_alive[number] = 1;
        instance_slot[number] = -1;
        instance_seen[number] = 0;
        instance_ambiguous[number] = 0;
        instance_waiting_first[number] = 0;
        instance_accept_cycle[number] = cycle;
        instance_clear_low[number] = clear_floor;
        instance_clear_index[number] = -1;
        for (int row = 0; row < row_count; row++)
            instance_row_used[number * 8 + row] = 0;
        tile_owner[tile] = number;
        return number;
    endfunction

    // First group of a pass accepted: tag match, allocation
    function automatic int accept_pass(logic [11:0] tile);
        int number = tile_owner[tile];
        int slot;
        last_first_accept_cycle = cycle;
        if (number < 0) begin
            number = new_instance(tile);
            slot = lowest_free_slot();
            if (slot >= 0) begin
                slot_instance[slot] = number;
                instance_slot[number] = slot;
                if (last_release_cycle >= cycle - 4)
                    instance_ambiguous[number] = 1;
            end else begin
                instance_ambiguous[number] = 1;
                waiting_for_slot.push_back(number);
            end
            record_occupancy();
        end
        instance_count[number]++;
        instance_waiting_first[number]++;
        return number;
    endfunction

    function automatic void release_instance(int number);
        int slot = instance_slot[number];
        int waiting;
        instance_alive[number] = 0;
        tile_owner[instance_tile[number]] = -1;
        if (slot >= 0 && slot_instance[slot] == number)
            slot_instance[slot] = -1;
        last_release_cycle = cycle;
        for (int other = 0; other < instance_total; other++)
            if (instance_alive[other] && instance_accept_cycle[other] >= cycle - 4)
                instance_ambiguous[other] = 1;
        while (waiting_for_slot.size() > 0 && lowest_free_slot() >= 0) begin
            waiting = waiting_for_slot.pop_front();
            slot = lowest_free_slot();
            slot_instance[slot] = waiting;
            instance_slot[waiting] = slot;
        end
        record_occupancy();
    endfunction

    function automatic void take_done(logic [11:0] tile);
        int number = tile_owner[tile];
        last_done_sample_cycle = cycle;
        if (number < 0 || instance_slot[number] < 0) begin
            if (!model_done_error)
                error_changed_ns = $realtime;
            model_done_error = 1;
            return;
        end
        instance_count[number]--;
        if (instance_count[number] == 0)
            release_instance(number);
    endfunction

    function automatic void take_depth(logic [11:0] tile, logic [31:0] mask);
        int row = int'((depth_count - epoch_start) % 8);
        int number;
        int index = ring(depth_count);
        if (depth_count - delivered_count >= RING - 64)
            fail("bench: group ring overflow");
        if (row == 0) begin
            number = accept_pass(tile);
        end else begin
            number = group_instance[ring(depth_count - 1)];
        end
        group_instance[index] = number;
        group_row[index] = row;
        group_mask[index] = mask;
        group_fresh[index] = !instance_row_used[number * 8 + row];
        instance_row_used[number * 8 + row] = 1;
        group_accept_cycle[index] = cycle;
        depth_count++;
    endfunction

    function automatic void take_shade(logic [255:0] color, logic [31:0] coverage);
        int index = ring(shade_count);
        group_color[index] = color;
        group_coverage[index] = coverage;
        shade_count++;
    endfunction

    function automatic void predict_group(longint group, logic [31:0] clear, output logic [1023:0] values,
                                          output logic [63:0] fmask);
        int index = ring(group);
        int number = group_instance[index];
        int row = group_row[index];
        logic [127:0] stored;
        logic [7:0] indices;
        logic [127:0] merged;
        logic [7:0] merged_indices;
        for (int x = 0; x < pixel_count; x++) begin
            if (group_fresh[index]) begin
                stored = {96'h0, clear};
                indices = 8'h0;
            end else begin
                stored = stored_values[number * 64 + row * 8 + x];
                indices = stored_indices[number * 64 + row * 8 + x];
            end
            merge_pixel(stored, indices, group_color[index][32 * x +: 32],
                        group_coverage[index][4 * x +: 4] & group_mask[index][4 * x +: 4], merged, merged_indices);
            values[128 * x +: 128] = merged;
            fmask[8 * x +: 8] = merged_indices;
        end
    endfunction

    function automatic string group_text(longint group);
        int index = ring(group);
        int number = group_instance[index];
        return $sformatf("group %0d (tile %03h row %0d slot %0d%s)", group, instance_tile[number], group_row[index],
                         instance_slot[number], group_fresh[index] ? " fresh" : "");
    endfunction

    function automatic string pixel_text(logic [1023:0] values, logic [63:0] fmask, int x);
        return $sformatf("V=%h I=%h", values[128 * x +: 128], fmask[8 * x +: 8]);
    endfunction

    // Merged group taken by the blend unit
    function automatic void take_blend(logic [1023:0] values, logic [63:0] fmask);
        longint group = delivered_count;
        int index = ring(group);
        int number;
        int row;
        int chosen;
        int found;
        bit differ;
        logic [1023:0] expected_values;
        logic [63:0] expected_fmask;
        logic [1023:0] first_values;
        logic [63:0] first_fmask;

        if (delivered_count >= depth_count || delivered_count >= shade_count) begin
            fail("blend transfer with no joined group outstanding");
            return;
        end
        number = group_instance[index];
        row = group_row[index];

        if (group_fresh[index] && instance_clear_index[number] < 0) begin
            found = -1;
            differ = 0;
            for (int candidate = instance_clear_low[number]; candidate < clear_history.size(); candidate++) begin
                predict_group(group, clear_history[candidate], expected_values, expected_fmask);
                if (candidate == instance_clear_low[number]) begin
                    first_values = expected_values;
                    first_fmask = expected_fmask;
                end else if (expected_values != first_values || expected_fmask != first_fmask) begin
                    differ = 1;
                end
                if (found < 0 && expected_values == values && expected_fmask == fmask)
                    found = candidate;
            end
            chosen = found >= 0 ? found : clear_history.size() - 1;
            if (found >= 0 && differ) begin
                instance_clear_index[number] = found;
                if (found > clear_floor)
                    clear_floor = found;
            end
            predict_group(group, clear_history[chosen], expected_values, expected_fmask);
        end else begin
            predict_group(group, instance_clear_index[number] >= 0 ? clear_history[instance_clear_index[number]] : 32'h0,
                          expected_values, expected_fmask);
        end

        if (expected_values != values || expected_fmask != fmask) begin
            for (int x = 0; x < pixel_count; x++)
                if (expected_values[128 * x +: 128] != values[128 * x +: 128] || expected_fmask[8 * x +: 8] != fmask[8 * x +: 8]) begin
                    fail($sformatf("%s pixel %0d: got %s, expected %s", group_text(group), x, pixel_text(values, fmask, x),
                                   pixel_text(expected_values, expected_fmask, x)));
                    break;
                end
        end
        if (group_file_check[index]) begin
            group_file_check[index] = 0;
            file_groups_checked++;
            if (group_file_values[index] != values || group_file_fmask[index] != fmask)
                for (int x = 0; x < pixel_count; x++)
                    if (group_file_values[index][128 * x +: 128] != values[128 * x +: 128]
                        || group_file_fmask[index][8 * x +: 8] != fmask[8 * x +: 8]) begin
                        fail($sformatf("%s pixel %0d against the case file: got %s, expected %s", group_text(group), x,
                                       pixel_text(values, fmask, x),
                                       pixel_text(group_file_values[index], group_file_fmask[index], x)));
                        break;
                    end
        end

        for (int x = 0; x < pixel_count; x++) begin
            stored_values[number * 64 + row * 8 + x] = expected_values[128 * x +: 128];
            stored_indices[number * 64 + row * 8 + x] = expected_fmask[8 * x +: 8];
        end
        if (row == 0)
            instance_waiting_first[number]--;
        if (row == 7 && auto_done && !no_auto_done[instance_tile[number]]) begin
            done_item_t item;
            item.tile = instance_tile[number];
            item.due = cycle + 1 + random_below(done_delay_max + 1);
            done_queue.push_back(item);
        end
        delivered_count++;
        delivered_cycles.push_back(cycle);
    endfunction

    // ------------------------------------------------------------------
    // Macro accesses: slots, word addresses and the read loop

    function automatic int edge_of(real at_ns);
        return $rtoi((at_ns - first_edge_ns) / clk_period_ns + 0.01);
    endfunction

    function automatic void learn_slot(longint group, int slot);
        int number = group_instance[ring(group)];
        int modelled = instance_slot[number];
        int other;
        if (instance_seen[number]) begin
            return;
        end
        if (slot == modelled) begin
            instance_seen[number] = 1;
            return;
        end
        other = slot_instance[slot];
        if (!instance_ambiguous[number] && modelled >= 0) begin
            fail($sformatf("tile %03h took slot %0d, expected the lowest free slot %0d", instance_tile[number], slot,
                           modelled));
        end else if (modelled < 0) begin
            fail($sformatf("tile %03h took slot %0d while the model has no slot free", instance_tile[number], slot));
        end else if (other >= 0 && other != number && (instance_seen[other] || !instance_alive[other])) begin
            fail($sformatf("tile %03h took slot %0d, which tile %03h holds", instance_tile[number], slot,
                           instance_tile[other]));
        end else begin
            // Release and allocation were close together, so take the slot the block chose
            slot_instance[modelled] = other;
            if (other >= 0)
                instance_slot[other] = modelled;
            slot_instance[slot] = number;
        end
        instance_slot[number] = slot;
        instance_seen[number] = 1;
    endfunction

    function automatic bit ignore_access(real at_ns);
        if (core_in_reset || core_reset_rise_ns < 0)
            return 1;
        if (at_ns >= core_reset_fall_ns - 0.01 && (!rst_n || at_ns <= core_reset_rise_ns + 6 * clk_period_ns))
            return 1;
        return 0;
    endfunction

    function automatic void take_access(fms_macro_events::access_t access);
        int macro = int'(access.macro);
        int slot = int'(access.address) / 8;
        int row = int'(access.address) % 8;
        longint group;
        int index;
        int number;
        int latency;
        int bank;
        int lane;
        int pair;

        if (access.collision) begin
            collisions_seen++;
            if (!access.write && !access.repeated && macro <= 16 && !ignore_access(access.at_ns))
                fail($sformatf("macro %0d read word %0d in the edge that writes it", macro, access.address));
        end
        if (macro > 16 || ignore_access(access.at_ns))
            return;

        if (access.write) begin
            group = write_pointer[macro];
            if (group >= depth_count || group >= shade_count) begin
                fail($sformatf("macro %0d writes word %0d with no merged group to write", macro, access.address));
                return;
            end
            index = ring(group);
            number = group_instance[index];
            if (group_row[index] != row) begin
                fail($sformatf("macro %0d writes word %0d for %s", macro, access.address, group_text(group)));
                return;
            end
            learn_slot(group, slot);
            if (instance_slot[number] != slot)
                fail($sformatf("macro %0d writes word %0d for %s", macro, access.address, group_text(group)));
            write_pointer[macro]++;
            writes_matched++;
            if (macro == 0)
                word_write_edge[access.address] = edge_of(access.at_ns);
            return;
        end

        if (access.repeated)
            return;
        forever begin
            group = read_pointer[macro];
            if (group >= depth_count || group >= shade_count) begin
                fail($sformatf("macro %0d reads word %0d with no joined group waiting", macro, access.address));
                return;
            end
            index = ring(group);
            number = group_instance[index];
            if (group_row[index] == row && (!instance_seen[number] || instance_slot[number] == slot))
                break;
            if (!group_fresh[index]) begin
                fail($sformatf("macro %0d reads word %0d, expected %s", macro, access.address, group_text(group)));
                return;
            end
            read_pointer[macro]++;
        end
        learn_slot(group, slot);
        if (instance_slot[number] != slot)
            fail($sformatf("macro %0d reads word %0d for %s", macro, access.address, group_text(group)));
        read_pointer[macro] = group + 1;
        reads_matched++;
        if (macro == 0 && word_write_edge[access.address] >= 0)
            word_read_gap[access.address] = edge_of(access.at_ns) - int'(word_write_edge[access.address]);

        if (macro < 16) begin
            bank = macro / 2;
            lane = lane_of(bank, row);
            pair = lane * 4 + bank % 4;
            // Lane request (inferred) at the edge before the address reaches the pins, capture two edges
            // after the bank read register, which the one-cycle read data window pins to the edge after the read
            latency = (edge_of(access.at_ns) + 3) - (edge_of(access.presented_ns) - 1) + 1;
            if (latency < latency_minimum[pair])
                latency_minimum[pair] = latency;
            if (latency > latency_maximum[pair])
                latency_maximum[pair] = latency;
            latency_samples[pair]++;
        end
    endfunction

    function automatic void drain_accesses();
        while (fms_macro_events::accesses.size() > 0
               && fms_macro_events::accesses[0].at_ns < $realtime - 0.25 * clk_period_ns)
            take_access(fms_macro_events::accesses.pop_front());
    endfunction

`ifdef MEASURE_READ_LOOP
    // ------------------------------------------------------------------
    // Whole read loop, seen inside the RTL

    // The sign-off bench stays at the ports and macro pins, so these references are built only for the
    // project's own RTL run of the latency test (make read-loop).
    localparam int LOOP_RING = 256;

    wire [127:0]  loop_capture [8];
    wire          loop_bank_read [8];
    wire [6:0]    loop_bank_word [8];
    wire [127:0]  loop_bank_data [8];

    for (genvar k = 0; k < 8; k++) begin : g_loop_probe
        assign loop_capture[k] = dut.g_lane[k].u_lane.stored_q;
        assign loop_bank_read[k] = dut.u_store.g_bank[k].macro_read;
        assign loop_bank_word[k] = dut.u_store.g_bank[k].macro_address;
        assign loop_bank_data[k] = dut.u_store.g_bank[k].macro_data;
    end

    longint       loop_request_edge [LOOP_RING];
    longint       loop_request_stops [LOOP_RING];
    int           loop_request_word [LOOP_RING];
    logic [127:0] loop_request_data [LOOP_RING * 8];
    bit           loop_request_read [LOOP_RING * 8];
    longint       loop_requests = 0;
    longint       loop_next [8];
    longint       loop_stops = 0;
    bit           loop_read_now [8];
    int           loop_read_word [8];
    logic [127:0] loop_held [8];
    int           loop_minimum [32];
    int           loop_maximum [32];
    int           loop_samples [32];
    int           loop_hidden = 0;

    initial begin
        foreach (loop_next[lane])
            loop_next[lane] = 0;
        foreach (loop_minimum[pair]) begin
            loop_minimum[pair] = 1000;
            loop_maximum[pair] = -1;
            loop_samples[pair] = 0;
        end
    end

    // The first read of a word at a bank after a request of that word is the request's read
    function automatic void loop_take_read(int bank, int word, logic [127:0] data);
        int index;
        for (longint request = loop_requests - 32 < 0 ? 0 : loop_requests - 32; request < loop_requests; request++) begin
            index = int'(request % LOOP_RING);
            if (loop_request_word[index] == word && !loop_request_read[index * 8 + bank]) begin
                loop_request_data[index * 8 + bank] = data;
                loop_request_read[index * 8 + bank] = 1;
                return;
            end
        end
    endfunction

    // A capture is the edge after which the lane's capture register first holds the data that its bank
    // returned for the request. A request whose data equals what the register already holds shows no
    // edge, and is passed over when a later request of the lane is seen.
    function automatic void loop_take_capture(int lane, longint at);
        logic [127:0] now = loop_capture[lane];
        int index;
        int bank;
        int pair;
        int latency;

        // No capture comes 64 running cycles after its request, so such a request was hidden
        while (loop_next[lane] < loop_requests) begin
            index = int'(loop_next[lane] % LOOP_RING);
            if (at - loop_request_edge[index] - (loop_stops - loop_request_stops[index]) <= 64)
                break;
            loop_next[lane]++;
            loop_hidden++;
        end
        if (now === loop_held[lane])
            return;
        for (longint request = loop_next[lane]; request < loop_requests; request++) begin
            index = int'(request % LOOP_RING);
            bank = bank_of(lane, loop_request_word[index] % 8);
            if (!loop_request_read[index * 8 + bank])
                return;
            if (loop_request_data[index * 8 + bank] === now) begin
                loop_hidden += int'(request - loop_next[lane]);
                loop_next[lane] = request + 1;
                if (loop_stops != loop_request_stops[index])
                    return;
                latency = int'(at - loop_request_edge[index]) + 1;
                pair = lane * 4 + bank % 4;
                if (latency < loop_minimum[pair])
                    loop_minimum[pair] = latency;
                if (latency > loop_maximum[pair])
                    loop_maximum[pair] = latency;
                loop_samples[pair]++;
                return;
            end
        end
    endfunction

    // Read pins and stops before the edge
    always @(posedge clk) begin
        if (dut.stop)
            loop_stops++;
        for (int bank = 0; bank < 8; bank++) begin
            loop_read_now[bank] = loop_bank_read[bank];
            loop_read_word[bank] = int'(loop_bank_word[bank]);
        end
    end

    // Read data, requests and captures after it
    always @(negedge clk) begin
        longint at;
        int index;
        at = longint'(edge_of($realtime - clk_period_ns / 2));
        if (!dut.core_rst_n) begin
            loop_requests = 0;
            foreach (loop_next[lane])
                loop_next[lane] = 0;
        end else begin
            for (int bank = 0; bank < 8; bank++)
                if (loop_read_now[bank])
                    loop_take_read(bank, loop_read_word[bank], loop_bank_data[bank]);
            if (dut.u_ingress.request_new_q) begin
                index = int'(loop_requests % LOOP_RING);
                loop_request_edge[index] = at;
                loop_request_stops[index] = loop_stops;
                loop_request_word[index] = {28'd0, dut.u_ingress.request_slot, dut.u_ingress.request_row};
                for (int bank = 0; bank < 8; bank++)
                    loop_request_read[index * 8 + bank] = 0;
                loop_requests++;
            end
            for (int lane = 0; lane < 8; lane++)
                loop_take_capture(lane, at);
        end
        for (int lane = 0; lane < 8; lane++)
            loop_held[lane] = loop_capture[lane];
    end
`endif

    // ------------------------------------------------------------------
    // Core clock: checks, model updates, then the drivers

    bit           last_blend_stalled = 0;
    logic [1023:0] last_blend_values = '0;
    logic [63:0]  last_blend_fmask = '0;
    longint       blend_idle_cycles = 0;
    int           blend_valid_age = 0;

    function automatic bit done_blocked(logic [11:0] tile);
        int number = tile_owner[tile];
        if (number < 0)
            return 0;
        // The block matches a pass some cycles after accepting it, so a done that would release the tile
        // waits until the tile's newest pass has been seen at the output.
        return instance_waiting_first[number] > 0 && instance_count[number] - instance_waiting_first[number] <= 1;
    endfunction

    task automatic on_clock();
        bit depth_taken;
        bit shade_taken;
        bit blend_taken;
        bit done_sent;
        bit allowed;

        drain_accesses();

        // Reset forces the readies and blend_valid low
        if (checking && !rst_n) begin
            if (depth_ready || shade_ready || blend_valid)
                fail($sformatf("in core reset: depth_ready %b shade_ready %b blend_valid %b", depth_ready, shade_ready,
                               blend_valid));
        end
        if (!rst_n && !core_in_reset) begin
            core_in_reset = 1;
            model_reset();
        end
        if (rst_n && core_in_reset) begin
            core_in_reset = 0;
            core_ready_ns = -1.0;
        end
        if (rst_n && core_ready_ns < 0 && (depth_ready || shade_ready)) begin
            core_ready_ns = $realtime;
            if (checking && $realtime - core_reset_rise_ns < 3 * clk_period_ns)
                fail("a ready rose within three clocks of the core reset's release");
        end

        // Blend output
        blend_taken = 0;
        if (checking && rst_n) begin
            if (last_blend_stalled && (!blend_valid || blend_values != last_blend_values || blend_fmask != last_blend_fmask))
                fail($sformatf("blend output changed before its transfer (valid %b)", blend_valid));
            if (blend_valid && (delivered_count >= depth_count || delivered_count >= shade_count))
                fail("blend_valid with no joined group outstanding");
            if (blend_valid && blend_ready) begin
                blend_taken = 1;
                take_blend(blend_values, blend_fmask);
            end
        end
        last_blend_stalled = rst_n && blend_valid && !blend_ready;
        last_blend_values = blend_values;
        last_blend_fmask = blend_fmask;

        if (delivered_count < depth_count && delivered_count < shade_count && !blend_taken) begin
            if (blend_ready || blend_mode != BLEND_FORCED)
                blend_idle_cycles++;
        end else begin
            blend_idle_cycles = 0;
        end
        if (blend_idle_cycles == 4000)
            fail("no merged group for 4000 cycles with a joined group outstanding");

        // Inputs
        depth_taken = depth_valid && depth_ready;
        shade_taken = shade_valid && shade_ready;
        if (depth_taken && !rst_n)
            fail("depth group taken in core reset");
        if (shade_taken && !rst_n)
            fail("shaded group taken in core reset");
        if (depth_taken && rst_n) begin
            take_depth(depth_tile, depth_mask);
            if (depth_queue.size() > 0)
                void'(depth_queue.pop_front());
        end
        if (shade_taken && rst_n) begin
            take_shade(shade_color, shade_coverage);
            if (shade_queue.size() > 0)
                void'(shade_queue.pop_front());
        end
        if (done_valid && rst_n)
            take_done(done_tile);

        // Drivers
        while (pass_requests.size() > 0) begin
            pass_request_t request = pass_requests.pop_front();
            expand_pass(request.tile, request.style);
        end
        if (flush_request) begin
            flush_request = 0;
            depth_valid <= 1'b0;
            shade_valid <= 1'b0;
            depth_taken = 1;
            shade_taken = 1;
        end

        if (depth_taken || !depth_valid) begin
            if (depth_queue.size() > 0 && cycle >= depth_hold_until && !chance(depth_gap_percent)
                && (depth_period == 0 || cycle % depth_period == 0)) begin
                depth_valid <= 1'b1;
                depth_tile <= depth_queue[0].tile;
                depth_mask <= depth_queue[0].mask;
            end else begin
                depth_valid <= 1'b0;
            end
        end

        if (shade_taken || !shade_valid) begin
            allowed = shade_queue.size() > 0 && cycle >= shade_hold_until && !chance(shade_gap_percent);
            if (allowed && shade_count == shade_pause_at) begin
                shade_hold_until = cycle + shade_pause_length;
                shade_pause_at = -1;
                allowed = 0;
            end
            if (allowed && chance(shade_pause_percent)) begin
                shade_hold_until = cycle + 1 + random_below(shade_pause_max);
                allowed = 0;
            end
            if (allowed && shade_lag >= 0)
                allowed = shade_count < depth_count && cycle >= group_accept_cycle[ring(shade_count)] + shade_lag;
            if (allowed) begin
                shade_valid <= 1'b1;
                shade_color <= shade_queue[0].color;
                shade_coverage <= shade_queue[0].coverage;
            end else begin
                shade_valid <= 1'b0;
            end
        end

        if (blend_valid)
            blend_valid_age++;
        else
            blend_valid_age = 0;
        case (blend_mode)
            BLEND_ALWAYS: blend_ready <= 1'b1;
            BLEND_RANDOM: blend_ready <= !chance(blend_drop_percent);
            BLEND_FORCED: blend_ready <= blend_forced_value;
            BLEND_AFTER_VALID: begin
                if (blend_taken || !blend_valid) begin
                    blend_ready <= 1'b0;
                    blend_wait = random_below(4);
                end else if (blend_valid_age > blend_wait) begin
                    blend_ready <= 1'b1;
                end
            end
            BLEND_ROW_DROP: begin
                // One stop of blend_drop_length cycles when the group at the head of the output has row
                // blend_drop_row, once per pass
                if (blend_drop_left > 0) begin
                    blend_drop_left--;
                    blend_ready <= 1'b0;
                end else if (delivered_count < depth_count && delivered_count < shade_count
                             && group_row[ring(delivered_count)] == blend_drop_row
                             && blend_drop_group != delivered_count) begin
                    blend_drop_group = delivered_count;
                    blend_drop_left = blend_drop_length - 1;
                    blend_ready <= 1'b0;
                end else begin
                    blend_ready <= 1'b1;
                end
            end
            BLEND_PERIODIC: begin
                // Low until the output has been full for a while, then high one cycle in blend_period
                if (!blend_primed) begin
                    blend_ready <= 1'b0;
                    blend_primed = blend_valid_age >= 3;
                end else begin
                    blend_ready <= cycle % blend_period == blend_phase;
                end
            end
            default: blend_ready <= 1'b1;
        endcase

        done_sent = 0;
        for (int item = 0; item < exact_dones.size(); item++)
            if (exact_dones[item].due == cycle) begin
                done_valid <= 1'b1;
                done_tile <= exact_dones[item].tile;
                exact_dones.delete(item);
                done_sent = 1;
                break;
            end
        if (!done_sent && rst_n)
            for (int item = 0; item < done_queue.size(); item++)
                if (done_queue[item].due <= cycle && !done_blocked(done_queue[item].tile)) begin
                    done_valid <= 1'b1;
                    done_tile <= done_queue[item].tile;
                    done_queue.delete(item);
                    done_sent = 1;
                    break;
                end
        if (!done_sent)
            done_valid <= 1'b0;

        cycle <= cycle + 1;
    endtask

    always @(posedge clk)
        on_clock();

    // Reset forcing from the moment rst_n falls
    always @(negedge rst_n) begin
        core_reset_fall_ns = $realtime;
        #(0.1 * clk_period_ns);
        if (checking && !rst_n && (depth_ready || shade_ready || blend_valid))
            fail("readies or blend_valid not low just after rst_n fell");
    end

    always @(posedge rst_n) begin
        core_reset_rise_ns = $realtime;
        clear_floor = clear_history.size() - 1;
    end

    // ------------------------------------------------------------------
    // APB side

    real apb_last_end_ns = -1.0;
    bit  apb_last_was_clear_write = 0;
    logic [31:0] apb_clear_value = '0;
    bit  occupancy_stale = 0;
    bit  config_idle_seen = 0;
    real config_idle_ns = 0.0;
    bit  error_stale = 0;

    always @(negedge presetn) begin
        apb_reset_fall_ns = $realtime;
        apb_clear_value = '0;
        clear_history.push_back(32'h0);
        clear_history_ns.push_back($realtime);
        occupancy_stale = model_occupancy != 0;
        error_stale = model_done_error;
        config_idle_seen = 0;
        #0.1;
        if (checking && !presetn && apb_pready)
            fail("apb_pready not low just after presetn fell");
    end

    always @(posedge presetn)
        apb_reset_rise_ns = $realtime;

    always @(posedge pclk)
        if (checking && !presetn && apb_pready)
            fail("apb_pready high in APB reset");

    // apb_prdata loads only at the end of a setup phase
    logic [31:0] held_prdata = '0;
    bit          prdata_known = 0;
    bit          access_across_reset = 0;

    always @(posedge pclk) begin
        bit setup_end;
        setup_end = apb_psel && !apb_penable;
        #(0.1 * pclk_period_ns);
        if (!presetn && apb_psel)
            access_across_reset = 1;
        else if (!apb_psel)
            access_across_reset = 0;
        if (checking && prdata_known && presetn && !setup_end && !access_across_reset
            && $realtime - apb_reset_rise_ns > 6 * pclk_period_ns && apb_prdata !== held_prdata)
            fail($sformatf("apb_prdata changed from %h to %h outside the end of a setup phase (psel %b penable %b)",
                           held_prdata, apb_prdata, apb_psel, apb_penable));
        held_prdata = apb_prdata;
        prdata_known = checking;
    end

    function automatic bit core_up(real start_ns);
        return rst_n && core_ready_ns >= 0 && start_ns - core_ready_ns > SETTLE_NS && start_ns - core_reset_rise_ns > SETTLE_NS;
    endfunction

    function automatic bit core_down(real start_ns);
        return !rst_n && start_ns - core_reset_fall_ns > 4 * pclk_period_ns;
    endfunction

    function automatic bit apb_settled(real start_ns);
        return start_ns - apb_reset_rise_ns > SETTLE_NS && presetn;
    endfunction

    function automatic bit occupancy_allowed(int value, real start_ns);
        int earlier = 0;
        if (occupancy_stale && value == 0)
            return 1;
        if (value == model_occupancy)
            return 1;
        foreach (occupancy_history[item]) begin
            if (occupancy_history[item].at_ns < start_ns - SETTLE_NS)
                earlier = occupancy_history[item].value;
            else if (occupancy_history[item].value == value)
                return 1;
        end
        return value == earlier;
    endfunction

    // After presetn the APB copy of the core status holds its reset value until the core reports a change
    function automatic void refresh_stale(real start_ns);
        if (occupancy_stale && occupancy_history.size() > 0 && presetn
            && occupancy_history[occupancy_history.size() - 1].at_ns > apb_reset_rise_ns
            && start_ns - occupancy_history[occupancy_history.size() - 1].at_ns > SETTLE_NS)
            occupancy_stale = 0;
        if (error_stale && presetn && error_changed_ns > apb_reset_rise_ns && start_ns - error_changed_ns > SETTLE_NS)
            error_stale = 0;
    endfunction

    function automatic void check_apb(bit write, logic [11:0] address, logic [31:0] data, logic [31:0] read_data,
                                      bit error, real start_ns, bit after_clear_write);
        bit core_register = address == ERROR || address == OCCUPANCY;
        bit mapped = address[11:2] <= 3;
        int last;
        refresh_stale(start_ns);
        if (apb_reset_fall_ns > start_ns - pclk_period_ns) begin
            if (write && address == CLEAR_VALUE)
                fail("bench: CLEAR_VALUE write across presetn");
            return;
        end
        if (!mapped) begin
            if (!error)
                fail($sformatf("APB access to unmapped %03h completed without pslverr", address));
            return;
        end
        if (core_register && core_down(start_ns) && !error)
            fail($sformatf("APB access to %03h in core reset completed without pslverr", address));
        if ((!core_register || (core_up(start_ns) && apb_settled(start_ns))) && error)
            fail($sformatf("APB %s of %03h completed with pslverr", write ? "write" : "read", address));

        if (write) begin
            if (address == CLEAR_VALUE) begin
                apb_clear_value = data;
                clear_history.push_back(data);
                clear_history_ns.push_back($realtime);
            end
            if (address == ERROR && data[0] && !error && core_up(start_ns)) begin
                if (model_done_error)
                    error_changed_ns = $realtime;
                model_done_error = 0;
            end
            if (address == CLEAR_VALUE || address == ERROR)
                config_idle_seen = 0;
            return;
        end

        case (address)
            CLEAR_VALUE:
                if (read_data !== apb_clear_value)
                    fail($sformatf("CLEAR_VALUE read %h, expected %h", read_data, apb_clear_value));
            STATUS: begin
                if (read_data[31:2] !== '0)
                    fail($sformatf("STATUS read %h, reserved bits set", read_data));
                if (after_clear_write && !read_data[0])
                    fail("STATUS.CONFIG_BUSY clear in the access right after a CLEAR_VALUE write");
                if (core_up(start_ns) && apb_settled(start_ns) && !read_data[1])
                    fail("STATUS.CORE_READY clear with the core running");
                if (core_down(start_ns) && start_ns - core_reset_fall_ns > SETTLE_NS && read_data[1])
                    fail("STATUS.CORE_READY set in core reset");
                // The read value loads half a pclk cycle after start_ns, and the readies rise at most two clocks
                // after the core has loaded its configuration
                if (read_data[1] && rst_n && core_reset_rise_ns < start_ns
                    && (core_ready_ns < 0 || core_ready_ns > start_ns + 0.5 * pclk_period_ns + 2 * clk_period_ns))
                    fail("STATUS.CORE_READY set before the core has loaded its configuration");
                if (read_data[0] && config_idle_seen && rst_n && core_reset_rise_ns < config_idle_ns)
                    fail("STATUS.CONFIG_BUSY set with no configuration write or reset since it read clear");
                if (!read_data[0] && !config_idle_seen) begin
                    config_idle_seen = 1;
                    config_idle_ns = start_ns;
                end
                if (!read_data[0]) begin
                    last = -1;
                    foreach (clear_history_ns[item])
                        if (clear_history_ns[item] < start_ns)
                            last = item;
                    if (last > clear_floor)
                        clear_floor = last;
                end
            end
            ERROR: begin
                if (read_data[31:1] !== '0)
                    fail($sformatf("ERROR read %h, reserved bits set", read_data));
                if (!error && !error_stale && apb_settled(start_ns) && start_ns - error_changed_ns > SETTLE_NS
                    && read_data[0] != model_done_error)
                    fail($sformatf("ERROR.DONE_ERROR read %b, expected %b", read_data[0], model_done_error));
            end
            OCCUPANCY: begin
                if (read_data[31:5] !== '0)
                    fail($sformatf("OCCUPANCY read %h, reserved bits set", read_data));
                if (!error && core_up(start_ns) && !occupancy_allowed(int'(read_data[4:0]), start_ns))
                    fail($sformatf("OCCUPANCY read %0d, expected %0d", read_data[4:0], model_occupancy));
            end
            default: ;
        endcase
    endfunction

    typedef struct {
        bit          write;
        logic [11:0] address;
        logic [31:0] data;
        bit          back_to_back;
    } apb_request_t;

    apb_request_t apb_requests[$];
    int           apb_tickets_issued = 0;
    int           apb_tickets_served = 0;
    logic [31:0]  apb_result_data [64];
    bit           apb_result_error [64];

    // One process drives the APB port; callers queue a request and wait for its ticket
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, input bit back_to_back = 0);
        apb_request_t request;
        int ticket;
        request.write = write;
        request.address = address;
        request.data = data;
        request.back_to_back = back_to_back;
        apb_requests.push_back(request);
        apb_tickets_issued++;
        ticket = apb_tickets_issued;
        wait (apb_tickets_served >= ticket);
        read_data = apb_result_data[ticket % 64];
        error = apb_result_error[ticket % 64];
    endtask

    task automatic apb_serve();
        apb_request_t request;
        forever begin
            wait (apb_requests.size() > 0);
            request = apb_requests.pop_front();
            apb_transfer(request.write, request.address, request.data, request.back_to_back);
        end
    endtask

    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input bit back_to_back);
        real start_ns;
        int waits;
        bit near_reset;
        bit after_clear_write;
        logic [31:0] read_data;
        bit error;
        // Driven and sampled at the falling edge, half a cycle away from every edge the block uses
        if (!(back_to_back && $realtime == apb_last_end_ns))
            @(negedge pclk);
        after_clear_write = back_to_back && $realtime == apb_last_end_ns && apb_last_was_clear_write && !write
                            && address == STATUS && presetn && apb_settled($realtime);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        start_ns = $realtime;
        @(negedge pclk);
        apb_penable = 1'b1;
        waits = 0;
        while (!apb_pready) begin
            @(negedge pclk);
            waits++;
            if (waits > 40) begin
                fail($sformatf("APB access to %03h not completed in 40 cycles", address));
                break;
            end
        end
        read_data = apb_prdata;
        error = apb_pslverr;
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_last_end_ns = $realtime;
        apb_last_was_clear_write = write && address == CLEAR_VALUE && !error;
        near_reset = !presetn || apb_reset_fall_ns > start_ns - 6 * pclk_period_ns
                     || apb_reset_rise_ns > start_ns - 6 * pclk_period_ns;
        if (waits > 0 && !near_reset)
            fail($sformatf("APB access to %03h took %0d wait states", address, waits));
        if (trace_apb)
            $display("apb %0.1f ns: %s %03h %h -> %h pslverr %b, %0d waits", start_ns, write ? "write" : "read",
                     address, data, read_data, error, waits);
        if (waits <= 40)
            check_apb(write, address, data, read_data, error, start_ns, after_clear_write);
        apb_result_data[(apb_tickets_served + 1) % 64] = read_data;
        apb_result_error[(apb_tickets_served + 1) % 64] = error;
        apb_tickets_served++;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit back_to_back = 0);
        logic [31:0] read_data;
        bit error;
        apb_access(1'b1, address, data, read_data, error, back_to_back);
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data, input bit back_to_back = 0);
        bit error;
        apb_access(1'b0, address, '0, read_data, error, back_to_back);
    endtask

    task automatic apb_read_expect_error(input logic [11:0] address, input bit expected);
        logic [31:0] read_data;
        bit error;
        apb_access(1'b0, address, '0, read_data, error);
        if (error != expected)
            fail($sformatf("APB read of %03h: pslverr %b, expected %b", address, error, expected));
    endtask

    task automatic wait_config_idle();
        logic [31:0] status;
        for (int attempt = 0; attempt < 60; attempt++) begin
            apb_read(STATUS, status);
            if (!status[0])
                return;
        end
        fail("STATUS.CONFIG_BUSY still set after 60 reads");
    endtask

    task automatic set_clear_value(logic [31:0] value);
        logic [31:0] status;
        apb_write(CLEAR_VALUE, value);
        apb_read(STATUS, status, 1);
        wait_config_idle();
    endtask

    task automatic read_all_registers();
        logic [31:0] value;
        apb_read(CLEAR_VALUE, value);
        apb_read(STATUS, value, 1);
        apb_read(ERROR, value, 1);
        apb_read(OCCUPANCY, value);
        apb_read(STATUS, value, 1);
    endtask

    // ------------------------------------------------------------------
    // Stimulus

    logic [31:0] palette [16];

    function automatic logic [31:0] pick_color(int fresh_percent);
        if (chance(fresh_percent))
            return random_word();
        return palette[random_below(16)];
    endfunction

    function automatic logic [3:0] pick_coverage(int style);
        case (style)
            1: return 4'hF;
            2: return 4'(random_below(15) + 1) & 4'h7;
            default: begin
                case (random_below(8))
                    0, 1, 2: return 4'hF;
                    3: return 4'h0;
                    default: return 4'(random_word());
                endcase
            end
        endcase
    endfunction

    function automatic logic [3:0] pick_survival(int style);
        if (style == 1)
            return 4'hF;
        case (random_below(8))
            0: return 4'(random_word());
            1: return 4'h0;
            default: return 4'hF;
        endcase
    endfunction

    // Passes are expanded into groups by the clock process, so that this stays small where it is inlined
    function automatic void push_pass(logic [11:0] tile, int style = 0);
        pass_request_t request;
        request.tile = tile;
        request.style = style;
        pass_requests.push_back(request);
    endfunction

    // style 0: mixed, 1: full coverage, 2: partial coverage, so a fresh row shows its clear value
    function automatic void expand_pass(logic [11:0] tile, int style);
        depth_item_t depth;
        shade_item_t shade;
        for (int row = 0; row < row_count; row++) begin
            depth.tile = tile;
            for (int x = 0; x < pixel_count; x++) begin
                depth.mask[4 * x +: 4] = pick_survival(style);
                shade.color[32 * x +: 32] = pick_color(30);
                shade.coverage[4 * x +: 4] = pick_coverage(style);
                if (style == 2)
                    depth.mask[4 * x +: 4] = 4'hF;
            end
            depth_queue.push_back(depth);
            shade_queue.push_back(shade);
        end
    endfunction

    function automatic bit quiet();
        return pass_requests.size() == 0 && depth_queue.size() == 0 && shade_queue.size() == 0 && !depth_valid && !shade_valid
               && delivered_count == depth_count && delivered_count == shade_count
               && (!auto_done || (done_queue.size() == 0 && !done_valid)) && exact_dones.size() == 0;
    endfunction

    task automatic wait_quiet(int limit = 20000);
        int waited = 0;
        while (!quiet()) begin
            @(posedge clk);
            waited++;
            if (waited > limit) begin
                fail($sformatf("not quiet after %0d cycles: %0d depth and %0d shade queued, %0d/%0d/%0d groups, next %s",
                               limit, depth_queue.size(), shade_queue.size(), depth_count, shade_count,
                               delivered_count, delivered_count < depth_count ? group_text(delivered_count) : "none"));
                return;
            end
        end
        repeat (4) @(posedge clk);
    endtask

    // Filler tiles hold every slot but one, so that the next new tile takes a chosen slot
    localparam logic [11:0] FILLER = 12'hE00;

    task automatic hold_all_slots();
        for (int slot = 0; slot < slot_count; slot++) begin
            no_auto_done[FILLER + 12'(slot)] = 1;
            push_pass(FILLER + 12'(slot), 1);
        end
        wait_quiet();
    endtask

    task automatic free_slot(int slot);
        done_item_t item;
        item.tile = FILLER + 12'(slot);
        item.due = cycle + 2;
        exact_dones.push_back(item);
        wait_cycles(8);
    endtask

    task automatic refill_slot(int slot);
        push_pass(FILLER + 12'(slot), 1);
        wait_quiet();
    endtask

    task automatic release_all_slots();
        done_item_t item;
        for (int slot = 0; slot < slot_count; slot++) begin
            item.tile = FILLER + 12'(slot);
            item.due = cycle + 2 + slot;
            exact_dones.push_back(item);
        end
        wait_cycles(40);
    endtask

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_core_ready(int limit = 3000);
        int waited = 0;
        while (!(rst_n && core_ready_ns >= 0)) begin
            @(posedge clk);
            waited++;
            if (waited > limit) begin
                fail("readies did not rise after reset");
                return;
            end
        end
    endtask

    task automatic flush_streams();
        pass_requests.delete();
        depth_queue.delete();
        shade_queue.delete();
        done_queue.delete();
        exact_dones.delete();
        flush_request = 1;
    endtask

    // rst_n low for length_ns, starting offset_ns after a core clock edge
    task automatic pulse_core_reset(real length_ns, real offset_ns = 0.3);
        @(posedge clk);
        #(offset_ns);
        rst_n = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
    endtask

    task automatic pulse_apb_reset(real length_ns, real offset_ns = 1.0);
        @(posedge pclk);
        #(offset_ns);
        presetn = 1'b0;
        #(length_ns);
        presetn = 1'b1;
    endtask

    // Both resets fall before the first clock edge, so no edge sees the random start state
    task automatic start_up();
        #(1.0);
        rst_n = 1'b0;
        presetn = 1'b0;
        checking = 1;
        #(3.0);
        if (depth_ready || shade_ready || blend_valid || apb_pready)
            fail("outputs not forced low by the resets");
        #(40 * clk_period_ns + 4 * pclk_period_ns);
        presetn = 1'b1;
        #(3 * clk_period_ns);
        rst_n = 1'b1;
        wait_core_ready();
    endtask

    // ------------------------------------------------------------------
    // Case file

    logic [315:0] vectors [VECTORS];

    function automatic logic [127:0] vector_stored(int number);
        return vectors[number][311:184];
    endfunction

    function automatic logic [7:0] vector_indices(int number);
        return vectors[number][183:176];
    endfunction

    // Replay one tile's worth of vectors; stored states are built by up to four passes first
    task automatic replay_block(int block, logic [11:0] tile);
        depth_item_t depth;
        shade_item_t shade;
        logic [127:0] stored;
        logic [7:0] indices;
        logic [3:0] coverage;
        longint group;
        int number;
        if (vectors[block * 64][315:312] == 4'h0) begin
            for (int pass = 0; pass < sample_count; pass++)
                for (int row = 0; row < row_count; row++) begin
                    depth.tile = tile;
                    depth.mask = '1;
                    for (int x = 0; x < pixel_count; x++) begin
                        number = block * 64 + row * 8 + x;
                        stored = vector_stored(number);
                        indices = vector_indices(number);
                        for (int s = 0; s < sample_count; s++)
                            coverage[s] = indices[2 * s +: 2] == 2'(pass);
                        shade.color[32 * x +: 32] = coverage != 0 ? stored[32 * pass +: 32] : random_word();
                        shade.coverage[4 * x +: 4] = coverage;
                    end
                    depth_queue.push_back(depth);
                    shade_queue.push_back(shade);
                end
        end
        group = depth_count + depth_queue.size();
        for (int row = 0; row < row_count; row++) begin
            depth.tile = tile;
            for (int x = 0; x < pixel_count; x++) begin
                number = block * 64 + row * 8 + x;
                depth.mask[4 * x +: 4] = vectors[number][139:136];
                shade.color[32 * x +: 32] = vectors[number][175:144];
                shade.coverage[4 * x +: 4] = vectors[number][143:140];
                group_file_values[ring(group + row)][128 * x +: 128] = vectors[number][135:8];
                group_file_fmask[ring(group + row)][8 * x +: 8] = vectors[number][7:0];
            end
            group_file_check[ring(group + row)] = 1;
            depth_queue.push_back(depth);
            shade_queue.push_back(shade);
        end
    endtask

    // ------------------------------------------------------------------
    // Runs

    task automatic run_workload();
        logic [11:0] recent [8];
        logic [11:0] tile;
        int passes = 420;
        longint first;
        longint last;
        real throughput;
        real start_ns;
        real end_ns;
        blend_mode = BLEND_ALWAYS;
        done_delay_max = 3;
        for (int pass = 0; pass < passes; pass++) begin
            // A tile comes back no sooner than four passes (32 cycles) after it was last sent
            tile = 12'((pass * 37 + 5) % 4096);
            if (pass >= 8 && chance(35)) begin
                tile = recent[3 + random_below(5)];
                if (tile == recent[0] || tile == recent[1] || tile == recent[2])
                    tile = 12'((pass * 37 + 5) % 4096);
            end
            for (int item = row_count - 1; item > 0; item--)
                recent[item] = recent[item - 1];
            recent[0] = tile;
            push_pass(tile, 0);
        end
        while (delivered_count - epoch_start < 64)
            @(posedge clk);
        start_ns = $realtime;
        wait_quiet(passes * 8 * 4);
        end_ns = $realtime;
        first = delivered_cycles[64];
        last = delivered_cycles[delivered_cycles.size() - 65];
        throughput = real'(delivered_cycles.size() - 129) / real'(last - first);
        $display("workload: %0d groups, steady window of %0d groups over %0d cycles", delivered_cycles.size(),
                 delivered_cycles.size() - 129, last - first);
        $display("FIGURE throughput_pixels_per_lane_cycle %0.4f", throughput);
        $display("FIGURE workload_start_ns %0.1f", start_ns);
        $display("FIGURE workload_end_ns %0.1f", end_ns);
        if (throughput < 1.0)
            fail($sformatf("throughput %0.4f pixels per lane per cycle, below 1", throughput));
    endtask

    function automatic void latency_span(input int minimum [32], input int maximum [32], input int samples [32],
                                         output int low, output int high, output int missing);
        low = 1000;
        high = -1;
        missing = 0;
        for (int pair = 0; pair < pair_count; pair++)
            if (samples[pair] == 0) begin
                missing++;
            end else begin
                if (minimum[pair] < low)
                    low = minimum[pair];
                if (maximum[pair] > high)
                    high = maximum[pair];
            end
    endfunction

    task automatic report_latency();
        int minimum [32];
        int maximum [32];
        int samples [32];
        int low;
        int high;
        int missing;
        int bank_low;
        int bank_high;
        string part;
`ifdef MEASURE_READ_LOOP
        int inferred_low;
        int inferred_high;
        int inferred_missing;
        minimum = loop_minimum;
        maximum = loop_maximum;
        samples = loop_samples;
        part = "from the lane request register to the lane capture";
`else
        minimum = latency_minimum;
        maximum = latency_maximum;
        samples = latency_samples;
        part = "inferred from the bank side";
`endif
        latency_span(minimum, maximum, samples, low, high, missing);
        for (int pair = 0; pair < pair_count; pair++)
            if (samples[pair] == 0)
                fail($sformatf("no read measured for lane %0d and bank %0d", pair / 4, 4 * (pair / 16) + pair % 4));
        for (int bank = 0; bank < pixel_count; bank++) begin
            bank_low = 1000;
            bank_high = -1;
            for (int lane = 4 * (bank / 4); lane < 4 * (bank / 4) + 4; lane++) begin
                int pair = lane * 4 + bank % 4;
                if (samples[pair] > 0) begin
                    if (minimum[pair] < bank_low)
                        bank_low = minimum[pair];
                    if (maximum[pair] > bank_high)
                        bank_high = maximum[pair];
                end
            end
            $display("read loop bank %0d: %0d to %0d cycles over lanes %0d-%0d", bank, bank_low, bank_high,
                     4 * (bank / 4), 4 * (bank / 4) + 3);
        end
        $display("read loop: %0d reads and %0d writes matched to groups, loop %s", reads_matched, writes_matched,
                 part);
        if (missing == 0) begin
            $display("FIGURE read_latency_max_cycles %0d", high);
            $display("FIGURE read_latency_min_cycles %0d", low);
        end
        if (high > 7)
            fail($sformatf("read loop of %0d cycles, above 7", high));
        if (high != low)
            fail($sformatf("read loop differs between banks: %0d to %0d cycles", low, high));
`ifdef MEASURE_READ_LOOP
        // The netlist runs see only the bank side and add the stages of the plan, so both must agree here
        latency_span(latency_minimum, latency_maximum, latency_samples, inferred_low, inferred_high, inferred_missing);
        $display("read loop: %0d captures measured, %0d hidden by equal data, bank side infers %0d to %0d cycles",
                 loop_samples.sum(), loop_hidden, inferred_low, inferred_high);
        if (inferred_missing == 0 && (inferred_low != low || inferred_high != high))
            fail($sformatf("read loop measured %0d to %0d cycles, the bank side infers %0d to %0d", low, high,
                           inferred_low, inferred_high));
`endif
    endtask

    task automatic run_latency();
        logic [11:0] tile;
        logic [127:0] stored;
        foreach (vectors[number])
            vectors[number] = '1;
        $readmemh("tests/cases/merge_vectors.hex", vectors);
        foreach (vectors[number])
            if (vectors[number] == '1) begin
                fail($sformatf("tests/cases/merge_vectors.hex: vector %0d not read", number));
                break;
            end
        blend_mode = BLEND_ALWAYS;
        for (int block = 0; block < VECTORS / 64; block++) begin
            tile = 12'h200 + 12'(block * 3);
            stored = vector_stored(block * 64);
            if (vectors[block * 64][315:312] == 4'h1)
                set_clear_value(stored[31:0]);
            replay_block(block, tile);
            wait_quiet();
        end
        if (file_groups_checked != VECTORS / 8)
            fail($sformatf("%0d groups checked against the case file, expected %0d", file_groups_checked, VECTORS / 8));
        $display("latency: %0d groups checked against tests/cases/merge_vectors.hex", file_groups_checked);
        report_latency();
    endtask

    task automatic run_stalls();
        logic [11:0] tile;
        int earlier;
        longint start;
        longint accepted;
        // R1: one stop at every row position of a pass, of one, two and five cycles
        blend_mode = BLEND_ROW_DROP;
        for (int length = 1; length <= 5; length += (length == 2 ? 3 : 1))
            for (int row = 0; row < row_count; row++) begin
                blend_drop_row = row;
                blend_drop_length = length;
                push_pass(12'h010 + 12'(row), 0);
                push_pass(12'h040 + 12'(row), 0);
                push_pass(12'h010 + 12'(row), 0);
                push_pass(12'h070, 0);
                wait_quiet();
            end

        // Random drops with repeated tiles and uneven inputs
        blend_mode = BLEND_RANDOM;
        blend_drop_percent = 40;
        depth_gap_percent = 10;
        shade_gap_percent = 10;
        for (int pass = 0; pass < 48; pass++)
            push_pass(12'h100 + 12'(random_below(6)), 0);
        wait_quiet();

        // A receiver that raises ready only after valid
        blend_mode = BLEND_AFTER_VALID;
        depth_gap_percent = 0;
        shade_gap_percent = 0;
        for (int pass = 0; pass < 16; pass++)
            push_pass(12'h180 + 12'(random_below(4)), 0);
        wait_quiet();

        // Survival-queue re-read against a mask write: depth every period cycles, shader lag, ready phase
        for (int period = 2; period <= 4; period++)
            for (int phase = 0; phase < period; phase++)
                for (int lag = 0; lag <= 3; lag++) begin
                    depth_period = period;
                    shade_lag = lag;
                    blend_mode = BLEND_PERIODIC;
                    blend_period = period;
                    blend_phase = phase;
                    blend_primed = 0;
                    push_pass(12'h0F0, 0);
                    push_pass(12'h0F0, 0);
                    wait_quiet();
                end
        depth_period = 0;
        shade_lag = -1;

        // Long stop with repeated tiles and the survival queue full
        blend_mode = BLEND_FORCED;
        blend_forced_value = 0;
        shade_hold_until = cycle + 100000;
        start = depth_count;
        for (int pass = 0; pass < 18; pass++)
            push_pass(12'h300 + 12'(pass % 3), 0);
        earlier = -1;
        while (earlier != depth_count) begin
            earlier = int'(depth_count);
            wait_cycles(200);
        end
        accepted = depth_count - start;
        $display("stalls: %0d depth groups taken with the shader held", accepted);
        if (accepted < 128)
            fail($sformatf("only %0d depth groups taken ahead of the shader, 16 passes are 128", accepted));
        if (accepted > 132)
            fail($sformatf("%0d depth groups taken ahead of the shader, beyond 16 passes and the input buffer",
                           accepted));
        shade_hold_until = cycle;
        wait_cycles(300);
        if (delivered_count != start)
            fail("merged groups delivered while blend_ready was low");
        blend_forced_value = 1;
        wait_quiet();
        blend_mode = BLEND_RANDOM;
        blend_drop_percent = 60;
        for (int pass = 0; pass < 20; pass++)
            push_pass(12'h300 + 12'(pass % 2), 0);
        wait_quiet();
    endtask

    task automatic run_hazards();
        int write_to_read = -1;
        done_item_t item;
        // R2: two passes of one tile, shader lag 0 to 40 cycles
        blend_mode = BLEND_ALWAYS;
        hold_all_slots();
        for (int lag = 0; lag <= 40; lag++) begin
            free_slot(lag % 16);
            shade_lag = lag;
            push_pass(12'h0A0 + 12'(lag % 4), 0);
            push_pass(12'h0A0 + 12'(lag % 4), 0);
            wait_quiet();
            shade_lag = -1;
            refill_slot(lag % 16);
        end
        release_all_slots();
        // The shader at a random lag on two tiles, with uneven gaps
        shade_lag = -1;
        depth_gap_percent = 20;
        shade_gap_percent = 20;
        blend_mode = BLEND_RANDOM;
        blend_drop_percent = 15;
        for (int pass = 0; pass < 40; pass++)
            push_pass(12'h0B0 + 12'(random_below(2)), 0);
        wait_quiet();
        // A shader pause of 1 to 12 cycles before row k+1 of a pass, with the next pass of the tile right
        // behind, so that each row's write-pending bit alone holds back the next read of that row
        depth_gap_percent = 0;
        shade_gap_percent = 0;
        blend_mode = BLEND_ALWAYS;
        for (int row = 0; row < 7; row++)
            for (int pause = 1; pause <= 12; pause++) begin
                shade_pause_at = depth_count + row + 1;
                shade_pause_length = pause;
                push_pass(12'h0C8, 0);
                push_pass(12'h0C8, 0);
                wait_quiet();
            end
        // and in every slot; the 12-cycle pause outlasts the write-back, so the row after it issues with the
        // row before it already written. The fillers hold the other slots.
        hold_all_slots();
        for (int slot = 0; slot < slot_count; slot++) begin
            free_slot(slot);

            // Back to back behind another tile, each row of the second pass waits for the write-back of its
            // own row only. The other tile's row 0 lands while the first pass's row 0 is pending, so a bit
            // cleared by the wrong slot lets row 0 of the second pass read early.
            push_pass(FILLER + 12'((slot + 1) % slot_count), 1);
            push_pass(12'h0C9, 0);
            push_pass(12'h0C9, 0);
            wait_quiet();
            item.tile = FILLER + 12'((slot + 1) % slot_count);
            item.due = cycle + 2;
            exact_dones.push_back(item);
            wait_cycles(6);
            for (int row = 0; row < row_count; row++) begin
                if (write_to_read < 0)
                    write_to_read = word_read_gap[8 * slot + row];
                if (word_read_gap[8 * slot + row] != write_to_read)
                    fail($sformatf("slot %0d row %0d read %0d cycles after its write-back, row 0 of slot 0 after %0d",
                                   slot, row, word_read_gap[8 * slot + row], write_to_read));
            end

            for (int row = 0; row < 7; row++)
                for (int pause = 4; pause <= 12; pause += 4) begin
                    shade_pause_at = depth_count + row + 1;
                    shade_pause_length = pause;
                    push_pass(12'h0C9, 0);
                    push_pass(12'h0C9, 0);
                    wait_quiet();
                end
            refill_slot(slot);
        end
        release_all_slots();
        $display("hazards: back-to-back passes read each row %0d cycles after its write-back in every slot",
                 write_to_read);

        // Shader pauses of up to 20 cycles inside passes of one or two tiles
        shade_pause_percent = 8;
        shade_pause_max = 20;
        blend_mode = BLEND_ALWAYS;
        depth_gap_percent = 0;
        shade_gap_percent = 0;
        for (int pass = 0; pass < 60; pass++)
            push_pass(12'h0D0 + 12'(random_below(2)), 0);
        wait_quiet();
        shade_pause_percent = 0;

        // Back-to-back passes of one tile with everything ready
        depth_gap_percent = 0;
        shade_gap_percent = 0;
        blend_mode = BLEND_ALWAYS;
        for (int pass = 0; pass < 12; pass++)
            push_pass(12'h0C0, 0);
        wait_quiet();
    endtask

    // Send a pass of tile whose first group is taken at a known edge, and a done for done_tile sampled
    // offset cycles after it. Returns the offset that was seen.
    task automatic pass_against_done(logic [11:0] tile, logic [11:0] done_for, int offset, output int seen);
        done_item_t item;
        longint present;
        wait_cycles(2);
        present = cycle + 8;
        depth_hold_until = present;
        push_pass(tile, 2);
        item.tile = done_for;
        item.due = present + offset;
        exact_dones.push_back(item);
        wait_cycles(offset > 0 ? offset + 14 : 14);
        seen = int'(last_done_sample_cycle - last_first_accept_cycle);
        depth_hold_until = 0;
    endtask

    task automatic run_scoreboard();
        logic [31:0] value;
        int seen;
        longint start;
        longint last_delivered = 0;
        done_item_t item;
        blend_mode = BLEND_ALWAYS;
        set_clear_value(32'h3F80_0000);

        // R3: a done while the tile's next pass waits for shade data, then a new tile
        auto_done = 0;
        push_pass(12'h020, 2);
        wait_quiet();
        shade_hold_until = cycle + 100000;
        push_pass(12'h020, 2);
        wait_cycles(30);
        item.tile = 12'h020;
        item.due = cycle + 2;
        exact_dones.push_back(item);
        wait_cycles(20);
        shade_hold_until = cycle;
        wait_quiet();
        item.due = cycle + 2;
        exact_dones.push_back(item);
        wait_cycles(10);
        push_pass(12'h040, 2);
        wait_quiet();
        item.tile = 12'h040;
        item.due = cycle + 2;
        exact_dones.push_back(item);
        wait_cycles(10);
        apb_read(OCCUPANCY, value);

        // A tile's last done on both sides of its next pass's first group
        for (int offset = -4; offset <= 4; offset++) begin
            push_pass(12'h050, 2);
            wait_quiet();
            pass_against_done(12'h050, 12'h050, offset, seen);
            if (seen != offset)
                fail($sformatf("done placed %0d cycles from the first group, wanted %0d", seen, offset));
            wait_quiet();
            item.tile = 12'h050;
            item.due = cycle + 2;
            exact_dones.push_back(item);
            wait_cycles(6);
            if (tile_owner[12'h050] >= 0)
                fail("bench: tile 050 still held after its dones");
        end
        if (model_done_error)
            fail("bench: done sequence left an error");

        // A done while the tile's next first group waits behind a full pass queue: the done sampled
        // with or after the group's acceptance keeps the slot, one cycle before releases it
        for (int variant = 0; variant < 5; variant++) begin
            int offset = variant < 4 ? (variant == 3 ? 8 : variant) : -1;
            auto_done = 0;
            push_pass(12'h010, 2);
            wait_quiet();
            shade_hold_until = cycle + 100000;
            for (int pass = 0; pass < 16; pass++)
                push_pass(12'h020, 2);
            last_delivered = -1;
            while (depth_count != last_delivered) begin
                last_delivered = depth_count;
                wait_cycles(50);
            end
            pass_against_done(12'h010, 12'h010, offset, seen);
            if (seen != offset)
                fail($sformatf("done placed %0d cycles from the waiting first group, wanted %0d", seen, offset));
            auto_done = 1;
            shade_hold_until = cycle;
            wait_quiet();
            if (tile_owner[12'h010] >= 0 || tile_owner[12'h020] >= 0)
                fail("bench: tiles still held after the waiting-pass case");
        end
        auto_done = 0;

        // A done in the same cycle as a tag hit on a tile with two passes pending
        push_pass(12'h060, 2);
        push_pass(12'h060, 2);
        wait_quiet();
        pass_against_done(12'h060, 12'h060, 0, seen);
        wait_quiet();
        item.tile = 12'h060;
        for (int count = 0; count < 2; count++) begin
            item.due = cycle + 2;
            exact_dones.push_back(item);
            wait_cycles(4);
        end

        // Full scoreboard: 17 tiles without dones, then one done lets the last in
        start = delivered_count;
        for (int tile = 0; tile < 17; tile++)
            push_pass(12'h400 + 12'(tile), 0);
        wait_cycles(1000);
        if (delivered_count - start != 128)
            fail($sformatf("%0d groups merged with 16 slots held, expected 128", delivered_count - start));
        apb_read(OCCUPANCY, value);
        if (value[4:0] != 16)
            fail($sformatf("OCCUPANCY %0d with all slots held, expected 16", value[4:0]));
        item.tile = 12'h405;
        item.due = cycle + 2;
        exact_dones.push_back(item);
        wait_quiet();
        if (delivered_count - start != 136)
            fail("seventeenth tile not merged after a slot was released");
        for (int tile = 0; tile < 17; tile++)
            if (tile != 5) begin
                item.tile = 12'h400 + 12'(tile);
                item.due = cycle + 2 + tile;
                exact_dones.push_back(item);
            end
        wait_cycles(40);

        // 31 passes pending on one tile, the 32nd waits for a done; once in every slot, the lower ones held
        for (int slot = 0; slot < slot_count; slot++) begin
            start = delivered_count;
            for (int pass = 0; pass < 32; pass++)
                push_pass(12'h5A0 + 12'(slot), 0);
            wait_cycles(500);
            while (delivered_count != last_delivered) begin
                last_delivered = delivered_count;
                wait_cycles(100);
            end
            if (delivered_count - start != 31 * 8)
                fail($sformatf("%0d groups merged on a tile with 31 passes pending, expected 248", delivered_count - start));
            if (tile_owner[12'h5A0 + 12'(slot)] < 0 || instance_slot[tile_owner[12'h5A0 + 12'(slot)]] != slot)
                fail($sformatf("bench: ceiling tile not in slot %0d", slot));
            item.tile = 12'h5A0 + 12'(slot);
            item.due = cycle + 2;
            exact_dones.push_back(item);
            wait_quiet();
            // all but one pass done, so the slot stays held for the next round
            for (int pass = 0; pass < 30; pass++) begin
                item.due = cycle + 2 + pass;
                exact_dones.push_back(item);
            end
            wait_cycles(40);
        end
        apb_read(OCCUPANCY, value);
        if (value[4:0] != 16)
            fail($sformatf("OCCUPANCY %0d with all slots held, expected 16", value[4:0]));
        for (int slot = 0; slot < slot_count; slot++) begin
            item.tile = 12'h5A0 + 12'(slot);
            item.due = cycle + 2 + slot;
            exact_dones.push_back(item);
        end
        wait_cycles(60);
        for (int slot = 0; slot < slot_count; slot++)
            if (tile_owner[12'h5A0 + 12'(slot)] >= 0)
                fail("bench: ceiling tiles still held");
        wait_cycles(400);
        apb_read(OCCUPANCY, value);
        apb_read(ERROR, value);

        // Done errors: a tile never sent, and a second done too many
        auto_done = 1;
        item.tile = 12'h7FF;
        item.due = cycle + 2;
        exact_dones.push_back(item);
        wait_cycles(400);
        apb_read(ERROR, value);
        if (!value[0])
            fail("ERROR.DONE_ERROR not set by a done for a tile not held");
        apb_write(ERROR, 32'h1);
        wait_config_idle();
        wait_cycles(400);
        apb_read(ERROR, value);
        if (value[0])
            fail("ERROR.DONE_ERROR not cleared by writing 1");
        auto_done = 0;
        push_pass(12'h066, 0);
        wait_quiet();
        item.tile = 12'h066;
        item.due = cycle + 2;
        exact_dones.push_back(item);
        item.due = cycle + 5;
        exact_dones.push_back(item);
        wait_cycles(400);
        apb_read(ERROR, value);
        if (!value[0])
            fail("ERROR.DONE_ERROR not set by a second done too many");
        apb_write(ERROR, 32'h1);
        wait_config_idle();
        auto_done = 1;

        // Random traffic on a small tile set with late dones
        done_delay_max = 40;
        blend_mode = BLEND_RANDOM;
        blend_drop_percent = 20;
        for (int pass = 0; pass < 40; pass++)
            push_pass(12'h0E0 + 12'(random_below(20)), 0);
        wait_quiet();
    endtask

    // First groups at full rate against tiles in every slot, with misses, and a done sampled with each first
    // group. A hit's done is for its own tile, which keeps its count, and a miss's done releases another
    // tile in the cycle the miss allocates, so the miss must still take the slot that was free before.
    task automatic run_hazard_check();
        logic [11:0] base = 12'hA00;
        int passes = 48;
        logic [11:0] held_tile [16];
        bit          held [16];
        int          last_pass [16];
        int          hits [16];
        logic [11:0] pass_tile [48];
        int          pass_slot [48];
        bit          pass_hit [48];
        int          slot;
        int          freed;
        int          hit_total = 0;
        int          miss_total = 0;
        int          release_total = 0;
        int          lost = 0;
        int          widest = 0;
        int          gap;
        int          number;
        longint      present;
        longint      first;
        longint      delivered_first;
        done_item_t  item;
        blend_mode = BLEND_ALWAYS;
        auto_done = 0;

        // One tile in each slot, then slot 5 freed
        for (int index = 0; index < slot_count; index++) begin
            held_tile[index] = base + 12'(index);
            held[index] = 1;
            last_pass[index] = -100;
            hits[index] = 0;
            push_pass(held_tile[index], 0);
        end
        wait_quiet();
        for (int index = 0; index < slot_count; index++)
            if (tile_owner[held_tile[index]] < 0 || instance_slot[tile_owner[held_tile[index]]] != index)
                fail($sformatf("hazard check: tile %03h not in slot %0d after the fill", held_tile[index], index));
        item.tile = held_tile[5];
        item.due = cycle + 2;
        exact_dones.push_back(item);
        held[5] = 0;
        wait_cycles(30);

        // Plan: odd passes miss and release the most-hit tile, which keeps one slot free for the next miss.
        // Even passes hit the least-hit slot not sent within three passes, so that no row waits for its
        // own write-back.
        wait_cycles(2);
        present = cycle + 8;
        depth_hold_until = present;
        for (int pass = 0; pass < passes; pass++) begin
            slot = -1;
            if (pass % 2 == 1)
                for (int index = slot_count - 1; index >= 0; index--)
                    if (!held[index])
                        slot = index;
            item.due = present + 8 * pass;
            if (slot >= 0) begin
                held_tile[slot] = base + 12'h040 + 12'(pass);
                held[slot] = 1;
                last_pass[slot] = pass;
                pass_hit[pass] = 0;
                miss_total++;
                freed = -1;
                for (int index = 0; index < slot_count; index++)
                    if (held[index] && index != slot && last_pass[index] <= pass - 4
                        && (freed < 0 || hits[index] > hits[freed]))
                        freed = index;
                if (freed >= 0) begin
                    item.tile = held_tile[freed];
                    exact_dones.push_back(item);
                    held[freed] = 0;
                    release_total++;
                end
            end else begin
                for (int index = 0; index < slot_count; index++)
                    if (held[index] && last_pass[index] <= pass - 3 && (slot < 0 || hits[index] < hits[slot]))
                        slot = index;
                if (slot < 0) begin
                    fail("bench: hazard check plan found no slot to hit");
                    return;
                end
                hits[slot]++;
                last_pass[slot] = pass;
                pass_hit[pass] = 1;
                hit_total++;
                item.tile = held_tile[slot];
                exact_dones.push_back(item);
            end
            pass_tile[pass] = held_tile[slot];
            pass_slot[pass] = slot;
            push_pass(held_tile[slot], 0);
        end
        foreach (hits[index])
            if (hits[index] == 0)
                fail($sformatf("bench: hazard check plan has no hit in slot %0d", index));

        first = depth_count;
        delivered_first = delivered_cycles.size();
        wait_quiet();
        depth_hold_until = 0;

        // Every group one cycle after the one before, at the depth port and at the blend port
        if (group_accept_cycle[ring(first)] != present + 1)
            fail($sformatf("hazard check: first group taken at cycle %0d, expected %0d", group_accept_cycle[ring(first)],
                           present + 1));
        for (longint group = first + 1; group < first + 8 * passes; group++) begin
            gap = int'(group_accept_cycle[ring(group)] - group_accept_cycle[ring(group - 1)]);
            lost += gap - 1;
            if (group % 8 == first % 8 && gap > widest)
                widest = gap;
        end
        for (int group = 1; group < 8 * passes; group++) begin
            gap = int'(delivered_cycles[delivered_first + group] - delivered_cycles[delivered_first + group - 1]);
            lost += gap - 1;
            if (group % 8 == 0 && gap > widest)
                widest = gap;
        end
        if (lost != 0)
            fail($sformatf("hazard check: %0d cycles lost over %0d passes", lost, passes));

        // Each pass in its planned slot, as its reads and writes at the macros showed
        for (int pass = 0; pass < passes; pass++) begin
            number = group_instance[ring(first + 8 * pass)];
            if (instance_tile[number] != pass_tile[pass] || !instance_seen[number] || instance_slot[number] != pass_slot[pass])
                fail($sformatf("hazard check: pass %0d (%s of tile %03h) in slot %0d, expected slot %0d", pass,
                               pass_hit[pass] ? "hit" : "miss", pass_tile[pass], instance_slot[number], pass_slot[pass]));
        end
        $display("hazard check: %0d passes, %0d hits over all 16 slots, %0d misses, %0d releases, %0d cycles lost",
                 passes, hit_total, miss_total, release_total, lost);
        $display("FIGURE hazard_check_cycles %0d", widest);

        for (int index = 0; index < slot_count; index++)
            if (held[index]) begin
                item.tile = held_tile[index];
                item.due = cycle + 2 + index;
                exact_dones.push_back(item);
            end
        wait_cycles(40);
        for (int index = 0; index < slot_count; index++)
            if (tile_owner[held_tile[index]] >= 0)
                fail($sformatf("bench: tile %03h still held after the hazard check", held_tile[index]));
        auto_done = 1;
    endtask

    task automatic run_core_reset();
        logic [31:0] value;
        done_item_t item;
        logic [11:0] tile;
        set_clear_value(32'h0BAD_F00D);

        // R4: rst_n alone in mid-pass at each row, new passes presented through the reset
        depth_gap_percent = 10;
        shade_gap_percent = 10;
        blend_mode = BLEND_RANDOM;
        blend_drop_percent = 20;
        for (int position = 0; position < 8; position++) begin
            for (int pass = 0; pass < sample_count; pass++)
                push_pass(12'h700 + 12'(pass), 0);
            while (depth_count - epoch_start < 8 + position)
                @(posedge clk);
            fork
                pulse_core_reset(position % 2 ? 4 * clk_period_ns : 16 * clk_period_ns, 0.3 + 0.05 * position);
            join_none
            @(negedge rst_n);
            flush_streams();
            // a done sampled in reset is ignored
            item.tile = 12'h7EE;
            item.due = cycle + 2;
            if (position % 2 == 0)
                exact_dones.push_back(item);
            push_pass(12'h710 + 12'(position), 0);
            push_pass(12'h700, 0);
            @(posedge rst_n);
            wait_quiet();
        end
        depth_gap_percent = 0;
        shade_gap_percent = 0;
        wait_cycles(300);
        apb_read(ERROR, value);

        // rst_n with blend_ready held low and the pipeline full
        blend_mode = BLEND_FORCED;
        blend_forced_value = 0;
        for (int pass = 0; pass < 6; pass++)
            push_pass(12'h720 + 12'(pass % 3), 0);
        wait_cycles(200);
        if (depth_ready && shade_ready)
            fail("inputs still ready with blend_ready low for 200 cycles");
        fork
            pulse_core_reset(8 * clk_period_ns, 0.4);
        join_none
        @(negedge rst_n);
        flush_streams();
        push_pass(12'h730, 0);
        push_pass(12'h731, 0);
        @(posedge rst_n);
        wait_cycles(150);
        blend_forced_value = 1;
        wait_quiet();

        // 4 ns rst_n between two pclk edges, then traffic again
        blend_mode = BLEND_ALWAYS;
        @(posedge pclk);
        #(2.0);
        rst_n = 1'b0;
        #(4.0 > 4 * clk_period_ns ? 4.0 : 4 * clk_period_ns);
        rst_n = 1'b1;
        wait_core_ready();
        push_pass(12'h740, 2);
        push_pass(12'h741, 2);
        wait_quiet();
        apb_read(STATUS, value);
        if (!value[1])
            fail("STATUS.CORE_READY clear after a short core reset");

        // Minimum-length rst_n at random points of random traffic
        blend_mode = BLEND_RANDOM;
        for (int pulse = 0; pulse < 6; pulse++) begin
            for (int pass = 0; pass < 3; pass++)
                push_pass(12'h750 + 12'(random_below(4)), 0);
            wait_cycles(5 + random_below(25));
            fork
                pulse_core_reset(4 * clk_period_ns, 0.1 + 0.1 * pulse);
            join_none
            @(negedge rst_n);
            flush_streams();
            push_pass(12'h760 + 12'(pulse), 2);
            @(posedge rst_n);
            wait_quiet();
        end

        // A long core reset: core status accesses fail, readies stay low, no transfer taken
        push_pass(12'h770, 0);
        fork
            pulse_core_reset(900 * clk_period_ns, 0.5);
        join_none
        @(negedge rst_n);
        flush_streams();
        push_pass(12'h771, 0);
        wait_cycles(200);
        apb_read_expect_error(ERROR, 1);
        apb_read_expect_error(OCCUPANCY, 1);
        apb_write(ERROR, 32'h1);
        apb_read(CLEAR_VALUE, value);
        apb_read(STATUS, value);
        if (value[1])
            fail("STATUS.CORE_READY set in a long core reset");
        @(posedge rst_n);
        wait_quiet();
        wait_cycles(400);
        read_all_registers();
    endtask

    task automatic run_config();
        logic [31:0] value;
        bit error;
        blend_mode = BLEND_ALWAYS;

        // R5: CLEAR_VALUE, each reset alone, read back, a new tile
        set_clear_value(32'h3F80_0000);
        push_pass(12'h111, 2);
        wait_quiet();
        pulse_core_reset(8 * clk_period_ns);
        apb_read(CLEAR_VALUE, value);
        wait_core_ready();
        push_pass(12'h112, 2);
        wait_quiet();
        pulse_apb_reset(3 * pclk_period_ns);
        apb_read(CLEAR_VALUE, value);
        wait_config_idle();
        push_pass(12'h113, 2);
        wait_quiet();
        set_clear_value(32'h1234_5678);
        fork
            pulse_core_reset(6 * clk_period_ns, 0.2);
            pulse_apb_reset(3 * pclk_period_ns, 0.4);
        join
        apb_read(CLEAR_VALUE, value);
        wait_config_idle();
        wait_core_ready();
        push_pass(12'h114, 2);
        wait_quiet();

        // CLEAR_VALUE written while fresh passes are issued
        depth_gap_percent = 5;
        for (int pass = 0; pass < 40; pass++)
            push_pass(12'h120 + 12'(pass), 2);
        for (int write = 0; write < 6; write++) begin
            wait_cycles(20 + random_below(40));
            apb_write(CLEAR_VALUE, 32'hC000_0000 + 32'(write));
        end
        wait_quiet();
        for (int pass = 0; pass < 20; pass++)
            push_pass(12'h120 + 12'(pass), 2);
        wait_quiet();

        // presetn alone in mid-traffic
        for (int pass = 0; pass < 24; pass++)
            push_pass(12'h180 + 12'(pass), 2);
        wait_cycles(50);
        pulse_apb_reset(3 * pclk_period_ns, 2.0);
        wait_config_idle();
        wait_quiet();
        push_pass(12'h1C0, 2);
        wait_quiet();
        depth_gap_percent = 0;

        // Register behaviour: unmapped addresses, writes to read-only registers, back-to-back accesses
        apb_read_expect_error(12'h010, 1);
        apb_read_expect_error(12'hFFC, 1);
        apb_access(1'b1, 12'h7F0, 32'hFFFF_FFFF, value, error);
        apb_write(STATUS, 32'hFFFF_FFFF);
        apb_write(OCCUPANCY, 32'hFFFF_FFFF);
        wait_cycles(300);
        read_all_registers();
        apb_write(CLEAR_VALUE, 32'h0000_0000);
        apb_read(STATUS, value, 1);
        apb_read(CLEAR_VALUE, value, 1);
        apb_write(CLEAR_VALUE, 32'hFFFF_FFFF, 1);
        apb_read(STATUS, value, 1);
        apb_read(CLEAR_VALUE, value, 1);
        wait_config_idle();
        push_pass(12'h1C1, 2);
        wait_quiet();

        // presetn in the middle of an access; the access completes after the reset
        fork
            apb_read(CLEAR_VALUE, value);
            begin
                @(posedge pclk);
                @(posedge pclk);
                #(1.0);
                presetn = 1'b0;
                #(3 * pclk_period_ns);
                presetn = 1'b1;
            end
        join
        // An access in the first cycle after presetn ends
        pulse_apb_reset(3 * pclk_period_ns, 1.0);
        apb_read(CLEAR_VALUE, value);
        if (value !== 32'h0)
            fail($sformatf("CLEAR_VALUE %h after presetn", value));
        wait_config_idle();
        wait_cycles(400);
        read_all_registers();

        // An access in the first pclk cycle after rst_n ends
        pulse_core_reset(12 * clk_period_ns);
        read_all_registers();
        wait_core_ready();
        push_pass(12'h1C2, 2);
        wait_quiet();
    endtask

    // Resets of minimum length in every cycle of a configuration transfer, and of a status transfer
    task automatic run_reset_sweep();
        logic [31:0] value;
        logic [31:0] written;
        done_item_t item;
        blend_mode = BLEND_ALWAYS;
        for (int kind = 0; kind < 3; kind++)
            for (int offset = 0; offset <= 60; offset += 2 + kind) begin
                written = 32'hA000_0000 + 32'(kind * 256 + offset);
                apb_write(CLEAR_VALUE, written);
                wait_cycles(offset);
                fork
                    if (kind != 1)
                        pulse_core_reset(4 * clk_period_ns, 0.2);
                    if (kind != 0) begin
                        #(0.2);
                        presetn = 1'b0;
                        #(3 * pclk_period_ns);
                        presetn = 1'b1;
                    end
                join
                wait_config_idle();
                apb_read(CLEAR_VALUE, value);
                if (value !== (kind == 0 ? written : 32'h0))
                    fail($sformatf("CLEAR_VALUE %h after reset kind %0d, expected %h", value, kind,
                                   kind == 0 ? written : 32'h0));
                wait_core_ready();
                push_pass(12'h800 + 12'(offset), 2);
                wait_quiet();
            end

        // Both resets at their minimum, falling together soon after a pclk edge while a configuration transfer is in
        // flight, so that the core leaves its reset before the APB side has cleared its request. The first pass goes in
        // as soon as the readies rise, and its fresh rows must show the reset value 0.
        for (int offset = 0; offset < 8; offset++) begin
            apb_write(CLEAR_VALUE, 32'hB000_0000 + 32'(offset));
            @(posedge pclk);
            #(0.23 + 0.4 * offset);
            fork
                begin
                    rst_n = 1'b0;
                    #(4 * clk_period_ns);
                    rst_n = 1'b1;
                end
                begin
                    presetn = 1'b0;
                    #(3 * pclk_period_ns);
                    presetn = 1'b1;
                end
            join
            wait_core_ready();
            push_pass(12'h880 + 12'(offset), 2);
            wait_quiet();
        end

        // Status transfers: a done error and slot changes cut by either reset
        auto_done = 0;
        for (int offset = 0; offset <= 40; offset += 3) begin
            push_pass(12'h900, 2);
            wait_quiet();
            item.tile = 12'hFFF;
            item.due = cycle + 2;
            exact_dones.push_back(item);
            item.tile = 12'h900;
            item.due = cycle + 3;
            exact_dones.push_back(item);
            wait_cycles(4 + offset);
            if (offset % 2)
                pulse_core_reset(4 * clk_period_ns, 0.3);
            else
                pulse_apb_reset(3 * pclk_period_ns, 0.5);
            wait_core_ready();
            wait_config_idle();
            wait_cycles(400);
            read_all_registers();
            apb_write(ERROR, 32'h1);
            wait_config_idle();
        end
        auto_done = 1;
        wait_cycles(400);
        read_all_registers();
    endtask

    bit background_stop = 0;

    task automatic background_apb();
        logic [31:0] value;
        while (!background_stop) begin
            repeat (random_below(30)) @(posedge pclk);
            case (random_below(8))
                0: apb_read(CLEAR_VALUE, value);
                1: apb_read(STATUS, value, 1);
                2: apb_read(ERROR, value);
                3, 4: apb_read(OCCUPANCY, value);
                5: begin
                    apb_write(CLEAR_VALUE, random_word());
                    wait_config_idle();
                end
                6: apb_read(12'h100 + 12'(4 * random_below(64)), value);
                default: apb_write(STATUS, random_word());
            endcase
        end
    endtask

    task automatic run_random();
        int passes = 240;
        int pool;
        int lag;
        depth_gap_percent = int'(random_below(seed == 2 ? 60 : 30));
        shade_gap_percent = int'(random_below(seed == 2 ? 60 : 30));
        blend_mode = seed == 2 ? BLEND_AFTER_VALID : BLEND_RANDOM;
        blend_drop_percent = int'(random_below(50));
        done_delay_max = int'(random_below(60));
        pool = seed == 3 ? 4 : 24;
        fork
            background_apb();
        join_none
        for (int pass = 0; pass < passes; pass++) begin
            push_pass(12'h600 + 12'(random_below(pool)), int'(random_below(3)));
            if (pass % 40 == 39) begin
                wait_quiet();
                blend_mode = int'(random_below(3));
                blend_drop_percent = int'(random_below(70));
                shade_lag = seed == 3 ? int'(random_below(30)) : -1;
                done_delay_max = int'(random_below(60));
            end
        end
        wait_quiet();
        background_stop = 1;
        wait_cycles(500);
        read_all_registers();
    endtask

    // ------------------------------------------------------------------
    // Clocks, watchdog and the run

    initial begin
        sample_count = 4;
        pixel_count = 8;
        row_count = 8;
        slot_count = 16;
        instance_total = INSTANCES;
        macro_count = 17;
        pair_count = 32;
        foreach (no_auto_done[tile])
            no_auto_done[tile] = 0;
        void'($value$plusargs("test=%s", test_name));
        trace_apb = $test$plusargs("trace_apb");
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", clk_period_ns));
        random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'(test_name.len() * 7919);
        for (int round = 0; round < 8; round++)
            void'(random_word());
        foreach (palette[item])
            palette[item] = item < 2 ? 32'(item) : random_word();
        pclk_phase_ns = 3.3 + 0.7 * (seed % 5);
        first_edge_ns = 2.0 + clk_period_ns / 2;
        model_start();
        $display("run %s, seed %0d, clk %0.3f ns, pclk %0.1f ns", test_name, seed, clk_period_ns, pclk_period_ns);
        fork
            begin
                #(2.0);
                forever begin
                    #(clk_period_ns / 2);
                    clk = ~clk;
                end
            end
            begin
                #(pclk_phase_ns);
                forever begin
                    #(pclk_period_ns / 2);
                    pclk = ~pclk;
                end
            end
            apb_serve();
            begin
                #(watchdog_ns);
                fail($sformatf("watchdog: run still going at %0.0f ns", watchdog_ns));
                $display("BENCH FAIL: watchdog");
                $finish;
            end
        join_none

        // The read-data window is on in every run but the one that gives the activity for power
        fms_macro_events::poison_reads = test_name != "workload";
        start_up();
        case (test_name)
            "workload":    run_workload();
            "latency":     run_latency();
            "stalls":      run_stalls();
            "hazards":     run_hazards();
            "scoreboard":  run_scoreboard();
            "hazard_check": run_hazard_check();
            "core_reset":  run_core_reset();
            "config":      run_config();
            "reset_sweep": run_reset_sweep();
            "random":      run_random();
            default:       fail($sformatf("unknown test %s", test_name));
        endcase
        wait_cycles(20);
        if (collisions_seen > 0)
            $display("note: %0d same-edge read and write of one word, none used", collisions_seen);
        $display("%s: %0d groups delivered, %0d reads and %0d writes matched at the macros", test_name,
                 delivered_count, reads_matched, writes_matched);
        finish_run();
    end

endmodule
