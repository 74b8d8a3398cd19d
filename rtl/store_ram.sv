// ============================================================================
// store_ram.sv -- microcode store macro with its clock gate
// ============================================================================

module store_ram (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    logic macro_clk;
    logic macro_enable;
    logic macro_write;

    // In shift every gate opens, so the macro pins are held off by scan_en
    // to keep shifting registers from reading or writing the array.
    assign macro_enable = enable & ~scan_en;
    assign macro_write  = write & ~scan_en;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gclk        (macro_clk)
    );

    fakeram_256x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (macro_enable),
        .we_in   (macro_write),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

    // Scan isolation
    always @(posedge clk) begin
        if (scan_en) begin
            assert (!macro_enable && !macro_write);
        end
    end

endmodule
