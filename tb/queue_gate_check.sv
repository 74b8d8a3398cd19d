// ============================================================================
// queue_gate_check.sv -- queue bank clocks and writes against their use
// ============================================================================

`timescale 1ns/1ps

package queue_gate_tally;
    localparam int BANKS      = 6;
    localparam int ROWS       = 64;
    localparam int MAX_ERRORS = 20;

    bit     armed       = 0;
    bit     stopped     = 0;
    int     banks       = 0;
    int     errors      = 0;
    int     discards    = 0;
    longint write_edges = 0;
    longint read_edges  = 0;

    function automatic void fail(string message);
        errors++;
        $display("ERROR %0.3f ns: %s", $realtime, message);
        if (errors == MAX_ERRORS) begin
            $display("BENCH FAIL: stopped after %0d queue bank errors", errors);
            stopped = 1;
            $finish;
        end
    endfunction
endpackage

// ----------------------------------------------------------------------------
// Bank probe
// ----------------------------------------------------------------------------
// A macro clock edge with its enable low does nothing in the macro, so a
// gate held open shows only here. An enable held high writes the free row
// at the write pointer, which the real write then overwrites unseen, so
// every row must also be read between two writes. No row is read and written
// at one edge (the queue keeps entries free, and BIST reads and writes in
// separate cycles), so the order of the two processes does not matter.
module queue_gate_probe (
    input wire       wclk,
    input wire       wen_in,
    input wire [5:0] waddr_in,
    input wire       rclk,
    input wire       ren_in,
    input wire [5:0] raddr_in
);
    bit unread [queue_gate_tally::ROWS];
    int discards_seen = 0;

    initial queue_gate_tally::banks++;

    // Rows unread at a flush or reset are dropped with the queue
    function automatic void catch_up();
        if (discards_seen != queue_gate_tally::discards) begin
            discards_seen = queue_gate_tally::discards;
            foreach (unread[row])
                unread[row] = 0;
        end
    endfunction

    always @(posedge wclk) begin
        if (queue_gate_tally::armed) begin
            queue_gate_tally::write_edges++;
            catch_up();
            if (wen_in !== 1'b1) begin
                queue_gate_tally::fail($sformatf("%m: write clock edge with wen_in %b", wen_in));
            end else if (^waddr_in !== 1'bx) begin
                if (unread[waddr_in])
                    queue_gate_tally::fail($sformatf("%m: row %0d written again before it was read", waddr_in));
                unread[waddr_in] = 1;
            end
        end
    end

    always @(posedge rclk) begin
        if (queue_gate_tally::armed) begin
            queue_gate_tally::read_edges++;
            catch_up();
            if (ren_in !== 1'b1)
                queue_gate_tally::fail($sformatf("%m: read clock edge with ren_in %b", ren_in));
            else if (^raddr_in !== 1'bx)
                unread[raddr_in] = 0;
        end
    end
endmodule

// ----------------------------------------------------------------------------
// Arming, discards and verdict
// ----------------------------------------------------------------------------
// Edges before the first reset release are left out, because the gate
// latches and the enable registers hold power-up values until then.
module queue_gate_report (
    input wire core_clk,
    input wire core_rst_n,
    input wire bf_flush
);
    bit flush_seen = 0;

    always @(posedge core_rst_n) queue_gate_tally::armed = 1;

    // A flush captured at edge F empties the queue at edge F+1
    always @(posedge core_clk) begin
        if (flush_seen || !core_rst_n)
            queue_gate_tally::discards++;
        flush_seen = bf_flush === 1'b1;
    end

    // Silent on a pass, because the bench's own verdict must stay its last line
    final begin
        if (!queue_gate_tally::stopped) begin
            if (queue_gate_tally::banks != queue_gate_tally::BANKS)
                $display("BENCH FAIL: %0d queue banks probed, %0d expected",
                         queue_gate_tally::banks, queue_gate_tally::BANKS);
            else if (!queue_gate_tally::armed)
                $display("BENCH FAIL: queue banks not checked, core_rst_n never released");
            else if (queue_gate_tally::errors != 0)
                $display("BENCH FAIL: %0d queue bank errors in %0d write and %0d read edges",
                         queue_gate_tally::errors, queue_gate_tally::write_edges,
                         queue_gate_tally::read_edges);
        end
    end
endmodule

bind fakeregfile_64x64 queue_gate_probe u_gate_probe (
    .wclk     (wclk),
    .wen_in   (wen_in),
    .waddr_in (waddr_in),
    .rclk     (rclk),
    .ren_in   (ren_in),
    .raddr_in (raddr_in)
);

bind polecat_ms queue_gate_report u_gate_report (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bf_flush   (bf_flush)
);
