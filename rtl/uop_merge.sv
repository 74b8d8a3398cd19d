// ============================================================================
// uop_merge.sv -- merge crossbar into the six M1 slots
// ============================================================================

module uop_merge #(
    parameter int SIMPLE_DECODERS = 5
) (
    input  logic                          clk,
    input  logic                          merge_gclk,
    input  logic                          rst,
    input  logic                          bf_flush,
    input  logic                          bist_active,

    input  logic [3:0]                    e_valid_q,
    input  logic [255:0]                  e_uop_q,

    input  logic                          d2_go,
    input  logic [SIMPLE_DECODERS-1:0]    d2_simple_valid,
    input  logic [64*SIMPLE_DECODERS-1:0] d2_simple_uop,
    input  logic [3*SIMPLE_DECODERS-1:0]  d2_simple_slot,
    input  logic [3:0]                    d2_tmpl_valid,
    input  logic [255:0]                  d2_tmpl_uop,
    input  logic [2:0]                    d2_tmpl_slot,

    output logic [5:0]                    m1_valid_q,
    output logic [383:0]                  m1_uop_q,
    output logic                          merge_active
);

    // Simple decoders, then the complex decoder, then four expander lanes
    localparam int COMPLEX = SIMPLE_DECODERS;
    localparam int LANE0   = SIMPLE_DECODERS + 1;
    localparam int SOURCES = SIMPLE_DECODERS + 5;

    logic                flush_q;
    logic                take_e;
    logic                take_d2;
    logic [SOURCES-1:0]  source_valid;
    logic [2:0]          source_slot [SOURCES];
    logic [63:0]         source_uop [SOURCES];
    logic [SOURCES-1:0]  select [6];
    logic [5:0]          slot_valid;
    logic [383:0]        slot_uop;

    // ------------------------------------------------------------------------
    // Sources
    // ------------------------------------------------------------------------

    // E and a D2 pass never meet, since a running flow holds D2
    assign take_e  = e_valid_q[0] & ~flush_q;
    assign take_d2 = d2_go & ~e_valid_q[0] & ~flush_q;

    always_comb begin
        for (int j = 0; j < SIMPLE_DECODERS; j++) begin
            source_valid[j] = take_d2 & d2_simple_valid[j];
            source_slot[j]  = d2_simple_slot[3*j +: 3];
            source_uop[j]   = d2_simple_uop[64*j +: 64];
        end

        source_valid[COMPLEX] = take_d2 & d2_tmpl_valid[0];
        source_slot[COMPLEX]  = d2_tmpl_slot;
        source_uop[COMPLEX]   = d2_tmpl_uop[63:0];

        // Expander lanes carry E lanes 0 to 3 or template micro-ops 1 to 3
        for (int m = 0; m < 4; m++) begin
            if (take_e) begin
                source_valid[LANE0+m] = e_valid_q[m];
                source_slot[LANE0+m]  = 3'(m);
                source_uop[LANE0+m]   = e_uop_q[64*m +: 64];
            end else if (m < 3) begin
                source_valid[LANE0+m] = take_d2 & d2_tmpl_valid[m+1];
                source_slot[LANE0+m]  = d2_tmpl_slot + 3'(m + 1);
                source_uop[LANE0+m]   = d2_tmpl_uop[64*(m+1) +: 64];
            end else begin
                source_valid[LANE0+m] = 1'b0;
                source_slot[LANE0+m]  = 3'd0;
                source_uop[LANE0+m]   = e_uop_q[64*m +: 64];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Crossbar
    // ------------------------------------------------------------------------

    always_comb begin
        for (int s = 0; s < 6; s++) begin
            slot_valid[s]          = 1'b0;
            slot_uop[64*s +: 64]   = 64'd0;
            for (int j = 0; j < SOURCES; j++) begin
                select[s][j]         = source_valid[j] & (source_slot[j] == 3'(s));
                slot_valid[s]        = slot_valid[s] | select[s][j];
                slot_uop[64*s +: 64] = slot_uop[64*s +: 64] | ({64{select[s][j]}} & source_uop[j]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // M1 registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        flush_q <= bf_flush;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            m1_valid_q <= 6'd0;
        end else begin
            m1_valid_q <= slot_valid;
        end
    end

    always_ff @(posedge merge_gclk) begin
        if (take_e | take_d2) begin
            m1_uop_q <= slot_uop;
        end
    end

    // Root gate for M1, M2 and the bank write clocks
    assign merge_active = e_valid_q[0] | (|d2_simple_valid) | d2_tmpl_valid[0] | m1_valid_q[0] | bist_active;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    assert property (@(posedge clk) disable iff (rst) !(e_valid_q[0] && d2_go));

    for (genvar s = 0; s < 6; s++) begin : g_slot_check
        assert property (@(posedge clk) disable iff (rst) (select[s] & (select[s] - 1'b1)) == '0);
    end

    assert property (@(posedge clk) disable iff (rst) ((m1_valid_q + 6'd1) & m1_valid_q) == 6'd0);

endmodule
