// ------------------------------------------------------------------
// scan_shift_macros.sv
// Macro stubs for the scan shift simulation
// ------------------------------------------------------------------

// No flop reads a macro while scan_en is high, so the read data is held
// at zero to keep unknowns out of the logic cone.

module fakeram_256x128 (
    output logic [127:0] rd_out,
    input  logic [7:0]   addr_in,
    input  logic         we_in,
    input  logic [127:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    assign rd_out = '0;

endmodule

module fakeram7_256x32 (
    output logic [31:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [31:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    assign rd_out = '0;

endmodule
