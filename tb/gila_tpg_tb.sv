`timescale 1ns / 1ps

module gila_tpg_tb;

    import gila_tpg_bench_pkg::*;

    localparam real DRIVE_DELAY      = 1.0;
    localparam real SAMPLE_MARGIN    = 0.5;
    localparam int  RING             = 1024;
    localparam int  NEVER            = 1 << 30;
    localparam int  TRANSFER_TIMEOUT = 400;
    localparam int  REPORT_LIMIT     = 40;
    localparam int  CASE_CROSSINGS   = 512;

    localparam int REGION_NONE    = 0;
    localparam int REGION_TABLE   = 1;
    localparam int REGION_CTRL    = 2;
    localparam int REGION_STATUS  = 3;
    localparam int REGION_ERRORS  = 4;
    localparam int REGION_LAST_BX = 5;
    localparam int REGION_MAP     = 6;
    localparam int REGION_PCFG    = 7;

    localparam int EXPECT_ZERO   = 0;
    localparam int EXPECT_VALUE  = 1;
    localparam int EXPECT_EITHER = 2;

    string test_name = "workload";
    int    seed = 1;
    real   period_ns = 12.475;
    real   half_period = 6.2375;
    int    watchdog_cycles = 200000;
    bit    test_started = 1'b0;

    // pins
    logic             clk = 1'b0;
    logic             bx_phase = 1'b1;
    logic             rst_n = 1'b0;
    logic             axi_rst_n = 1'b0;
    logic [3:0][63:0] link_data = '0;
    logic [3:0]       link_valid = '0;
    logic [63:0]      tp_data;
    logic             tp_valid;
    logic [15:0]      awaddr = '0;
    logic             awvalid = 1'b0;
    logic             awready;
    logic [31:0]      wdata = '0;
    logic [3:0]       wstrb = '0;
    logic             wvalid = 1'b0;
    logic             wready;
    logic [1:0]       bresp;
    logic             bvalid;
    logic             bready = 1'b0;
    logic [15:0]      araddr = '0;
    logic             arvalid = 1'b0;
    logic             arready;
    logic [31:0]      rdata;
    logic [1:0]       rresp;
    logic             rvalid;
    logic             rready = 1'b0;
    logic [4:0]       scan_out;

    gila_tpg dut (
        .clk          (clk),
        .bx_phase     (bx_phase),
        .rst_n        (rst_n),
        .axi_rst_n    (axi_rst_n),
        .link0_data   (link_data[0]),
        .link1_data   (link_data[1]),
        .link2_data   (link_data[2]),
        .link3_data   (link_data[3]),
        .link0_valid  (link_valid[0]),
        .link1_valid  (link_valid[1]),
        .link2_valid  (link_valid[2]),
        .link3_valid  (link_valid[3]),
        .tp_data      (tp_data),
        .tp_valid     (tp_valid),
        .s_axi_awaddr (awaddr),
        .s_axi_awvalid(awvalid),
        .s_axi_awready(awready),
        .s_axi_wdata  (wdata),
        .s_axi_wstrb  (wstrb),
        .s_axi_wvalid (wvalid),
        .s_axi_wready (wready),
        .s_axi_bresp  (bresp),
        .s_axi_bvalid (bvalid),
        .s_axi_bready (bready),
        .s_axi_araddr (araddr),
        .s_axi_arvalid(arvalid),
        .s_axi_arready(arready),
        .s_axi_rdata  (rdata),
        .s_axi_rresp  (rresp),
        .s_axi_rvalid (rvalid),
        .s_axi_rready (rready),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (5'b00000),
        .scan_out     (scan_out)
    );

    // clock and bench events
    // Inputs change at drive_event, just after a rising edge, and outputs are
    // sampled at sample_event, just before the next one. Crossing c occupies
    // cycles 2c (word 0, bx_phase high) and 2c + 1, so aclk rises at even edges.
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

    // failures
    int error_count = 0;

    function automatic void fail(string message);
        error_count++;
        if (error_count <= REPORT_LIMIT) $display("FAIL cycle %0d: %s", edge_index, message);
        if (error_count == REPORT_LIMIT) $display("further failures are counted only");
    endfunction

    // random numbers
    bench_random rng = new(32'h2545_F491);

    function automatic int unsigned next_random();
        return rng.next();
    endfunction

    function automatic int random_below(int limit);
        return rng.below(limit);
    endfunction

    function automatic int random_between(int low, int high);
        return rng.between(low, high);
    endfunction

    // edges and crossings
    function automatic int next_aclk_edge(int edge_number);
        return (edge_number % 2 == 0) ? edge_number + 2 : edge_number + 1;
    endfunction

    task automatic wait_edge(int edge_number);
        while (edge_index < edge_number) @(drive_event);
    endtask

    task automatic wait_cycles(int cycles);
        repeat (cycles) @(drive_event);
    endtask

    task automatic wait_crossings(int crossings);
        repeat (crossings) begin
            do @(drive_event); while (edge_index % 2 != 0);
        end
    endtask

    task automatic wait_aclk_drive();
        do @(drive_event); while (edge_index % 2 != 0);
    endtask

    task automatic wait_aclk_sample();
        do @(sample_event); while (edge_index % 2 != 1);
    endtask

    // link stimulus
    function automatic crossing_request_t traffic_request(int pulse_permille = 0);
        return bench_requests::traffic_request(pulse_permille);
    endfunction

    function automatic crossing_request_t invalid_request();
        return bench_requests::invalid_request();
    endfunction

    crossing_request_t request_queue [$];
    request_kind_t     idle_kind = REQUEST_TRAFFIC;
    int                idle_pulse_permille = 0;
    int                tdc_outside_permille = 100;
    logic [7:0]        bx_counter = 8'h00;
    logic [3:0]        link_delayed = 4'b0000;
    logic [3:0][63:0]  held_word1 = '0;
    logic [3:0]        held_valid1 = 4'b0000;
    logic [6:0]        background_words [$];
    logic [6:0]        pulse_words [$];
    int                tag_crossing [$];
    int                tag_value [$];
    int                case_first_crossing = -1;

    function automatic logic [5:0] random_tdc(logic parity);
        if (random_below(1000) < tdc_outside_permille) return 6'(random_between(50, 63));
        return parity ? 6'(random_between(0, 19)) : 6'(random_between(20, 49));
    endfunction

    // bit 0 of every code and the TDC class alternate from crossing to crossing
    function automatic link_crossing_t traffic_crossing(int crossing, crossing_request_t request);
        logic [31:0][7:0] code;
        logic [31:0][5:0] tdc;
        link_crossing_t   result;
        logic [6:0]       word;
        logic             parity;
        int               position;

        for (int channel = 0; channel < 32; channel++) begin
            parity = 1'((crossing + channel) & 1);
            if (request.explicit_mask[channel]) begin
                code[channel] = request.code[channel];
                tdc[channel] = request.tdc[channel];
            end else begin
                if (request.pulse_mask[channel] || random_below(1000) < int'(request.pulse_permille))
                    word = pulse_words[random_below(pulse_words.size())];
                else
                    word = background_words[random_below(background_words.size())];
                code[channel] = {word, parity};
                tdc[channel] = random_tdc(parity);
            end
        end
        result = build_crossing(code, tdc, bx_counter);
        bx_counter++;

        // faults
        for (int link = 0; link < 4; link++) begin
            if (request.bx_links[link]) begin
                result.word1[link][55:48] = result.word1[link][55:48] + 8'(random_between(1, 255));
                result.word1[link][63:56] = link_crc(result.word0[link], result.word1[link]);
            end
            if (request.crc_links[link]) begin
                position = random_below(128);
                if (position < 64) result.word0[link][position] = ~result.word0[link][position];
                else result.word1[link][position - 64] = ~result.word1[link][position - 64];
            end
            if (request.missing0_links[link]) result.valid0[link] = 1'b0;
            if (request.missing1_links[link]) result.valid1[link] = 1'b0;
        end
        return result;
    endfunction

    function automatic link_crossing_t make_crossing(int crossing, crossing_request_t request);
        link_crossing_t result;
        case (request.kind)
            REQUEST_TRAFFIC: result = traffic_crossing(crossing, request);
            REQUEST_RAW: result = request.raw;
            default: begin
                for (int link = 0; link < 4; link++) begin
                    result.word0[link] = {next_random(), next_random()};
                    result.word1[link] = {next_random(), next_random()};
                end
                result.valid0 = 4'b0000;
                result.valid1 = 4'b0000;
            end
        endcase
        return result;
    endfunction

    // scoreboard rings, indexed by crossing modulo RING
    link_crossing_t   pins_ring [RING];
    payload_t [31:0]  slot_ring [RING];
    int               error_ring [RING];
    bit               unknown_ring [RING];
    int               model_crossing [RING];
    logic [8:0]       status_ring [RING];
    int               errors_ring [RING];
    logic [7:0]       last_bx_ring [RING];
    bit               link0_ring [RING];
    logic [127:0]     expect_ring [RING];
    int               expect_kind_ring [RING];
    bit               expect_unknown_ring [RING];
    int               expect_crossing [RING];
    logic [127:0]     observed_ring [RING];
    int               observed_crossing [RING];

    // link driver
    initial begin
        link_crossing_t    intended;
        link_crossing_t    pins;
        crossing_request_t request;
        int                crossing;

        pins = '0;
        pins_ring[0] = pins;
        link_data = pins.word0;
        link_valid = pins.valid0;
        bx_phase = 1'b1;
        forever begin
            @(drive_event);
            crossing = edge_index / 2;
            if (edge_index % 2 == 0) begin
                if (request_queue.size() == 0) begin
                    if (idle_kind == REQUEST_INVALID) request_queue.push_back(invalid_request());
                    else request_queue.push_back(traffic_request(idle_pulse_permille));
                end
                request = request_queue.pop_front();
                intended = make_crossing(crossing, request);
                for (int link = 0; link < 4; link++) begin
                    if (request.delay_write[link]) link_delayed[link] = request.delay_value[link];
                end

                // a delayed link shows the previous word 1 in the word 0 cycle
                pins = intended;
                for (int link = 0; link < 4; link++) begin
                    if (link_delayed[link]) begin
                        pins.word0[link] = held_word1[link];
                        pins.valid0[link] = held_valid1[link];
                        pins.word1[link] = intended.word0[link];
                        pins.valid1[link] = intended.valid0[link];
                    end
                    held_word1[link] = intended.word1[link];
                    held_valid1[link] = intended.valid1[link];
                end
                pins_ring[crossing % RING] = pins;
                if (request.tag != 0) begin
                    tag_crossing.push_back(crossing);
                    tag_value.push_back(int'(request.tag));
                    if (request.tag == 16'hFFFF) case_first_crossing = crossing;
                end
                link_data = pins.word0;
                link_valid = pins.valid0;
                bx_phase = 1'b1;
            end else begin
                pins = pins_ring[crossing % RING];
                link_data = pins.word1;
                link_valid = pins.valid1;
                bx_phase = 1'b0;
            end
        end
    end

    task automatic queue_crossing(crossing_request_t request);
        request_queue.push_back(request);
    endtask

    task automatic wait_queue_empty();
        while (request_queue.size() > 0) @(drive_event);
        wait_crossings(1);
    endtask

    // model of the register state
    logic [31:0]       table_model [8][512];
    bit                table_known [8][512];
    logic [4:0]        map_model [32];
    partition_config_t pcfg_model [4];
    int                ef_thresholds = 0;
    logic [8:0]        status_model = '0;
    int                errors_model = 0;

    // The mask is unsure for crossings whose E1 falls between the start of a
    // change and two edges after its response, so both outcomes are accepted.
    int mask_register = 2;
    int mask_old = 2;
    int mask_new = 1;
    int mask_from = 0;
    int mask_until = NEVER;

    function automatic int mask_at(int e1_edge);
        if (e1_edge <= mask_from) return mask_old;
        if (e1_edge <= mask_until) return 2;
        return mask_new;
    endfunction

    // The output stage zeroes every word 0 launched while the mask register is
    // set, and word 1 with it. A CTRL write changes that register after its
    // acceptance edge and before the edge that raises BVALID, so a word launched
    // in between may take either value.
    int live_old = 1;
    int live_new = 1;
    int live_from = NEVER;
    int live_until = NEVER;
    bit live_pending = 1'b0;

    function automatic int live_mask_at(int launch_edge);
        if (launch_edge <= live_from) return live_old;
        if (launch_edge < live_until) return 2;
        return live_new;
    endfunction

    function automatic void live_mask_accepted(logic [15:0] address, int accept_edge);
        if (address == CTRL_ADDR && live_pending && live_from == NEVER) live_from = accept_edge + 1;
    endfunction

    function automatic void mask_change_begin();
        mask_old = mask_at(edge_index);
        mask_from = edge_index;
        mask_until = NEVER;
        mask_new = 2;
        mask_register = 2;
        live_old = live_mask_at(edge_index);
        live_from = NEVER;
        live_until = NEVER;
        live_pending = 1'b1;
    endfunction

    function automatic void mask_change_end(int response_edge, int value);
        mask_until = response_edge + 2;
        mask_new = value;
        mask_register = value;
    endfunction

    function automatic void live_mask_end(int accept_edge, int response_edge, int value);
        if (live_from == NEVER && accept_edge >= 0) live_from = accept_edge + 1;
        live_until = response_edge - 1;
        live_new = value;
        live_pending = 1'b0;
    endfunction

    function automatic logic [31:0] pcfg_bits(int register_number);
        if (register_number < 4) return TDC_WIN_BITS;
        if (register_number == 4) return QMIN_BITS;
        if (register_number >= 8 && register_number < 8 + ef_thresholds) return EF_BITS;
        return 32'h0;
    endfunction

    function automatic void default_configuration();
        for (int slot = 0; slot < 32; slot++) map_model[slot] = 5'(slot);
        for (int partition = 0; partition < 4; partition++) begin
            pcfg_model[partition] = '0;
            for (int depth = 0; depth < 4; depth++) pcfg_model[partition][depth] = TDC_WIN_RESET;
            pcfg_model[partition][4] = QMIN_RESET;
        end
    endfunction

    function automatic void core_reset_model(int fall_edge);
        mask_old = mask_at(fall_edge);
        mask_from = fall_edge;
        mask_until = fall_edge + 12;
        mask_new = 1;
        mask_register = 2;
        live_old = live_mask_at(fall_edge);
        live_from = fall_edge;
        live_until = fall_edge + 13;
        live_new = 1;
        live_pending = 1'b0;
        default_configuration();
        status_model = '0;
        errors_model = 0;
    endfunction

    // crossing evaluation
    int ef_one_seen [4][MAX_THRESHOLDS];
    int ef_zero_seen [4][MAX_THRESHOLDS];
    int prompt_seen [4][2];
    int delayed_seen [4][2];
    int peaks_expected = 0;

    function automatic void expect_primitives(int crossing);
        int              kind;
        bit              unknown;
        logic [127:0]    value;
        int              index;
        payload_t [3:0]  depths [4];
        logic [15:0]     tower_value;
        int              partition;

        kind = EXPECT_VALUE;
        unknown = 1'b0;
        value = '0;
        for (int offset = -1; offset <= 2; offset++) begin
            index = (crossing + offset) % RING;
            if (crossing + offset < 0 || model_crossing[index] != crossing + offset) kind = EXPECT_ZERO;
            else if (error_ring[index] == 1) kind = EXPECT_ZERO;
            else if (error_ring[index] == 2 && kind == EXPECT_VALUE) kind = EXPECT_EITHER;
            else if (unknown_ring[index]) unknown = 1'b1;
        end
        if (kind != EXPECT_ZERO) begin
            for (int tower = 0; tower < 8; tower++) begin
                for (int offset = 0; offset < 4; offset++) begin
                    index = (crossing - 1 + offset) % RING;
                    for (int depth = 0; depth < 4; depth++) depths[offset][depth] = slot_ring[index][4*tower + depth];
                end
                partition = tower / 2;
                tower_value = tower_primitive(depths[0], depths[1], depths[2], depths[3], pcfg_model[partition],
                                            ef_thresholds);
                value[16*tower +: 16] = tower_value;
                if (kind == EXPECT_VALUE && tower_value != 0) begin
                    peaks_expected++;
                    prompt_seen[partition][tower_value[6]]++;
                    delayed_seen[partition][tower_value[7]]++;
                    for (int k = 0; k < ef_thresholds; k++) begin
                        if (tower_value[k]) ef_one_seen[partition][k]++;
                        else ef_zero_seen[partition][k]++;
                    end
                end
            end
        end
        index = crossing % RING;
        expect_ring[index] = value;
        expect_kind_ring[index] = kind;
        expect_unknown_ring[index] = unknown && kind != EXPECT_ZERO;
        expect_crossing[index] = crossing;
    endfunction

    function automatic void evaluate_crossing(int crossing);
        int              index;
        link_crossing_t  pins;
        logic [8:0]      judgement;
        bit              flagged;
        bit              unknown;
        payload_t [31:0] slots;
        int              source;
        int              link;
        int              channel;
        logic [7:0]      code;
        logic [5:0]      tdc;
        logic [8:0]      word;

        index = crossing % RING;
        pins = pins_ring[index];
        judgement = judge_crossing(pins);
        flagged = |judgement;
        status_model |= judgement;
        if (flagged && errors_model < 65535) errors_model++;
        status_ring[index] = status_model;
        errors_ring[index] = errors_model;
        last_bx_ring[index] = pins.word1[0][55:48];
        link0_ring[index] = pins.valid0[0] && pins.valid1[0];

        unknown = 1'b0;
        for (int slot = 0; slot < 32; slot++) begin
            source = int'(map_model[slot]);
            link = source / 8;
            channel = source % 8;
            code = pins.word0[link][8*channel +: 8];
            tdc = pins.word1[link][6*channel +: 6];
            word = table_word_index(source, code);
            if (flagged) begin
                slots[slot] = '0;
            end else begin
                if (!table_known[source / 4][word]) unknown = 1'b1;
                slots[slot] = table_entry(table_model[source / 4][word], code[0], tdc);
            end
        end
        slot_ring[index] = slots;
        unknown_ring[index] = unknown;
        error_ring[index] = flagged ? 1 : mask_at(2*crossing + 2);
        model_crossing[index] = crossing;
        if (crossing >= 3) expect_primitives(crossing - 2);
    endfunction

    // output monitor
    bit           checking_outputs = 1'b0;
    bit           output_running = 1'b0;
    int           allow_stop_from = 0;
    int           gap_deadline = NEVER;
    int           resume_deadline = NEVER;
    bit           gap_seen = 1'b0;
    int           run_first_cycle = -1;
    int           run_last_cycle = -1;
    int           run_crossings = 0;
    int           checked_crossings = 0;
    int           checked_peaks = 0;
    logic         word0_valid = 1'b0;
    logic [63:0]  word0_data = '0;
    bit           case_active = 1'b0;
    logic [127:0] case_expect [CASE_CROSSINGS];
    int           case_compared = 0;
    string        case_name = "";

    function automatic string describe_lanes(logic [127:0] expected, logic [127:0] seen);
        string text;
        text = "";
        for (int tower = 0; tower < 8; tower++) begin
            if (expected[16*tower +: 16] !== seen[16*tower +: 16])
                text = {text, $sformatf(" tower %0d expected %04h seen %04h", tower, expected[16*tower +: 16],
                                        seen[16*tower +: 16])};
        end
        return text;
    endfunction

    function automatic void check_primitives(int crossing, logic [127:0] seen);
        int           index;
        int           kind;
        logic [127:0] expected;
        bit           match;
        int           launch;
        int           live;

        index = crossing % RING;
        observed_ring[(crossing + 10) % RING] = seen;
        observed_crossing[(crossing + 10) % RING] = crossing + 10;
        if (crossing < 0 || expect_crossing[index] != crossing) begin
            fail($sformatf("tp_valid high for crossing %0d, which has no expectation", crossing));
            return;
        end
        kind = expect_kind_ring[index];
        expected = expect_ring[index];
        if (expect_unknown_ring[index]) fail($sformatf("bench drove crossing %0d with a table word it never loaded",
                                                       crossing));

        // mask at the launch of word 0
        launch = 2*crossing + 20;
        live = live_mask_at(launch);
        if (live == 1) kind = EXPECT_ZERO;
        else if (live == 2 && kind == EXPECT_VALUE) kind = EXPECT_EITHER;
        case (kind)
            EXPECT_ZERO: match = (seen === 128'h0);
            EXPECT_VALUE: match = (seen === expected);
            default: match = (seen === 128'h0) || (seen === expected);
        endcase
        checked_crossings++;
        if (!match) begin
            fail($sformatf("tp_data of crossing %0d (word 0 at cycle %0d):%s%s", crossing, launch,
                           kind != EXPECT_ZERO ? "" : live == 1 ? " expected zero with MASK set," : " expected zero,",
                           describe_lanes(kind == EXPECT_ZERO ? 128'h0 : expected, seen)));
        end else if (kind == EXPECT_VALUE) begin
            for (int tower = 0; tower < 8; tower++) if (expected[16*tower +: 16] != 0) checked_peaks++;
        end

        if (case_active && case_first_crossing >= 0 && crossing >= case_first_crossing
                && crossing < case_first_crossing + CASE_CROSSINGS) begin
            case_compared++;
            if (seen !== case_expect[crossing - case_first_crossing])
                fail($sformatf("case %s crossing %0d against the reference model:%s", case_name,
                               crossing - case_first_crossing,
                               describe_lanes(case_expect[crossing - case_first_crossing], seen)));
        end
    endfunction

    function automatic void monitor_outputs();
        int output_crossing;

        if (edge_index % 2 == 0) begin
            word0_valid = tp_valid;
            word0_data = tp_data;
            return;
        end
        if (!checking_outputs) return;
        output_crossing = (edge_index - 1) / 2;
        if (word0_valid !== tp_valid || $isunknown(tp_valid)) begin
            fail($sformatf("tp_valid is %b in word 0 cycle and %b in word 1 cycle of output crossing %0d",
                           word0_valid, tp_valid, output_crossing));
        end else if (tp_valid) begin
            if (!output_running) begin
                output_running = 1'b1;
                run_first_cycle = edge_index - 1;
                run_crossings = 0;
                resume_deadline = NEVER;
                if (gap_seen) begin
                    allow_stop_from = NEVER;
                    gap_deadline = NEVER;
                end
            end
            run_last_cycle = edge_index;
            run_crossings++;
            check_primitives(output_crossing - 10, {tp_data, word0_data});
        end else begin
            if (output_running && edge_index < allow_stop_from)
                fail($sformatf("tp_valid low for output crossing %0d with no core reset applied", output_crossing));
            if (edge_index >= allow_stop_from) gap_seen = 1'b1;
            output_running = 1'b0;
        end
        if (!gap_seen && edge_index > gap_deadline) begin
            fail("tp_valid stayed high through the core reset");
            gap_seen = 1'b1;
        end
        if (!output_running && edge_index > resume_deadline) begin
            fail("tp_valid did not return after the core reset");
            resume_deadline = NEVER;
        end
    endfunction

    // AXI monitor
    bit axi_checking = 1'b0;
    int aw_count = 0;
    int w_count = 0;
    int b_count = 0;
    int ar_count = 0;
    int r_count = 0;
    int forbid_from [$];
    int forbid_to [$];
    int quiet_from = NEVER;
    int quiet_to = NEVER;
    int axi_unchecked_until = -1;
    int axi_counter_reset_edge = -1;
    int transfers_done = 0;

    function automatic void monitor_axi();
        int coming;
        bit aw_handshake;
        bit w_handshake;
        bit ar_handshake;

        if (!axi_checking) return;
        coming = edge_index + 1;
        if (coming == axi_counter_reset_edge) begin
            aw_count = 0;
            w_count = 0;
            b_count = 0;
            ar_count = 0;
            r_count = 0;
        end
        aw_handshake = awvalid && awready === 1'b1;
        w_handshake = wvalid && wready === 1'b1;
        ar_handshake = arvalid && arready === 1'b1;
        for (int i = 0; i < forbid_from.size(); i++) begin
            if (coming >= forbid_from[i] && coming <= forbid_to[i] && (aw_handshake || w_handshake || ar_handshake))
                fail($sformatf("AXI transfer accepted at edge %0d while the logic behind the port is in reset",
                               coming));
        end
        if (coming >= quiet_from && coming <= quiet_to) begin
            if ({awready, wready, arready, bvalid, rvalid} !== 5'b00000)
                fail($sformatf("AXI slave in reset at edge %0d drives ready or valid (aw %b w %b ar %b b %b r %b)",
                               coming, awready, wready, arready, bvalid, rvalid));
        end else if (coming > axi_unchecked_until) begin
            if ($isunknown({awready, wready, arready, bvalid, rvalid}))
                fail("AXI slave handshake signals are unknown");
            if (bvalid === 1'b1 && b_count >= (aw_count < w_count ? aw_count : w_count))
                fail($sformatf("BVALID at edge %0d with no write outstanding", coming));
            if (rvalid === 1'b1 && r_count >= ar_count)
                fail($sformatf("RVALID at edge %0d with no read outstanding", coming));
        end
        if (aw_handshake) aw_count++;
        if (w_handshake) w_count++;
        if (ar_handshake) ar_count++;
        if (bready && bvalid === 1'b1) b_count++;
        if (rready && rvalid === 1'b1) r_count++;
    endfunction

    initial begin
        forever begin
            @(sample_event);
            if (edge_index % 2 == 1) evaluate_crossing((edge_index - 1) / 2);
            monitor_outputs();
            if (edge_index % 2 == 1) monitor_axi();
        end
    end

    // AXI4-Lite master on the 40.08 MHz clock, that is at aclk edges

    bit        master_reset = 1'b1;
    bit        axi_jitter = 1'b1;
    bit        read_accepted = 1'b0;
    axi_job_queue jobs = new;

    function automatic void clear_transfer(output transfer_t result);
        result.response = 2'bxx;
        result.data = '0;
        result.accept_edge = -1;
        result.response_edge = -1;
        result.accepted = 1'b0;
        result.completed = 1'b0;
    endfunction

    task automatic perform_write(input axi_job_t job, output transfer_t result);
        bit aw_done;
        bit w_done;
        bit was_accepted;
        int cycles;
        int waited;

        clear_transfer(result);
        aw_done = 1'b0;
        w_done = 1'b0;
        cycles = 0;
        waited = 0;
        wait_aclk_drive();
        forever begin
            if (master_reset) begin
                awvalid = 1'b0;
                wvalid = 1'b0;
                return;
            end
            awvalid = !aw_done && cycles >= job.address_delay;
            awaddr = job.address;
            wvalid = !w_done && cycles >= job.data_delay;
            wdata = job.data;
            wstrb = job.strobe;
            bready = !result.accepted || waited >= job.response_delay;
            wait_aclk_sample();
            if (master_reset) continue;
            was_accepted = result.accepted;
            if (was_accepted) waited++;
            if (was_accepted && bready && bvalid === 1'b1) begin
                result.response = bresp;
                result.response_edge = edge_index + 1;
                result.completed = 1'b1;
            end
            if (awvalid && awready === 1'b1) aw_done = 1'b1;
            if (wvalid && wready === 1'b1) w_done = 1'b1;
            if (aw_done && w_done && !was_accepted) begin
                result.accepted = 1'b1;
                result.accept_edge = edge_index + 1;
                live_mask_accepted(job.address, result.accept_edge);
            end
            wait_aclk_drive();
            cycles++;
            if (result.completed || cycles > TRANSFER_TIMEOUT) begin
                if (!result.completed)
                    fail($sformatf("write to %04h: %s", job.address, result.accepted ? "accepted but no response"
                                                                                   : "never accepted"));
                awvalid = 1'b0;
                wvalid = 1'b0;
                bready = 1'b1;
                transfers_done++;
                return;
            end
        end
    endtask

    task automatic perform_read(input axi_job_t job, output transfer_t result);
        bit was_accepted;
        int cycles;
        int waited;

        clear_transfer(result);
        cycles = 0;
        waited = 0;
        wait_aclk_drive();
        forever begin
            if (master_reset) begin
                arvalid = 1'b0;
                return;
            end
            arvalid = !result.accepted && cycles >= job.address_delay;
            araddr = job.address;
            rready = !result.accepted || waited >= job.response_delay;
            wait_aclk_sample();
            if (master_reset) continue;
            was_accepted = result.accepted;
            if (was_accepted) waited++;
            if (was_accepted && rready && rvalid === 1'b1) begin
                result.response = rresp;
                result.data = rdata;
                result.response_edge = edge_index + 1;
                result.completed = 1'b1;
            end
            if (arvalid && arready === 1'b1) begin
                result.accepted = 1'b1;
                result.accept_edge = edge_index + 1;
                read_accepted = 1'b1;
            end
            wait_aclk_drive();
            cycles++;
            if (result.completed || cycles > TRANSFER_TIMEOUT) begin
                if (!result.completed)
                    fail($sformatf("read of %04h: %s", job.address, result.accepted ? "accepted but no response"
                                                                                 : "never accepted"));
                arvalid = 1'b0;
                rready = 1'b1;
                transfers_done++;
                return;
            end
        end
    endtask

    // register map decoding
    function automatic int address_region(logic [15:0] address);
        if (address[1:0] != 2'b00) return REGION_NONE;
        if (address < 16'h4000) return REGION_TABLE;
        if (address == CTRL_ADDR) return REGION_CTRL;
        if (address == STATUS_ADDR) return REGION_STATUS;
        if (address == ERRORS_ADDR) return REGION_ERRORS;
        if (address == LAST_BX_ADDR) return REGION_LAST_BX;
        if (address >= MAP_BASE && address < MAP_BASE + 16'h80) return REGION_MAP;
        if (address >= PCFG_BASE && address < PCFG_BASE + 16'h100) return REGION_PCFG;
        return REGION_NONE;
    endfunction

    function automatic logic [15:0] pcfg_address(int partition, int register_number);
        return PCFG_BASE + 16'(64 * partition + 4 * register_number);
    endfunction

    // response expected from the model, known = 0 while the mask is changing
    function automatic void expected_response(input logic [15:0] address, input bit is_write,
                                              output logic [1:0] response, output bit known);
        int region;
        region = address_region(address);
        known = 1'b1;
        response = RESP_OKAY;
        if (region == REGION_NONE) begin
            response = RESP_SLVERR;
        end else if (region == REGION_TABLE || (is_write && (region == REGION_MAP || region == REGION_PCFG))) begin
            if (mask_register == 2) known = 1'b0;
            else if (mask_register == 0) response = RESP_SLVERR;
        end
    endfunction

    function automatic void apply_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                                        transfer_t result);
        int          region;
        int          bank;
        int          word;
        int          partition;
        int          register_number;
        logic [31:0] merged;

        region = address_region(address);
        if (region == REGION_CTRL) begin
            mask_change_end(result.response_edge, result.response == RESP_OKAY ? int'(data[0]) : mask_old);
            live_mask_end(result.accept_edge, result.response_edge,
                          result.response == RESP_OKAY ? int'(data[0]) : live_old);
            return;
        end
        if (result.response != RESP_OKAY) return;
        case (region)
            REGION_TABLE: begin
                bank = int'(address[13:11]);
                word = int'(address[10:2]);
                merged = table_model[bank][word];
                for (int byte_number = 0; byte_number < 4; byte_number++)
                    if (strobe[byte_number]) merged[8*byte_number +: 8] = data[8*byte_number +: 8];
                table_model[bank][word] = merged;
                if (strobe != 4'hF && !table_known[bank][word]) table_known[bank][word] = 1'b0;
                else table_known[bank][word] = 1'b1;
            end
            REGION_STATUS: status_model &= ~data[8:0];
            REGION_ERRORS: errors_model = 0;
            REGION_MAP: map_model[address[6:2]] = data[4:0];
            REGION_PCFG: begin
                partition = int'(address[7:6]);
                register_number = int'(address[5:2]);
                pcfg_model[partition][register_number] = data & pcfg_bits(register_number);
            end
            default: ;
        endcase
    endfunction

    // STATUS, ERRORS and LAST_BX follow the crossings, so a read may return
    // the value after any crossing judged while it was in progress.
    function automatic bit counter_read_matches(logic [15:0] address, logic [31:0] data, transfer_t result);
        int          low;
        int          high;
        int          index;
        logic [31:0] candidate;
        int          region;

        region = address_region(address);
        low = (result.accept_edge - 14) / 2;
        high = (result.response_edge - 2) / 2;
        for (int crossing = low; crossing <= high + 1; crossing++) begin
            index = crossing % RING;
            if (crossing < 0 || model_crossing[index] != crossing) continue;
            case (region)
                REGION_STATUS: candidate = {23'b0, status_ring[index]};
                REGION_ERRORS: candidate = {16'b0, 16'(errors_ring[index])};
                default: candidate = {24'b0, last_bx_ring[index]};
            endcase
            if (data === candidate) return 1'b1;
        end
        if (region == REGION_STATUS && data === {23'b0, status_model}) return 1'b1;
        if (region == REGION_ERRORS && data === {16'b0, 16'(errors_model)}) return 1'b1;

        // link 0 missing leaves the last crossing number open
        if (region == REGION_LAST_BX) begin
            for (int crossing = low - 1; crossing >= low - 64 && crossing >= 0; crossing--) begin
                index = crossing % RING;
                if (model_crossing[index] != crossing) break;
                if (data === {24'b0, last_bx_ring[index]}) return 1'b1;
                if (link0_ring[index]) break;
            end
        end
        return 1'b0;
    endfunction

    function automatic void check_read_data(logic [15:0] address, transfer_t result);
        int          region;
        int          bank;
        int          word;
        int          partition;
        int          register_number;
        logic [31:0] expected;
        bit          known;

        region = address_region(address);
        known = 1'b1;
        expected = '0;
        case (region)
            REGION_TABLE: begin
                bank = int'(address[13:11]);
                word = int'(address[10:2]);
                expected = table_model[bank][word];
                known = table_known[bank][word];
            end
            REGION_CTRL: begin
                expected = {31'b0, mask_register == 1};
                known = mask_register != 2;
            end
            REGION_STATUS, REGION_ERRORS, REGION_LAST_BX: begin
                if (!counter_read_matches(address, result.data, result))
                    fail($sformatf("read of %04h returned %08h, not a value the counters held during the read",
                                   address, result.data));
                return;
            end
            REGION_MAP: expected = {27'b0, map_model[address[6:2]]};
            REGION_PCFG: begin
                partition = int'(address[7:6]);
                register_number = int'(address[5:2]);
                expected = pcfg_model[partition][register_number];
                known = register_number < 8 || ef_thresholds > 0;
            end
            default: ;
        endcase
        if (known && result.data !== expected)
            fail($sformatf("read of %04h returned %08h, expected %08h", address, result.data, expected));
    endfunction

    task automatic perform_pair(input axi_job_t job, output transfer_t first, output transfer_t second);
        int  stage;
        int  responses;
        bit  aw_done;
        bit  w_done;
        int  cycles;

        clear_transfer(first);
        clear_transfer(second);
        stage = 0;
        responses = 0;
        aw_done = 1'b0;
        w_done = 1'b0;
        cycles = 0;
        wait_aclk_drive();
        bready = 1'b1;
        while (responses < 2 && cycles < TRANSFER_TIMEOUT) begin
            awvalid = stage < 2 && !aw_done;
            wvalid = stage < 2 && !w_done;
            awaddr = stage == 0 ? job.address : job.second_address;
            wdata = stage == 0 ? job.data : job.second_data;
            wstrb = 4'hF;
            wait_aclk_sample();
            if (bvalid === 1'b1 && responses < stage) begin
                if (responses == 0) begin
                    first.response = bresp;
                    first.response_edge = edge_index + 1;
                    first.completed = 1'b1;
                end else begin
                    second.response = bresp;
                    second.response_edge = edge_index + 1;
                    second.completed = 1'b1;
                end
                responses++;
            end
            if (awvalid && awready === 1'b1) aw_done = 1'b1;
            if (wvalid && wready === 1'b1) w_done = 1'b1;
            if (stage < 2 && aw_done && w_done) begin
                if (stage == 0) begin
                    first.accepted = 1'b1;
                    first.accept_edge = edge_index + 1;
                    live_mask_accepted(job.address, first.accept_edge);
                end else begin
                    second.accepted = 1'b1;
                    second.accept_edge = edge_index + 1;
                    live_mask_accepted(job.second_address, second.accept_edge);
                end
                stage++;
                aw_done = 1'b0;
                w_done = 1'b0;
            end
            wait_aclk_drive();
            cycles++;
        end
        awvalid = 1'b0;
        wvalid = 1'b0;
        if (responses < 2) fail("two back-to-back writes did not both get a response");
        bready = 1'b1;
        transfers_done += 2;
    endtask

    // Stream writes go out back to back, each as soon as the one ahead of it is
    // accepted, and are answered in order.
    task automatic perform_stream(input axi_job_t first_job);
        axi_job_t   current;
        axi_job_t   issued [$];
        int         accepted_at [$];
        bit         have_current;
        bit         aw_done;
        bit         w_done;
        int         cycles;
        transfer_t  result;
        logic [1:0] expected;
        bit         known;

        current = first_job;
        have_current = 1'b1;
        aw_done = 1'b0;
        w_done = 1'b0;
        cycles = 0;
        wait_aclk_drive();
        bready = 1'b1;
        while ((have_current || issued.size() > 0) && !master_reset && cycles < TRANSFER_TIMEOUT) begin
            awvalid = have_current && !aw_done;
            awaddr = current.address;
            wvalid = have_current && !w_done;
            wdata = current.data;
            wstrb = current.strobe;
            wait_aclk_sample();
            if (bvalid === 1'b1 && issued.size() > 0) begin
                clear_transfer(result);
                result.response = bresp;
                result.accepted = 1'b1;
                result.completed = 1'b1;
                result.accept_edge = accepted_at.pop_front();
                result.response_edge = edge_index + 1;
                expected_response(issued[0].address, 1'b1, expected, known);
                if (known && result.response !== expected)
                    fail($sformatf("write of %08h to %04h answered %b, expected %b", issued[0].data,
                                   issued[0].address, result.response, expected));
                apply_write(issued[0].address, issued[0].data, issued[0].strobe, result);
                void'(issued.pop_front());
                jobs.writes_finished++;
                transfers_done++;
                cycles = 0;
            end
            if (awvalid && awready === 1'b1) aw_done = 1'b1;
            if (wvalid && wready === 1'b1) w_done = 1'b1;
            if (have_current && aw_done && w_done) begin
                issued.push_back(current);
                accepted_at.push_back(edge_index + 1);
                aw_done = 1'b0;
                w_done = 1'b0;
                have_current = jobs.writes.size() > 0 && jobs.writes[0].stream;
                if (have_current) current = jobs.writes.pop_front();
            end
            wait_aclk_drive();
            cycles++;
        end
        awvalid = 1'b0;
        wvalid = 1'b0;
        if (issued.size() > 0 || have_current) begin
            if (!master_reset) fail("stream of writes stopped without responses");
            jobs.writes_finished += issued.size() + (have_current ? 1 : 0);
        end
    endtask

    // Two processes run the write and read channels, so that each transfer's
    // code exists once and both channels can meet at one edge.
    initial begin
        axi_job_t   job;
        transfer_t  result;
        transfer_t  second;
        logic [1:0] expected;
        bit         known;
        forever begin
            wait_aclk_sample();
            if (jobs.writes.size() == 0) continue;
            job = jobs.writes.pop_front();
            if (job.stream) begin
                perform_stream(job);
                continue;
            end
            if (job.pair) begin
                perform_pair(job, result, second);
                jobs.pair_results[jobs.writes_finished] = second;
            end else begin
                if (job.check) begin
                    expected_response(job.address, 1'b1, expected, known);
                    if (address_region(job.address) == REGION_CTRL) mask_change_begin();
                end
                perform_write(job, result);
                if (job.check && result.completed) begin
                    if (known && result.response !== expected)
                        fail($sformatf("write of %08h to %04h answered %b, expected %b", job.data, job.address,
                                       result.response, expected));
                    apply_write(job.address, job.data, job.strobe, result);
                end
            end
            jobs.write_results[jobs.writes_finished] = result;
            jobs.writes_finished++;
        end
    end

    initial begin
        axi_job_t   job;
        transfer_t  result;
        logic [1:0] expected;
        bit         known;
        forever begin
            wait_aclk_sample();
            if (jobs.reads.size() == 0) continue;
            job = jobs.reads.pop_front();
            if (job.check) expected_response(job.address, 1'b0, expected, known);
            perform_read(job, result);
            if (job.check && result.completed) begin
                if (known && result.response !== expected)
                    fail($sformatf("read of %04h answered %b, expected %b", job.address, result.response, expected));
                if (result.response === RESP_SLVERR && result.data !== 32'h0)
                    fail($sformatf("read of %04h with SLVERR returned %08h", job.address, result.data));
                if (result.response === RESP_OKAY) check_read_data(job.address, result);
            end
            jobs.read_results[jobs.reads_finished] = result;
            jobs.reads_finished++;
        end
    end

    task automatic write_transfer(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  input int aw_delay, input int w_delay, input int b_delay, output transfer_t result);
        int ticket;
        ticket = jobs.submit_write(address, data, strobe, aw_delay, w_delay, b_delay, 1'b0);
        while (jobs.writes_finished <= ticket) @(drive_event);
        result = jobs.take_write(ticket);
    endtask

    task automatic read_transfer(input logic [15:0] address, input int ar_delay, input int r_delay,
                                 output transfer_t result);
        int ticket;
        ticket = jobs.submit_read(address, ar_delay, r_delay, 1'b0);
        while (jobs.reads_finished <= ticket) @(drive_event);
        result = jobs.take_read(ticket);
    endtask

    task automatic write_then_write(input logic [15:0] first_address, input logic [31:0] first_data,
                                    input logic [15:0] second_address, input logic [31:0] second_data,
                                    output transfer_t first, output transfer_t second);
        int ticket;
        ticket = jobs.submit_pair(first_address, first_data, second_address, second_data);
        while (jobs.writes_finished <= ticket) @(drive_event);
        first = jobs.take_write(ticket);
        second = jobs.take_pair(ticket);
    endtask

    task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
        int ticket;
        ticket = jobs.submit_write(address, data, strobe, rng.delay(axi_jitter), rng.delay(axi_jitter),
                                   rng.delay(axi_jitter), 1'b1);
        while (jobs.writes_finished <= ticket) @(drive_event);
        jobs.drop_write(ticket);
    endtask

    task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
        int ticket;
        ticket = jobs.submit_read(address, rng.delay(axi_jitter), rng.delay(axi_jitter), 1'b1);
        while (jobs.reads_finished <= ticket) @(drive_event);
        data = jobs.take_read(ticket).data;
    endtask

    function automatic void axi_post(input logic [15:0] address, input logic [31:0] data);
        jobs.submit_stream(address, data);
    endfunction

    task automatic axi_wait_posted();
        while (jobs.writes_finished < jobs.write_tickets) @(drive_event);
    endtask

    task automatic axi_check(input logic [15:0] address);
        logic [31:0] data;
        axi_read(address, data);
    endtask

    task automatic set_mask(input bit value);
        axi_write(CTRL_ADDR, {31'b0, value});
    endtask

    // resets
    // An rst_n driven low after edge F is synchronized after F + 2, and the
    // slave may still take a transfer at the next aclk edge. It accepts again
    // one aclk edge after the core leaves reset.
    task automatic core_reset_pulse(input int length);
        int fall;
        fall = edge_index;
        rst_n = 1'b0;
        forbid_from.push_back(next_aclk_edge(fall + 2) + 2);
        forbid_to.push_back(next_aclk_edge(fall + length + 2));
        core_reset_model(fall);
        allow_stop_from = fall;
        gap_seen = 1'b0;
        gap_deadline = fall + length + 30;
        resume_deadline = fall + length + 64;
        wait_edge(fall + length);
        rst_n = 1'b1;
        mask_register = 1;
        status_model = '0;
        errors_model = 0;
    endtask

    // axi_rst_n is synchronized on aclk, and the slave is in reset from the
    // fourth aclk edge after the fall until two aclk edges after the release.
    task automatic axi_reset_pulse(input int length);
        int fall;
        int first_edge;
        fall = edge_index;
        axi_rst_n = 1'b0;
        master_reset = 1'b1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        bready = 1'b0;
        rready = 1'b0;
        first_edge = next_aclk_edge(fall);
        axi_unchecked_until = first_edge + 6;
        axi_counter_reset_edge = first_edge + 6;
        quiet_from = first_edge + 6;
        quiet_to = next_aclk_edge(fall + length) + 2;
        if (mask_register == 2) mask_change_end(NEVER - 4, 2);
        if (live_pending) live_mask_end(-1, NEVER - 4, 2);
        wait_edge(fall + length);
        axi_rst_n = 1'b1;
        master_reset = 1'b0;
        bready = 1'b1;
        rready = 1'b1;
    endtask

    task automatic both_reset_pulse(input int core_length, input int axi_length);
        fork
            core_reset_pulse(core_length);
            axi_reset_pulse(axi_length);
        join
    endtask

    // power-up with both resets low from time zero
    task automatic start_up(input int core_length = 20, input int axi_length = 20);
        core_reset_model(0);
        forbid_from.push_back(6);
        forbid_to.push_back(next_aclk_edge(core_length + 2));
        allow_stop_from = 0;
        gap_seen = 1'b0;
        gap_deadline = NEVER;
        resume_deadline = core_length + 64;
        quiet_from = next_aclk_edge(0) + 6;
        quiet_to = next_aclk_edge(axi_length) + 2;
        axi_unchecked_until = quiet_from;
        fork
            begin
                wait_edge(axi_length);
                axi_rst_n = 1'b1;
                master_reset = 1'b0;
                bready = 1'b1;
                rready = 1'b1;
                axi_checking = 1'b1;
            end
            begin
                wait_edge(core_length);
                rst_n = 1'b1;
                mask_register = 1;
                status_model = '0;
                errors_model = 0;
                checking_outputs = 1'b1;
                gap_seen = 1'b1;
            end
        join
    endtask

    // register helpers
    task automatic detect_ef_thresholds(input bit all_partitions = 1'b0);
        transfer_t   result;
        int          implemented;
        bit          gap;
        logic [31:0] pattern;

        pattern = 32'h0000_A50F;
        implemented = 0;
        gap = 1'b0;
        for (int partition = 0; partition < (all_partitions ? 4 : 1); partition++) begin
            for (int k = 0; k < MAX_THRESHOLDS; k++) begin
                write_transfer(pcfg_address(partition, 8 + k), pattern ^ {16'h0, 8'(k), 8'h0}, 4'hF, 0, 0, 0, result);
                if (result.response !== RESP_OKAY)
                    fail($sformatf("write to EF[%0d] of partition %0d answered %b", k, partition, result.response));
            end
            for (int k = 0; k < MAX_THRESHOLDS; k++) begin
                read_transfer(pcfg_address(partition, 8 + k), 0, 0, result);
                if (result.data === (pattern ^ {16'h0, 8'(k), 8'h0})) begin
                    if (partition == 0) begin
                        if (gap) fail($sformatf("EF[%0d] is implemented after an unimplemented one", k));
                        implemented++;
                    end else if (k >= implemented) begin
                        fail($sformatf("partition %0d implements EF[%0d], partition 0 does not", partition, k));
                    end
                end else if (result.data === 32'h0) begin
                    if (partition == 0) gap = 1'b1;
                    else if (k < implemented)
                        fail($sformatf("partition %0d lacks EF[%0d]", partition, k));
                end else begin
                    fail($sformatf("EF[%0d] of partition %0d reads %08h", k, partition, result.data));
                end
            end
            for (int k = 0; k < MAX_THRESHOLDS; k++) write_transfer(pcfg_address(partition, 8 + k), 32'h0, 4'hF, 0, 0, 0,
                                                                    result);
        end
        if (implemented < 2 || implemented > 6)
            fail($sformatf("EF_THRESHOLDS found to be %0d, outside the specification's range of 2 to 6", implemented));
        ef_thresholds = implemented;
        for (int partition = 0; partition < 4; partition++)
            for (int k = 0; k < MAX_THRESHOLDS; k++) pcfg_model[partition][8 + k] = '0;
        $display("EF_THRESHOLDS is %0d", ef_thresholds);
    endtask

    logic [31:0] plan_word [32][128];
    bit          plan_used [32][128];

    function automatic logic [15:0] entry(int charge, int factor);
        return {6'(factor), 10'(charge)};
    endfunction

    // background codes carry charge 0 to 3, pulse codes charge from pulse_min up
    task automatic plan_tables(input int background_count, input int pulse_count, input int pulse_min);
        int order [128];
        int other;
        int swap;
        int charge0;
        int charge1;

        for (int word = 0; word < 128; word++) order[word] = word;
        for (int word = 127; word > 0; word--) begin
            other = random_below(word + 1);
            swap = order[word];
            order[word] = order[other];
            order[other] = swap;
        end
        background_words.delete();
        pulse_words.delete();
        for (int i = 0; i < background_count; i++) background_words.push_back(7'(order[i]));
        for (int i = 0; i < pulse_count; i++) pulse_words.push_back(7'(order[background_count + i]));
        for (int channel = 0; channel < 32; channel++) begin
            for (int word = 0; word < 128; word++) plan_used[channel][word] = 1'b0;
            foreach (background_words[i]) begin
                charge0 = random_between(0, 3);
                charge1 = (charge0 + random_between(1, 3)) % 4;
                plan_word[channel][background_words[i]] = {entry(charge1, random_below(64)),
                                                           entry(charge0, random_below(64))};
                plan_used[channel][background_words[i]] = 1'b1;
            end
            foreach (pulse_words[i]) begin
                charge0 = random_between(pulse_min, 1023);
                do charge1 = random_between(pulse_min, 1023); while (charge1 == charge0);
                plan_word[channel][pulse_words[i]] = {entry(charge1, random_below(64)),
                                                      entry(charge0, random_below(64))};
                plan_used[channel][pulse_words[i]] = 1'b1;
            end
        end
    endtask

    task automatic load_plan();
        logic [8:0] word;
        for (int channel = 0; channel < 32; channel++) begin
            for (int code_word = 0; code_word < 128; code_word++) begin
                if (!plan_used[channel][code_word]) continue;
                word = {2'(channel % 4), 7'(code_word)};
                if (table_known[channel / 4][word] && table_model[channel / 4][word] == plan_word[channel][code_word])
                    continue;
                axi_post(table_address(channel / 4, word), plan_word[channel][code_word]);
            end
        end
        axi_wait_posted();
    endtask

    task automatic write_map(input logic [4:0] map [32]);
        for (int slot = 0; slot < 32; slot++) axi_post(MAP_BASE + 16'(4 * slot), {27'b0, map[slot]});
        axi_wait_posted();
    endtask

    task automatic random_map(output logic [4:0] map [32]);
        int other;
        logic [4:0] swap;
        for (int slot = 0; slot < 32; slot++) map[slot] = 5'(slot);
        for (int slot = 31; slot > 0; slot--) begin
            other = random_below(slot + 1);
            swap = map[slot];
            map[slot] = map[other];
            map[other] = swap;
        end
    endtask

    function automatic logic [31:0] random_window();
        int prompt_low;
        int prompt_high;
        int delayed_low;
        int delayed_high;
        prompt_low = random_between(0, 12);
        prompt_high = prompt_low + random_between(2, 20);
        delayed_low = prompt_high + random_between(-2, 6);
        if (delayed_low < 0) delayed_low = 0;
        delayed_high = delayed_low + random_between(2, 30);
        if (delayed_high > 63) delayed_high = 63;
        return {2'b0, 6'(delayed_high), 2'b0, 6'(delayed_low), 2'b0, 6'(prompt_high), 2'b0, 6'(prompt_low)};
    endfunction

    task automatic random_partition_config(input int partition);
        for (int depth = 0; depth < 4; depth++) axi_write(pcfg_address(partition, depth), random_window());
        axi_write(pcfg_address(partition, 4), 32'(random_between(0, 80)));
        for (int k = 0; k < ef_thresholds; k++)
            axi_write(pcfg_address(partition, 8 + k), {16'h0, 8'(random_below(256)), 4'h0, 4'(random_between(1, 15))});
    endtask

    task automatic check_registers(input bit full);
        axi_check(CTRL_ADDR);
        axi_check(STATUS_ADDR);
        axi_check(ERRORS_ADDR);
        for (int slot = 0; slot < 32; slot++) if (full || random_below(8) == 0) axi_check(MAP_BASE + 16'(4 * slot));
        for (int partition = 0; partition < 4; partition++)
            for (int register_number = 0; register_number < 16; register_number++)
                if (full || random_below(16) == 0) axi_check(pcfg_address(partition, register_number));
    endtask

    task automatic check_known_tables(input int count);
        int bank;
        int word;
        int found;
        found = 0;
        for (int attempt = 0; attempt < 4096 && found < count; attempt++) begin
            bank = random_below(8);
            word = random_below(512);
            if (!table_known[bank][word]) continue;
            axi_check(table_address(bank, 9'(word)));
            found++;
        end
    endtask

    // end of run
    task automatic finish_run();
        wait_crossings(16);
        $display("crossings checked %0d, peaks checked %0d, AXI transfers %0d, cycles %0d", checked_crossings,
                 checked_peaks, transfers_done, edge_index);
        $display("FIGURE cycles %0d", edge_index);
        if (checked_crossings == 0) fail("no crossing was checked");
        if (error_count == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d failures)", error_count);
        $finish;
    endtask

    initial begin
        while (edge_index < watchdog_cycles) @(drive_event);
        fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
        $display("BENCH FAIL (%0d failures)", error_count);
        $finish;
    end

    // workload
    task automatic run_workload();
        logic [4:0]  map [32];
        logic [31:0] data;
        bit          done;
        real         cycles_per_crossing;

        start_up();
        detect_ef_thresholds();
        plan_tables(4, 8, 40);
        load_plan();
        random_map(map);
        write_map(map);
        for (int partition = 0; partition < 4; partition++) random_partition_config(partition);
        idle_pulse_permille = 40;
        set_mask(1'b0);
        wait_crossings(12);
        $display("FIGURE traffic_start_ns %0d", int'($realtime));
        done = 1'b0;
        fork
            begin
                wait_crossings(1500);
                done = 1'b1;
            end
            begin
                while (!done) begin
                    axi_check(STATUS_ADDR);
                    axi_check(ERRORS_ADDR);
                    axi_check(LAST_BX_ADDR);
                    axi_check(CTRL_ADDR);
                    wait_cycles(random_between(20, 120));
                end
            end
        join
        $display("FIGURE traffic_end_ns %0d", int'($realtime));
        wait_crossings(12);
        if (run_crossings < 1500) fail($sformatf("only %0d crossings left the unit in one run", run_crossings));
        cycles_per_crossing = real'(run_last_cycle - run_first_cycle + 1) / real'(run_crossings);
        $display("FIGURE cycles_per_crossing %.3f", cycles_per_crossing);
        if (cycles_per_crossing != 2.0) fail($sformatf("%.3f core cycles per crossing", cycles_per_crossing));
        axi_read(ERRORS_ADDR, data);
        if (data !== 32'h0) fail("ERRORS counted faults in fault-free traffic");
    endtask

    // every source to every slot
    int route_latency [32][32];

    task automatic run_route();
        logic [4:0]        map [32];
        crossing_request_t request;
        int                first_tag;
        int                crossing;
        int                round;
        int                slot;
        int                source;
        int                index;
        logic [15:0]       expected;
        int                latency;
        int                worst;

        start_up();
        plan_tables(2, 8, 256);
        load_plan();
        for (int source_number = 0; source_number < 32; source_number++)
            for (int slot_number = 0; slot_number < 32; slot_number++) route_latency[source_number][slot_number] = -1;
        for (int rotation = 0; rotation < 32; rotation++) begin
            if (rotation > 0) set_mask(1'b1);
            for (int slot_number = 0; slot_number < 32; slot_number++) map[slot_number] = 5'((slot_number + rotation) % 32);
            if (rotation > 0) write_map(map);
            set_mask(1'b0);
            wait_crossings(4);
            first_tag = tag_crossing.size();
            for (int round_number = 0; round_number < 4; round_number++) begin
                request = traffic_request();
                for (int tower = 0; tower < 8; tower++) request.pulse_mask[map[4*tower + round_number]] = 1'b1;
                request.tag = 16'(rotation * 4 + round_number + 1);
                queue_crossing(request);
                repeat (7) queue_crossing(traffic_request());
            end
            wait_queue_empty();
            wait_crossings(14);

            // Background noise puts the peak of a pulse in crossing n at n - 1
            // or n, so the pulse's primitive is the large one of the two.
            for (int i = first_tag; i < tag_crossing.size(); i++) begin
                round = (tag_value[i] - 1) % 4;
                for (int tower = 0; tower < 8; tower++) begin
                    slot = 4*tower + round;
                    source = int'(map[slot]);
                    crossing = -1;
                    for (int candidate = tag_crossing[i] - 1; candidate <= tag_crossing[i]; candidate++) begin
                        index = candidate % RING;
                        if (expect_crossing[index] == candidate && expect_kind_ring[index] == EXPECT_VALUE
                                && expect_ring[index][16*tower + 15] == 1'b1)
                            crossing = candidate;
                    end
                    if (crossing < 0) begin
                        fail($sformatf("pulse on source %0d in crossing %0d gave no primitive in the model", source,
                                       tag_crossing[i]));
                        continue;
                    end
                    expected = expect_ring[crossing % RING][16*tower +: 16];
                    latency = -1;
                    for (int output_crossing = crossing + 7; output_crossing <= crossing + 13; output_crossing++) begin
                        if (observed_crossing[output_crossing % RING] == output_crossing
                                && observed_ring[output_crossing % RING][16*tower +: 16] === expected) begin
                            latency = 2 * (output_crossing - crossing) - 13;
                            break;
                        end
                    end
                    route_latency[source][slot] = latency;
                    if (latency != 7)
                        fail($sformatf("route from source %0d to slot %0d: bank access latency %0d cycles%s", source,
                                       slot, latency, latency < 0 ? " (primitive not found)" : ""));
                end
            end
        end
        worst = 0;
        for (int source_number = 0; source_number < 32; source_number++) begin
            for (int slot_number = 0; slot_number < 32; slot_number++) begin
                if (route_latency[source_number][slot_number] < 0) begin
                    fail($sformatf("route from source %0d to slot %0d was not measured", source_number, slot_number));
                    worst = 99;
                end else if (route_latency[source_number][slot_number] > worst) begin
                    worst = route_latency[source_number][slot_number];
                end
            end
        end
        $display("FIGURE bank_latency_cycles %0d", worst);
    endtask

    // register and table access
    task automatic run_tables();
        logic [31:0] data;
        logic [31:0] value;
        logic [3:0]  strobe;
        transfer_t   write_result;
        transfer_t   read_result;
        int          words [$];
        logic [15:0] address;
        logic [15:0] unmapped [$];

        start_up();
        check_registers(1'b1);
        axi_check(LAST_BX_ADDR);
        plan_tables(2, 2, 40);
        load_plan();
        detect_ef_thresholds(1'b1);

        // map and partition registers, with strobes that registers ignore
        for (int slot = 0; slot < 32; slot++) axi_write(MAP_BASE + 16'(4 * slot), next_random(), 4'(random_below(16)));
        for (int partition = 0; partition < 4; partition++)
            for (int register_number = 0; register_number < 16; register_number++)
                axi_write(pcfg_address(partition, register_number), next_random(), 4'(random_below(16)));
        check_registers(1'b1);
        axi_write(CTRL_ADDR, 32'hFFFF_FFFF, 4'h0);
        axi_check(CTRL_ADDR);
        axi_write(LAST_BX_ADDR, 32'hFFFF_FFFF);
        axi_check(LAST_BX_ADDR);
        axi_write(STATUS_ADDR, 32'hFFFF_FFFF);
        axi_write(ERRORS_ADDR, 32'h0);
        axi_check(STATUS_ADDR);
        axi_check(ERRORS_ADDR);

        // every bank: first, last, walking address bits and random words
        for (int bank = 0; bank < 8; bank++) begin
            words.delete();
            words.push_back(0);
            words.push_back(511);
            for (int bit_number = 0; bit_number < 9; bit_number++) begin
                words.push_back(1 << bit_number);
                words.push_back(511 ^ (1 << bit_number));
            end
            repeat (6) words.push_back(random_below(512));
            foreach (words[i]) axi_write(table_address(bank, 9'(words[i])), next_random());
            foreach (words[i]) begin
                if (random_below(2) == 0) axi_write(table_address(bank, 9'(words[i])), next_random(),
                                                    4'(random_below(16)));
            end
            words.shuffle();
            foreach (words[i]) axi_check(table_address(bank, 9'(words[i])));
        end

        // a read and a write waiting at the same edge: the write goes first
        axi_jitter = 1'b0;
        repeat (4) begin
            address = table_address(random_below(8), 9'(random_below(512)));
            value = next_random();
            strobe = 4'(random_between(1, 15));
            fork
                write_transfer(address, value, strobe, 0, 0, 0, write_result);
                read_transfer(address, 0, 0, read_result);
            join
            if (write_result.response !== RESP_OKAY || read_result.response !== RESP_OKAY)
                fail("table write and read at the same edge were not both answered OKAY");
            apply_write(address, value, strobe, write_result);
            if (read_result.accept_edge < write_result.accept_edge)
                fail("read accepted before a write that was waiting at the same edge");
            check_read_data(address, read_result);
        end
        address = MAP_BASE + 16'(4 * random_below(32));
        value = next_random();
        fork
            write_transfer(address, value, 4'hF, 0, 0, 0, write_result);
            read_transfer(address, 0, 0, read_result);
        join
        apply_write(address, value, 4'hF, write_result);
        check_read_data(address, read_result);
        axi_jitter = 1'b1;

        // misaligned and unmapped addresses
        for (int offset = 1; offset < 4; offset++) begin
            unmapped.push_back(table_address(random_below(8), 9'(random_below(512))) + 16'(offset));
            unmapped.push_back(CTRL_ADDR + 16'(offset));
            unmapped.push_back(STATUS_ADDR + 16'(offset));
            unmapped.push_back(MAP_BASE + 16'(4 * random_below(32) + offset));
            unmapped.push_back(pcfg_address(random_below(4), random_below(16)) + 16'(offset));
        end
        unmapped.push_back(16'h4010);
        unmapped.push_back(16'h40FC);
        unmapped.push_back(16'h4180);
        unmapped.push_back(16'h41FC);
        unmapped.push_back(16'h4300);
        unmapped.push_back(16'h4FFC);
        unmapped.push_back(16'h8000);
        unmapped.push_back(16'hFFFC);
        foreach (unmapped[i]) begin
            axi_read(unmapped[i], data);
            axi_write(unmapped[i], 32'h0);
            axi_write(unmapped[i], 32'hFFFF_FFFF);
            axi_check({unmapped[i][15:2], 2'b00});
        end
        axi_check(CTRL_ADDR);
        check_registers(1'b0);

        // tables, map and partitions refuse access while the trigger runs
        set_mask(1'b0);
        wait_crossings(4);
        repeat (4) begin
            axi_check(table_address(random_below(8), 9'(random_below(512))));
            axi_write(table_address(random_below(8), 9'(random_below(512))), next_random());
            axi_write(MAP_BASE + 16'(4 * random_below(32)), next_random());
            axi_write(pcfg_address(random_below(4), random_below(16)), next_random());
        end
        check_registers(1'b1);
        set_mask(1'b1);
        check_known_tables(24);
    endtask

    // link faults
    task automatic settle_and_check_status();
        logic [31:0] data;
        wait_crossings(10);
        axi_check(STATUS_ADDR);
        axi_check(ERRORS_ADDR);
        axi_check(LAST_BX_ADDR);
        axi_write(STATUS_ADDR, {23'b0, status_model & 9'(next_random())});
        axi_check(STATUS_ADDR);
        axi_write(STATUS_ADDR, 32'h0000_01FF);
        axi_write(ERRORS_ADDR, next_random());
        axi_read(STATUS_ADDR, data);
        if (data !== 32'h0) fail($sformatf("STATUS reads %08h after every bit was cleared", data));
        axi_read(ERRORS_ADDR, data);
        if (data !== 32'h0) fail($sformatf("ERRORS reads %08h after it was cleared", data));
    endtask

    task automatic queue_faulty(input crossing_request_t faulty, input int pulses_before, input int pulses_after);
        repeat (pulses_before) queue_crossing(traffic_request(150));
        queue_crossing(faulty);
        repeat (pulses_after) queue_crossing(traffic_request(150));
    endtask

    task automatic run_link_errors();
        crossing_request_t faulty;
        logic [31:0]       data;

        start_up();
        plan_tables(4, 8, 60);
        load_plan();
        idle_pulse_permille = 40;
        set_mask(1'b0);
        wait_crossings(12);
        settle_and_check_status();

        for (int link = 0; link < 4; link++) begin
            faulty = traffic_request(150);
            faulty.crc_links[link] = 1'b1;
            queue_faulty(faulty, 4, 4);
            settle_and_check_status();

            faulty = traffic_request(150);
            faulty.missing0_links[link] = 1'b1;
            queue_faulty(faulty, 4, 4);
            faulty = traffic_request(150);
            faulty.missing1_links[link] = 1'b1;
            queue_faulty(faulty, 3, 3);
            settle_and_check_status();

            faulty = traffic_request(150);
            faulty.missing0_links[link] = 1'b1;
            faulty.missing1_links[link] = 1'b1;
            queue_faulty(faulty, 4, 4);
            settle_and_check_status();

            faulty = traffic_request(150);
            faulty.bx_links[link] = 1'b1;
            queue_faulty(faulty, 4, 4);
            settle_and_check_status();

            // one cycle late for three crossings
            faulty = traffic_request(150);
            faulty.delay_write[link] = 1'b1;
            faulty.delay_value[link] = 1'b1;
            queue_faulty(faulty, 4, 2);
            faulty = traffic_request(150);
            faulty.delay_write[link] = 1'b1;
            faulty.delay_value[link] = 1'b0;
            queue_faulty(faulty, 0, 4);
            settle_and_check_status();
        end

        // a missing link hides a crossing-number mismatch
        faulty = traffic_request(150);
        faulty.missing0_links[2] = 1'b1;
        faulty.bx_links[1] = 1'b1;
        queue_faulty(faulty, 4, 4);
        settle_and_check_status();

        // faults together, and fault spacings around the window
        faulty = traffic_request(150);
        faulty.crc_links[0] = 1'b1;
        faulty.bx_links[3] = 1'b1;
        queue_faulty(faulty, 4, 0);
        for (int spacing = 0; spacing < 6; spacing++) begin
            faulty = traffic_request(150);
            faulty.crc_links[spacing % 4] = 1'b1;
            queue_faulty(faulty, spacing, 0);
        end
        repeat (4) queue_crossing(traffic_request(150));
        settle_and_check_status();

        // random faults in dense traffic
        repeat (120) begin
            faulty = traffic_request(100);
            if (random_below(6) == 0) begin
                case (random_below(4))
                    0: faulty.crc_links[random_below(4)] = 1'b1;
                    1: faulty.missing0_links[random_below(4)] = 1'b1;
                    2: faulty.missing1_links[random_below(4)] = 1'b1;
                    default: faulty.bx_links[random_below(4)] = 1'b1;
                endcase
            end
            queue_crossing(faulty);
        end
        wait_queue_empty();
        settle_and_check_status();

        // the error counter saturates
        idle_kind = REQUEST_INVALID;
        wait_crossings(65540);
        idle_kind = REQUEST_TRAFFIC;
        wait_crossings(10);
        axi_read(ERRORS_ADDR, data);
        if (data !== 32'h0000_FFFF) fail($sformatf("ERRORS reads %08h after 65540 flagged crossings", data));
        settle_and_check_status();
    endtask

    // configuration writes while running and while masked

    task automatic read_then_write(input logic [15:0] read_address, input logic [15:0] write_address,
                                   input logic [31:0] write_data, output transfer_t read, output transfer_t write);
        read_accepted = 1'b0;
        fork
            read_transfer(read_address, 0, 0, read);
            begin
                wait_aclk_drive();
                while (!read_accepted) wait_aclk_drive();
                write_transfer(write_address, write_data, 4'hF, 0, 0, 0, write);
            end
        join
    endtask

    task automatic run_config_writes();
        logic [4:0]  map [32];
        logic [15:0] address;
        logic [31:0] value;
        int          channel;
        logic [8:0]  word;
        transfer_t   first;
        transfer_t   second;

        start_up();
        detect_ef_thresholds();
        plan_tables(4, 8, 40);
        load_plan();
        random_map(map);
        write_map(map);
        for (int partition = 0; partition < 4; partition++) random_partition_config(partition);
        idle_pulse_permille = 60;
        set_mask(1'b0);
        wait_crossings(20);

        // running: refused and unchanged
        repeat (6) begin
            address = MAP_BASE + 16'(4 * random_below(32));
            axi_write(address, next_random());
            axi_check(address);
            address = pcfg_address(random_below(4), random_below(5));
            axi_write(address, next_random());
            axi_check(address);
            channel = random_below(32);
            address = table_address(channel / 4, {2'(channel % 4), pulse_words[random_below(pulse_words.size())]});
            axi_write(address, next_random());
            axi_check(address);
            axi_check(CTRL_ADDR);
            axi_check(STATUS_ADDR);
            wait_crossings(random_between(1, 6));
        end

        // masked: a new map and configuration, used after the unmasking gap
        repeat (3) begin
            set_mask(1'b1);
            random_map(map);
            write_map(map);
            for (int partition = 0; partition < 4; partition++) random_partition_config(partition);
            set_mask(1'b0);
            wait_crossings(30);
        end

        // a mask-clearing write right behind a table write or read
        repeat (4) begin
            set_mask(1'b1);
            channel = random_below(32);
            word = {2'(channel % 4), pulse_words[random_below(pulse_words.size())]};
            address = table_address(channel / 4, word);
            value = {entry(random_between(300, 1023), random_below(64)), entry(random_between(300, 1023),
                                                                            random_below(64))};
            mask_change_begin();
            write_then_write(address, value, CTRL_ADDR, 32'h0, first, second);
            if (first.response !== RESP_OKAY) fail("table write ahead of the mask-clearing write was refused");
            if (second.response !== RESP_OKAY) fail("mask-clearing write behind a table write was refused");
            apply_write(address, value, 4'hF, first);
            apply_write(CTRL_ADDR, 32'h0, 4'hF, second);
            idle_pulse_permille = 150;
            wait_crossings(30);
            idle_pulse_permille = 60;

            set_mask(1'b1);
            mask_change_begin();
            read_then_write(address, CTRL_ADDR, 32'h0, first, second);
            if (first.response !== RESP_OKAY) fail("table read ahead of the mask-clearing write was refused");
            else check_read_data(address, first);
            apply_write(CTRL_ADDR, 32'h0, 4'hF, second);
            wait_crossings(10);
        end

        // a read and a write at the same edge: the write is served first
        axi_jitter = 1'b0;
        repeat (2) begin
            channel = random_below(32);
            address = table_address(channel / 4, {2'(channel % 4), pulse_words[random_below(pulse_words.size())]});
            mask_change_begin();
            fork
                write_transfer(CTRL_ADDR, 32'h1, 4'hF, 0, 0, 0, first);
                read_transfer(address, 0, 0, second);
            join
            apply_write(CTRL_ADDR, 32'h1, 4'hF, first);
            if (second.response !== RESP_OKAY) fail("table read behind a mask-setting write was refused");
            else check_read_data(address, second);

            mask_change_begin();
            fork
                write_transfer(CTRL_ADDR, 32'h0, 4'hF, 0, 0, 0, first);
                read_transfer(address, 0, 0, second);
            join
            apply_write(CTRL_ADDR, 32'h0, 4'hF, first);
            if (second.response !== RESP_SLVERR || second.data !== 32'h0)
                fail($sformatf("table read behind a mask-clearing write answered %b with %08h", second.response,
                               second.data));
            wait_crossings(10);
        end
        axi_jitter = 1'b1;
        set_mask(1'b1);
        check_known_tables(16);
        configuration_behind_mask();
    endtask

    // Pulses are in flight when the mask is set, and every TDC window and
    // fraction is rewritten right behind the mask-setting write. No non-zero
    // primitive may leave from the launch that sees the mask until the
    // unmasking gap after the clearing write has passed.
    task automatic configuration_behind_mask();
        transfer_t   first;
        transfer_t   second;
        logic [15:0] address;
        logic [31:0] value;
        int          masked_from;
        int          clear_accept;
        int          held_to;
        int          crossing;
        int          index;
        int          nonzero;
        int          first_nonzero;
        int          in_flight;
        int          last_in_flight;
        int          resumed;

        axi_jitter = 1'b0;
        set_mask(1'b0);
        idle_pulse_permille = 300;
        wait_crossings(12);

        // mask and the first fraction back to back
        address = pcfg_address(0, 8);
        value = pcfg_model[0][8] ^ 32'h0000_8000;
        mask_change_begin();
        write_then_write(CTRL_ADDR, 32'h1, address, value, first, second);
        if (first.response !== RESP_OKAY) fail("mask-setting write ahead of a fraction write was refused");
        if (second.response !== RESP_OKAY) fail("fraction write right behind the mask-setting write was refused");
        apply_write(CTRL_ADDR, 32'h1, 4'hF, first);
        apply_write(address, value, 4'hF, second);
        masked_from = live_until;

        // every other fraction and window
        for (int k = 0; k < ef_thresholds; k++)
            for (int partition = 0; partition < 4; partition++)
                if (k > 0 || partition > 0)
                    axi_post(pcfg_address(partition, 8 + k), pcfg_model[partition][8 + k] ^ 32'h0000_8000);
        for (int depth = 0; depth < 4; depth++)
            for (int partition = 0; partition < 4; partition++)
                axi_post(pcfg_address(partition, depth), random_window());
        axi_wait_posted();
        wait_crossings(4);
        set_mask(1'b0);
        clear_accept = live_from - 1;
        held_to = clear_accept + 21;
        wait_crossings(40);

        // launches at edge 2c + 20, read back from the output rings
        nonzero = 0;
        first_nonzero = -1;
        in_flight = 0;
        last_in_flight = -1;
        resumed = 0;
        for (int launch = masked_from + masked_from % 2; launch <= held_to + 60; launch += 2) begin
            crossing = (launch - 20) / 2;
            index = crossing % RING;
            if (observed_crossing[(crossing + 10) % RING] != crossing + 10) continue;
            if (launch > held_to) begin
                if (observed_ring[(crossing + 10) % RING] != 0) resumed++;
                continue;
            end
            if (observed_ring[(crossing + 10) % RING] !== 128'h0) begin
                if (nonzero == 0) first_nonzero = launch;
                nonzero++;
            end
            if (expect_crossing[index] == crossing && expect_kind_ring[index] != EXPECT_ZERO
                    && 2*crossing + 6 <= first.accept_edge + 1 && expect_ring[index] != 0) begin
                in_flight++;
                last_in_flight = launch;
            end
        end
        $display("mask write accepted at cycle %0d and seen at the output from cycle %0d", first.accept_edge,
                 masked_from);
        $display("first fraction write accepted at cycle %0d, unmasking gap over after cycle %0d", second.accept_edge,
                 held_to);
        $display("%0d primitives looked up unmasked were zeroed, the last launched at cycle %0d", in_flight,
                 last_in_flight);
        $display("non-zero primitives: %0d before the gap was over, %0d after it", nonzero, resumed);
        if (nonzero > 0)
            fail($sformatf("%0d non-zero primitives left between cycles %0d and %0d, the first at cycle %0d", nonzero,
                           masked_from, held_to, first_nonzero));
        if (in_flight == 0) fail("no primitive looked up unmasked was still in flight when the mask was set");
        if (resumed == 0) fail("no non-zero primitive left after the unmasking gap");

        idle_pulse_permille = 60;
        axi_jitter = 1'b1;
        set_mask(1'b1);
        check_registers(1'b1);
    endtask

    // isolated pulses, neighbours, plateaus, compression, TDC windows, fractions
    pulse_patterns  patterns;
    int             code_for [32][int];
    int             codes_used [32];

    // codes 0 and 1 carry no charge, others are given out as needed
    function automatic logic [7:0] code_of(int channel, payload_t value);
        int key;
        key = {value.factor, value.charge};
        if (value.charge == 0 && value.factor == 0) return 8'(random_below(2));
        if (!code_for[channel].exists(key)) begin
            if (codes_used[channel] > 255) begin
                fail($sformatf("channel %0d needs more than 256 codes", channel));
                return 8'h0;
            end
            code_for[channel][key] = codes_used[channel];
            codes_used[channel]++;
        end
        return 8'(code_for[channel][key]);
    endfunction

    task automatic run_pulses();
        crossing_request_t request;
        int                length;
        int                channel;
        logic [7:0]        code;
        logic [15:0]       entries [32][256];
        int                words;

        start_up();
        detect_ef_thresholds();

        // partition config with room on both sides of every window edge
        for (int partition = 0; partition < 4; partition++) begin
            for (int depth = 0; depth < 4; depth++) begin
                int prompt_low;
                int prompt_high;
                int delayed_low;
                int delayed_high;
                prompt_low = random_between(1, 8);
                prompt_high = prompt_low + random_between(4, 14);
                delayed_low = prompt_high + random_between(1, 6);
                delayed_high = delayed_low + random_between(4, 24);
                axi_write(pcfg_address(partition, depth), {2'b0, 6'(delayed_high), 2'b0, 6'(delayed_low), 2'b0,
                                                           6'(prompt_high), 2'b0, 6'(prompt_low)});
            end
            axi_write(pcfg_address(partition, 4), 32'(8 + 4 * partition));
            for (int k = 0; k < ef_thresholds; k++)
                axi_write(pcfg_address(partition, 8 + k), {16'h0, k == 0 ? 8'h00 : 8'(random_between(16, 240)), 4'h0,
                                                           4'(random_between(1, 14))});
        end

        patterns = new(rng);
        for (int tower = 0; tower < 8; tower++) begin
            patterns.build(tower, pcfg_model[tower / 2], ef_thresholds);
        end
        foreach (patterns.unsolved[i]) fail($sformatf("bench could not build a peak with energy %0d", patterns.unsolved[i]));
        length = 0;
        for (int tower = 0; tower < 8; tower++) if (patterns.length[tower] > length) length = patterns.length[tower];
        for (int tower = 0; tower < 8; tower++) begin
            while (patterns.length[tower] < length) begin
                payload_t [3:0] quiet;
                for (int depth = 0; depth < 4; depth++) quiet[depth] = patterns.quiet_sample();
                patterns.stream[tower][patterns.length[tower]] = quiet;
                patterns.length[tower]++;
            end
        end

        // tables from the codes given out
        for (channel = 0; channel < 32; channel++) begin
            codes_used[channel] = 2;
            for (int code_number = 0; code_number < 256; code_number++) entries[channel][code_number] = '0;
            entries[channel][0] = entry(0, random_below(64));
            entries[channel][1] = entry(0, random_below(64));
        end
        for (int crossing = 0; crossing < length; crossing++) begin
            for (int tower = 0; tower < 8; tower++) begin
                for (int depth = 0; depth < 4; depth++) begin
                    channel = 4*tower + depth;
                    code = code_of(channel, patterns.stream[tower][crossing][depth]);
                    if (code > 1) entries[channel][code] = {patterns.stream[tower][crossing][depth].factor,
                                                            patterns.stream[tower][crossing][depth].charge};
                end
            end
        end
        words = 0;
        for (channel = 0; channel < 32; channel++) begin
            for (int code_word = 0; code_word < (codes_used[channel] + 1) / 2; code_word++) begin
                axi_post(table_address(channel / 4, {2'(channel % 4), 7'(code_word)}),
                         {entries[channel][2*code_word + 1], entries[channel][2*code_word]});
                words++;
            end
        end
        axi_wait_posted();
        $display("pulse patterns take %0d crossings and %0d table words", length, words);

        set_mask(1'b0);
        wait_crossings(6);
        for (int crossing = 0; crossing < length; crossing++) begin
            request = traffic_request();
            request.explicit_mask = '1;
            for (int tower = 0; tower < 8; tower++) begin
                for (int depth = 0; depth < 4; depth++) begin
                    channel = 4*tower + depth;
                    request.code[channel] = code_of(channel, patterns.stream[tower][crossing][depth]);
                    request.tdc[channel] = patterns.stream[tower][crossing][depth].tdc;
                end
            end
            queue_crossing(request);
        end
        wait_queue_empty();
        wait_crossings(14);

        for (int partition = 0; partition < 4; partition++) begin
            if (prompt_seen[partition][0] == 0 || prompt_seen[partition][1] == 0
                    || delayed_seen[partition][0] == 0 || delayed_seen[partition][1] == 0)
                fail($sformatf("partition %0d did not see both values of the prompt and delayed bits", partition));
            for (int k = 0; k < ef_thresholds; k++) begin
                if (ef_one_seen[partition][k] == 0 || ef_zero_seen[partition][k] == 0)
                    fail($sformatf("partition %0d did not see both values of EF bit %0d", partition, k));
            end
        end
        $display("peaks expected %0d", peaks_expected);
    endtask

    // reference model cases
    logic [31:0]  case_tables [4096];
    logic [7:0]   case_map [32];
    logic [31:0]  case_pcfg [64];
    logic [135:0] case_links [4 * (CASE_CROSSINGS + 2)];

    function automatic link_crossing_t raw_case_crossing(int crossing);
        link_crossing_t pins;
        for (int link = 0; link < 4; link++) begin
            pins.word0[link] = case_links[4*crossing + link][63:0];
            pins.word1[link] = case_links[4*crossing + link][127:64];
            pins.valid0[link] = case_links[4*crossing + link][128];
            pins.valid1[link] = case_links[4*crossing + link][129];
        end
        return pins;
    endfunction

    function automatic bit file_present(string name);
        int handle;
        handle = $fopen(name, "r");
        if (handle == 0) return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    task automatic run_case(input string name);
        string             prefix;
        string             files [5];
        bit                missing;
        crossing_request_t request;
        link_crossing_t    pins;
        bit                used [4096];
        int                bank;
        int                word;

        prefix = {"tests/cases/", name};
        files = '{{prefix, "_tables.hex"}, {prefix, "_map.hex"}, {prefix, "_pcfg.hex"}, {prefix, "_links.hex"},
                  {prefix, "_expect.hex"}};
        missing = 1'b0;
        foreach (files[i]) begin
            if (!file_present(files[i])) begin
                fail($sformatf("reference case file %s is missing", files[i]));
                missing = 1'b1;
            end
        end
        if (missing) return;
        foreach (case_tables[i]) case_tables[i] = 'x;
        foreach (case_map[i]) case_map[i] = 'x;
        foreach (case_pcfg[i]) case_pcfg[i] = 'x;
        foreach (case_links[i]) case_links[i] = 'x;
        foreach (case_expect[i]) case_expect[i] = 'x;
        $readmemh(files[0], case_tables);
        $readmemh(files[1], case_map);
        $readmemh(files[2], case_pcfg);
        $readmemh(files[3], case_links);
        $readmemh(files[4], case_expect);
        if ($isunknown(case_tables[4095]) || $isunknown(case_map[31]) || $isunknown(case_pcfg[63])
                || $isunknown(case_links[4 * (CASE_CROSSINGS + 2) - 1]) || $isunknown(case_expect[CASE_CROSSINGS - 1])) begin
            fail($sformatf("reference case %s has short files", name));
            return;
        end

        // load while the links are invalid
        idle_kind = REQUEST_INVALID;
        set_mask(1'b1);
        // only words that an unflagged crossing looks up can change a primitive
        for (int line = 0; line < 4096; line++) used[line] = 1'b0;
        for (int crossing = 0; crossing < CASE_CROSSINGS + 2; crossing++) begin
            pins = raw_case_crossing(crossing);
            if (judge_crossing(pins) != 0) continue;
            for (int channel = 0; channel < 32; channel++)
                used[128 * channel + int'(pins.word0[channel / 8][8*(channel % 8) + 1 +: 7])] = 1'b1;
        end
        for (int line = 0; line < 4096; line++) begin
            bank = line / 512;
            word = line % 512;
            if (!used[line] || (table_known[bank][word] && table_model[bank][word] == case_tables[line])) continue;
            axi_post(table_address(bank, 9'(word)), case_tables[line]);
        end
        for (int slot = 0; slot < 32; slot++) axi_post(MAP_BASE + 16'(4 * slot), {24'b0, case_map[slot]});
        for (int line = 0; line < 64; line++) axi_post(pcfg_address(line / 16, line % 16), case_pcfg[line]);
        axi_wait_posted();
        set_mask(1'b0);
        wait_crossings(16);

        case_name = name;
        case_compared = 0;
        case_first_crossing = -1;
        case_active = 1'b1;
        for (int crossing = 0; crossing < CASE_CROSSINGS + 2; crossing++) begin
            request = invalid_request();
            request.kind = REQUEST_RAW;
            request.raw = raw_case_crossing(crossing);
            if (crossing == 0) request.tag = 16'hFFFF;
            queue_crossing(request);
        end
        wait_queue_empty();
        wait_crossings(14);
        case_active = 1'b0;
        if (case_compared != CASE_CROSSINGS)
            fail($sformatf("case %s: %0d of %0d crossings compared", name, case_compared, CASE_CROSSINGS));
        $display("case %s: %0d crossings compared", name, case_compared);
    endtask

    task automatic run_model_cases();
        start_up();
        detect_ef_thresholds();
        run_case("random");
        run_case("errors");
        run_case("extremes");
    endtask

    // resets
    task automatic configure_and_run(input int crossings);
        logic [4:0] map [32];
        random_map(map);
        write_map(map);
        for (int partition = 0; partition < 4; partition++) random_partition_config(partition);
        set_mask(1'b0);
        wait_crossings(crossings);
    endtask

    task automatic align_to_phase(input int phase);
        do @(drive_event); while (edge_index % 2 != phase);
    endtask

    // first access after a core reset, issued in the cycle it ends
    task automatic core_reset_with_access(input int length, input bit check_all);
        logic [31:0] data;
        core_reset_pulse(length);
        axi_read(CTRL_ADDR, data);
        if (data !== 32'h1) fail($sformatf("first read after the core reset: CTRL %08h", data));
        check_registers(check_all);
        check_known_tables(4);
    endtask

    task automatic run_resets();
        transfer_t   result;
        transfer_t   other;
        logic [15:0] address;
        logic [31:0] value;
        logic [31:0] previous;
        logic [31:0] merged;
        logic [31:0] data;
        logic [3:0]  strobe;
        int          bank;
        int          word;
        int          slot;
        int          fall;

        // both at their minimum lengths from power-up, with a read waiting
        fork
            start_up(16, 8);
            begin
                wait_edge(8);
                axi_read(CTRL_ADDR, data);
                if (data !== 32'h1) fail($sformatf("first read after power-up: CTRL %08h", data));
            end
        join
        check_registers(1'b1);
        detect_ef_thresholds();
        plan_tables(4, 8, 60);
        load_plan();
        idle_pulse_permille = 60;

        // rst_n alone in mid-traffic, falling and rising in both cycles of a crossing
        for (int trial = 0; trial < 4; trial++) begin
            configure_and_run(24);
            align_to_phase(trial % 2);
            core_reset_with_access(16 + trial / 2, trial < 2);
        end

        // rst_n in each cycle of a table write and of a table read
        for (int offset = 0; offset < 14; offset++) begin
            bank = random_below(8);
            word = random_below(512);
            if (!table_known[bank][word]) axi_write(table_address(bank, 9'(word)), next_random());
            address = table_address(bank, 9'(word));
            previous = table_model[bank][word];
            value = next_random();
            strobe = 4'(random_between(1, 15));
            fork
                write_transfer(address, value, strobe, 0, 0, 0, result);
                begin
                    wait_aclk_drive();
                    wait_cycles(offset);
                    fall = edge_index;
                    core_reset_pulse(16);
                    axi_check(CTRL_ADDR);
                end
            join
            for (int byte_number = 0; byte_number < 4; byte_number++)
                merged[8*byte_number +: 8] = strobe[byte_number] ? value[8*byte_number +: 8] : previous[8*byte_number +: 8];
            if (result.response === RESP_OKAY) table_model[bank][word] = merged;
            else if (result.response !== RESP_SLVERR)
                fail($sformatf("table write with rst_n at offset %0d answered %b", offset, result.response));
            if (result.accept_edge > next_aclk_edge(fall + 18) && result.response !== RESP_OKAY)
                fail($sformatf("table write accepted after the core reset answered %b", result.response));
            axi_check(address);
        end
        for (int offset = 0; offset < 14; offset++) begin
            bank = random_below(8);
            word = random_below(512);
            if (!table_known[bank][word]) axi_write(table_address(bank, 9'(word)), next_random());
            address = table_address(bank, 9'(word));
            slot = random_below(32);
            fork
                read_transfer(address, 0, 0, result);
                begin
                    wait_aclk_drive();
                    wait_cycles(offset);
                    core_reset_pulse(16);
                    axi_write(MAP_BASE + 16'(4 * slot), 32'(31 - slot));
                    axi_check(MAP_BASE + 16'(4 * slot));
                end
            join
            if (result.response === RESP_OKAY) check_read_data(address, result);
            else if (result.response !== RESP_SLVERR || result.data !== 32'h0)
                fail($sformatf("table read with rst_n at offset %0d answered %b with %08h", offset, result.response,
                               result.data));
        end

        // axi_rst_n alone in mid-traffic
        for (int trial = 0; trial < 2; trial++) begin
            configure_and_run(16);
            align_to_phase(trial);
            axi_reset_pulse(8);
            axi_check(MAP_BASE + 16'(4 * random_below(32)));
            axi_check(CTRL_ADDR);
            check_registers(1'b0);
            wait_crossings(20);
            set_mask(1'b1);
        end

        // axi_rst_n in each cycle of a map write, a table write and a read
        for (int offset = 0; offset < 14; offset++) begin
            if (offset % 2 == 0) begin
                slot = random_below(32);
                address = MAP_BASE + 16'(4 * slot);
                previous = {27'b0, map_model[slot]};
                value = next_random();
                merged = {27'b0, value[4:0]};
                strobe = 4'hF;
            end else begin
                bank = random_below(8);
                word = random_below(512);
                if (!table_known[bank][word]) axi_write(table_address(bank, 9'(word)), next_random());
                address = table_address(bank, 9'(word));
                previous = table_model[bank][word];
                value = next_random();
                strobe = 4'(random_between(1, 15));
                for (int byte_number = 0; byte_number < 4; byte_number++)
                    merged[8*byte_number +: 8] = strobe[byte_number] ? value[8*byte_number +: 8]
                                                                     : previous[8*byte_number +: 8];
            end
            fork
                write_transfer(address, value, strobe, 0, 0, 0, result);
                begin
                    wait_aclk_drive();
                    wait_cycles(offset);
                    axi_reset_pulse(8);
                end
            join
            if (result.completed && result.response !== RESP_OKAY)
                fail($sformatf("write with axi_rst_n at offset %0d answered %b", offset, result.response));
            read_transfer(address, 0, 0, other);
            if (other.response !== RESP_OKAY || (other.data !== previous && other.data !== merged))
                fail($sformatf("write cut by axi_rst_n at offset %0d left %08h (old %08h, written %08h)", offset,
                               other.data, previous, merged));
            if (!result.accepted && other.data !== previous)
                fail($sformatf("write refused before axi_rst_n at offset %0d still changed %04h", offset, address));
            if (address_region(address) == REGION_MAP) map_model[slot] = other.data[4:0];
            else table_model[bank][word] = other.data;
        end
        for (int offset = 0; offset < 14; offset++) begin
            address = MAP_BASE + 16'(4 * random_below(32));
            fork
                read_transfer(address, 0, 0, result);
                begin
                    wait_aclk_drive();
                    wait_cycles(offset);
                    axi_reset_pulse(8);
                end
            join
            if (result.completed) check_read_data(address, result);
            axi_check(address);
        end

        // both together in mid-traffic and in a table write
        for (int trial = 0; trial < 2; trial++) begin
            configure_and_run(16);
            align_to_phase(trial);
            both_reset_pulse(16, 8);
            axi_check(CTRL_ADDR);
            check_registers(1'b1);
            check_known_tables(4);
        end
        for (int offset = 0; offset < 8; offset++) begin
            bank = random_below(8);
            word = random_below(512);
            if (!table_known[bank][word]) axi_write(table_address(bank, 9'(word)), next_random());
            address = table_address(bank, 9'(word));
            previous = table_model[bank][word];
            value = next_random();
            fork
                write_transfer(address, value, 4'hF, 0, 0, 0, result);
                begin
                    wait_aclk_drive();
                    wait_cycles(offset);
                    both_reset_pulse(16, 8);
                end
            join
            read_transfer(address, 0, 0, other);
            if (other.response !== RESP_OKAY || (other.data !== previous && other.data !== value))
                fail($sformatf("table write cut by both resets at offset %0d left %08h", offset, other.data));
            table_model[bank][word] = other.data;
            check_registers(1'b0);
        end

        // from a random state: config, faults, a transfer in flight
        for (int trial = 0; trial < 6; trial++) begin
            crossing_request_t faulty;
            logic [4:0]        map [32];
            int                kind;
            random_map(map);
            write_map(map);
            for (int partition = 0; partition < 4; partition++) random_partition_config(partition);
            set_mask(1'(random_below(2)));
            faulty = traffic_request(100);
            faulty.crc_links[random_below(4)] = 1'b1;
            faulty.missing0_links[random_below(4)] = 1'b1;
            queue_crossing(faulty);
            wait_crossings(random_between(12, 30));
            kind = trial % 3;
            address = MAP_BASE + 16'(4 * random_below(32));
            fork
                read_transfer(address, random_below(3), random_below(3), result);
                begin
                    wait_cycles(random_between(0, 9));
                    case (kind)
                        0: core_reset_pulse(16 + random_below(3));
                        1: axi_reset_pulse(8 + random_below(3));
                        default: both_reset_pulse(16 + random_below(3), 8 + random_below(3));
                    endcase
                end
            join
            if (kind != 1) begin
                axi_check(CTRL_ADDR);
                check_registers(1'b0);
                check_known_tables(2);
            end else begin
                axi_check(address);
            end
            set_mask(1'b1);
        end
        configure_and_run(30);
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        void'($value$plusargs("seed=%d", seed));
        rng.state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
        if (rng.state == 0) rng.state = 1;
        for (int index = 0; index < RING; index++) begin
            model_crossing[index] = -1;
            expect_crossing[index] = -1;
            observed_crossing[index] = -1;
            error_ring[index] = 1;
            unknown_ring[index] = 1'b0;
        end
        for (int bank = 0; bank < 8; bank++)
            for (int word = 0; word < 512; word++) begin
                table_model[bank][word] = '0;
                table_known[bank][word] = 1'b0;
            end
        default_configuration();
        for (int partition = 0; partition < 4; partition++)
            for (int k = 0; k < MAX_THRESHOLDS; k++) begin
                ef_one_seen[partition][k] = 0;
                ef_zero_seen[partition][k] = 0;
            end
        background_words.push_back(7'h00);
        pulse_words.push_back(7'h01);
        case (test_name)
            "link_errors": watchdog_cycles = 200000;
            "model_cases": watchdog_cycles = 120000;
            default: watchdog_cycles = 80000;
        endcase
        $display("test %s, seed %0d, clock period %.3f ns", test_name, seed, period_ns);

        case (test_name)
            "workload", "route", "tables", "resets", "link_errors", "config_writes", "pulses", "model_cases":
                test_started = 1'b1;
            default: begin
                fail($sformatf("unknown test %s", test_name));
                finish_run();
            end
        endcase
    end

    // one process for each run keeps the generated code of each apart
    initial begin
        wait (test_started);
        if (test_name == "workload") begin
            run_workload();
            finish_run();
        end
    end

    initial begin
        wait (test_started);
        if (test_name == "route") begin
            run_route();
            finish_run();
        end
    end

    initial begin
        wait (test_started);
        if (test_name == "tables") begin
            run_tables();
            finish_run();
        end
    end

    initial begin
        wait (test_started);
        if (test_name == "resets") begin
            run_resets();
            finish_run();
        end
    end

    initial begin
        wait (test_started);
        if (test_name == "link_errors") begin
            run_link_errors();
            finish_run();
        end
    end

    initial begin
        wait (test_started);
        if (test_name == "config_writes") begin
            run_config_writes();
            finish_run();
        end
    end

    initial begin
        wait (test_started);
        if (test_name == "pulses") begin
            run_pulses();
            finish_run();
        end
    end

    initial begin
        wait (test_started);
        if (test_name == "model_cases") begin
            run_model_cases();
            finish_run();
        end
    end

endmodule

