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
    output logic [7:0]   opcode2,
    output logic         two_byte,
    output logic [4:0]   reg_index,
    output logic [4:0]   base_index,
    output logic         memop,
    output logic [31:0]  disp,
    output logic [31:0]  imm,
    output logic [10:0]  entry
);

    // Class codes, one-hot
    localparam logic [4:0] CLASS_S  = 5'b00001;
    localparam logic [4:0] CLASS_T2 = 5'b00010;
    localparam logic [4:0] CLASS_T3 = 5'b00100;
    localparam logic [4:0] CLASS_T4 = 5'b01000;
    localparam logic [4:0] CLASS_M  = 5'b10000;

    logic [2:0]  pcount;
    logic        opsize;
    logic        rep;
    logic        rex_w;
    logic        rex_r;
    logic        rex_b;
    logic        too_many_prefixes;
    logic [2:0]  iz_bytes;

    logic [7:0]  window [32];
    logic [7:0]  first_byte;
    logic [7:0]  second_byte;
    logic [7:0]  third_byte;

    logic        one_modrm;
    logic [4:0]  one_class;
    logic [10:0] one_entry;
    logic [2:0]  one_imm_bytes;
    logic        two_modrm;
    logic [4:0]  two_class;
    logic [10:0] two_entry;
    logic [2:0]  two_imm_bytes;

    logic        has_modrm;
    logic [4:0]  class_hot;
    logic [2:0]  imm_bytes;
    logic [7:0]  modrm;
    logic [2:0]  sib_base;
    logic        sib;
    logic [2:0]  disp_bytes;
    logic [4:0]  after_opcode;
    logic [4:0]  disp_position;
    logic [4:0]  imm_position;
    logic [31:0] disp_raw;
    logic [31:0] imm_raw;

    assign pcount            = prefix[2:0];
    assign opsize            = prefix[3];
    assign rep               = prefix[4];
    assign rex_w             = prefix[5];
    assign rex_r             = prefix[6];
    assign rex_b             = prefix[7];
    assign too_many_prefixes = pcount > 3'd4;
    assign iz_bytes          = opsize ? 3'd2 : 3'd4;
    assign osz               = rex_w ? 2'd3 : (opsize ? 2'd1 : 2'd2);

    // ------------------------------------------------------------------------
    // Opcode bytes
    // ------------------------------------------------------------------------

    // Positions past 14 read as zero
    always_comb begin
        for (int b = 0; b < 15; b++) begin
            window[b] = bytes[8*b +: 8];
        end
        for (int b = 15; b < 32; b++) begin
            window[b] = 8'h00;
        end
    end

    assign first_byte  = window[{2'b00, pcount}];
    assign second_byte = window[{2'b00, pcount} + 5'd1];
    assign third_byte  = window[{2'b00, pcount} + 5'd2];

    assign opcode   = first_byte;
    assign opcode2  = second_byte;
    assign two_byte = first_byte == 8'h0f;

    // ------------------------------------------------------------------------
    // One-byte opcodes, ModRM in the second byte
    // ------------------------------------------------------------------------

    always_comb begin
        logic       mod3;
        logic [2:0] n;

        mod3          = second_byte[7:6] == 2'b11;
        n             = second_byte[5:3];
        one_modrm     = 1'b0;
        one_class     = CLASS_M;
        one_entry     = 11'h000;
        one_imm_bytes = 3'd0;

        casez (first_byte)
            // ALU r/m,r and r,r/m
            8'b00???0??: begin
                one_modrm = 1'b1;
                if (first_byte[1] || mod3 || first_byte[5:3] == 3'd7) begin
                    one_class = CLASS_S;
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

            // NOP
            8'h90: begin
                one_class = CLASS_S;
            end

            // MOV r,imm
            8'b10111???: begin
                one_class     = CLASS_S;
                one_imm_bytes = iz_bytes;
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
                    one_class = mod3 ? CLASS_T2 : CLASS_T3;
                end else if (n == 3'd4 || n == 3'd6) begin
                    one_class = mod3 ? CLASS_S : CLASS_T2;
                end
            end

            // String moves and stores
            8'ha4, 8'ha5: begin
                if (rep) begin
                    one_entry = 11'h0c0;
                end else begin
                    one_class = CLASS_T4;
                end
            end
            8'haa, 8'hab: begin
                if (rep) begin
                    one_entry = 11'h100;
                end else begin
                    one_class = CLASS_T2;
                end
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

        mod3          = third_byte[7:6] == 2'b11;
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

            // MOVZX, MOVSX, IMUL, NOP r/m
            8'hb6, 8'hb7, 8'hbe, 8'hbf, 8'haf, 8'h1f: begin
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

    assign class_hot = too_many_prefixes ? CLASS_M : (two_byte ? two_class : one_class);

    assign simple    = present & class_hot[0];
    assign template2 = present & class_hot[1];
    assign template3 = present & class_hot[2];
    assign template4 = present & class_hot[3];
    assign micro     = present & class_hot[4];

    assign entry = too_many_prefixes ? 11'h000 : (two_byte ? two_entry : one_entry);

    // ------------------------------------------------------------------------
    // ModRM, SIB, displacement and immediate
    // ------------------------------------------------------------------------

    assign has_modrm    = two_byte ? two_modrm : one_modrm;
    assign imm_bytes    = two_byte ? two_imm_bytes : one_imm_bytes;
    assign modrm        = two_byte ? third_byte : second_byte;
    assign after_opcode = {2'b00, pcount} + (two_byte ? 5'd2 : 5'd1);

    assign memop = has_modrm & (modrm[7:6] != 2'b11);
    assign sib   = memop & (modrm[2:0] == 3'd4);

    always_comb begin
        if (!has_modrm) begin
            disp_bytes = 3'd0;
        end else if (modrm[7:6] == 2'b01) begin
            disp_bytes = 3'd1;
        end else if (modrm[7:6] == 2'b10 || (modrm[7:6] == 2'b00 && modrm[2:0] == 3'd5)) begin
            disp_bytes = 3'd4;
        end else begin
            disp_bytes = 3'd0;
        end
    end

    assign sib_base      = window[after_opcode + 5'd1][2:0];
    assign disp_position = after_opcode + (sib ? 5'd2 : 5'd1);
    assign imm_position  = has_modrm ? disp_position + {2'b00, disp_bytes} : after_opcode;

    assign disp_raw = {window[disp_position + 5'd3], window[disp_position + 5'd2],
                       window[disp_position + 5'd1], window[disp_position]};
    assign imm_raw  = {window[imm_position + 5'd3], window[imm_position + 5'd2],
                       window[imm_position + 5'd1], window[imm_position]};

    always_comb begin
        case (disp_bytes)
            3'd1:    disp = {{24{disp_raw[7]}}, disp_raw[7:0]};
            3'd4:    disp = disp_raw;
            default: disp = 32'd0;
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

    // Rows without a ModRM byte carry no reg or base
    assign reg_index  = has_modrm ? {1'b0, rex_r, modrm[5:3]} : 5'd0;
    assign base_index = has_modrm ? {1'b0, rex_b, (sib ? sib_base : modrm[2:0])} : 5'd0;

endmodule
