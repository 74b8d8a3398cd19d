// ============================================================================
// simple_decoder.sv -- one-micro-op decoder and its D2 registers
// ============================================================================

module simple_decoder (
    input  logic        gclk,
    input  logic        load,

    input  logic [7:0]  opcode,
    input  logic        two_byte,
    input  logic [4:0]  reg_index,
    input  logic [4:0]  base_index,
    input  logic        memop,
    input  logic [31:0] value,
    input  logic [2:0]  value_bytes,
    input  logic [3:0]  length,
    input  logic [1:0]  osz,
    input  logic        rex_b,
    input  logic [2:0]  slot,

    output logic [63:0] uop_q,
    output logic [2:0]  slot_q
);

    // Operations
    localparam logic [7:0] OP_NOP    = 8'h00;
    localparam logic [7:0] OP_ALU    = 8'h10;
    localparam logic [7:0] OP_TEST   = 8'h18;
    localparam logic [7:0] OP_MOV    = 8'h20;
    localparam logic [7:0] OP_MOVI   = 8'h21;
    localparam logic [7:0] OP_LEA    = 8'h22;
    localparam logic [7:0] OP_MOVZX  = 8'h23;
    localparam logic [7:0] OP_MOVSX  = 8'h24;
    localparam logic [7:0] OP_IMUL   = 8'h27;
    localparam logic [7:0] OP_LOAD   = 8'h30;
    localparam logic [7:0] OP_STORE  = 8'h31;
    localparam logic [7:0] OP_PUSH   = 8'h32;
    localparam logic [7:0] OP_POP    = 8'h33;
    localparam logic [7:0] OP_JCC    = 8'h40;
    localparam logic [7:0] OP_CMOVCC = 8'h50;
    localparam logic [7:0] OP_SETCC  = 8'h60;
    localparam logic [7:0] OP_JMP    = 8'h70;
    localparam logic [7:0] OP_JMPI   = 8'h71;

    logic [4:0]  opcode_reg;
    logic [2:0]  alu;
    logic [1:0]  byte_size;
    logic [1:0]  stack_size;

    logic [7:0]  op;
    logic [4:0]  dst;
    logic [4:0]  src1;
    logic [4:0]  src2;
    logic        mem;
    logic [1:0]  size;
    logic [31:0] imm;
    logic [31:0] imm_field;

    // Operand terms
    assign opcode_reg = {1'b0, rex_b, opcode[2:0]};
    assign alu        = opcode[5:3];
    assign byte_size  = opcode[0] ? osz : 2'd0;
    assign stack_size = (osz == 2'd1) ? 2'd1 : 2'd3;

    always_comb begin
        case (value_bytes)
            3'd1:    imm = {{24{value[7]}}, value[7:0]};
            3'd2:    imm = {{16{value[15]}}, value[15:0]};
            3'd4:    imm = value;
            default: imm = 32'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Instruction table, simple rows
    // ------------------------------------------------------------------------

    // A simple instruction has a displacement or an immediate but never both,
    // so either one arrives on value, starting at its first byte. A register
    // or memory operand always lands in src2 as base_index with mem = memop,
    // because the register form has neither SIB nor displacement.
    always_comb begin
        op    = OP_NOP;
        dst   = 5'd0;
        src1  = 5'd0;
        src2  = 5'd0;
        mem   = 1'b0;
        size  = osz;
        imm_field = 32'd0;

        if (two_byte) begin
            casez (opcode)
                // Jcc rel32
                8'b1000????: begin
                    op    = OP_JCC | {4'h0, opcode[3:0]};
                    imm_field = imm;
                    size  = 2'd3;
                end

                // CMOVcc
                8'b0100????: begin
                    op    = OP_CMOVCC | {4'h0, opcode[3:0]};
                    dst   = reg_index;
                    src1  = reg_index;
                    src2  = base_index;
                    mem   = memop;
                    imm_field = imm;
                end

                // SETcc, register form
                8'b1001????: begin
                    op   = OP_SETCC | {4'h0, opcode[3:0]};
                    dst  = base_index;
                    size = 2'd0;
                end

                // MOVZX, MOVSX of a byte
                8'hb6, 8'hbe: begin
                    op    = opcode[3] ? OP_MOVSX : OP_MOVZX;
                    dst   = reg_index;
                    src1  = memop ? 5'd0 : base_index;
                    src2  = memop ? base_index : 5'd0;
                    mem   = memop;
                    imm_field = imm;
                end

                // IMUL r,r/m
                8'haf: begin
                    op    = OP_IMUL;
                    dst   = reg_index;
                    src1  = reg_index;
                    src2  = base_index;
                    mem   = memop;
                    imm_field = imm;
                end

                default: begin
                end
            endcase
        end else begin
            casez (opcode)
                // ALU r/m,r and r,r/m
                8'b00???0??: begin
                    op   = OP_ALU | {5'h00, alu};
                    size = byte_size;
                    if (opcode[1]) begin
                        dst   = reg_index;
                        src1  = reg_index;
                        src2  = base_index;
                        mem   = memop;
                        imm_field = imm;
                    end else begin
                        dst   = base_index;
                        src1  = base_index;
                        src2  = reg_index;
                    end
                end

                // ALU acc,imm
                8'b00???10?: begin
                    op    = OP_ALU | {5'h00, alu};
                    imm_field = imm;
                    size  = byte_size;
                end

                // PUSH r
                8'b01010???: begin
                    op   = OP_PUSH;
                    src1 = opcode_reg;
                    size = stack_size;
                end

                // POP r
                8'b01011???: begin
                    op   = OP_POP;
                    dst  = opcode_reg;
                    size = stack_size;
                end

                // Jcc rel8
                8'b0111????: begin
                    op    = OP_JCC | {4'h0, opcode[3:0]};
                    imm_field = imm;
                    size  = 2'd3;
                end

                // Group 1, register form
                8'h80, 8'h81, 8'h83: begin
                    op    = OP_ALU | {5'h00, reg_index[2:0]};
                    dst   = base_index;
                    src1  = base_index;
                    imm_field = imm;
                    size  = opcode[0] ? osz : 2'd0;
                end

                // TEST r/m,r
                8'h84, 8'h85: begin
                    op    = OP_TEST;
                    src1  = reg_index;
                    src2  = base_index;
                    mem   = memop;
                    imm_field = imm;
                    size  = byte_size;
                end

                // MOV r/m,r
                8'h88, 8'h89: begin
                    size = byte_size;
                    if (memop) begin
                        op    = OP_STORE;
                        src1  = reg_index;
                        src2  = base_index;
                        mem   = 1'b1;
                        imm_field = imm;
                    end else begin
                        op   = OP_MOV;
                        dst  = base_index;
                        src1 = reg_index;
                    end
                end

                // MOV r,r/m
                8'h8a, 8'h8b: begin
                    size = byte_size;
                    if (memop) begin
                        op    = OP_LOAD;
                        dst   = reg_index;
                        src2  = base_index;
                        mem   = 1'b1;
                        imm_field = imm;
                    end else begin
                        op   = OP_MOV;
                        dst  = reg_index;
                        src1 = base_index;
                    end
                end

                // LEA
                8'h8d: begin
                    op    = OP_LEA;
                    dst   = reg_index;
                    src2  = base_index;
                    imm_field = imm;
                end

                // MOV r,imm
                8'b10111???: begin
                    op    = OP_MOVI;
                    dst   = opcode_reg;
                    imm_field = imm;
                end

                // MOV r/m,imm, register form
                8'hc7: begin
                    op    = OP_MOVI;
                    dst   = base_index;
                    imm_field = imm;
                end

                // JMP rel32, JMP rel8
                8'he9, 8'heb: begin
                    op    = OP_JMP;
                    imm_field = imm;
                    size  = 2'd3;
                end

                // TEST r/m,imm, register form
                8'hf7: begin
                    op    = OP_TEST;
                    src1  = base_index;
                    imm_field = imm;
                end

                // JMP r/m and PUSH r/m, register form
                8'hff: begin
                    op   = (reg_index[2:0] == 3'd4) ? OP_JMPI : OP_PUSH;
                    src1 = base_index;
                    size = (reg_index[2:0] == 3'd4) ? 2'd3 : stack_size;
                end

                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // D2 registers
    // ------------------------------------------------------------------------

    // Register numbers arrive as 0 to 15, so bit 4 of dst, src1 and src2 is
    // not stored and reads as 0.
    logic [3:0]  length_q;
    logic [7:0]  op_q;
    logic [3:0]  dst_q;
    logic [3:0]  src1_q;
    logic [3:0]  src2_q;
    logic        mem_q;
    logic [1:0]  size_q;
    logic [31:0] imm_q;

    always_ff @(posedge gclk) begin
        if (load) begin
            length_q <= length;
            op_q     <= op;
            dst_q    <= dst[3:0];
            src1_q   <= src1[3:0];
            src2_q   <= src2[3:0];
            mem_q    <= mem;
            size_q   <= size;
            imm_q    <= imm_field;
            slot_q   <= slot;
        end
    end

    assign uop_q = {1'b1, length_q, op_q, 1'b0, dst_q, 1'b0, src1_q, 1'b0, src2_q, mem_q, size_q, 1'b0, imm_q};

endmodule
