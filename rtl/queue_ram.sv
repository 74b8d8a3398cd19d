// ============================================================================
// queue_ram.sv -- queue bank macro with clock gates and BIST access
// ============================================================================

module queue_ram (
    input  logic        write_clk,
    input  logic        read_clk,
    input  logic        scan_en,

    input  logic        write_enable,
    input  logic [5:0]  write_address,
    input  logic [63:0] write_data,
    input  logic        read_enable,
    input  logic [5:0]  read_address,
    output logic [63:0] read_data,

    input  logic        bist_active,
    input  logic        bist_queue_wen,
    input  logic        bist_queue_ren,
    input  logic [5:0]  bist_queue_addr,
    input  logic [63:0] bist_queue_wdata
);

    logic        macro_wclk;
    logic        macro_rclk;
    logic        macro_wen;
    logic        macro_ren;
    logic [5:0]  macro_waddr;
    logic [5:0]  macro_raddr;
    logic [63:0] macro_wdata;

    // BIST access
    always_comb begin
        if (bist_active) begin
            macro_wen   = bist_queue_wen;
            macro_ren   = bist_queue_ren;
            macro_waddr = bist_queue_addr;
            macro_raddr = bist_queue_addr;
            macro_wdata = bist_queue_wdata;
        end else begin
            macro_wen   = write_enable;
            macro_ren   = read_enable;
            macro_waddr = write_address;
            macro_raddr = read_address;
            macro_wdata = write_data;
        end

        // Every gate opens in shift, so the enables are held low there to
        // keep shifting registers from writing the array
        if (scan_en) begin
            macro_wen = 1'b0;
            macro_ren = 1'b0;
        end
    end

    // Macro clock gates
    clock_gate u_gate_write (
        .clk         (write_clk),
        .enable      (macro_wen),
        .test_enable (scan_en),
        .gclk        (macro_wclk)
    );

    clock_gate u_gate_read (
        .clk         (read_clk),
        .enable      (macro_ren),
        .test_enable (scan_en),
        .gclk        (macro_rclk)
    );

    fakeregfile_64x64 u_macro (
        .rclk      (macro_rclk),
        .wclk      (macro_wclk),
        .raddr_in  (macro_raddr),
        .waddr_in  (macro_waddr),
        .ren_in    (macro_ren),
        .wen_in    (macro_wen),
        .wdata_in  (macro_wdata),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (read_data)
    );

    // Scan isolation
    assert property (@(posedge write_clk) !(scan_en && (macro_wen || macro_ren)));
    assert property (@(posedge read_clk) !(scan_en && (macro_wen || macro_ren)));

endmodule
