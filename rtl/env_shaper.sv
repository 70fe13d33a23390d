// ------------------------------------------------------------------
// env_shaper.sv
// Shaping table lookup with linear interpolation
// ------------------------------------------------------------------

module env_shaper (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [15:0] in_mag,
    input  logic [2:0]  in_tag,
    output logic        table_ce,
    output logic        table_set,
    output logic [7:0]  table_addr,
    input  logic [31:0] table_rdata_a,
    input  logic [31:0] table_rdata_b,
    output logic        out_valid,
    output logic [15:0] out_e,
    output logic [2:0]  out_tag
);

    // ==============================================================
    // Table address (cycle 13, taken by the macro at cycle 14)
    // ==============================================================

    assign table_ce   = in_valid;
    assign table_set  = in_tag[0];
    assign table_addr = in_mag[15:8];

    // ==============================================================
    // Valid and tag pipeline
    // ==============================================================

    logic       valid_read;
    logic       valid_data;
    logic       valid_product;
    logic [2:0] tag_read;
    logic [2:0] tag_data;
    logic [2:0] tag_product;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_read    <= 1'b0;
            valid_data    <= 1'b0;
            valid_product <= 1'b0;
            out_valid     <= 1'b0;
            tag_read      <= '0;
            tag_data      <= '0;
            tag_product   <= '0;
            out_tag       <= '0;
        end else begin
            valid_read    <= in_valid;
            valid_data    <= valid_read;
            valid_product <= valid_data;
            out_valid     <= valid_product;
            tag_read      <= in_tag;
            tag_data      <= tag_read;
            tag_product   <= tag_data;
            out_tag       <= tag_product;
        end
    end

    // ==============================================================
    // Fraction alongside the macro read (cycle 14)
    // ==============================================================

    logic [7:0] frac_read;

    always_ff @(posedge clk) begin
        frac_read <= in_mag[7:0];
    end

    // ==============================================================
    // Table data register (cycle 15)
    // ==============================================================

    logic        [15:0] value_data;
    logic signed [15:0] slope_data;
    logic        [7:0]  frac_data;

    always_ff @(posedge clk) begin
        if (tag_read[0]) begin
            value_data <= table_rdata_b[15:0];
            slope_data <= table_rdata_b[31:16];
        end else begin
            value_data <= table_rdata_a[15:0];
            slope_data <= table_rdata_a[31:16];
        end
        frac_data <= frac_read;
    end

    // ==============================================================
    // Slope times fraction (cycle 16)
    // ==============================================================

    logic        [15:0] value_product;
    logic signed [23:0] product;

    always_ff @(posedge clk) begin
        value_product <= value_data;
        product       <= slope_data * $signed({1'b0, frac_data});
    end

    // ==============================================================
    // Add, round, saturate (cycle 17)
    // ==============================================================

    // The rounding constant and the table value share one adder, because
    // the low byte of value << 8 is free for the 128 of rnd(x, 8).
    logic signed [25:0] sum;
    logic        [17:0] shaped;

    assign sum    = 26'(product) + $signed({2'b00, value_product, 8'h80});
    assign shaped = sum[25:8];

    always_ff @(posedge clk) begin
        if (!(valid_product && tag_product[1]))
            out_e <= '0;
        else if (shaped[17])
            out_e <= '0;
        else if (shaped[16])
            out_e <= 16'hffff;
        else
            out_e <= shaped[15:0];
    end

endmodule
