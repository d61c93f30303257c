`timescale 1ns / 1ps

module gila_tpg_mode_tb;

    import gila_tpg_bench_pkg::*;

    localparam real DRIVE_DELAY      = 1.0;
    localparam real SAMPLE_MARGIN    = 0.5;
    localparam int  TRANSFER_TIMEOUT = 200;
    localparam int  REPORT_LIMIT     = 40;
    localparam int  NEVER            = 1 << 30;

    string test_name = "bypass";
    int    seed = 1;
    real   period_ns = 12.475;
    real   half_period = 6.2375;

    // pins
    logic             clk = 1'b0;
    logic             bx_phase = 1'b1;
    logic             rst_n = 1'b0;
    logic             axi_rst_n = 1'b0;
    logic             test_mode = 1'b0;
    logic [3:0][63:0] link_data = '0;
    logic [3:0]       link_valid = '0;
    logic [63:0]      tp_data;
    logic             tp_valid;
    logic [15:0]      awaddr = '0;
    logic             awvalid = 1'b0;
    logic             awready;
    logic [31:0]      wdata = '0;
    logic [3:0]       wstrb = 4'hF;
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
        .test_mode    (test_mode),
        .scan_in      (5'b00000),
        .scan_out     (scan_out)
    );

    // clock
    // inputs change at drive_event, just after a rising edge, and outputs are
    // sampled at sample_event, just before the next one. Crossings start at
    // even edges, which are the aclk edges.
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

    task automatic wait_cycles(int cycles);
        repeat (cycles) @(drive_event);
    endtask

    task automatic wait_aclk_drive();
        do @(drive_event); while (edge_index % 2 != 0);
    endtask

    task automatic wait_aclk_sample();
        do @(sample_event); while (edge_index % 2 != 1);
    endtask

    int error_count = 0;

    function automatic void fail(string message);
        error_count++;
        if (error_count <= REPORT_LIMIT) $display("FAIL cycle %0d: %s", edge_index, message);
        if (error_count == REPORT_LIMIT) $display("further failures are counted only");
    endfunction

    bench_random rng = new(32'hBB67_AE85);

    // links
    // crossing numbers with a single bit set are never sent, because a
    // register that left reset with one wrong bit would then match a crossing
    logic [7:0] crossing_number = 8'h00;
    int         link0_edge [$];
    logic [7:0] link0_number [$];

    function automatic logic [7:0] next_crossing_number(logic [7:0] number);
        do number++; while ($countones(number) == 1);
        return number;
    endfunction

    initial begin
        link_crossing_t   crossing;
        logic [31:0][7:0] code;
        logic [31:0][5:0] tdc;

        crossing = '0;
        forever begin
            @(drive_event);
            if (edge_index % 2 == 0) begin
                for (int channel = 0; channel < 32; channel++) begin
                    code[channel] = 8'(rng.next());
                    tdc[channel] = 6'(rng.next());
                end
                crossing_number = next_crossing_number(crossing_number);
                crossing = build_crossing(code, tdc, crossing_number);
                link0_edge.push_back(edge_index);
                link0_number.push_back(crossing_number);
                if (link0_edge.size() > 256) begin
                    void'(link0_edge.pop_front());
                    void'(link0_number.pop_front());
                end
                link_data = crossing.word0;
                link_valid = crossing.valid0;
                bx_phase = 1'b1;
            end else begin
                link_data = crossing.word1;
                link_valid = crossing.valid1;
                bx_phase = 1'b0;
            end
        end
    end

    // output and ready checks
    int  ready_low_from = NEVER;
    int  ready_low_to = -1;
    int  valid_low_from = NEVER;
    int  valid_low_to = -1;
    int  monitor_from = NEVER;
    bit  check_all_readies = 1'b1;
    bit  mask_set = 1'b1;
    int  held_cycles = 0;

    initial begin
        logic previous_valid;
        previous_valid = 1'b0;
        forever begin
            @(sample_event);
            if (edge_index >= monitor_from) begin
                if (edge_index % 2 == 1 && tp_valid !== previous_valid)
                    fail("tp_valid differs between the two words of a crossing");
                if (tp_valid !== 1'b0 && edge_index >= valid_low_from && edge_index <= valid_low_to)
                    fail("tp_valid high while the core is in reset or refilling after it");
                if (tp_valid === 1'b1 && mask_set && tp_data !== 64'h0)
                    fail($sformatf("primitives %016h sent while the trigger mask is set", tp_data));
                if (edge_index % 2 == 1 && edge_index + 1 >= ready_low_from && edge_index + 1 <= ready_low_to) begin
                    held_cycles++;
                    if (arready !== 1'b0 || (check_all_readies && (awready !== 1'b0 || wready !== 1'b0)))
                        fail($sformatf("ready high at aclk edge %0d while the slave must refuse transfers (aw %b w %b ar %b)",
                                       edge_index + 1, awready, wready, arready));
                end
            end
            previous_valid = tp_valid;
        end
    end

    // AXI master, one transfer at a time, started just after an aclk edge
    int transfers = 0;

    task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
        bit aw_done;
        bit w_done;
        bit accepted;
        int cycles;

        aw_done = 1'b0;
        w_done = 1'b0;
        accepted = 1'b0;
        response = 2'bxx;
        awaddr = address;
        wdata = data;
        wstrb = 4'hF;
        awvalid = 1'b1;
        wvalid = 1'b1;
        bready = 1'b1;
        for (cycles = 0; cycles < TRANSFER_TIMEOUT; cycles++) begin
            wait_aclk_sample();
            if (accepted && bvalid === 1'b1) begin
                response = bresp;
                break;
            end
            if (awready === 1'b1) aw_done = 1'b1;
            if (wready === 1'b1) w_done = 1'b1;
            accepted = aw_done && w_done;
            wait_aclk_drive();
            awvalid = !aw_done;
            wvalid = !w_done;
        end
        wait_aclk_drive();
        awvalid = 1'b0;
        wvalid = 1'b0;
        transfers++;
        if (cycles == TRANSFER_TIMEOUT)
            fail($sformatf("write to %04h %s", address, accepted ? "got no response" : "was never accepted"));
    endtask

    task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                            output int accept_edge);
        bit accepted;
        int cycles;

        accepted = 1'b0;
        accept_edge = -1;
        data = 'x;
        response = 2'bxx;
        araddr = address;
        arvalid = 1'b1;
        rready = 1'b1;
        for (cycles = 0; cycles < TRANSFER_TIMEOUT; cycles++) begin
            wait_aclk_sample();
            if (accepted && rvalid === 1'b1) begin
                data = rdata;
                response = rresp;
                break;
            end
            if (arready === 1'b1) begin
                accepted = 1'b1;
                accept_edge = edge_index + 1;
            end
            wait_aclk_drive();
            arvalid = !accepted;
        end
        wait_aclk_drive();
        arvalid = 1'b0;
        transfers++;
        if (cycles == TRANSFER_TIMEOUT)
            fail($sformatf("read of %04h %s", address, accepted ? "got no response" : "was never accepted"));
    endtask

    task automatic write_okay(input logic [15:0] address, input logic [31:0] data);
        logic [1:0] response;
        axi_write(address, data, response);
        if (response !== RESP_OKAY) fail($sformatf("write to %04h answered %b", address, response));
    endtask

    task automatic read_expect(input logic [15:0] address, input logic [31:0] expected);
        logic [31:0] data;
        logic [1:0]  response;
        int          accept_edge;
        axi_read(address, data, response, accept_edge);
        if (response !== RESP_OKAY) fail($sformatf("read of %04h answered %b", address, response));
        else if (data !== expected) fail($sformatf("read of %04h returned %08h, expected %08h", address, data, expected));
    endtask

    // LAST_BX holds zero or the number of a crossing that arrived since the reset fell
    function automatic bit last_bx_allowed(logic [31:0] data, int fall_edge);
        if (data === 32'h0) return 1'b1;
        foreach (link0_edge[i]) begin
            if (link0_edge[i] >= fall_edge - 2 && data === {24'h0, link0_number[i]}) return 1'b1;
        end
        return 1'b0;
    endfunction

    // reset pins
    // the pins fall just after aclk edge e or e + 1. The slave may still take
    // a transfer at e + 2, where it registers the reset, so the read that the
    // reset must hold off is presented from e + 2.
    int resets_done = 0;

    task automatic reset_with_held_read(input bit core, input bit slave, input logic [15:0] address,
                                        input int core_length, input int slave_length, output logic [31:0] data,
                                        output logic [1:0] response, output int fall_edge, output int accept_edge,
                                        output int release_edge);
        int start;
        int fall;
        int core_rise;
        int slave_rise;

        start = edge_index;
        fall = start + rng.below(2);
        core_rise = fall + core_length;
        slave_rise = fall + slave_length;
        release_edge = fall;
        if (core && core_rise > release_edge) release_edge = core_rise;
        if (slave && slave_rise > release_edge) release_edge = slave_rise;
        fall_edge = fall;
        resets_done++;
        fork
            begin
                wait_aclk_drive();
                axi_read(address, data, response, accept_edge);
            end
            begin
                while (edge_index < fall) @(drive_event);
                if (core) rst_n = 1'b0;
                if (slave) axi_rst_n = 1'b0;
                while (edge_index < release_edge) begin
                    @(drive_event);
                    if (core && edge_index == fall + 2) mask_set = 1'b1;
                    if (edge_index == core_rise) rst_n = 1'b1;
                    if (edge_index == slave_rise) axi_rst_n = 1'b1;
                end
                rst_n = 1'b1;
                axi_rst_n = 1'b1;
                ready_low_to = release_edge - release_edge % 2;
                if (core) valid_low_to = release_edge + 19;
            end
        join
    endtask

    // test_mode = 1: both reset pins act on the next edge, with no synchronizer
    task automatic run_bypass();
        logic [31:0] data;
        logic [1:0]  response;
        int          fall;
        int          accepted;
        int          released;
        int          bound;
        int          slot;
        logic [4:0]  source;
        bit          core;
        bit          slave;
        logic [15:0] address;

        test_mode = 1'b1;
        ready_low_from = 4;
        ready_low_to = 18;
        valid_low_from = 2;
        valid_low_to = 38;
        monitor_from = 2;
        wait_cycles(19 + rng.below(2));
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        valid_low_to = edge_index + 19;
        wait_aclk_drive();

        read_expect(CTRL_ADDR, 32'h1);
        read_expect(STATUS_ADDR, 32'h0);
        read_expect(ERRORS_ADDR, 32'h0);

        for (int round = 0; round < 9; round++) begin
            core = round % 3 != 1;
            slave = round % 3 != 0;
            address = (core && round % 2 == 0) ? LAST_BX_ADDR : CTRL_ADDR;

            // a map entry and a clear mask show whether the core was reset
            slot = rng.below(32);
            source = 5'(slot + rng.between(1, 31));
            write_okay(MAP_BASE + 16'(4 * slot), {27'h0, source});
            mask_set = 1'b0;
            write_okay(CTRL_ADDR, 32'h0);
            wait_cycles(rng.below(4));
            wait_aclk_drive();

            // every aclk edge from e + 4 to the last one the pins hold low refuses,
            // and a core reset alone is judged on the read it holds off
            check_all_readies = slave;
            ready_low_from = edge_index + 4;
            ready_low_to = NEVER;
            if (core) begin
                valid_low_from = edge_index + 2;
                valid_low_to = NEVER;
            end
            reset_with_held_read(core, slave, address, rng.between(16, 20), rng.between(8, 12), data, response,
                                 fall, accepted, released);

            // taken at the first or second aclk edge after the pins rise
            bound = released + (released % 2 == 0 ? 2 : 1) + 2;
            if (accepted < 0 || accepted > bound)
                fail($sformatf("read held over the reset taken at edge %0d, pins released after edge %0d",
                               accepted, released));
            if (response !== RESP_OKAY)
                fail($sformatf("read held over the reset answered %b", response));
            else if (address == LAST_BX_ADDR) begin
                if (!last_bx_allowed(data, fall))
                    fail($sformatf("LAST_BX after reset is %08h, neither zero nor a crossing since the reset", data));
            end else if (data !== {31'h0, core})
                fail($sformatf("CTRL after the reset is %08h, expected %0d", data, core));

            read_expect(CTRL_ADDR, {31'h0, core});
            read_expect(MAP_BASE + 16'(4 * slot), core ? 32'(slot) : {27'h0, source});
            if (core) begin
                read_expect(STATUS_ADDR, 32'h0);
                read_expect(ERRORS_ADDR, 32'h0);
            end else begin
                write_okay(CTRL_ADDR, 32'h1);
                mask_set = 1'b1;
            end
        end
    endtask

    // functional mode: a read presented during the reset gets LAST_BX before
    // or after the first crossing updates it, never anything else
    task automatic run_last_bx();
        logic [31:0] data;
        logic [1:0]  response;
        int          fall;
        int          accepted;
        int          released;

        ready_low_from = 10;
        ready_low_to = 22;
        valid_low_from = 14;
        valid_low_to = 40;
        monitor_from = 14;
        wait_cycles(20);
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        wait_aclk_drive();
        read_expect(CTRL_ADDR, 32'h1);

        for (int round = 0; round < 8; round++) begin
            mask_set = 1'b0;
            write_okay(CTRL_ADDR, 32'h0);
            wait_cycles(rng.below(4));

            fall = edge_index;
            rst_n = 1'b0;
            check_all_readies = 1'b0;
            resets_done++;
            ready_low_from = fall + 6;
            ready_low_to = NEVER;
            valid_low_from = fall + 12;
            valid_low_to = NEVER;
            released = fall + rng.between(16, 24);
            fork
                begin
                    wait_cycles(10);
                    wait_aclk_drive();
                    axi_read(LAST_BX_ADDR, data, response, accepted);
                end
                begin
                    while (edge_index < released) @(drive_event);
                    rst_n = 1'b1;
                    mask_set = 1'b1;
                    ready_low_to = released + 2;
                    valid_low_to = released + 19;
                end
            join

            if (accepted <= released)
                fail($sformatf("read of LAST_BX taken at edge %0d, before the reset pin rose after edge %0d",
                               accepted, released));
            if (response !== RESP_OKAY)
                fail($sformatf("read of LAST_BX after the reset answered %b", response));
            else if (!last_bx_allowed(data, fall))
                fail($sformatf("LAST_BX after reset is %08h, neither zero nor a crossing since the reset", data));
            read_expect(CTRL_ADDR, 32'h1);
            read_expect(STATUS_ADDR, 32'h0);
        end
    endtask

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        rng.state = 32'hBB67_AE85 ^ (32'(seed) * 32'h9E37_79B9);
        if (rng.state == 0) rng.state = 1;
        $display("test %s, seed %0d, clock period %.3f ns", test_name, seed, period_ns);

        case (test_name)
            "bypass": run_bypass();
            "last_bx": run_last_bx();
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        wait_cycles(40);
        $display("resets %0d, AXI transfers %0d, refusing aclk edges checked %0d, cycles %0d", resets_done,
                 transfers, held_cycles, edge_index);
        if (error_count == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d failures)", error_count);
        $finish;
    end

    initial begin
        #(period_ns * 40000.0);
        fail("watchdog");
        $display("BENCH FAIL (%0d failures)", error_count);
        $finish;
    end

endmodule
