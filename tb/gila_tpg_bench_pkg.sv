package gila_tpg_bench_pkg;

    // register map
    localparam logic [15:0] CTRL_ADDR    = 16'h4000;
    localparam logic [15:0] STATUS_ADDR  = 16'h4004;
    localparam logic [15:0] ERRORS_ADDR  = 16'h4008;
    localparam logic [15:0] LAST_BX_ADDR = 16'h400C;
    localparam logic [15:0] MAP_BASE     = 16'h4100;
    localparam logic [15:0] PCFG_BASE    = 16'h4200;

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    localparam logic [31:0] TDC_WIN_RESET = 32'h3114_1300;
    localparam logic [31:0] QMIN_RESET    = 32'h0000_0010;
    localparam logic [31:0] TDC_WIN_BITS  = 32'h3F3F_3F3F;
    localparam logic [31:0] QMIN_BITS     = 32'h0000_03FF;
    localparam logic [31:0] EF_BITS       = 32'h0000_FF0F;

    localparam int MAX_THRESHOLDS = 6;

    typedef struct packed {
        logic [5:0] tdc;
        logic [5:0] factor;
        logic [9:0] charge;
    } payload_t;

    typedef struct packed {
        logic [3:0][63:0] word0;
        logic [3:0][63:0] word1;
        logic [3:0]       valid0;
        logic [3:0]       valid1;
    } link_crossing_t;

    // partition configuration as held in PCFG[p]
    typedef logic [15:0][31:0] partition_config_t;

    function automatic logic [7:0] crc_update(logic [7:0] crc, logic data_bit);
        logic feedback;
        feedback = crc[7] ^ data_bit;
        return {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    endfunction

    function automatic logic [7:0] link_crc(logic [63:0] word0, logic [63:0] word1);
        logic [7:0] crc;
        crc = 8'h00;
        for (int i = 63; i >= 0; i--) crc = crc_update(crc, word0[i]);
        for (int i = 55; i >= 0; i--) crc = crc_update(crc, word1[i]);
        return crc;
    endfunction

    // aligner judgement in STATUS bit order: {mismatch, missing[3:0], crc_error[3:0]}
    function automatic logic [8:0] judge_crossing(link_crossing_t pins);
        logic [3:0] missing;
        logic [3:0] crc_error;
        logic       mismatch;
        missing = ~(pins.valid0 & pins.valid1);
        for (int link = 0; link < 4; link++) begin
            crc_error[link] = !missing[link]
                && (link_crc(pins.word0[link], pins.word1[link]) != pins.word1[link][63:56]);
        end
        mismatch = 1'b0;
        if (missing == 4'b0000) begin
            for (int link = 1; link < 4; link++) begin
                if (pins.word1[link][55:48] != pins.word1[0][55:48]) mismatch = 1'b1;
            end
        end
        return {mismatch, missing, crc_error};
    endfunction

    function automatic link_crossing_t build_crossing(logic [31:0][7:0] code, logic [31:0][5:0] tdc,
                                                      logic [7:0] bx);
        link_crossing_t crossing;
        for (int link = 0; link < 4; link++) begin
            for (int channel = 0; channel < 8; channel++) begin
                crossing.word0[link][8*channel +: 8] = code[8*link + channel];
                crossing.word1[link][6*channel +: 6] = tdc[8*link + channel];
            end
            crossing.word1[link][55:48] = bx;
            crossing.word1[link][63:56] = link_crc(crossing.word0[link], crossing.word1[link]);
        end
        crossing.valid0 = 4'hF;
        crossing.valid1 = 4'hF;
        return crossing;
    endfunction

    function automatic logic [8:0] table_word_index(int channel, logic [7:0] code);
        return {2'(channel % 4), code[7:1]};
    endfunction

    function automatic logic [15:0] table_address(int bank, logic [8:0] word);
        return 16'(bank << 11) | 16'(word << 2);
    endfunction

    function automatic payload_t table_entry(logic [31:0] word, logic half, logic [5:0] tdc);
        payload_t payload;
        logic [15:0] entry;
        entry = half ? word[31:16] : word[15:0];
        payload.charge = entry[9:0];
        payload.factor = entry[15:10];
        payload.tdc    = tdc;
        return payload;
    endfunction

    function automatic logic [7:0] compress(int unsigned energy);
        if (energy < 128) return 8'(energy);
        if (energy < 1152) return 8'(128 + (energy - 128) / 16);
        if (energy < 9344) return 8'(192 + (energy - 1152) / 128);
        return 8'd255;
    endfunction

    function automatic int unsigned corrected_sum(int unsigned sum, logic [5:0] factor);
        return (sum * (64 + int'(factor))) / 64;
    endfunction

    // depths of crossings n-1, n, n+1 and n+2
    function automatic logic [15:0] tower_primitive(payload_t [3:0] previous, payload_t [3:0] current,
                                                    payload_t [3:0] following, payload_t [3:0] later,
                                                    partition_config_t settings, int thresholds);
        int unsigned sum_before;
        int unsigned sum_now;
        int unsigned sum_next;
        int unsigned energy;
        int unsigned masked;
        int unsigned corrected [4];
        logic [5:0]  fraction_bits;
        logic        prompt;
        logic        delayed;
        logic [31:0] window;

        sum_before = 0;
        sum_now = 0;
        sum_next = 0;
        energy = 0;
        prompt = 1'b0;
        delayed = 1'b0;
        for (int depth = 0; depth < 4; depth++) begin
            int unsigned sum;
            sum = int'(current[depth].charge) + int'(following[depth].charge);
            sum_before += int'(previous[depth].charge) + int'(current[depth].charge);
            sum_now += sum;
            sum_next += int'(following[depth].charge) + int'(later[depth].charge);
            corrected[depth] = corrected_sum(sum, current[depth].factor);
            energy += corrected[depth];
            window = settings[depth];
            if (current[depth].charge >= settings[4][9:0]) begin
                if (window[5:0] <= current[depth].tdc && current[depth].tdc <= window[13:8]) prompt = 1'b1;
                if (window[21:16] <= current[depth].tdc && current[depth].tdc <= window[29:24]) delayed = 1'b1;
            end
        end

        if (!(sum_now >= sum_before && sum_now > sum_next)) return 16'h0000;

        fraction_bits = 6'b0;
        for (int k = 0; k < thresholds && k < MAX_THRESHOLDS; k++) begin
            masked = 0;
            for (int depth = 0; depth < 4; depth++) begin
                if (settings[8 + k][depth]) masked += corrected[depth];
            end
            fraction_bits[k] = (masked > 0) && (256 * masked >= int'(settings[8 + k][15:8]) * energy);
        end
        return {compress(energy), delayed, prompt, fraction_bits};
    endfunction

    typedef enum logic [1:0] {
        REQUEST_TRAFFIC,
        REQUEST_INVALID,
        REQUEST_RAW
    } request_kind_t;

    typedef struct packed {
        request_kind_t     kind;
        logic [9:0]        pulse_permille;
        logic [31:0]       pulse_mask;
        logic [31:0]       explicit_mask;
        logic [31:0][7:0]  code;
        logic [31:0][5:0]  tdc;
        logic [3:0]        crc_links;
        logic [3:0]        missing0_links;
        logic [3:0]        missing1_links;
        logic [3:0]        bx_links;
        logic [3:0]        delay_write;
        logic [3:0]        delay_value;
        link_crossing_t    raw;
        logic [15:0]       tag;
    } crossing_request_t;

    typedef struct {
        logic [1:0]  response;
        logic [31:0] data;
        int          accept_edge;
        int          response_edge;
        bit          accepted;
        bit          completed;
    } transfer_t;

    typedef struct {
        logic [15:0] address;
        logic [31:0] data;
        logic [3:0]  strobe;
        int          address_delay;
        int          data_delay;
        int          response_delay;
        bit          check;
        bit          pair;
        bit          stream;
        logic [15:0] second_address;
        logic [31:0] second_data;
    } axi_job_t;

    // Helpers called from many places are class methods, because Verilator
    // inlines module functions and tasks at every call and the bench then
    // takes many minutes to compile.
    class bench_requests;
        static function crossing_request_t traffic_request(int pulse_permille = 0);
            crossing_request_t request;
            request = '0;
            request.kind = REQUEST_TRAFFIC;
            request.pulse_permille = 10'(pulse_permille);
            return request;
        endfunction

        static function crossing_request_t invalid_request();
            crossing_request_t request;
            request = '0;
            request.kind = REQUEST_INVALID;
            return request;
        endfunction
    endclass

    // transfers waiting for the channel processes, and their results by ticket
    class axi_job_queue;
        axi_job_t  writes [$];
        axi_job_t  reads [$];
        int        write_tickets = 0;
        int        writes_finished = 0;
        int        read_tickets = 0;
        int        reads_finished = 0;
        transfer_t write_results [int];
        transfer_t pair_results [int];
        transfer_t read_results [int];

        function int submit_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, int address_delay,
                                  int data_delay, int response_delay, bit check);
            axi_job_t job;
            job.address = address;
            job.data = data;
            job.strobe = strobe;
            job.address_delay = address_delay;
            job.data_delay = data_delay;
            job.response_delay = response_delay;
            job.check = check;
            job.pair = 1'b0;
            job.stream = 1'b0;
            job.second_address = '0;
            job.second_data = '0;
            writes.push_back(job);
            write_tickets++;
            return write_tickets - 1;
        endfunction

        function int submit_pair(logic [15:0] first_address, logic [31:0] first_data, logic [15:0] second_address,
                                 logic [31:0] second_data);
            int ticket;
            ticket = submit_write(first_address, first_data, 4'hF, 0, 0, 0, 1'b0);
            writes[writes.size() - 1].pair = 1'b1;
            writes[writes.size() - 1].second_address = second_address;
            writes[writes.size() - 1].second_data = second_data;
            return ticket;
        endfunction

        // checked write that may start before the previous one is answered
        function void submit_stream(logic [15:0] address, logic [31:0] data);
            void'(submit_write(address, data, 4'hF, 0, 0, 0, 1'b1));
            writes[writes.size() - 1].stream = 1'b1;
        endfunction

        function int submit_read(logic [15:0] address, int address_delay, int response_delay, bit check);
            axi_job_t job;
            job.address = address;
            job.data = '0;
            job.strobe = '0;
            job.address_delay = address_delay;
            job.data_delay = 0;
            job.response_delay = response_delay;
            job.check = check;
            job.pair = 1'b0;
            job.stream = 1'b0;
            job.second_address = '0;
            job.second_data = '0;
            reads.push_back(job);
            read_tickets++;
            return read_tickets - 1;
        endfunction

        function transfer_t take_write(int ticket);
            transfer_t result;
            result = write_results[ticket];
            write_results.delete(ticket);
            return result;
        endfunction

        function void drop_write(int ticket);
            write_results.delete(ticket);
        endfunction

        function transfer_t take_pair(int ticket);
            transfer_t result;
            result = pair_results[ticket];
            pair_results.delete(ticket);
            return result;
        endfunction

        function transfer_t take_read(int ticket);
            transfer_t result;
            result = read_results[ticket];
            read_results.delete(ticket);
            return result;
        endfunction
    endclass

    class bench_random;
        int unsigned state;

        function new(int unsigned seed);
            state = (seed == 0) ? 32'h1 : seed;
        endfunction

        function int unsigned next();
            state ^= state << 13;
            state ^= state >> 17;
            state ^= state << 5;
            return state;
        endfunction

        function int below(int limit);
            return int'(next() % limit);
        endfunction

        function int between(int low, int high);
            return low + below(high - low + 1);
        endfunction

        function int delay(bit jitter);
            if (!jitter || below(8) < 5) return 0;
            return between(1, 2);
        endfunction
    endclass

    // pulse shapes for one tower at a time, each followed by three quiet crossings
    class pulse_patterns;
        bench_random    random;
        payload_t [3:0] stream [8][1024];
        int             length [8];
        payload_t [3:0] pattern [$];
        int             unsolved [$];

        function new(bench_random source);
            random = source;
            for (int tower = 0; tower < 8; tower++) length[tower] = 0;
        endfunction

        function payload_t sample(int charge, int factor, int tdc);
            payload_t value;
            value.charge = 10'(charge);
            value.factor = 6'(factor);
            value.tdc = 6'(tdc);
            return value;
        endfunction

        function payload_t quiet_sample();
            return sample(0, 0, random.below(64));
        endfunction

        function void commit(int tower);
            payload_t [3:0] quiet;
            foreach (pattern[i]) begin
                stream[tower][length[tower]] = pattern[i];
                length[tower]++;
            end
            repeat (3) begin
                for (int depth = 0; depth < 4; depth++) quiet[depth] = quiet_sample();
                stream[tower][length[tower]] = quiet;
                length[tower]++;
            end
            pattern.delete();
        endfunction

        function void push_depths(int charge0, int charge1, int charge2, int charge3, int factor);
            payload_t [3:0] crossing;
            crossing[0] = sample(charge0, factor, random.below(64));
            crossing[1] = sample(charge1, factor, random.below(64));
            crossing[2] = sample(charge2, factor, random.below(64));
            crossing[3] = sample(charge3, factor, random.below(64));
            pattern.push_back(crossing);
        endfunction

        // one depth sequence, other depths quiet
        function void single_depth(int tower, int depth, int count, int charge0, int charge1, int charge2,
                                             int charge3, int factor);
            payload_t [3:0] crossing;
            int             charges [4];
            charges[0] = charge0;
            charges[1] = charge1;
            charges[2] = charge2;
            charges[3] = charge3;
            for (int i = 0; i < count; i++) begin
                for (int other = 0; other < 4; other++) crossing[other] = quiet_sample();
                crossing[depth] = sample(charges[i], factor, random.below(64));
                pattern.push_back(crossing);
            end
            commit(tower);
        endfunction

        // charge and factor whose corrected value is exactly the target
        function bit solve_corrected(int target, int samples, output int charge, output int factor);
            int start;
            start = random.below(64);
            for (int step = 0; step < 64; step++) begin
                factor = (start + step) % 64;
                charge = (target * 64 + samples * (64 + factor) - 1) / (samples * (64 + factor));
                if (charge <= 1023 && (samples * charge * (64 + factor)) / 64 == target) return 1'b1;
            end
            return 1'b0;
        endfunction

        // E at a peak built from equal neighbours on all depths
        function void energy_target(int tower, int target);
            int charge [4];
            int factor [4];
            int share;
            int left;
            payload_t [3:0] crossing;
            bit solved;

            left = target;
            solved = 1'b1;
            for (int depth = 0; depth < 4; depth++) begin
                share = (depth == 3) ? left : left / (4 - depth) + (target > 16000 ? 0 : random.between(-3, 3));
                if (share < 0) share = 0;
                if (!solve_corrected(share, 2, charge[depth], factor[depth])) solved = 1'b0;
                left -= share;
            end
            if (!solved) begin
                unsolved.push_back(target);
                return;
            end
            repeat (2) begin
                for (int depth = 0; depth < 4; depth++) crossing[depth] = sample(charge[depth], factor[depth], random.below(64));
                pattern.push_back(crossing);
            end
            commit(tower);
        endfunction

        function void window_edges(int tower, partition_config_t settings);
            int                depth;
            int                edges [$];
            int                qmin;
            qmin = int'(settings[4][9:0]);
            depth = random.below(4);
            edges = {int'(settings[depth][5:0]) - 1, int'(settings[depth][5:0]), int'(settings[depth][13:8]),
                     int'(settings[depth][13:8]) + 1, int'(settings[depth][21:16]) - 1, int'(settings[depth][21:16]),
                     int'(settings[depth][29:24]), int'(settings[depth][29:24]) + 1};
            foreach (edges[i]) begin
                payload_t [3:0] crossing;
                if (edges[i] < 0 || edges[i] > 63) continue;
                for (int other = 0; other < 4; other++) crossing[other] = quiet_sample();
                crossing[depth] = sample(random.below(2) == 0 ? qmin : qmin - 1 + random.below(2) * random.between(1, 400),
                                         random.below(64), edges[i]);
                if (crossing[depth].charge == 0) crossing[depth].charge = 10'(qmin);
                pattern.push_back(crossing);
                commit(tower);
            end
        endfunction

        // 256 M = FRAC E exactly, then one short of it
        function void fraction_edges(int tower, partition_config_t settings, int k);
            int                mask;
            int                fraction;
            int                scale;
            int                in_mask;
            int                out_of_mask;
            int                charge [4];
            int                masked_depths [$];
            int                other_depths [$];
            payload_t [3:0]    crossing;

            mask = int'(settings[8 + k][3:0]);
            fraction = int'(settings[8 + k][15:8]);
            for (int depth = 0; depth < 4; depth++) begin
                if (mask[depth]) masked_depths.push_back(depth);
                else other_depths.push_back(depth);
            end
            if (masked_depths.size() == 0 || other_depths.size() == 0) return;
            for (int variant = 0; variant < 3; variant++) begin
                scale = random.between(1, 3);
                in_mask = fraction * scale;
                out_of_mask = (256 - fraction) * scale + (variant == 1 ? 1 : 0);
                if (variant == 2) in_mask = 0;
                if (in_mask == 0 && out_of_mask == 0) out_of_mask = 40;
                for (int depth = 0; depth < 4; depth++) charge[depth] = 0;
                foreach (masked_depths[i]) charge[masked_depths[i]] = in_mask / masked_depths.size()
                    + (i == 0 ? in_mask % masked_depths.size() : 0);
                foreach (other_depths[i]) charge[other_depths[i]] = out_of_mask / other_depths.size()
                    + (i == 0 ? out_of_mask % other_depths.size() : 0);
                for (int depth = 0; depth < 4; depth++) crossing[depth] = sample(charge[depth], 0, random.below(64));
                pattern.push_back(crossing);
                commit(tower);
            end
        endfunction

        function void build(int tower, partition_config_t settings, int thresholds);
            int levels [$];
            int depth;
            int value;
            int other;

            levels = {1, 15, 16, 17, 127, 128, 129, 500, 1023};
            foreach (levels[i]) single_depth(tower, random.below(4), 1, levels[i], 0, 0, 0, random.below(64));
            single_depth(tower, random.below(4), 1, 1023, 0, 0, 0, 63);
            single_depth(tower, random.below(4), 1, 600, 0, 0, 0, 0);
            repeat (3) begin
                depth = random.below(4);
                value = random.between(20, 1023);
                other = random.between(1, value - 1);
                single_depth(tower, depth, 2, value, value, 0, 0, random.below(64));
                single_depth(tower, depth, 3, value, value, value, 0, random.below(64));
                single_depth(tower, depth, 4, value, value, value, value, random.below(64));
                single_depth(tower, depth, 2, other, value, 0, 0, random.below(64));
                single_depth(tower, depth, 2, value, other, 0, 0, random.below(64));
                single_depth(tower, depth, 3, value, other, value, 0, random.below(64));
                single_depth(tower, depth, 3, value, 0, value, 0, random.below(64));
                single_depth(tower, depth, 4, other, value, value, other, random.below(64));
            end
            push_depths(300, 0, 0, 0, 5);
            push_depths(0, 300, 0, 0, 9);
            commit(tower);
            push_depths(100, 100, 100, 100, 30);
            push_depths(100, 100, 100, 100, 30);
            push_depths(101, 100, 100, 100, 30);
            commit(tower);
            levels = {127, 128, 129, 143, 144, 1151, 1152, 1153, 1279, 1280, 9343, 9344, 9345, 16240};
            foreach (levels[i]) energy_target(tower, levels[i]);
            window_edges(tower, settings);
            for (int k = 0; k < thresholds; k++) fraction_edges(tower, settings, k);
            repeat (6) begin
                push_depths(random.below(600), random.below(600), random.below(600), random.below(600), random.below(64));
                push_depths(random.below(600), random.below(600), random.below(600), random.below(600), random.below(64));
                push_depths(random.below(600), random.below(600), random.below(600), random.below(600), random.below(64));
                commit(tower);
            end
        endfunction
    endclass

endpackage
