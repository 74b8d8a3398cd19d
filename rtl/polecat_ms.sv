// ============================================================================
// polecat_ms.sv -- micro-op sequencer, merge and queue, top level
// ============================================================================

module polecat_ms #(
    parameter int SIMPLE_DECODERS = 5
) (
    input  logic         core_clk,
    input  logic         fab_clk,
    input  logic         core_rst_n,
    input  logic         fab_rst_n,

    input  logic         dg_valid,
    output logic         dg_ready,
    input  logic [5:0]   dg_inst_valid,
    input  logic [719:0] dg_bytes,
    input  logic [23:0]  dg_length,
    input  logic [47:0]  dg_prefix,

    output logic [5:0]   rn_uop_valid,
    output logic [383:0] rn_uop,
    input  logic [2:0]   rn_credit_return,

    input  logic         bf_flush,

    input  logic         hsel,
    input  logic [31:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [2:0]   hburst,
    input  logic [3:0]   hprot,
    input  logic         hmastlock,
    input  logic         hready,
    input  logic [31:0]  hwdata,
    output logic         hreadyout,
    output logic         hresp,
    output logic [31:0]  hrdata,

    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    localparam int S = SIMPLE_DECODERS;

    // ------------------------------------------------------------------------
    // Resets, root clock gates
    // ------------------------------------------------------------------------
    logic rst;

    logic decode_active;
    logic sequencer_active;
    logic merge_active;
    logic read_active;
    logic control_active;

    logic decode_gclk;
    logic sequencer_gclk;
    logic merge_gclk;
    logic read_gclk;
    logic control_gclk;

    clock_gate u_gate_decode (
        .clk         (core_clk),
        .enable      (decode_active),
        .test_enable (scan_en),
        .gclk        (decode_gclk)
    );

    clock_gate u_gate_sequencer (
        .clk         (core_clk),
        .enable      (sequencer_active),
        .test_enable (scan_en),
        .gclk        (sequencer_gclk)
    );

    clock_gate u_gate_merge (
        .clk         (core_clk),
        .enable      (merge_active),
        .test_enable (scan_en),
        .gclk        (merge_gclk)
    );

    clock_gate u_gate_read (
        .clk         (core_clk),
        .enable      (read_active),
        .test_enable (scan_en),
        .gclk        (read_gclk)
    );

    clock_gate u_gate_control (
        .clk         (core_clk),
        .enable      (control_active),
        .test_enable (scan_en),
        .gclk        (control_gclk)
    );

    // ------------------------------------------------------------------------
    // Control port and BIST
    // ------------------------------------------------------------------------
    logic         decode_enable;
    logic         block_empty;
    logic [5:0]   credit_count;

    logic         store_req;
    logic         store_write;
    logic [10:0]  store_addr;
    logic [63:0]  store_wdata;
    logic         store_ack;
    logic [63:0]  store_rdata;

    logic         patch_we;
    logic [3:0]   patch_index;
    logic [22:0]  patch_wdata;
    logic [22:0]  patch_rdata;

    logic         bist_start;
    logic         bist_active;
    logic         bist_done;
    logic         bist_pass;
    logic [13:0]  bist_fail;
    logic [7:0]   bist_store_ce;
    logic         bist_store_we;
    logic [7:0]   bist_store_addr;
    logic [63:0]  bist_store_wdata;
    logic [511:0] bist_store_rdata;
    logic         bist_queue_wen;
    logic         bist_queue_ren;
    logic [5:0]   bist_queue_addr;
    logic [63:0]  bist_queue_wdata;
    logic [383:0] bist_queue_rdata;

    control_port u_control (
        .clk            (core_clk),
        .control_clk    (control_gclk),
        .fab_clk        (fab_clk),
        .core_rst_n     (core_rst_n),
        .fab_rst_n      (fab_rst_n),
        .rst            (rst),
        .hsel           (hsel),
        .haddr          (haddr),
        .htrans         (htrans),
        .hwrite         (hwrite),
        .hsize          (hsize),
        .hburst         (hburst),
        .hprot          (hprot),
        .hmastlock      (hmastlock),
        .hready         (hready),
        .hwdata         (hwdata),
        .hreadyout      (hreadyout),
        .hresp          (hresp),
        .hrdata         (hrdata),
        .decode_enable  (decode_enable),
        .block_empty    (block_empty),
        .credit_count   (credit_count),
        .store_req      (store_req),
        .store_write    (store_write),
        .store_addr     (store_addr),
        .store_wdata    (store_wdata),
        .store_ack      (store_ack),
        .store_rdata    (store_rdata),
        .patch_we       (patch_we),
        .patch_index    (patch_index),
        .patch_wdata    (patch_wdata),
        .patch_rdata    (patch_rdata),
        .bist_start     (bist_start),
        .bist_busy      (bist_active),
        .bist_done      (bist_done),
        .bist_pass      (bist_pass),
        .bist_fail      (bist_fail),
        .control_active (control_active)
    );

    memory_bist u_bist (
        .clk              (core_clk),
        .rst              (rst),
        .bist_start       (bist_start),
        .bist_active      (bist_active),
        .bist_done        (bist_done),
        .bist_pass        (bist_pass),
        .bist_fail        (bist_fail),
        .bist_store_ce    (bist_store_ce),
        .bist_store_we    (bist_store_we),
        .bist_store_addr  (bist_store_addr),
        .bist_store_wdata (bist_store_wdata),
        .bist_store_rdata (bist_store_rdata),
        .bist_queue_wen   (bist_queue_wen),
        .bist_queue_ren   (bist_queue_ren),
        .bist_queue_addr  (bist_queue_addr),
        .bist_queue_wdata (bist_queue_wdata),
        .bist_queue_rdata (bist_queue_rdata)
    );

    // ------------------------------------------------------------------------
    // Decode: A, D1, D2
    // ------------------------------------------------------------------------
    logic         head_take;
    logic         head_valid;
    logic [5:0]   head_inst_valid;
    logic [719:0] head_bytes;
    logic [23:0]  head_length;
    logic [47:0]  head_prefix;
    logic         input_busy;
    logic         input_empty;

    logic         space_ok_q;
    logic         flow_busy_q;

    decode_input u_input (
        .clk             (core_clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .decode_enable   (decode_enable),
        .bf_flush        (bf_flush),
        .dg_valid        (dg_valid),
        .dg_ready        (dg_ready),
        .dg_inst_valid   (dg_inst_valid),
        .dg_bytes        (dg_bytes),
        .dg_length       (dg_length),
        .dg_prefix       (dg_prefix),
        .head_take       (head_take),
        .head_valid      (head_valid),
        .head_inst_valid (head_inst_valid),
        .head_bytes      (head_bytes),
        .head_length     (head_length),
        .head_prefix     (head_prefix),
        .input_busy      (input_busy),
        .input_empty     (input_empty)
    );

    logic [S-1:0]    simple_load;
    logic [8*S-1:0]  simple_opcode;
    logic [S-1:0]    simple_two_byte;
    logic [5*S-1:0]  simple_reg_index;
    logic [5*S-1:0]  simple_base_index;
    logic [S-1:0]    simple_memop;
    logic [32*S-1:0] simple_value;
    logic [3*S-1:0]  simple_value_bytes;
    logic [4*S-1:0]  simple_length;
    logic [2*S-1:0]  simple_osz;
    logic [S-1:0]    simple_rex_b;
    logic [3*S-1:0]  simple_slot;

    logic            template_load;
    logic            flow_load;
    logic [7:0]      complex_opcode;
    logic            complex_two_byte;
    logic [4:0]      complex_reg_index;
    logic [4:0]      complex_base_index;
    logic            complex_memop;
    logic [63:0]     complex_operand_bytes;
    logic [2:0]      complex_disp_bytes;
    logic [2:0]      complex_imm_bytes;
    logic [3:0]      complex_length;
    logic [1:0]      complex_osz;
    logic            complex_opsize;
    logic            complex_rep;
    logic            complex_rex_w;
    logic [10:0]     complex_entry;
    logic [2:0]      complex_slot;

    logic            d2_go;
    logic [S-1:0]    d2_simple_valid;
    logic [64*S-1:0] d2_simple_uop;
    logic [3*S-1:0]  d2_simple_slot;
    logic [3:0]      d2_tmpl_valid;
    logic [255:0]    d2_tmpl_uop;
    logic [2:0]      d2_tmpl_slot;
    logic            d2_flow;
    logic [10:0]     d2_entry;
    logic [52:0]     d2_parent;
    logic            decode_empty;

    decode_steer #(
        .SIMPLE_DECODERS (S)
    ) u_steer (
        .clk                (core_clk),
        .gclk               (decode_gclk),
        .rst                (rst),
        .bf_flush           (bf_flush),
        .flow_busy_q        (flow_busy_q),
        .space_ok_q         (space_ok_q),
        .head_valid         (head_valid),
        .head_inst_valid    (head_inst_valid),
        .head_bytes         (head_bytes),
        .head_length        (head_length),
        .head_prefix        (head_prefix),
        .input_busy         (input_busy),
        .input_empty        (input_empty),
        .head_take          (head_take),
        .simple_load        (simple_load),
        .simple_opcode      (simple_opcode),
        .simple_two_byte    (simple_two_byte),
        .simple_reg_index   (simple_reg_index),
        .simple_base_index  (simple_base_index),
        .simple_memop       (simple_memop),
        .simple_value       (simple_value),
        .simple_value_bytes (simple_value_bytes),
        .simple_length      (simple_length),
        .simple_osz         (simple_osz),
        .simple_rex_b       (simple_rex_b),
        .simple_slot        (simple_slot),
        .template_load      (template_load),
        .flow_load          (flow_load),
        .complex_opcode     (complex_opcode),
        .complex_two_byte   (complex_two_byte),
        .complex_reg_index  (complex_reg_index),
        .complex_base_index (complex_base_index),
        .complex_memop      (complex_memop),
        .complex_operand_bytes (complex_operand_bytes),
        .complex_disp_bytes (complex_disp_bytes),
        .complex_imm_bytes  (complex_imm_bytes),
        .complex_length     (complex_length),
        .complex_osz        (complex_osz),
        .complex_opsize     (complex_opsize),
        .complex_rep        (complex_rep),
        .complex_rex_w      (complex_rex_w),
        .complex_entry      (complex_entry),
        .complex_slot       (complex_slot),
        .d2_go              (d2_go),
        .d2_simple_valid    (d2_simple_valid),
        .d2_tmpl_valid      (d2_tmpl_valid),
        .d2_flow            (d2_flow),
        .decode_empty       (decode_empty),
        .decode_active      (decode_active)
    );

    for (genvar decoder = 0; decoder < S; decoder++) begin : g_simple
        simple_decoder u_simple (
            .gclk       (decode_gclk),
            .load       (simple_load[decoder]),
            .opcode      (simple_opcode[8*decoder +: 8]),
            .two_byte   (simple_two_byte[decoder]),
            .reg_index  (simple_reg_index[5*decoder +: 5]),
            .base_index (simple_base_index[5*decoder +: 5]),
            .memop      (simple_memop[decoder]),
            .value       (simple_value[32*decoder +: 32]),
            .value_bytes (simple_value_bytes[3*decoder +: 3]),
            .length     (simple_length[4*decoder +: 4]),
            .osz        (simple_osz[2*decoder +: 2]),
            .rex_b      (simple_rex_b[decoder]),
            .slot       (simple_slot[3*decoder +: 3]),
            .uop_q      (d2_simple_uop[64*decoder +: 64]),
            .slot_q     (d2_simple_slot[3*decoder +: 3])
        );
    end

    complex_decoder u_complex (
        .gclk          (decode_gclk),
        .template_load (template_load),
        .flow_load     (flow_load),
        .opcode        (complex_opcode),
        .two_byte      (complex_two_byte),
        .reg_index     (complex_reg_index),
        .base_index    (complex_base_index),
        .memop         (complex_memop),
        .operand_bytes (complex_operand_bytes),
        .disp_bytes    (complex_disp_bytes),
        .imm_bytes     (complex_imm_bytes),
        .length        (complex_length),
        .osz           (complex_osz),
        .opsize        (complex_opsize),
        .rep           (complex_rep),
        .rex_w         (complex_rex_w),
        .entry         (complex_entry),
        .slot          (complex_slot),
        .tmpl_uop_q    (d2_tmpl_uop),
        .tmpl_slot_q   (d2_tmpl_slot),
        .entry_q       (d2_entry),
        .parent_q      (d2_parent)
    );

    // ------------------------------------------------------------------------
    // Sequencer: S, E
    // ------------------------------------------------------------------------
    logic [7:0]   store_read_enable;
    logic [31:0]  store_read_addr;
    logic [255:0] store_read_data;
    logic [3:0]   e_valid_q;
    logic [255:0] e_uop_q;

    microcode_sequencer u_sequencer (
        .clk              (core_clk),
        .gclk             (sequencer_gclk),
        .rst              (rst),
        .bf_flush         (bf_flush),
        .space_ok_q       (space_ok_q),
        .d2_go            (d2_go),
        .d2_flow          (d2_flow),
        .d2_entry         (d2_entry),
        .d2_parent        (d2_parent),
        .patch_we         (patch_we),
        .patch_index      (patch_index),
        .patch_wdata      (patch_wdata),
        .patch_rdata      (patch_rdata),
        .read_enable      (store_read_enable),
        .read_addr        (store_read_addr),
        .read_data        (store_read_data),
        .e_valid_q        (e_valid_q),
        .e_uop_q          (e_uop_q),
        .flow_busy_q      (flow_busy_q),
        .sequencer_active (sequencer_active)
    );

    microcode_store u_store (
        .clk              (core_clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .read_enable      (store_read_enable),
        .read_addr        (store_read_addr),
        .read_data        (store_read_data),
        .store_req        (store_req),
        .store_write      (store_write),
        .store_addr       (store_addr),
        .store_wdata      (store_wdata),
        .store_ack        (store_ack),
        .store_rdata      (store_rdata),
        .bist_active      (bist_active),
        .bist_store_ce    (bist_store_ce),
        .bist_store_we    (bist_store_we),
        .bist_store_addr  (bist_store_addr),
        .bist_store_wdata (bist_store_wdata),
        .bist_store_rdata (bist_store_rdata)
    );

    // ------------------------------------------------------------------------
    // Merge and queue: M1, M2, R, O
    // ------------------------------------------------------------------------
    logic [5:0]   m1_valid_q;
    logic [383:0] m1_uop_q;
    logic         queue_empty;

    uop_merge #(
        .SIMPLE_DECODERS (S)
    ) u_merge (
        .clk             (core_clk),
        .merge_gclk      (merge_gclk),
        .rst             (rst),
        .bf_flush        (bf_flush),
        .bist_active     (bist_active),
        .e_valid_q       (e_valid_q),
        .e_uop_q         (e_uop_q),
        .d2_go           (d2_go),
        .d2_simple_valid (d2_simple_valid),
        .d2_simple_uop   (d2_simple_uop),
        .d2_simple_slot  (d2_simple_slot),
        .d2_tmpl_valid   (d2_tmpl_valid),
        .d2_tmpl_uop     (d2_tmpl_uop),
        .d2_tmpl_slot    (d2_tmpl_slot),
        .m1_valid_q      (m1_valid_q),
        .m1_uop_q        (m1_uop_q),
        .merge_active    (merge_active)
    );

    uop_queue u_queue (
        .clk              (core_clk),
        .merge_gclk       (merge_gclk),
        .read_gclk        (read_gclk),
        .rst              (rst),
        .scan_en          (scan_en),
        .bf_flush         (bf_flush),
        .m1_valid_q       (m1_valid_q),
        .m1_uop_q         (m1_uop_q),
        .rn_uop_valid     (rn_uop_valid),
        .rn_uop           (rn_uop),
        .rn_credit_return (rn_credit_return),
        .space_ok_q       (space_ok_q),
        .queue_empty      (queue_empty),
        .credit_count     (credit_count),
        .read_active      (read_active),
        .bist_active      (bist_active),
        .bist_queue_wen   (bist_queue_wen),
        .bist_queue_ren   (bist_queue_ren),
        .bist_queue_addr  (bist_queue_addr),
        .bist_queue_wdata (bist_queue_wdata),
        .bist_queue_rdata (bist_queue_rdata)
    );

    assign block_empty = decode_empty & ~flow_busy_q & queue_empty;

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------
    // Chains are stitched in the layout, so the outputs stay low in the RTL
    assign scan_out = '0;

endmodule
