// ============================================================================
// macro_models.v -- SRAM macro stand-ins for the scan shift bench
// ============================================================================

// The array is not modelled. Each macro reports its clock edges and any
// enable that is not low once the bench has armed the check.

`timescale 1ns/1ps

module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
    output [63:0] rd_out;
    input  [7:0]  addr_in;
    input         we_in;
    input  [63:0] wd_in;
    input         clk;
    input         ce_in;

    assign rd_out = 64'd0;

    integer edges = 0;

    always @(posedge clk) begin
        edges = edges + 1;
        if (edges == 1) scan_shift_tb.macros_clocked = scan_shift_tb.macros_clocked + 1;
    end

    always @(posedge clk or ce_in or we_in) begin
        if (scan_shift_tb.armed && (ce_in !== 1'b0 || we_in !== 1'b0))
            scan_shift_tb.enable_misses = scan_shift_tb.enable_misses + 1;
    end

    initial scan_shift_tb.macros_seen = scan_shift_tb.macros_seen + 1;
endmodule

module fakeregfile_64x64 (rclk, wclk, raddr_in, waddr_in, ren_in, wen_in, wdata_in, wmask_in, rdata_out);
    input         rclk;
    input         wclk;
    input  [5:0]  raddr_in;
    input  [5:0]  waddr_in;
    input         ren_in;
    input         wen_in;
    input  [63:0] wdata_in;
    input  [63:0] wmask_in;
    output [63:0] rdata_out;

    assign rdata_out = 64'd0;

    integer read_edges = 0;
    integer write_edges = 0;

    always @(posedge rclk) read_edges = read_edges + 1;
    always @(posedge wclk) write_edges = write_edges + 1;

    // Counted once both ports have been clocked
    reg counted = 1'b0;

    always @(read_edges or write_edges) begin
        if (!counted && read_edges > 0 && write_edges > 0) begin
            counted = 1'b1;
            scan_shift_tb.macros_clocked = scan_shift_tb.macros_clocked + 1;
        end
    end

    always @(posedge rclk or posedge wclk or ren_in or wen_in) begin
        if (scan_shift_tb.armed && (ren_in !== 1'b0 || wen_in !== 1'b0))
            scan_shift_tb.enable_misses = scan_shift_tb.enable_misses + 1;
    end

    initial scan_shift_tb.macros_seen = scan_shift_tb.macros_seen + 1;
endmodule
