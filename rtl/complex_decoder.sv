// ============================================================================
// complex_decoder.sv -- templates, entry points and parent bundle
// ============================================================================

module complex_decoder (
    input  logic         gclk,
    input  logic         template_load,
    input  logic         flow_load,

    input  logic [7:0]   opcode,
    input  logic         two_byte,
    input  logic [4:0]   reg_index,
    input  logic [4:0]   base_index,
    input  logic         memop,
    input  logic [63:0]  operand_bytes,
    input  logic [2:0]   disp_bytes,
    input  logic [2:0]   imm_bytes,
    input  logic [3:0]   length,
    input  logic [1:0]   osz,
    input  logic         opsize,
    input  logic         rep,
    input  logic         rex_w,
    input  logic [10:0]  entry,
    input  logic [2:0]   slot,

    output logic [255:0] tmpl_uop_q,
    output logic [2:0]   tmpl_slot_q,
    output logic [10:0]  entry_q,
    output logic [52:0]  parent_q
);

    // Operations
    localparam logic [7:0] OP_ALU    = 8'h10;
    localparam logic [7:0] OP_TEST   = 8'h18;
    localparam logic [7:0] OP_MOV    = 8'h20;
    localparam logic [7:0] OP_MOVI   = 8'h21;
    localparam logic [7:0] OP_LOAD   = 8'h30;
    localparam logic [7:0] OP_STORE  = 8'h31;
    localparam logic [7:0] OP_PUSH   = 8'h32;
    localparam logic [7:0] OP_POP    = 8'h33;
    localparam logic [7:0] OP_PUSHIP = 8'h34;
    localparam logic [7:0] OP_SETCC  = 8'h60;
    localparam logic [7:0] OP_JMP    = 8'h70;
    localparam logic [7:0] OP_JMPI   = 8'h71;

    // Microcode temporary t
    localparam logic [4:0] TEMP = 5'd16;

    logic [2:0]  n;
    logic [31:0] disp;
    logic [31:0] imm_raw;
    logic [31:0] imm;
    logic [1:0]  byte_size;
    logic [1:0]  stack_size;

    logic [7:0]  op    [4];
    logic [4:0]  dst   [4];
    logic [4:0]  src1  [4];
    logic [4:0]  src2  [4];
    logic        mem   [4];
    logic [1:0]  size  [4];
    logic [31:0] value [4];
    logic [3:0]  last;
    logic [255:0] tmpl_uop;

    logic        undefined;
    logic        has_imm;
    logic        byte_form;
    logic [52:0] parent;

    assign n            = reg_index[2:0];
    assign byte_size    = opcode[0] ? osz : 2'd0;
    assign stack_size   = (osz == 2'd1) ? 2'd1 : 2'd3;

    // ------------------------------------------------------------------------
    // Displacement and immediate
    // ------------------------------------------------------------------------

    always_comb begin
        case (disp_bytes)
            3'd1:    disp = {{24{operand_bytes[7]}}, operand_bytes[7:0]};
            3'd4:    disp = operand_bytes[31:0];
            default: disp = 32'd0;
        endcase
    end

    always_comb begin
        case (disp_bytes)
            3'd1:    imm_raw = operand_bytes[39:8];
            3'd4:    imm_raw = operand_bytes[63:32];
            default: imm_raw = operand_bytes[31:0];
        endcase
    end

    always_comb begin
        case (imm_bytes)
            3'd1:    imm = {{24{imm_raw[7]}}, imm_raw[7:0]};
            3'd2:    imm = {{16{imm_raw[15]}}, imm_raw[15:0]};
            3'd4:    imm = imm_raw;
            default: imm = 32'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Templates
    // ------------------------------------------------------------------------

    // Each row fills the fields of its micro-ops, and last marks the one
    // that carries eoi
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            op[k]    = 8'h00;
            dst[k]   = 5'd0;
            src1[k]  = 5'd0;
            src2[k]  = 5'd0;
            mem[k]   = 1'b0;
            size[k]  = osz;
            value[k] = 32'd0;
        end
        last = 4'b0000;

        if (two_byte) begin
            // SETcc, memory form
            if (opcode[7:4] == 4'h9) begin
                op[0]    = OP_SETCC | {4'h0, opcode[3:0]};
                dst[0]   = TEMP;
                size[0]  = 2'd0;
                op[1]    = OP_STORE;
                src1[1]  = TEMP;
                src2[1]  = base_index;
                mem[1]   = 1'b1;
                value[1] = disp;
                size[1]  = 2'd0;
                last     = 4'b0010;
            end
        end else begin
            casez (opcode)
                // ALU r/m,r read-modify-write
                8'b00???0??: begin
                    op[0]    = OP_LOAD;
                    dst[0]   = TEMP;
                    src2[0]  = base_index;
                    mem[0]   = 1'b1;
                    value[0] = disp;
                    op[1]    = OP_ALU | {5'h00, opcode[5:3]};
                    src1[1]  = TEMP;
                    src2[1]  = reg_index;
                    for (int k = 0; k < 3; k++) begin
                        size[k] = byte_size;
                    end
                    if (opcode[5:3] == 3'd7) begin
                        last     = 4'b0010;
                    end else begin
                        dst[1]   = TEMP;
                        op[2]    = OP_STORE;
                        src1[2]  = TEMP;
                        src2[2]  = base_index;
                        mem[2]   = 1'b1;
                        value[2] = disp;
                        last     = 4'b0100;
                    end
                end

                // Group 1, memory form
                8'h80, 8'h81, 8'h83: begin
                    op[0]    = OP_LOAD;
                    dst[0]   = TEMP;
                    src2[0]  = base_index;
                    mem[0]   = 1'b1;
                    value[0] = disp;
                    op[1]    = OP_ALU | {5'h00, n};
                    src1[1]  = TEMP;
                    value[1] = imm;
                    for (int k = 0; k < 3; k++) begin
                        size[k] = byte_size;
                    end
                    if (n == 3'd7) begin
                        last     = 4'b0010;
                    end else begin
                        dst[1]   = TEMP;
                        op[2]    = OP_STORE;
                        src1[2]  = TEMP;
                        src2[2]  = base_index;
                        mem[2]   = 1'b1;
                        value[2] = disp;
                        last     = 4'b0100;
                    end
                end

                // RET
                8'hc3: begin
                    op[0]   = OP_POP;
                    dst[0]  = TEMP;
                    size[0] = 2'd3;
                    op[1]   = OP_JMPI;
                    src1[1] = TEMP;
                    size[1] = 2'd3;
                    last    = 4'b0010;
                end

                // MOV r/m,imm, memory form
                8'hc7: begin
                    op[0]    = OP_MOVI;
                    dst[0]   = TEMP;
                    value[0] = imm;
                    op[1]    = OP_STORE;
                    src1[1]  = TEMP;
                    src2[1]  = base_index;
                    mem[1]   = 1'b1;
                    value[1] = disp;
                    last     = 4'b0010;
                end

                // LEAVE
                8'hc9: begin
                    op[0]   = OP_MOV;
                    dst[0]  = 5'd4;
                    src1[0] = 5'd5;
                    size[0] = 2'd3;
                    op[1]   = OP_POP;
                    dst[1]  = 5'd5;
                    size[1] = stack_size;
                    last    = 4'b0010;
                end

                // CALL rel32
                8'he8: begin
                    op[0]    = OP_PUSHIP;
                    size[0]  = 2'd3;
                    op[1]    = OP_JMP;
                    value[1] = imm;
                    size[1]  = 2'd3;
                    last     = 4'b0010;
                end

                // TEST r/m,imm, memory form
                8'hf7: begin
                    op[0]    = OP_LOAD;
                    dst[0]   = TEMP;
                    src2[0]  = base_index;
                    mem[0]   = 1'b1;
                    value[0] = disp;
                    op[1]    = OP_TEST;
                    src1[1]  = TEMP;
                    value[1] = imm;
                    last     = 4'b0010;
                end

                // Group 5: CALL r/m, JMP r/m and PUSH r/m
                8'hff: begin
                    for (int k = 0; k < 3; k++) begin
                        size[k] = (n == 3'd6) ? stack_size : 2'd3;
                    end
                    // CALL RSP jumps to RSP as it was before the push
                    if (n == 3'd2 && !memop && base_index == 5'd4) begin
                        op[0]   = OP_MOV;
                        dst[0]  = TEMP;
                        src1[0] = 5'd4;
                        op[1]   = OP_PUSHIP;
                        op[2]   = OP_JMPI;
                        src1[2] = TEMP;
                        last    = 4'b0100;
                    end else if (n == 3'd2 && !memop) begin
                        op[0]   = OP_PUSHIP;
                        op[1]   = OP_JMPI;
                        src1[1] = base_index;
                        last    = 4'b0010;
                    end else begin
                        op[0]    = OP_LOAD;
                        dst[0]   = TEMP;
                        src2[0]  = base_index;
                        mem[0]   = 1'b1;
                        value[0] = disp;
                        if (n == 3'd2) begin
                            op[1]   = OP_PUSHIP;
                            op[2]   = OP_JMPI;
                            src1[2] = TEMP;
                            last    = 4'b0100;
                        end else begin
                            op[1]   = (n == 3'd4) ? OP_JMPI : OP_PUSH;
                            src1[1] = TEMP;
                            last    = 4'b0010;
                        end
                    end
                end

                default: begin
                end
            endcase
        end
    end

    // Micro-ops past the last one stay zero
    always_comb begin
        logic beyond;

        beyond = 1'b0;
        for (int k = 0; k < 4; k++) begin
            if (beyond) begin
                tmpl_uop[64*k +: 64] = 64'd0;
            end else begin
                tmpl_uop[64*k +: 64] = {last[k], length, op[k], dst[k], src1[k], src2[k], mem[k], size[k], 1'b0, value[k]};
            end
            beyond = beyond | last[k];
        end
    end

    // ------------------------------------------------------------------------
    // Parent bundle
    // ------------------------------------------------------------------------

    // Entry point 000h is the undefined-opcode flow, whose operand fields are zero
    assign undefined = entry == 11'h000;
    assign has_imm   = !two_byte && (opcode == 8'hc8 || opcode == 8'hcd);
    assign byte_form = !undefined && !two_byte && (opcode == 8'ha4 || opcode == 8'haa);

    assign parent[4:0]   = undefined ? 5'd0 : reg_index;
    assign parent[9:5]   = undefined ? 5'd0 : base_index;
    assign parent[11:10] = byte_form ? 2'd0 : osz;
    assign parent[15:12] = length;
    assign parent[16]    = opsize;
    assign parent[17]    = rep;
    assign parent[18]    = rex_w;
    assign parent[19]    = !undefined && memop;
    assign parent[20]    = byte_form;
    assign parent[52:21] = undefined ? 32'd0 : (has_imm ? imm : disp);

    // ------------------------------------------------------------------------
    // D2 registers
    // ------------------------------------------------------------------------

    always_ff @(posedge gclk) begin
        if (template_load) begin
            tmpl_uop_q  <= tmpl_uop;
            tmpl_slot_q <= slot;
        end
    end

    // reg and base are 0 to 15, so their bit 4 is not stored and reads as 0
    logic [3:0]  parent_reg_q;
    logic [3:0]  parent_base_q;
    logic [42:0] parent_high_q;

    always_ff @(posedge gclk) begin
        if (flow_load) begin
            entry_q       <= entry;
            parent_reg_q  <= parent[3:0];
            parent_base_q <= parent[8:5];
            parent_high_q <= parent[52:10];
        end
    end

    assign parent_q = {parent_high_q, 1'b0, parent_base_q, 1'b0, parent_reg_q};

endmodule
