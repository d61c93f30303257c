`timescale 1ns / 1ps

module tower_pair_tb;

    import gila_tpg_bench_pkg::*;

    localparam real DRIVE_DELAY   = 1.0;
    localparam real SAMPLE_MARGIN = 0.5;
    localparam int  THRESHOLDS    = 6;
    localparam int  RING          = 64;
    localparam int  REPORT_LIMIT  = 40;

    localparam int EXPECT_LOW    = 0;
    localparam int EXPECT_HIGH   = 1;
    localparam int EXPECT_EITHER = 2;

    string test_name = "random";
    int  seed = 1;
    int  run_cycles = 4000;
    real period_ns = 12.475;
    real half_period = 6.2375;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic [175:0] slot_data = '0;
    logic         slot_valid = 1'b0;
    logic         slot_error = 1'b0;
    logic         cfg_we = 1'b0;
    logic [3:0]   cfg_addr = '0;
    logic [31:0]  cfg_wdata = '0;
    logic [31:0]  cfg_rdata;
    logic [31:0]  tp_data;
    logic         tp_valid;
    logic         scan_out;

    tower_pair dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .slot_data (slot_data),
        .slot_valid(slot_valid),
        .slot_error(slot_error),
        .cfg_we    (cfg_we),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_rdata (cfg_rdata),
        .tp_data   (tp_data),
        .tp_valid  (tp_valid),
        .scan_en   (1'b0),
        .scan_in   (1'b0),
        .scan_out  (scan_out)
    );

    // clock
    // inputs change at drive_event, just after a rising edge, and outputs are
    // sampled at sample_event, just before the next one
    int   edge_index = 0;
    event drive_event;
    event sample_event;

    initial begin
        if ($value$plusargs("period_ns=%f", period_ns)) half_period = period_ns / 2.0;
        #(half_period);
        forever begin
            clk = 1'b1;
            edge_index++;
            #(DRIVE_DELAY) -> drive_event;
            #(half_period - DRIVE_DELAY) clk = 1'b0;
            #(half_period - SAMPLE_MARGIN) -> sample_event;
            #(SAMPLE_MARGIN);
        end
    end

    int error_count = 0;

    function automatic void fail(string message);
        error_count++;
        if (error_count <= REPORT_LIMIT) $display("FAIL cycle %0d: %s", edge_index, message);
        if (error_count == REPORT_LIMIT) $display("further failures are counted only");
    endfunction

    bench_random rng = new(32'h6A09_E667);

    // configuration registers
    partition_config_t config_model;

    function automatic logic [31:0] writable_bits(int register_number);
        if (register_number < 4) return TDC_WIN_BITS;
        if (register_number == 4) return QMIN_BITS;
        if (register_number >= 8 && register_number < 8 + THRESHOLDS) return EF_BITS;
        return 32'h0;
    endfunction

    function automatic void default_configuration();
        for (int r = 0; r < 16; r++) config_model[r] = 32'h0;
        for (int d = 0; d < 4; d++) config_model[d] = TDC_WIN_RESET;
        config_model[4] = QMIN_RESET;
    endfunction

    // windows mostly in order, with stray bits outside the fields
    function automatic logic [31:0] random_write_data(int register_number);
        logic [31:0] value;
        int          low;
        value = rng.next();
        if (register_number < 4) begin
            for (int field = 0; field < 2; field++) begin
                low = rng.below(48);
                value[16*field +: 6] = 6'(low);
                value[16*field + 8 +: 6] = 6'(rng.below(8) == 0 ? rng.below(64) : low + rng.below(64 - low));
            end
        end else if (register_number == 4) begin
            value[9:0] = 10'(rng.below(400));
        end
        return value;
    endfunction

    // crossings, indexed from the start of the run
    payload_t [7:0]    crossing_payload [RING];
    bit                crossing_error [RING];
    int                crossing_cycle [RING];
    int                crossing_count = 0;
    int                first_crossing = 0;
    int                last_config_write = -1000;

    // expected outputs by cycle
    int                expect_kind [int];
    bit                expect_care [int];
    logic [31:0]       expect_data [int];

    int checked_primitives = 0;
    int checked_peaks = 0;
    int checked_reads = 0;
    int resets_done = 0;
    int flagged_crossings = 0;
    int zeroed_peaks = 0;

    function automatic bit window_has_error(int crossing);
        for (int j = crossing - 1; j <= crossing + 2; j++) begin
            if (j < first_crossing) return 1'b1;
            if (crossing_error[j % RING]) return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic logic [31:0] pair_primitives(int crossing);
        logic [31:0]    result;
        payload_t [3:0] depths [4];
        for (int t = 0; t < 2; t++) begin
            for (int i = 0; i < 4; i++)
                for (int d = 0; d < 4; d++)
                    depths[i][d] = crossing_payload[(crossing - 1 + i) % RING][4*t + d];
            result[16*t +: 16] = tower_primitive(depths[0], depths[1], depths[2], depths[3], config_model,
                                                 THRESHOLDS);
        end
        return result;
    endfunction

    // crossing n loads at E7 = c + 1 for slot_valid in cycle c, and its
    // primitives leave in cycles c + 12 and c + 13, when crossing n + 2 is in
    function automatic void expect_crossing(int crossing, int primitive_cycle);
        int          kind;
        bit          care;
        logic [31:0] value;

        if (crossing >= first_crossing) kind = EXPECT_HIGH;
        else kind = EXPECT_EITHER;
        if (window_has_error(crossing)) begin
            if (test_name == "error_window" && crossing >= 1 && pair_primitives(crossing) != 32'h0)
                zeroed_peaks++;
            value = 32'h0;
            care = 1'b1;
        end else begin
            value = pair_primitives(crossing);
            care = value == 32'h0 || last_config_write < crossing_cycle[(crossing - 1) % RING] - 2;
        end
        expect_kind[primitive_cycle] = kind;
        expect_care[primitive_cycle] = care;
        expect_data[primitive_cycle] = value;
        expect_kind[primitive_cycle + 1] = EXPECT_LOW;
        expect_care[primitive_cycle + 1] = care;
        expect_data[primitive_cycle + 1] = value;
    endfunction

    function automatic void record_crossing(int cycle, logic [175:0] data, logic error);
        int index;
        index = crossing_count % RING;
        for (int s = 0; s < 8; s++) crossing_payload[index][s] = data[22*s +: 22];
        crossing_error[index] = error;
        crossing_cycle[index] = cycle;
        expect_crossing(crossing_count - 2, cycle + 8);
        crossing_count++;
    endfunction

    // a write changes what crossings in flight compute, so their data is not judged
    function automatic void config_written(int cycle);
        last_config_write = cycle;
        foreach (expect_care[c]) begin
            if (c >= cycle && expect_data[c] != 32'h0) expect_care[c] = 1'b0;
        end
    endfunction

    function automatic void reset_applied(int cycle);
        default_configuration();
        foreach (expect_kind[c]) begin
            if (c > cycle) begin
                expect_kind.delete(c);
                expect_care.delete(c);
                expect_data.delete(c);
            end
        end
        first_crossing = crossing_count;
    endfunction

    function automatic void check_outputs(int cycle, logic [3:0] address);
        int kind;
        logic [31:0] expected;

        expected = config_model[address] & writable_bits(int'(address));
        checked_reads++;
        if (cfg_rdata !== expected)
            fail($sformatf("cfg_rdata of register %0d is %08h, expected %08h", address, cfg_rdata, expected));

        kind = expect_kind.exists(cycle) ? expect_kind[cycle] : EXPECT_LOW;
        if (kind == EXPECT_HIGH && tp_valid !== 1'b1)
            fail("tp_valid low in the first cycle of a crossing's primitives");
        if (kind == EXPECT_LOW && tp_valid !== 1'b0)
            fail("tp_valid high outside the first cycle of a crossing's primitives");
        if (expect_care.exists(cycle) && expect_care[cycle]) begin
            if (tp_data !== expect_data[cycle])
                fail($sformatf("tp_data %08h, expected %08h", tp_data, expect_data[cycle]));
            if (kind == EXPECT_HIGH) begin
                checked_primitives++;
                if (expect_data[cycle] != 32'h0) checked_peaks++;
            end
        end
        if (expect_kind.exists(cycle)) begin
            expect_kind.delete(cycle);
            expect_care.delete(cycle);
            expect_data.delete(cycle);
        end
    endfunction

    function automatic logic [175:0] random_slots();
        logic [175:0] data;
        int           draw;
        int           charge;
        for (int s = 0; s < 8; s++) begin
            draw = rng.below(100);
            if (draw < 35) charge = 0;
            else if (draw < 55) charge = rng.below(32);
            else if (draw < 85) charge = rng.between(100, 600);
            else charge = rng.below(1024);
            data[22*s +: 22] = {6'(rng.below(64)), 6'(rng.below(64)), 10'(charge)};
        end
        return data;
    endfunction

    function automatic logic [175:0] random_bits();
        logic [191:0] data;
        for (int word = 0; word < 6; word++) data[32*word +: 32] = rng.next();
        return data[175:0];
    endfunction

    // error window test
    // tower t is pulsed in every crossing n with n mod 3 = t, so it peaks at
    // exactly those crossings and every error window covers peaks of both towers
    localparam int WINDOW_RELEASE      = 10;
    localparam int WINDOW_FIRST_VALID  = 14;
    localparam int WINDOW_FIRST_COUNT  = 64;
    localparam int WINDOW_RESET        = WINDOW_FIRST_VALID + 2 * WINDOW_FIRST_COUNT;
    localparam int WINDOW_RESET_LENGTH = 12;
    localparam int WINDOW_SECOND_VALID = WINDOW_RESET + WINDOW_RESET_LENGTH + 5;
    localparam int WINDOW_SECOND_COUNT = 80;
    localparam int WINDOW_HELD_COUNT   = 96;
    localparam int WINDOW_CYCLES       = WINDOW_SECOND_VALID + 2 * WINDOW_SECOND_COUNT + 16;

    logic [175:0] window_held_data = '0;
    bit           window_held_error = 1'b0;
    bit           window_held = 1'b1;

    function automatic bit window_flagged(int crossing);
        case (crossing)
            12, 22, 32, 40, 41, 48, 52, 56, 61: return 1'b1;
            72, 82, 86:                         return 1'b1;
            102, 112, 122, 130, 131, 136:       return 1'b1;
            default:                            return 1'b0;
        endcase
    endfunction

    function automatic logic [175:0] pulse_slots(int crossing);
        logic [175:0] data;
        int           charge;
        for (int t = 0; t < 2; t++) begin
            for (int d = 0; d < 4; d++) begin
                charge = crossing % 3 == t ? 120 + 40 * d + 3 * (crossing % 32) : 0;
                data[22*(4*t + d) +: 22] = {6'((11 * crossing + 17 * d + 23 * t) % 64),
                                            6'((5 * crossing + 9 * d) % 64), 10'(charge)};
            end
        end
        return data;
    endfunction

    // up to crossing WINDOW_HELD_COUNT slot_error holds each crossing's flag
    // for both of its cycles, as the slot register drives it, and later
    // crossings carry the flag only in the slot_valid cycle, its inverse after
    function automatic void drive_error_window(int cycle);
        int  crossing;
        bit  second;
        bit  valid_now;

        second = cycle >= WINDOW_RESET;
        rst_n = !(cycle < WINDOW_RELEASE || (second && cycle < WINDOW_RESET + WINDOW_RESET_LENGTH));
        if (cycle == WINDOW_RESET) resets_done++;

        if (second) begin
            crossing = WINDOW_FIRST_COUNT + (cycle - WINDOW_SECOND_VALID) / 2;
            valid_now = cycle >= WINDOW_SECOND_VALID && (cycle - WINDOW_SECOND_VALID) % 2 == 0
                        && crossing < WINDOW_FIRST_COUNT + WINDOW_SECOND_COUNT;
        end else begin
            crossing = (cycle - WINDOW_FIRST_VALID) / 2;
            valid_now = cycle >= WINDOW_FIRST_VALID && (cycle - WINDOW_FIRST_VALID) % 2 == 0;
        end

        if (valid_now) begin
            slot_valid = 1'b1;
            slot_data = pulse_slots(crossing);
            slot_error = window_flagged(crossing);
            if (slot_error) flagged_crossings++;
            window_held_data = slot_data;
            window_held_error = slot_error;
            window_held = crossing < WINDOW_HELD_COUNT;
        end else begin
            slot_valid = 1'b0;

            // reset and the idle cycles after it carry slot_error low
            if (!rst_n || (second ? cycle < WINDOW_SECOND_VALID : cycle < WINDOW_FIRST_VALID)) begin
                slot_data = random_bits();
                slot_error = 1'b0;
            end else if (window_held) begin
                slot_data = window_held_data;
                slot_error = window_held_error;
            end else begin
                slot_data = random_bits();
                slot_error = !window_held_error;
            end
        end
    endfunction

    // stimulus and checks, one pass per cycle
    initial begin
        int   cycle;
        int   reset_left;
        int   next_valid;
        int   next_reset;
        int   writes_left;
        int   burst_gap;
        bit   write_now;
        bit   in_reset;
        logic [3:0] read_address;

        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        if (test_name == "error_window") run_cycles = WINDOW_CYCLES;
        void'($value$plusargs("cycles=%d", run_cycles));
        rng.state = 32'h6A09_E667 ^ (32'(seed) * 32'h9E37_79B9);
        if (rng.state == 0) rng.state = 1;
        if (test_name != "random" && test_name != "error_window") begin
            $display("BENCH FAIL (unknown test %s)", test_name);
            $finish;
        end
        $display("tower_pair bench, seed %0d, clock period %.3f ns", seed, period_ns);
        if (test_name != "random") $display("test %s", test_name);
        default_configuration();
        for (int i = 0; i < RING; i++) begin
            crossing_error[i] = 1'b1;
            crossing_cycle[i] = -1000;
        end

        reset_left = rng.between(8, 12);
        next_valid = -1;
        next_reset = rng.between(500, 900);
        writes_left = 0;
        burst_gap = 0;
        write_now = 1'b0;
        read_address = 4'h0;

        @(drive_event);
        cycle = edge_index;
        rst_n = 1'b0;
        reset_left--;
        forever begin
            @(sample_event);
            if (cycle >= 1) check_outputs(cycle, read_address);

            @(drive_event);
            in_reset = !rst_n;
            if (in_reset) reset_applied(cycle);
            else begin
                if (cfg_we) begin
                    config_model[cfg_addr] = cfg_wdata & writable_bits(int'(cfg_addr));
                    config_written(cycle);
                end
                if (slot_valid) record_crossing(cycle, slot_data, slot_error);
            end
            cycle = edge_index;
            if (cycle >= run_cycles) break;

            // configuration reads only, every register
            if (test_name == "error_window") begin
                drive_error_window(cycle);
                read_address = 4'(rng.below(16));
                cfg_addr = read_address;
                cfg_wdata = rng.next();
                cfg_we = 1'b0;
                continue;
            end

            // reset, at any phase of a crossing
            if (reset_left == 0 && cycle >= next_reset) begin
                reset_left = rng.between(8, 16);
                next_reset = cycle + rng.between(400, 900);
                resets_done++;
            end
            if (reset_left > 0) begin
                rst_n = 1'b0;
                reset_left--;
                next_valid = -1;
                writes_left = reset_left == 0 ? rng.between(1, 6) : 0;
                write_now = reset_left == 0;
            end else begin
                rst_n = 1'b1;
                if (next_valid < 0) next_valid = cycle + rng.below(6);
            end

            // one slot_valid every two cycles, other inputs random in between
            if (rst_n && cycle == next_valid) begin
                slot_valid = 1'b1;
                slot_data = random_slots();
                slot_error = rng.below(100) < 4;
                next_valid = cycle + 2;
            end else begin
                slot_valid = 1'b0;
                slot_data = random_bits();
                slot_error = 1'(rng.below(2));
            end

            // configuration bursts, the first right after each reset
            if (rst_n && writes_left == 0 && burst_gap == 0) begin
                writes_left = rng.between(1, 6);
                burst_gap = rng.between(150, 300);
            end
            if (burst_gap > 0) burst_gap--;
            read_address = 4'(rng.below(16));
            cfg_addr = read_address;
            cfg_wdata = rng.next();
            cfg_we = 1'b0;
            if (rst_n && writes_left > 0 && (write_now || rng.below(3) != 0)) begin
                cfg_we = 1'b1;
                cfg_wdata = random_write_data(int'(read_address));
                writes_left--;
                write_now = 1'b0;
            end
        end

        $display("primitives checked %0d, nonzero %0d, register reads %0d, resets %0d, cycles %0d",
                 checked_primitives, checked_peaks, checked_reads, resets_done, cycle);
        if (test_name == "error_window") begin
            $display("flagged crossings %0d, peaks zeroed by an error window %0d", flagged_crossings, zeroed_peaks);
            if (zeroed_peaks == 0) fail("no peak fell inside an error window");
        end
        if (checked_peaks == 0) fail("no nonzero primitive was checked");
        if (resets_done == 0) fail("no reset during traffic");
        if (error_count == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d failures)", error_count);
        $finish;
    end

    initial begin
        #(period_ns * 1.0e6);
        fail("watchdog");
        $display("BENCH FAIL (%0d failures)", error_count);
        $finish;
    end

endmodule
