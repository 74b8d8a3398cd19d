// ============================================================================
// microcode_store.sv -- eight store macros and their three users
// ============================================================================

module microcode_store (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic [7:0]   read_enable,
    input  logic [31:0]  read_addr,
    output logic [255:0] read_data,

    input  logic         store_req,
    input  logic         store_write,
    input  logic [10:0]  store_addr,
    input  logic [63:0]  store_wdata,
    output logic         store_ack,
    output logic [63:0]  store_rdata,

    input  logic         bist_active,
    input  logic [7:0]   bist_store_ce,
    input  logic         bist_store_we,
    input  logic [7:0]   bist_store_addr,
    input  logic [63:0]  bist_store_wdata,
    output logic [511:0] bist_store_rdata
);

    // ------------------------------------------------------------------------
    // Macro pins
    // ------------------------------------------------------------------------

    // Macro k is way k mod 4, rows 256 to 511 for k of 4 and above. Both
    // macros of a way share their address pins. BIST has priority, then the
    // control port, then the sequencer, whose pins pass last to keep the
    // next-address loop short.
    logic [7:0]  macro_enable;
    logic        macro_write;
    logic [7:0]  way_addr [4];
    logic [63:0] macro_wdata;
    logic [63:0] macro_rdata [8];

    for (genvar w = 0; w < 4; w++) begin : g_way
        always_comb begin
            if (bist_active) begin
                way_addr[w] = bist_store_addr;
            end else if (store_req) begin
                way_addr[w] = store_addr[9:2];
            end else begin
                way_addr[w] = read_addr[8*w +: 8];
            end
        end
    end

    for (genvar k = 0; k < 8; k++) begin : g_enable
        localparam int WAY  = k % 4;
        localparam bit HIGH = k >= 4;

        always_comb begin
            if (bist_active) begin
                macro_enable[k] = bist_store_ce[k];
            end else if (store_req) begin
                macro_enable[k] = store_addr[1:0] == 2'(WAY) && store_addr[10] == HIGH;
            end else begin
                macro_enable[k] = read_enable[k];
            end
        end
    end

    assign macro_write = bist_active ? bist_store_we : store_req & store_write;
    assign macro_wdata = bist_active ? bist_store_wdata : store_wdata;

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    for (genvar k = 0; k < 8; k++) begin : g_macro
        store_ram u_ram (
            .clk     (clk),
            .scan_en (scan_en),
            .enable  (macro_enable[k]),
            .write   (macro_write),
            .addr    (way_addr[k % 4]),
            .wdata   (macro_wdata),
            .rdata   (macro_rdata[k])
        );

        assign bist_store_rdata[64*k +: 64] = macro_rdata[k];
    end

    // ------------------------------------------------------------------------
    // Sequencer read data
    // ------------------------------------------------------------------------

    // Half of each way read at the last sequencer edge
    logic [3:0] half_q;

    for (genvar w = 0; w < 4; w++) begin : g_half
        always_ff @(posedge clk) begin
            if (read_enable[w] | read_enable[w + 4]) begin
                half_q[w] <= read_enable[w + 4];
            end
        end
    end

    for (genvar w = 0; w < 4; w++) begin : g_read
        assign read_data[64*w +: 64] = half_q[w] ? macro_rdata[w + 4] : macro_rdata[w];
    end

    // ------------------------------------------------------------------------
    // Control-port access
    // ------------------------------------------------------------------------

    // The line is read straight off the macro in the acknowledge cycle.
    logic       store_ack_q;
    logic [2:0] store_macro_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            store_ack_q <= 1'b0;
        end else begin
            store_ack_q <= store_req;
        end
    end

    always_ff @(posedge clk) begin
        if (store_req) begin
            store_macro_q <= {store_addr[10], store_addr[1:0]};
        end
    end

    assign store_ack   = store_ack_q;
    assign store_rdata = macro_rdata[store_macro_q];

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // Four-macro rule and one user at a time
    always @(posedge clk) begin
        if (!rst && !scan_en) begin
            assert ($countones(macro_enable) <= 4);
            assert (!(|read_enable && (store_req || bist_active)));
            assert (!(store_req && bist_active));
        end
    end

endmodule
