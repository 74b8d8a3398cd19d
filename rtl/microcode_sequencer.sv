// ============================================================================
// microcode_sequencer.sv -- flow control and next-address loop
// ============================================================================

module microcode_sequencer (
    input  logic         clk,
    input  logic         gclk,
    input  logic         rst,

    input  logic         bf_flush,
    input  logic         space_ok_q,

    input  logic         d2_go,
    input  logic         d2_flow,
    input  logic [10:0]  d2_entry,
    input  logic [52:0]  d2_parent,

    input  logic         patch_we,
    input  logic [3:0]   patch_index,
    input  logic [22:0]  patch_wdata,
    output logic [22:0]  patch_rdata,

    output logic [7:0]   read_enable,
    output logic [31:0]  read_addr,
    input  logic [255:0] read_data,

    output logic [3:0]   e_valid_q,
    output logic [255:0] e_uop_q,
    output logic         flow_busy_q,
    output logic         sequencer_active
);

    // ------------------------------------------------------------------------
    // Flow state
    // ------------------------------------------------------------------------

    logic        flush_q;
    logic        reading_q;
    logic        last_q;
    logic [1:0]  way_q;
    logic [8:0]  row_q [4];
    logic [3:0]  parent_reg_q;
    logic [3:0]  parent_base_q;
    logic [42:0] parent_high_q;
    logic [52:0] parent;

    logic        start;
    logic        advance;
    logic        hold;
    logic        proceed;
    logic        repeat_read;

    assign start   = d2_go & d2_flow;
    assign advance = reading_q & space_ok_q;
    assign hold    = reading_q & ~space_ok_q;

    // A flush stops the flow at F+1, so flush_q gates every read term.
    assign proceed     = advance & ~flush_q;
    assign repeat_read = (start | hold) & ~flush_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            flush_q <= 1'b0;
        end else begin
            flush_q <= bf_flush;
        end
    end

    // reg and base are 0 to 15, so their bit 4 is not stored and reads as 0
    always_ff @(posedge gclk) begin
        if (start) begin
            parent_reg_q  <= d2_parent[3:0];
            parent_base_q <= d2_parent[8:5];
            parent_high_q <= d2_parent[52:10];
        end
    end

    assign parent = {parent_high_q, 1'b0, parent_base_q, 1'b0, parent_reg_q};

    // ------------------------------------------------------------------------
    // Start address
    // ------------------------------------------------------------------------

    logic [10:0] start_addr;
    logic [8:0]  start_row_next;
    logic [8:0]  start_row [4];

    patch_match u_patch (
        .clk         (clk),
        .rst         (rst),
        .patch_we    (patch_we),
        .patch_index (patch_index),
        .patch_wdata (patch_wdata),
        .patch_rdata (patch_rdata),
        .entry       (d2_entry),
        .start_addr  (start_addr)
    );

    // Rows of the first read
    assign start_row_next = start_addr[10:2] + 9'd1;

    for (genvar w = 0; w < 4; w++) begin : g_start_row
        assign start_row[w] = w < start_addr[1:0] ? start_row_next : start_addr[10:2];
    end

    // ------------------------------------------------------------------------
    // Line decode
    // ------------------------------------------------------------------------

    // The loop works on the lines in way order straight off the macros, and
    // only the E path un-rotates them. Program order enters through a
    // precedence mask built from way_q, which settles during the macro's
    // clock-to-output time.
    logic [7:0]  flag;
    logic [1:0]  seq      [4];
    logic [2:0]  cond     [4];
    logic [10:0] target   [4];
    logic [8:0]  target_row_next [4];
    logic [3:0]  jump;
    logic [3:0]  finish;
    logic [3:0]  stop;
    logic [3:0]  earlier  [4];
    logic [3:0]  blocked;
    logic [3:0]  take;
    logic        straight;
    logic        done;

    // Conditions: 0 rep, 1 opsize, 2 rex_w, 3 memop, 4 byte form, 5 to 7 never
    assign flag = {3'b000, parent[20], parent[19], parent[18], parent[16], parent[17]};

    for (genvar u = 0; u < 4; u++) begin : g_line
        assign seq[u]    = read_data[64*u + 62 +: 2];
        assign cond[u]   = read_data[64*u + 59 +: 3];
        assign target[u] = read_data[64*u + 48 +: 11];

        assign jump[u]   = seq[u] == 2'd1 || (seq[u] == 2'd3 && flag[cond[u]]);
        assign finish[u] = seq[u] == 2'd2;
        assign stop[u]   = jump[u] | finish[u];

        assign target_row_next[u] = target[u][10:2] + 9'd1;
    end

    // Program order of the ways
    for (genvar u = 0; u < 4; u++) begin : g_order
        for (genvar v = 0; v < 4; v++) begin : g_other
            logic [1:0] lane_u;
            logic [1:0] lane_v;

            assign lane_u        = 2'(u) - way_q;
            assign lane_v        = 2'(v) - way_q;
            assign earlier[u][v] = lane_v < lane_u;
        end

        assign blocked[u] = |(stop & earlier[u]);
        assign take[u]    = proceed & jump[u] & ~blocked[u];
    end

    // The straight step needs no precedence, since it applies only when none
    // of the four lines ends the read.
    assign straight = proceed & ~|stop;
    assign done     = |(finish & ~blocked);

    // ------------------------------------------------------------------------
    // Next address
    // ------------------------------------------------------------------------

    // The terms take, straight and repeat_read are exclusive, and each row
    // bit and each macro enable is one AND-OR of them. The enables are formed
    // beside the row bits rather than decoded from bit 8 to keep a gate out
    // of the loop.
    logic [8:0] next_row [4];
    logic [1:0] next_way;
    logic [1:0] jump_way;

    for (genvar w = 0; w < 4; w++) begin : g_next
        logic [8:0] jump_row [4];
        logic [8:0] step_row;
        logic [8:0] same_row;

        for (genvar u = 0; u < 4; u++) begin : g_target
            assign jump_row[u] = w < target[u][1:0] ? target_row_next[u] : target[u][10:2];
        end

        assign step_row = row_q[w] + 9'd1;
        assign same_row = start ? start_row[w] : row_q[w];

        always_comb begin
            next_row[w] = ({9{straight}} & step_row) | ({9{repeat_read}} & same_row);
            for (int u = 0; u < 4; u++) begin
                next_row[w] = next_row[w] | ({9{take[u]}} & jump_row[u]);
            end
        end

        always_comb begin
            read_enable[w + 4] = straight & step_row[8] | repeat_read & same_row[8];
            read_enable[w]     = straight & ~step_row[8] | repeat_read & ~same_row[8];
            for (int u = 0; u < 4; u++) begin
                read_enable[w + 4] = read_enable[w + 4] | take[u] & jump_row[u][8];
                read_enable[w]     = read_enable[w] | take[u] & ~jump_row[u][8];
            end
        end

        assign read_addr[8*w +: 8] = next_row[w][7:0];
    end

    always_comb begin
        jump_way = '0;
        for (int u = 0; u < 4; u++) begin
            jump_way = jump_way | ({2{take[u]}} & target[u][1:0]);
        end
    end

    always_comb begin
        if (start) begin
            next_way = start_addr[1:0];
        end else if (|take) begin
            next_way = jump_way;
        end else begin
            next_way = way_q;
        end
    end

    always_ff @(posedge clk) begin
        if (start | reading_q) begin
            way_q <= next_way;
            for (int w = 0; w < 4; w++) begin
                row_q[w] <= next_row[w];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Flow control
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            reading_q   <= 1'b0;
            last_q      <= 1'b0;
            flow_busy_q <= 1'b0;
        end else begin
            reading_q   <= repeat_read | proceed & ~done;
            last_q      <= proceed & done;
            flow_busy_q <= ~flush_q & (start | flow_busy_q & ~last_q);
        end
    end

    // Root gate enable
    assign sequencer_active = start | reading_q;

    // ------------------------------------------------------------------------
    // E stage
    // ------------------------------------------------------------------------

    // Lanes in program order
    logic [47:0] lane_body [4];
    logic [3:0]  lane_valid;

    for (genvar l = 0; l < 4; l++) begin : g_lane
        logic [1:0] way;

        assign way           = way_q + 2'(l);
        assign lane_body[l]  = read_data[64*way +: 48];
        assign lane_valid[l] = ~blocked[way];

        uop_expander u_expander (
            .gclk        (gclk),
            .flow_end    (finish[way]),
            .body        (lane_body[l]),
            .parent_reg  (parent[4:0]),
            .parent_base (parent[9:5]),
            .parent_size (parent[11:10]),
            .parent_ilen (parent[15:12]),
            .parent_pimm (parent[52:21]),
            .uop_q       (e_uop_q[64*l +: 64])
        );
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            e_valid_q <= '0;
        end else begin
            e_valid_q <= {4{proceed}} & lane_valid;
        end
    end

endmodule
