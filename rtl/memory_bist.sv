// ============================================================================
// memory_bist.sv -- March C- test of the store and queue macros
// ============================================================================

module memory_bist (
    input  logic          clk,
    input  logic          rst,

    // Control and result
    input  logic          bist_start,
    output logic          bist_active,
    output logic          bist_done,
    output logic          bist_pass,
    output logic [13:0]   bist_fail,

    // Store macros
    output logic [7:0]    bist_store_ce,
    output logic          bist_store_we,
    output logic [7:0]    bist_store_addr,
    output logic [63:0]   bist_store_wdata,
    input  logic [511:0]  bist_store_rdata,

    // Queue banks
    output logic          bist_queue_wen,
    output logic          bist_queue_ren,
    output logic [5:0]    bist_queue_addr,
    output logic [63:0]   bist_queue_wdata,
    input  logic [383:0]  bist_queue_rdata
);

    // Targets, in test order
    localparam logic [1:0] STORE_LOW  = 2'd0;
    localparam logic [1:0] STORE_HIGH = 2'd1;
    localparam logic [1:0] QUEUE      = 2'd2;

    // ========================================================================
    // March sequence
    // ========================================================================

    // Elements 0 to 5: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
    logic       running_q;
    logic [1:0] target_q;
    logic       background_q;
    logic [2:0] element_q;
    logic       second_q;
    logic [7:0] address_q;

    // Current operation
    logic       single;
    logic       descending;
    logic       op_write;
    logic       op_one;
    logic [7:0] top;
    logic       last_address;
    logic       last_element;
    logic       step;
    logic [1:0] pattern;

    assign single       = (element_q == 3'd0) | (element_q == 3'd5);
    assign descending   = (element_q == 3'd3) | (element_q == 3'd4);
    assign op_write     = (element_q == 3'd0) | second_q;
    assign top          = (target_q == QUEUE) ? 8'd63 : 8'd255;
    assign last_address = descending ? (address_q == 8'd0) : (address_q == top);
    assign last_element = element_q == 3'd5;
    assign step         = single | second_q;

    // Reads of elements 2 and 4 and writes of elements 1 and 3 use the
    // inverse of the background
    always_comb begin
        if (op_write) begin
            op_one = (element_q == 3'd1) | (element_q == 3'd3);
        end else begin
            op_one = (element_q == 3'd2) | (element_q == 3'd4);
        end
    end

    // Background 0 is all zeros, background 1 is alternating 01b
    assign pattern = {op_one, op_one ^ background_q};

    // Sequence state
    always_ff @(posedge clk) begin
        if (rst) begin
            running_q    <= 1'b0;
            target_q     <= STORE_LOW;
            background_q <= 1'b0;
            element_q    <= 3'd0;
            second_q     <= 1'b0;
            address_q    <= 8'd0;
        end else if (bist_start && !bist_active) begin
            running_q    <= 1'b1;
            target_q     <= STORE_LOW;
            background_q <= 1'b0;
            element_q    <= 3'd0;
            second_q     <= 1'b0;
            address_q    <= 8'd0;
        end else if (running_q && !step) begin
            second_q <= 1'b1;
        end else if (running_q && !last_address) begin
            second_q <= 1'b0;
            if (descending) begin
                address_q <= address_q - 8'd1;
            end else begin
                address_q <= address_q + 8'd1;
            end
        end else if (running_q) begin
            second_q <= 1'b0;

            // Next element starts at the top for the two descending ones
            if (element_q == 3'd2 || element_q == 3'd3) begin
                address_q <= top;
            end else begin
                address_q <= 8'd0;
            end

            if (!last_element) begin
                element_q <= element_q + 3'd1;
            end else begin
                element_q <= 3'd0;
                background_q <= ~background_q;
                if (background_q) begin
                    target_q <= target_q + 2'd1;
                    if (target_q == QUEUE) begin
                        running_q <= 1'b0;
                    end
                end
            end
        end
    end

    // ========================================================================
    // Macro ports
    // ========================================================================

    logic [7:0]  store_ce_q;
    logic        store_we_q;
    logic [7:0]  port_addr_q;
    logic [1:0]  pattern_q;
    logic        queue_wen_q;
    logic        queue_ren_q;
    logic [13:0] issue_check_q;

    // Store macros k and k+4 share way k, low and high rows
    always_ff @(posedge clk) begin
        if (rst || !running_q) begin
            store_ce_q     <= '0;
            store_we_q     <= 1'b0;
            queue_wen_q    <= 1'b0;
            queue_ren_q    <= 1'b0;
            issue_check_q  <= '0;
        end else begin
            store_ce_q[3:0] <= {4{target_q == STORE_LOW}};
            store_ce_q[7:4] <= {4{target_q == STORE_HIGH}};
            store_we_q      <= op_write & (target_q != QUEUE);
            queue_wen_q     <= op_write & (target_q == QUEUE);
            queue_ren_q     <= ~op_write & (target_q == QUEUE);
            issue_check_q[3:0]  <= {4{~op_write & (target_q == STORE_LOW)}};
            issue_check_q[7:4]  <= {4{~op_write & (target_q == STORE_HIGH)}};
            issue_check_q[13:8] <= {6{~op_write & (target_q == QUEUE)}};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            port_addr_q <= '0;
            pattern_q   <= '0;
        end else if (running_q) begin
            port_addr_q <= address_q;
            pattern_q   <= pattern;
        end
    end

    assign bist_store_ce    = store_ce_q;
    assign bist_store_we    = store_we_q;
    assign bist_store_addr  = port_addr_q;
    assign bist_store_wdata = {32{pattern_q}};
    assign bist_queue_wen   = queue_wen_q;
    assign bist_queue_ren   = queue_ren_q;
    assign bist_queue_addr  = port_addr_q[5:0];
    assign bist_queue_wdata = {32{pattern_q}};

    // ========================================================================
    // Compare
    // ========================================================================

    // A read issued at one edge is taken by the macros at the next and
    // compared at the one after. Only macros that were read are compared,
    // because the others drive unknown data.
    logic [13:0] check_q;
    logic [1:0]  expect_q;
    logic [13:0] mismatch;
    logic [13:0] fail_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            check_q  <= '0;
            expect_q <= '0;
        end else begin
            check_q  <= issue_check_q;
            expect_q <= pattern_q;
        end
    end

    // The expected word repeats a two-bit pattern, so the even and the odd
    // bits of each macro are checked by one AND or OR tree each.
    logic [895:0] read_data;

    assign read_data = {bist_queue_rdata, bist_store_rdata};

    for (genvar k = 0; k < 14; k++) begin : compare
        logic [31:0] even;
        logic [31:0] odd;

        for (genvar j = 0; j < 32; j++) begin : split
            assign even[j] = read_data[64*k + 2*j];
            assign odd[j]  = read_data[64*k + 2*j + 1];
        end

        assign mismatch[k] = check_q[k] & ((expect_q[0] ? ~&even : |even) | (expect_q[1] ? ~&odd : |odd));
    end

    // ========================================================================
    // Status
    // ========================================================================

    logic       active_q;
    logic       done_q;
    logic       pass_q;
    logic [2:0] drain_q;

    // The last compare lands in fail_q two edges after the last issue
    logic last_issue;

    assign last_issue = running_q & step & last_address & last_element & background_q & (target_q == QUEUE);

    always_ff @(posedge clk) begin
        if (rst) begin
            drain_q <= '0;
        end else begin
            drain_q <= {drain_q[1:0], last_issue};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            active_q <= 1'b0;
            done_q   <= 1'b0;
            pass_q   <= 1'b0;
            fail_q   <= '0;
        end else if (bist_start && !active_q) begin
            active_q <= 1'b1;
            done_q   <= 1'b0;
            pass_q   <= 1'b0;
            fail_q   <= '0;
        end else begin
            fail_q <= fail_q | mismatch;
            if (drain_q[2]) begin
                active_q <= 1'b0;
                done_q   <= 1'b1;
                pass_q   <= ~|fail_q;
            end
        end
    end

    assign bist_active = active_q;
    assign bist_done   = done_q;
    assign bist_pass   = pass_q;
    assign bist_fail   = fail_q;

endmodule
