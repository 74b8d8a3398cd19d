// ============================================================================
// power_up_tb.sv -- idle run from random power-up state
// ============================================================================

`timescale 1ns/1ps

module power_up_tb;

    localparam real CORE_HALF   = 0.588;
    localparam real FAB_HALF    = 1.0;
    localparam int  RESET_FAB   = 10;
    localparam int  SETTLE_CORE = 20;
    localparam int  IDLE_CORE   = 400;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    logic core_clk   = 1'b0;
    logic fab_clk    = 1'b0;
    logic core_rst_n = 1'b1;
    logic fab_rst_n  = 1'b1;

    always #(CORE_HALF) core_clk = ~core_clk;
    always #(FAB_HALF)  fab_clk  = ~fab_clk;

    // ------------------------------------------------------------------------
    // Device, every input idle
    // ------------------------------------------------------------------------
    logic         dg_ready;
    logic [5:0]   rn_uop_valid;
    logic [383:0] rn_uop;
    wire          hreadyout;
    logic         hresp;
    logic [31:0]  hrdata;
    logic [15:0]  scan_out;

    polecat_ms dut (
        .core_clk         (core_clk),
        .fab_clk          (fab_clk),
        .core_rst_n       (core_rst_n),
        .fab_rst_n        (fab_rst_n),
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
        .htrans           (2'b00),
        .hwrite           (1'b0),
        .hsize            (3'd2),
        .hburst           (3'd0),
        .hprot            (4'd0),
        .hmastlock        (1'b0),
        .hready           (hreadyout),
        .hwdata           (32'd0),
        .hreadyout        (hreadyout),
        .hresp            (hresp),
        .hrdata           (hrdata),
        .scan_en          (1'b0),
        .scan_in          (16'd0),
        .scan_out         (scan_out)
    );

    // ------------------------------------------------------------------------
    // Idle outputs
    // ------------------------------------------------------------------------
    // Decode enable is clear after reset, so dg_ready stays low as well.
    bit watch    = 1'b0;
    int failures = 0;

    always @(negedge core_clk) begin
        if (watch && (dg_ready !== 1'b0 || rn_uop_valid !== 6'd0 || hreadyout !== 1'b1 || hresp !== 1'b0)) begin
            failures++;
            if (failures == 1)
                $display("FAIL  power-up: at %0.3f ns dg_ready=%b rn_uop_valid=%b hreadyout=%b hresp=%b",
                         $realtime, dg_ready, rn_uop_valid, hreadyout, hresp);
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    // Both resets fall just after time zero and ahead of the first clock
    // edge. An initial value gives no edge, so the reset synchronisers would
    // hold random values up to that clock edge, where silicon holds them in
    // reset from power-on.
    initial begin
        #0.1;
        core_rst_n = 1'b0;
        fab_rst_n  = 1'b0;
        repeat (RESET_FAB) @(posedge fab_clk);
        #0.3;
        core_rst_n = 1'b1;
        fab_rst_n  = 1'b1;

        repeat (SETTLE_CORE) @(posedge core_clk);
        watch = 1'b1;
        repeat (IDLE_CORE) @(posedge core_clk);
        watch = 1'b0;

        if (failures == 0)
            $display("pass  power-up: %0d idle core cycles after both resets", SETTLE_CORE + IDLE_CORE);
        else
            $display("FAIL  power-up: idle outputs wrong at %0d core edges", failures);
        $finish;
    end

endmodule
