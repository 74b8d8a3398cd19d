// ============================================================================
// scan_shift_tb.sv -- shift through every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int SLACK  = 64;
    localparam int WINDOW = 256;
    localparam int LIMIT  = 8192;
    localparam real HALF  = 5.0;

    // Chain lengths and parities from the listing
    int listed_length [CHAINS];
    bit listed_parity [CHAINS];
    int longest_listed;
    `include "chains.svh"

    // Macro reports
    int  macros_seen    = 0;
    int  macros_clocked = 0;
    int  enable_misses  = 0;
    bit  armed          = 1'b0;

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------
    logic          core_clk = 1'b0;
    logic          fab_clk  = 1'b0;
    logic          scan_en  = 1'b1;
    logic [15:0]   scan_in  = '0;
    logic [15:0]   scan_out;

    logic          dg_ready;
    logic [5:0]    rn_uop_valid;
    logic [383:0]  rn_uop;
    logic          hreadyout;
    logic          hresp;
    logic [31:0]   hrdata;

    polecat_ms dut (
        .core_clk         (core_clk),
        .fab_clk          (fab_clk),
        .core_rst_n       (1'b1),
        .fab_rst_n        (1'b1),
        .dg_valid         (1'b0),
        .dg_ready         (dg_ready),
        .dg_inst_valid    (6'd0),
        .dg_bytes         (720'd0),
        .dg_length        (24'd0),
        .dg_prefix        (48'd0),
        .rn_uop_valid     (rn_uop_valid),
        .rn_uop           (rn_uop),
        .rn_credit_return (3'd0),
        .bf_flush         (1'b0),
        .hsel             (1'b0),
        .haddr            (32'd0),
        .htrans           (2'd0),
        .hwrite           (1'b0),
        .hsize            (3'd0),
        .hburst           (3'd0),
        .hprot            (4'd0),
        .hmastlock        (1'b0),
        .hready           (1'b1),
        .hwdata           (32'd0),
        .hreadyout        (hreadyout),
        .hresp            (hresp),
        .hrdata           (hrdata),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------
    // Both clocks are driven together at 100 MHz with scan_en held high. The
    // inputs change half a period before each rising edge, and scan_out is
    // sampled half a period after it.
    logic [CHAINS-1:0] shifted  [LIMIT];
    logic [CHAINS-1:0] observed [LIMIT];

    int cycles;
    int max_delay;
    string text;
    int passed = 0;
    int failed = 0;

    task automatic report(input bit ok, input string text);
        if (ok) begin
            passed++;
            $display("pass  %s", text);
        end else begin
            failed++;
            $display("FAIL  %s", text);
        end
    endtask

    // Delays d at which scan_out after edge t equals scan_in at edge t-d+1,
    // inverted by parity p, over the common window
    function automatic bit aligned(int chain, int delay, bit parity);
        for (int t = max_delay - 1; t < cycles; t++) begin
            if (observed[t][chain] !== (shifted[t - delay + 1][chain] ^ parity))
                return 1'b0;
        end
        return 1'b1;
    endfunction

    initial begin
        int seed;
        int found_delay;
        bit found_parity;
        int alignments;
        bit exact;

        seed = 1;
        void'($value$plusargs("seed=%d", seed));

        max_delay = longest_listed + SLACK;
        cycles    = max_delay + WINDOW;
        if (cycles > LIMIT) begin
            $display("FAIL  longest chain %0d exceeds the bench limit", longest_listed);
            $display("0 passed, 1 failed");
            $finish;
        end

        #1;
        armed = 1'b1;

        for (int t = 0; t < cycles; t++) begin
            scan_in = $random(seed);
            shifted[t] = scan_in;
            #(HALF) core_clk = 1'b1;
            fab_clk = 1'b1;
            #(HALF) core_clk = 1'b0;
            fab_clk = 1'b0;
            observed[t] = scan_out;
        end

        // One line for each chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            alignments = 0;
            found_delay = 0;
            found_parity = 0;
            for (int delay = 1; delay <= max_delay; delay++) begin
                for (int parity = 0; parity < 2; parity++) begin
                    if (aligned(chain, delay, parity)) begin
                        alignments++;
                        found_delay = delay;
                        found_parity = parity;
                    end
                end
            end

            // Every bit from the first that can leave the listed chain
            exact = 1'b1;
            for (int t = listed_length[chain] - 1; t < cycles; t++) begin
                if (t - listed_length[chain] + 1 >= 0 &&
                    observed[t][chain] !== (shifted[t - listed_length[chain] + 1][chain] ^ listed_parity[chain]))
                    exact = 1'b0;
            end

            if (alignments == 1) begin
                text = $sformatf("chain %2d  length %4d parity %0d, listed %4d parity %0d, %0d bits out",
                                 chain, found_delay, found_parity, listed_length[chain], listed_parity[chain],
                                 cycles - listed_length[chain] + 1);
                if (exact)
                    text = {text, " exactly as shifted in"};
                else
                    text = {text, " with errors"};
                report(found_delay == listed_length[chain] && found_parity == listed_parity[chain] && exact, text);
            end else begin
                report(1'b0, $sformatf("chain %2d  shifted pattern not found at scan_out (%0d alignments), listed length %0d parity %0d",
                                       chain, alignments, listed_length[chain], listed_parity[chain]));
            end
        end

        report(macros_seen == 14 && macros_clocked == macros_seen,
               $sformatf("macro clocks run in shift: %0d of %0d macros clocked", macros_clocked, macros_seen));
        report(enable_misses == 0,
               $sformatf("macro enables low while scan_en = 1: %0d events with ce_in, we_in, wen_in or ren_in high or unknown over %0d cycles",
                         enable_misses, cycles));

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
