// ============================================================================
// polecat_ms_tb.sv -- self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module polecat_ms_tb;

    parameter int SIMPLE_DECODERS = 5;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam real DRIVE        = 0.05;
    localparam int  MAX_GROUPS   = 4096;
    localparam int  MAX_UOPS     = 32768;
    localparam int  CREDITS_AT_RESET = 48;

    localparam logic [31:0] CTRL       = 32'h000;
    localparam logic [31:0] STATUS     = 32'h004;
    localparam logic [31:0] STORE_ADDR = 32'h008;
    localparam logic [31:0] STORE_LO   = 32'h00C;
    localparam logic [31:0] STORE_HI   = 32'h010;
    localparam logic [31:0] STORE_CMD  = 32'h014;
    localparam logic [31:0] BIST_CTRL  = 32'h018;
    localparam logic [31:0] BIST_FAIL  = 32'h01C;
    localparam logic [31:0] CREDITS    = 32'h020;
    localparam logic [31:0] PATCH      = 32'h040;

    localparam int OKAY = 0;
    localparam int ERROR = 1;
    localparam int ABANDONED = 2;

    localparam int OFFER_NONE = 0;
    localparam int OFFER_ALL  = 1;
    localparam int OFFER_SOME = 2;

    localparam int CREDIT_HOLD   = 0;
    localparam int CREDIT_PROMPT = 1;
    localparam int CREDIT_RANDOM = 2;
    localparam int CREDIT_RATE   = 3;
    localparam int CREDIT_SINGLE = 4;
    localparam int CREDIT_BURST  = 5;

    // ------------------------------------------------------------------------
    // Clocks, resets and ports
    // ------------------------------------------------------------------------
    real core_period = 1.176;
    real fab_period  = 2.0;

    logic core_clk   = 1'b0;
    logic fab_clk    = 1'b0;
    logic core_rst_n = 1'b0;
    logic fab_rst_n  = 1'b0;

    logic         dg_valid         = 1'b0;
    wire          dg_ready;
    logic [5:0]   dg_inst_valid    = '0;
    logic [719:0] dg_bytes         = '0;
    logic [23:0]  dg_length        = '0;
    logic [47:0]  dg_prefix        = '0;
    wire  [5:0]   rn_uop_valid;
    wire  [383:0] rn_uop;
    logic [2:0]   rn_credit_return = '0;
    logic         bf_flush         = 1'b0;

    logic         hsel      = 1'b0;
    logic [31:0]  haddr     = '0;
    logic [1:0]   htrans    = '0;
    logic         hwrite    = 1'b0;
    logic [2:0]   hsize     = 3'd2;
    logic [2:0]   hburst    = '0;
    logic [3:0]   hprot     = 4'b0011;
    logic         hmastlock = 1'b0;
    wire          hready;
    logic [31:0]  hwdata    = '0;
    wire          hreadyout;
    wire          hresp;
    wire  [31:0]  hrdata;

    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = '0;
    wire  [15:0]  scan_out;

    // Single slave, so the interconnect returns the slave's own ready
    assign hready = hreadyout;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 1.176;
        forever #(core_period / 2.0) core_clk = ~core_clk;
    end

    // Fabric clock starts at an unrelated phase
    initial begin
        #0.377;
        forever #(fab_period / 2.0) fab_clk = ~fab_clk;
    end

`ifdef BENCH_PARAMETER
    polecat_ms #(.SIMPLE_DECODERS(SIMPLE_DECODERS)) dut (
`else
    polecat_ms dut (
`endif
        .core_clk         (core_clk),
        .fab_clk          (fab_clk),
        .core_rst_n       (core_rst_n),
        .fab_rst_n        (fab_rst_n),
        .dg_valid         (dg_valid),
        .dg_ready         (dg_ready),
        .dg_inst_valid    (dg_inst_valid),
        .dg_bytes         (dg_bytes),
        .dg_length        (dg_length),
        .dg_prefix        (dg_prefix),
        .rn_uop_valid     (rn_uop_valid),
        .rn_uop           (rn_uop),
        .rn_credit_return (rn_credit_return),
        .bf_flush         (bf_flush),
        .hsel             (hsel),
        .haddr            (haddr),
        .htrans           (htrans),
        .hwrite           (hwrite),
        .hsize            (hsize),
        .hburst           (hburst),
        .hprot            (hprot),
        .hmastlock        (hmastlock),
        .hready           (hready),
        .hwdata           (hwdata),
        .hreadyout        (hreadyout),
        .hresp            (hresp),
        .hrdata           (hrdata),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------
    logic [799:0] group_mem  [0:MAX_GROUPS-1];
    logic [63:0]  index_mem  [0:MAX_GROUPS];
    logic [63:0]  expect_mem [0:MAX_UOPS-1];
    logic [31:0]  tag_mem    [0:MAX_UOPS-1];
    logic [63:0]  image_mem  [0:2047];
    logic [31:0]  load_mem   [0:255];
    logic [31:0]  patch1_mem [0:15];
    logic [31:0]  patch2_mem [0:15];
    logic [31:0]  plan_mem   [0:255];
    logic [31:0]  sweep_mem  [0:255];

    int group_total;
    int group_start [0:MAX_GROUPS];
    int group_size  [0:MAX_GROUPS];
    int group_phase [0:MAX_GROUPS];

    string test_name;
    int    seed = 1;

    task automatic read_cases();
        string stem;
        stem = {"tests/cases/", test_name};
        $readmemh({stem, "_groups.hex"}, group_mem);
        $readmemh({stem, "_index.hex"}, index_mem);
        $readmemh({stem, "_expect.hex"}, expect_mem);
        $readmemh({stem, "_tags.hex"}, tag_mem);
        $readmemh("tests/cases/ucode_image.hex", image_mem);
        $readmemh("tests/cases/ucode_load.hex", load_mem);
        $readmemh("tests/cases/patch_p1.hex", patch1_mem);
        $readmemh("tests/cases/patch_p2.hex", patch2_mem);
        if (test_name == "flush")
            $readmemh({stem, "_plan.hex"}, plan_mem);
        if (test_name == "boot_patch")
            $readmemh("tests/cases/patch_sweep.hex", sweep_mem);
        group_total = 0;
        while (group_total < MAX_GROUPS && index_mem[group_total] != '1) begin
            group_start[group_total] = int'(index_mem[group_total][31:0]);
            group_size[group_total]  = int'(index_mem[group_total][55:32]);
            group_phase[group_total] = int'(index_mem[group_total][63:56]);
            group_total++;
        end
        group_start[group_total] = group_total == 0 ? 0
                                 : group_start[group_total-1] + group_size[group_total-1];
        group_size[group_total]  = 0;
        group_phase[group_total] = 255;
    endtask

    function automatic int phase_first(int phase);
        for (int g = 0; g < group_total; g++)
            if (group_phase[g] == phase)
                return g;
        return group_total;
    endfunction

    function automatic int phase_end(int phase);
        int last;
        last = group_total;
        for (int g = group_total - 1; g >= 0; g--)
            if (group_phase[g] == phase)
                return g + 1;
        return last;
    endfunction

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------
    int errors = 0;


    function automatic void fail(string message);
        errors++;
        $display("ERROR %0t ns: %s", $realtime, message);
        if (errors >= 20) begin
            $display("BENCH FAIL: stopped after %0d errors in %s", errors, test_name);
            $finish;
        end
    endfunction

    // xorshift, so that a seed gives the same run in every simulator
    logic [63:0] random_state = 64'h9E3779B97F4A7C15;

    function automatic int random_below(int limit);
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return limit <= 1 ? 0 : int'(random_state[62:31] % limit);
    endfunction

    // ------------------------------------------------------------------------
    // Core-side driver and scoreboard
    // ------------------------------------------------------------------------
    int edge_count       = 0;
    int checked_total    = 0;
    int accepted_total   = 0;
    int watchdog_edges   = 400000;

    int next_group       = 0;
    int offer_limit      = 0;
    int offer_mode       = OFFER_NONE;
    int offer_percent    = 100;
    int min_gap          = 1;
    bit holding          = 1'b0;
    bit pending_accept   = 1'b0;
    int last_accept_edge = -100;
    int accept_edge [0:MAX_GROUPS];
    int first_seen  [0:MAX_GROUPS];
    int last_seen   [0:MAX_GROUPS];

    int expect_next      = 0;
    int expect_end       = 0;
    int presented_total  = 0;
    int returned_total   = 0;
    int credit_count     = CREDITS_AT_RESET;
    int credit_mode      = CREDIT_HOLD;
    int credit_rate      = 6;
    int credit_force     = -1;
    bit reset_returns    = 1'b0;
    int since_release    = 0;

    int flush_group      = -1;
    int flush_delay      = 0;
    bit flush_credit     = 1'b0;
    int flush_due        = -1;
    int flush_permille   = 0;
    int flush_count      = 0;
    int flush_edge_f2    = -1;
    int accepted_at_f1   = 0;
    int accepted_at_f2   = 0;
    bit flush_seen       = 1'b0;
    bit flush_captured   = 1'b0;
    bit flush_request    = 1'b0;
    bit scoreboard_on    = 1'b0;

    int simple_latency   = -1;
    int flow_latency     = -1;
    int phase_simple_latency = -1;
    int phase_flow_latency   = -1;
    int quiet_edges      = 0;

    function automatic void drive_group(int g);
        dg_valid      = 1'b1;
        dg_bytes      = group_mem[g][719:0];
        dg_length     = group_mem[g][743:720];
        dg_prefix     = group_mem[g][791:744];
        dg_inst_valid = group_mem[g][797:792];
    endfunction

    function automatic void discard_all();
        expect_next = group_start[next_group];
        expect_end  = expect_next;
    endfunction

    function automatic int credit_choice(int returnable);
        int value;
        case (credit_mode)
            CREDIT_PROMPT: value = 6;
            CREDIT_RANDOM: value = random_below(2) == 0 ? 0 : random_below(7);
            CREDIT_RATE:   value = credit_rate;
            CREDIT_SINGLE: value = 1;
            CREDIT_BURST:  value = random_below(8) == 0 ? 6 : 0;
            default:       value = 0;
        endcase
        return value < returnable ? value : returnable;
    endfunction

    // Non-zero returns cycling through 1 to 6
    function automatic logic [2:0] ignored_return();
        return 3'(1 + edge_count % 6);
    endfunction

    function automatic void assert_core_reset();
        core_rst_n = 1'b0;
        if (reset_returns)
            rn_credit_return = ignored_return();
    endfunction

    function automatic void check_lane(int lane, logic [63:0] uop);
        int g, slot, kind, latency;
        logic [31:0] tag;
        if (expect_next >= expect_end) begin
            fail($sformatf("edge %0d lane %0d: micro-op %016h presented with none expected", edge_count, lane, uop));
            return;
        end
        tag  = tag_mem[expect_next];
        g    = int'(tag[31:12]);
        slot = int'(tag[11:9]);
        kind = int'(tag[8:7]);
        if (uop !== expect_mem[expect_next])
            fail($sformatf("edge %0d lane %0d group %0d slot %0d micro-op %0d: got %016h, expected %016h",
                           edge_count, lane, g, slot, expect_next - group_start[g], uop, expect_mem[expect_next]));
        if (first_seen[g] < 0)
            first_seen[g] = edge_count;
        last_seen[g] = edge_count;
        if (tag[6] && !tag[5]) begin
            latency = edge_count - accept_edge[g];
            if (kind == 0 && latency > phase_simple_latency)
                phase_simple_latency = latency;
            if (kind == 2 && latency > phase_flow_latency)
                phase_flow_latency = latency;
        end
        expect_next++;
        checked_total++;
    endfunction

    task automatic core_step();
        int count, returnable, value;
        logic [5:0] valid;
        bit counted;

        edge_count++;
        if (edge_count > watchdog_edges) begin
            fail($sformatf("watchdog: %0d core cycles", edge_count));
            finish_run();
        end

        // Core reset in effect
        if (!core_rst_n) begin
            if (scoreboard_on && (dg_ready !== 1'b0 || rn_uop_valid !== 6'd0))
                fail($sformatf("edge %0d: dg_ready %b rn_uop_valid %b during core reset", edge_count, dg_ready, rn_uop_valid));
            pending_accept  = 1'b0;
            holding         = 1'b0;
            discard_all();
            credit_count    = CREDITS_AT_RESET;
            presented_total = 0;
            returned_total  = 0;
            since_release   = 0;
            flush_captured  = 1'b0;
            flush_due       = -1;
            if (reset_returns)
                rn_credit_return = ignored_return();
            else if (credit_force >= 0)
                rn_credit_return = 3'(credit_force);
            return;
        end
        since_release++;

        // Acceptance at this edge
        if (pending_accept) begin
            accept_edge[next_group] = edge_count;
            last_accept_edge = edge_count;
            accepted_total++;
            if (edge_count == flush_edge_f2)
                accepted_at_f2++;
            expect_end = group_start[next_group] + group_size[next_group];
            next_group++;
            pending_accept = 1'b0;
        end

        // Flush captured at the previous edge acts at this one
        if (flush_captured) begin
            discard_all();
            quiet_edges = 1;
            flush_count++;
            flush_edge_f2 = edge_count + 1;
            if (last_accept_edge == edge_count)
                accepted_at_f1++;
        end
        flush_captured = bf_flush;

        // Presented micro-ops
        valid = rn_uop_valid;
        if (scoreboard_on) begin
            if ($isunknown(valid) || $isunknown(dg_ready))
                fail($sformatf("edge %0d: unknown value on rn_uop_valid or dg_ready", edge_count));
            if (!(valid inside {6'b000000, 6'b000001, 6'b000011, 6'b000111, 6'b001111, 6'b011111, 6'b111111}))
                fail($sformatf("edge %0d: lanes not contiguous, rn_uop_valid %b", edge_count, valid));
            if (quiet_edges > 0 && valid != 0)
                fail($sformatf("edge %0d: rn_uop_valid %b in the cycle after flush edge F+1", edge_count, valid));
            count = 0;
            for (int lane = 0; lane < 6; lane++) begin
                if (valid[lane]) begin
                    if ($isunknown(rn_uop[64*lane +: 64]))
                        fail($sformatf("edge %0d lane %0d: unknown micro-op bits", edge_count, lane));
                    check_lane(lane, rn_uop[64*lane +: 64]);
                    count++;
                end
            end
            credit_count -= count;
            if (credit_count < 0)
                fail($sformatf("edge %0d: %0d micro-ops presented beyond the credits", edge_count, -credit_count));
        end else begin
            count = 0;
        end
        quiet_edges = 0;

        // Credit return, sampled at the next edge
        returnable = presented_total - returned_total;
        presented_total += count;

        // Returns sampled up to and including the second edge after the core reset release are ignored
        counted = since_release >= 2;
        if (!counted && reset_returns) begin
            rn_credit_return = ignored_return();
        end else if (credit_force >= 0) begin
            rn_credit_return = 3'(credit_force);
            if (counted)
                credit_count += credit_force;
        end else begin
            value = credit_choice(returnable);
            if (flush_due == edge_count && flush_credit && value == 0 && returnable > 0)
                value = 1;
            rn_credit_return = 3'(value);
            returned_total += value;
            if (counted)
                credit_count += value;
        end

        // Flush, captured at the next edge
        bf_flush = 1'b0;
        if (flush_due == edge_count) begin
            bf_flush  = 1'b1;
            flush_due = -1;
            flush_seen = 1'b1;
        end else if (flush_request || flush_permille > 0 && random_below(1000) < flush_permille) begin
            bf_flush = 1'b1;
            flush_request = 1'b0;
        end

        // Decode group, accepted at the next edge when ready
        if (!holding) begin
            dg_valid = 1'b0;
            if (offer_mode != OFFER_NONE && next_group < offer_limit && next_group < group_total
                && edge_count + 1 - last_accept_edge >= min_gap
                && (offer_mode == OFFER_ALL || random_below(100) < offer_percent)) begin
                drive_group(next_group);
                holding = 1'b1;
            end
        end
        if (holding && dg_ready === 1'b1) begin
            pending_accept = 1'b1;
            holding = 1'b0;
            if (next_group == flush_group) begin
                flush_due = edge_count + flush_delay;
                flush_group = -1;
                if (flush_delay == 0) begin
                    bf_flush   = 1'b1;
                    flush_due  = -1;
                    flush_seen = 1'b1;
                end
            end
        end
    endtask

    always @(posedge core_clk) begin
        #(DRIVE);
        core_step();
    end

    // ------------------------------------------------------------------------
    // Core-side helpers for the test sequences
    // ------------------------------------------------------------------------
    task automatic core_cycles(int count);
        repeat (count) begin
            @(posedge core_clk);
            #(2 * DRIVE);
        end
    endtask

    function automatic int in_block();
        return expect_end - expect_next;
    endfunction

    function automatic bit all_offered();
        return next_group >= offer_limit || next_group >= group_total;
    endfunction

    // Waits until every offered group has been accepted and presented
    task automatic wait_drain(string what, int limit = 20000);
        int waited;
        waited = 0;
        while (!(all_offered() && !holding && !pending_accept && expect_next == expect_end)) begin
            core_cycles(1);
            waited++;
            if (waited > limit) begin
                fail($sformatf("%s: not drained after %0d cycles (group %0d of %0d, %0d micro-ops outstanding)",
                               what, limit, next_group, offer_limit, expect_end - expect_next));
                finish_run();
            end
        end
        core_cycles(24);
    endtask

    // Rename hands back every credit it holds
    task automatic return_all_credits();
        int saved;
        saved = credit_mode;
        credit_mode = CREDIT_PROMPT;
        while (presented_total != returned_total)
            core_cycles(1);
        core_cycles(4);
        credit_mode = saved;
    endtask

    task automatic run_groups(int first, int last, string what, int limit = 20000);
        next_group  = first;
        discard_all();
        offer_limit = last;
        if (offer_mode == OFFER_NONE)
            offer_mode = OFFER_ALL;
        wait_drain(what, limit);
    endtask

    // ------------------------------------------------------------------------
    // AHB-Lite master: 32-bit single transfers, pipelined address phases
    // ------------------------------------------------------------------------
    localparam int MAX_TRANSFERS = 256;

    bit          xfer_write [0:MAX_TRANSFERS-1];
    logic [31:0] xfer_addr  [0:MAX_TRANSFERS-1];
    logic [31:0] xfer_wdata [0:MAX_TRANSFERS-1];
    logic [2:0]  xfer_size  [0:MAX_TRANSFERS-1];
    logic [31:0] xfer_rdata [0:MAX_TRANSFERS-1];
    int          xfer_resp  [0:MAX_TRANSFERS-1];
    int          xfer_edge  [0:MAX_TRANSFERS-1];
    int          fab_edges  = 0;
    int          ahb_done_count = 0;
    logic [31:0] last_hrdata = '0;
    int          ahb_total = 0;

    always @(posedge fab_clk)
        fab_edges++;

    task automatic fab_cycles(int count);
        repeat (count) begin
            @(posedge fab_clk);
            #(DRIVE);
        end
    endtask

    task automatic ahb_idle();
        hsel   = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
    endtask

    task automatic ahb_address(int index);
        hsel   = 1'b1;
        htrans = 2'b10;
        haddr  = xfer_addr[index];
        hwrite = xfer_write[index];
        hsize  = xfer_size[index];
    endtask

    // Set by a caller that already stands between two fabric edges
    bit ahb_start_now = 1'b0;

    // Runs xfer 0 to count-1; a fabric reset abandons what is left
    task automatic ahb_transfers(int count);
        int  issued, finished, data_index, address_index, waited;
        bit  data_active, address_driven, ready_now, resp_now, error_wait;
        logic [31:0] rdata_now;

        issued = 0;
        finished = 0;
        data_active = 1'b0;
        error_wait = 1'b0;
        waited = 0;
        if (!ahb_start_now)
            fab_cycles(1);
        ahb_start_now = 1'b0;
        address_driven = 1'b0;
        if (fab_rst_n && count > 0) begin
            ahb_address(0);
            address_index = 0;
            address_driven = 1'b1;
        end
        while (finished < count) begin
            ready_now = hreadyout;
            resp_now  = hresp;
            rdata_now = hrdata;
            fab_cycles(1);
            if (!fab_rst_n) begin
                for (int i = finished; i < count; i++)
                    xfer_resp[i] = ABANDONED;
                ahb_idle();
                return;
            end
            if (ready_now) begin
                waited = 0;
                if (data_active) begin
                    xfer_rdata[data_index] = rdata_now;
                    xfer_resp[data_index]  = resp_now ? ERROR : OKAY;
                    if (resp_now && !error_wait)
                        fail($sformatf("AHB %h: ERROR response without its first wait cycle", xfer_addr[data_index]));
                    if (!xfer_write[data_index] && !resp_now)
                        last_hrdata = rdata_now;
                    else if (rdata_now !== last_hrdata)
                        fail($sformatf("AHB %h: hrdata moved from %h to %h outside a served read",
                                       xfer_addr[data_index], last_hrdata, rdata_now));
                    finished++;
                    ahb_done_count++;
                    ahb_total++;
                end
                data_active = 1'b0;
                error_wait = 1'b0;
                if (address_driven) begin
                    data_active = 1'b1;
                    data_index = address_index;
                    xfer_edge[data_index] = fab_edges;
                    hwdata = xfer_write[data_index] ? xfer_wdata[data_index] : 32'h0BAD_F00D;
                    issued++;
                end
                address_driven = 1'b0;
                if (issued < count) begin
                    ahb_address(issued);
                    address_index = issued;
                    address_driven = 1'b1;
                end else begin
                    ahb_idle();
                end
            end else begin
                waited++;
                error_wait = resp_now;
                if (waited > 4000) begin
                    fail($sformatf("AHB %h: hreadyout low for %0d fabric cycles", xfer_addr[data_index], waited));
                    finish_run();
                end
            end
        end
    endtask

    // One process owns the bus, so that the transfer loop is built once and not at every call
    bit ahb_busy  = 1'b0;
    int ahb_asked = 0;

    always begin
        wait (ahb_busy);
        ahb_transfers(ahb_asked);
        ahb_busy = 1'b0;
    end

    task automatic ahb_run(int count);
        ahb_asked = count;
        ahb_busy  = 1'b1;
        wait (!ahb_busy);
    endtask

    task automatic ahb_access(bit write, logic [31:0] addr, logic [31:0] wdata, logic [2:0] size,
                              output logic [31:0] rdata, output int resp);
        xfer_write[0] = write;
        xfer_addr[0]  = addr;
        xfer_wdata[0] = wdata;
        xfer_size[0]  = size;
        ahb_run(1);
        rdata = xfer_rdata[0];
        resp  = xfer_resp[0];
    endtask

    function automatic string resp_name(int resp);
        return resp == OKAY ? "OKAY" : resp == ERROR ? "ERROR" : "abandoned";
    endfunction

    task automatic ahb_write(logic [31:0] addr, logic [31:0] data, int expect_resp = OKAY, string what = "");
        logic [31:0] rdata;
        int resp;
        ahb_access(1'b1, addr, data, 3'd2, rdata, resp);
        if (resp != expect_resp)
            fail($sformatf("AHB write %03h = %h %s: %s, expected %s", addr, data, what, resp_name(resp), resp_name(expect_resp)));
    endtask

    task automatic ahb_read(logic [31:0] addr, output logic [31:0] data, input int expect_resp = OKAY, input string what = "");
        int resp;
        ahb_access(1'b0, addr, 32'h0, 3'd2, data, resp);
        if (resp != expect_resp)
            fail($sformatf("AHB read %03h %s: %s, expected %s", addr, what, resp_name(resp), resp_name(expect_resp)));
    endtask

    task automatic ahb_expect(logic [31:0] addr, logic [31:0] mask, logic [31:0] value, string what);
        logic [31:0] data;
        ahb_read(addr, data, OKAY, what);
        if ((data & mask) !== (value & mask))
            fail($sformatf("%s: register %03h reads %h, expected %h (mask %h)", what, addr, data, value, mask));
    endtask

    // Queue of transfers for ahb_run
    task automatic queue_write(inout int count, input logic [31:0] addr, input logic [31:0] data);
        xfer_write[count] = 1'b1;
        xfer_addr[count]  = addr;
        xfer_wdata[count] = data;
        xfer_size[count]  = 3'd2;
        count++;
    endtask

    task automatic queue_read(inout int count, input logic [31:0] addr);
        xfer_write[count] = 1'b0;
        xfer_addr[count]  = addr;
        xfer_wdata[count] = '0;
        xfer_size[count]  = 3'd2;
        count++;
    endtask

    task automatic run_queue(int count, string what);
        ahb_run(count);
        for (int i = 0; i < count; i++)
            if (xfer_resp[i] != OKAY)
                fail($sformatf("%s: transfer %0d to %03h got %s", what, i, xfer_addr[i], resp_name(xfer_resp[i])));
    endtask

    task automatic finish_run();
        $display("%s: %0d micro-ops checked, %0d groups accepted, %0d flushes, %0d AHB transfers, %0d core cycles",
                 test_name, checked_total, accepted_total, flush_count, ahb_total, edge_count);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors in %s", errors, test_name);
        end
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Boot
    // ------------------------------------------------------------------------
    task automatic load_store();
        int count, start, lines;
        count = 0;
        for (int run = 0; load_mem[run] != 32'hFFFF_FFFF; run++) begin
            start = int'(load_mem[run][31:16]);
            lines = int'(load_mem[run][15:0]);
            queue_write(count, STORE_ADDR, 32'(start));
            for (int i = 0; i < lines; i++) begin
                queue_write(count, STORE_LO, image_mem[(start + i) % 2048][31:0]);
                queue_write(count, STORE_HI, image_mem[(start + i) % 2048][63:32]);
                queue_write(count, STORE_CMD, 32'h1);
                if (count > MAX_TRANSFERS - 4) begin
                    run_queue(count, "store load");
                    count = 0;
                end
            end
        end
        run_queue(count, "store load");
    endtask

    task automatic check_store(int stride);
        int count, start, lines;
        logic [31:0] low, high;
        for (int run = 0; load_mem[run] != 32'hFFFF_FFFF; run++) begin
            start = int'(load_mem[run][31:16]);
            lines = int'(load_mem[run][15:0]);
            ahb_write(STORE_ADDR, 32'(start));
            for (int i = 0; i < lines; i += stride) begin
                if (stride > 1)
                    ahb_write(STORE_ADDR, 32'((start + i) % 2048));
                count = 0;
                queue_write(count, STORE_CMD, 32'h2);
                queue_read(count, STORE_LO);
                queue_read(count, STORE_HI);
                run_queue(count, "store read-back");
                if ({xfer_rdata[2], xfer_rdata[1]} !== image_mem[(start + i) % 2048])
                    fail($sformatf("store line %03h reads %h_%h, expected %h", (start + i) % 2048,
                                   xfer_rdata[2], xfer_rdata[1], image_mem[(start + i) % 2048]));
            end
            if (stride == 1)
                ahb_expect(STORE_ADDR, 32'h7FF, 32'((start + lines) % 2048), "STORE_ADDR after a read-back run");
        end
    endtask

    // Table 0 is empty, 1 and 2 are the two boot tables, 16 on are the sweep tables
    function automatic logic [31:0] patch_entry(int table_number, int k);
        if (table_number == 1)
            return patch1_mem[k];
        if (table_number == 2)
            return patch2_mem[k];
        if (table_number >= 16)
            return sweep_mem[16 * (table_number - 16) + k];
        return 32'h0;
    endfunction

    task automatic write_patch(int table_number);
        int count;
        count = 0;
        for (int k = 0; k < 16; k++)
            queue_write(count, PATCH + 4 * k, patch_entry(table_number, k));
        run_queue(count, "patch table");
    endtask

    task automatic check_patch(int table_number, string what);
        logic [31:0] expected;
        for (int k = 0; k < 16; k++) begin
            expected = patch_entry(table_number, k);
            ahb_expect(PATCH + 4 * k, 32'hFFFF_FFFF, expected & 32'h87FF_07FF, what);
        end
    endtask

    task automatic reset_both();
        core_rst_n = 1'b0;
        fab_rst_n  = 1'b0;
        scoreboard_on = 1'b0;
        core_cycles(12);
        #0.31;
        fab_rst_n = 1'b1;
        core_cycles(3);
        #0.4;
        core_rst_n = 1'b1;
        fab_cycles(12);
        ahb_done_count = 0;
        if (hrdata !== 32'h0)
            fail($sformatf("hrdata %h after reset", hrdata));
        last_hrdata = '0;
        scoreboard_on = 1'b1;
    endtask

    task automatic boot(bit load, int table_number);
        if (load)
            load_store();
        write_patch(table_number);
        ahb_write(CTRL, 32'h1, OKAY, "decode enable");
        core_cycles(8);
        if (dg_ready !== 1'b1)
            fail("dg_ready low after boot");
    endtask

    task automatic check_credits(string what, int expected = CREDITS_AT_RESET);
        return_all_credits();
        core_cycles(8);
        if (credit_count != expected)
            fail($sformatf("%s: bench credit count %0d, expected %0d", what, credit_count, expected));
        ahb_expect(CREDITS, 32'h3F, 32'(expected), what);
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------
    // The fill leaves about 400 micro-ops, which the window drains at some 3.4 a cycle
    localparam int WINDOW = 80;

    task automatic test_full_load();
        int window_start, window_presented, fill_wait, seq_group;
        real rate;

        reset_both();
        boot(1'b1, 1);

        // Fill while rename withholds credits
        credit_mode = CREDIT_HOLD;
        offer_mode  = OFFER_ALL;
        next_group  = 0;
        discard_all();
        offer_limit = phase_end(0);
        fill_wait = 0;
        while (in_block() < 330 && fill_wait < 3000) begin
            core_cycles(1);
            fill_wait++;
        end
        core_cycles(30);
        $display("full_load: %0d micro-ops held in the block before the window", in_block());

        // Rename returns six credits every cycle
        credit_mode = CREDIT_PROMPT;
        core_cycles(8);
        $display("FIGURE workload_from_ns %0.3f", $realtime);
        window_start = presented_total;
        for (int i = 0; i < WINDOW; i++) begin
            if (in_block() < 48)
                fail($sformatf("full_load: only %0d micro-ops in the block during the window", in_block()));
            core_cycles(1);
        end
        window_presented = presented_total - window_start;
        rate = real'(window_presented) / real'(WINDOW);
        $display("FIGURE rename_uops_per_cycle %0.3f", rate);
        if (rate < 6.0)
            fail($sformatf("%0.3f micro-ops per cycle to rename, below the six of interface section 8.2", rate));

        // Power workload: decoders and sequencer in turn, queue read every cycle
        credit_mode = CREDIT_RATE;
        credit_rate = 4;
        while (!all_offered())
            core_cycles(1);
        $display("FIGURE workload_to_ns %0.3f", $realtime);
        credit_mode = CREDIT_PROMPT;
        wait_drain("full_load workload");

        // Straight-line flow from an empty queue
        seq_group = phase_first(1);
        first_seen[seq_group] = -1;
        run_groups(seq_group, seq_group + 1, "full_load sequencer flow");
        rate = real'(group_size[seq_group]) / real'(last_seen[seq_group] - first_seen[seq_group] + 1);
        $display("full_load: %0d flow micro-ops presented from edge %0d to %0d", group_size[seq_group],
                 first_seen[seq_group], last_seen[seq_group]);
        $display("FIGURE sequencer_uops_per_cycle %0.3f", rate);
        if (rate < 4.0)
            fail($sformatf("%0.3f flow micro-ops per cycle, below the four of interface section 8.2", rate));
        check_credits("full_load");
    endtask

    task automatic test_simple_only();
        int start_edge, start_presented;
        reset_both();
        boot(1'b0, 0);
        credit_mode = CREDIT_PROMPT;
        offer_mode  = OFFER_ALL;
        $display("FIGURE simple_from_ns %0.3f", $realtime);
        start_edge = edge_count;
        start_presented = presented_total;
        run_groups(0, group_total, "simple_only");
        $display("FIGURE simple_to_ns %0.3f", $realtime);
        $display("simple_only: %0d micro-ops in %0d cycles", presented_total - start_presented, edge_count - start_edge);
        check_credits("simple_only");
    endtask

    bit idle_watch = 1'b0;

    always @(posedge fab_clk) begin
        if (idle_watch && (hreadyout !== 1'b1 || hresp !== 1'b0))
            fail($sformatf("idle: hreadyout %b hresp %b with the port quiet", hreadyout, hresp));
    end

    always @(posedge core_clk) begin
        if (idle_watch && (dg_ready !== 1'b1 || rn_uop_valid !== 6'd0))
            fail($sformatf("idle: dg_ready %b rn_uop_valid %b", dg_ready, rn_uop_valid));
    end

    task automatic test_idle();
        reset_both();
        boot(1'b0, 0);
        credit_mode = CREDIT_PROMPT;
        offer_mode  = OFFER_ALL;
        run_groups(0, group_total, "idle traffic");
        return_all_credits();
        offer_mode  = OFFER_NONE;
        credit_mode = CREDIT_HOLD;
        core_cycles(8);
        idle_watch = 1'b1;
        $display("FIGURE idle_from_ns %0.3f", $realtime);
        core_cycles(3000);
        $display("FIGURE idle_to_ns %0.3f", $realtime);
        idle_watch = 1'b0;
        ahb_expect(STATUS, 32'hF, 32'h1, "idle STATUS");
        check_credits("idle");
    endtask

    task automatic test_latency();
        int phase, first, last;
        reset_both();
        boot(1'b1, 1);
        credit_mode = CREDIT_PROMPT;
        offer_mode  = OFFER_ALL;
        for (phase = 0; phase_first(phase) < group_total; phase++) begin
            first = phase_first(phase);
            last  = phase_end(phase);
            return_all_credits();
            core_cycles(20);
            phase_simple_latency = -1;
            phase_flow_latency = -1;
            run_groups(first, last, $sformatf("latency group %0d", first));
            $display("latency: group %0d slots %b: simple %0d, flow %0d", first,
                     group_mem[first][797:792], phase_simple_latency, phase_flow_latency);
            if (phase_simple_latency > simple_latency)
                simple_latency = phase_simple_latency;
            if (phase_flow_latency > flow_latency)
                flow_latency = phase_flow_latency;
        end
        $display("FIGURE simple_latency_cycles %0d", simple_latency);
        $display("FIGURE flow_latency_cycles %0d", flow_latency);
        if (simple_latency > 9 || flow_latency > 12)
            fail($sformatf("latency %0d and %0d cycles, above the 9 and 12 of interface section 8.1",
                           simple_latency, flow_latency));
        check_credits("latency");
    endtask

    task automatic test_flush();
        int phase, first, last, flushes_before;
        reset_both();
        boot(1'b1, 1);
        credit_mode = CREDIT_RANDOM;
        offer_mode  = OFFER_ALL;
        for (phase = 0; phase_first(phase) < group_total; phase++) begin
            first = phase_first(phase);
            last  = phase_end(phase);
            flush_group  = first;
            flush_delay  = int'(plan_mem[phase][7:0]);
            flush_credit = plan_mem[phase][8];
            flush_seen   = 1'b0;
            flushes_before = flush_count;
            run_groups(first, last, $sformatf("flush case %0d", phase));
            if (flush_count == flushes_before)
                fail($sformatf("flush case %0d: no flush took place", phase));
            if (phase % 16 == 15)
                check_credits($sformatf("flush case %0d", phase));
        end
        $display("flush: groups accepted at edge F+1 %0d times, at edge F+2 %0d times", accepted_at_f1, accepted_at_f2);
        if (accepted_at_f1 == 0 || accepted_at_f2 == 0)
            fail("flush: the sweep never had a group accepted at F+1 or at F+2");
        check_credits("flush");
    endtask

    task automatic test_credits();
        int first, x_group;

        reset_both();
        boot(1'b1, 1);

        // Starved, single and bursty returns
        offer_mode  = OFFER_ALL;
        credit_mode = CREDIT_HOLD;
        next_group  = 0;
        discard_all();
        offer_limit = phase_end(0);
        core_cycles(150);
        credit_mode = CREDIT_SINGLE;
        core_cycles(100);
        credit_mode = CREDIT_BURST;
        core_cycles(200);
        credit_mode = CREDIT_RANDOM;
        wait_drain("credits starved");
        check_credits("credits starved");

        // Use up all 48 credits with the queue left empty
        credit_mode = CREDIT_HOLD;
        run_groups(phase_first(1), phase_end(1), "credits exhausted");
        if (credit_count != 0)
            fail($sformatf("credits: %0d credits left after 48 micro-ops", credit_count));

        // X and Y one simple instruction each, accepted two edges apart; two credits while X waits
        for (int offset = 2; offset <= 9; offset++) begin
            x_group = phase_first(offset);
            min_gap = 2;
            next_group = x_group;
            discard_all();
            offer_limit = x_group + 2;
            while (next_group == x_group)
                core_cycles(1);
            while (edge_count < accept_edge[x_group] + offset - 2)
                core_cycles(1);
            credit_force = 2;
            @(posedge core_clk);
            #(2 * DRIVE);
            credit_force = -1;
            returned_total += 2;
            wait_drain($sformatf("credits case 2 offset %0d", offset), 400);
            $display("credits: X accepted at %0d, Y at %0d, credits returned at %0d, presented at %0d and %0d",
                     accept_edge[x_group], accept_edge[x_group + 1], accept_edge[x_group] + offset,
                     first_seen[x_group], first_seen[x_group + 1]);
        end
        min_gap = 1;
        check_credits("credits case 2");

        // Many flushes while reads wait for credits
        credit_mode = CREDIT_RANDOM;
        flush_permille = 40;
        run_groups(phase_first(10), phase_end(10), "credits case 1");
        flush_permille = 0;
        credit_mode = CREDIT_PROMPT;
        core_cycles(40);
        check_credits("credits after flushes");
    endtask

    task automatic refused_store_port(string what, logic [31:0] line_address);
        logic [31:0] data;
        ahb_write(STORE_ADDR, line_address, OKAY, what);
        ahb_write(STORE_LO, 32'hDEAD_0001, OKAY, what);
        ahb_write(STORE_HI, 32'hDEAD_0002, OKAY, what);
        ahb_write(STORE_CMD, 32'h1, ERROR, {what, " store commit"});
        ahb_write(STORE_CMD, 32'h2, ERROR, {what, " store read"});
        ahb_write(PATCH + 4 * 4, 32'h8000_0340, ERROR, {what, " patch write"});
        ahb_write(BIST_CTRL, 32'h1, ERROR, {what, " BIST start"});
        ahb_write(STORE_CMD, 32'h0, OKAY, {what, " STORE_CMD of zero"});
        ahb_write(BIST_CTRL, 32'h0, OKAY, {what, " BIST_CTRL of zero"});
        ahb_expect(STORE_ADDR, 32'h7FF, line_address, {what, " STORE_ADDR unchanged"});
        ahb_expect(STORE_LO, 32'hFFFF_FFFF, 32'hDEAD_0001, {what, " holding register unchanged"});
        ahb_expect(BIST_CTRL, 32'h7, 32'h0, {what, " BIST not started"});
    endtask

    task automatic test_boot_patch();
        logic [31:0] data;
        int first, last, count, stall;

        reset_both();

        // Register state after reset and access rules
        ahb_expect(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after reset");
        ahb_expect(STATUS, 32'hFFFF_FFFF, 32'h1, "STATUS after reset");
        ahb_expect(STORE_ADDR, 32'hFFFF_FFFF, 32'h0, "STORE_ADDR after reset");
        ahb_expect(STORE_LO, 32'hFFFF_FFFF, 32'h0, "STORE_LO after reset");
        ahb_expect(STORE_HI, 32'hFFFF_FFFF, 32'h0, "STORE_HI after reset");
        ahb_expect(STORE_CMD, 32'hFFFF_FFFF, 32'h0, "STORE_CMD reads zero");
        ahb_expect(BIST_CTRL, 32'hFFFF_FFFF, 32'h0, "BIST_CTRL after reset");
        ahb_expect(BIST_FAIL, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL after reset");
        ahb_expect(CREDITS, 32'hFFFF_FFFF, 32'd48, "CREDITS after reset");
        check_patch(0, "PATCH after reset");
        ahb_read(32'h024, data, ERROR, "unmapped offset");
        ahb_read(32'h03C, data, ERROR, "unmapped offset");
        ahb_write(32'h080, 32'h1, ERROR, "beyond the patch table");
        ahb_write(32'hFFC, 32'h1, ERROR, "top of the decoded space");
        ahb_access(1'b1, CTRL, 32'h1, 3'd1, data, count);
        if (count != ERROR)
            fail("halfword write to CTRL not refused");
        ahb_access(1'b0, 32'h002, 32'h0, 3'd2, data, count);
        if (count != ERROR)
            fail("misaligned read not refused");
        ahb_expect(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after refused writes");
        ahb_write(CTRL, 32'hFFFF_FFFE, OKAY, "unnamed bits");
        ahb_expect(32'h1000, 32'hFFFF_FFFF, 32'h0, "CTRL through haddr[11:0]");
        ahb_write(STORE_ADDR, 32'hFFFF_FFFF, OKAY, "STORE_ADDR all ones");
        ahb_expect(STORE_ADDR, 32'hFFFF_FFFF, 32'h7FF, "STORE_ADDR width");
        ahb_write(STATUS, 32'hFFFF_FFFF, OKAY, "write to STATUS");
        ahb_write(BIST_FAIL, 32'hFFFF_FFFF, OKAY, "write to BIST_FAIL");
        ahb_write(CREDITS, 32'h0, OKAY, "write to CREDITS");
        ahb_expect(STATUS, 32'hFFFF_FFFF, 32'h1, "STATUS after a write");
        ahb_expect(BIST_FAIL, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL after a write");
        ahb_expect(CREDITS, 32'hFFFF_FFFF, 32'd48, "CREDITS after a write");
        ahb_write(PATCH + 4 * 12, 32'h7800_F800, OKAY, "patch unnamed bits");
        ahb_expect(PATCH + 4 * 12, 32'hFFFF_FFFF, 32'h0, "patch unnamed bits");

        // Idle and busy transfers
        fab_cycles(1);
        hsel = 1'b1;
        haddr = CTRL;
        for (int i = 0; i < 6; i++) begin
            htrans = i < 3 ? 2'b00 : 2'b01;
            fab_cycles(1);
            if (hreadyout !== 1'b1 || hresp !== 1'b0)
                fail($sformatf("idle or busy transfer: hreadyout %b hresp %b", hreadyout, hresp));
        end
        ahb_idle();

        // Boot load and read-back
        load_store();
        check_store(1);
        ahb_write(STORE_ADDR, 32'h7FF);
        ahb_write(STORE_CMD, 32'h2);
        ahb_expect(STORE_ADDR, 32'h7FF, 32'h000, "STORE_ADDR wraps");
        ahb_write(STORE_ADDR, 32'h600);
        ahb_write(STORE_LO, 32'h1234_5678);
        ahb_write(STORE_HI, 32'h9ABC_DEF0);
        ahb_write(STORE_CMD, 32'h3);
        ahb_expect(STORE_ADDR, 32'h7FF, 32'h601, "write and read together add one");
        ahb_write(STORE_CMD, 32'h0);
        ahb_expect(STORE_ADDR, 32'h7FF, 32'h601, "STORE_CMD of zero");
        ahb_write(STORE_ADDR, 32'h600);
        ahb_write(STORE_LO, 32'h0);
        ahb_write(STORE_HI, 32'h0);
        ahb_write(STORE_CMD, 32'h2);
        ahb_expect(STORE_LO, 32'hFFFF_FFFF, 32'h1234_5678, "line 600h low word");
        ahb_expect(STORE_HI, 32'hFFFF_FFFF, 32'h9ABC_DEF0, "line 600h high word");

        // First patch table
        write_patch(1);
        check_patch(1, "patch table 1");
        ahb_write(CTRL, 32'h1);
        credit_mode = CREDIT_RANDOM;
        offer_mode  = OFFER_ALL;
        run_groups(phase_first(0), phase_end(0), "boot_patch table 1");

        // Decode enabled: the store port is refused even when empty
        return_all_credits();
        core_cycles(20);
        refused_store_port("decode enabled", 32'h123);

        // Second patch table
        ahb_write(CTRL, 32'h0);
        core_cycles(8);
        ahb_expect(STATUS, 32'h1, 32'h1, "empty before patching");
        write_patch(2);
        check_patch(2, "patch table 2");
        ahb_write(CTRL, 32'h1);
        run_groups(phase_first(1), phase_end(1), "boot_patch table 2");

        // Store port during a 64-micro-op flow, decode enabled and credits flowing
        first = phase_first(2);
        last  = phase_end(2);
        return_all_credits();
        credit_mode = CREDIT_PROMPT;
        next_group = first;
        discard_all();
        offer_limit = first + 1;
        while (next_group == first)
            core_cycles(1);
        ahb_write(STORE_CMD, 32'h1, ERROR, "commit during a flow");
        ahb_write(STORE_CMD, 32'h2, ERROR, "read-back during a flow");
        ahb_write(PATCH + 4 * 4, 32'h8000_0340, ERROR, "patch write during a flow");
        ahb_write(BIST_CTRL, 32'h1, ERROR, "BIST start during a flow");
        wait_drain("flow with refused accesses");

        // Flow stalled by a full queue, decode enable cleared
        credit_mode = CREDIT_HOLD;
        offer_limit = last;
        stall = 0;
        count = 0;
        while (stall < 40 && count < 4000) begin
            core_cycles(1);
            count++;
            stall = dg_ready ? 0 : stall + 1;
        end
        $display("boot_patch: %0d micro-ops held, group %0d of %0d accepted", in_block(), next_group, last);
        ahb_write(CTRL, 32'h0, OKAY, "decode disable with a flow stalled");
        ahb_expect(STATUS, 32'h1, 32'h0, "STATUS.empty with a flow stalled");
        refused_store_port("stalled flow", 32'h205);
        ahb_write(CTRL, 32'h1);
        credit_mode = CREDIT_PROMPT;
        wait_drain("stalled flow");
        ahb_write(CTRL, 32'h0);
        core_cycles(8);
        ahb_expect(STATUS, 32'h1, 32'h1, "empty after the stalled flow");
        ahb_write(STORE_ADDR, 32'h205);
        ahb_write(STORE_CMD, 32'h2);
        ahb_expect(STORE_LO, 32'hFFFF_FFFF, image_mem[12'h205][31:0], "line 205h after refused commit");
        ahb_expect(STORE_HI, 32'hFFFF_FFFF, image_mem[12'h205][63:32], "line 205h after refused commit");
        ahb_expect(PATCH + 4 * 4, 32'hFFFF_FFFF, 32'h0, "patch entry 4 after refused write");

        // Micro-ops waiting for credits, decode enable clear
        ahb_write(CTRL, 32'h1);
        credit_mode = CREDIT_HOLD;
        next_group = phase_first(3);
        discard_all();
        offer_limit = phase_end(3);
        while (!all_offered() || holding || pending_accept)
            core_cycles(1);
        core_cycles(40);
        ahb_write(CTRL, 32'h0);
        if (in_block() == 0)
            fail("boot_patch: no micro-ops left waiting for credits");
        ahb_expect(STATUS, 32'h1, 32'h0, "STATUS.empty with micro-ops waiting");
        ahb_write(BIST_CTRL, 32'h1, ERROR, "BIST start with micro-ops waiting");
        ahb_write(STORE_CMD, 32'h1, ERROR, "store commit with micro-ops waiting");
        ahb_write(PATCH + 4 * 4, 32'h8000_0340, ERROR, "patch write with micro-ops waiting");
        ahb_expect(BIST_CTRL, 32'h7, 32'h0, "BIST not started with micro-ops waiting");
        credit_mode = CREDIT_PROMPT;
        wait_drain("waiting micro-ops");
        ahb_expect(STATUS, 32'h1, 32'h1, "empty after the queue drains");
        ahb_write(STORE_CMD, 32'h2, OKAY, "store read once empty");

        // Every patch entry hits once, while the others miss by one match bit
        for (int table_number = 0; table_number < 16; table_number++) begin
            write_patch(16 + table_number);
            check_patch(16 + table_number, $sformatf("patch sweep table %0d", table_number));
            ahb_write(CTRL, 32'h1);
            credit_mode = CREDIT_PROMPT;
            run_groups(phase_first(4 + table_number), phase_end(4 + table_number),
                       $sformatf("patch sweep table %0d", table_number));
            ahb_write(CTRL, 32'h0);
            core_cycles(8);
        end
        check_credits("boot_patch");
    endtask

    task automatic test_bist();
        logic [31:0] data;
        int polls;
        reset_both();
        ahb_write(BIST_CTRL, 32'h1, OKAY, "BIST start");
        ahb_expect(BIST_CTRL, 32'h1, 32'h1, "BIST busy");
        ahb_expect(STATUS, 32'h2, 32'h2, "STATUS.bist_busy");
        ahb_write(CTRL, 32'h1, ERROR, "decode enable during BIST");
        ahb_expect(CTRL, 32'h1, 32'h0, "decode enable stays clear");
        ahb_write(BIST_CTRL, 32'h1, ERROR, "BIST start while running");
        ahb_write(BIST_CTRL, 32'h0, OKAY, "BIST_CTRL of zero while running");
        ahb_write(STORE_CMD, 32'h0, OKAY, "STORE_CMD of zero during BIST");
        ahb_write(STORE_CMD, 32'h1, ERROR, "store commit during BIST");
        ahb_write(PATCH, 32'h8000_0000, ERROR, "patch write during BIST");
        repeat (4) begin
            flush_request = 1'b1;
            core_cycles(50);
        end
        if (dg_ready !== 1'b0)
            fail("dg_ready high during BIST");
        polls = 0;
        do begin
            core_cycles(500);
            ahb_read(BIST_CTRL, data);
            polls++;
        end while (data[0] && polls < 80);
        $display("bist: BIST_CTRL %h after about %0d cycles", data, polls * 500);
        if (data[2:0] !== 3'b110)
            fail($sformatf("BIST_CTRL %b, expected done and pass", data[2:0]));
        ahb_expect(STATUS, 32'hE, 32'hC, "STATUS after BIST");
        ahb_read(BIST_FAIL, data, OKAY, "BIST_FAIL");
        for (int k = 0; k < 14; k++) begin
            if (data[k] !== 1'b0 && k < 8)
                fail($sformatf("BIST failed store macro u_store/g_macro[%0d], BIST_FAIL %h", k, data));
            else if (data[k] !== 1'b0)
                fail($sformatf("BIST failed queue bank u_queue/g_bank[%0d], BIST_FAIL %h", k - 8, data));
        end
        boot(1'b1, 1);
        credit_mode = CREDIT_RANDOM;
        offer_mode  = OFFER_ALL;
        run_groups(0, group_total, "bist reload");
        check_credits("bist");
    endtask

    // Back-to-back writes from the first fabric cycle after the core reset ends
    task automatic release_accesses(int rise_edge, output int last_value);
        int resp, value, edges_after;
        value = 16'h100;
        resp = ERROR;
        ahb_start_now = 1'b1;
        while (resp != OKAY) begin
            xfer_write[0] = 1'b1;
            xfer_addr[0]  = STORE_ADDR;
            xfer_wdata[0] = 32'(value);
            xfer_size[0]  = 3'd2;
            ahb_run(1);
            resp = xfer_resp[0];
            edges_after = xfer_edge[0] - rise_edge;
            $display("core_reset: access taken at fabric edge %0d after the release: %s", edges_after, resp_name(resp));
            if (resp == OKAY && edges_after <= 3)
                fail("core reset: access served while the fabric copy of the reset must be asserted");
            if (resp != OKAY && edges_after >= 8)
                fail("core reset: access refused after the fabric copy must have released");
            last_value = value;
            value++;
            if (value > 16'h120) begin
                fail("core reset: no access served after the release");
                break;
            end
        end
    endtask

    task automatic test_core_reset();
        logic [31:0] data;
        int write_value, rise_edge, resp, waited;
        bit waiting;

        reset_both();
        boot(1'b1, 1);
        reset_returns = 1'b1;
        credit_mode = CREDIT_RANDOM;
        offer_mode  = OFFER_ALL;
        next_group  = 0;
        discard_all();
        offer_limit = phase_end(0);
        core_cycles(180);

        // Access waiting in its data phase when the reset falls between edges
        fork
            ahb_read(STATUS, data, ERROR, "access waiting at core reset");
            begin
                waiting = 1'b0;
                while (!waiting) begin
                    @(posedge fab_clk);
                    #(DRIVE);
                    waiting = hsel === 1'b0 && hreadyout === 1'b0;
                end
                @(posedge core_clk);
                #0.3;
                assert_core_reset();
                #0.05;
                if (dg_ready !== 1'b0 || rn_uop_valid !== 6'd0)
                    fail($sformatf("core reset: dg_ready %b rn_uop_valid %b before the next edge", dg_ready, rn_uop_valid));
            end
        join
        bf_flush = 1'b1;
        fab_cycles(6);
        ahb_write(STORE_ADDR, 32'h055, ERROR, "access during core reset");
        core_cycles(10);
        bf_flush = 1'b0;

        // Release between edges. Rename keeps returning credits up to the second edge after it,
        // and nothing afterwards for micro-ops presented before the reset.
        @(posedge core_clk);
        #0.4;
        core_rst_n = 1'b1;
        rise_edge = fab_edges;
        next_group = phase_first(1);
        discard_all();
        offer_limit = phase_end(1);
        release_accesses(rise_edge, write_value);
        ahb_expect(STORE_ADDR, 32'h7FF, 32'(write_value), "STORE_ADDR after the first served access");
        if (dg_ready !== 1'b0)
            fail("dg_ready high after core reset before decode enable");
        ahb_expect(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after core reset");
        ahb_expect(STORE_LO, 32'hFFFF_FFFF, 32'h0, "holding register after core reset");
        ahb_expect(STORE_HI, 32'hFFFF_FFFF, 32'h0, "holding register after core reset");
        ahb_expect(BIST_CTRL, 32'hFFFF_FFFF, 32'h0, "BIST_CTRL after core reset");
        ahb_expect(BIST_FAIL, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL after core reset");
        ahb_expect(STATUS, 32'hF, 32'h1, "STATUS after core reset");
        ahb_expect(CREDITS, 32'h3F, 32'd48, "returns during the core reset ignored");
        check_patch(0, "patch table after core reset");

        // Core reset from five fabric cycles ahead of an access to seven cycles into it, so that
        // the fabric copy of the reset meets every state of the access
        for (int offset = -5; offset < 8; offset++) begin
            fork
                begin
                    if (offset < -1)
                        fab_cycles(-offset - 1);
                    ahb_access(1'b1, STORE_LO, 32'h7777_0000 | 32'(offset + 5), 3'd2, data, resp);
                    if (resp == ABANDONED)
                        fail($sformatf("core reset %0d cycles into an access: no response", offset));
                end
                begin
                    if (offset >= 0) begin
                        do begin
                            @(posedge fab_clk);
                            #(DRIVE);
                        end while (!(hsel === 1'b1 && htrans === 2'b10));
                        fab_cycles(offset);
                    end
                    #0.3;
                    assert_core_reset();
                    core_cycles(8);
                    #0.4;
                    core_rst_n = 1'b1;
                end
            join
            fab_cycles(10);
            ahb_expect(STORE_LO, 32'hFFFF_FFFF, offset < 0 && resp == OKAY ? 32'h7777_0000 | 32'(offset + 5) : 32'h0,
                       $sformatf("holding register after a reset %0d cycles into an access", offset));
        end

        // Store survives; decode from the first group offered after the reset
        reset_returns = 1'b0;
        credit_mode = CREDIT_HOLD;
        ahb_write(CTRL, 32'h1);

        // With no returns, exactly the 48 credits of the reset are used
        waited = 0;
        while (presented_total < CREDITS_AT_RESET && waited < 2000) begin
            core_cycles(1);
            waited++;
        end
        core_cycles(100);
        if (presented_total != CREDITS_AT_RESET)
            fail($sformatf("core reset: %0d micro-ops presented with no credits returned, expected %0d",
                           presented_total, CREDITS_AT_RESET));
        ahb_expect(CREDITS, 32'h3F, 32'h0, "credits used up after the core reset");
        credit_mode = CREDIT_RANDOM;
        wait_drain("after core reset");
        check_credits("core_reset");
    endtask

    task automatic fabric_reset(string what, bit mid_transfer, logic [31:0] ctrl_value);
        logic [31:0] data;
        int rise_edge, edge_index;
        bit ready, resp;
        if (mid_transfer) begin
            fork
                begin
                    xfer_write[0] = 1'b1;
                    xfer_addr[0]  = STORE_LO;
                    xfer_wdata[0] = 32'h5A5A_0000 | 32'(edge_count & 16'hFFFF);
                    xfer_size[0]  = 3'd2;
                    ahb_run(1);
                    if (xfer_resp[0] != ABANDONED)
                        fail($sformatf("%s: the write ended before the reset", what));
                end
                begin
                    do begin
                        @(posedge fab_clk);
                        #(DRIVE);
                    end while (!(hsel === 1'b0 && hreadyout === 1'b0));
                    #0.4;
                    fab_rst_n = 1'b0;
                end
            join
        end else begin
            fab_cycles(3);
            #0.4;
            fab_rst_n = 1'b0;
        end
        for (int i = 0; i < 6; i++) begin
            fab_cycles(1);
            if (hreadyout !== 1'b0 || hresp !== 1'b0)
                fail($sformatf("%s: hreadyout %b hresp %b during the fabric reset", what, hreadyout, hresp));
        end
        #0.5;
        fab_rst_n = 1'b1;
        rise_edge = fab_edges;
        ahb_done_count = 0;
        if (hrdata !== 32'h0)
            fail($sformatf("%s: hrdata %h after the fabric reset", what, hrdata));
        last_hrdata = '0;

        // Read CTRL from the first cycle after the release; the interconnect waits on hreadyout
        hsel   = 1'b1;
        htrans = 2'b10;
        haddr  = CTRL;
        hwrite = 1'b0;
        hsize  = 3'd2;
        edge_index = 0;
        while (hreadyout !== 1'b1) begin
            @(posedge fab_clk);
            #(DRIVE);
            edge_index = fab_edges - rise_edge;
            if (edge_index > 20) begin
                fail($sformatf("%s: hreadyout low %0d cycles after the fabric reset", what, edge_index));
                break;
            end
        end
        if (edge_index != 3)
            fail($sformatf("%s: hreadyout rose after fabric edge %0d, expected 3", what, edge_index));
        fab_cycles(1);
        ahb_idle();
        edge_index = 0;
        do begin
            ready = hreadyout;
            resp  = hresp;
            data  = hrdata;
            fab_cycles(1);
            edge_index++;
        end while (!ready && edge_index < 200);
        if (!ready || resp || data[0] !== ctrl_value[0])
            fail($sformatf("%s: first access after the reset: ready %b resp %b CTRL %h", what, ready, resp, data));
        last_hrdata = data;
        ahb_done_count++;
    endtask

    task automatic test_fab_reset();
        logic [31:0] data, address, holding_before;
        int count;

        reset_both();
        boot(1'b1, 1);
        credit_mode   = CREDIT_RANDOM;
        offer_mode    = OFFER_SOME;
        offer_percent = 85;
        next_group    = 0;
        discard_all();
        offer_limit   = phase_end(0);
        core_cycles(100);

        // Mid-traffic, in a data phase, after an odd and after an even number of transfers
        for (int parity = 1; parity >= 0; parity--) begin
            ahb_expect(CTRL, 32'h1, 32'h1, "decode enable before fabric reset");
            ahb_read(STORE_LO, holding_before);
            if (ahb_done_count % 2 != parity)
                ahb_read(CREDITS, data);
            $display("fab_reset: reset in a data phase after %0d transfers", ahb_done_count);
            fabric_reset($sformatf("fabric reset in traffic after %0d transfers", ahb_done_count), 1'b1, 32'h1);
            ahb_expect(CTRL, 32'h1, 32'h1, "decode enable kept through fabric reset");
            ahb_expect(PATCH, 32'hFFFF_FFFF, patch1_mem[0], "patch entry kept through fabric reset");
            ahb_read(STORE_LO, data);
            if (data[31:16] != 16'h5A5A && data != holding_before)
                fail($sformatf("holding register %h after an abandoned write, %h before it", data, holding_before));
            core_cycles(60);
        end

        // Store commit as the last transfer, then a fabric reset
        offer_limit = next_group;
        wait_drain("traffic before commit");
        for (int parity = 1; parity >= 0; parity--) begin
            ahb_write(CTRL, 32'h0);
            core_cycles(8);
            address = parity ? 32'h640 : 32'h650;
            count = 0;
            if ((ahb_done_count + 4) % 2 != parity)
                queue_read(count, STATUS);
            queue_write(count, STORE_ADDR, address);
            queue_write(count, STORE_LO, 32'hC0DE_0000 | address);
            queue_write(count, STORE_HI, 32'h0000_C0DE);
            queue_write(count, STORE_CMD, 32'h1);
            run_queue(count, "commit before fabric reset");
            $display("fab_reset: reset after %0d transfers, the last a store commit", ahb_done_count);
            fabric_reset($sformatf("fabric reset after %0d transfers ending in a commit", ahb_done_count), 1'b0, 32'h0);
            ahb_expect(STORE_ADDR, 32'h7FF, address + 1, "no replay of the commit");
            ahb_expect(CTRL, 32'h1, 32'h0, "decode enable after fabric reset");
            ahb_expect(PATCH, 32'hFFFF_FFFF, patch1_mem[0], "patch entry after fabric reset");
            ahb_write(STORE_ADDR, address);
            ahb_write(STORE_CMD, 32'h2);
            ahb_expect(STORE_LO, 32'hFFFF_FFFF, 32'hC0DE_0000 | address, "committed line after fabric reset");
            ahb_expect(STORE_HI, 32'hFFFF_FFFF, 32'h0000_C0DE, "committed line after fabric reset");
            ahb_expect(STORE_ADDR, 32'h7FF, address + 1, "read-back adds one");
        end

        // Decode resumes
        ahb_write(CTRL, 32'h1);
        offer_limit = phase_end(0);
        wait_drain("fab_reset traffic");
        check_credits("fab_reset");
    endtask

    task automatic test_random();
        reset_both();
        boot(1'b1, 1);
        credit_mode = CREDIT_PROMPT;
        offer_mode  = OFFER_ALL;
        run_groups(phase_first(0), phase_end(0), "review groups");
        credit_mode    = CREDIT_RANDOM;
        offer_mode     = OFFER_SOME;
        offer_percent  = 80;
        flush_permille = 8;
        run_groups(phase_first(1), phase_end(1), "random traffic", 60000);
        flush_permille = 0;
        $display("random: %0d flushes", flush_count);
        check_credits("random");
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------
    bit started = 1'b0;

    initial begin
        for (int g = 0; g <= MAX_GROUPS; g++) begin
            accept_edge[g] = 0;
            first_seen[g]  = -1;
            last_seen[g]   = -1;
        end
        if (!$value$plusargs("test=%s", test_name))
            test_name = "full_load";
        if ($value$plusargs("seed=%d", seed))
            random_state = random_state ^ 64'(seed) * 64'h2545F4914F6CDD1D;
        read_cases();
        $display("%s: %0d groups, %0d micro-ops, SIMPLE_DECODERS %0d", test_name, group_total,
                 group_start[group_total], SIMPLE_DECODERS);
        started = 1'b1;
        if (!(test_name inside {"full_load", "simple_only", "idle", "latency", "flush", "credits", "boot_patch",
                                "bist", "core_reset", "fab_reset", "random"})) begin
            fail({"unknown test ", test_name});
            finish_run();
        end
    end

    // One process for each run keeps each one's generated code to a size the compiler handles quickly
    initial begin wait (started); if (test_name == "full_load")   begin test_full_load();   finish_run(); end end
    initial begin wait (started); if (test_name == "simple_only") begin test_simple_only(); finish_run(); end end
    initial begin wait (started); if (test_name == "idle")        begin test_idle();        finish_run(); end end
    initial begin wait (started); if (test_name == "latency")     begin test_latency();     finish_run(); end end
    initial begin wait (started); if (test_name == "flush")       begin test_flush();       finish_run(); end end
    initial begin wait (started); if (test_name == "credits")     begin test_credits();     finish_run(); end end
    initial begin wait (started); if (test_name == "boot_patch")  begin test_boot_patch();  finish_run(); end end
    initial begin wait (started); if (test_name == "bist")        begin test_bist();        finish_run(); end end
    initial begin wait (started); if (test_name == "core_reset")  begin test_core_reset();  finish_run(); end end
    initial begin wait (started); if (test_name == "fab_reset")   begin test_fab_reset();   finish_run(); end end
    initial begin wait (started); if (test_name == "random")      begin test_random();      finish_run(); end end

endmodule
