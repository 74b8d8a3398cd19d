// ============================================================================
// fakeregfile_64x64.v -- simulation model of the 64x64 1R1W macro
// ============================================================================

module fakeregfile_64x64 (
    rclk,
    wclk,
    raddr_in,
    waddr_in,
    ren_in,
    wen_in,
    wdata_in,
    wmask_in,
    rdata_out
);

    input             rclk;
    input             wclk;
    input      [5:0]  raddr_in;
    input      [5:0]  waddr_in;
    input             ren_in;
    input             wen_in;
    input      [63:0] wdata_in;
    input      [63:0] wmask_in;
    output reg [63:0] rdata_out;

    reg [63:0] mem [0:63];

    integer row;

    // Masked write, one bit of wmask_in for each data bit
    always @(posedge wclk) begin
        if (wen_in === 1'bx || (wen_in === 1'b1 && ^waddr_in === 1'bx)) begin
            for (row = 0; row < 64; row = row + 1) begin
                mem[row] <= {64{1'bx}};
            end
        end else if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Registered read, output held while ren_in is low
    always @(posedge rclk) begin
        if (ren_in === 1'bx || (ren_in === 1'b1 && ^raddr_in === 1'bx)) begin
            rdata_out <= {64{1'bx}};
        end else if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end
    end

endmodule
