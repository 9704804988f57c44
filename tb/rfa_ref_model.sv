// Reference model and scoreboards
`timescale 1ns/1ps

module rfa_ref_model (
    input logic         clk,
    input logic         pclk,
    input logic         rst_n,
    input logic         presetn,
    input logic [3:0]   l2_lookup_valid,
    input logic [3:0]   l2_lookup_ready,
    input logic [159:0] l2_lookup_addr,
    input logic [3:0]   l2_inval_valid,
    input logic [3:0]   l2_inval_ready,
    input logic [159:0] l2_inval_addr,
    input logic         fn_cmd_valid,
    input logic         fn_cmd_ready,
    input logic [1:0]   fn_cmd_op,
    input logic [7:0]   fn_cmd_tag,
    input logic [5:0]   fn_cmd_ctx,
    input logic [1:0]   fn_cmd_scope,
    input logic         fn_cpl_valid,
    input logic         fn_cpl_ready,
    input logic [1:0]   fn_cpl_op,
    input logic [7:0]   fn_cpl_tag,
    input logic         fn_cpl_err,
    input logic         fn_online,
    input logic         fn_wtap_valid,
    input logic [5:0]   fn_wtap_ctx,
    input logic [1:0]   fn_wtap_scope,
    input logic [1:0]   ln_notice_valid,
    input logic [1:0]   ln_notice_ready,
    input logic [79:0]  ln_notice_addr,
    input logic         ln_ack_valid,
    input logic [5:0]   ln_ack_ctx,
    input logic [1:0]   ln_ack_scope,
    input logic [3:0]   ln_ack_count,
    input logic         apb_psel,
    input logic         apb_penable,
    input logic         apb_pwrite,
    input logic [11:0]  apb_paddr,
    input logic [31:0]  apb_pwdata,
    input logic [31:0]  apb_prdata,
    input logic         apb_pready,
    input logic         apb_pslverr
);

    // Reset timing in clock edges, counted from the first edge that samples the reset low or high
    localparam int RESET_ASSERT_EDGES  = 3;
    localparam int RESET_RELEASE_EDGES = 4;
    localparam int ONLINE_EDGE         = 4;
    localparam int PRESET_ASSERT_EDGES = 3;
    localparam int PRESET_RELEASE_EDGES = 3;

    // APB wait states without metastability, and the longest wait for the reset error
    localparam int WAIT_MIN       = 3;
    localparam int WAIT_MAX       = 4;
    localparam int WAIT_LAST_MIN  = 4;
    localparam int WAIT_LAST_MAX  = 5;
    localparam int WAIT_ERROR_MIN = 1;
    localparam int WAIT_ERROR_MAX = 6;

    // Bounds of the specification
    localparam int INIT_READY_EDGE     = 261;
    localparam int SWEEP_BOUND         = 513;
    localparam int RELEASE_BOUND       = 1100;
    localparam int HOLD_ENTRIES        = 32;

    // Earliest completions, in edges after the acceptance edge at which fn_cpl_valid is first seen
    localparam int FIRST_RELEASE       = 8;
    localparam int FIRST_RESERVED      = 2;
    localparam int FIRST_EPOCH_ERROR   = 3;
    localparam int FIRST_EPOCH_DONE    = 4;
    localparam int FIRST_AFTER_HIT     = 3;

    // Limits of the bench where the specification says "at once" or gives no figure
    localparam int SWEEP_SLACK         = 8;
    localparam int ERROR_BOUND         = 64;
    localparam int ACQUIRE_BOUND       = 1200;
    localparam int WALK_END_BOUND      = 512;
    localparam int LANE_CAPACITY_BOUND = 32;

    localparam int OP_RELEASE  = 0;
    localparam int OP_ACQUIRE  = 1;
    localparam int OP_WALK_END = 2;

    localparam int EXPECT_OK     = 0;
    localparam int EXPECT_ERROR  = 1;
    localparam int EXPECT_EITHER = 2;

    localparam int REG_CTRL    = 0;
    localparam int REG_STATUS  = 1;
    localparam int REG_SEED_LO = 2;
    localparam int REG_SEED_HI = 3;
    localparam int REG_COUNT0  = 4;
    localparam int REG_COUNT   = 10;

    // Kinds of APB transfer in the tally
    localparam int APB_NORMAL        = 0;
    localparam int APB_IN_WINDOW     = 1;
    localparam int APB_LAST_EDGE     = 2;
    localparam int APB_RESET_WAITING = 3;
    localparam int APB_PERFORMED     = 4;
    localparam int APB_HELD          = 5;
    localparam int APB_DROPPED       = 6;
    localparam int APB_OUTCOMES      = 7;

    localparam int COUNT_RELEASE = 0;
    localparam int COUNT_ACQUIRE = 1;
    localparam int COUNT_NOTICE  = 2;
    localparam int COUNT_LOOKUP  = 3;
    localparam int COUNT_INVAL   = 4;
    localparam int COUNT_ERROR   = 5;

    localparam int STATE_IDLE  = 0;
    localparam int STATE_DRAIN = 1;
    localparam int STATE_WALK  = 2;
    localparam int STATE_FLUSH = 3;
    localparam int STATE_SWEEP = 4;
    localparam int STATE_INIT  = 5;

    typedef struct {
        int          op;
        int          tag;
        int          expect_err;
        int unsigned accept_edge;
        int          ctx;
        int          scope;
        logic [15:0] snapshot;
        bit          satisfied;
        int unsigned satisfied_edge;
        int          budget;
        bit          visible;
        int unsigned visible_edge;
        int unsigned no_finish_before;
    } command_t;

    typedef struct {
        logic [39:0] addr;
        int unsigned accept_edge;
        bit          must_hit;
        bit          may_hit;
    } lookup_t;

    typedef struct {
        bit          epoch;
        int          bank;
        int          index;
        logic [63:0] bits;
    } insert_t;

    typedef struct {
        bit          filter_enable;
        bit          filter_uncertain;
        bit          count_enable;
        bit          count_uncertain;
        logic [39:0] seed;
        bit          seed_alt_valid;
        bit          seed_unknown;
        bit [9:0]    reg_unknown;
        int unsigned count_high [6];
        bit          count_free [6];
    } register_view_t;

    // Run state
    int unsigned edge_now;
    bit          started;
    bit          apb_started;
    int          errors;

    // Core reset tracking
    bit          in_reset;
    int unsigned reset_edge0;
    int unsigned release_edge;
    bit          release_seen;
    bit          online_seen_high;

    // Counting tables
    logic [15:0] issue_count [64][4];
    logic [15:0] ack_count [64][4];

    // Commands and completions
    command_t    pending[$];
    int          releases_outstanding;
    int          longest_release_wait;
    int          completions_seen;

    // Filter and epochs
    logic [63:0] bits_certain [2][16][128];
    logic [63:0] bits_possible [2][16][128];
    bit          flag_certain [2];
    bit          flag_possible [2];
    bit          possible_all [2];
    bit          sweeping [2];
    bit          sweep_timed [2];
    int unsigned sweep_deadline [2];
    bit          sweep_touched [2];
    insert_t     reapply[$];
    bit          current_epoch;
    bit          flip_ambiguous;
    int unsigned flip_edge;
    bit          flip_recent;
    bit          acq_outstanding;
    int          acq_tag;
    bit          walk_active;
    bit          flush_outstanding;
    int          flush_tag;
    int unsigned walk_end_accept_edge;
    bit          walk_end_closed;
    int unsigned sweep_from [2];
    int unsigned last_marked_inval;
    int unsigned flip_known_edge;
    int unsigned other_command_edge;
    bit          other_command_seen;
    bit          filter_unknown;
    bit          command_unknown;
    bit          init_active;

    // Lookups and invalidations
    lookup_t     lane_lookups [4][$];
    int          latency_worst;
    int          latency_last;
    int unsigned invals_seen;

    // Configuration
    bit          filter_enable;
    bit          filter_uncertain;
    bit          count_enable;
    bit          count_uncertain;
    logic [39:0] seed;
    logic [39:0] seed_alt;
    bit          seed_alt_valid;
    bit          seed_unknown;
    bit [REG_COUNT-1:0] reg_unknown;
    int unsigned count_min [6];
    int unsigned count_slop [6];
    int unsigned count_discount [6];

    // APB transfer in progress
    bit          apb_in_reset;
    int unsigned apb_reset_edge0;
    int unsigned apb_release_edge;
    bit          apb_release_seen;
    bit          transfer_through_reset;
    bit          transfer_active;
    bit          transfer_write;
    logic [11:0] transfer_addr;
    logic [31:0] transfer_wdata;
    int unsigned transfer_start_edge;
    bit          transfer_seen_at_start;
    bit          transfer_seen_after_start;
    int unsigned transfer_reset_edge;
    bit          transfer_saw_clear;
    register_view_t transfer_view;
    int unsigned transfer_count_start [6];
    int unsigned transfer_slop_start [6];
    bit [7:0]    status_states;
    bit [1:0]    status_epochs;
    bit [1:0]    status_online;
    bit [1:0]    status_flag0;
    bit [1:0]    status_flag1;
    int          status_hold_low;
    int          status_hold_high;
    int unsigned apb_transfers;
    int unsigned apb_edge_now;
    int unsigned apb_outcomes [APB_OUTCOMES];

    // Core reset as the APB slave sees it
    logic [1:0]  core_sync;
    logic        core_reset_mirror;
    logic [1:0]  core_seen_pipe;
    bit          core_seen;
    bit          core_seen_rise;
    bit          core_seen_previous;

    // Previous sample
    bit          previous_cpl_valid;
    bit          previous_cpl_ready;
    logic [10:0] previous_cpl_payload;
    bit [3:0]    previous_inval_valid;
    bit [3:0]    previous_inval_ready;
    logic [159:0] previous_inval_addr;

    initial begin
        edge_now = 0;
        started = 0;
        apb_started = 0;
        errors = 0;
        in_reset = 0;
        reset_edge0 = 0;
        release_edge = 0;
        release_seen = 0;
        online_seen_high = 0;
        releases_outstanding = 0;
        longest_release_wait = 0;
        completions_seen = 0;
        latency_worst = 0;
        latency_last = 0;
        invals_seen = 0;
        apb_in_reset = 0;
        apb_reset_edge0 = 0;
        apb_release_edge = 0;
        apb_release_seen = 0;
        transfer_through_reset = 0;
        transfer_active = 0;
        transfer_start_edge = 0;
        transfer_seen_at_start = 0;
        transfer_seen_after_start = 0;
        transfer_reset_edge = 0;
        transfer_saw_clear = 0;
        apb_transfers = 0;
        for (int k = 0; k < APB_OUTCOMES; k++) begin
            apb_outcomes[k] = 0;
        end
        core_seen = 0;
        core_seen_rise = 0;
        core_seen_previous = 0;
        previous_cpl_valid = 0;
        previous_cpl_ready = 0;
        previous_cpl_payload = '0;
        previous_inval_valid = '0;
        previous_inval_ready = '0;
        previous_inval_addr = '0;
        clear_core_state();
    end

    // Follow the core reset through its synchronizer and reset register, then through the slave's synchronizer
    always @(posedge clk) begin
        core_sync <= {core_sync[0], rst_n};
        core_reset_mirror <= !core_sync[1];
    end

    always @(posedge pclk) begin
        core_seen_pipe <= {core_seen_pipe[0], core_reset_mirror};
    end

    // Report a mismatch and end the run
    function automatic void fail(input string message);
        errors++;
        $display("ERROR edge %0d (%0t): %s", edge_now, $realtime, message);
        $display("BENCH FAIL");
        $fatal(1);
    endfunction

    // Hash of the specification
    function automatic logic [39:0] hash_mix(input logic [39:0] addr, input logic [39:0] seed_value);
        logic [39:0] x;
        x = addr ^ seed_value;
        return x ^ {x[34:0], x[39:35]} ^ {x[12:0], x[39:13]};
    endfunction

    function automatic int hash_bank(input logic [39:0] addr, input logic [39:0] seed_value);
        logic [39:0] m;
        m = hash_mix(addr, seed_value);
        return int'(m[3:0]);
    endfunction

    function automatic int hash_index(input logic [39:0] addr, input logic [39:0] seed_value);
        logic [39:0] m;
        m = hash_mix(addr, seed_value);
        return int'(m[10:4]);
    endfunction

    function automatic logic [63:0] hash_bits(input logic [39:0] addr, input logic [39:0] seed_value);
        logic [39:0] m;
        logic [63:0] mask;
        m = hash_mix(addr, seed_value);
        mask = '0;
        mask[m[16:11]] = 1'b1;
        mask[m[22:17]] = 1'b1;
        mask[m[28:23]] = 1'b1;
        mask[m[34:29]] = 1'b1;
        return mask;
    endfunction

    // Hash examples of the specification
    function automatic void check_hash_examples();
        logic [39:0] m;
        m = hash_mix(40'h00_0000_0001, 40'h0);
        if (m != 40'h00_0800_0021 || hash_bank(40'h00_0000_0001, 40'h0) != 1 || hash_index(40'h00_0000_0001, 40'h0) != 2) begin
            fail("model hash disagrees with the first example");
        end
        m = hash_mix(40'h12_3456_789a, 40'h0);
        if (m != 40'h90_6e08_c96b || hash_bits(40'h12_3456_789a, 40'h0) != ((64'd1 << 25) | (64'd1 << 4) | (64'd1 << 28) | (64'd1 << 3))) begin
            fail("model hash disagrees with the second example");
        end
        m = hash_mix(40'h12_3456_789a, 40'ha5_5a5a_a5a5);
        if (m != 40'hb3_522c_0aaf || hash_bank(40'h12_3456_789a, 40'ha5_5a5a_a5a5) != 15 || hash_index(40'h12_3456_789a, 40'ha5_5a5a_a5a5) != 42) begin
            fail("model hash disagrees with the third example");
        end
    endfunction

    // Reset every core-side expectation
    function automatic void clear_core_state();
        for (int c = 0; c < 64; c++) begin
            for (int s = 0; s < 4; s++) begin
                issue_count[c][s] = '0;
                ack_count[c][s] = '0;
            end
        end
        pending.delete();
        releases_outstanding = 0;
        for (int e = 0; e < 2; e++) begin
            clear_epoch_bits(e[0]);
            flag_certain[e] = 1;
            flag_possible[e] = 1;
            possible_all[e] = 0;
            sweeping[e] = 0;
            sweep_timed[e] = 0;
            sweep_deadline[e] = 0;
            sweep_touched[e] = 0;
            sweep_from[e] = 0;
        end
        reapply.delete();
        current_epoch = 0;
        flip_ambiguous = 0;
        flip_edge = 0;
        flip_recent = 0;
        acq_outstanding = 0;
        acq_tag = -1;
        walk_active = 0;
        flush_outstanding = 0;
        flush_tag = -1;
        walk_end_accept_edge = 0;
        walk_end_closed = 0;
        last_marked_inval = 0;
        flip_known_edge = 0;
        other_command_edge = 0;
        other_command_seen = 0;
        filter_unknown = 0;
        command_unknown = 0;
        init_active = 1;
        for (int lane = 0; lane < 4; lane++) begin
            lane_lookups[lane].delete();
        end
        filter_enable = 0;
        filter_uncertain = 0;
        count_enable = 0;
        count_uncertain = 0;
        seed = '0;
        seed_alt = '0;
        seed_alt_valid = 0;
        seed_unknown = 0;
        reg_unknown = '0;
        for (int k = 0; k < 6; k++) begin
            count_min[k] = 0;
            count_slop[k] = 0;
            count_discount[k] = 0;
        end
    endfunction

    function automatic void clear_epoch_bits(input bit epoch);
        for (int b = 0; b < 16; b++) begin
            for (int i = 0; i < 128; i++) begin
                bits_certain[epoch][b][i] = '0;
                bits_possible[epoch][b][i] = '0;
            end
        end
        possible_all[epoch] = 0;
    endfunction

    // Evaluate one epoch as must hit and may hit
    function automatic void eval_epoch(input logic [39:0] addr, input bit epoch, output bit must, output bit may);
        bit          swept;
        bit          off_certain;
        bit          off_possible;
        logic [63:0] mask;
        int          bank;
        int          index;
        swept = sweeping[epoch] && edge_now > sweep_from[epoch];
        off_certain = !filter_enable && !filter_uncertain;
        off_possible = !filter_enable || filter_uncertain;
        must = swept ? off_certain : flag_certain[epoch];
        may = flag_possible[epoch] || off_possible || possible_all[epoch] || filter_unknown;
        if (filter_unknown) begin
            must = 0;
        end
        if (seed_unknown) begin
            may = 1;
            return;
        end
        bank = hash_bank(addr, seed);
        index = hash_index(addr, seed);
        mask = hash_bits(addr, seed);
        if ((bits_possible[epoch][bank][index] & mask) == mask) begin
            may = 1;
        end
        if (!seed_alt_valid && !swept && !filter_unknown) begin
            if ((bits_certain[epoch][bank][index] & mask) == mask) begin
                must = 1;
            end
        end
        if (seed_alt_valid) begin
            bank = hash_bank(addr, seed_alt);
            index = hash_index(addr, seed_alt);
            mask = hash_bits(addr, seed_alt);
            if ((bits_possible[epoch][bank][index] & mask) == mask) begin
                may = 1;
            end
        end
        if (must) begin
            may = 1;
        end
    endfunction

    // Evaluate a lookup accepted at this edge
    function automatic void eval_lookup(input logic [39:0] addr, output bit must, output bit may);
        bit must_new;
        bit may_new;
        bit must_old;
        bit may_old;
        eval_epoch(addr, !current_epoch, must_new, may_new);
        if (flip_ambiguous || (flip_recent && edge_now == flip_edge + 1)) begin
            eval_epoch(addr, current_epoch, must_old, may_old);
            must = must_old && flag_certain[!current_epoch] && !sweeping[!current_epoch];
            may = may_old || may_new;
        end else begin
            must = must_new;
            may = may_new;
        end
    endfunction

    // Widen the lookups still in flight at an epoch flip
    function automatic void widen_for_flip();
        bit must_new;
        bit may_new;
        for (int lane = 0; lane < 4; lane++) begin
            for (int j = 0; j < lane_lookups[lane].size(); j++) begin
                eval_epoch(lane_lookups[lane][j].addr, !current_epoch, must_new, may_new);
                lane_lookups[lane][j].must_hit = lane_lookups[lane][j].must_hit && flag_certain[!current_epoch] && !sweeping[!current_epoch];
                lane_lookups[lane][j].may_hit = lane_lookups[lane][j].may_hit || may_new;
            end
        end
    endfunction

    // Let every lookup in flight hit
    function automatic void widen_all_may_hit();
        for (int lane = 0; lane < 4; lane++) begin
            for (int j = 0; j < lane_lookups[lane].size(); j++) begin
                lane_lookups[lane][j].may_hit = 1;
            end
        end
    endfunction

    function automatic void widen_after(input int unsigned edge_number);
        for (int lane = 0; lane < 4; lane++) begin
            for (int j = 0; j < lane_lookups[lane].size(); j++) begin
                if (lane_lookups[lane][j].accept_edge > edge_number) begin
                    lane_lookups[lane][j].must_hit = 0;
                    lane_lookups[lane][j].may_hit = 1;
                end
            end
        end
    endfunction

    // Insert a notice into the model's filter
    function automatic void insert_notice(input logic [39:0] addr);
        bit          certain;
        logic [39:0] seeds [2];
        int          seed_count;
        count_event(COUNT_NOTICE);
        if (!filter_enable && !filter_uncertain) begin
            return;
        end
        certain = !filter_uncertain && !seed_alt_valid && !flip_ambiguous && !seed_unknown && !filter_unknown;
        seeds[0] = seed;
        seeds[1] = seed_alt;
        seed_count = seed_alt_valid ? 2 : 1;
        for (int e = 0; e < 2; e++) begin
            if (e[0] != current_epoch && !flip_ambiguous) begin
                continue;
            end
            if (seed_unknown) begin
                possible_all[e] = 1;
                continue;
            end
            for (int s = 0; s < seed_count; s++) begin
                int          bank;
                int          index;
                logic [63:0] mask;
                insert_t     item;
                bank = hash_bank(addr, seeds[s]);
                index = hash_index(addr, seeds[s]);
                mask = hash_bits(addr, seeds[s]);
                bits_possible[e][bank][index] |= mask;
                if (certain) begin
                    bits_certain[e][bank][index] |= mask;
                end
                if (sweeping[e]) begin
                    item.epoch = e[0];
                    item.bank = bank;
                    item.index = index;
                    item.bits = mask;
                    reapply.push_back(item);
                end
            end
        end
    endfunction

    // End the sweep of one epoch
    function automatic void end_sweep(input bit epoch);
        if (!sweeping[epoch]) begin
            return;
        end
        sweeping[epoch] = 0;
        sweep_timed[epoch] = 0;
        clear_epoch_bits(epoch);
        for (int j = 0; j < reapply.size(); j++) begin
            if (reapply[j].epoch == epoch) begin
                bits_possible[epoch][reapply[j].bank][reapply[j].index] |= reapply[j].bits;
            end
        end
        if (!filter_enable && !filter_uncertain) begin
            flag_certain[epoch] = 1;
            flag_possible[epoch] = 1;
        end else if (filter_uncertain || sweep_touched[epoch] || seed_alt_valid) begin
            flag_certain[epoch] = 0;
            flag_possible[epoch] = 1;
        end else begin
            flag_certain[epoch] = 0;
            flag_possible[epoch] = 0;
        end
        sweep_touched[epoch] = 0;
        if (!sweeping[!epoch]) begin
            reapply.delete();
        end
    endfunction

    function automatic bit sweep_possible();
        return sweeping[0] || sweeping[1];
    endfunction

    function automatic bit init_possible();
        return init_active;
    endfunction

    // Count register file events
    function automatic void count_event(input int k);
        if (count_discount[k] > 0) begin
            count_discount[k]--;
            count_slop[k]++;
        end else if (count_enable && !count_uncertain) begin
            count_min[k]++;
        end else if (count_uncertain) begin
            count_slop[k]++;
        end
    endfunction

    function automatic int pending_possible(input int k);
        int total;
        total = 0;
        for (int j = 0; j < pending.size(); j++) begin
            if (k == COUNT_RELEASE && pending[j].op == OP_RELEASE) begin
                total++;
            end
            if (k == COUNT_ACQUIRE && pending[j].op == OP_ACQUIRE && pending[j].expect_err != EXPECT_ERROR) begin
                total++;
            end
            if (k == COUNT_ERROR && pending[j].expect_err != EXPECT_OK) begin
                total++;
            end
        end
        return total;
    endfunction

    // Accept a fence command
    function automatic void accept_command(input int op, input int tag, input int ctx, input int scope);
        command_t command;
        command.op = op;
        command.tag = tag;
        command.expect_err = EXPECT_OK;
        command.accept_edge = edge_now;
        command.ctx = ctx;
        command.scope = scope;
        command.snapshot = '0;
        command.satisfied = 0;
        command.satisfied_edge = 0;
        command.budget = 0;
        command.visible = 0;
        command.visible_edge = 0;
        command.no_finish_before = 0;
        for (int j = 0; j < pending.size(); j++) begin
            if (pending[j].tag == tag && pending[j].op == op) begin
                fail($sformatf("bench reused op %0d tag %0d while outstanding", op, tag));
            end
        end
        if (releases_outstanding >= HOLD_ENTRIES) begin
            fail($sformatf("command op %0d tag %0d accepted with %0d releases outstanding", op, tag, releases_outstanding));
        end
        if (other_command_seen && edge_now == other_command_edge + 1) begin
            fail($sformatf("command op %0d tag %0d accepted one edge after a command other than RELEASE", op, tag));
        end
        if (op != OP_RELEASE) begin
            other_command_seen = 1;
            other_command_edge = edge_now;
        end
        case (op)
            OP_RELEASE: begin
                releases_outstanding++;
                command.snapshot = issue_count[ctx][scope];
                if (release_condition(ctx, scope, command.snapshot)) begin
                    command.satisfied = 1;
                    command.satisfied_edge = edge_now;
                end
            end
            OP_ACQUIRE: begin
                if (command_unknown) begin
                    command.expect_err = EXPECT_EITHER;
                end else if (flush_outstanding) begin
                    command.expect_err = flush_may_be_done() ? EXPECT_EITHER : EXPECT_ERROR;
                end else if (acq_outstanding || walk_active) begin
                    command.expect_err = EXPECT_ERROR;
                end else begin
                    command.expect_err = EXPECT_OK;
                    acq_outstanding = 1;
                    acq_tag = tag;
                    if (init_possible()) begin
                        command.no_finish_before = release_edge + INIT_READY_EDGE;
                    end
                    current_epoch = !current_epoch;
                    flip_edge = edge_now;
                    flip_known_edge = 0;
                    if (init_possible() && edge_now < release_edge + INIT_READY_EDGE) begin
                        flip_ambiguous = 1;
                        flip_recent = 0;
                        flip_known_edge = release_edge + INIT_READY_EDGE;
                    end else if (init_possible() || sweep_possible() || epoch_completion_waiting()) begin
                        flip_ambiguous = 1;
                        flip_recent = 0;
                    end else begin
                        flip_ambiguous = 0;
                        flip_recent = 1;
                    end
                    widen_for_flip();
                end
                if (command.expect_err == EXPECT_EITHER) begin
                    note_filter_unknown("ACQUIRE at the end of a flush");
                end
            end
            OP_WALK_END: begin
                if (command_unknown) begin
                    command.expect_err = EXPECT_EITHER;
                end else if (walk_active && !flush_outstanding) begin
                    command.expect_err = EXPECT_OK;
                    flush_outstanding = 1;
                    flush_tag = tag;
                    walk_active = 0;
                    walk_end_accept_edge = edge_now + 1;
                    walk_end_closed = 0;
                    last_marked_inval = 0;
                    sweeping[!current_epoch] = 1;
                    sweep_timed[!current_epoch] = 0;
                    sweep_touched[!current_epoch] = 0;
                    sweep_from[!current_epoch] = epoch_completion_waiting() ? edge_now : edge_now + 1;
                end else if (acq_outstanding && !flip_ambiguous) begin
                    command.expect_err = EXPECT_EITHER;
                    note_filter_unknown("WALK_END while an ACQUIRE drains");
                end else if (acq_outstanding && edge_now >= acq_no_finish_before()) begin
                    command.expect_err = EXPECT_EITHER;
                    note_filter_unknown("WALK_END while an ACQUIRE may have finished");
                end else begin
                    command.expect_err = EXPECT_ERROR;
                end
            end
            default: begin
                command.expect_err = EXPECT_ERROR;
            end
        endcase
        pending.push_back(command);
    endfunction

    // An earlier ACQUIRE or WALK_END may hold its completion in the epoch control
    function automatic bit epoch_completion_waiting();
        for (int j = 0; j < pending.size(); j++) begin
            if ((pending[j].op == OP_ACQUIRE || pending[j].op == OP_WALK_END) && !pending[j].visible && pending[j].accept_edge < edge_now) begin
                return 1;
            end
        end
        return 0;
    endfunction

    // A command port free of held commands must have fn_cmd_ready high
    function automatic bit command_port_free();
        if (releases_outstanding >= HOLD_ENTRIES) begin
            return 0;
        end
        if (other_command_seen && edge_now <= other_command_edge + 1) begin
            return 0;
        end
        for (int j = 0; j < pending.size(); j++) begin
            if (pending[j].op != OP_RELEASE && !pending[j].visible) begin
                return 0;
            end
        end
        return 1;
    endfunction

    function automatic int unsigned acq_no_finish_before();
        for (int j = 0; j < pending.size(); j++) begin
            if (pending[j].op == OP_ACQUIRE && pending[j].tag == acq_tag) begin
                return pending[j].no_finish_before;
            end
        end
        return 0;
    endfunction

    function automatic bit flush_may_be_done();
        for (int lane = 0; lane < 4; lane++) begin
            for (int j = 0; j < lane_lookups[lane].size(); j++) begin
                if (lane_lookups[lane][j].must_hit && lane_lookups[lane][j].accept_edge <= walk_end_accept_edge) begin
                    return 0;
                end
            end
        end
        return 1;
    endfunction

    function automatic void note_filter_unknown(input string reason);
        if (!filter_unknown) begin
            $display("model: filter outcome left free until the next core reset (%s)", reason);
        end
        filter_unknown = 1;
        command_unknown = 1;
        widen_all_may_hit();
        for (int lane = 0; lane < 4; lane++) begin
            for (int j = 0; j < lane_lookups[lane].size(); j++) begin
                lane_lookups[lane][j].must_hit = 0;
            end
        end
    endfunction

    function automatic bit release_condition(input int ctx, input int scope, input logic [15:0] snapshot);
        logic [15:0] distance;
        distance = ack_count[ctx][scope] - snapshot;
        return distance < 16'h8000;
    endfunction

    function automatic int find_pending(input int op, input int tag);
        for (int j = 0; j < pending.size(); j++) begin
            if (pending[j].op == op && pending[j].tag == tag) begin
                return j;
            end
        end
        return -1;
    endfunction

    // A completion appears on the port
    function automatic void completion_visible(input int op, input int tag, input bit err);
        int j;
        j = find_pending(op, tag);
        if (j < 0) begin
            fail($sformatf("completion op %0d tag %0d err %0d matches no outstanding command", op, tag, err));
            return;
        end
        if (pending[j].visible) begin
            fail($sformatf("completion op %0d tag %0d seen twice", op, tag));
        end
        pending[j].visible = 1;
        pending[j].visible_edge = edge_now;
        if (pending[j].expect_err != EXPECT_EITHER && int'(err) != pending[j].expect_err) begin
            fail($sformatf("completion op %0d tag %0d has err %0d, expected %0d", op, tag, err, pending[j].expect_err));
        end
        if (edge_now < pending[j].accept_edge + earliest_completion(op, err)) begin
            fail($sformatf("completion op %0d tag %0d err %0d seen at edge %0d, earlier than %0d edges after its acceptance at edge %0d",
                           op, tag, err, edge_now, earliest_completion(op, err), pending[j].accept_edge));
        end
        if (op == OP_RELEASE && !err) begin
            if (!pending[j].satisfied) begin
                fail($sformatf("release tag %0d (ctx %0d scope %0d) completed early: snapshot %0d, ack count %0d",
                               tag, pending[j].ctx, pending[j].scope, pending[j].snapshot, ack_count[pending[j].ctx][pending[j].scope]));
            end else if (edge_now < pending[j].satisfied_edge + 1) begin
                fail($sformatf("release tag %0d completed at edge %0d, before the ack of edge %0d could be counted",
                               tag, edge_now, pending[j].satisfied_edge));
            end
            if (pending[j].budget > longest_release_wait) begin
                longest_release_wait = pending[j].budget;
            end
        end
        if (op == OP_ACQUIRE && !err) begin
            if (edge_now < pending[j].no_finish_before) begin
                fail($sformatf("ACQUIRE tag %0d completed at edge %0d, before the sweep after reset can end", tag, edge_now));
            end
            if (tag == acq_tag && acq_outstanding) begin
                acq_outstanding = 0;
                acq_tag = -1;
                walk_active = 1;
                flip_ambiguous = 0;
            end
        end
        if (op == OP_WALK_END && !err) begin
            if (tag == flush_tag && flush_outstanding) begin
                check_walk_end_closed();
                if (last_marked_inval != 0 && edge_now < last_marked_inval + FIRST_AFTER_HIT) begin
                    fail($sformatf("WALK_END tag %0d seen at edge %0d, less than %0d edges after its last hit left at edge %0d",
                                   tag, edge_now, FIRST_AFTER_HIT, last_marked_inval));
                end
                flush_outstanding = 0;
                flush_tag = -1;
                walk_end_closed = 1;
                sweep_timed[!current_epoch] = 1;
                sweep_deadline[!current_epoch] = edge_now + SWEEP_BOUND + SWEEP_SLACK;
            end
        end
    endfunction

    function automatic int earliest_completion(input int op, input bit err);
        if (op == OP_RELEASE) begin
            return FIRST_RELEASE;
        end
        if (op == OP_ACQUIRE || op == OP_WALK_END) begin
            return err ? FIRST_EPOCH_ERROR : FIRST_EPOCH_DONE;
        end
        return FIRST_RESERVED;
    endfunction

    // Every hit of a lookup before WALK_END must have left
    function automatic void check_walk_end_closed();
        for (int lane = 0; lane < 4; lane++) begin
            for (int j = 0; j < lane_lookups[lane].size(); j++) begin
                if (lane_lookups[lane][j].must_hit && lane_lookups[lane][j].accept_edge <= walk_end_accept_edge) begin
                    fail($sformatf("WALK_END completed while lane %0d still owes the invalidation of %h (lookup at edge %0d, WALK_END at edge %0d)",
                                   lane, lane_lookups[lane][j].addr, lane_lookups[lane][j].accept_edge, walk_end_accept_edge));
                end
            end
        end
    endfunction

    // A completion is taken
    function automatic void completion_taken(input int op, input int tag, input bit err);
        int j;
        j = find_pending(op, tag);
        if (j < 0) begin
            return;
        end
        completions_seen++;
        if (op == OP_RELEASE) begin
            releases_outstanding--;
            if (!err) begin
                count_event(COUNT_RELEASE);
            end
        end
        if (op == OP_ACQUIRE && !err) begin
            count_event(COUNT_ACQUIRE);
        end
        if (err) begin
            count_event(COUNT_ERROR);
        end
        pending.delete(j);
    endfunction

    // An invalidation is taken on one lane
    function automatic void inval_taken(input int lane, input logic [39:0] addr);
        lookup_t head;
        bit      found;
        found = 0;
        invals_seen++;
        count_event(COUNT_INVAL);
        while (lane_lookups[lane].size() > 0) begin
            head = lane_lookups[lane][0];
            void'(lane_lookups[lane].pop_front());
            if (head.may_hit && head.addr == addr) begin
                found = 1;
                break;
            end
            if (head.must_hit) begin
                fail($sformatf("lane %0d: invalidation of %h came while the hit of lookup %h (edge %0d) never left",
                               lane, addr, head.addr, head.accept_edge));
            end
        end
        if (!found) begin
            fail($sformatf("lane %0d: invalidation of %h matches no lookup that may hit", lane, addr));
            return;
        end
        if (flush_outstanding && head.accept_edge <= walk_end_accept_edge) begin
            last_marked_inval = edge_now;
        end
        if (walk_end_closed && head.accept_edge <= walk_end_accept_edge) begin
            fail($sformatf("lane %0d: invalidation of %h (lookup at edge %0d) after its WALK_END (edge %0d) completed",
                           lane, addr, head.accept_edge, walk_end_accept_edge));
        end
        latency_last = int'(edge_now - head.accept_edge);
        if (latency_last > latency_worst) begin
            latency_worst = latency_last;
        end
    endfunction

    // A lookup is accepted on one lane
    function automatic void lookup_accepted(input int lane, input logic [39:0] addr);
        lookup_t item;
        bit      must;
        bit      may;
        lookup_t head;
        count_event(COUNT_LOOKUP);
        eval_lookup(addr, must, may);
        item.addr = addr;
        item.accept_edge = edge_now;
        item.must_hit = must;
        item.may_hit = may;
        lane_lookups[lane].push_back(item);
        if (lane_lookups[lane].size() > LANE_CAPACITY_BOUND) begin
            head = lane_lookups[lane].pop_front();
            if (head.must_hit) begin
                fail($sformatf("lane %0d: lookup %h (edge %0d) never gave its invalidation", lane, head.addr, head.accept_edge));
            end
        end
    endfunction

    // Outputs that must be low while the core is in reset
    function automatic void check_reset_quiet(input string phase);
        if (l2_lookup_ready != 0 || ln_notice_ready != 0 || fn_cmd_ready || fn_cpl_valid || l2_inval_valid != 0 || fn_online) begin
            fail($sformatf("%s: an output is active (lookup ready %b, notice ready %b, cmd ready %b, cpl valid %b, inval valid %b, online %b)",
                           phase, l2_lookup_ready, ln_notice_ready, fn_cmd_ready, fn_cpl_valid, l2_inval_valid, fn_online));
        end
    endfunction

    // Observe the core ports at one clock edge
    function automatic void observe_edge(input int unsigned edge_number);
        edge_now = edge_number;

        // Follow the core reset
        if (!rst_n) begin
            if (!in_reset) begin
                in_reset = 1;
                reset_edge0 = edge_now;
                release_seen = 0;
            end
            if (edge_now >= reset_edge0 + RESET_ASSERT_EDGES) begin
                if (edge_now == reset_edge0 + RESET_ASSERT_EDGES) begin
                    if (transfer_active) begin
                        transfer_view = capture_view();
                        transfer_saw_clear = 1;
                    end
                    clear_core_state();
                    started = 1;
                end
                check_reset_quiet("core reset");
                save_previous();
                return;
            end
        end else if (in_reset) begin
            in_reset = 0;
            release_edge = edge_now;
            release_seen = 1;
        end
        if (!started) begin
            save_previous();
            return;
        end
        if (in_reset) begin
            observe_outputs_only();
            save_previous();
            return;
        end
        if (release_seen && edge_now < release_edge + RESET_RELEASE_EDGES) begin
            check_reset_quiet($sformatf("edge R + %0d after core reset (edge 0 at %0d, R at %0d)", edge_now - release_edge, reset_edge0, release_edge));
            save_previous();
            return;
        end

        // Online status after reset
        if (release_seen && edge_now < release_edge + ONLINE_EDGE && fn_online) begin
            fail($sformatf("fn_online is high at edge %0d, %0d edges after the release edge %0d", edge_now, edge_now - release_edge, release_edge));
        end
        if (release_seen && edge_now >= release_edge + ONLINE_EDGE && !fn_online) begin
            fail($sformatf("fn_online is low at edge %0d, %0d edges after the release edge %0d", edge_now, edge_now - release_edge, release_edge));
        end
        if (release_seen && edge_now == release_edge + ONLINE_EDGE && !fn_cmd_ready) begin
            fail($sformatf("fn_cmd_ready is low at edge R + %0d after a core reset", ONLINE_EDGE));
        end

        // Filter sweep after reset
        if (release_seen && edge_now < release_edge + INIT_READY_EDGE && (l2_lookup_ready != 0 || ln_notice_ready != 0)) begin
            fail($sformatf("lookup or notice ready is high at edge R + %0d, during the sweep of both epochs", edge_now - release_edge));
        end
        if (release_seen && edge_now == release_edge + INIT_READY_EDGE) begin
            if (ln_notice_ready != 2'b11 || (l2_lookup_ready != 4'hf && !acq_outstanding)) begin
                fail($sformatf("at edge R + %0d lookup ready is %b and notice ready %b", INIT_READY_EDGE, l2_lookup_ready, ln_notice_ready));
            end
            init_active = 0;
        end
        if (flip_ambiguous && flip_known_edge != 0 && edge_now >= flip_known_edge) begin
            flip_ambiguous = 0;
            flip_known_edge = 0;
        end

        // Command port
        if (release_seen && edge_now >= release_edge + ONLINE_EDGE && command_port_free() && !fn_cmd_ready) begin
            fail($sformatf("fn_cmd_ready is low with %0d releases outstanding and no other command held", releases_outstanding));
        end

        // Counting tables
        if (fn_online) begin
            if (fn_wtap_valid) begin
                issue_count[fn_wtap_ctx][fn_wtap_scope] += 16'd1;
            end
            if (ln_ack_valid) begin
                ack_count[ln_ack_ctx][ln_ack_scope] += 16'(ln_ack_count);
            end
        end

        // Notices, lookups and commands, in the order the specification resolves them
        for (int lane = 0; lane < 2; lane++) begin
            if (ln_notice_valid[lane] && ln_notice_ready[lane]) begin
                insert_notice(ln_notice_addr[40*lane +: 40]);
            end
        end
        for (int lane = 0; lane < 4; lane++) begin
            if (l2_lookup_valid[lane] && l2_lookup_ready[lane]) begin
                if (flip_recent && edge_now == flip_edge + 2) begin
                    fail($sformatf("lane %0d accepted a lookup in DRAIN, two edges after the ACQUIRE at edge %0d", lane, flip_edge));
                end
                lookup_accepted(lane, l2_lookup_addr[40*lane +: 40]);
            end
        end
        observe_outputs_only();
        if (fn_cmd_valid && fn_cmd_ready) begin
            accept_command(int'(fn_cmd_op), int'(fn_cmd_tag), int'(fn_cmd_ctx), int'(fn_cmd_scope));
        end

        // Release conditions and completion bounds
        update_pending();

        // Sweep bounds
        for (int e = 0; e < 2; e++) begin
            if (sweeping[e] && sweep_timed[e] && edge_now >= sweep_deadline[e]) begin
                end_sweep(e[0]);
            end
        end
        if (flip_recent && edge_now > flip_edge + 2) begin
            flip_recent = 0;
        end
        accumulate_status();
        save_previous();
    endfunction

    // Completions and invalidations, also taken in the edges before reset acts
    function automatic void observe_outputs_only();
        logic [10:0] payload;
        payload = {fn_cpl_op, fn_cpl_tag, fn_cpl_err};
        if (previous_cpl_valid && !previous_cpl_ready) begin
            if (!fn_cpl_valid && !in_reset) begin
                fail("fn_cpl_valid fell without a handshake");
            end
            if (fn_cpl_valid && payload != previous_cpl_payload) begin
                fail($sformatf("completion changed from %h to %h while fn_cpl_ready was low", previous_cpl_payload, payload));
            end
        end
        if (fn_cpl_valid && !(previous_cpl_valid && !previous_cpl_ready)) begin
            completion_visible(int'(fn_cpl_op), int'(fn_cpl_tag), fn_cpl_err);
        end
        if (fn_cpl_valid && fn_cpl_ready) begin
            completion_taken(int'(fn_cpl_op), int'(fn_cpl_tag), fn_cpl_err);
        end
        for (int lane = 0; lane < 4; lane++) begin
            if (previous_inval_valid[lane] && !previous_inval_ready[lane]) begin
                if (!l2_inval_valid[lane] && !in_reset) begin
                    fail($sformatf("l2_inval_valid[%0d] fell without a handshake", lane));
                end
                if (l2_inval_valid[lane] && l2_inval_addr[40*lane +: 40] != previous_inval_addr[40*lane +: 40]) begin
                    fail($sformatf("l2_inval_addr lane %0d changed while l2_inval_ready was low", lane));
                end
            end
            if (l2_inval_valid[lane] && l2_inval_ready[lane]) begin
                inval_taken(lane, l2_inval_addr[40*lane +: 40]);
            end
        end
    endfunction

    function automatic void save_previous();
        previous_cpl_valid = fn_cpl_valid;
        previous_cpl_ready = fn_cpl_ready;
        previous_cpl_payload = {fn_cpl_op, fn_cpl_tag, fn_cpl_err};
        previous_inval_valid = l2_inval_valid;
        previous_inval_ready = l2_inval_ready;
        previous_inval_addr = l2_inval_addr;
        online_seen_high = fn_online;
    endfunction

    function automatic void update_pending();
        for (int j = 0; j < pending.size(); j++) begin
            if (pending[j].visible) begin
                continue;
            end
            case (pending[j].op)
                OP_RELEASE: begin
                    if (!pending[j].satisfied && release_condition(pending[j].ctx, pending[j].scope, pending[j].snapshot)) begin
                        pending[j].satisfied = 1;
                        pending[j].satisfied_edge = edge_now;
                    end
                    if (pending[j].satisfied && fn_cpl_ready) begin
                        pending[j].budget++;
                        if (pending[j].budget > RELEASE_BOUND) begin
                            fail($sformatf("release tag %0d (ctx %0d scope %0d) not completed %0d cycles after its acks arrived at edge %0d",
                                           pending[j].tag, pending[j].ctx, pending[j].scope, RELEASE_BOUND, pending[j].satisfied_edge));
                        end
                    end
                end
                OP_ACQUIRE: begin
                    if (fn_cpl_ready) begin
                        pending[j].budget++;
                    end
                    if (pending[j].budget > (pending[j].expect_err == EXPECT_ERROR ? ERROR_BOUND : ACQUIRE_BOUND)) begin
                        fail($sformatf("ACQUIRE tag %0d accepted at edge %0d has not completed", pending[j].tag, pending[j].accept_edge));
                    end
                end
                OP_WALK_END: begin
                    if (fn_cpl_ready && l2_inval_ready == 4'hf) begin
                        pending[j].budget++;
                    end
                    if (pending[j].budget > (pending[j].expect_err == EXPECT_ERROR ? ERROR_BOUND : WALK_END_BOUND)) begin
                        fail($sformatf("WALK_END tag %0d accepted at edge %0d has not completed", pending[j].tag, pending[j].accept_edge));
                    end
                end
                default: begin
                    if (fn_cpl_ready) begin
                        pending[j].budget++;
                    end
                    if (pending[j].budget > ERROR_BOUND) begin
                        fail($sformatf("reserved command tag %0d accepted at edge %0d has not completed", pending[j].tag, pending[j].accept_edge));
                    end
                end
            endcase
        end
    endfunction

    // Collect the STATUS values that the core can show during a transfer
    function automatic void accumulate_status();
        int hold_low;
        int hold_high;
        if (!transfer_active || transfer_saw_clear) begin
            return;
        end
        status_online[fn_online] = 1;
        status_epochs[current_epoch] = 1;
        if (flip_ambiguous || flip_recent) begin
            status_epochs = 2'b11;
        end
        status_flag0 |= flag_allowed(0);
        status_flag1 |= flag_allowed(1);
        status_states |= states_allowed();
        hold_high = releases_outstanding;
        hold_low = releases_outstanding;
        if (hold_low < status_hold_low) begin
            status_hold_low = hold_low;
        end
        if (hold_high > status_hold_high) begin
            status_hold_high = hold_high;
        end
    endfunction

    function automatic bit [1:0] flag_allowed(input bit epoch);
        bit [1:0] allowed;
        bit       must;
        bit       may;
        must = sweeping[epoch] ? 1'b0 : flag_certain[epoch];
        may = flag_possible[epoch] || filter_uncertain || !filter_enable || filter_unknown;
        if (!filter_enable && !filter_uncertain) begin
            must = 1;
        end
        allowed = '0;
        if (must) begin
            allowed[1] = 1;
        end else if (may) begin
            allowed = 2'b11;
        end else begin
            allowed[0] = 1;
        end
        return allowed;
    endfunction

    function automatic bit [7:0] states_allowed();
        bit [7:0] allowed;
        allowed = '0;
        if (init_possible()) begin
            allowed[STATE_INIT] = 1;
        end
        if (flush_outstanding) begin
            allowed[STATE_FLUSH] = 1;
            allowed[STATE_SWEEP] = 1;
            allowed[STATE_IDLE] = 1;
        end else if (walk_active) begin
            allowed[STATE_WALK] = 1;
        end else if (acq_outstanding) begin
            allowed[STATE_DRAIN] = 1;
            allowed[STATE_WALK] = 1;
            if (flip_ambiguous) begin
                allowed[STATE_SWEEP] = 1;
                allowed[STATE_IDLE] = 1;
            end
        end else begin
            allowed[STATE_IDLE] = 1;
            if (sweep_possible()) begin
                allowed[STATE_SWEEP] = 1;
            end
        end
        if (filter_unknown) begin
            allowed = 8'h3f;
        end
        return allowed;
    endfunction

    function automatic int register_number(input logic [11:0] addr);
        return int'(addr[11:2]);
    endfunction

    // Observe the APB port at one pclk edge
    function automatic void observe_apb(input int unsigned apb_edge);
        apb_edge_now = apb_edge;
        core_seen = core_seen_pipe[1];
        core_seen_rise = core_seen && !core_seen_previous;
        core_seen_previous = core_seen;
        if (!presetn) begin
            if (!apb_in_reset) begin
                apb_in_reset = 1;
                apb_reset_edge0 = apb_edge;
            end
            if (apb_edge >= apb_reset_edge0 + PRESET_ASSERT_EDGES) begin
                apb_started = 1;
                check_apb_quiet("during APB reset", apb_edge > apb_reset_edge0 + PRESET_ASSERT_EDGES);
                if (transfer_active || apb_psel) begin
                    hold_or_drop_transfer();
                end
                return;
            end
        end else if (apb_in_reset) begin
            apb_in_reset = 0;
            apb_release_edge = apb_edge;
            apb_release_seen = 1;
        end
        if (!apb_started) begin
            return;
        end
        if (apb_release_seen && apb_edge < apb_release_edge + PRESET_RELEASE_EDGES) begin
            check_apb_quiet("leaving APB reset", 1);
            if (transfer_active || apb_psel) begin
                hold_or_drop_transfer();
            end
            return;
        end
        if (apb_pslverr && !apb_pready) begin
            fail("apb_pslverr is high without apb_pready");
        end

        // A transfer held through the APB reset starts at edge Q + 3
        if (transfer_active && transfer_through_reset && apb_edge == apb_release_edge + PRESET_RELEASE_EDGES) begin
            mark_start(apb_edge);
            apb_outcomes[APB_HELD]++;
        end
        if (transfer_active && apb_edge == transfer_start_edge + 1) begin
            transfer_seen_after_start = core_seen;
        end
        if (transfer_active && apb_edge > transfer_start_edge && core_seen_rise && transfer_reset_edge == 0) begin
            transfer_reset_edge = apb_edge;
        end

        // At edges 0 to 2 of an APB reset the slave can still finish a transfer that the master dropped
        if (apb_in_reset && apb_pready && !(apb_psel && apb_penable)) begin
            return;
        end
        if (apb_pready && !(apb_psel && apb_penable)) begin
            fail("apb_pready is high outside an access phase");
        end
        if (apb_prdata != 0 && !(apb_psel && apb_penable && apb_pready && !apb_pslverr && !apb_pwrite)) begin
            fail($sformatf("apb_prdata is %h outside the ready cycle of a read", apb_prdata));
        end
        if (apb_psel && !apb_penable) begin
            if (transfer_active) begin
                fail("APB setup phase while a transfer is open");
            end
            start_transfer();
        end else if (apb_psel && apb_penable) begin
            if (!transfer_active) begin
                fail("APB access phase without a setup phase");
            end
            if (apb_pready) begin
                finish_transfer();
            end
        end else if (transfer_active) begin
            abort_transfer();
        end
    endfunction

    function automatic void check_apb_quiet(input string phase, input bit data_quiet);
        if (apb_pready || apb_pslverr || (data_quiet && apb_prdata != 0)) begin
            fail($sformatf("%s: apb_pready %b apb_pslverr %b apb_prdata %h", phase, apb_pready, apb_pslverr, apb_prdata));
        end
    endfunction

    // A transfer that meets the APB reset is dropped, or performed again if the bus holds it
    function automatic void hold_or_drop_transfer();
        if (apb_psel && !transfer_active) begin
            start_transfer();
            transfer_through_reset = 1;
            return;
        end
        if (apb_psel) begin
            if (!transfer_through_reset && transfer_write && started) begin
                write_unknown();
            end
            transfer_through_reset = 1;
        end else begin
            abort_transfer();
        end
    endfunction

    // The slave starts the access at this edge, and the core can perform it only from here on
    function automatic void mark_start(input int unsigned apb_edge);
        transfer_start_edge = apb_edge;
        transfer_seen_at_start = core_seen;
        transfer_seen_after_start = 0;
        transfer_reset_edge = 0;
        transfer_saw_clear = 0;
    endfunction

    function automatic void start_transfer();
        int          number;
        logic [39:0] next_seed;
        transfer_active = 1;
        transfer_through_reset = 0;
        transfer_write = apb_pwrite;
        transfer_addr = apb_paddr;
        transfer_wdata = apb_pwdata;
        mark_start(apb_edge_now);
        for (int k = 0; k < 6; k++) begin
            transfer_count_start[k] = count_min[k];
            transfer_slop_start[k] = count_slop[k];
        end
        status_states = '0;
        status_epochs = '0;
        status_online = '0;
        status_flag0 = '0;
        status_flag1 = '0;
        status_hold_low = 1000;
        status_hold_high = -1;
        accumulate_status();
        if (!transfer_write || !started) begin
            return;
        end
        number = register_number(transfer_addr);
        if (number == REG_CTRL) begin
            if (transfer_wdata[0] != filter_enable) begin
                filter_uncertain = 1;
                flag_possible[0] = 1;
                flag_possible[1] = 1;
                widen_all_may_hit();
            end
            if (transfer_wdata[1] != count_enable) begin
                count_uncertain = 1;
            end
        end
        if (number == REG_SEED_LO || number == REG_SEED_HI) begin
            next_seed = seed;
            if (number == REG_SEED_LO) begin
                next_seed[31:0] = transfer_wdata;
            end else begin
                next_seed[39:32] = transfer_wdata[7:0];
            end
            seed_alt = next_seed;
            seed_alt_valid = 1;
            flag_possible[0] = 1;
            flag_possible[1] = 1;
            widen_all_may_hit();
        end
    endfunction

    // Outcome of a write that may or may not have acted
    function automatic void write_unknown();
        int number;
        number = register_number(transfer_addr);
        if (number < REG_COUNT) begin
            reg_unknown[number] = 1;
        end
        if (number == REG_CTRL) begin
            filter_uncertain = 1;
            count_uncertain = 1;
            flag_possible[0] = 1;
            flag_possible[1] = 1;
        end
        if (number == REG_SEED_LO || number == REG_SEED_HI) begin
            seed_unknown = 1;
            seed_alt_valid = 0;
            flag_possible[0] = 1;
            flag_possible[1] = 1;
        end
        if (number >= REG_COUNT0 && number < REG_COUNT) begin
            count_slop[number - REG_COUNT0] = 32'h7fff_ffff;
        end
    endfunction

    function automatic void abort_transfer();
        apb_outcomes[APB_DROPPED]++;
        if (transfer_write && started) begin
            write_unknown();
        end
        if (seed_alt_valid && !seed_unknown) begin
            seed_alt_valid = 0;
            seed_unknown = 1;
        end
        transfer_active = 0;
    endfunction

    function automatic void finish_transfer();
        int             number;
        int             waits;
        logic [31:0]    data;
        bit             expect_slverr;
        bit             mapped;
        bit             status_write;
        bit             in_window;
        bit             last_edge;
        bit             reset_waiting;
        register_view_t view;
        string          direction;
        transfer_active = 0;
        direction = "read";
        if (transfer_write) begin
            direction = "write";
        end
        apb_transfers++;
        accumulate_status();
        number = register_number(transfer_addr);
        mapped = number < REG_COUNT;
        status_write = transfer_write && number == REG_STATUS;
        data = apb_prdata;
        if (!started) begin
            seed_alt_valid = 0;
            return;
        end
        waits = int'(apb_edge_now - transfer_start_edge) - 1;
        in_window = transfer_seen_at_start && transfer_seen_after_start;
        last_edge = transfer_seen_at_start && !transfer_seen_after_start;
        reset_waiting = !in_window && transfer_reset_edge != 0 && transfer_reset_edge < apb_edge_now;

        // Started while the slave sees the core in reset
        if (in_window) begin
            apb_outcomes[APB_IN_WINDOW]++;
            if (!apb_pslverr || waits != 1) begin
                fail($sformatf("APB %s of %h started at pclk edge %0d in the core reset window ends with pslverr %b after %0d wait states, expected 1 and 1",
                               direction, transfer_addr, transfer_start_edge, apb_pslverr, waits));
            end
            settle_failed_write();
            return;
        end

        // Still waiting when the slave sees the core enter reset
        if (reset_waiting) begin
            apb_outcomes[APB_RESET_WAITING]++;
            if (!apb_pslverr || apb_edge_now != transfer_reset_edge + 1 || waits < WAIT_ERROR_MIN || waits > WAIT_ERROR_MAX) begin
                fail($sformatf("APB %s of %h waiting when the slave saw the core reset at pclk edge %0d ends at edge %0d with pslverr %b after %0d wait states, expected pslverr at edge %0d",
                               direction, transfer_addr, transfer_reset_edge, apb_edge_now, apb_pslverr, waits, transfer_reset_edge + 1));
            end
            settle_failed_write();
            return;
        end

        // Served normally, also when the core performed it just before its reset
        if (transfer_saw_clear) begin
            apb_outcomes[APB_PERFORMED]++;
        end else if (last_edge) begin
            apb_outcomes[APB_LAST_EDGE]++;
        end else begin
            apb_outcomes[APB_NORMAL]++;
        end
        if (last_edge && (waits < WAIT_LAST_MIN || waits > WAIT_LAST_MAX)) begin
            fail($sformatf("APB access to %h started at the last pclk edge of the core reset window took %0d wait states, expected %0d to %0d",
                           transfer_addr, waits, WAIT_LAST_MIN, WAIT_LAST_MAX));
        end
        if (!last_edge && (waits < WAIT_MIN || waits > WAIT_MAX)) begin
            fail($sformatf("APB access to %h took %0d wait states, expected %0d to %0d", transfer_addr, waits, WAIT_MIN, WAIT_MAX));
        end
        expect_slverr = !mapped || status_write;
        if (apb_pslverr != expect_slverr) begin
            fail($sformatf("APB %s of %h ends with pslverr %b, expected %b", direction, transfer_addr, apb_pslverr, expect_slverr));
        end
        if (apb_pslverr) begin
            if (transfer_write) begin
                settle_failed_write();
            end
            return;
        end

        // A write performed before a core reset is cleared by it, and a read returns the value before it
        if (transfer_saw_clear) begin
            if (!transfer_write) begin
                check_read(number, data, transfer_view, 0, " before the core reset");
            end
            return;
        end
        if (transfer_write) begin
            apply_write(number);
        end else begin
            view = capture_view();
            check_read(number, data, view, 1, "");
        end
    endfunction

    // Register values that a read can return, with the counters as a range
    function automatic register_view_t capture_view();
        register_view_t view;
        view.filter_enable = filter_enable;
        view.filter_uncertain = filter_uncertain;
        view.count_enable = count_enable;
        view.count_uncertain = count_uncertain;
        view.seed = seed;
        view.seed_alt_valid = seed_alt_valid;
        view.seed_unknown = seed_unknown;
        view.reg_unknown = reg_unknown;
        for (int k = 0; k < 6; k++) begin
            view.count_high[k] = count_min[k] + count_slop[k] + pending_possible(k);
            view.count_free[k] = count_slop[k] >= 32'h4000_0000;
        end
        return view;
    endfunction

    // A write that failed leaves the old values
    function automatic void settle_failed_write();
        int number;
        number = register_number(transfer_addr);
        if (number == REG_CTRL && !reg_unknown[REG_CTRL]) begin
            filter_uncertain = 0;
            count_uncertain = 0;
        end
        if (number == REG_SEED_LO || number == REG_SEED_HI) begin
            seed_alt_valid = 0;
        end
    endfunction

    function automatic void apply_write(input int number);
        case (number)
            REG_CTRL: begin
                filter_enable = transfer_wdata[0];
                count_enable = transfer_wdata[1];
                filter_uncertain = 0;
                count_uncertain = 0;
                reg_unknown[REG_CTRL] = 0;
                if (!filter_enable) begin
                    flag_certain[0] = 1;
                    flag_certain[1] = 1;
                    flag_possible[0] = 1;
                    flag_possible[1] = 1;
                end
                if (sweeping[0]) begin
                    sweep_touched[0] = 1;
                end
                if (sweeping[1]) begin
                    sweep_touched[1] = 1;
                end
            end
            REG_SEED_LO, REG_SEED_HI: begin
                if (number == REG_SEED_LO) begin
                    seed[31:0] = transfer_wdata;
                end else begin
                    seed[39:32] = transfer_wdata[7:0];
                end
                seed_alt_valid = 0;
                reg_unknown[number] = 0;
                if (!reg_unknown[REG_SEED_LO] && !reg_unknown[REG_SEED_HI]) begin
                    seed_unknown = 0;
                end
                for (int e = 0; e < 2; e++) begin
                    flag_certain[e] = 1;
                    flag_possible[e] = 1;
                    if (sweeping[e]) begin
                        sweep_touched[e] = 1;
                    end
                end
            end
            default: begin
                if (number >= REG_COUNT0 && number < REG_COUNT) begin
                    int k;
                    k = number - REG_COUNT0;
                    count_slop[k] = (count_min[k] - transfer_count_start[k]) + (count_slop[k] - transfer_slop_start[k]);
                    count_min[k] = transfer_wdata;
                    count_discount[k] = pending_possible(k);
                    reg_unknown[number] = 0;
                end
            end
        endcase
    endfunction

    function automatic void check_read(input int number, input logic [31:0] data, input register_view_t view, input bit learn, input string when);
        if (number < REG_COUNT && view.reg_unknown[number]) begin
            return;
        end
        case (number)
            REG_CTRL: begin
                if (!view.filter_uncertain && !view.count_uncertain && data != {30'b0, view.count_enable, view.filter_enable}) begin
                    fail($sformatf("CTRL reads %h, expected %h%s", data, {30'b0, view.count_enable, view.filter_enable}, when));
                end
            end
            REG_STATUS: begin
                check_status(data, learn);
            end
            REG_SEED_LO: begin
                if (!view.seed_unknown && !view.seed_alt_valid && data != view.seed[31:0]) begin
                    fail($sformatf("SEED_LO reads %h, expected %h%s", data, view.seed[31:0], when));
                end
            end
            REG_SEED_HI: begin
                if (!view.seed_unknown && !view.seed_alt_valid && data != {24'b0, view.seed[39:32]}) begin
                    fail($sformatf("SEED_HI reads %h, expected %h%s", data, {24'b0, view.seed[39:32]}, when));
                end
            end
            default: begin
                int          k;
                int unsigned low;
                int unsigned high;
                k = number - REG_COUNT0;
                low = transfer_count_start[k];
                high = view.count_high[k];
                if (view.count_free[k]) begin
                    return;
                end
                if ((data - low) > (high - low)) begin
                    fail($sformatf("counter at %h reads %0d, expected %0d to %0d%s", transfer_addr, data, low, high, when));
                end
            end
        endcase
    endfunction

    function automatic void check_status(input logic [31:0] data, input bit learn);
        int state;
        int hold;
        if (data[7] || data[31:14] != 0) begin
            fail($sformatf("STATUS reads %h with reserved bits set", data));
        end
        if (!status_online[data[0]]) begin
            fail($sformatf("STATUS online reads %b", data[0]));
        end
        if (!status_epochs[data[1]]) begin
            fail($sformatf("STATUS epoch reads %b, expected %b", data[1], current_epoch));
        end
        state = int'(data[4:2]);
        if (!status_states[state]) begin
            fail($sformatf("STATUS state reads %0d, allowed set %b", state, status_states));
        end
        if (!status_flag0[data[5]] || !status_flag1[data[6]]) begin
            fail($sformatf("STATUS all-hit flags read %b%b, allowed %b and %b", data[6], data[5], status_flag1, status_flag0));
        end
        hold = int'(data[13:8]);
        if (hold < status_hold_low || hold > status_hold_high) begin
            fail($sformatf("STATUS hold-queue entries read %0d, expected %0d to %0d", hold, status_hold_low, status_hold_high));
        end

        // Learn the end of a sweep from the state field
        if (learn && state == STATE_IDLE && !flush_outstanding && !acq_outstanding && !walk_active) begin
            for (int e = 0; e < 2; e++) begin
                if (sweeping[e] && sweep_timed[e]) begin
                    end_sweep(e[0]);
                end
            end
            init_active = 0;
        end
    endfunction

    // Queries for the tests
    function automatic int lookups_owed();
        int total;
        total = 0;
        for (int lane = 0; lane < 4; lane++) begin
            for (int j = 0; j < lane_lookups[lane].size(); j++) begin
                if (lane_lookups[lane][j].must_hit) begin
                    total++;
                end
            end
        end
        return total;
    endfunction

    function automatic int lookups_open();
        int total;
        total = 0;
        for (int lane = 0; lane < 4; lane++) begin
            for (int j = 0; j < lane_lookups[lane].size(); j++) begin
                if (lane_lookups[lane][j].may_hit) begin
                    total++;
                end
            end
        end
        return total;
    endfunction

    function automatic int commands_open();
        return pending.size();
    endfunction

    function automatic bit walk_open();
        return walk_active;
    endfunction

    function automatic bit filter_settled();
        return !sweep_possible() && !init_possible() && !flip_ambiguous && !acq_outstanding && !flush_outstanding;
    endfunction

    function automatic bit epoch_now();
        return current_epoch;
    endfunction

    function automatic logic [15:0] issue_of(input int ctx, input int scope);
        return issue_count[ctx][scope];
    endfunction

    function automatic logic [15:0] ack_of(input int ctx, input int scope);
        return ack_count[ctx][scope];
    endfunction

    function automatic bit release_waiting(input int tag);
        int j;
        j = find_pending(OP_RELEASE, tag);
        return j >= 0 && !pending[j].satisfied;
    endfunction

    function automatic bit command_open(input int op, input int tag);
        return find_pending(op, tag) >= 0;
    endfunction

    function automatic int releases_open();
        return releases_outstanding;
    endfunction

    // Tally of the transfers that meet a core reset, for the bench's summaries
    function automatic void reset_outcomes(output int unsigned performed, output int unsigned waiting, output int unsigned in_window,
                                           output int unsigned held);
        performed = apb_outcomes[APB_PERFORMED];
        waiting = apb_outcomes[APB_RESET_WAITING];
        in_window = apb_outcomes[APB_IN_WINDOW];
        held = apb_outcomes[APB_HELD];
    endfunction

    function automatic void report_apb();
        $display("APB outcomes: %0d normal, %0d performed before a core reset, %0d started at edge F + 1, %0d started at P + 2 to F, %0d waiting at P + 2, %0d held through an APB reset, %0d dropped",
                 apb_outcomes[APB_NORMAL], apb_outcomes[APB_PERFORMED], apb_outcomes[APB_LAST_EDGE], apb_outcomes[APB_IN_WINDOW],
                 apb_outcomes[APB_RESET_WAITING], apb_outcomes[APB_HELD], apb_outcomes[APB_DROPPED]);
    endfunction

    // Lookups left that must still hit
    function automatic void final_check();
        for (int lane = 0; lane < 4; lane++) begin
            for (int j = 0; j < lane_lookups[lane].size(); j++) begin
                if (lane_lookups[lane][j].must_hit) begin
                    fail($sformatf("lane %0d: lookup %h (edge %0d) never gave its invalidation", lane,
                                   lane_lookups[lane][j].addr, lane_lookups[lane][j].accept_edge));
                end
            end
        end
        for (int j = 0; j < pending.size(); j++) begin
            fail($sformatf("command op %0d tag %0d accepted at edge %0d never completed", pending[j].op, pending[j].tag, pending[j].accept_edge));
        end
    endfunction

endmodule
