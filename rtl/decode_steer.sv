// ============================================================================
// decode_steer.sv -- D1 classification, pass plan and steering
// ============================================================================

module decode_steer #(
    parameter int SIMPLE_DECODERS = 5
) (
    input  logic                          clk,
    input  logic                          gclk,
    input  logic                          rst,
    input  logic                          bf_flush,
    input  logic                          flow_busy_q,
    input  logic                          space_ok_q,

    input  logic                          head_valid,
    input  logic [5:0]                    head_inst_valid,
    input  logic [719:0]                  head_bytes,
    input  logic [23:0]                   head_length,
    input  logic [47:0]                   head_prefix,
    input  logic                          input_busy,
    input  logic                          input_empty,
    output logic                          head_take,

    output logic [SIMPLE_DECODERS-1:0]    simple_load,
    output logic [8*SIMPLE_DECODERS-1:0]  simple_opcode,
    output logic [SIMPLE_DECODERS-1:0]    simple_two_byte,
    output logic [5*SIMPLE_DECODERS-1:0]  simple_reg_index,
    output logic [5*SIMPLE_DECODERS-1:0]  simple_base_index,
    output logic [SIMPLE_DECODERS-1:0]    simple_memop,
    output logic [32*SIMPLE_DECODERS-1:0] simple_value,
    output logic [3*SIMPLE_DECODERS-1:0]  simple_value_bytes,
    output logic [4*SIMPLE_DECODERS-1:0]  simple_length,
    output logic [2*SIMPLE_DECODERS-1:0]  simple_osz,
    output logic [SIMPLE_DECODERS-1:0]    simple_rex_b,
    output logic [3*SIMPLE_DECODERS-1:0]  simple_slot,

    output logic                          template_load,
    output logic                          flow_load,
    output logic [7:0]                    complex_opcode,
    output logic                          complex_two_byte,
    output logic [4:0]                    complex_reg_index,
    output logic [4:0]                    complex_base_index,
    output logic                          complex_memop,
    output logic [63:0]                   complex_operand_bytes,
    output logic [2:0]                    complex_disp_bytes,
    output logic [2:0]                    complex_imm_bytes,
    output logic [3:0]                    complex_length,
    output logic [1:0]                    complex_osz,
    output logic                          complex_opsize,
    output logic                          complex_rep,
    output logic                          complex_rex_w,
    output logic [10:0]                   complex_entry,
    output logic [2:0]                    complex_slot,

    output logic                          d2_go,
    output logic [SIMPLE_DECODERS-1:0]    d2_simple_valid,
    output logic [3:0]                    d2_tmpl_valid,
    output logic                          d2_flow,
    output logic                          decode_empty,
    output logic                          decode_active
);

    localparam int S = SIMPLE_DECODERS;

    // Thermometer count of six bits: bit k is set when at least k of them are.
    // Two three-bit halves are merged, so the pass plan has no adder and no
    // carry chain in the A to D1 cycle.
    function automatic logic [6:0] thermometer(input logic [5:0] bits);
        logic [3:0] low;
        logic [3:0] high;
        logic [6:0] result;

        low  = {&bits[2:0], (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[1] & bits[2]), |bits[2:0], 1'b1};
        high = {&bits[5:3], (bits[3] & bits[4]) | (bits[3] & bits[5]) | (bits[4] & bits[5]), |bits[5:3], 1'b1};
        for (int k = 0; k < 7; k++) begin
            result[k] = 1'b0;
            for (int x = 0; x < 4; x++) begin
                if (k - x >= 0 && k - x < 4) begin
                    result[k] = result[k] | (low[x] & high[k-x]);
                end
            end
        end
        return result;
    endfunction

    // Slot of an instruction from the simple and template instructions ahead
    // of it in its pass. A pass holds at most one template instruction.
    function automatic logic [2:0] slot_of(input logic [5:0] simple_before, input logic t2_before,
                                           input logic t3_before, input logic t4_before);
        logic [6:0] count;
        logic [2:0] result;
        logic       exact;
        logic       none;

        count  = thermometer(simple_before);
        result = 3'd0;
        none   = ~(t2_before | t3_before | t4_before);
        for (int c = 0; c < 6; c++) begin
            exact  = count[c] & ~count[c+1];
            result = result | ({3{exact & none}}      & 3'(c));
            result = result | ({3{exact & t2_before}} & 3'(c + 2));
            result = result | ({3{exact & t3_before}} & 3'(c + 3));
            result = result | ({3{exact & t4_before}} & 3'(c + 4));
        end
        return result;
    endfunction

    // Classifier outputs for the head group
    logic [5:0]    simple;
    logic [5:0]    template2;
    logic [5:0]    template3;
    logic [5:0]    template4;
    logic [5:0]    micro;
    logic [5:0]    complex;
    logic [5:0]    present;
    logic [1:0]    osz              [6];
    logic [7:0]    opcode           [6];
    logic [5:0]    two_byte;
    logic [4:0]    reg_index        [6];
    logic [4:0]    base_index       [6];
    logic [5:0]    memop;
    logic [63:0]   operand_bytes    [6];
    logic [2:0]    disp_bytes       [6];
    logic [2:0]    imm_bytes        [6];
    logic [10:0]   entry            [6];

    // Pass plan
    logic [6:0]    simple_count     [6][6];
    logic [6:0]    complex_count    [6][6];
    logic          any_t2           [6][6];
    logic          any_t3           [6][6];
    logic          any_t4           [6][6];
    logic          blocked          [6][6];
    logic          fits             [6][6];
    logic [5:0]    first_pass;
    logic [S-1:0]  first_lane       [6];
    logic [2:0]    first_slot       [6];
    logic          more;

    // Next pass, from the D1 registers
    logic [5:0]    pending_next;
    logic [5:0]    next_pass;
    logic [S-1:0]  next_lane        [6];
    logic [2:0]    next_slot        [6];
    logic          more_next;

    // D1 registers
    // The classifier gives register numbers 0 to 15, so the index registers
    // hold bits 3:0 only and bit 4 is driven as 0 towards the decoders.
    logic          d1_valid_q;
    logic [7:0]    opcode_q         [6];
    logic [5:0]    two_byte_q;
    logic [3:0]    reg_index_q      [6];
    logic [3:0]    base_index_q     [6];
    logic [5:0]    memop_q;
    logic [63:0]   operand_bytes_q  [6];
    logic [2:0]    disp_bytes_q     [6];
    logic [2:0]    imm_bytes_q      [6];
    logic [3:0]    length_q         [6];
    logic [1:0]    osz_q            [6];
    logic [5:0]    opsize_q;
    logic [5:0]    rep_q;
    logic [5:0]    rex_w_q;
    logic [5:0]    rex_b_q;
    logic [10:0]   entry_q          [6];
    logic [5:0]    simple_q;
    logic [5:0]    complex_q;
    logic [5:0]    micro_q;
    logic [5:0]    template2_q;
    logic [5:0]    template3_q;
    logic [5:0]    template4_q;
    logic          fits_q           [6][6];
    logic [5:0]    pending_q;
    logic [5:0]    current_q;
    logic [S-1:0]  lane_hot_q       [6];
    logic [2:0]    slot_q           [6];
    logic          more_q;

    // Stage control
    logic          flush_q;
    logic          d2_valid_q;
    logic [S-1:0]  d2_simple_valid_q;
    logic [3:0]    d2_tmpl_valid_q;
    logic          d2_flow_q;
    logic          d2_free;
    logic          issue;
    logic          last_pass;

    // Steering
    logic [5:0]    simple_pick      [S];
    logic [5:0]    complex_pick;
    logic [S-1:0]  simple_any;
    logic [3:0]    template_next;
    logic          flow_next;

    // ------------------------------------------------------------------------
    // Classification
    // ------------------------------------------------------------------------

    for (genvar i = 0; i < 6; i++) begin : g_classify
        inst_classify u_classify (
            .present       (head_inst_valid[i]),
            .bytes         (head_bytes[120*i +: 120]),
            .prefix        (head_prefix[8*i +: 8]),
            .simple        (simple[i]),
            .template2     (template2[i]),
            .template3     (template3[i]),
            .template4     (template4[i]),
            .micro         (micro[i]),
            .osz           (osz[i]),
            .opcode        (opcode[i]),
            .two_byte      (two_byte[i]),
            .reg_index     (reg_index[i]),
            .base_index    (base_index[i]),
            .memop         (memop[i]),
            .operand_bytes (operand_bytes[i]),
            .disp_bytes    (disp_bytes[i]),
            .imm_bytes     (imm_bytes[i]),
            .entry         (entry[i])
        );
    end

    assign complex = template2 | template3 | template4 | micro;
    assign present = simple | complex;

    // ------------------------------------------------------------------------
    // Pass limits over every range of instructions
    // ------------------------------------------------------------------------

    // fits[j][i] is set when one pass can hold instructions j to i. Every range
    // is evaluated at once, so the plan below needs no serial walk.
    always_comb begin
        for (int j = 0; j < 6; j++) begin
            for (int i = 0; i < 6; i++) begin
                logic [5:0] range;

                for (int k = 0; k < 6; k++) begin
                    range[k] = (k >= j) && (k <= i);
                end
                simple_count[j][i]  = thermometer(simple & range);
                complex_count[j][i] = thermometer(complex & range);
                any_t2[j][i]        = |(template2 & range);
                any_t3[j][i]        = |(template3 & range);
                any_t4[j][i]        = |(template4 & range);
            end
        end
    end

    // A microcoded instruction ends its pass
    always_comb begin
        logic [5:0] later;

        for (int j = 0; j < 6; j++) begin
            for (int i = 0; i < 6; i++) begin
                blocked[j][i] = 1'b0;
            end
        end
        for (int i = 0; i < 6; i++) begin
            for (int k = 0; k < 6; k++) begin
                later[k] = 1'b0;
                for (int m = 0; m < 6; m++) begin
                    if (m > k && m <= i) begin
                        later[k] = later[k] | present[m];
                    end
                end
            end
            for (int j = 0; j < 6; j++) begin
                for (int k = 0; k < 6; k++) begin
                    if (k >= j && k < i) begin
                        blocked[j][i] = blocked[j][i] | (micro[k] & later[k]);
                    end
                end
            end
        end
    end

    always_comb begin
        for (int j = 0; j < 6; j++) begin
            for (int i = 0; i < 6; i++) begin
                fits[j][i] = (i < j) ||
                             (!simple_count[j][i][S+1] &&
                              !complex_count[j][i][2] &&
                              !(any_t2[j][i] && simple_count[j][i][5]) &&
                              !(any_t3[j][i] && simple_count[j][i][4]) &&
                              !(any_t4[j][i] && simple_count[j][i][3]) &&
                              !blocked[j][i]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // First pass
    // ------------------------------------------------------------------------

    // The first pass holds instruction i when instructions 0 to i fit in one
    // pass. Its lanes and slots count from instruction 0, so they need not
    // wait for the pass limits. The later passes are found in the D1 loop
    // from the registered fits.
    always_comb begin
        for (int i = 0; i < 6; i++) begin
            first_pass[i] = present[i] & fits[0][i];
        end
        more = ~fits[0][5];

        for (int i = 0; i < 6; i++) begin
            logic [5:0] below;
            logic [6:0] ahead;

            for (int k = 0; k < 6; k++) begin
                below[k] = k < i;
            end
            first_slot[i] = slot_of(simple & below, |(template2 & below), |(template3 & below), |(template4 & below));
            ahead = thermometer(simple & below);
            for (int d = 0; d < S; d++) begin
                first_lane[i][d] = (d <= i) && simple[i] && ahead[d] && !ahead[d+1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Next pass
    // ------------------------------------------------------------------------

    // The next pass starts at the oldest instruction still pending and holds
    // every pending instruction that fits with it. Its lanes and slots are
    // counted here, in the D1 loop, one cycle ahead of its issue.
    always_comb begin
        logic [5:0] oldest;
        logic       seen;

        pending_next = pending_q & ~current_q;
        seen = 1'b0;
        for (int k = 0; k < 6; k++) begin
            oldest[k] = pending_next[k] & ~seen;
            seen      = seen | pending_next[k];
        end
        for (int i = 0; i < 6; i++) begin
            next_pass[i] = 1'b0;
            for (int k = 0; k < 6; k++) begin
                if (k <= i) begin
                    next_pass[i] = next_pass[i] | (oldest[k] & fits_q[k][i]);
                end
            end
            next_pass[i] = next_pass[i] & pending_next[i];
        end
        more_next = |(pending_next & ~next_pass);

        for (int i = 0; i < 6; i++) begin
            logic [5:0] below;
            logic [6:0] ahead;

            for (int k = 0; k < 6; k++) begin
                below[k] = (k < i) && next_pass[k];
            end
            next_slot[i] = slot_of(simple_q & below, |(template2_q & below), |(template3_q & below),
                                   |(template4_q & below));
            ahead = thermometer(simple_q & below);
            for (int d = 0; d < S; d++) begin
                next_lane[i][d] = (d <= i) && simple_q[i] && ahead[d] && !ahead[d+1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage control
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        flush_q <= bf_flush;
    end

    assign d2_go     = d2_valid_q & ~flow_busy_q & space_ok_q & ~flush_q;
    assign d2_free   = ~d2_valid_q | d2_go;
    assign issue     = d1_valid_q & d2_free;
    assign last_pass = ~more_q;
    assign head_take = head_valid & (~d1_valid_q | (issue & last_pass));

    always_ff @(posedge clk) begin
        if (rst | flush_q) begin
            d1_valid_q <= 1'b0;
        end else if (head_take) begin
            d1_valid_q <= |head_inst_valid;
        end else if (issue & last_pass) begin
            d1_valid_q <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // D1 registers
    // ------------------------------------------------------------------------

    always_ff @(posedge gclk) begin
        if (head_take) begin
            for (int i = 0; i < 6; i++) begin
                opcode_q[i]        <= opcode[i];
                reg_index_q[i]     <= reg_index[i][3:0];
                base_index_q[i]    <= base_index[i][3:0];
                operand_bytes_q[i] <= operand_bytes[i];
                disp_bytes_q[i]    <= disp_bytes[i];
                imm_bytes_q[i]     <= imm_bytes[i];
                length_q[i]        <= head_length[4*i +: 4];
                osz_q[i]           <= osz[i];
                opsize_q[i]        <= head_prefix[8*i+3];
                rep_q[i]           <= head_prefix[8*i+4];
                rex_w_q[i]         <= head_prefix[8*i+5];
                rex_b_q[i]         <= head_prefix[8*i+7];
                entry_q[i]         <= entry[i];
                for (int k = 0; k < 6; k++) begin
                    fits_q[k][i]   <= fits[k][i];
                end
            end
            two_byte_q <= two_byte;
            memop_q    <= memop;
            simple_q    <= simple;
            template2_q <= template2;
            template3_q <= template3;
            template4_q <= template4;
            complex_q  <= complex;
            micro_q    <= micro;
        end
    end

    // Current pass, replaced at every issue
    always_ff @(posedge gclk) begin
        if (head_take) begin
            pending_q <= present;
            current_q <= first_pass;
            more_q    <= more;
            for (int i = 0; i < 6; i++) begin
                lane_hot_q[i] <= first_lane[i];
                slot_q[i]     <= first_slot[i];
            end
        end else if (issue) begin
            pending_q <= pending_next;
            current_q <= next_pass;
            more_q    <= more_next;
            for (int i = 0; i < 6; i++) begin
                lane_hot_q[i] <= next_lane[i];
                slot_q[i]     <= next_slot[i];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Steering
    // ------------------------------------------------------------------------

    always_comb begin
        complex_pick = current_q & complex_q;

        // Simple decoder d can only hold instruction d or a later one
        for (int d = 0; d < S; d++) begin
            for (int i = 0; i < 6; i++) begin
                simple_pick[d][i] = (i >= d) && current_q[i] && lane_hot_q[i][d];
            end
            simple_any[d] = |simple_pick[d];
        end

        // Template micro-ops are valid from 0 up
        template_next[3] = |(complex_pick & template4_q);
        template_next[2] = |(complex_pick & (template3_q | template4_q));
        template_next[1] = |(complex_pick & (template2_q | template3_q | template4_q));
        template_next[0] = template_next[1];
        flow_next        = |(complex_pick & micro_q);
    end

    always_comb begin
        for (int d = 0; d < S; d++) begin
            simple_opcode[8*d +: 8]      = 8'd0;
            simple_two_byte[d]           = 1'b0;
            simple_reg_index[5*d +: 5]   = 5'd0;
            simple_base_index[5*d +: 5]  = 5'd0;
            simple_memop[d]              = 1'b0;
            simple_value[32*d +: 32]     = 32'd0;
            simple_value_bytes[3*d +: 3] = 3'd0;
            simple_length[4*d +: 4]      = 4'd0;
            simple_osz[2*d +: 2]         = 2'd0;
            simple_rex_b[d]              = 1'b0;
            simple_slot[3*d +: 3]        = 3'd0;
            for (int i = 0; i < 6; i++) begin
                simple_opcode[8*d +: 8]     = simple_opcode[8*d +: 8]     | ({8{simple_pick[d][i]}}  & opcode_q[i]);
                simple_two_byte[d]          = simple_two_byte[d]          | (simple_pick[d][i]       & two_byte_q[i]);
                simple_reg_index[5*d +: 5]  = simple_reg_index[5*d +: 5]  | ({5{simple_pick[d][i]}}  & {1'b0, reg_index_q[i]});
                simple_base_index[5*d +: 5] = simple_base_index[5*d +: 5] | ({5{simple_pick[d][i]}}  & {1'b0, base_index_q[i]});
                simple_memop[d]             = simple_memop[d]             | (simple_pick[d][i]       & memop_q[i]);
                simple_value[32*d +: 32]    = simple_value[32*d +: 32]    | ({32{simple_pick[d][i]}} & operand_bytes_q[i][31:0]);
                simple_value_bytes[3*d +: 3] = simple_value_bytes[3*d +: 3] | ({3{simple_pick[d][i]}} & (disp_bytes_q[i] | imm_bytes_q[i]));
                simple_length[4*d +: 4]     = simple_length[4*d +: 4]     | ({4{simple_pick[d][i]}}  & length_q[i]);
                simple_osz[2*d +: 2]        = simple_osz[2*d +: 2]        | ({2{simple_pick[d][i]}}  & osz_q[i]);
                simple_rex_b[d]             = simple_rex_b[d]             | (simple_pick[d][i]       & rex_b_q[i]);
                simple_slot[3*d +: 3]       = simple_slot[3*d +: 3]       | ({3{simple_pick[d][i]}}  & slot_q[i]);
            end
        end
    end

    always_comb begin
        complex_opcode     = 8'd0;
        complex_two_byte   = 1'b0;
        complex_reg_index  = 5'd0;
        complex_base_index = 5'd0;
        complex_memop      = 1'b0;
        complex_operand_bytes = 64'd0;
        complex_disp_bytes = 3'd0;
        complex_imm_bytes  = 3'd0;
        complex_length     = 4'd0;
        complex_osz        = 2'd0;
        complex_opsize     = 1'b0;
        complex_rep        = 1'b0;
        complex_rex_w      = 1'b0;
        complex_entry      = 11'd0;
        complex_slot       = 3'd0;
        for (int i = 0; i < 6; i++) begin
            complex_opcode     = complex_opcode     | ({8{complex_pick[i]}}  & opcode_q[i]);
            complex_two_byte   = complex_two_byte   | (complex_pick[i]       & two_byte_q[i]);
            complex_reg_index  = complex_reg_index  | ({5{complex_pick[i]}}  & {1'b0, reg_index_q[i]});
            complex_base_index = complex_base_index | ({5{complex_pick[i]}}  & {1'b0, base_index_q[i]});
            complex_memop      = complex_memop      | (complex_pick[i]       & memop_q[i]);
            complex_operand_bytes = complex_operand_bytes | ({64{complex_pick[i]}} & operand_bytes_q[i]);
            complex_disp_bytes = complex_disp_bytes | ({3{complex_pick[i]}}  & disp_bytes_q[i]);
            complex_imm_bytes  = complex_imm_bytes  | ({3{complex_pick[i]}}  & imm_bytes_q[i]);
            complex_length     = complex_length     | ({4{complex_pick[i]}}  & length_q[i]);
            complex_osz        = complex_osz        | ({2{complex_pick[i]}}  & osz_q[i]);
            complex_opsize     = complex_opsize     | (complex_pick[i]       & opsize_q[i]);
            complex_rep        = complex_rep        | (complex_pick[i]       & rep_q[i]);
            complex_rex_w      = complex_rex_w      | (complex_pick[i]       & rex_w_q[i]);
            complex_entry      = complex_entry      | ({11{complex_pick[i]}} & entry_q[i]);
            complex_slot       = complex_slot       | ({3{complex_pick[i]}}  & slot_q[i]);
        end
    end

    // Decoders whose pass input is empty keep their D2 registers still
    assign simple_load   = {S{issue}} & simple_any;
    assign template_load = issue & template_next[0];
    assign flow_load     = issue & flow_next;

    // ------------------------------------------------------------------------
    // D2 valid bits
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst | flush_q) begin
            d2_valid_q        <= 1'b0;
            d2_simple_valid_q <= '0;
            d2_tmpl_valid_q   <= 4'd0;
            d2_flow_q         <= 1'b0;
        end else if (issue) begin
            d2_valid_q        <= 1'b1;
            d2_simple_valid_q <= simple_any;
            d2_tmpl_valid_q   <= template_next;
            d2_flow_q         <= flow_next;
        end else if (d2_go) begin
            d2_valid_q        <= 1'b0;
            d2_simple_valid_q <= '0;
            d2_tmpl_valid_q   <= 4'd0;
            d2_flow_q         <= 1'b0;
        end
    end

    assign d2_simple_valid = d2_simple_valid_q;
    assign d2_tmpl_valid   = d2_tmpl_valid_q;
    assign d2_flow         = d2_flow_q;

    // ------------------------------------------------------------------------
    // Status and root gate
    // ------------------------------------------------------------------------

    assign decode_empty  = input_empty & ~d1_valid_q & ~d2_valid_q;
    assign decode_active = input_busy | d1_valid_q;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    assert property (@(posedge clk) disable iff (rst) !(d1_valid_q && (current_q == 6'd0)));
    assert property (@(posedge clk) disable iff (rst) !d1_valid_q || (complex_pick & (complex_pick - 6'd1)) == 6'd0);

endmodule
