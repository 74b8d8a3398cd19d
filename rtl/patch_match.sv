// ============================================================================
// patch_match.sv -- entry-point patch table, 16 entries
// ============================================================================

module patch_match (
    input  logic        clk,
    input  logic        rst,

    input  logic        patch_we,
    input  logic [3:0]  patch_index,
    input  logic [22:0] patch_wdata,
    output logic [22:0] patch_rdata,

    input  logic [10:0] entry,
    output logic [10:0] start_addr
);

    localparam int ENTRIES = 16;

    // Entry layout: [22] valid, [21:11] match, [10:0] redirect
    logic [22:0] table_q [ENTRIES];

    // ------------------------------------------------------------------------
    // Table
    // ------------------------------------------------------------------------

    // A reset clears whole entries so that read-back is defined.
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
        always_ff @(posedge clk) begin
            if (rst) begin
                table_q[i] <= '0;
            end else if (patch_we && patch_index == i) begin
                table_q[i] <= patch_wdata;
            end
        end
    end

    assign patch_rdata = table_q[patch_index];

    // ------------------------------------------------------------------------
    // Match
    // ------------------------------------------------------------------------

    logic [ENTRIES-1:0] hit;
    logic [ENTRIES-1:0] first;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_hit
        assign hit[i] = table_q[i][22] && table_q[i][21:11] == entry;
    end

    // Lowest-numbered hit wins
    assign first[0] = hit[0];

    for (genvar i = 1; i < ENTRIES; i++) begin : g_first
        assign first[i] = hit[i] && !(|hit[i-1:0]);
    end

    always_comb begin
        start_addr = |hit ? 11'd0 : entry;
        for (int i = 0; i < ENTRIES; i++) begin
            start_addr = start_addr | ({11{first[i]}} & table_q[i][10:0]);
        end
    end

endmodule
