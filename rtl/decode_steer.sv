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
    output logic [8*SIMPLE_DECODERS-1:0]  simple_opcode2,
    output logic [SIMPLE_DECODERS-1:0]    simple_two_byte,
    output logic [5*SIMPLE_DECODERS-1:0]  simple_reg_index,
    output logic [5*SIMPLE_DECODERS-1:0]  simple_base_index,
    output logic [SIMPLE_DECODERS-1:0]    simple_memop,
    output logic [32*SIMPLE_DECODERS-1:0] simple_disp,
    output logic [32*SIMPLE_DECODERS-1:0] simple_imm,
    output logic [4*SIMPLE_DECODERS-1:0]  simple_length,
    output logic [2*SIMPLE_DECODERS-1:0]  simple_osz,
    output logic [SIMPLE_DECODERS-1:0]    simple_rex_b,
    output logic [3*SIMPLE_DECODERS-1:0]  simple_slot,

    output logic                          template_load,
    output logic                          flow_load,
    output logic [7:0]                    complex_opcode,
    output logic [7:0]                    complex_opcode2,
    output logic                          complex_two_byte,
    output logic [4:0]                    complex_reg_index,
    output logic [4:0]                    complex_base_index,
    output logic                          complex_memop,
    output logic [31:0]                   complex_disp,
    output logic [31:0]                   complex_imm,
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

    // Classifier outputs for the head group
    logic [5:0]  simple;
    logic [5:0]  template2;
    logic [5:0]  template3;
    logic [5:0]  template4;
    logic [5:0]  micro;
    logic [5:0]  complex;
    logic [5:0]  present;
    logic [1:0]  osz        [6];
    logic [7:0]  opcode     [6];
    logic [7:0]  opcode2    [6];
    logic [5:0]  two_byte;
    logic [4:0]  reg_index  [6];
    logic [4:0]  base_index [6];
    logic [5:0]  memop;
    logic [31:0] disp       [6];
    logic [31:0] imm        [6];
    logic [10:0] entry      [6];

    // Pass plan
    logic [2:0]  uops         [6];
    logic        fits         [6][6];
    logic        first_break  [6][6];
    logic [2:0]  simple_sum   [6][6];
    logic [2:0]  uop_sum      [6][6];
    logic [5:0]  start;
    logic [2:0]  pass_index   [6];
    logic [5:0]  last_start   [6];
    logic [2:0]  slot         [6];
    logic [2:0]  lane         [6];
    logic [5:0]  pass_hot     [6];
    logic [S-1:0] lane_hot    [6];
    logic [3:0]  template_mask [6];
    logic [4:0]  more;

    // D1 registers
    logic        d1_valid_q;
    logic [7:0]  opcode_q     [6];
    logic [7:0]  opcode2_q    [6];
    logic [5:0]  two_byte_q;
    logic [4:0]  reg_index_q  [6];
    logic [4:0]  base_index_q [6];
    logic [5:0]  memop_q;
    logic [31:0] disp_q       [6];
    logic [31:0] imm_q        [6];
    logic [3:0]  length_q     [6];
    logic [1:0]  osz_q        [6];
    logic [5:0]  opsize_q;
    logic [5:0]  rep_q;
    logic [5:0]  rex_w_q;
    logic [5:0]  rex_b_q;
    logic [10:0] entry_q      [6];
    logic [5:0]  pass_hot_q   [6];
    logic [S-1:0] lane_hot_q  [6];
    logic [2:0]  slot_q       [6];
    logic [5:0]  complex_q;
    logic [5:0]  micro_q;
    logic [3:0]  template_mask_q [6];
    logic [4:0]  more_q;

    // Stage control
    logic        flush_q;
    logic        d2_valid_q;
    logic [S-1:0] d2_simple_valid_q;
    logic [3:0]  d2_tmpl_valid_q;
    logic        d2_flow_q;
    logic        d2_free;
    logic        issue;
    logic        last_pass;

    // Steering
    logic [5:0]  current;
    logic [5:0]  simple_pick [S];
    logic [5:0]  complex_pick;
    logic [S-1:0] simple_any;
    logic [3:0]  template_next;
    logic        flow_next;

    // ------------------------------------------------------------------------
    // Classification
    // ------------------------------------------------------------------------

    for (genvar i = 0; i < 6; i++) begin : g_classify
        inst_classify u_classify (
            .present    (head_inst_valid[i]),
            .bytes      (head_bytes[120*i +: 120]),
            .prefix     (head_prefix[8*i +: 8]),
            .simple     (simple[i]),
            .template2  (template2[i]),
            .template3  (template3[i]),
            .template4  (template4[i]),
            .micro      (micro[i]),
            .osz        (osz[i]),
            .opcode     (opcode[i]),
            .opcode2    (opcode2[i]),
            .two_byte   (two_byte[i]),
            .reg_index  (reg_index[i]),
            .base_index (base_index[i]),
            .memop      (memop[i]),
            .disp       (disp[i]),
            .imm        (imm[i]),
            .entry      (entry[i])
        );
    end

    assign complex = template2 | template3 | template4 | micro;
    assign present = simple | complex;

    always_comb begin
        for (int i = 0; i < 6; i++) begin
            uops[i] = {template4[i], template2[i] | template3[i], simple[i] | template3[i]};
            template_mask[i] = {template4[i], template3[i] | template4[i], complex[i] & ~micro[i], complex[i] & ~micro[i]};
        end
    end

    // ------------------------------------------------------------------------
    // Pass limits over every range of instructions
    // ------------------------------------------------------------------------

    // fits[j][i] is set when one pass can hold instructions j to i. Every range
    // is evaluated at once, so the plan below needs no serial walk.
    always_comb begin
        for (int j = 0; j < 6; j++) begin
            for (int i = 0; i < 6; i++) begin
                logic [2:0] complex_count;
                logic       any_t2;
                logic       any_t3;
                logic       any_t4;
                logic       blocked;
                logic       later;

                simple_sum[j][i] = 3'd0;
                uop_sum[j][i]    = 3'd0;
                complex_count    = 3'd0;
                any_t2           = 1'b0;
                any_t3           = 1'b0;
                any_t4           = 1'b0;
                blocked          = 1'b0;
                for (int k = 0; k < 6; k++) begin
                    if (k >= j && k <= i) begin
                        simple_sum[j][i] = simple_sum[j][i] + 3'(simple[k]);
                        uop_sum[j][i]    = uop_sum[j][i] + uops[k];
                        complex_count    = complex_count + 3'(complex[k]);
                        any_t2           = any_t2 | template2[k];
                        any_t3           = any_t3 | template3[k];
                        any_t4           = any_t4 | template4[k];
                    end
                end

                // A microcoded instruction ends its pass
                for (int k = 0; k < 6; k++) begin
                    later = 1'b0;
                    for (int m = 0; m < 6; m++) begin
                        if (m > k && m <= i) begin
                            later = later | present[m];
                        end
                    end
                    if (k >= j && k < i) begin
                        blocked = blocked | (micro[k] & later);
                    end
                end

                fits[j][i] = (i < j) ||
                             ((simple_sum[j][i] <= 3'(S)) &&
                              (complex_count <= 3'd1) &&
                              !(any_t2 && simple_sum[j][i] >= 3'd5) &&
                              !(any_t3 && simple_sum[j][i] >= 3'd4) &&
                              !(any_t4 && simple_sum[j][i] >= 3'd3) &&
                              !blocked);
            end
        end
    end

    always_comb begin
        for (int j = 0; j < 6; j++) begin
            first_break[j][0] = 1'b0;
            for (int i = 1; i < 6; i++) begin
                first_break[j][i] = (i > j) && fits[j][i-1] && !fits[j][i];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pass starts
    // ------------------------------------------------------------------------

    // Instruction i starts a pass when a chain of first breaks leads to it from
    // instruction 0. Every chain is written out as one product term, which
    // keeps the depth at two gates over first_break instead of five in series.
    always_comb begin
        start[0] = 1'b1;
        for (int i = 1; i < 6; i++) begin
            start[i] = 1'b0;
            for (int mask = 0; mask < 16; mask++) begin
                logic       term;
                logic [2:0] from;

                term = 1'b1;
                from = 3'd0;
                for (int k = 1; k < 5; k++) begin
                    if (k < i && mask[k-1]) begin
                        term = term & first_break[from][k];
                        from = 3'(k);
                    end
                end
                if (mask < (1 << (i - 1))) begin
                    start[i] = start[i] | (term & first_break[from][i]);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pass, lane and slot of every instruction
    // ------------------------------------------------------------------------

    always_comb begin
        for (int i = 0; i < 6; i++) begin
            pass_index[i] = 3'd0;
            for (int k = 1; k < 6; k++) begin
                if (k <= i) begin
                    pass_index[i] = pass_index[i] + 3'(start[k]);
                end
            end

            for (int j = 0; j < 6; j++) begin
                last_start[i][j] = (j <= i) && start[j];
                for (int k = 1; k < 6; k++) begin
                    if (k > j && k <= i) begin
                        last_start[i][j] = last_start[i][j] & ~start[k];
                    end
                end
            end

            // Slot and simple lane count from the start of the pass
            slot[i] = 3'd0;
            lane[i] = 3'd0;
            for (int j = 0; j < 5; j++) begin
                if (j < i) begin
                    slot[i] = slot[i] | ({3{last_start[i][j]}} & uop_sum[j][i-1]);
                    lane[i] = lane[i] | ({3{last_start[i][j]}} & simple_sum[j][i-1]);
                end
            end

            for (int p = 0; p < 6; p++) begin
                pass_hot[i][p] = present[i] && (pass_index[i] == 3'(p));
            end
            for (int d = 0; d < S; d++) begin
                lane_hot[i][d] = simple[i] && (lane[i] == 3'(d));
            end
        end

        for (int p = 0; p < 5; p++) begin
            more[p] = pass_index[5] > 3'(p);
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
    assign last_pass = ~more_q[0];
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
                opcode2_q[i]       <= opcode2[i];
                reg_index_q[i]     <= reg_index[i];
                base_index_q[i]    <= base_index[i];
                disp_q[i]          <= disp[i];
                imm_q[i]           <= imm[i];
                length_q[i]        <= head_length[4*i +: 4];
                osz_q[i]           <= osz[i];
                opsize_q[i]        <= head_prefix[8*i+3];
                rep_q[i]           <= head_prefix[8*i+4];
                rex_w_q[i]         <= head_prefix[8*i+5];
                rex_b_q[i]         <= head_prefix[8*i+7];
                entry_q[i]         <= entry[i];
                lane_hot_q[i]      <= lane_hot[i];
                slot_q[i]          <= slot[i];
                template_mask_q[i] <= template_mask[i];
            end
            two_byte_q <= two_byte;
            memop_q    <= memop;
            complex_q  <= complex;
            micro_q    <= micro;
        end
    end

    // The plan shifts down by one pass at every issue
    always_ff @(posedge gclk) begin
        if (head_take) begin
            for (int i = 0; i < 6; i++) begin
                pass_hot_q[i] <= pass_hot[i];
            end
            more_q <= more;
        end else if (issue) begin
            for (int i = 0; i < 6; i++) begin
                pass_hot_q[i] <= {1'b0, pass_hot_q[i][5:1]};
            end
            more_q <= {1'b0, more_q[4:1]};
        end
    end

    // ------------------------------------------------------------------------
    // Steering
    // ------------------------------------------------------------------------

    always_comb begin
        for (int i = 0; i < 6; i++) begin
            current[i] = pass_hot_q[i][0];
        end
        complex_pick = current & complex_q;

        for (int d = 0; d < S; d++) begin
            for (int i = 0; i < 6; i++) begin
                simple_pick[d][i] = current[i] & lane_hot_q[i][d];
            end
            simple_any[d] = |simple_pick[d];
        end

        template_next = 4'd0;
        for (int i = 0; i < 6; i++) begin
            template_next = template_next | ({4{complex_pick[i]}} & template_mask_q[i]);
        end
        flow_next = |(complex_pick & micro_q);
    end

    always_comb begin
        for (int d = 0; d < S; d++) begin
            simple_opcode[8*d +: 8]      = 8'd0;
            simple_opcode2[8*d +: 8]     = 8'd0;
            simple_two_byte[d]           = 1'b0;
            simple_reg_index[5*d +: 5]   = 5'd0;
            simple_base_index[5*d +: 5]  = 5'd0;
            simple_memop[d]              = 1'b0;
            simple_disp[32*d +: 32]      = 32'd0;
            simple_imm[32*d +: 32]       = 32'd0;
            simple_length[4*d +: 4]      = 4'd0;
            simple_osz[2*d +: 2]         = 2'd0;
            simple_rex_b[d]              = 1'b0;
            simple_slot[3*d +: 3]        = 3'd0;
            for (int i = 0; i < 6; i++) begin
                simple_opcode[8*d +: 8]     = simple_opcode[8*d +: 8]     | ({8{simple_pick[d][i]}}  & opcode_q[i]);
                simple_opcode2[8*d +: 8]    = simple_opcode2[8*d +: 8]    | ({8{simple_pick[d][i]}}  & opcode2_q[i]);
                simple_two_byte[d]          = simple_two_byte[d]          | (simple_pick[d][i]       & two_byte_q[i]);
                simple_reg_index[5*d +: 5]  = simple_reg_index[5*d +: 5]  | ({5{simple_pick[d][i]}}  & reg_index_q[i]);
                simple_base_index[5*d +: 5] = simple_base_index[5*d +: 5] | ({5{simple_pick[d][i]}}  & base_index_q[i]);
                simple_memop[d]             = simple_memop[d]             | (simple_pick[d][i]       & memop_q[i]);
                simple_disp[32*d +: 32]     = simple_disp[32*d +: 32]     | ({32{simple_pick[d][i]}} & disp_q[i]);
                simple_imm[32*d +: 32]      = simple_imm[32*d +: 32]      | ({32{simple_pick[d][i]}} & imm_q[i]);
                simple_length[4*d +: 4]     = simple_length[4*d +: 4]     | ({4{simple_pick[d][i]}}  & length_q[i]);
                simple_osz[2*d +: 2]        = simple_osz[2*d +: 2]        | ({2{simple_pick[d][i]}}  & osz_q[i]);
                simple_rex_b[d]             = simple_rex_b[d]             | (simple_pick[d][i]       & rex_b_q[i]);
                simple_slot[3*d +: 3]       = simple_slot[3*d +: 3]       | ({3{simple_pick[d][i]}}  & slot_q[i]);
            end
        end
    end

    always_comb begin
        complex_opcode     = 8'd0;
        complex_opcode2    = 8'd0;
        complex_two_byte   = 1'b0;
        complex_reg_index  = 5'd0;
        complex_base_index = 5'd0;
        complex_memop      = 1'b0;
        complex_disp       = 32'd0;
        complex_imm        = 32'd0;
        complex_length     = 4'd0;
        complex_osz        = 2'd0;
        complex_opsize     = 1'b0;
        complex_rep        = 1'b0;
        complex_rex_w      = 1'b0;
        complex_entry      = 11'd0;
        complex_slot       = 3'd0;
        for (int i = 0; i < 6; i++) begin
            complex_opcode     = complex_opcode     | ({8{complex_pick[i]}}  & opcode_q[i]);
            complex_opcode2    = complex_opcode2    | ({8{complex_pick[i]}}  & opcode2_q[i]);
            complex_two_byte   = complex_two_byte   | (complex_pick[i]       & two_byte_q[i]);
            complex_reg_index  = complex_reg_index  | ({5{complex_pick[i]}}  & reg_index_q[i]);
            complex_base_index = complex_base_index | ({5{complex_pick[i]}}  & base_index_q[i]);
            complex_memop      = complex_memop      | (complex_pick[i]       & memop_q[i]);
            complex_disp       = complex_disp       | ({32{complex_pick[i]}} & disp_q[i]);
            complex_imm        = complex_imm        | ({32{complex_pick[i]}} & imm_q[i]);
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

    assert property (@(posedge clk) disable iff (rst) !(d1_valid_q && issue && (current == 6'd0)));
    assert property (@(posedge clk) disable iff (rst) (complex_pick & (complex_pick - 6'd1)) == 6'd0);

endmodule
