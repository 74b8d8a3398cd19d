// ============================================================================
// store_enables.sv -- store macros enabled at each clock edge
// ============================================================================

`timescale 1ns/1ps

package store_enable_tally;
    bit     counting = 0;
    int     macros   = 0;
    realtime edge_at = -1.0;
    int     at_edge  = 0;
    int     most     = 0;
    longint active   = 0;
    longint enables  = 0;
    longint unknown  = 0;

    // Gated macro clocks rise in the same time step as core_clk in a
    // zero-delay netlist, so one time step is one cycle.
    function automatic void note(realtime now);
        if (now != edge_at) begin
            edge_at = now;
            at_edge = 0;
            active++;
        end
        at_edge++;
        enables++;
        if (at_edge > most)
            most = at_edge;
    endfunction
endpackage

module store_enable_probe (input wire clk, input wire ce_in);
    initial store_enable_tally::macros++;

    always @(posedge clk) begin
        if (store_enable_tally::counting && ce_in === 1'b1)
            store_enable_tally::note($realtime);
        else if (store_enable_tally::counting && ce_in !== 1'b0)
            store_enable_tally::unknown++;
    end
endmodule

// Edges before the first reset are left out, because the registers that
// drive the enables hold power-up values until then.
module store_enable_report (input wire core_rst_n);
    always @(posedge core_rst_n) store_enable_tally::counting = 1;

    final $display("STORE_ENABLES macros %0d most %0d active %0d enables %0d unknown %0d",
                   store_enable_tally::macros, store_enable_tally::most, store_enable_tally::active,
                   store_enable_tally::enables, store_enable_tally::unknown);
endmodule

bind fakeram_256x64 store_enable_probe u_enable_probe (.clk(clk), .ce_in(ce_in));
bind polecat_ms store_enable_report u_enable_report (.core_rst_n(core_rst_n));
