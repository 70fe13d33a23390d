// ------------------------------------------------------------------
// sram_256x32.sv
// 256 x 32 single-port macro wrapper
// ------------------------------------------------------------------

module sram_256x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        clock_enable,
    input  logic        ce,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata
);

    logic macro_clock;

    // The enable is a registered superset of ce, so the macro keeps the
    // cycles in which it sees ce, we, addr and wdata
    clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (clock_enable),
        .scan_en (scan_en),
        .gclk    (macro_clock)
    );

    fakeram7_256x32 u_macro (
        .clk     (macro_clock),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

    // ==============================================================
    // Checks
    // ==============================================================

    // Checks start at the first reset, because flops power up at random
    // values. The initial value serves simulation only, and synthesis
    // removes the flag.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
    end

    always @(posedge clk) begin
        if (reset_seen && rst_n)
            clock_known : assert (!$isunknown(clock_enable));
        if (reset_seen)
            ce_inside_gate : assert (!ce || clock_enable || scan_en);
    end

endmodule
