// ============================================================================
// control_port.sv -- AHB-Lite slave, control registers and resets
// ============================================================================

module control_port (
    // Clocks and resets
    input  logic         clk,
    input  logic         control_clk,
    input  logic         fab_clk,
    input  logic         core_rst_n,
    input  logic         fab_rst_n,
    // verilator lint_off SYNCASYNCNET
    output logic         rst,
    // verilator lint_on SYNCASYNCNET

    // AHB-Lite slave
    input  logic         hsel,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [2:0]   hburst,
    input  logic [3:0]   hprot,
    input  logic         hmastlock,
    // verilator lint_on UNUSEDSIGNAL
    input  logic         hready,
    input  logic [31:0]  hwdata,
    output logic         hreadyout,
    output logic         hresp,
    output logic [31:0]  hrdata,

    // Decode and queue
    output logic         decode_enable,
    input  logic         block_empty,
    input  logic [5:0]   credit_count,

    // Microcode store
    output logic         store_req,
    output logic         store_write,
    output logic [10:0]  store_addr,
    output logic [63:0]  store_wdata,
    input  logic         store_ack,
    input  logic [63:0]  store_rdata,

    // Patch table
    output logic         patch_we,
    output logic [3:0]   patch_index,
    output logic [22:0]  patch_wdata,
    input  logic [22:0]  patch_rdata,

    // BIST
    output logic         bist_start,
    input  logic         bist_busy,
    input  logic         bist_done,
    input  logic         bist_pass,
    input  logic [13:0]  bist_fail,

    // Root gate enable
    output logic         control_active
);

    // ========================================================================
    // Resets
    // ========================================================================

    // verilator lint_off SYNCASYNCNET
    logic fab_rst;
    // verilator lint_on SYNCASYNCNET
    logic core_rst_fab;
    logic fab_rst_core;

    // Own domains
    reset_sync u_core_reset (
        .clk   (clk),
        .rst_n (core_rst_n),
        .rst   (rst)
    );

    reset_sync u_fab_reset (
        .clk   (fab_clk),
        .rst_n (fab_rst_n),
        .rst   (fab_rst)
    );

    // Copies in the other domain
    reset_sync #(
        .EXTRA_STAGES (2)
    ) u_core_reset_fab (
        .clk   (fab_clk),
        .rst_n (core_rst_n),
        .rst   (core_rst_fab)
    );

    reset_sync #(
        .EXTRA_STAGES (2)
    ) u_fab_reset_core (
        .clk   (clk),
        .rst_n (fab_rst_n),
        .rst   (fab_rst_core)
    );

    // Each end of the handshake clears its toggle a little after its own reset
    // asserts: one fab_clk edge on the fabric side, two clk edges on the core
    // side. The change then reaches the other end no earlier than that end's
    // copy of the reset, so it is never taken for a request or an acknowledge.
    logic       fab_rst_delay_q;
    logic [1:0] core_rst_delay_q;

    always_ff @(posedge fab_clk) begin
        fab_rst_delay_q <= fab_rst;
    end

    always_ff @(posedge clk) begin
        core_rst_delay_q <= {core_rst_delay_q[0], rst};
    end

    // Handshake held while either reset is asserted
    logic fab_link_rst;
    logic core_link_rst;

    assign fab_link_rst  = fab_rst_delay_q | core_rst_fab;
    assign core_link_rst = core_rst_delay_q[1] | fab_rst_core;

    // Crossing
    logic        req_toggle_q;
    logic        req_sync;
    logic        ack_toggle_q;
    logic        ack_sync;
    logic        resp_error_q;
    logic [31:0] resp_data_q;

    // ========================================================================
    // Fabric side
    // ========================================================================

    localparam logic [1:0] FAB_READY = 2'd0;
    localparam logic [1:0] FAB_DATA  = 2'd1;
    localparam logic [1:0] FAB_WAIT  = 2'd2;
    localparam logic [1:0] FAB_ERROR = 2'd3;

    logic [1:0]  fab_state_q;
    logic        hreadyout_q;
    logic        hresp_q;
    logic [31:0] hrdata_q;
    logic [4:0]  fab_index_q;
    logic        fab_write_q;
    logic [31:0] fab_wdata_q;

    // Address decode
    logic take;
    logic in_map;
    logic access_ok;

    assign take      = hsel & hready & htrans[1] & hreadyout_q;
    assign in_map    = (haddr[11:7] == 5'd0) & (haddr[6] | (haddr[5:2] <= 4'd8));
    assign access_ok = (hsize == 3'd2) & (haddr[1:0] == 2'd0) & in_map & ~core_rst_fab;

    // Transfer state and response
    always_ff @(posedge fab_clk) begin
        if (fab_rst) begin
            fab_state_q <= FAB_READY;
            hreadyout_q <= 1'b0;
            hresp_q     <= 1'b0;
        end else begin
            case (fab_state_q)
                FAB_READY: begin
                    if (take && access_ok) begin
                        fab_state_q <= FAB_DATA;
                        hreadyout_q <= 1'b0;
                        hresp_q     <= 1'b0;
                    end else if (take) begin
                        fab_state_q <= FAB_ERROR;
                        hreadyout_q <= 1'b0;
                        hresp_q     <= 1'b1;
                    end else begin
                        hreadyout_q <= 1'b1;
                        hresp_q     <= 1'b0;
                    end
                end

                FAB_DATA: begin
                    if (fab_link_rst) begin
                        fab_state_q <= FAB_ERROR;
                        hresp_q     <= 1'b1;
                    end else begin
                        fab_state_q <= FAB_WAIT;
                    end
                end

                FAB_WAIT: begin
                    if (fab_link_rst || (ack_sync == req_toggle_q && resp_error_q)) begin
                        fab_state_q <= FAB_ERROR;
                        hresp_q     <= 1'b1;
                    end else if (ack_sync == req_toggle_q) begin
                        fab_state_q <= FAB_READY;
                        hreadyout_q <= 1'b1;
                    end
                end

                default: begin
                    fab_state_q <= FAB_READY;
                    hreadyout_q <= 1'b1;
                end
            endcase
        end
    end

    // Read data, loaded when the acknowledge returns
    always_ff @(posedge fab_clk) begin
        if (fab_rst) begin
            hrdata_q <= '0;
        end else if (fab_state_q == FAB_WAIT && ack_sync == req_toggle_q && !fab_link_rst && !fab_write_q) begin
            hrdata_q <= resp_data_q;
        end
    end

    // Held request
    always_ff @(posedge fab_clk) begin
        if (take) begin
            fab_index_q <= haddr[6:2];
            fab_write_q <= hwrite;
        end
    end

    always_ff @(posedge fab_clk) begin
        if (fab_state_q == FAB_DATA && fab_write_q) begin
            fab_wdata_q <= hwdata;
        end
    end

    // Request toggle
    always_ff @(posedge fab_clk) begin
        if (fab_link_rst) begin
            req_toggle_q <= 1'b0;
        end else if (fab_state_q == FAB_DATA && !fab_rst) begin
            req_toggle_q <= ~req_toggle_q;
        end
    end

    sync_cell u_ack_sync (
        .clk      (fab_clk),
        .rst      (fab_rst),
        .data_in  (ack_toggle_q),
        .data_out (ack_sync)
    );

    // A reset of the fabric side forces both outputs at once, ahead of the
    // registers, so that hreadyout is low for as long as the reset is.
    assign hreadyout = hreadyout_q & ~fab_rst;
    assign hresp     = hresp_q & ~fab_rst;
    assign hrdata    = hrdata_q;

    // ========================================================================
    // Core side
    // ========================================================================

    localparam logic [1:0] CORE_IDLE  = 2'd0;
    localparam logic [1:0] CORE_EXEC  = 2'd1;
    localparam logic [1:0] CORE_STORE = 2'd2;

    logic [1:0]  core_state_q;
    logic [4:0]  request_index_q;
    logic        request_write_q;
    logic [31:0] request_wdata_q;
    logic        decode_enable_q;
    logic [10:0] store_addr_q;
    logic [63:0] holding_q;
    logic        store_req_q;
    logic        store_write_q;
    logic        patch_we_q;
    logic        bist_start_q;

    sync_cell u_req_sync (
        .clk      (clk),
        .rst      (rst),
        .data_in  (req_toggle_q),
        .data_out (req_sync)
    );

    // Request capture
    logic pending;

    assign pending = (req_sync != ack_toggle_q) & ~core_link_rst;

    always_ff @(posedge clk) begin
        if (core_state_q == CORE_IDLE && pending) begin
            request_index_q <= fab_index_q;
            request_write_q <= fab_write_q;
            request_wdata_q <= fab_wdata_q;
        end
    end

    // Register select
    logic select_ctrl;
    logic select_status;
    logic select_store_addr;
    logic select_store_lo;
    logic select_store_hi;
    logic select_store_cmd;
    logic select_bist_ctrl;
    logic select_bist_fail;
    logic select_credits;
    logic select_patch;

    assign select_patch      = request_index_q[4];
    assign select_ctrl       = ~request_index_q[4] & (request_index_q[3:0] == 4'd0);
    assign select_status     = ~request_index_q[4] & (request_index_q[3:0] == 4'd1);
    assign select_store_addr = ~request_index_q[4] & (request_index_q[3:0] == 4'd2);
    assign select_store_lo   = ~request_index_q[4] & (request_index_q[3:0] == 4'd3);
    assign select_store_hi   = ~request_index_q[4] & (request_index_q[3:0] == 4'd4);
    assign select_store_cmd  = ~request_index_q[4] & (request_index_q[3:0] == 4'd5);
    assign select_bist_ctrl  = ~request_index_q[4] & (request_index_q[3:0] == 4'd6);
    assign select_bist_fail  = ~request_index_q[4] & (request_index_q[3:0] == 4'd7);
    assign select_credits    = ~request_index_q[4] & (request_index_q[3:0] == 4'd8);

    // Access rules
    logic store_port_free;
    logic command;
    logic refuse;
    logic accept_write;
    logic store_command;
    logic exec_done;
    logic store_done;

    assign store_port_free = ~decode_enable_q & block_empty & ~bist_busy;
    assign command         = request_write_q & select_store_cmd & (request_wdata_q[1:0] != 2'd0);

    assign refuse = (command & ~store_port_free)
                  | (request_write_q & select_ctrl & request_wdata_q[0] & bist_busy)
                  | (request_write_q & select_bist_ctrl & request_wdata_q[0] & ~store_port_free)
                  | (request_write_q & select_patch & ~store_port_free);

    assign accept_write  = (core_state_q == CORE_EXEC) & request_write_q & ~refuse;
    assign store_command = accept_write & command;
    assign exec_done     = (core_state_q == CORE_EXEC) & ~store_command;
    assign store_done    = (core_state_q == CORE_STORE) & store_ack;

    // Read data
    logic [31:0] read_data;

    always_comb begin
        read_data = '0;
        if (select_patch) begin
            read_data[31]    = patch_rdata[22];
            read_data[26:16] = patch_rdata[21:11];
            read_data[10:0]  = patch_rdata[10:0];
        end else if (select_ctrl) begin
            read_data[0] = decode_enable_q;
        end else if (select_status) begin
            read_data[3:0] = {bist_pass, bist_done, bist_busy, block_empty};
        end else if (select_store_addr) begin
            read_data[10:0] = store_addr_q;
        end else if (select_store_lo) begin
            read_data = holding_q[31:0];
        end else if (select_store_hi) begin
            read_data = holding_q[63:32];
        end else if (select_bist_ctrl) begin
            read_data[2:0] = {bist_pass, bist_done, bist_busy};
        end else if (select_bist_fail) begin
            read_data[13:0] = bist_fail;
        end else if (select_credits) begin
            read_data[5:0] = credit_count;
        end
    end

    // Access sequence
    always_ff @(posedge clk) begin
        if (rst) begin
            core_state_q <= CORE_IDLE;
        end else begin
            case (core_state_q)
                CORE_IDLE: begin
                    if (pending) begin
                        core_state_q <= CORE_EXEC;
                    end
                end

                CORE_EXEC: begin
                    if (store_command) begin
                        core_state_q <= CORE_STORE;
                    end else begin
                        core_state_q <= CORE_IDLE;
                    end
                end

                CORE_STORE: begin
                    if (store_ack) begin
                        core_state_q <= CORE_IDLE;
                    end
                end

                default: begin
                    core_state_q <= CORE_IDLE;
                end
            endcase
        end
    end

    // Response and acknowledge toggle
    always_ff @(posedge clk) begin
        if (exec_done) begin
            resp_data_q  <= read_data;
            resp_error_q <= refuse;
        end else if (store_done) begin
            resp_error_q <= 1'b0;
        end
    end

    // An access caught by a handshake reset still finishes its own work. It
    // ends within four cycles, well inside the shortest handshake reset, so
    // its acknowledge is always absorbed by the reset and never sent late.
    always_ff @(posedge clk) begin
        if (core_link_rst) begin
            ack_toggle_q <= 1'b0;
        end else if (exec_done || store_done) begin
            ack_toggle_q <= ~ack_toggle_q;
        end
    end

    // ========================================================================
    // Core registers
    // ========================================================================

    // Decode enable
    always_ff @(posedge clk) begin
        if (rst) begin
            decode_enable_q <= 1'b0;
        end else if (accept_write && select_ctrl) begin
            decode_enable_q <= request_wdata_q[0];
        end
    end

    // Store line address
    always_ff @(posedge clk) begin
        if (rst) begin
            store_addr_q <= '0;
        end else if (accept_write && select_store_addr) begin
            store_addr_q <= request_wdata_q[10:0];
        end else if (store_done) begin
            store_addr_q <= store_addr_q + 11'd1;
        end
    end

    // Holding register, on the control root gate
    always_ff @(posedge control_clk) begin
        if (rst) begin
            holding_q <= '0;
        end else if (accept_write && select_store_lo) begin
            holding_q[31:0] <= request_wdata_q;
        end else if (accept_write && select_store_hi) begin
            holding_q[63:32] <= request_wdata_q;
        end else if (store_done && !store_write_q) begin
            holding_q <= store_rdata;
        end
    end

    // Store request
    always_ff @(posedge clk) begin
        if (rst) begin
            store_req_q   <= 1'b0;
            store_write_q <= 1'b0;
        end else begin
            store_req_q <= store_command;
            if (store_command) begin
                store_write_q <= request_wdata_q[0];
            end
        end
    end

    // Patch write and BIST start
    always_ff @(posedge clk) begin
        if (rst) begin
            patch_we_q   <= 1'b0;
            bist_start_q <= 1'b0;
        end else begin
            patch_we_q   <= accept_write & select_patch;
            bist_start_q <= accept_write & select_bist_ctrl & request_wdata_q[0];
        end
    end

    // ========================================================================
    // Core outputs
    // ========================================================================

    assign decode_enable = decode_enable_q;
    assign store_req     = store_req_q;
    assign store_write   = store_write_q;
    assign store_addr    = store_addr_q;
    assign store_wdata   = holding_q;
    assign patch_we      = patch_we_q;
    assign patch_index   = request_index_q[3:0];
    assign patch_wdata   = {request_wdata_q[31], request_wdata_q[26:16], request_wdata_q[10:0]};
    assign bist_start    = bist_start_q;

    // The reset term keeps the holding register clocked while it is cleared
    assign control_active = rst | (core_state_q != CORE_IDLE) | bist_start_q | bist_busy;

endmodule
