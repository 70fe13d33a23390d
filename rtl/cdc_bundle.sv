// ------------------------------------------------------------------
// cdc_bundle.sv
// Held-data crossing with toggle request and acknowledge
// ------------------------------------------------------------------

module cdc_bundle #(
    parameter int               WIDTH       = 32,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             source_clk,
    input  logic             source_rst_n,
    input  logic             source_destination_reset,
    input  logic             source_send,
    input  logic [WIDTH-1:0] source_data,
    output logic             source_busy,
    output logic [WIDTH-1:0] source_held,

    input  logic             destination_clk,
    input  logic             destination_rst_n,
    input  logic             destination_source_reset,
    output logic [WIDTH-1:0] destination_data
);

    logic request_toggle;
    logic acknowledge_toggle;

    // ==============================================================
    // Source side
    // ==============================================================

    // No transfer starts in reset, so the held word stays put while the
    // other side may still be copying it.
    logic start;
    assign start = source_send & ~source_busy & ~source_destination_reset & source_rst_n;

    // Hold register
    always_ff @(posedge source_clk) begin
        if (start) begin
            source_held <= source_data;
        end
    end

    // Synchronizers are not reset so that they follow the other side
    // through this side's own reset.
    logic acknowledge_synced;
    logic acknowledge_seen;

    sync_2ff u_acknowledge_sync (
        .clk   (source_clk),
        .rst_n (1'b1),
        .d     (acknowledge_toggle),
        .q     (acknowledge_synced)
    );

    always_ff @(posedge source_clk) begin
        acknowledge_seen <= acknowledge_synced;
    end

    // Request toggle and busy flag
    always_ff @(posedge source_clk) begin
        if (!source_rst_n) begin
            request_toggle <= 1'b0;
            source_busy    <= 1'b0;
        end else if (source_destination_reset) begin
            source_busy    <= 1'b0;
        end else if (start) begin
            request_toggle <= ~request_toggle;
            source_busy    <= 1'b1;
        end else if (acknowledge_synced ^ acknowledge_seen) begin
            source_busy    <= 1'b0;
        end
    end

    // ==============================================================
    // Destination side
    // ==============================================================

    logic request_synced;
    logic request_seen;
    logic take;

    sync_2ff u_request_sync (
        .clk   (destination_clk),
        .rst_n (1'b1),
        .d     (request_toggle),
        .q     (request_synced)
    );

    always_ff @(posedge destination_clk) begin
        request_seen <= request_synced;
    end

    // The copy is taken one cycle after the change is seen, when the held
    // data has been stable for at least two destination cycles. No copy is
    // started while either side is in reset.
    always_ff @(posedge destination_clk) begin
        if (!destination_rst_n || destination_source_reset) begin
            take <= 1'b0;
        end else begin
            take <= request_synced ^ request_seen;
        end
    end

    always_ff @(posedge destination_clk) begin
        if (!destination_rst_n) begin
            destination_data   <= RESET_VALUE;
            acknowledge_toggle <= 1'b0;
        end else if (take) begin
            destination_data   <= source_held;
            acknowledge_toggle <= ~acknowledge_toggle;
        end
    end

    // ==============================================================
    // Checks
    // ==============================================================

    logic             reset_seen = 1'b0;
    logic             started;
    logic [WIDTH-1:0] held_before;

    // The held word changes only on the edge that starts a transfer
    // outside reset
    always @(posedge source_clk) begin
        if (reset_seen && !started)
            held_kept : assert (source_held === held_before);
        if (!source_rst_n)
            reset_seen <= 1'b1;
        started     <= start && source_rst_n;
        held_before <= source_held;
    end

endmodule
