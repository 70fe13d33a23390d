// ------------------------------------------------------------------
// cdc_toggle.sv
// Pulse crossing by toggle and two-flop synchronizer
// ------------------------------------------------------------------

module cdc_toggle (
    input  logic source_clk,
    input  logic source_rst_n,
    input  logic source_pulse,

    input  logic destination_clk,
    input  logic destination_rst_n,
    input  logic destination_source_reset,
    output logic destination_pulse
);

    // ==============================================================
    // Source side
    // ==============================================================

    logic toggle;

    always_ff @(posedge source_clk) begin
        if (!source_rst_n) begin
            toggle <= 1'b0;
        end else if (source_pulse) begin
            toggle <= ~toggle;
        end
    end

    // ==============================================================
    // Destination side
    // ==============================================================

    // The synchronizer is not reset. It keeps following the source through
    // this side's own reset, and the last-seen copy is current when the
    // reset ends.
    logic toggle_synced;
    logic toggle_seen;

    sync_2ff u_sync (
        .clk   (destination_clk),
        .rst_n (1'b1),
        .d     (toggle),
        .q     (toggle_synced)
    );

    // The last-seen copy reloads every cycle and the pulse is suppressed
    // while either side is in reset. A toggle change made by a reset is
    // absorbed that way and never becomes a pulse.
    always_ff @(posedge destination_clk) begin
        toggle_seen <= toggle_synced;
    end

    always_ff @(posedge destination_clk) begin
        if (!destination_rst_n || destination_source_reset) begin
            destination_pulse <= 1'b0;
        end else begin
            destination_pulse <= toggle_synced ^ toggle_seen;
        end
    end

endmodule
