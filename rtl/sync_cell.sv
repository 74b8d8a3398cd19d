// ============================================================================
// sync_cell.sv -- two-flop level synchroniser
// ============================================================================

module sync_cell (
    input  logic clk,
    input  logic rst,
    input  logic data_in,
    output logic data_out
);

    logic [1:0] sync_q;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            sync_q <= 2'b00;
        end else begin
            sync_q <= {sync_q[0], data_in};
        end
    end

    assign data_out = sync_q[1];

endmodule
