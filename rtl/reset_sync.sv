// ============================================================================
// reset_sync.sv -- reset synchroniser, asynchronous assertion
// ============================================================================

module reset_sync #(
    parameter int EXTRA_STAGES = 0
) (
    input  logic clk,
    input  logic rst_n,
    output logic rst
);

    // Asynchronous assertion, synchronous release
    logic [1:0] sync_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_q <= 2'b11;
        end else begin
            sync_q <= {sync_q[0], 1'b0};
        end
    end

    // Plain flops for a copy read in a foreign domain. They carry no reset, so
    // the copy asserts and releases on clock edges only and the running logic
    // that reads it never sees an asynchronous edge.
    logic [EXTRA_STAGES:0] stage;

    assign stage[0] = sync_q[1];

    for (genvar i = 1; i <= EXTRA_STAGES; i++) begin : extra
        logic stage_q;

        always_ff @(posedge clk) begin
            stage_q <= stage[i-1];
        end

        assign stage[i] = stage_q;
    end

    assign rst = stage[EXTRA_STAGES];

endmodule
