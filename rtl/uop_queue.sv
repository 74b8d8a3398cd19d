// ============================================================================
// uop_queue.sv -- micro-op queue, credits and rename port
// ============================================================================

module uop_queue (
    input  logic          clk,
    input  logic          merge_gclk,
    input  logic          read_gclk,
    input  logic          rst,
    input  logic          scan_en,
    input  logic          bf_flush,

    input  logic [5:0]    m1_valid_q,
    input  logic [383:0]  m1_uop_q,

    output logic [5:0]    rn_uop_valid,
    output logic [383:0]  rn_uop,
    input  logic [2:0]    rn_credit_return,

    output logic          space_ok_q,
    output logic          queue_empty,
    output logic [5:0]    credit_count,
    output logic          read_active,

    input  logic          bist_active,
    input  logic          bist_queue_wen,
    input  logic          bist_queue_ren,
    input  logic [5:0]    bist_queue_addr,
    input  logic [63:0]   bist_queue_wdata,
    output logic [383:0]  bist_queue_rdata
);

    localparam int          DEPTH   = 384;
    localparam logic [5:0]  CREDITS = 6'd48;

    // Room kept free for micro-ops that no longer wait for space_ok_q. The
    // value loaded at edge t is computed from the count after edge t-1 and
    // allows a D2 pass in cycle t and an E capture at edge t+1. Entries that
    // can still be written once it is high:
    //   M1 now, written at edge t                              6
    //   M1 loaded at edge t, a D2 pass or the E lanes          6
    //   M1 loaded at edge t+1, the D2 pass released by this
    //   value or the E capture of the current macro outputs    6
    //   E captured at edge t+1 under this value                4
    // The next value covers everything after that. Reads only free entries.
    localparam int          RESERVE = 22;

    function automatic logic [2:0] count_lanes(input logic [5:0] valid);
        logic [2:0] count;
        count = 3'd0;
        for (int i = 0; i < 6; i++) begin
            count = count + 3'(valid[i]);
        end
        return count;
    endfunction

    function automatic logic [5:0] lanes_from_count(input logic [2:0] count);
        logic [5:0] valid;
        for (int i = 0; i < 6; i++) begin
            valid[i] = 3'(i) < count;
        end
        return valid;
    endfunction

    // Lane of a bank counted from a bank offset, modulo 6
    function automatic logic [2:0] lane_of_bank(input logic [2:0] bank, input logic [2:0] offset);
        logic [3:0] lane;
        lane = 4'(bank) + 4'd6 - 4'(offset);
        if (lane >= 4'd6) begin
            lane = lane - 4'd6;
        end
        return lane[2:0];
    endfunction

    logic          flush_q;
    logic [2:0]    credit_return_q;
    logic [5:0]    credit_q;
    logic [5:0]    write_row_q;
    logic [2:0]    write_bank_q;
    logic [5:0]    read_row_q;
    logic [2:0]    read_bank_q;
    logic [8:0]    queue_count_q;
    logic          queue_nonempty_q;
    logic [5:0]    r_valid_q;
    logic [2:0]    r_bank_q;
    logic [5:0]    o_valid_q;
    logic [383:0]  o_uop_q;

    logic [2:0]    m1_count;
    logic [2:0]    r_count;
    logic [5:0]    credit_free;
    logic          bypass;
    logic          write;
    logic [2:0]    write_count;
    logic [2:0]    read_count;
    logic [2:0]    o_load_count;
    logic [8:0]    queue_count_next;

    logic [5:0]    bank_wen;
    logic [5:0]    bank_waddr [6];
    logic [63:0]   bank_wdata [6];
    logic [5:0]    bank_ren;
    logic [5:0]    bank_raddr [6];
    logic [63:0]   bank_rdata [6];
    logic [383:0]  r_uop;

    // ------------------------------------------------------------------------
    // Port capture
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        flush_q <= bf_flush;
    end

    // The credit return is captured with no logic ahead of it. Credits
    // returned while the reset is in effect are dropped one edge later, by
    // the reset copy in credit_hold_q.
    logic credit_hold_q;

    always_ff @(posedge clk) begin
        credit_return_q <= rn_credit_return;
        credit_hold_q   <= rst;
    end

    // ------------------------------------------------------------------------
    // Bypass, write and read counts
    // ------------------------------------------------------------------------

    assign m1_count    = count_lanes(m1_valid_q);
    assign r_count     = count_lanes(r_valid_q);
    assign credit_free = credit_q - 6'(r_count);

    // A read still in R goes to O at the next edge, so it blocks the bypass
    assign bypass = m1_valid_q[0] & ~queue_nonempty_q & ~r_valid_q[0] & (6'(m1_count) <= credit_q) & ~flush_q;
    assign write  = m1_valid_q[0] & ~bypass & ~flush_q;

    assign write_count = write ? m1_count : 3'd0;

    always_comb begin
        read_count = 3'd6;
        if (queue_count_q < 9'd6) begin
            read_count = queue_count_q[2:0];
        end
        if (credit_free < 6'(read_count)) begin
            read_count = credit_free[2:0];
        end
        if (flush_q) begin
            read_count = 3'd0;
        end
    end

    always_comb begin
        o_load_count = r_count;
        if (bypass) begin
            o_load_count = m1_count;
        end
        if (flush_q) begin
            o_load_count = 3'd0;
        end
    end

    assign queue_count_next = queue_count_q + 9'(write_count) - 9'(read_count);

    // ------------------------------------------------------------------------
    // Pointers and occupancy
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst || flush_q) begin
            write_row_q  <= 6'd0;
            write_bank_q <= 3'd0;
        end else if (4'(write_bank_q) + 4'(write_count) >= 4'd6) begin
            write_row_q  <= write_row_q + 6'd1;
            write_bank_q <= write_bank_q + write_count - 3'd6;
        end else begin
            write_bank_q <= write_bank_q + write_count;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || flush_q) begin
            read_row_q  <= 6'd0;
            read_bank_q <= 3'd0;
        end else if (4'(read_bank_q) + 4'(read_count) >= 4'd6) begin
            read_row_q  <= read_row_q + 6'd1;
            read_bank_q <= read_bank_q + read_count - 3'd6;
        end else begin
            read_bank_q <= read_bank_q + read_count;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || flush_q) begin
            queue_count_q    <= 9'd0;
            queue_nonempty_q <= 1'b0;
        end else begin
            queue_count_q    <= queue_count_next;
            queue_nonempty_q <= queue_count_next != 9'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            space_ok_q <= 1'b1;
        end else begin
            space_ok_q <= queue_count_q <= 9'(DEPTH - RESERVE);
        end
    end

    // ------------------------------------------------------------------------
    // M2 rotation onto the banks
    // ------------------------------------------------------------------------

    always_comb begin
        for (int b = 0; b < 6; b++) begin
            logic [2:0] slot;
            slot          = lane_of_bank(3'(b), write_bank_q);
            bank_wen[b]   = write & m1_valid_q[slot];
            bank_waddr[b] = write_row_q;
            if (3'(b) < write_bank_q) begin
                bank_waddr[b] = write_row_q + 6'd1;
            end
            bank_wdata[b] = m1_uop_q[64*slot +: 64];
        end
    end

    // ------------------------------------------------------------------------
    // Read addresses
    // ------------------------------------------------------------------------

    always_comb begin
        for (int b = 0; b < 6; b++) begin
            logic [2:0] lane;
            lane          = lane_of_bank(3'(b), read_bank_q);
            bank_ren[b]   = lane < read_count;
            bank_raddr[b] = read_row_q;
            if (3'(b) < read_bank_q) begin
                bank_raddr[b] = read_row_q + 6'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    for (genvar b = 0; b < 6; b++) begin : g_bank
        queue_ram u_ram (
            .write_clk        (merge_gclk),
            .read_clk         (read_gclk),
            .scan_en          (scan_en),
            .write_enable     (bank_wen[b]),
            .write_address    (bank_waddr[b]),
            .write_data       (bank_wdata[b]),
            .read_enable      (bank_ren[b]),
            .read_address     (bank_raddr[b]),
            .read_data        (bank_rdata[b]),
            .bist_active      (bist_active),
            .bist_queue_wen   (bist_queue_wen),
            .bist_queue_ren   (bist_queue_ren),
            .bist_queue_addr  (bist_queue_addr),
            .bist_queue_wdata (bist_queue_wdata)
        );

        assign bist_queue_rdata[64*b +: 64] = bank_rdata[b];
    end

    // ------------------------------------------------------------------------
    // R stage
    // ------------------------------------------------------------------------

    // A flush holds read_count at zero, which empties R at F+1
    always_ff @(posedge clk) begin
        if (rst) begin
            r_valid_q <= 6'd0;
        end else begin
            r_valid_q <= lanes_from_count(read_count);
        end
    end

    always_ff @(posedge read_gclk) begin
        if (read_count != 3'd0) begin
            r_bank_q <= read_bank_q;
        end
    end

    always_comb begin
        for (int l = 0; l < 6; l++) begin
            logic [3:0] bank;
            bank = 4'(r_bank_q) + 4'(l);
            if (bank >= 4'd6) begin
                bank = bank - 4'd6;
            end
            r_uop[64*l +: 64] = bank_rdata[bank[2:0]];
        end
    end

    // ------------------------------------------------------------------------
    // O stage and rename port
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst || flush_q) begin
            o_valid_q <= 6'd0;
        end else if (bypass) begin
            o_valid_q <= m1_valid_q;
        end else begin
            o_valid_q <= r_valid_q;
        end
    end

    always_ff @(posedge read_gclk) begin
        if (bypass) begin
            o_uop_q <= m1_uop_q;
        end else if (r_valid_q[0]) begin
            o_uop_q <= r_uop;
        end
    end

    // The reset forces the valid lanes low between clock edges
    assign rn_uop_valid = o_valid_q & {6{~rst}};
    assign rn_uop       = o_uop_q;

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            credit_q <= CREDITS;
        end else begin
            credit_q <= credit_q + (credit_hold_q ? 6'd0 : 6'(credit_return_q)) - 6'(o_load_count);
        end
    end

    assign credit_count = credit_q;

    // ------------------------------------------------------------------------
    // Status and root gate
    // ------------------------------------------------------------------------

    assign queue_empty = ~m1_valid_q[0] & ~queue_nonempty_q & ~r_valid_q[0] & ~o_valid_q[0];
    assign read_active = m1_valid_q[0] | queue_nonempty_q | r_valid_q[0] | bist_active;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    assert property (@(posedge clk) disable iff (rst) credit_q <= CREDITS);
    assert property (@(posedge clk) disable iff (rst) 6'(r_count) <= credit_q);
    assert property (@(posedge clk) disable iff (rst) 6'(read_count) <= credit_free);
    assert property (@(posedge clk) disable iff (rst) queue_count_q + 9'(write_count) <= 9'(DEPTH));

endmodule
