// ============================================================================
// icg_model.v -- behavioural model of the kit clock gate
// ============================================================================

// verilator lint_off DECLFILENAME
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA;
    input  SE;
    input  CLK;

    reg enable_latch;

    // Enable latch, open while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latch <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
// verilator lint_on DECLFILENAME
