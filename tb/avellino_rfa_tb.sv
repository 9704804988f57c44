// avellino_rfa testbench
`timescale 1ns/1ps

module avellino_rfa_tb;

    localparam real PCLK_PERIOD_NS    = 10.0;
    localparam real PCLK_START_NS     = 3.217;
    localparam real CLK_START_NS      = 0.403;
    localparam real CORE_RESET_MIN_NS = 44.5;
    localparam real APB_RESET_MIN_NS  = 40.0;
    localparam int  APB_TIMEOUT       = 200;

    localparam int OP_RELEASE  = 0;
    localparam int OP_ACQUIRE  = 1;
    localparam int OP_WALK_END = 2;
    localparam int OP_RESERVED = 3;

    localparam logic [11:0] ADDR_CTRL        = 12'h000;
    localparam logic [11:0] ADDR_STATUS      = 12'h004;
    localparam logic [11:0] ADDR_SEED_LO     = 12'h008;
    localparam logic [11:0] ADDR_SEED_HI     = 12'h00C;
    localparam logic [11:0] ADDR_CNT_RELEASE = 12'h010;
    localparam logic [11:0] ADDR_CNT_ACQUIRE = 12'h014;
    localparam logic [11:0] ADDR_CNT_NOTICE  = 12'h018;
    localparam logic [11:0] ADDR_CNT_LOOKUP  = 12'h01C;
    localparam logic [11:0] ADDR_CNT_INVAL   = 12'h020;
    localparam logic [11:0] ADDR_CNT_ERROR   = 12'h024;

    localparam logic [31:0] CTRL_FILTER_EN = 32'h1;
    localparam logic [31:0] CTRL_COUNT_EN  = 32'h2;

    typedef struct {
        int op;
        int tag;
        int ctx;
        int scope;
    } command_t;

    typedef struct {
        int ctx;
        int scope;
    } tap_t;

    typedef struct {
        logic [39:0] addr;
        int unsigned accept_edge;
    } notice_record_t;

    typedef struct {
        int          lane;
        logic [39:0] addr;
        int unsigned handshake_edge;
    } lane_record_t;

    // Clocks and resets
    real         period_ns;
    int          period_ps;
    real         drive_delay_ns;
    real         sample_delay_ns;
    logic        clk;
    logic        pclk;
    logic        rst_n;
    logic        presetn;

    // Design ports
    logic [3:0]   l2_lookup_valid;
    logic [3:0]   l2_lookup_ready;
    logic [159:0] l2_lookup_addr;
    logic [3:0]   l2_inval_valid;
    logic [3:0]   l2_inval_ready;
    logic [159:0] l2_inval_addr;
    logic         fn_cmd_valid;
    logic         fn_cmd_ready;
    logic [1:0]   fn_cmd_op;
    logic [7:0]   fn_cmd_tag;
    logic [5:0]   fn_cmd_ctx;
    logic [1:0]   fn_cmd_scope;
    logic         fn_cpl_valid;
    logic         fn_cpl_ready;
    logic [1:0]   fn_cpl_op;
    logic [7:0]   fn_cpl_tag;
    logic         fn_cpl_err;
    logic         fn_online;
    logic         fn_wtap_valid;
    logic [5:0]   fn_wtap_ctx;
    logic [1:0]   fn_wtap_scope;
    logic [1:0]   ln_notice_valid;
    logic [1:0]   ln_notice_ready;
    logic [79:0]  ln_notice_addr;
    logic         ln_ack_valid;
    logic [5:0]   ln_ack_ctx;
    logic [1:0]   ln_ack_scope;
    logic [3:0]   ln_ack_count;
    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [11:0]  apb_paddr;
    logic [31:0]  apb_pwdata;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         scan_en;
    logic [8:0]   scan_in;
    logic [8:0]   scan_out;

    avellino_rfa dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .pclk            (pclk),
        .presetn         (presetn),
        .l2_lookup_valid (l2_lookup_valid),
        .l2_lookup_ready (l2_lookup_ready),
        .l2_lookup_addr  (l2_lookup_addr),
        .l2_inval_valid  (l2_inval_valid),
        .l2_inval_ready  (l2_inval_ready),
        .l2_inval_addr   (l2_inval_addr),
        .fn_cmd_valid    (fn_cmd_valid),
        .fn_cmd_ready    (fn_cmd_ready),
        .fn_cmd_op       (fn_cmd_op),
        .fn_cmd_tag      (fn_cmd_tag),
        .fn_cmd_ctx      (fn_cmd_ctx),
        .fn_cmd_scope    (fn_cmd_scope),
        .fn_cpl_valid    (fn_cpl_valid),
        .fn_cpl_ready    (fn_cpl_ready),
        .fn_cpl_op       (fn_cpl_op),
        .fn_cpl_tag      (fn_cpl_tag),
        .fn_cpl_err      (fn_cpl_err),
        .fn_online       (fn_online),
        .fn_wtap_valid   (fn_wtap_valid),
        .fn_wtap_ctx     (fn_wtap_ctx),
        .fn_wtap_scope   (fn_wtap_scope),
        .ln_notice_valid (ln_notice_valid),
        .ln_notice_ready (ln_notice_ready),
        .ln_notice_addr  (ln_notice_addr),
        .ln_ack_valid    (ln_ack_valid),
        .ln_ack_ctx      (ln_ack_ctx),
        .ln_ack_scope    (ln_ack_scope),
        .ln_ack_count    (ln_ack_count),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    rfa_ref_model model (
        .clk             (clk),
        .pclk            (pclk),
        .rst_n           (rst_n),
        .presetn         (presetn),
        .l2_lookup_valid (l2_lookup_valid),
        .l2_lookup_ready (l2_lookup_ready),
        .l2_lookup_addr  (l2_lookup_addr),
        .l2_inval_valid  (l2_inval_valid),
        .l2_inval_ready  (l2_inval_ready),
        .l2_inval_addr   (l2_inval_addr),
        .fn_cmd_valid    (fn_cmd_valid),
        .fn_cmd_ready    (fn_cmd_ready),
        .fn_cmd_op       (fn_cmd_op),
        .fn_cmd_tag      (fn_cmd_tag),
        .fn_cmd_ctx      (fn_cmd_ctx),
        .fn_cmd_scope    (fn_cmd_scope),
        .fn_cpl_valid    (fn_cpl_valid),
        .fn_cpl_ready    (fn_cpl_ready),
        .fn_cpl_op       (fn_cpl_op),
        .fn_cpl_tag      (fn_cpl_tag),
        .fn_cpl_err      (fn_cpl_err),
        .fn_online       (fn_online),
        .fn_wtap_valid   (fn_wtap_valid),
        .fn_wtap_ctx     (fn_wtap_ctx),
        .fn_wtap_scope   (fn_wtap_scope),
        .ln_notice_valid (ln_notice_valid),
        .ln_notice_ready (ln_notice_ready),
        .ln_notice_addr  (ln_notice_addr),
        .ln_ack_valid    (ln_ack_valid),
        .ln_ack_ctx      (ln_ack_ctx),
        .ln_ack_scope    (ln_ack_scope),
        .ln_ack_count    (ln_ack_count),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr)
    );

    // Run control
    string       test_name;
    int unsigned watchdog_edges;
    int unsigned edge_count;
    int unsigned pclk_count;
    event        core_sampled;
    logic [63:0] random_state;

    // Lookup and notice drivers
    logic [39:0] lookup_queue [4][$];
    int          lookup_stream_pct [4];
    int          lookup_stream_bank [4];
    bit          lookup_presented [4];
    logic [39:0] lookup_current [4];
    int unsigned lookups_accepted [4];
    int unsigned lookups_total;
    int unsigned last_lookup_edge [4];
    int          inval_ready_pct [4];
    bit          inval_force_low [4];
    int unsigned invals_total;
    int unsigned last_inval_edge [4];
    logic [39:0] notice_queue [2][$];
    int          notice_stream_pct [2];
    bit          notice_hammer [2];
    logic [39:0] notice_hammer_addr [2];
    bit          notice_presented [2];
    logic [39:0] notice_current [2];
    int unsigned notices_total;
    int unsigned tap_edges_total;
    int unsigned ack_edges_total;
    bit          notice_logging;
    notice_record_t notice_log[$];
    bit          lane_logging;
    lane_record_t lookup_log[$];
    lane_record_t inval_log[$];
    logic [39:0] hash_seed;

    // Command driver
    command_t    cmd_queue[$];
    bit          cmd_presented;
    command_t    cmd_current;
    int          cpl_ready_pct;
    bit          cpl_force_low;
    bit          tag_busy [256];
    bit          tag_accepted [256];
    bit          tag_done [256];
    bit          tag_err [256];
    int unsigned tag_accept_edge [256];
    int unsigned tag_done_edge [256];
    int          tag_next;
    bit          cpl_valid_before;
    bit          cpl_ready_before;
    int unsigned release_accept_edge;
    bit          release_accept_unmet;
    int unsigned reuse_edges;
    int unsigned reuse_unmet;
    int unsigned last_ack_edge [256];

    // Write tap and link layer
    tap_t        tap_queue[$];
    int          tap_pct;
    int          tap_parity;
    int          tap_hot_key;
    int          tap_hot_pct;
    int          tap_key_low;
    int          tap_key_span;
    int          tap_run;
    int unsigned taps_counted [256];
    int          ack_pct;
    int          ack_parity;
    int          ack_run;
    int          ack_max_count;
    int          ack_delay_min;
    int          ack_delay_max;
    bit          ack_hold [256];
    bit          ack_junk;
    bit          ack_zero_pending;
    bit          ack_zero_taken;
    bit          command_at_online_edge;
    bit          tap_junk;
    int unsigned write_ready_edge [256][$];
    int          active_keys[$];
    bit          key_active [256];
    int          writes_outstanding;

    // Clock generation
    initial begin
        clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.111;
        end
        period_ps = int'(period_ns * 1000.0);
        period_ns = period_ps / 1000.0;
        drive_delay_ns = (period_ps / 4) / 1000.0;
        sample_delay_ns = (period_ps / 2) / 1000.0;
        #(CLK_START_NS);
        forever begin
            clk = 1'b1;
            #((period_ps / 2) / 1000.0);
            clk = 1'b0;
            #((period_ps - period_ps / 2) / 1000.0);
        end
    end

    initial begin
        pclk = 1'b0;
        #(PCLK_START_NS);
        forever begin
            pclk = 1'b1;
            #(PCLK_PERIOD_NS / 2.0);
            pclk = 1'b0;
            #(PCLK_PERIOD_NS / 2.0);
        end
    end

    // Random numbers
    function automatic logic [31:0] rand32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state[63:32] ^ random_state[31:0];
    endfunction

    function automatic int rand_range(input int low, input int high);
        if (high <= low) begin
            return low;
        end
        return low + int'(rand32() % (high - low + 1));
    endfunction

    function automatic bit chance(input int pct);
        if (pct >= 100) begin
            return 1;
        end
        if (pct <= 0) begin
            return 0;
        end
        return (rand32() % 100) < pct;
    endfunction

    function automatic logic [39:0] rand40();
        logic [63:0] wide;
        wide = {rand32(), rand32()};
        return wide[39:0];
    endfunction

    function automatic logic [39:0] address_in_bank(input int bank);
        logic [39:0] addr;
        addr = rand40();
        while (model.hash_bank(addr, hash_seed) != bank) begin
            addr = rand40();
        end
        return addr;
    endfunction

    function automatic void bench_fail(input string message);
        model.fail(message);
    endfunction

    // Initial input values
    initial begin
        random_state = 64'h9e37_79b9_7f4a_7c15;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        watchdog_edges = 200000;
        edge_count = 0;
        pclk_count = 0;
        rst_n = 1'b0;
        presetn = 1'b0;
        l2_lookup_valid = '0;
        l2_lookup_addr = '0;
        l2_inval_ready = '0;
        fn_cmd_valid = 1'b0;
        fn_cmd_op = '0;
        fn_cmd_tag = '0;
        fn_cmd_ctx = '0;
        fn_cmd_scope = '0;
        fn_cpl_ready = 1'b0;
        fn_wtap_valid = 1'b0;
        fn_wtap_ctx = '0;
        fn_wtap_scope = '0;
        ln_notice_valid = '0;
        ln_notice_addr = '0;
        ln_ack_valid = 1'b0;
        ln_ack_ctx = '0;
        ln_ack_scope = '0;
        ln_ack_count = '0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = '0;
        apb_pwdata = '0;
        scan_en = 1'b0;
        scan_in = '0;
        lookups_total = 0;
        invals_total = 0;
        notices_total = 0;
        tap_edges_total = 0;
        ack_edges_total = 0;
        notice_logging = 0;
        lane_logging = 0;
        hash_seed = '0;
        for (int lane = 0; lane < 4; lane++) begin
            lookup_queue[lane].delete();
            lookup_stream_pct[lane] = 0;
            lookup_stream_bank[lane] = -1;
            lookup_presented[lane] = 0;
            lookup_current[lane] = '0;
            lookups_accepted[lane] = 0;
            last_lookup_edge[lane] = 0;
            inval_ready_pct[lane] = 100;
            inval_force_low[lane] = 0;
            last_inval_edge[lane] = 0;
        end
        for (int lane = 0; lane < 2; lane++) begin
            notice_queue[lane].delete();
            notice_stream_pct[lane] = 0;
            notice_hammer[lane] = 0;
            notice_hammer_addr[lane] = '0;
            notice_presented[lane] = 0;
            notice_current[lane] = '0;
        end
        cmd_presented = 0;
        cmd_current = '{op: 0, tag: 0, ctx: 0, scope: 0};
        cpl_ready_pct = 100;
        cpl_force_low = 0;
        for (int t = 0; t < 256; t++) begin
            tag_busy[t] = 0;
            tag_accepted[t] = 0;
            tag_done[t] = 0;
            tag_err[t] = 0;
            tag_accept_edge[t] = 0;
            tag_done_edge[t] = 0;
            taps_counted[t] = 0;
            ack_hold[t] = 0;
            last_ack_edge[t] = 0;
            key_active[t] = 0;
            write_ready_edge[t].delete();
        end
        tag_next = 0;
        cpl_valid_before = 0;
        cpl_ready_before = 0;
        release_accept_edge = 0;
        release_accept_unmet = 0;
        reuse_edges = 0;
        reuse_unmet = 0;
        tap_pct = 0;
        tap_parity = 0;
        tap_hot_key = -1;
        tap_hot_pct = 0;
        tap_key_low = 0;
        tap_key_span = 256;
        tap_run = 0;
        ack_pct = 0;
        ack_parity = 0;
        ack_run = 0;
        ack_max_count = 15;
        ack_delay_min = 4;
        ack_delay_max = 40;
        ack_junk = 0;
        ack_zero_pending = 0;
        ack_zero_taken = 0;
        command_at_online_edge = 0;
        tap_junk = 0;
        writes_outstanding = 0;
    end

    // Drive a quarter period after each edge and sample a quarter period before the next
    initial begin
        #0.001;
        forever begin
            @(posedge clk);
            edge_count++;
            #(drive_delay_ns);
            drive_core();
            #(sample_delay_ns);
            sample_core();
            ->core_sampled;
        end
    end

    // Sample the APB port a quarter period before each pclk edge
    initial begin
        forever begin
            @(posedge pclk);
            pclk_count++;
            #(PCLK_PERIOD_NS * 0.75);
            model.observe_apb(pclk_count + 1);
        end
    end

    function automatic void drive_core();
        int unsigned next_edge;
        next_edge = edge_count + 1;

        // Lookup lanes
        for (int lane = 0; lane < 4; lane++) begin
            if (!lookup_presented[lane]) begin
                if (lookup_queue[lane].size() > 0) begin
                    lookup_current[lane] = lookup_queue[lane].pop_front();
                    lookup_presented[lane] = 1;
                end else if (chance(lookup_stream_pct[lane])) begin
                    lookup_current[lane] = lookup_stream_bank[lane] >= 0 ? address_in_bank(lookup_stream_bank[lane]) : rand40();
                    lookup_presented[lane] = 1;
                end
            end
            l2_lookup_valid[lane] = lookup_presented[lane];
            l2_lookup_addr[40*lane +: 40] = lookup_current[lane];
            l2_inval_ready[lane] = !inval_force_low[lane] && chance(inval_ready_pct[lane]);
        end

        // Notice lanes
        for (int lane = 0; lane < 2; lane++) begin
            if (!notice_presented[lane]) begin
                if (notice_queue[lane].size() > 0) begin
                    notice_current[lane] = notice_queue[lane].pop_front();
                    notice_presented[lane] = 1;
                end else if (notice_hammer[lane]) begin
                    notice_current[lane] = notice_hammer_addr[lane];
                    notice_presented[lane] = 1;
                end else if (chance(notice_stream_pct[lane])) begin
                    notice_current[lane] = rand40();
                    notice_presented[lane] = 1;
                end
            end
            ln_notice_valid[lane] = notice_presented[lane];
            ln_notice_addr[40*lane +: 40] = notice_current[lane];
        end

        // Fence commands and completions
        if (!cmd_presented && cmd_queue.size() > 0) begin
            cmd_current = cmd_queue.pop_front();
            cmd_presented = 1;
        end
        fn_cmd_valid = cmd_presented;
        fn_cmd_op = 2'(cmd_current.op);
        fn_cmd_tag = 8'(cmd_current.tag);
        fn_cmd_ctx = 6'(cmd_current.ctx);
        fn_cmd_scope = 2'(cmd_current.scope);
        fn_cpl_ready = !cpl_force_low && chance(cpl_ready_pct);

        drive_tap(next_edge);
        drive_ack(next_edge);
    endfunction

    // Drive the write tap, at most 15 busy cycles in 16
    function automatic void drive_tap(input int unsigned next_edge);
        bit busy;
        int key;
        busy = 0;
        key = 0;
        if (tap_run < 15 && tap_queue.size() > 0) begin
            tap_t item;
            item = tap_queue.pop_front();
            key = item.ctx * 4 + item.scope;
            busy = 1;
        end else if (tap_run < 15 && tap_junk && !fn_online) begin
            key = int'(rand32() % 256);
            busy = chance(70);
        end else if (tap_run < 15 && tap_pct > 0 && fn_online && parity_ok(tap_parity, next_edge) && chance(tap_pct)) begin
            busy = 1;
            if (tap_hot_key >= 0 && chance(tap_hot_pct)) begin
                key = tap_hot_key;
            end else begin
                key = tap_key_low + int'(rand32() % tap_key_span);
            end
        end
        fn_wtap_valid = busy;
        if (busy) begin
            fn_wtap_ctx = 6'(key / 4);
            fn_wtap_scope = 2'(key % 4);
        end
        tap_run = busy ? tap_run + 1 : 0;
    endfunction

    function automatic bit parity_ok(input int parity, input int unsigned next_edge);
        if (parity == 1) begin
            return next_edge[0] == 1'b0;
        end
        if (parity == 2) begin
            return next_edge[0] == 1'b1;
        end
        return 1;
    endfunction

    // Acknowledge in issue order per context and scope
    function automatic void drive_ack(input int unsigned next_edge);
        bit busy;
        int key;
        int count;
        int limit;
        busy = 0;
        key = 0;
        count = 0;
        if (ack_zero_pending && fn_online) begin
            busy = 1;
            key = int'(rand32() % 256);
            count = 0;
            ack_zero_pending = 0;
            ack_zero_taken = 1;
        end else if (ack_run < 15 && ack_junk && !fn_online) begin
            busy = chance(70);
            key = int'(rand32() % 256);
            count = int'(rand32() % 16);
        end else if (ack_run < 15 && ack_pct > 0 && fn_online && writes_outstanding > 0 && parity_ok(ack_parity, next_edge) && chance(ack_pct)) begin
            key = pick_ack_key(next_edge);
            if (key >= 0) begin
                limit = rand_range(1, ack_max_count);
                while (count < limit && write_ready_edge[key].size() > 0 && write_ready_edge[key][0] <= next_edge) begin
                    void'(write_ready_edge[key].pop_front());
                    count++;
                end
                writes_outstanding -= count;
                busy = count > 0;
            end
        end
        ln_ack_valid = busy;
        if (busy) begin
            ln_ack_ctx = 6'(key / 4);
            ln_ack_scope = 2'(key % 4);
            ln_ack_count = 4'(count);
        end
        ack_run = busy ? ack_run + 1 : 0;
    endfunction

    function automatic int pick_ack_key(input int unsigned next_edge);
        int start;
        int key;
        if (active_keys.size() == 0) begin
            return -1;
        end
        start = int'(rand32() % active_keys.size());
        for (int k = 0; k < active_keys.size(); k++) begin
            key = active_keys[(start + k) % active_keys.size()];
            if (!ack_hold[key] && write_ready_edge[key].size() > 0 && write_ready_edge[key][0] <= next_edge) begin
                return key;
            end
        end
        return -1;
    endfunction

    // Record a counted tap for the link layer
    function automatic void link_tap(input int key, input int unsigned tap_edge);
        int unsigned ready_edge;
        ready_edge = tap_edge + rand_range(ack_delay_min, ack_delay_max);
        if (write_ready_edge[key].size() > 0 && write_ready_edge[key][write_ready_edge[key].size() - 1] > ready_edge) begin
            ready_edge = write_ready_edge[key][write_ready_edge[key].size() - 1];
        end
        write_ready_edge[key].push_back(ready_edge);
        writes_outstanding++;
        taps_counted[key]++;
        if (!key_active[key]) begin
            key_active[key] = 1;
            active_keys.push_back(key);
        end
    endfunction

    function automatic void link_clear();
        for (int key = 0; key < 256; key++) begin
            write_ready_edge[key].delete();
            key_active[key] = 0;
            ack_hold[key] = 0;
            taps_counted[key] = 0;
        end
        active_keys.delete();
        writes_outstanding = 0;
    endfunction

    function automatic void sample_core();
        int unsigned this_edge;
        this_edge = edge_count + 1;
        model.observe_edge(this_edge);
        if (edge_count > watchdog_edges) begin
            bench_fail($sformatf("watchdog: test %s still running after %0d edges", test_name, watchdog_edges));
        end
        for (int lane = 0; lane < 4; lane++) begin
            if (l2_lookup_valid[lane] && l2_lookup_ready[lane]) begin
                lookup_presented[lane] = 0;
                lookups_accepted[lane]++;
                lookups_total++;
                last_lookup_edge[lane] = this_edge;
                if (lane_logging) begin
                    lookup_log.push_back('{lane: lane, addr: l2_lookup_addr[40*lane +: 40], handshake_edge: this_edge});
                end
            end
            if (l2_inval_valid[lane] && l2_inval_ready[lane]) begin
                invals_total++;
                last_inval_edge[lane] = this_edge;
                if (lane_logging) begin
                    inval_log.push_back('{lane: lane, addr: l2_inval_addr[40*lane +: 40], handshake_edge: this_edge});
                end
            end
        end
        for (int lane = 0; lane < 2; lane++) begin
            if (ln_notice_valid[lane] && ln_notice_ready[lane]) begin
                notice_presented[lane] = 0;
                notices_total++;
                if (notice_logging) begin
                    notice_log.push_back('{addr: ln_notice_addr[40*lane +: 40], accept_edge: this_edge});
                end
            end
        end

        // Count releases accepted at the edge at which a release completion entered the completion register
        if (fn_cpl_valid && !(cpl_valid_before && !cpl_ready_before)) begin
            if (model.started && fn_cpl_op == 2'(OP_RELEASE) && release_accept_edge == this_edge - 1) begin
                reuse_edges++;
                reuse_unmet += release_accept_unmet ? 1 : 0;
            end
        end
        cpl_valid_before = fn_cpl_valid;
        cpl_ready_before = fn_cpl_ready;
        if (fn_cmd_valid && fn_cmd_ready) begin
            cmd_presented = 0;
            command_at_online_edge |= this_edge == model.release_edge + 4;
            tag_accepted[fn_cmd_tag] = 1;
            tag_accept_edge[fn_cmd_tag] = this_edge;
            if (fn_cmd_op == 2'(OP_RELEASE)) begin
                release_accept_edge = this_edge;
                release_accept_unmet = model.ack_of(fn_cmd_ctx, fn_cmd_scope) != model.issue_of(fn_cmd_ctx, fn_cmd_scope);
            end
        end
        if (ln_ack_valid && fn_online) begin
            last_ack_edge[int'(ln_ack_ctx) * 4 + int'(ln_ack_scope)] = this_edge;
        end
        if (fn_cpl_valid && fn_cpl_ready) begin
            if (model.started && (!tag_accepted[fn_cpl_tag] || tag_done[fn_cpl_tag])) begin
                bench_fail($sformatf("completion op %0d tag %0d taken again or without an accepted command", fn_cpl_op, fn_cpl_tag));
            end
            tag_done[fn_cpl_tag] = 1;
            tag_err[fn_cpl_tag] = fn_cpl_err;
            tag_done_edge[fn_cpl_tag] = this_edge;
            tag_busy[fn_cpl_tag] = 0;
        end
        if (fn_wtap_valid && fn_online) begin
            link_tap(int'(fn_wtap_ctx) * 4 + int'(fn_wtap_scope), this_edge);
        end
        tap_edges_total += fn_wtap_valid ? 1 : 0;
        ack_edges_total += ln_ack_valid ? 1 : 0;
    endfunction

    // Wait for the design
    task automatic wait_edges(input int count);
        repeat (count) @(core_sampled);
    endtask

    task automatic wait_tag(input int tag, input int limit, input string what);
        int waited;
        waited = 0;
        while (!tag_done[tag]) begin
            @(core_sampled);
            waited++;
            if (waited > limit) begin
                bench_fail($sformatf("%s tag %0d not completed after %0d edges", what, tag, limit));
            end
        end
    endtask

    task automatic wait_commands_idle(input int limit);
        int waited;
        waited = 0;
        while (cmd_queue.size() > 0 || cmd_presented || model.commands_open() > 0) begin
            @(core_sampled);
            waited++;
            if (waited > limit) begin
                bench_fail($sformatf("%0d commands still open after %0d edges", model.commands_open(), limit));
            end
        end
    endtask

    task automatic wait_inputs_taken(input int limit);
        int waited;
        bit busy;
        waited = 0;
        busy = 1;
        while (busy) begin
            busy = cmd_presented || cmd_queue.size() > 0 || tap_queue.size() > 0;
            for (int lane = 0; lane < 4; lane++) begin
                busy |= lookup_queue[lane].size() > 0 || (lookup_presented[lane] && lookup_stream_pct[lane] == 0);
            end
            for (int lane = 0; lane < 2; lane++) begin
                busy |= notice_queue[lane].size() > 0 || (notice_presented[lane] && notice_stream_pct[lane] == 0 && !notice_hammer[lane]);
            end
            if (busy) begin
                @(core_sampled);
                waited++;
                if (waited > limit) begin
                    bench_fail($sformatf("inputs still not accepted after %0d edges", limit));
                end
            end
        end
    endtask

    task automatic wait_lookups_done(input int limit);
        int waited;
        waited = 0;
        while (model.lookups_owed() > 0) begin
            @(core_sampled);
            waited++;
            if (waited > limit) begin
                bench_fail($sformatf("%0d invalidations still owed after %0d edges", model.lookups_owed(), limit));
            end
        end
    endtask

    task automatic wait_acks_done(input int limit);
        int waited;
        waited = 0;
        while (writes_outstanding > 0) begin
            @(core_sampled);
            waited++;
            if (waited > limit) begin
                bench_fail($sformatf("%0d tapped writes still unacknowledged after %0d edges", writes_outstanding, limit));
            end
        end
    endtask

    // Stop every stream and let the design drain
    task automatic quiesce();
        for (int lane = 0; lane < 4; lane++) begin
            lookup_stream_pct[lane] = 0;
        end
        for (int lane = 0; lane < 2; lane++) begin
            notice_stream_pct[lane] = 0;
            notice_hammer[lane] = 0;
        end
        tap_pct = 0;
        cpl_force_low = 0;
        for (int lane = 0; lane < 4; lane++) begin
            inval_force_low[lane] = 0;
        end
        wait_inputs_taken(4000);
        if (ack_pct == 0) begin
            ack_pct = 50;
        end
        for (int key = 0; key < 256; key++) begin
            ack_hold[key] = 0;
        end
        wait_acks_done(4000);
        wait_commands_idle(4000);
        wait_lookups_done(2000);
        wait_edges(64);
    endtask

    task automatic finish_run();
        quiesce();
        model.final_check();
        model.report_apb();
        $display("run %s: %0d lookups, %0d invalidations, %0d notices, %0d completions, %0d APB transfers in %0d edges",
                 test_name, lookups_total, invals_total, notices_total, model.completions_seen, model.apb_transfers, edge_count);
        $display("BENCH PASS");
        $finish;
    endtask

    // Fence commands
    function automatic int new_tag();
        int candidate;
        for (int k = 0; k < 256; k++) begin
            candidate = (tag_next + k) % 256;
            if (!tag_busy[candidate]) begin
                tag_busy[candidate] = 1;
                tag_done[candidate] = 0;
                tag_accepted[candidate] = 0;
                tag_next = candidate + 1;
                return candidate;
            end
        end
        bench_fail("no free command tag");
        return 0;
    endfunction

    function automatic int send_command(input int op, input int ctx, input int scope);
        int tag;
        tag = new_tag();
        cmd_queue.push_back('{op: op, tag: tag, ctx: ctx, scope: scope});
        return tag;
    endfunction

    function automatic int send_release(input int ctx, input int scope);
        return send_command(OP_RELEASE, ctx, scope);
    endfunction

    // Free the tags of commands that a core reset discarded
    function automatic void forget_commands();
        for (int t = 0; t < 256; t++) begin
            if (tag_busy[t] && tag_accepted[t] && !tag_done[t]) begin
                tag_busy[t] = 0;
            end
        end
    endfunction

    task automatic expect_completion(input int tag, input bit err, input int limit, input string what);
        wait_tag(tag, limit, what);
        if (tag_err[tag] != err) begin
            bench_fail($sformatf("%s tag %0d completed with err %0d, expected %0d", what, tag, tag_err[tag], err));
        end
    endtask

    task automatic acquire(input int limit);
        int tag;
        tag = send_command(OP_ACQUIRE, 0, 0);
        expect_completion(tag, 0, limit, "ACQUIRE");
    endtask

    task automatic walk_end(input int limit);
        int tag;
        tag = send_command(OP_WALK_END, 0, 0);
        expect_completion(tag, 0, limit, "WALK_END");
    endtask

    // APB master, which drops its transfer at an APB reset unless told to hold it
    bit apb_hold_in_reset = 0;

    task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input bit at_drive_point,
                                output logic [31:0] rdata, output bit slverr, output bit aborted);
        int waited;
        rdata = '0;
        slverr = 0;
        aborted = 0;
        if (!at_drive_point) begin
            @(posedge pclk);
            #(PCLK_PERIOD_NS / 4.0);
        end
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = addr;
        apb_pwdata = write ? wdata : rand32();
        @(posedge pclk);
        #(PCLK_PERIOD_NS / 4.0);
        apb_penable = 1'b1;
        waited = 0;
        forever begin
            #(PCLK_PERIOD_NS / 2.0);
            if (apb_pready) begin
                rdata = apb_prdata;
                slverr = apb_pslverr;
                break;
            end
            if (!presetn && !apb_hold_in_reset) begin
                aborted = 1;
                break;
            end
            waited++;
            if (waited > APB_TIMEOUT) begin
                bench_fail($sformatf("APB %s of %h has no pready after %0d pclk cycles", write ? "write" : "read", addr, APB_TIMEOUT));
            end
            @(posedge pclk);
            #(PCLK_PERIOD_NS / 4.0);
        end
        @(posedge pclk);
        #(PCLK_PERIOD_NS / 4.0);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    // One master at a time, and none while the APB side is in reset
    bit apb_busy = 0;

    task automatic apb_lock();
        while (apb_busy || !presetn) begin
            @(posedge pclk);
        end
        apb_busy = 1;
    endtask

    task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
        logic [31:0] rdata;
        bit          slverr;
        bit          aborted;
        apb_lock();
        apb_transfer(1, addr, data, 0, rdata, slverr, aborted);
        apb_busy = 0;
    endtask

    task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
        bit slverr;
        bit aborted;
        apb_lock();
        apb_transfer(0, addr, '0, 0, data, slverr, aborted);
        apb_busy = 0;
    endtask

    task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
        logic [31:0] data;
        apb_read(addr, data);
        if (data != expected) begin
            bench_fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
        end
    endtask

    task automatic configure(input logic [39:0] seed_value, input logic [31:0] ctrl);
        hash_seed = seed_value;
        apb_write(ADDR_SEED_LO, seed_value[31:0]);
        apb_write(ADDR_SEED_HI, {24'b0, seed_value[39:32]});
        apb_write(ADDR_CTRL, ctrl);
        apb_expect(ADDR_SEED_HI, {24'b0, seed_value[39:32]}, "SEED_HI after configuration");
    endtask

    // Poll STATUS until the epoch control is idle
    task automatic wait_filter_idle(input int limit_edges);
        logic [31:0] status;
        int unsigned start;
        start = edge_count;
        forever begin
            apb_read(ADDR_STATUS, status);
            if (status[4:2] == 3'd0) begin
                break;
            end
            if (edge_count - start > limit_edges) begin
                bench_fail($sformatf("epoch state still %0d after %0d edges", status[4:2], limit_edges));
            end
        end
    endtask

    // Walk and sweep both epochs so that their all-hit flags clear
    task automatic clear_all_hit_flags();
        for (int round = 0; round < 2; round++) begin
            acquire(1500);
            walk_end(600);
            wait_filter_idle(700);
        end
        $display("edge %0d: both all-hit flags cleared by two walks", edge_count);
    endtask

    // Clock-edge arithmetic for placing asynchronous resets
    function automatic real clk_phase(input real t);
        real offset;
        offset = t - CLK_START_NS;
        return offset - $floor(offset / period_ns) * period_ns;
    endfunction

    function automatic real pclk_phase(input real t);
        real offset;
        offset = t - PCLK_START_NS;
        return offset - $floor(offset / PCLK_PERIOD_NS) * PCLK_PERIOD_NS;
    endfunction

    // Reset edges fall between the drive point and the sample point of both clocks
    function automatic bit clk_safe(input real t);
        real phase;
        phase = clk_phase(t);
        return phase > 0.15 * period_ns && phase < 0.65 * period_ns;
    endfunction

    function automatic bit pclk_safe(input real t);
        real phase;
        phase = pclk_phase(t);
        return phase > 1.0 && phase < 7.0;
    endfunction

    // Pulse one or both resets low, with both edges away from the clock edges
    task automatic reset_pulse(input bit core, input bit apb, input real length_ns);
        real length;
        real release_time;
        while ((core && !clk_safe($realtime)) || (apb && !pclk_safe($realtime))) begin
            #(0.1);
        end
        length = length_ns;
        release_time = $realtime + length;
        while ((core && !clk_safe(release_time)) || (apb && !pclk_safe(release_time))) begin
            length = length + 0.05;
            release_time = $realtime + length;
        end
        if (core) begin
            rst_n = 1'b0;
        end
        if (apb) begin
            presetn = 1'b0;
        end
        #(length);
        if (core) begin
            rst_n = 1'b1;
        end
        if (apb) begin
            presetn = 1'b1;
        end
        $display("edge %0d: %s%s%s reset released after %.3f ns", edge_count, core ? "core" : "", core && apb ? " and " : "", apb ? "APB" : "", length);
    endtask

    // Bring the block out of reset at the minimum reset length
    task automatic power_on();
        #(1.0);
        reset_pulse(1, 1, CORE_RESET_MIN_NS);
        clear_counts();
        wait_online(400);
    endtask

    // Forget what the outputs did before the first reset acted
    function automatic void clear_counts();
        lookups_total = 0;
        invals_total = 0;
        notices_total = 0;
        for (int lane = 0; lane < 4; lane++) begin
            lookups_accepted[lane] = 0;
            last_lookup_edge[lane] = 0;
            last_inval_edge[lane] = 0;
        end
        for (int t = 0; t < 256; t++) begin
            tag_done[t] = 0;
            tag_busy[t] = 0;
            tag_accepted[t] = 0;
        end
    endfunction

    task automatic wait_online(input int limit);
        int waited;
        waited = 0;
        while (!fn_online) begin
            @(core_sampled);
            waited++;
            if (waited > limit) begin
                bench_fail("fn_online did not rise after reset");
            end
        end
    endtask

    task automatic wait_lanes_ready(input int limit);
        int waited;
        waited = 0;
        while (l2_lookup_ready != 4'hf || ln_notice_ready != 2'b11) begin
            @(core_sampled);
            waited++;
            if (waited > limit) begin
                bench_fail($sformatf("lookup ready %b notice ready %b after %0d edges", l2_lookup_ready, ln_notice_ready, limit));
            end
        end
    endtask

    task automatic insert_and_wait(input logic [39:0] addresses[$]);
        for (int j = 0; j < addresses.size(); j++) begin
            notice_queue[j % 2].push_back(addresses[j]);
        end
        wait_inputs_taken(2000);
        wait_edges(16);
    endtask

    // Test sequences
    // Background traffic
    bit apb_background = 0;
    bit traffic_on = 0;

    task automatic apb_background_reads();
        logic [31:0] data;
        logic [11:0] addresses [5];
        addresses[0] = ADDR_SEED_LO;
        addresses[1] = ADDR_CTRL;
        addresses[2] = ADDR_CNT_LOOKUP;
        addresses[3] = ADDR_STATUS;
        addresses[4] = ADDR_SEED_HI;
        while (apb_background) begin
            apb_read(addresses[rand32() % 5], data);
            repeat (rand_range(0, 3)) @(posedge pclk);
        end
    endtask

    // Keep releases flowing on the keys that the taps use
    task automatic release_background(input int open_limit, input int gap_max);
        int key;
        while (traffic_on) begin
            if (cmd_queue.size() == 0 && !cmd_presented && model.releases_open() < open_limit) begin
                key = tap_hot_key >= 0 && chance(50) ? tap_hot_key : tap_key_low + int'(rand32() % tap_key_span);
                void'(send_release(key / 4, key % 4));
            end
            wait_edges(rand_range(1, gap_max));
        end
    endtask

    function automatic void shuffle(ref logic [39:0] items[$]);
        logic [39:0] swap;
        int          other;
        for (int j = items.size() - 1; j > 0; j--) begin
            other = rand_range(0, j);
            swap = items[j];
            items[j] = items[other];
            items[other] = swap;
        end
    endfunction

    function automatic void set_streams(input int lookup_pct, input int notice_pct, input int inval_pct);
        for (int lane = 0; lane < 4; lane++) begin
            lookup_stream_pct[lane] = lookup_pct;
            inval_ready_pct[lane] = inval_pct;
        end
        for (int lane = 0; lane < 2; lane++) begin
            notice_stream_pct[lane] = notice_pct;
        end
    endfunction

    task automatic walk_lookups(input logic [39:0] addresses[$], input int random_pct);
        for (int j = 0; j < addresses.size(); j++) begin
            lookup_queue[j % 4].push_back(addresses[j]);
            if (chance(random_pct)) begin
                lookup_queue[(j + 1) % 4].push_back(rand40());
            end
        end
        wait_inputs_taken(4000);
    endtask

    // Sustained uniform random lookups for the rate figure and the power activity
    task automatic test_workload();
        int unsigned start_count;
        int unsigned start_edge;
        int unsigned start_taps;
        int unsigned start_acks;
        int unsigned start_completions;
        int unsigned edges;
        real         rate;
        real         start_ns;
        watchdog_edges = 10000;
        power_on();
        configure(rand40(), CTRL_FILTER_EN | CTRL_COUNT_EN);
        clear_all_hit_flags();
        apb_write(ADDR_CNT_LOOKUP, 32'h0);
        apb_write(ADDR_CNT_INVAL, 32'h0);

        // Run the release side at its duty limit beside the lookups
        tap_key_low = 0;
        tap_key_span = 256;
        tap_pct = 100;
        ack_pct = 100;
        ack_max_count = 1;
        cpl_ready_pct = 70;
        traffic_on = 1;
        fork
            release_background(32, 1);
        join_none
        set_streams(100, 0, 100);
        wait_edges(200);

        // Measure over 2000 edges
        start_count = lookups_total;
        start_edge = edge_count;
        start_taps = tap_edges_total;
        start_acks = ack_edges_total;
        start_completions = model.completions_seen;
        start_ns = $realtime;
        $display("edge %0d: measuring the lookup rate over 2000 edges, with taps, acks and releases running", edge_count);
        wait_edges(2000);
        edges = edge_count - start_edge;
        rate = real'(lookups_total - start_count) / real'(edges);
        $display("FIGURE lookup_rate %.3f", rate);
        $display("FIGURE workload_start_ns %.1f", start_ns);
        $display("FIGURE workload_end_ns %.1f", $realtime);
        $display("edge %0d: taps busy %.3f, acks busy %.3f of the edges, %0d completions", edge_count,
                 real'(tap_edges_total - start_taps) / real'(edges), real'(ack_edges_total - start_acks) / real'(edges),
                 model.completions_seen - start_completions);
        set_streams(0, 0, 100);
        traffic_on = 0;
        if (rate < 3.6) begin
            bench_fail($sformatf("sustained lookup rate %.3f is below 3.6 per cycle", rate));
        end
        quiesce();
        begin
            logic [31:0] data;
            apb_read(ADDR_CNT_LOOKUP, data);
            apb_read(ADDR_CNT_INVAL, data);
            apb_read(ADDR_STATUS, data);
        end
    endtask

    // One hitting lookup per bank and lane, handshake to handshake
    task automatic test_latency();
        logic [39:0] bank_address [16];
        logic [39:0] inserts[$];
        int          worst;
        int          bank_worst [16];
        int          latency;
        int          waited;
        watchdog_edges = 8000;
        power_on();
        configure(40'h5a_c3e1_9b27, CTRL_FILTER_EN | CTRL_COUNT_EN);
        clear_all_hit_flags();
        for (int bank = 0; bank < 16; bank++) begin
            bank_address[bank] = address_in_bank(bank);
            inserts.push_back(bank_address[bank]);
            bank_worst[bank] = 0;
        end
        insert_and_wait(inserts);
        acquire(300);
        worst = 0;
        for (int lane = 0; lane < 4; lane++) begin
            for (int bank = 0; bank < 16; bank++) begin
                lookup_queue[lane].push_back(bank_address[bank]);
                wait_inputs_taken(50);
                waited = 0;
                while (last_inval_edge[lane] <= last_lookup_edge[lane]) begin
                    @(core_sampled);
                    waited++;
                    if (waited > 40) begin
                        bench_fail($sformatf("no invalidation on lane %0d for the hit in bank %0d", lane, bank));
                    end
                end
                latency = int'(last_inval_edge[lane] - last_lookup_edge[lane]);
                if (latency > bank_worst[bank]) begin
                    bank_worst[bank] = latency;
                end
                if (latency > worst) begin
                    worst = latency;
                end
                wait_edges(4);
            end
        end
        walk_end(200);
        for (int bank = 0; bank < 16; bank++) begin
            $display("bank %0d: lookup latency %0d edges", bank, bank_worst[bank]);
        end
        $display("FIGURE lookup_latency_cycles %0d", worst);
        if (worst > 8) begin
            bench_fail($sformatf("worst lookup latency %0d edges exceeds 8", worst));
        end
    endtask

    // Release traffic for a number of edges, holding back the hot key's acks now and then
    task automatic release_traffic(input int edges, input int gap_max, input bit hold_hot);
        int unsigned stop;
        int          key;
        stop = edge_count + edges;
        while (edge_count < stop) begin
            if (cmd_queue.size() == 0 && !cmd_presented && model.releases_open() < 32) begin
                key = tap_hot_key >= 0 && chance(60) ? tap_hot_key : tap_key_low + int'(rand32() % (tap_key_span));
                void'(send_release(key / 4, key % 4));
            end
            if (hold_hot && tap_hot_key >= 0 && (edge_count % 600) == 0) begin
                ack_hold[tap_hot_key] = 1;
            end
            if (hold_hot && tap_hot_key >= 0 && (edge_count % 600) == 200) begin
                ack_hold[tap_hot_key] = 0;
            end
            wait_edges(rand_range(1, gap_max));
        end
        if (tap_hot_key >= 0) begin
            ack_hold[tap_hot_key] = 0;
        end
    endtask

    // Taps and acks at the duty limit, counter wrap, and a done release held at the port
    task automatic test_release();
        int          held_tag;
        int          hot;
        logic [15:0] snapshot;
        logic [15:0] distance;
        int          hold_edges;
        watchdog_edges = 90000;
        hold_edges = 36000;
        power_on();
        apb_write(ADDR_CTRL, CTRL_COUNT_EN);

        // Taps on even edges, acks on odd edges
        $display("edge %0d: taps on even edges, acks on odd edges", edge_count);
        tap_key_low = 0;
        tap_key_span = 32;
        tap_pct = 100;
        tap_parity = 1;
        ack_pct = 100;
        ack_parity = 2;
        ack_delay_min = 2;
        ack_delay_max = 30;
        release_traffic(3000, 12, 0);

        // One context, taps and acks at 15 busy cycles in 16
        $display("edge %0d: one context, taps and acks at 15 busy cycles in 16", edge_count);
        hot = 5 * 4 + 2;
        tap_parity = 0;
        ack_parity = 0;
        tap_hot_key = hot;
        tap_hot_pct = 70;
        tap_key_low = 20;
        tap_key_span = 4;
        release_traffic(4000, 10, 1);

        // A done release waits at the port while its key moves far past the snapshot
        $display("edge %0d: done release held with fn_cpl_ready low for %0d edges", edge_count, hold_edges);
        tap_hot_pct = 100;
        wait_commands_idle(3000);
        held_tag = send_release(hot / 4, hot % 4);
        wait_tag_accepted(held_tag, 200);
        snapshot = model.issue_of(hot / 4, hot % 4);
        while (model.release_waiting(held_tag)) begin
            @(core_sampled);
        end
        cpl_force_low = 1;
        release_traffic(hold_edges, 40, 0);
        distance = model.ack_of(hot / 4, hot % 4) - snapshot;
        $display("edge %0d: (A - S) mod 65536 of the held release is %0d", edge_count, distance);
        cpl_force_low = 0;
        wait_tag(held_tag, 1200, "held release");

        // Carry the hot key past 65,536 writes
        while (taps_counted[hot] <= 66000) begin
            release_traffic(2000, 20, 1);
        end
        $display("edge %0d: %0d writes counted on ctx %0d scope %0d, longest release wait %0d edges",
                 edge_count, taps_counted[hot], hot / 4, hot % 4, model.longest_release_wait);
    endtask

    task automatic wait_tag_accepted(input int tag, input int limit);
        int waited;
        waited = 0;
        while (!tag_accepted[tag]) begin
            @(core_sampled);
            waited++;
            if (waited > limit) begin
                bench_fail($sformatf("command tag %0d not accepted after %0d edges", tag, limit));
            end
        end
    endtask

    // Fill the hold queue and push two releases back to back
    task automatic test_hold_full();
        int          key;
        int          fresh;
        int          tags[$];
        int          last_pair [2];
        logic [31:0] status;
        watchdog_edges = 16000;
        power_on();
        apb_write(ADDR_CTRL, CTRL_COUNT_EN);
        key = 9 * 4 + 3;
        fresh = 50 * 4 + 1;
        ack_pct = 100;
        ack_delay_min = 2;
        ack_delay_max = 10;

        for (int round = 0; round < 2; round++) begin
            $display("edge %0d: round %0d, 31 releases held on ctx %0d scope %0d", edge_count, round, key / 4, key % 4);
            ack_hold[key] = 1;
            for (int j = 0; j < 40; j++) begin
                tap_queue.push_back('{ctx: key / 4, scope: key % 4});
            end
            wait_inputs_taken(200);
            tags.delete();
            for (int j = 0; j < 31; j++) begin
                tags.push_back(send_release(key / 4, key % 4));
            end
            wait_inputs_taken(400);
            wait_edges(20);
            if (model.releases_open() != 31) begin
                bench_fail($sformatf("%0d releases open, expected 31", model.releases_open()));
            end

            // Send two back to back, the second waiting for a free entry
            if (round == 0) begin
                last_pair[0] = send_release(key / 4, key % 4);
            end else begin
                last_pair[0] = send_release(fresh / 4, fresh % 4);
            end
            last_pair[1] = send_release(key / 4, key % 4);
            wait_edges(60);
            if (round == 0) begin
                if (!tag_accepted[last_pair[0]] || tag_accepted[last_pair[1]] || fn_cmd_ready) begin
                    bench_fail("with 32 releases open the 33rd must wait and fn_cmd_ready must be low");
                end
                apb_read(ADDR_STATUS, status);
                if (status[13:8] != 6'd32) begin
                    bench_fail($sformatf("STATUS shows %0d hold-queue entries in use, expected 32", status[13:8]));
                end
            end else begin
                if (!tag_done[last_pair[0]] || !tag_accepted[last_pair[1]]) begin
                    bench_fail("the release that completes at once must free its entry for the next one");
                end
            end
            ack_hold[key] = 0;
            wait_commands_idle(3000);
            for (int j = 0; j < tags.size(); j++) begin
                if (!tag_done[tags[j]]) begin
                    bench_fail($sformatf("release tag %0d never returned", tags[j]));
                end
            end
        end

        // Random releases against a full queue with a stalling completion port
        $display("edge %0d: releases at the queue limit with fn_cpl_ready at 50%%", edge_count);
        tap_key_low = 0;
        tap_key_span = 16;
        tap_pct = 60;
        cpl_ready_pct = 50;
        traffic_on = 1;
        fork
            release_background(33, 2);
        join_none
        for (int j = 0; j < 8; j++) begin
            ack_hold[rand_range(0, 15)] = 1;
            wait_edges(250);
            for (int k = 0; k < 16; k++) begin
                ack_hold[k] = 0;
            end
        end
        traffic_on = 0;
        cpl_ready_pct = 100;
        apb_read(ADDR_CNT_RELEASE, status);
    endtask

    // Fill every reorder buffer, then drain under random back-pressure
    task automatic test_rob_full();
        int unsigned capacity [4];
        logic [39:0] inserts[$];
        logic [39:0] walk[$];
        watchdog_edges = 20000;
        power_on();
        wait_lanes_ready(400);
        $display("edge %0d: lookups with every l2_inval_ready low", edge_count);
        for (int lane = 0; lane < 4; lane++) begin
            inval_force_low[lane] = 1;
            lookup_stream_pct[lane] = 100;
        end
        wait_edges(150);
        for (int lane = 0; lane < 4; lane++) begin
            capacity[lane] = lookups_accepted[lane];
            $display("lane %0d holds %0d lookups with its output stalled", lane, capacity[lane]);
            if (capacity[lane] != 19) begin
                bench_fail($sformatf("lane %0d holds %0d lookups with its invalidations blocked, expected 19", lane, capacity[lane]));
            end
        end
        wait_edges(60);
        for (int lane = 0; lane < 4; lane++) begin
            if (lookups_accepted[lane] != capacity[lane]) begin
                bench_fail($sformatf("lane %0d accepted a lookup while full", lane));
            end
        end
        if (invals_total != 0) begin
            bench_fail("an invalidation was taken while l2_inval_ready was low");
        end

        // Release the lanes one at a time
        for (int lane = 0; lane < 4; lane++) begin
            inval_force_low[lane] = 0;
            wait_edges(40);
        end

        // Random back-pressure, all hits
        $display("edge %0d: random back-pressure on every lane", edge_count);
        for (int step = 0; step < 12; step++) begin
            for (int lane = 0; lane < 4; lane++) begin
                inval_ready_pct[lane] = rand_range(20, 90);
                lookup_stream_pct[lane] = rand_range(30, 100);
            end
            wait_edges(250);
        end
        set_streams(0, 0, 100);
        wait_inputs_taken(400);
        wait_lookups_done(400);

        // Mixed hits and misses in a walk
        $display("edge %0d: walk with mixed hits and misses under back-pressure", edge_count);
        configure(rand40(), CTRL_FILTER_EN | CTRL_COUNT_EN);
        clear_all_hit_flags();
        for (int j = 0; j < 96; j++) begin
            inserts.push_back(rand40());
        end
        insert_and_wait(inserts);
        acquire(300);
        for (int lane = 0; lane < 4; lane++) begin
            inval_ready_pct[lane] = 35;
        end
        walk = inserts;
        shuffle(walk);
        fork
            walk_lookups(walk, 60);
            begin
                wait_edges(100);
                inval_force_low[2] = 1;
                wait_edges(300);
                inval_force_low[2] = 0;
            end
        join
        for (int lane = 0; lane < 4; lane++) begin
            inval_ready_pct[lane] = 100;
        end
        walk_end(2000);
    endtask

    // Take exactly one completion: fn_cpl_ready is high at one edge only
    task automatic take_one_completion(input int expected_tag, input string what);
        int waited;
        waited = 0;
        while (!fn_cpl_valid) begin
            @(core_sampled);
            waited++;
            if (waited > 100) begin
                bench_fail($sformatf("%s: no completion offered after %0d edges", what, waited));
            end
        end
        if (fn_cpl_tag != 8'(expected_tag)) begin
            bench_fail($sformatf("%s: completion register holds tag %0d (op %0d), expected tag %0d", what, fn_cpl_tag, fn_cpl_op, expected_tag));
        end
        // The handshake is sampled before its edge, and the next sample shows what entered at it
        cpl_force_low = 0;
        @(core_sampled);
        cpl_force_low = 1;
        if (!tag_done[expected_tag]) begin
            bench_fail($sformatf("%s: tag %0d was not taken at the one edge with fn_cpl_ready high", what, expected_tag));
        end
        @(core_sampled);
    endtask

    // Completion classes of the rotation, in its order
    localparam int CLASS_RELEASE = 0;
    localparam int CLASS_EPOCH   = 1;
    localparam int CLASS_ERROR   = 2;

    function automatic string class_name(input int cls);
        case (cls)
            CLASS_RELEASE: return "release";
            CLASS_EPOCH:   return "WALK_END error";
            default:       return "reserved opcode";
        endcase
    endfunction

    // A command whose completion is of the class; WALK_END in IDLE completes with an error
    function automatic int send_class(input int cls, input int ctx);
        case (cls)
            CLASS_RELEASE: return send_release(ctx, 1);
            CLASS_EPOCH:   return send_command(OP_WALK_END, ctx, 0);
            default:       return send_command(OP_RESERVED, ctx, 3);
        endcase
    endfunction

    // With fn_cpl_ready held low, a completion of first_class enters the completion register,
    // and a release then waits beside a completion of rival_class. When the register is taken,
    // the rotation starts after first_class, so of the two waiting the one whose class comes
    // first in the order release, ACQUIRE and WALK_END, reserved opcode after first_class enters.
    task automatic rotation_pair(input int first_class, input int rival_class);
        int first_tag;
        int release_tag;
        int rival_tag;
        int waited;
        bit release_first;
        cpl_force_low = 1;
        first_tag = send_class(first_class, 21);
        wait_tag_accepted(first_tag, 100);
        waited = 0;
        while (!(fn_cpl_valid && fn_cpl_tag == 8'(first_tag))) begin
            @(core_sampled);
            waited++;
            if (waited > 50) begin
                bench_fail($sformatf("completion rotation: the %s did not enter the empty completion register", class_name(first_class)));
            end
        end
        // The release passes its check and waits, marked done
        release_tag = send_release(22, 2);
        wait_tag_accepted(release_tag, 100);
        wait_edges(12);
        rival_tag = send_class(rival_class, 23);
        wait_tag_accepted(rival_tag, 100);
        wait_edges(4);
        release_first = ((CLASS_RELEASE - first_class + 2) % 3) < ((rival_class - first_class + 2) % 3);
        $display("edge %0d: %s in the completion register, a release and a %s waiting, the %s expected next",
                 edge_count, class_name(first_class), class_name(rival_class), release_first ? "release" : class_name(rival_class));
        take_one_completion(first_tag, $sformatf("%s in the register", class_name(first_class)));
        if (release_first) begin
            take_one_completion(release_tag, $sformatf("release after a %s, beside a %s", class_name(first_class), class_name(rival_class)));
            take_one_completion(rival_tag, $sformatf("%s after the release", class_name(rival_class)));
        end else begin
            take_one_completion(rival_tag, $sformatf("%s after a %s, beside a release", class_name(rival_class), class_name(first_class)));
            take_one_completion(release_tag, $sformatf("release after the %s", class_name(rival_class)));
        end
        cpl_force_low = 0;
        if (tag_err[first_tag] != (first_class != CLASS_RELEASE) || tag_err[release_tag] || !tag_err[rival_tag]) begin
            bench_fail("completion rotation: a completion has the wrong error flag");
        end
        wait_commands_idle(200);
    endtask

    // Unexpected commands and the reserved opcode in every state
    task automatic test_commands();
        int tag_list[$];
        int errors_expected [int];
        int tag;
        int walk_tag;
        watchdog_edges = 14000;
        #(1.0);
        reset_pulse(1, 1, CORE_RESET_MIN_NS);
        clear_counts();
        wait_online(40);
        apb_write(ADDR_CTRL, CTRL_COUNT_EN);

        // During the sweep after reset
        $display("edge %0d: commands during the sweep after reset", edge_count);
        errors_expected[send_command(OP_WALK_END, 0, 0)] = 1;
        tag = send_command(OP_ACQUIRE, 0, 0);
        errors_expected[tag] = 0;
        errors_expected[send_command(OP_ACQUIRE, 0, 0)] = 1;
        errors_expected[send_command(OP_WALK_END, 0, 0)] = 1;
        errors_expected[send_command(OP_RESERVED, 13, 2)] = 1;
        errors_expected[send_command(OP_RELEASE, 17, 1)] = 0;
        check_errors(errors_expected, 800);

        // In the walk
        $display("edge %0d: commands during the walk", edge_count);
        errors_expected[send_command(OP_ACQUIRE, 0, 0)] = 1;
        errors_expected[send_command(OP_RESERVED, 63, 3)] = 1;
        check_errors(errors_expected, 200);

        // In the flush, with hits stalled on lane 0
        $display("edge %0d: commands during a flush held by l2_inval_ready", edge_count);
        inval_force_low[0] = 1;
        for (int j = 0; j < 4; j++) begin
            lookup_queue[0].push_back(rand40());
        end
        wait_inputs_taken(100);
        walk_tag = send_command(OP_WALK_END, 0, 0);
        wait_tag_accepted(walk_tag, 100);
        errors_expected[send_command(OP_ACQUIRE, 0, 0)] = 1;
        errors_expected[send_command(OP_WALK_END, 0, 0)] = 1;
        errors_expected[send_command(OP_RESERVED, 1, 1)] = 1;
        check_errors(errors_expected, 200);
        wait_edges(150);
        if (tag_done[walk_tag]) begin
            bench_fail("WALK_END completed while its hits were stalled");
        end
        inval_force_low[0] = 0;
        expect_completion(walk_tag, 0, 300, "WALK_END");

        // In the sweep after the walk
        $display("edge %0d: commands during the sweep after a walk", edge_count);
        errors_expected[send_command(OP_WALK_END, 0, 0)] = 1;
        check_errors(errors_expected, 200);
        acquire(1500);
        walk_end(300);
        wait_filter_idle(700);

        // Idle, then an ACQUIRE followed at once by a second
        $display("edge %0d: commands in IDLE and DRAIN", edge_count);
        errors_expected[send_command(OP_WALK_END, 0, 0)] = 1;
        errors_expected[send_command(OP_RESERVED, 0, 0)] = 1;
        errors_expected[send_command(OP_ACQUIRE, 0, 0)] = 0;
        errors_expected[send_command(OP_ACQUIRE, 0, 0)] = 1;
        check_errors(errors_expected, 400);
        errors_expected[send_command(OP_RESERVED, 5, 0)] = 1;
        errors_expected[send_command(OP_WALK_END, 0, 0)] = 0;
        check_errors(errors_expected, 400);

        // Error completions against a stalling completion port
        $display("edge %0d: error completions with fn_cpl_ready at 40%%", edge_count);
        wait_filter_idle(700);
        cpl_ready_pct = 40;
        for (int j = 0; j < 24; j++) begin
            case (j % 3)
                0: errors_expected[send_command(OP_RESERVED, rand_range(0, 63), rand_range(0, 3))] = 1;
                1: errors_expected[send_command(OP_WALK_END, rand_range(0, 63), rand_range(0, 3))] = 1;
                default: errors_expected[send_command(OP_RELEASE, 30 + j, j % 4)] = 0;
            endcase
        end
        check_errors(errors_expected, 1000);
        cpl_ready_pct = 100;
        begin
            logic [31:0] data;
            apb_read(ADDR_CNT_ERROR, data);
            apb_read(ADDR_CNT_ACQUIRE, data);
            apb_read(ADDR_CNT_RELEASE, data);
        end

        // Completion rotation with fn_cpl_ready held low, after each class, the epoch control idle
        $display("edge %0d: completion rotation after each class of completion", edge_count);
        rotation_pair(CLASS_RELEASE, CLASS_ERROR);
        rotation_pair(CLASS_RELEASE, CLASS_EPOCH);
        rotation_pair(CLASS_EPOCH, CLASS_ERROR);
        rotation_pair(CLASS_EPOCH, CLASS_EPOCH);
        rotation_pair(CLASS_ERROR, CLASS_ERROR);
        rotation_pair(CLASS_ERROR, CLASS_EPOCH);
    endtask

    task automatic check_errors(ref int expected [int], input int limit);
        foreach (expected[tag]) begin
            expect_completion(tag, expected[tag][0], limit, "command");
        end
        expected.delete();
    endtask

    // Walk and flush with notices arriving and invalidations stalled across WALK_END
    task automatic test_epoch();
        int unsigned acquire_edge;
        int unsigned second_edge;
        int          tag;
        int          walk_tag;
        logic [39:0] first_set[$];
        logic [39:0] second_set[$];
        logic [39:0] tail[$];
        watchdog_edges = 25000;
        power_on();
        configure(rand40(), CTRL_FILTER_EN | CTRL_COUNT_EN);
        clear_all_hit_flags();

        // Notices and missing lookups in IDLE
        $display("edge %0d: notices and lookups in IDLE", edge_count);
        notice_logging = 1;
        set_streams(40, 60, 70);
        wait_edges(400);

        // ACQUIRE with a notice on both lanes at every edge around its acceptance
        notice_stream_pct[0] = 100;
        notice_stream_pct[1] = 100;
        for (int lane = 0; lane < 4; lane++) begin
            lookup_stream_pct[lane] = 100;
        end
        tag = send_command(OP_ACQUIRE, 0, 0);
        expect_completion(tag, 0, 400, "ACQUIRE");
        for (int lane = 0; lane < 4; lane++) begin
            lookup_stream_pct[lane] = 0;
        end
        acquire_edge = tag_accept_edge[tag];
        notice_stream_pct[0] = 60;
        notice_stream_pct[1] = 60;
        foreach (notice_log[j]) begin
            if (notice_log[j].accept_edge <= acquire_edge) begin
                first_set.push_back(notice_log[j].addr);
            end
        end
        $display("edge %0d: walking %0d lines noticed before the ACQUIRE", edge_count, first_set.size());

        // Walk under back-pressure, the last hits stalled across WALK_END
        shuffle(first_set);
        for (int j = 0; j < 8; j++) begin
            tail.push_back(first_set.pop_back());
        end
        for (int lane = 0; lane < 4; lane++) begin
            inval_ready_pct[lane] = 50;
        end
        walk_lookups(first_set, 30);
        wait_lookups_done(2000);
        for (int lane = 0; lane < 4; lane++) begin
            inval_force_low[lane] = 1;
        end
        walk_lookups(tail, 0);
        walk_tag = send_command(OP_WALK_END, 0, 0);
        wait_tag_accepted(walk_tag, 100);
        $display("edge %0d: WALK_END accepted with l2_inval_ready low on every lane", edge_count);
        wait_edges(300);
        if (tag_done[walk_tag]) begin
            bench_fail("WALK_END completed while l2_inval_ready was low and hits were owed");
        end
        for (int lane = 0; lane < 4; lane++) begin
            inval_force_low[lane] = 0;
            inval_ready_pct[lane] = 80;
        end
        for (int lane = 0; lane < 4; lane++) begin
            lookup_stream_pct[lane] = 30;
        end
        expect_completion(walk_tag, 0, 600, "WALK_END");
        wait_edges(200);
        for (int lane = 0; lane < 4; lane++) begin
            lookup_stream_pct[lane] = 0;
        end
        wait_filter_idle(700);

        // The swept lines must now miss
        $display("edge %0d: lines of the swept epoch looked up in IDLE", edge_count);
        tail = first_set[0:15];
        walk_lookups(tail, 0);
        wait_edges(60);

        // Second walk over the notices taken during the first
        notice_stream_pct[0] = 100;
        notice_stream_pct[1] = 100;
        tag = send_command(OP_ACQUIRE, 0, 0);
        expect_completion(tag, 0, 400, "ACQUIRE");
        second_edge = tag_accept_edge[tag];
        foreach (notice_log[j]) begin
            if (notice_log[j].accept_edge > acquire_edge && notice_log[j].accept_edge <= second_edge) begin
                second_set.push_back(notice_log[j].addr);
            end
        end
        $display("edge %0d: walking %0d lines noticed between the two ACQUIREs", edge_count, second_set.size());
        shuffle(second_set);
        for (int lane = 0; lane < 4; lane++) begin
            inval_ready_pct[lane] = 60;
        end
        for (int j = 0; j < second_set.size(); j++) begin
            lookup_queue[j % 4].push_back(second_set[j]);
        end

        // WALK_END while hitting lookups are still being accepted
        while (lookup_queue[0].size() > 6) begin
            @(core_sampled);
        end
        walk_tag = send_command(OP_WALK_END, 0, 0);
        wait_tag_accepted(walk_tag, 200);
        for (int lane = 0; lane < 4; lane++) begin
            inval_force_low[lane] = 1;
        end
        wait_edges(80);
        for (int lane = 0; lane < 4; lane++) begin
            inval_force_low[lane] = 0;
        end
        expect_completion(walk_tag, 0, 800, "WALK_END");
        notice_logging = 0;
        set_streams(0, 0, 100);
        wait_filter_idle(700);
        begin
            logic [31:0] data;
            quiesce();
            apb_read(ADDR_CNT_NOTICE, data);
            apb_read(ADDR_CNT_LOOKUP, data);
            apb_read(ADDR_CNT_INVAL, data);
            apb_read(ADDR_CNT_ACQUIRE, data);
        end
    endtask

    // One bank hammered by inserts and lookups during the sweep
    task automatic test_sweep_hammer();
        logic [39:0] first_line;
        logic [39:0] second_line;
        logic [39:0] lines[$];
        int          bank;
        int          tag;
        int          wait_edges_acquire;
        watchdog_edges = 15000;
        power_on();
        configure(rand40(), CTRL_FILTER_EN | CTRL_COUNT_EN);
        clear_all_hit_flags();
        bank = 6;

        for (int round = 0; round < 2; round++) begin
            first_line = address_in_bank(bank);
            second_line = address_in_bank(bank);
            acquire(300);
            $display("edge %0d: round %0d, bank %0d hammered by both notice lanes and every lookup lane", edge_count, round, bank);
            notice_hammer_addr[0] = first_line;
            notice_hammer_addr[1] = second_line;
            notice_hammer[0] = 1;
            notice_hammer[1] = 1;
            for (int lane = 0; lane < 4; lane++) begin
                lookup_stream_bank[lane] = bank;
                lookup_stream_pct[lane] = 100;
            end
            wait_edges(50);
            walk_end(600);
            if (round == 1) begin
                wait_edges(100);
            end
            tag = send_command(OP_ACQUIRE, 0, 0);
            wait_tag(tag, 1200, "ACQUIRE");
            wait_edges_acquire = int'(tag_done_edge[tag] - tag_accept_edge[tag]);
            $display("edge %0d: ACQUIRE waited %0d edges for the sweep", edge_count, wait_edges_acquire);
            if (wait_edges_acquire > 512 + 64) begin
                bench_fail($sformatf("ACQUIRE waited %0d edges, the sweep must end within 512", wait_edges_acquire));
            end
            for (int lane = 0; lane < 4; lane++) begin
                lookup_stream_pct[lane] = 0;
                lookup_stream_bank[lane] = -1;
            end
            wait_edges(100);
            notice_hammer[0] = 0;
            notice_hammer[1] = 0;
            lines.delete();
            for (int lane = 0; lane < 4; lane++) begin
                lines.push_back(first_line);
            end
            for (int lane = 0; lane < 4; lane++) begin
                lines.push_back(second_line);
            end
            walk_lookups(lines, 50);
            wait_lookups_done(300);
            walk_end(300);
            wait_filter_idle(700);
        end
    endtask

    // Seed change with the filter disabled, then a core reset before a walk
    task automatic test_seed_reset();
        logic [39:0] line;
        logic [39:0] lines[$];
        logic [39:0] seed_value;
        watchdog_edges = 25000;
        power_on();
        configure(rand40(), CTRL_FILTER_EN | CTRL_COUNT_EN);
        clear_all_hit_flags();

        // Insert, disable, change the seed, enable, walk
        line = rand40();
        lines.push_back(line);
        insert_and_wait(lines);
        $display("edge %0d: line %h inserted, filter disabled, seed changed, filter enabled", edge_count, line);
        apb_write(ADDR_CTRL, CTRL_COUNT_EN);
        seed_value = rand40();
        configure(seed_value, CTRL_FILTER_EN | CTRL_COUNT_EN);
        begin
            logic [31:0] status;
            apb_read(ADDR_STATUS, status);
        end
        acquire(300);
        for (int j = 0; j < 11; j++) begin
            lines.push_back(rand40());
        end
        walk_lookups(lines, 0);
        wait_lookups_done(300);
        walk_end(300);
        wait_filter_idle(700);
        acquire(300);
        lines.delete();
        for (int j = 0; j < 12; j++) begin
            lines.push_back(rand40());
        end
        walk_lookups(lines, 0);
        walk_end(300);
        wait_filter_idle(700);

        // Seed write during traffic
        $display("edge %0d: seed written during lookups and notices", edge_count);
        set_streams(50, 30, 80);
        wait_edges(100);
        seed_value = rand40();
        hash_seed = seed_value;
        apb_write(ADDR_SEED_LO, seed_value[31:0]);
        apb_write(ADDR_SEED_HI, {24'b0, seed_value[39:32]});
        wait_edges(100);
        set_streams(0, 0, 100);
        wait_inputs_taken(200);
        acquire(300);
        lines.delete();
        for (int j = 0; j < 16; j++) begin
            lines.push_back(rand40());
        end
        walk_lookups(lines, 0);
        walk_end(600);
        wait_filter_idle(700);
        acquire(300);
        walk_end(300);
        wait_filter_idle(700);

        // Core reset with a line inserted, then enable and walk
        line = rand40();
        lines.delete();
        lines.push_back(line);
        insert_and_wait(lines);
        $display("edge %0d: line %h inserted before a core reset", edge_count, line);
        wait_edges(20);
        reset_pulse(1, 0, CORE_RESET_MIN_NS);
        forget_commands();
        link_clear();
        wait_online(100);
        configure(rand40(), CTRL_FILTER_EN | CTRL_COUNT_EN);
        wait_lanes_ready(400);
        acquire(300);
        for (int lane = 0; lane < 4; lane++) begin
            lookup_queue[lane].push_back(line);
        end
        wait_inputs_taken(100);
        wait_lookups_done(300);
        walk_end(300);
    endtask

    // Counting tables hold stale words across a core reset
    task automatic test_stale_tables();
        int contexts[$];
        int order [4];
        int tags[$];
        int ctx;
        watchdog_edges = 20000;
        contexts = '{3, 7, 12, 40, 63};
        power_on();
        apb_write(ADDR_CTRL, CTRL_COUNT_EN);
        ack_pct = 100;
        ack_delay_min = 2;
        ack_delay_max = 12;

        // Fill the table words of the chosen contexts
        $display("edge %0d: filling the counting tables before reset", edge_count);
        foreach (contexts[j]) begin
            for (int round = 0; round < 40; round++) begin
                for (int scope = 0; scope < 4; scope++) begin
                    tap_queue.push_back('{ctx: contexts[j], scope: (scope + round) % 4});
                end
            end
        end
        wait_inputs_taken(2000);
        wait_acks_done(1000);

        for (int round = 0; round < 2; round++) begin
            reset_pulse(1, 0, CORE_RESET_MIN_NS);
            forget_commands();
            link_clear();
            wait_online(100);
            apb_write(ADDR_CTRL, CTRL_COUNT_EN);
            $display("edge %0d: round %0d, first writes of each word on different scopes", edge_count, round);

            // Issue word first written on order[0], ack word on order[1]
            tags.delete();
            foreach (contexts[j]) begin
                ctx = contexts[j];
                for (int k = 0; k < 4; k++) begin
                    order[k] = k;
                end
                for (int k = 3; k > 0; k--) begin
                    int other;
                    int swap;
                    other = rand_range(0, k);
                    swap = order[k];
                    order[k] = order[other];
                    order[other] = swap;
                end
                for (int k = 0; k < 4; k++) begin
                    if (k != 1) begin
                        ack_hold[ctx * 4 + order[k]] = 1;
                    end
                end
                for (int k = 0; k < 4; k++) begin
                    tap_queue.push_back('{ctx: ctx, scope: order[k]});
                end
            end
            wait_inputs_taken(200);
            wait_edges(40);
            foreach (contexts[j]) begin
                for (int scope = 0; scope < 4; scope++) begin
                    tags.push_back(send_release(contexts[j], scope));
                end
            end
            wait_inputs_taken(400);
            wait_edges(200);

            // Free the held acks one key at a time
            foreach (contexts[j]) begin
                for (int scope = 0; scope < 4; scope++) begin
                    ack_hold[contexts[j] * 4 + scope] = 0;
                    wait_edges(30);
                end
            end
            wait_commands_idle(2000);

            // Dense traffic on the same contexts
            tap_key_low = contexts[round * 2] * 4;
            tap_key_span = 4;
            tap_pct = 100;
            release_traffic(1500, 8, 0);
            tap_pct = 0;
            wait_acks_done(1000);
            wait_commands_idle(2000);
        end
    endtask

    // Each reset alone and both together in mid-traffic, with accesses right after
    task automatic start_traffic();
        set_streams(50, 50, 80);
        cpl_ready_pct = 80;
        tap_key_low = 0;
        tap_key_span = 32;
        tap_pct = 60;
        ack_pct = 100;
        traffic_on = 1;
        apb_background = 1;
        fork
            release_background(20, 30);
            apb_background_reads();
        join_none
    endtask

    task automatic core_reset_in_traffic(input bit with_apb);
        int key;
        int tag;
        tap_pct = 0;
        wait_acks_done(1000);
        tap_junk = 1;
        ack_junk = 1;
        key = 33 * 4 + 1;
        if (with_apb) begin
            apb_background = 0;
            while (apb_busy) begin
                @(posedge pclk);
            end
        end
        command_at_online_edge = 0;
        ack_zero_taken = 0;
        reset_pulse(1, with_apb, CORE_RESET_MIN_NS);
        forget_commands();
        link_clear();

        // Every port has a transfer waiting from the release edge on
        void'(send_release(60, 3));
        for (int lane = 0; lane < 4; lane++) begin
            lookup_queue[lane].push_back(rand40());
        end
        for (int lane = 0; lane < 2; lane++) begin
            notice_queue[lane].push_back(rand40());
        end
        ack_zero_pending = 1;

        // Tap from the release edge on, counted only while fn_online is high
        ack_hold[key] = 1;
        for (int j = 0; j < 8; j++) begin
            tap_queue.push_back('{ctx: key / 4, scope: key % 4});
        end
        if (with_apb) begin
            apb_first_access();
        end
        wait_online(20);
        wait_edges(8);
        tap_junk = 0;
        ack_junk = 0;
        if (!command_at_online_edge || !ack_zero_taken) begin
            bench_fail("no command was accepted at edge R + 4, the first edge after a core reset that accepts one");
        end
        $display("edge %0d: %0d taps counted from the first online edge", edge_count, taps_counted[key]);
        tag = send_release(key / 4, key % 4);
        wait_tag_accepted(tag, 400);
        wait_edges(150);
        if (tag_done[tag]) begin
            bench_fail("release completed with its writes held unacknowledged");
        end
        ack_hold[key] = 0;
        wait_tag(tag, 1200, "release after reset");
        configure(hash_seed, CTRL_FILTER_EN | CTRL_COUNT_EN);
        tap_pct = 60;
        if (with_apb) begin
            apb_background = 1;
            fork
                apb_background_reads();
            join_none
        end
    endtask

    // An APB read whose setup phase is at the first pclk edge with presetn high
    task automatic apb_first_access();
        logic [31:0] data;
        bit          slverr;
        bit          aborted;
        apb_busy = 1;
        apb_transfer(0, ADDR_SEED_LO, '0, 0, data, slverr, aborted);
        apb_busy = 0;
    endtask

    task automatic apb_reset_in_traffic();
        logic [31:0] data;
        bit          slverr;
        bit          aborted;
        while (!(apb_psel && apb_penable)) begin
            @(posedge pclk);
        end
        apb_background = 0;
        @(posedge pclk);
        #(PCLK_PERIOD_NS / 4.0);
        presetn = 1'b0;
        $display("edge %0d: APB reset during a transfer", edge_count);
        repeat (4) @(posedge pclk);
        #(PCLK_PERIOD_NS / 4.0);
        while (apb_busy) begin
            #(PCLK_PERIOD_NS);
        end
        apb_busy = 1;
        presetn = 1'b1;
        apb_transfer(0, ADDR_SEED_LO, '0, 1, data, slverr, aborted);
        apb_busy = 0;
        if (slverr || data != hash_seed[31:0]) begin
            bench_fail($sformatf("first read after APB reset gives %h pslverr %b, expected %h", data, slverr, hash_seed[31:0]));
        end
        apb_background = 1;
        fork
            apb_background_reads();
        join_none
    endtask

    task automatic test_reset_traffic();
        watchdog_edges = 30000;
        power_on();
        configure(rand40(), CTRL_FILTER_EN | CTRL_COUNT_EN);
        wait_lanes_ready(400);
        start_traffic();
        wait_edges(1500);
        for (int round = 0; round < 2; round++) begin
            $display("edge %0d: round %0d, core reset alone in mid-traffic", edge_count, round);
            core_reset_in_traffic(0);
            wait_edges(rand_range(300, 800));
            apb_reset_in_traffic();
            wait_edges(rand_range(300, 800));
            $display("edge %0d: round %0d, both resets in mid-traffic", edge_count, round);
            core_reset_in_traffic(1);
            wait_edges(rand_range(300, 800));
        end
        traffic_on = 0;
        apb_background = 0;
        set_streams(0, 0, 100);
        while (apb_busy) begin
            @(posedge pclk);
        end
    endtask

    // Register map, then resets at the minimum length in each cycle of an APB transfer
    task automatic test_reset_apb();
        logic [31:0] data;
        bit          slverr;
        bit          aborted;
        int unsigned start_pclk;
        int          transfer_cycles;
        logic [31:0] seed_low;
        watchdog_edges = 100000;
        power_on();

        // Register map
        $display("edge %0d: register map", edge_count);
        apb_write(ADDR_CTRL, 32'hffff_ffff);
        apb_expect(ADDR_CTRL, 32'h3, "CTRL");
        apb_write(ADDR_CTRL, 32'h0);
        apb_write(ADDR_SEED_HI, 32'hffff_ffab);
        apb_expect(ADDR_SEED_HI, 32'h0000_00ab, "SEED_HI");
        apb_write(ADDR_SEED_LO, 32'h1234_5678);
        apb_expect(12'h00b, 32'h1234_5678, "SEED_LO at byte offset 3");
        apb_write(ADDR_STATUS, 32'hffff_ffff);
        apb_read(12'h028, data);
        apb_read(12'h100, data);
        apb_read(12'hffc, data);
        apb_write(12'h030, 32'h5555_5555);
        for (logic [11:0] addr = ADDR_CNT_RELEASE; addr <= ADDR_CNT_ERROR; addr += 4) begin
            apb_write(addr, rand32());
            apb_read(addr, data);
        end
        apb_write(ADDR_CNT_NOTICE, 32'hffff_fffe);
        apb_write(ADDR_CTRL, CTRL_COUNT_EN);
        wait_lanes_ready(400);
        for (int j = 0; j < 4; j++) begin
            notice_queue[j % 2].push_back(rand40());
        end
        wait_inputs_taken(100);
        wait_edges(20);
        apb_expect(ADDR_CNT_NOTICE, 32'h2, "CNT_NOTICE after wrap");

        // Length of one transfer
        start_pclk = pclk_count;
        apb_read(ADDR_SEED_LO, data);
        transfer_cycles = int'(pclk_count - start_pclk);
        $display("edge %0d: one APB read takes %0d pclk cycles", edge_count, transfer_cycles);
        set_streams(30, 30, 90);

        for (int kind = 0; kind < 3; kind++) begin
            for (int step = 0; step <= transfer_cycles + 1; step++) begin
                bit core;
                bit apb;
                bit hold;
                core = kind != 1;
                apb = kind != 0;
                hold = apb && step % 2 == 1;
                seed_low = rand32();
                hash_seed[31:0] = seed_low;
                apb_write(ADDR_SEED_LO, seed_low);

                // Reset placed a step of one pclk period and 0.37 ns further into each transfer
                apb_lock();
                apb_hold_in_reset = hold;
                fork
                    apb_transfer(step[0], step[0] ? ADDR_SEED_HI : ADDR_SEED_LO, rand32(), 0, data, slverr, aborted);
                    begin
                        while (!apb_psel) begin
                            #(0.1);
                        end
                        #(step * PCLK_PERIOD_NS + step * 0.37);
                        reset_pulse(core, apb, apb && !core ? APB_RESET_MIN_NS : CORE_RESET_MIN_NS);
                        if (apb && !hold) begin
                            wait (apb_psel == 1'b0);
                            apb_transfer(0, ADDR_SEED_LO, '0, 1, data, slverr, aborted);
                        end else if (!apb) begin
                            wait (apb_psel == 1'b0);
                            apb_transfer(0, ADDR_CNT_LOOKUP, '0, 0, data, slverr, aborted);
                        end
                    end
                join
                apb_hold_in_reset = 0;
                apb_busy = 0;
                if (core) begin
                    forget_commands();
                    link_clear();
                    wait_online(100);
                    wait_edges(8);
                end
                apb_read(ADDR_SEED_LO, data);
                if (!core && data != seed_low) begin
                    bench_fail($sformatf("SEED_LO reads %h after an APB reset, expected %h", data, seed_low));
                end
                if (core && data != 0) begin
                    bench_fail($sformatf("SEED_LO reads %h after a core reset, expected 0", data));
                end
                configure(rand40(), CTRL_COUNT_EN);
                apb_read(ADDR_SEED_HI, data);
                apb_read(ADDR_CTRL, data);
            end
            $display("edge %0d: %s reset placed in each of %0d cycles of a transfer", edge_count,
                     kind == 0 ? "core" : kind == 1 ? "APB" : "core and APB", transfer_cycles + 2);
        end
        core_reset_sweep();
        core_reset_write_sweep();
        reset_edge_accesses();
        apb_release_core_sweep();
        set_streams(0, 0, 100);
    endtask

    // Core resets that fall from 30 ns before the setup edge of an access to 10 ns after it
    task automatic core_reset_sweep();
        logic [31:0] data;
        logic [31:0] value;
        bit          slverr;
        bit          aborted;
        bit          write;
        real         offset;
        for (int step = 0; step < 24; step++) begin
            offset = -30.0 + 1.7 * step;
            write = step % 3 == 2;
            value = rand32();
            if (!write) begin
                apb_write(ADDR_SEED_LO, value);
            end
            apb_lock();
            @(posedge pclk);
            #(PCLK_PERIOD_NS / 4.0);
            fork
                begin
                    #(3.0 * PCLK_PERIOD_NS + 0.75 * PCLK_PERIOD_NS + offset);
                    reset_pulse(1, 0, CORE_RESET_MIN_NS);
                end
                begin
                    repeat (3) @(posedge pclk);
                    #(PCLK_PERIOD_NS / 4.0);
                    apb_transfer(write, ADDR_SEED_LO, value, 1, data, slverr, aborted);
                    apb_transfer(0, ADDR_SEED_LO, '0, 0, data, slverr, aborted);
                end
            join
            apb_busy = 0;
            forget_commands();
            link_clear();
            wait_online(100);
            wait_edges(4);
        end
        $display("edge %0d: core reset placed from 30 ns before to 10 ns after the setup edge of an access", edge_count);
    endtask

    // Writes that the core performs just before, at and just after the fall of rst_n, each read back after the reset
    task automatic core_reset_write_sweep();
        logic [11:0] addresses [9];
        logic [31:0] data;
        logic [31:0] value;
        bit          slverr;
        bit          aborted;
        real         offset;
        int unsigned performed [2];
        int unsigned waiting [2];
        int unsigned in_window [2];
        int unsigned held [2];
        model.reset_outcomes(performed[0], waiting[0], in_window[0], held[0]);
        addresses = '{ADDR_CTRL, ADDR_SEED_LO, ADDR_SEED_HI, ADDR_CNT_RELEASE, ADDR_CNT_ACQUIRE, ADDR_CNT_NOTICE,
                      ADDR_CNT_LOOKUP, ADDR_CNT_INVAL, ADDR_CNT_ERROR};
        for (int step = 0; step < 36; step++) begin
            logic [11:0] addr;
            offset = -3.0 + 0.45 * step;
            addr = addresses[step % 9];
            value = rand32() | 32'h0000_0103;

            // Place the fall of rst_n at the offset from the setup edge of the write
            apb_lock();
            @(posedge pclk);
            #(PCLK_PERIOD_NS / 4.0);
            fork
                begin
                    #(3.0 * PCLK_PERIOD_NS + 0.75 * PCLK_PERIOD_NS + offset);
                    reset_pulse(1, 0, CORE_RESET_MIN_NS);
                end
                begin
                    repeat (3) @(posedge pclk);
                    #(PCLK_PERIOD_NS / 4.0);
                    apb_transfer(1, addr, value, 1, data, slverr, aborted);
                end
            join
            apb_busy = 0;
            forget_commands();
            link_clear();
            wait_online(100);

            // Read the register once the slave no longer sees the reset, before anything else writes it
            repeat (3) @(posedge pclk);
            apb_read(addr, data);
            if (data != 0) begin
                bench_fail($sformatf("register %h reads %h after a core reset that met its write of %h, expected 0", addr, data, value));
            end
        end
        model.reset_outcomes(performed[1], waiting[1], in_window[1], held[1]);
        $display("edge %0d: rst_n falling from 3 ns before to 13 ns after the setup edge of a write, %0d writes performed before the reset, %0d waiting and %0d started in it, every register read back as 0",
                 edge_count, performed[1] - performed[0], waiting[1] - waiting[0], in_window[1] - in_window[0]);
    endtask

    // Core resets that the slave first sees around edge Q + 3 of an APB reset, with a transfer held through it or set up at Q
    task automatic apb_release_core_sweep();
        logic [31:0] data;
        bit          slverr;
        bit          aborted;
        real         apb_fall;
        real         q_edge;
        real         offset;
        int unsigned performed [2];
        int unsigned waiting [2];
        int unsigned in_window [2];
        int unsigned held [2];
        model.reset_outcomes(performed[0], waiting[0], in_window[0], held[0]);
        for (int step = 0; step < 21; step++) begin
            bit          write;
            bit          through_reset;
            logic [11:0] addr;
            offset = -8.0 + 1.55 * step;
            write = step % 2 == 1;
            through_reset = step % 3 != 2;
            addr = step % 4 < 2 ? ADDR_SEED_LO : ADDR_CTRL;
            apb_lock();

            // APB reset at its minimum length, with the core reset placed from edge Q of its release
            drive_reset(0, 1'b0);
            apb_fall = $realtime;
            q_edge = apb_fall + APB_RESET_MIN_NS + PCLK_PERIOD_NS - pclk_phase(apb_fall);
            fork
                begin
                    #(APB_RESET_MIN_NS);
                    presetn = 1'b1;
                end
                begin
                    #(q_edge + offset - $realtime);
                    drive_reset(1, 1'b0);
                    #(CORE_RESET_MIN_NS);
                    drive_reset(1, 1'b1);
                end
                begin
                    // Set the transfer up at edge 3 of the APB reset and hold it, or at edge Q
                    if (through_reset) begin
                        repeat (3) @(posedge pclk);
                        #(PCLK_PERIOD_NS / 4.0);
                    end else begin
                        wait (presetn == 1'b1);
                    end
                    apb_hold_in_reset = 1;
                    apb_transfer(write, addr, rand32() | 32'h3, 1, data, slverr, aborted);
                    apb_hold_in_reset = 0;
                end
            join
            apb_busy = 0;
            forget_commands();
            link_clear();
            wait_online(100);
            repeat (3) @(posedge pclk);
            apb_read(addr, data);
            if (data != 0) begin
                bench_fail($sformatf("register %h reads %h after a core reset, expected 0", addr, data));
            end
        end
        model.reset_outcomes(performed[1], waiting[1], in_window[1], held[1]);
        $display("edge %0d: core reset falling from 8 ns before to 23 ns after edge Q of an APB reset, %0d transfers started at Q + 3, %0d of them in the core reset window and %0d waiting when the slave saw it",
                 edge_count, held[1] - held[0], in_window[1] - in_window[0], waiting[1] - waiting[0]);
    endtask

    // Move one reset input into the safe window of its own clock, then drive it
    task automatic drive_reset(input bit core, input bit level);
        if (core) begin
            while (!clk_safe($realtime)) begin
                #(0.05);
            end
            rst_n = level;
        end else begin
            while (!pclk_safe($realtime)) begin
                #(0.05);
            end
            presetn = level;
        end
    endtask

    // Accesses in the first pclk cycles after each reset ends, alone and overlapped at their minimum lengths
    task automatic reset_edge_accesses();
        real         core_delays [6];
        string       kind_names [6];
        logic [11:0] access_addr [5];
        logic [31:0] data;
        bit          slverr;
        bit          aborted;
        int          count;
        core_delays = '{0.0, 0.0, 0.0, -4.5, APB_RESET_MIN_NS, -20.0};
        kind_names = '{"core alone", "APB alone", "both starting together", "both ending together",
                       "core reset as the APB reset ends", "APB reset inside the core reset"};
        access_addr = '{ADDR_SEED_HI, ADDR_SEED_LO, ADDR_CTRL, ADDR_SEED_HI, ADDR_STATUS};
        count = 0;
        for (int kind = 0; kind < 6; kind++) begin
            bit core;
            bit apb;
            core = kind != 1;
            apb = kind != 0;
            for (int phase = 0; phase < 5; phase++) begin
                for (int delay = 0; delay < 3; delay++) begin
                    for (int target = 0; target < ((core && apb) ? 2 : 1); target++) begin
                        bit          target_core;
                        bit          write;
                        bit          core_released;
                        bit          apb_released;
                        logic [11:0] addr;
                        logic [31:0] value;
                        target_core = core && (!apb || target == 1);
                        addr = access_addr[count % 5];
                        write = count % 5 == 3;
                        value = rand32();
                        count++;

                        // Give the register under test a fresh value unless it is written
                        if (!write && addr != ADDR_STATUS) begin
                            apb_write(addr, addr == ADDR_SEED_HI ? {24'b0, value[7:0]} : addr == ADDR_CTRL ? {30'b0, value[1:0]} : value);
                        end
                        apb_lock();
                        @(posedge pclk);
                        #(1.0 + 2.0 * phase);

                        // Both resets at their own minimum lengths, the core reset delayed by the kind's offset
                        core_released = 0;
                        apb_released = 0;
                        fork
                            if (core) begin
                                #(core_delays[kind] > 0.0 ? core_delays[kind] : 0.0);
                                drive_reset(1, 1'b0);
                                #(CORE_RESET_MIN_NS);
                                drive_reset(1, 1'b1);
                                core_released = 1;
                            end
                            if (apb) begin
                                #(core_delays[kind] < 0.0 ? -core_delays[kind] : 0.0);
                                drive_reset(0, 1'b0);
                                #(APB_RESET_MIN_NS);
                                drive_reset(0, 1'b1);
                                apb_released = 1;
                            end
                            begin
                                // Drive the setup phase within the input budget of the first pclk cycle after the release
                                wait (target_core ? core_released : apb_released);
                                if (pclk_phase($realtime) > PCLK_PERIOD_NS / 2.0) begin
                                    @(posedge pclk);
                                    #(PCLK_PERIOD_NS / 4.0);
                                end
                                repeat (delay) @(posedge pclk);
                                if (delay > 0) begin
                                    #(PCLK_PERIOD_NS / 4.0);
                                end
                                apb_hold_in_reset = !presetn;
                                apb_transfer(write, addr, value, 1, data, slverr, aborted);
                                apb_hold_in_reset = 0;
                                apb_transfer(0, ADDR_SEED_HI, '0, 0, data, slverr, aborted);
                            end
                        join
                        apb_busy = 0;
                        if (core) begin
                            forget_commands();
                            link_clear();
                            wait_online(100);
                        end
                        wait_edges(4);
                    end
                end
            end
            if (core && apb) begin
                $display("edge %0d: %s, accesses from the first pclk cycle after each release", edge_count, kind_names[kind]);
            end else begin
                $display("edge %0d: %s, accesses from the first pclk cycle after the release", edge_count, kind_names[kind]);
            end
        end
    endtask

    // A held release rechecked while one acknowledgment arrives at each offset, then slots reused back to back
    task automatic test_slot_check();
        int          key;
        int          tag;
        int          hot;
        int          hold_key;
        int unsigned accept_edge;
        int unsigned ack_edge;
        int unsigned done_edge;
        int          after_ack [$];
        int          steps;
        int          nearest;
        int          farthest;
        watchdog_edges = 12000;
        power_on();
        apb_write(ADDR_CTRL, CTRL_COUNT_EN);
        ack_pct = 100;
        ack_max_count = 1;
        ack_delay_min = 2;
        ack_delay_max = 2;

        // One held release, its single write acknowledged at offsets 0 to 15 after its first check
        $display("edge %0d: one held release, its acknowledgment moved one edge at a time", edge_count);
        key = 11 * 4 + 1;
        for (int offset = 0; offset < 16; offset++) begin
            ack_hold[key] = 1;
            tap_queue.push_back('{ctx: key / 4, scope: key % 4});
            wait_inputs_taken(50);
            wait_edges(4);
            tag = send_release(key / 4, key % 4);
            wait_tag_accepted(tag, 50);
            accept_edge = tag_accept_edge[tag];
            while (edge_count + 1 < accept_edge + 11 + offset) begin
                @(core_sampled);
            end
            ack_hold[key] = 0;
            wait_tag(tag, 200, "held release");
            ack_edge = last_ack_edge[key];
            done_edge = tag_done_edge[tag];
            after_ack.push_back(int'(done_edge - ack_edge));
            $display("offset %0d: ack at edge a + %0d, completion taken at edge a + %0d, %0d edges after the ack",
                     offset, ack_edge - accept_edge, done_edge - accept_edge, done_edge - ack_edge);
            wait_edges(8);
        end

        // The completion moves in steps, one for each recheck that the acknowledgment just misses
        steps = 0;
        nearest = after_ack[0];
        farthest = after_ack[0];
        for (int j = 1; j < after_ack.size(); j++) begin
            if (after_ack[j] > after_ack[j - 1]) begin
                steps++;
            end
            nearest = after_ack[j] < nearest ? after_ack[j] : nearest;
            farthest = after_ack[j] > farthest ? after_ack[j] : farthest;
        end
        $display("edge %0d: the completion falls %0d to %0d edges after the ack, with %0d steps over 16 offsets",
                 edge_count, nearest, farthest, steps);

        // Back-to-back releases on passing, held and single-acknowledged keys, with a stalling completion port
        $display("edge %0d: back-to-back releases with slots freed and taken in consecutive cycles", edge_count);
        hot = 11 * 4;
        hold_key = 20 * 4;
        tap_key_low = hot;
        tap_key_span = 4;
        tap_pct = 25;
        ack_pct = 35;
        ack_delay_min = 2;
        ack_delay_max = 24;
        cpl_ready_pct = 85;
        reuse_edges = 0;
        reuse_unmet = 0;
        for (int j = 0; j < 24; j++) begin
            tap_queue.push_back('{ctx: hold_key / 4, scope: hold_key % 4});
        end

        // Odd rounds keep many slots held, even rounds only one or two, so that the scanner comes back to a slot at once
        for (int round = 0; round < 8; round++) begin
            ack_hold[hold_key] = round % 2 == 1;
            tap_pct = round % 2 == 1 ? 25 : 6;
            for (int j = 0; j < 300; j++) begin
                if (cmd_queue.size() < 2) begin
                    int choice;
                    choice = rand_range(0, 9);
                    if (choice < (round % 2 == 1 ? 3 : 6)) begin
                        key = 40 * 4 + rand_range(0, 3);
                    end else if (choice < 8 || round % 2 == 0) begin
                        key = hot + rand_range(0, 3);
                    end else begin
                        key = hold_key;
                    end
                    void'(send_release(key / 4, key % 4));
                end
                @(core_sampled);
            end
            ack_hold[hold_key] = 0;
            tap_queue.push_back('{ctx: hold_key / 4, scope: hold_key % 4});
            wait_edges(40);
        end
        tap_pct = 0;
        cpl_ready_pct = 100;
        wait_commands_idle(3000);
        $display("edge %0d: %0d releases accepted as a release completion entered the completion register, %0d of them with writes unacknowledged",
                 edge_count, reuse_edges, reuse_unmet);
        $display("edge %0d: longest release wait %0d edges", edge_count, model.longest_release_wait);
        if (reuse_unmet == 0) begin
            bench_fail("no release with unacknowledged writes was accepted as a slot was freed");
        end
    endtask

    // One lane at a time holds the marked hits of a walk in its reorder slots
    task automatic test_flush_order();
        watchdog_edges = 12000;
        power_on();
        configure(rand40(), CTRL_FILTER_EN | CTRL_COUNT_EN);
        clear_all_hit_flags();
        for (int lane = 0; lane < 4; lane++) begin
            flush_walk(lane, 0);
            flush_walk(lane, 1);
        end
    endtask

    task automatic flush_walk(input int lane, input bit stalled);
        logic [39:0] lines[$];
        logic [39:0] walk[$];
        bit          hit_line [logic [39:0]];
        int          walk_tag;
        int unsigned first_count;
        int unsigned mark_edge;
        int unsigned done_edge;
        int unsigned last_hit_edge;
        int          marked_hits;
        int          late_hits;
        bit          found;

        // Insert the lines into the epoch that the ACQUIRE retires
        for (int j = 0; j < 10; j++) begin
            lines.push_back(rand40());
            hit_line[lines[j]] = 1;
        end
        insert_and_wait(lines);
        acquire(300);

        // Follow every second hit with a miss, which leaves the output register empty for a cycle
        for (int j = 0; j < lines.size(); j++) begin
            walk.push_back(lines[j]);
            if (j % 2 == 1 && j < lines.size() - 2) begin
                walk.push_back(rand40());
            end
        end
        lookup_log.delete();
        inval_log.delete();
        lane_logging = 1;

        if (stalled) begin
            // Queue the results behind a stalled lane, then release it at full rate
            $display("edge %0d: lane %0d, WALK_END with %0d lookups queued behind l2_inval_ready low", edge_count, lane, walk.size());
            inval_force_low[lane] = 1;
            foreach (walk[j]) begin
                lookup_queue[lane].push_back(walk[j]);
            end
            wait_inputs_taken(200);
            wait_edges(20);
            walk_tag = send_command(OP_WALK_END, 0, 0);
            wait_tag_accepted(walk_tag, 100);
            wait_edges(40);
            if (tag_done[walk_tag]) begin
                bench_fail($sformatf("WALK_END completed while lane %0d held its marked hits", lane));
            end
            inval_force_low[lane] = 0;
        end else begin
            // Send WALK_END as the first lookup is accepted, so that the marked ones are still in the pipeline
            $display("edge %0d: lane %0d, WALK_END with marked lookups in flight and l2_inval_ready toggling", edge_count, lane);
            inval_ready_pct[lane] = 50;
            first_count = lookups_accepted[lane];
            foreach (walk[j]) begin
                lookup_queue[lane].push_back(walk[j]);
            end
            while (lookups_accepted[lane] == first_count) begin
                @(core_sampled);
            end
            walk_tag = send_command(OP_WALK_END, 0, 0);
            wait_tag_accepted(walk_tag, 100);
        end
        expect_completion(walk_tag, 0, 600, "WALK_END");
        wait_inputs_taken(200);
        wait_lookups_done(300);
        wait_edges(8);
        lane_logging = 0;
        inval_ready_pct[lane] = 100;

        // Lookups up to edge T are marked, T being one edge after the WALK_END handshake
        mark_edge = tag_accept_edge[walk_tag] + 1;
        done_edge = tag_done_edge[walk_tag];
        last_hit_edge = 0;
        marked_hits = 0;
        late_hits = 0;
        foreach (lookup_log[j]) begin
            if (lookup_log[j].handshake_edge > mark_edge || !hit_line.exists(lookup_log[j].addr)) begin
                continue;
            end
            marked_hits++;
            found = 0;
            foreach (inval_log[k]) begin
                if (!found && inval_log[k].lane == lane && inval_log[k].addr == lookup_log[j].addr) begin
                    found = 1;
                    if (inval_log[k].handshake_edge > last_hit_edge) begin
                        last_hit_edge = inval_log[k].handshake_edge;
                    end
                    if (inval_log[k].handshake_edge > tag_accept_edge[walk_tag] + 3) begin
                        late_hits++;
                    end
                end
            end
            if (!found) begin
                bench_fail($sformatf("lane %0d: marked hit %h (lookup at edge %0d) has no invalidation", lane, lookup_log[j].addr, lookup_log[j].handshake_edge));
            end
        end
        $display("edge %0d: lane %0d, %0d marked hits, %0d taken after edge %0d, the last at edge %0d, WALK_END completed at edge %0d",
                 edge_count, lane, marked_hits, late_hits, tag_accept_edge[walk_tag] + 3, last_hit_edge, done_edge);
        if (late_hits == 0) begin
            bench_fail($sformatf("lane %0d: no marked hit was still in the lane when the WALK_END could first complete", lane));
        end
        if (done_edge < last_hit_edge + 3) begin
            bench_fail($sformatf("lane %0d: WALK_END completed at edge %0d, before edge %0d, 3 edges after the last marked hit left",
                                 lane, done_edge, last_hit_edge + 3));
        end
        wait_filter_idle(700);
    endtask

    // Notices of the retired epoch held at the allocator across edge T of an ACQUIRE
    // Lookup lanes flood one bank, so that the notices accepted up to the ACQUIRE's acceptance
    // edge still wait for that bank at T. The DRAIN waits for their inserts, and lookups of
    // their lines on the idle lane 3, presented from edge T + 1 and accepted once the readies
    // rise, must hit.
    // Each pair of rounds retires epoch 0 and then epoch 1 with the same flood and depth.
    task automatic test_drain_held();
        logic [39:0] lines[$];
        bit          found;
        int          bank;
        int          tag;
        int          floods;
        int          depth;
        watchdog_edges = edge_count + 8000;
        power_on();
        configure(rand40(), CTRL_FILTER_EN | CTRL_COUNT_EN);
        clear_all_hit_flags();
        for (int round = 0; round < 18; round++) begin
            bank = rand_range(0, 15);
            floods = 1 + (round / 2) % 3;
            depth = 1 + (round / 6) % 3;
            lines.delete();
            for (int lane = 0; lane < floods; lane++) begin
                lookup_stream_bank[lane] = bank;
                lookup_stream_pct[lane] = 100;
            end
            wait_edges(12);
            for (int j = 0; j < 2 * depth; j++) begin
                lines.push_back(address_in_bank(bank));
            end
            // Up to two notices on each lane before the ACQUIRE, and one at its acceptance edge
            for (int j = 0; j < 2 * (depth - 1); j++) begin
                notice_queue[j % 2].push_back(lines[j]);
            end
            wait_edges(depth - 1);
            notice_queue[0].push_back(lines[2 * depth - 2]);
            notice_queue[1].push_back(lines[2 * depth - 1]);
            tag = send_command(OP_ACQUIRE, 0, 0);
            wait_tag_accepted(tag, 100);
            for (int lane = 0; lane < 4; lane++) begin
                lookup_stream_pct[lane] = 0;
                lookup_stream_bank[lane] = -1;
            end
            if (notice_queue[0].size() > 0 || notice_queue[1].size() > 0 || notice_presented[0] || notice_presented[1]) begin
                bench_fail($sformatf("round %0d: a notice was not accepted by the ACQUIRE's acceptance edge", round));
            end
            // A lookup at edge T may still miss, so the lane-3 lookups start one edge after it
            wait_edges(1);
            inval_log.delete();
            lane_logging = 1;
            foreach (lines[j]) begin
                lookup_queue[3].push_back(lines[lines.size() - 1 - j]);
            end
            wait_tag(tag, 400, "ACQUIRE");
            $display("edge %0d: round %0d, bank %0d, %0d lookup lanes on it, %0d notices per lane, epoch %0d retired, ACQUIRE taken %0d edges after its acceptance",
                     edge_count, round, bank, floods, depth, !model.current_epoch, tag_done_edge[tag] - tag_accept_edge[tag]);
            wait_inputs_taken(400);
            wait_edges(40);
            lane_logging = 0;
            foreach (lines[j]) begin
                found = 0;
                foreach (inval_log[k]) begin
                    found |= inval_log[k].lane == 3 && inval_log[k].addr == lines[j];
                end
                if (!found) begin
                    bench_fail($sformatf("round %0d: line %h, noticed before the ACQUIRE, missed on lane 3 in the walk", round, lines[j]));
                end
            end
            wait_lookups_done(400);
            walk_end(600);
            wait_filter_idle(700);
        end
    endtask

    initial begin
        #0.002;
        $display("test %s, clk period %.3f ns, pclk period %.1f ns", test_name, period_ns, PCLK_PERIOD_NS);
        model.check_hash_examples();
        case (test_name)
            "workload":      test_workload();
            "latency":       test_latency();
            "release":       test_release();
            "hold_full":     test_hold_full();
            "rob_full":      test_rob_full();
            "commands":      test_commands();
            "epoch": begin
                test_epoch();
                test_flush_order();
                test_commands();
                test_drain_held();
            end
            "sweep_hammer":  test_sweep_hammer();
            "seed_reset":    test_seed_reset();
            "stale_tables":  test_stale_tables();
            "reset_traffic": test_reset_traffic();
            "reset_apb":     test_reset_apb();
            "flush_order":   test_flush_order();
            "slot_check":    test_slot_check();
            default: bench_fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
