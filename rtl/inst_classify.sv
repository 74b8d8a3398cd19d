// ============================================================================
// inst_classify.sv -- operand fields and class of one instruction
// ============================================================================

module inst_classify (
    input  logic         present,
    input  logic [119:0] bytes,
    input  logic [7:0]   prefix,

    output logic         simple,
    output logic         template2,
    output logic         template3,
    output logic         template4,
    output logic         micro,

    output logic [1:0]   osz,
    output logic [7:0]   opcode,
    output logic         two_byte,
    output logic [4:0]   reg_index,
    output logic [4:0]   base_index,
    output logic         memop,
    output logic [63:0]  operand_bytes,
    output logic [2:0]   disp_bytes,
    output logic [2:0]   imm_bytes,
    output logic [10:0]  entry
);

    // Class codes, one-hot
    localparam logic [4:0] CLASS_S  = 5'b00001;
    localparam logic [4:0] CLASS_T2 = 5'b00010;
    localparam logic [4:0] CLASS_T3 = 5'b00100;
    localparam logic [4:0] CLASS_T4 = 5'b01000;
    localparam logic [4:0] CLASS_M  = 5'b10000;

    logic [2:0]    pcount;
    logic          opsize;
    logic          rep;
    logic          rex_w;
    logic          rex_r;
    logic          rex_b;
    logic          too_many_prefixes;
    logic [2:0]    iz_bytes;
    logic [7:0]    rex_byte;
    logic          rex;
    logic          rex_x;
    logic          segment_fs_gs;
    logic          address_size;
    logic          lock;
    logic          one_unsupported;
    logic          two_unsupported;
    logic          undefined_form;

    logic [151:0]  padded;
    logic [7:0]    instruction [12];
    logic [7:0]    operand [10];
    logic [7:0]    after_address [8];
    logic [7:0]    first_byte;
    logic [7:0]    second_byte;
    logic [1:0]    third_mod;

    logic          one_modrm;
    logic [4:0]    one_class;
    logic [10:0]   one_entry;
    logic [2:0]    one_imm_bytes;
    logic          two_modrm;
    logic [4:0]    two_class;
    logic [10:0]   two_entry;
    logic [2:0]    two_imm_bytes;

    logic          has_modrm;
    logic [4:0]    class_hot;
    logic [7:0]    modrm;
    logic [2:0]    sib_base;
    logic          sib;

    assign pcount            = prefix[2:0];
    assign opsize            = prefix[3];
    assign rep               = prefix[4];
    assign rex_w             = prefix[5];
    assign rex_r             = prefix[6];
    assign rex_b             = prefix[7];
    assign too_many_prefixes = pcount > 3'd4;
    assign iz_bytes          = (opsize && !rex_w) ? 3'd2 : 3'd4;
    assign osz               = rex_w ? 2'd3 : (opsize ? 2'd1 : 2'd2);

    // ------------------------------------------------------------------------
    // Prefix bytes
    // ------------------------------------------------------------------------

    // The summary carries no REX.X, segment, address-size or lock prefix, so
    // those are read from the bytes ahead of the opcode
    always_comb begin
        segment_fs_gs = 1'b0;
        address_size  = 1'b0;
        lock          = 1'b0;
        rex_byte      = 8'h00;
        for (int k = 0; k < 4; k++) begin
            if (pcount > 3'(k)) begin
                segment_fs_gs = segment_fs_gs | (bytes[8*k +: 8] == 8'h64) | (bytes[8*k +: 8] == 8'h65);
                address_size  = address_size  | (bytes[8*k +: 8] == 8'h67);
                lock          = lock          | (bytes[8*k +: 8] == 8'hf0);
            end
            if (pcount == 3'(k + 1)) begin
                rex_byte = bytes[8*k +: 8];
            end
        end
    end

    assign rex   = rex_byte[7:4] == 4'h4;
    assign rex_x = rex & rex_byte[1];

    // ------------------------------------------------------------------------
    // Opcode bytes
    // ------------------------------------------------------------------------

    // Bytes past 14 read as zero. A pcount above 4 makes the instruction
    // undefined, so 5 to 7 shift by 4 like pcount 4.
    assign padded = {32'h0, bytes};

    always_comb begin
        logic       shift4;
        logic       shift2;
        logic       shift1;
        logic [7:0] by4 [15];
        logic [7:0] by2 [13];

        shift4 = pcount[2];
        shift2 = pcount[1] & ~pcount[2];
        shift1 = pcount[0] & ~pcount[2];
        for (int k = 0; k < 15; k++) begin
            by4[k] = shift4 ? padded[8*(k+4) +: 8] : padded[8*k +: 8];
        end
        for (int k = 0; k < 13; k++) begin
            by2[k] = shift2 ? by4[k+2] : by4[k];
        end
        for (int k = 0; k < 12; k++) begin
            instruction[k] = shift1 ? by2[k+1] : by2[k];
        end
    end

    assign first_byte  = instruction[0];
    assign second_byte = instruction[1];
    assign third_mod   = instruction[2][7:6];
    assign two_byte    = first_byte == 8'h0f;

    // The decoders see the last opcode byte and two_byte
    assign opcode = two_byte ? second_byte : first_byte;

    // ------------------------------------------------------------------------
    // One-byte opcodes, ModRM in the second byte
    // ------------------------------------------------------------------------

    always_comb begin
        logic       mod3;
        logic [2:0] n;
        logic       call_rsp;

        mod3          = second_byte[7:6] == 2'b11;
        n             = second_byte[5:3];
        call_rsp      = !rex_b && second_byte[2:0] == 3'd4;
        one_modrm     = 1'b0;
        one_class     = CLASS_M;
        one_entry     = 11'h000;
        one_imm_bytes = 3'd0;

        casez (first_byte)
            // ALU r/m,r and r,r/m
            8'b00???0??: begin
                one_modrm = 1'b1;
                if (first_byte[1] || mod3) begin
                    one_class = CLASS_S;
                end else if (first_byte[5:3] == 3'd7) begin
                    one_class = CLASS_T2;
                end else begin
                    one_class = CLASS_T3;
                end
            end

            // ALU acc,imm
            8'b00???10?: begin
                one_class     = CLASS_S;
                one_imm_bytes = first_byte[0] ? iz_bytes : 3'd1;
            end

            // PUSH r, POP r
            8'b0101????: begin
                one_class = CLASS_S;
            end

            // Jcc rel8
            8'b0111????: begin
                one_class     = CLASS_S;
                one_imm_bytes = 3'd1;
            end

            // Group 1
            8'h80, 8'h81, 8'h83: begin
                one_modrm     = 1'b1;
                one_imm_bytes = (first_byte == 8'h81) ? iz_bytes : 3'd1;
                if (mod3) begin
                    one_class = CLASS_S;
                end else if (n == 3'd7) begin
                    one_class = CLASS_T2;
                end else begin
                    one_class = CLASS_T3;
                end
            end

            // TEST r/m,r and the MOV r/m forms
            8'h84, 8'h85, 8'h88, 8'h89, 8'h8a, 8'h8b: begin
                one_modrm = 1'b1;
                one_class = CLASS_S;
            end

            // LEA, register form undefined
            8'h8d: begin
                one_modrm = 1'b1;
                if (!mod3) begin
                    one_class = CLASS_S;
                end
            end

            // NOP, where 90h with REX.B is XCHG r8,rAX
            8'h90: begin
                if (!rex_b) begin
                    one_class = CLASS_S;
                end
            end

            // MOV r,imm, where REX.W takes an eight-byte immediate
            8'b10111???: begin
                if (!rex_w) begin
                    one_class     = CLASS_S;
                    one_imm_bytes = iz_bytes;
                end
            end

            // RET, LEAVE
            8'hc3, 8'hc9: begin
                one_class = CLASS_T2;
            end

            // MOV r/m,imm
            8'hc7: begin
                one_modrm = 1'b1;
                if (n == 3'd0) begin
                    one_imm_bytes = iz_bytes;
                    one_class     = mod3 ? CLASS_S : CLASS_T2;
                end
            end

            // CALL rel32
            8'he8: begin
                one_class     = CLASS_T2;
                one_imm_bytes = 3'd4;
            end

            // JMP rel32, JMP rel8
            8'he9: begin
                one_class     = CLASS_S;
                one_imm_bytes = 3'd4;
            end
            8'heb: begin
                one_class     = CLASS_S;
                one_imm_bytes = 3'd1;
            end

            // Group 3: TEST r/m,imm, DIV, IDIV
            8'hf7: begin
                one_modrm = 1'b1;
                if (n == 3'd0) begin
                    one_imm_bytes = iz_bytes;
                    one_class     = mod3 ? CLASS_S : CLASS_T2;
                end else if (n == 3'd6) begin
                    one_entry = 11'h040;
                end else if (n == 3'd7) begin
                    one_entry = 11'h080;
                end
            end

            // Group 5: CALL r/m, JMP r/m, PUSH r/m
            8'hff: begin
                one_modrm = 1'b1;
                if (n == 3'd2) begin
                    one_class = (mod3 && !call_rsp) ? CLASS_T2 : CLASS_T3;
                end else if (n == 3'd4 || n == 3'd6) begin
                    one_class = mod3 ? CLASS_S : CLASS_T2;
                end
            end

            // String moves and stores step RSI and RDI by the direction
            // flag, which the decoder cannot see, so every form runs a flow
            8'ha4, 8'ha5: begin
                one_entry = 11'h0c0;
            end
            8'haa, 8'hab: begin
                one_entry = 11'h100;
            end

            // ENTER carries two immediate bytes and one more byte
            8'hc8: begin
                one_entry     = 11'h140;
                one_imm_bytes = 3'd2;
            end

            // INT3, INT
            8'hcc: begin
                one_entry = 11'h180;
            end
            8'hcd: begin
                one_entry     = 11'h180;
                one_imm_bytes = 3'd1;
            end

            default: begin
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Two-byte opcodes, ModRM in the third byte
    // ------------------------------------------------------------------------

    always_comb begin
        logic mod3;

        mod3          = third_mod == 2'b11;
        two_modrm     = 1'b0;
        two_class     = CLASS_M;
        two_entry     = 11'h000;
        two_imm_bytes = 3'd0;

        casez (second_byte)
            // Jcc rel32
            8'b1000????: begin
                two_class     = CLASS_S;
                two_imm_bytes = 3'd4;
            end

            // CMOVcc
            8'b0100????: begin
                two_modrm = 1'b1;
                two_class = CLASS_S;
            end

            // SETcc
            8'b1001????: begin
                two_modrm = 1'b1;
                two_class = mod3 ? CLASS_S : CLASS_T2;
            end

            // MOVZX and MOVSX of a byte, IMUL, NOP r/m
            8'hb6, 8'hbe, 8'haf, 8'h1f: begin
                two_modrm = 1'b1;
                two_class = CLASS_S;
            end

            // CPUID, SYSCALL
            8'ha2: begin
                two_entry = 11'h1c0;
            end
            8'h05: begin
                two_entry = 11'h200;
            end

            default: begin
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Class and entry point
    // ------------------------------------------------------------------------

    assign class_hot = (too_many_prefixes || undefined_form) ? CLASS_M : (two_byte ? two_class : one_class);

    assign simple    = present & class_hot[0];
    assign template2 = present & class_hot[1];
    assign template3 = present & class_hot[2];
    assign template4 = present & class_hot[3];
    assign micro     = present & class_hot[4];

    assign entry = (too_many_prefixes || undefined_form) ? 11'h000 : (two_byte ? two_entry : one_entry);

    // ------------------------------------------------------------------------
    // ModRM, SIB, displacement and immediate
    // ------------------------------------------------------------------------

    assign has_modrm = two_byte ? two_modrm : one_modrm;
    assign imm_bytes = two_byte ? two_imm_bytes : one_imm_bytes;

    always_comb begin
        for (int k = 0; k < 10; k++) begin
            operand[k] = two_byte ? instruction[k+2] : instruction[k+1];
        end
    end

    assign modrm    = operand[0];
    assign memop    = has_modrm & (modrm[7:6] != 2'b11);
    assign sib      = (modrm[7:6] != 2'b11) & (modrm[2:0] == 3'd4);
    assign sib_base = operand[1][2:0];

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            after_address[k] = sib ? operand[k+2] : operand[k+1];
        end
    end

    always_comb begin
        if (!has_modrm) begin
            disp_bytes = 3'd0;
        end else if (modrm[7:6] == 2'b01) begin
            disp_bytes = 3'd1;
        end else if (modrm[7:6] == 2'b10 ||
                     (modrm[7:6] == 2'b00 && (sib ? sib_base == 3'd5 : modrm[2:0] == 3'd5))) begin
            disp_bytes = 3'd4;
        end else begin
            disp_bytes = 3'd0;
        end
    end

    // Displacement and immediate stay raw here and are cut and sign-extended
    // by the decoders, which keeps that work out of the A to D1 cycle
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            operand_bytes[8*k +: 8] = has_modrm ? after_address[k] : operand[k];
        end
    end

    // ------------------------------------------------------------------------
    // Forms the micro-ops cannot state
    // ------------------------------------------------------------------------

    // RIP-relative, absolute and indexed addresses, 32-bit addressing, FS or
    // GS bases, LOCK and the AH to BH registers go to the undefined-opcode
    // flow. Both opcode lengths are checked from their own byte positions and
    // selected last, which keeps the checks beside the row decode on the A
    // to D1 path. NOP r/m never forms its address, and LEA takes no segment
    // base.
    function automatic logic address_unsupported(input logic [7:0] m, input logic [7:0] s, input logic x);
        logic with_sib;

        with_sib = m[2:0] == 3'd4;
        address_unsupported = (m[7:6] != 2'b11) &&
               ((m[7:6] == 2'b00 && (with_sib ? s[2:0] == 3'd5 : m[2:0] == 3'd5)) ||
                (with_sib && (s[5:3] != 3'd4 || x)));
    endfunction

    function automatic logic high_byte(input logic [7:0] m, input logic in_reg, input logic in_rm);
        high_byte = (in_reg && m[5]) || (in_rm && m[7:6] == 2'b11 && m[2]);
    endfunction

    always_comb begin
        logic memory;
        logic lea;
        logic string_op;
        logic byte_reg;
        logic byte_rm;

        memory    = one_modrm && second_byte[7:6] != 2'b11;
        lea       = first_byte == 8'h8d;
        string_op = first_byte == 8'ha4 || first_byte == 8'ha5 || first_byte == 8'haa || first_byte == 8'hab;
        byte_reg  = (first_byte & 8'hc5) == 8'h00 || first_byte == 8'h84 || first_byte == 8'h88 ||
                    first_byte == 8'h8a;
        byte_rm   = byte_reg || first_byte == 8'h80;

        one_unsupported = (memory && (address_unsupported(second_byte, instruction[2], rex_x) ||
                                      address_size || (segment_fs_gs && !lea))) ||
                          (string_op && (address_size || (segment_fs_gs && !first_byte[3]))) ||
                          (one_modrm && !rex && high_byte(second_byte, byte_reg, byte_rm));
    end

    always_comb begin
        logic memory;
        logic byte_rm;

        memory  = two_modrm && instruction[2][7:6] != 2'b11 && second_byte != 8'h1f;
        byte_rm = second_byte[7:4] == 4'h9 || second_byte == 8'hb6 || second_byte == 8'hbe;

        two_unsupported = (memory && (address_unsupported(instruction[2], instruction[3], rex_x) ||
                                      address_size || segment_fs_gs)) ||
                          (two_modrm && !rex && high_byte(instruction[2], 1'b0, byte_rm));
    end

    assign undefined_form = lock || (two_byte ? two_unsupported : one_unsupported);

    // Rows without a ModRM byte carry no reg or base
    assign reg_index  = has_modrm ? {1'b0, rex_r, modrm[5:3]} : 5'd0;
    assign base_index = has_modrm ? {1'b0, rex_b, (sib ? sib_base : modrm[2:0])} : 5'd0;

endmodule
