// ============================================================================
// uop_expander.sv -- parent-field substitution and E register, one lane
// ============================================================================

module uop_expander (
    input  logic        gclk,

    input  logic        flow_end,
    input  logic [47:0] body,

    input  logic [4:0]  parent_reg,
    input  logic [4:0]  parent_base,
    input  logic [1:0]  parent_size,
    input  logic [3:0]  parent_ilen,
    input  logic [31:0] parent_pimm,

    output logic [63:0] uop_q
);

    // Line fields
    logic [7:0]  op;
    logic [4:0]  dst;
    logic [4:0]  src1;
    logic [4:0]  src2;
    logic        mem;
    logic [1:0]  size;
    logic        dst_p;
    logic        src1_p;
    logic        src2_p;
    logic        size_p;
    logic        imm_p;
    logic [16:0] imm17;

    assign op     = body[47:40];
    assign dst    = body[39:35];
    assign src1   = body[34:30];
    assign src2   = body[29:25];
    assign mem    = body[24];
    assign size   = body[23:22];
    assign dst_p  = body[21];
    assign src1_p = body[20];
    assign src2_p = body[19];
    assign size_p = body[18];
    assign imm_p  = body[17];
    assign imm17  = body[16:0];

    // Substitution
    logic [63:0] uop;

    assign uop[63]    = flow_end;
    assign uop[62:59] = parent_ilen;
    assign uop[58:51] = op;
    assign uop[50:46] = dst_p ? parent_reg : dst;
    assign uop[45:41] = src1_p ? parent_reg : src1;
    assign uop[40:36] = src2_p ? parent_base : src2;
    assign uop[35]    = mem;
    assign uop[34:33] = size_p ? parent_size : size;
    assign uop[32]    = 1'b1;
    assign uop[31:0]  = imm_p ? parent_pimm : {{15{imm17[16]}}, imm17};

    // E register
    always_ff @(posedge gclk) begin
        uop_q <= uop;
    end

endmodule
