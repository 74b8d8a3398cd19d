// ============================================================================
// four_state_tb.sv -- control outputs known through every reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

    localparam real CORE_HALF = 0.588;
    localparam real FAB_HALF  = 1.0;
    localparam real SETTLE    = 0.1;

    // ------------------------------------------------------------------------
    // Clocks, stopped low while their run bit is clear
    // ------------------------------------------------------------------------
    logic core_clk = 1'b0;
    logic fab_clk  = 1'b0;
    bit   core_run = 1'b0;
    bit   fab_run  = 1'b0;

    always #(CORE_HALF) if (core_run || core_clk) core_clk = ~core_clk;
    always #(FAB_HALF)  if (fab_run || fab_clk)   fab_clk  = ~fab_clk;

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------
    logic          core_rst_n;
    logic          fab_rst_n;

    logic          dg_valid = 1'b0;
    logic          dg_ready;
    logic [5:0]    dg_inst_valid = '0;
    logic [719:0]  dg_bytes  = '0;
    logic [23:0]   dg_length = '0;
    logic [47:0]   dg_prefix = '0;
    logic [5:0]    rn_uop_valid;
    logic [383:0]  rn_uop;
    logic [2:0]    rn_credit_return = '0;
    logic          bf_flush = 1'b0;

    logic          hsel   = 1'b0;
    logic [31:0]   haddr  = '0;
    logic [1:0]    htrans = '0;
    logic          hwrite = 1'b0;
    logic [2:0]    hsize  = 3'd2;
    logic [31:0]   hwdata = '0;
    logic          hreadyout;
    logic          hresp;
    logic [31:0]   hrdata;

    logic [15:0]   scan_out;

    polecat_ms dut (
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
        .hburst           (3'd0),
        .hprot            (4'd0),
        .hmastlock        (1'b0),
        .hready           (hreadyout),
        .hwdata           (hwdata),
        .hreadyout        (hreadyout),
        .hresp            (hresp),
        .hrdata           (hrdata),
        .scan_en          (1'b0),
        .scan_in          (16'd0),
        .scan_out         (scan_out)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    int    passed = 0;
    int    failed = 0;
    bit    armed  = 1'b0;
    int    samples = 0;
    int    unknown = 0;
    string first_unknown = "";

    function automatic bit outputs_known();
        return (^{dg_ready, rn_uop_valid, hreadyout, hresp}) !== 1'bx;
    endfunction

    function automatic string outputs_text();
        return $sformatf("dg_ready=%b rn_uop_valid=%b hreadyout=%b hresp=%b", dg_ready, rn_uop_valid, hreadyout, hresp);
    endfunction

    task automatic sample();
        if (armed) begin
            samples++;
            if (!outputs_known()) begin
                unknown++;
                if (first_unknown == "")
                    first_unknown = $sformatf("%0.3f ns: %s", $realtime, outputs_text());
            end
        end
    endtask

    // Every edge of either clock, once the outputs have settled
    always @(core_clk or fab_clk) begin
        #(SETTLE);
        sample();
    end

    task automatic report(input bit ok, input string text);
        if (ok) begin
            passed++;
            $display("pass  %s", text);
        end else begin
            failed++;
            $display("FAIL  %s", text);
        end
    endtask

    // One line for the window since the last call
    task automatic report_window(input string text);
        if (unknown == 0 && samples > 0)
            report(1'b1, $sformatf("%s: outputs known at %0d samples", text, samples));
        else
            report(1'b0, $sformatf("%s: outputs unknown at %0d of %0d samples, first at %s", text, unknown, samples, first_unknown));
        samples = 0;
        unknown = 0;
        first_unknown = "";
    endtask

    // Outputs that a reset forces low, read between clock edges
    string prior = "";

    task automatic note_prior();
        prior = outputs_text();
    endtask

    task automatic check_low(input string text, input bit core_side, input bit fab_side);
        bit ok;
        ok = outputs_known();
        if (core_side)
            ok = ok && dg_ready === 1'b0 && rn_uop_valid === 6'd0;
        if (fab_side)
            ok = ok && hreadyout === 1'b0 && hresp === 1'b0;
        report(ok, $sformatf("%s: %s (was %s)", text, outputs_text(), prior));
    endtask

    // ------------------------------------------------------------------------
    // Traffic
    // ------------------------------------------------------------------------
    // Six one-byte PUSH instructions in every group, simple in every slot
    initial begin
        for (int slot = 0; slot < 6; slot++) begin
            dg_bytes[120*slot +: 8] = 8'h50 + 8'(slot);
            dg_length[4*slot +: 4]  = 4'd1;
        end
        dg_inst_valid = 6'h3f;
    end

    // Credits come back one cycle after their micro-ops and are dropped by a
    // core reset
    int presented = 0;

    always @(posedge core_clk) begin
        int lanes;
        lanes = 0;
        for (int l = 0; l < 6; l++)
            lanes += (rn_uop_valid[l] === 1'b1);
        presented += lanes;
        #(SETTLE);
        rn_credit_return = core_rst_n ? 3'(lanes) : 3'd0;
    end

    // One AHB-Lite transfer. A fabric reset abandons it.
    task automatic ahb(input bit write, input logic [31:0] address, input logic [31:0] data, output bit error);
        bit ready;
        error = 1'b0;
        @(posedge fab_clk);
        #(SETTLE);
        hsel   = 1'b1;
        htrans = 2'b10;
        haddr  = address;
        hwrite = write;
        for (int waited = 0; waited < 400; waited++) begin
            ready = hreadyout;
            @(posedge fab_clk);
            #(SETTLE);
            if (!fab_rst_n)
                break;
            if (ready === 1'b1)
                break;
        end
        hsel   = 1'b0;
        htrans = 2'b00;
        hwdata = data;
        for (int waited = 0; waited < 400; waited++) begin
            ready = hreadyout;
            error = hresp;
            @(posedge fab_clk);
            #(SETTLE);
            if (!fab_rst_n || ready === 1'b1)
                break;
        end
    endtask

    task automatic enable_decode();
        bit error;
        ahb(1'b1, 32'h000, 32'h1, error);
        report(!error && core_rst_n && fab_rst_n, "CTRL.decode_enable set through the control port");
    endtask

    task automatic core_cycles(input int count);
        repeat (count) @(posedge core_clk);
        #(SETTLE);
    endtask

    // Stands 0.3 ns after a core edge at which both core outputs are high
    task automatic core_outputs_high();
        for (int cycle = 0; cycle < 200; cycle++) begin
            @(posedge core_clk);
            #0.3;
            if (dg_ready === 1'b1 && rn_uop_valid !== 6'd0)
                break;
        end
    endtask

    task automatic fab_cycles(input int count);
        repeat (count) @(posedge fab_clk);
        #(SETTLE);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        bit error;
        int first_count;

        // Power-up with both resets asserted and no clock. The resets fall
        // from unknown at time zero, which the flops take as an edge.
        note_prior();
        core_rst_n = 1'b0;
        fab_rst_n  = 1'b0;
        #(SETTLE);
        armed = 1'b1;
        #5;
        check_low("power-up, both resets, clocks stopped", 1'b1, 1'b1);
        sample();
        report_window("power-up, clocks stopped");

        // Clocks start under reset, both resets released together
        core_run = 1'b1;
        fab_run  = 1'b1;
        fab_cycles(8);
        core_rst_n = 1'b1;
        fab_rst_n  = 1'b1;
        fab_cycles(20);
        report_window("both resets released with clocks running");

        // Traffic
        enable_decode();
        dg_valid = 1'b1;
        first_count = presented;
        core_cycles(100);
        report(presented > first_count, $sformatf("traffic: %0d micro-ops presented at the rename port", presented - first_count));
        report_window("traffic after reset");

        // Core reset alone, between edges, with a control access waiting
        core_outputs_high();
        fork
            ahb(1'b0, 32'h004, 32'h0, error);
            begin
                #0.05;
                note_prior();
                core_rst_n = 1'b0;
                #0.05;
                check_low("core reset alone asserted 0.35 ns after an edge, before the next edge", 1'b1, 1'b0);
            end
        join
        fab_cycles(8);
        core_rst_n = 1'b1;
        fab_cycles(20);
        report_window("core reset alone with traffic, then released");
        enable_decode();
        core_cycles(60);
        report_window("traffic after the core reset");

        // Core reset alone with both clocks stopped
        core_outputs_high();
        core_run = 1'b0;
        fab_run  = 1'b0;
        #3;
        note_prior();
        core_rst_n = 1'b0;
        #3;
        check_low("core reset alone asserted with the clocks stopped", 1'b1, 1'b0);
        #5;
        check_low("core reset alone, clocks still stopped", 1'b1, 1'b0);
        core_run = 1'b1;
        fab_run  = 1'b1;
        fab_cycles(8);
        core_rst_n = 1'b1;
        fab_cycles(20);
        report_window("core reset alone with clocks stopped, then released");
        enable_decode();
        core_cycles(60);
        report_window("traffic after the stopped-clock core reset");

        // Fabric reset alone, mid-transfer
        fork
            ahb(1'b0, 32'h020, 32'h0, error);
            begin
                fab_cycles(2);
                #0.3;
                note_prior();
                fab_rst_n = 1'b0;
                #0.05;
                check_low("fabric reset alone asserted mid-transfer", 1'b0, 1'b1);
            end
        join
        fab_cycles(8);
        fab_rst_n = 1'b1;
        fab_cycles(20);
        report_window("fabric reset alone with traffic, then released");
        ahb(1'b0, 32'h004, 32'h0, error);
        core_cycles(60);
        report_window("traffic and a read after the fabric reset");

        // Fabric reset alone with both clocks stopped
        @(posedge fab_clk);
        #0.2;
        core_run = 1'b0;
        fab_run  = 1'b0;
        #3;
        note_prior();
        fab_rst_n = 1'b0;
        #3;
        check_low("fabric reset alone asserted with the clocks stopped", 1'b0, 1'b1);
        core_run = 1'b1;
        fab_run  = 1'b1;
        fab_cycles(8);
        fab_rst_n = 1'b1;
        fab_cycles(20);
        report_window("fabric reset alone with clocks stopped, then released");

        // Both resets with the clocks stopped mid-traffic
        @(posedge core_clk);
        #0.2;
        core_run = 1'b0;
        fab_run  = 1'b0;
        note_prior();
        core_rst_n = 1'b0;
        fab_rst_n  = 1'b0;
        #3;
        check_low("both resets asserted with the clocks stopped", 1'b1, 1'b1);
        core_run = 1'b1;
        fab_run  = 1'b1;
        fab_cycles(8);
        core_rst_n = 1'b1;
        fab_rst_n  = 1'b1;
        fab_cycles(20);
        enable_decode();
        core_cycles(100);
        report_window("both resets with clocks stopped, then released with traffic");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Watchdog
    initial begin
        #20000;
        $display("FAIL  watchdog: the sequence did not end");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
