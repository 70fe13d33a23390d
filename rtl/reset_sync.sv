// ------------------------------------------------------------------
// reset_sync.sv
// Reset level synchronizer
// ------------------------------------------------------------------

// The flops sample the raw level with no asynchronous clear, because the
// ASAP7 scan flops have none. Assertion therefore takes two clock edges,
// which the minimum reset length covers.
module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    output logic rst_n_out
);

    logic stage;

    always_ff @(posedge clk) begin
        stage     <= rst_n_in;
        rst_n_out <= stage;
    end

endmodule
