// ============================================================================
// decode_input.sv -- stage A, two-entry decode-group buffer
// ============================================================================

module decode_input (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         decode_enable,
    input  logic         bf_flush,

    input  logic         dg_valid,
    output logic         dg_ready,
    input  logic [5:0]   dg_inst_valid,
    input  logic [719:0] dg_bytes,
    input  logic [23:0]  dg_length,
    input  logic [47:0]  dg_prefix,

    input  logic         head_take,
    output logic         head_valid,
    output logic [5:0]   head_inst_valid,
    output logic [719:0] head_bytes,
    output logic [23:0]  head_length,
    output logic [47:0]  head_prefix,
    output logic         input_busy,
    output logic         input_empty
);

    logic         ready_q;
    logic         offer_q;
    logic         flush_q;
    logic [1:0]   full_q;
    logic [1:0]   fresh_q;
    logic         head_q;

    logic [1:0]   entry_valid;
    logic [1:0]   remain;
    logic         write_entry;
    logic [1:0]   capture;
    logic [1:0]   entry_clk;
    logic [1:0]   held;
    logic         head_next;

    logic [5:0]   entry_inst_valid [2];
    logic [719:0] entry_bytes      [2];
    logic [23:0]  entry_length     [2];
    logic [47:0]  entry_prefix     [2];

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    // dg_valid and bf_flush go straight into registers, so a group written at
    // an edge is known to be real only in the following cycle
    always_ff @(posedge clk) begin
        offer_q <= dg_valid;
        flush_q <= bf_flush;
    end

    assign dg_ready = ready_q & ~rst;

    // ------------------------------------------------------------------------
    // Entry state
    // ------------------------------------------------------------------------

    // While ready_q is high at most one entry is valid, so the free one is known
    assign entry_valid = full_q | (fresh_q & {2{offer_q}});
    assign write_entry = entry_valid[0];
    assign head_valid  = entry_valid[head_q];
    assign remain[0]   = entry_valid[0] & ~(head_take & ~head_q);
    assign remain[1]   = entry_valid[1] & ~(head_take & head_q);

    assign capture[0] = dg_valid & ready_q & ~write_entry;
    assign capture[1] = dg_valid & ready_q & write_entry;

    always_comb begin
        if (remain[0] & remain[1]) begin
            head_next = head_q;
        end else if (remain[0]) begin
            head_next = 1'b0;
        end else if (remain[1]) begin
            head_next = 1'b1;
        end else begin
            head_next = write_entry;
        end
    end

    always_ff @(posedge clk) begin
        if (rst | flush_q) begin
            full_q  <= 2'b00;
            fresh_q <= 2'b00;
        end else begin
            full_q  <= remain;
            fresh_q <= {ready_q & write_entry, ready_q & ~write_entry};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            head_q <= 1'b0;
        end else begin
            head_q <= head_next;
        end
    end

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------

    // Entries held after this edge if a group arrives whenever ready_q is high
    assign held = 2'(entry_valid[0]) + 2'(entry_valid[1]) + 2'(ready_q) - 2'(head_take);

    always_ff @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= decode_enable & (flush_q | held < 2'd2);
        end
    end

    // ------------------------------------------------------------------------
    // Entry data behind the input capture gates
    // ------------------------------------------------------------------------

    for (genvar k = 0; k < 2; k++) begin : g_entry
        logic [5:0]   inst_valid_q;
        logic [719:0] bytes_q;
        logic [23:0]  length_q;
        logic [47:0]  prefix_q;

        clock_gate u_gate_capture (
            .clk         (clk),
            .enable      (capture[k]),
            .test_enable (scan_en),
            .gclk        (entry_clk[k])
        );

        always_ff @(posedge entry_clk[k]) begin
            inst_valid_q <= dg_inst_valid;
            bytes_q      <= dg_bytes;
            length_q     <= dg_length;
            prefix_q     <= dg_prefix;
        end

        assign entry_inst_valid[k] = inst_valid_q;
        assign entry_bytes[k]      = bytes_q;
        assign entry_length[k]     = length_q;
        assign entry_prefix[k]     = prefix_q;
    end

    assign head_inst_valid = entry_inst_valid[head_q];
    assign head_bytes      = entry_bytes[head_q];
    assign head_length     = entry_length[head_q];
    assign head_prefix     = entry_prefix[head_q];

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    assign input_busy  = offer_q | full_q[0] | full_q[1];
    assign input_empty = ~entry_valid[0] & ~entry_valid[1];

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    assert property (@(posedge clk) disable iff (rst) !(ready_q && entry_valid == 2'b11));
    assert property (@(posedge clk) disable iff (rst) !(head_take && !head_valid));

endmodule
