// ------------------------------------------------------------------
// shaping_tables.sv
// Active and shadow shaping table macros
// ------------------------------------------------------------------

module shaping_tables (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        path_ce,
    input  logic        path_set,
    input  logic [7:0]  path_addr,
    output logic [31:0] path_rdata_a,
    output logic [31:0] path_rdata_b,

    input  logic        active_set,
    input  logic        swap,

    input  logic        rewrite_we,
    input  logic [7:0]  rewrite_addr,
    input  logic [31:0] rewrite_wdata,

    input  logic        request_valid,
    input  logic        request_we,
    input  logic [7:0]  request_addr,
    input  logic [31:0] request_wdata,
    output logic        request_ready,
    output logic        response_valid,
    output logic [31:0] response_rdata
);

    localparam int SWAP_HOLD = 14;

    logic shadow_set;

    assign shadow_set = !active_set;

    // ==============================================================
    // Request hold after a swap
    // ==============================================================

    // Samples of the old set still read the new shadow in the swap cycle
    // and the 12 cycles after it. Requests are refused in the swap cycle
    // and the 14 after it, so a request waits at most 15 cycles.
    logic [3:0] swap_hold;

    always_ff @(posedge clk) begin
        if (!rst_n)
            swap_hold <= '0;
        else if (swap)
            swap_hold <= 4'(SWAP_HOLD);
        else if (swap_hold != 0)
            swap_hold <= swap_hold - 4'd1;
    end

    // ==============================================================
    // Arbitration
    // ==============================================================

    logic path_on_shadow;

    assign path_on_shadow = path_ce && (path_set == shadow_set);

    assign request_ready = rst_n
                        && request_valid
                        && !rewrite_we
                        && !swap
                        && (swap_hold == 0)
                        && !path_on_shadow;

    logic        shadow_ce;
    logic        shadow_we;
    logic [7:0]  shadow_addr;
    logic [31:0] shadow_wdata;

    always_comb begin
        shadow_ce    = rewrite_we || request_ready;
        shadow_we    = rewrite_we || (request_ready && request_we);
        shadow_addr  = rewrite_we ? rewrite_addr : request_addr;
        shadow_wdata = rewrite_we ? rewrite_wdata : request_wdata;
    end

    // Path reads win over the shadow port on either macro
    logic        ce_a;
    logic        we_a;
    logic [7:0]  addr_a;
    logic        ce_b;
    logic        we_b;
    logic [7:0]  addr_b;

    logic path_on_a;
    logic path_on_b;
    logic shadow_on_a;
    logic shadow_on_b;

    assign path_on_a   = path_ce && !path_set;
    assign path_on_b   = path_ce && path_set;
    assign shadow_on_a = shadow_ce && !shadow_set;
    assign shadow_on_b = shadow_ce && shadow_set;

    assign ce_a   = path_on_a || shadow_on_a;
    assign we_a   = !path_on_a && shadow_on_a && shadow_we;
    assign addr_a = path_on_a ? path_addr : shadow_addr;
    assign ce_b   = path_on_b || shadow_on_b;
    assign we_b   = !path_on_b && shadow_on_b && shadow_we;
    assign addr_b = path_on_b ? path_addr : shadow_addr;

    // ==============================================================
    // Macros
    // ==============================================================

    // A shadow access may fall on either table, since the set flips with
    // this cycle's swap, so rewrites and requests open both gates
    logic clock_enable_a;
    logic clock_enable_b;
    logic shadow_access;

    assign shadow_access  = rewrite_we || request_valid;
    assign clock_enable_a = (path_ce && !path_set) || shadow_access;
    assign clock_enable_b = (path_ce && path_set) || shadow_access;

    sram_256x32 u_table_a (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .clock_enable (clock_enable_a),
        .ce           (ce_a),
        .we           (we_a),
        .addr         (addr_a),
        .wdata        (shadow_wdata),
        .rdata        (path_rdata_a)
    );

    sram_256x32 u_table_b (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .clock_enable (clock_enable_b),
        .ce           (ce_b),
        .we           (we_b),
        .addr         (addr_b),
        .wdata        (shadow_wdata),
        .rdata        (path_rdata_b)
    );

    // ==============================================================
    // Request response
    // ==============================================================

    logic response_from_b;

    always_ff @(posedge clk) begin
        if (!rst_n)
            response_valid <= 1'b0;
        else
            response_valid <= request_ready && !request_we;
    end

    always_ff @(posedge clk) begin
        response_from_b <= shadow_set;
    end

    assign response_rdata = response_from_b ? path_rdata_b : path_rdata_a;

    // ==============================================================
    // Checks
    // ==============================================================

    // Checks start at the first reset, because flops power up at random
    // values and rst_n itself comes out of a synchronizer. The initial
    // value serves simulation only, and synthesis removes the flag.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
    end

    // The sequencer schedules the rewrite away from the path
    always_ff @(posedge clk) begin
        if (rst_n && reset_seen)
            rewrite_off_path : assert (!(rewrite_we && path_on_shadow));
    end

endmodule
