// ------------------------------------------------------------------
// farrow_cubic.sv
// Cubic Lagrange Farrow fractional delay
// ------------------------------------------------------------------

module farrow_cubic #(
    parameter int WIDTH     = 16,
    parameter bit SIGNED    = 1'b0,
    parameter int TAG_WIDTH = 3,
    parameter bit HISTORY   = 1'b1
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 in_valid,
    input  logic [WIDTH-1:0]     in_x,
    input  logic [WIDTH-1:0]     in_b,
    input  logic [WIDTH-1:0]     in_c,
    input  logic [WIDTH-1:0]     in_d,
    input  logic [14:0]          in_p1,
    input  logic [14:0]          in_p2,
    input  logic [14:0]          in_p3,
    input  logic [TAG_WIDTH-1:0] in_tag,
    output logic                 out_valid,
    output logic [WIDTH-1:0]     out_y,
    output logic [TAG_WIDTH-1:0] out_tag
);

    // Sample, branch filter, sum and result widths. A branch filter
    // reaches 12 times the largest signed sample or 6 times the largest
    // unsigned one, and each weight is below 2^15.
    localparam int XW = SIGNED ? WIDTH : WIDTH + 1;
    localparam int CW = SIGNED ? XW + 4 : XW + 3;
    localparam int SW = CW + 17;
    localparam int RW = SW - 16;
    localparam int TW = SW + 1;

    localparam int TERMS = 15;

    localparam logic signed [RW-1:0] HIGH = SIGNED ? (2 ** (WIDTH - 1)) - 1 : (2 ** WIDTH) - 1;
    localparam logic signed [RW-1:0] LOW  = SIGNED ? -(2 ** (WIDTH - 1)) : 0;

    function automatic int rows_after(int count, int levels);
        for (int level = 0; level < levels; level++)
            count = count - count / 3;
        return count;
    endfunction

    // ==============================================================
    // Valid and tag pipeline
    // ==============================================================

    logic [3:0]           valid_pipe;
    logic [TAG_WIDTH-1:0] tag_pipe [0:3];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_pipe <= '0;
            for (int stage = 0; stage < 4; stage++)
                tag_pipe[stage] <= '0;
        end else begin
            valid_pipe <= {valid_pipe[2:0], in_valid};
            tag_pipe[0] <= in_tag;
            for (int stage = 1; stage < 4; stage++)
                tag_pipe[stage] <= tag_pipe[stage-1];
        end
    end

    assign out_valid = valid_pipe[3];
    assign out_tag   = tag_pipe[3];

    // ==============================================================
    // History
    // ==============================================================

    // With HISTORY at 0 the caller supplies x[n-1] to x[n-3] on in_b to
    // in_d, and those ports are ignored otherwise.
    logic [WIDTH-1:0] earlier_1;
    logic [WIDTH-1:0] earlier_2;
    logic [WIDTH-1:0] earlier_3;

    if (HISTORY) begin : gen_history
        logic [WIDTH-1:0] history_1;
        logic [WIDTH-1:0] history_2;
        logic [WIDTH-1:0] history_3;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                history_1 <= '0;
                history_2 <= '0;
                history_3 <= '0;
            end else if (in_valid) begin
                history_1 <= in_x;
                history_2 <= history_1;
                history_3 <= history_2;
            end
        end

        assign earlier_1 = history_1;
        assign earlier_2 = history_2;
        assign earlier_3 = history_3;
    end else begin : gen_taps
        assign earlier_1 = in_b;
        assign earlier_2 = in_c;
        assign earlier_3 = in_d;
    end

    logic signed [XW-1:0] sample_a;
    logic signed [XW-1:0] sample_b;
    logic signed [XW-1:0] sample_c;
    logic signed [XW-1:0] sample_d;

    if (SIGNED) begin : gen_signed
        assign sample_a = $signed(in_x);
        assign sample_b = $signed(earlier_1);
        assign sample_c = $signed(earlier_2);
        assign sample_d = $signed(earlier_3);
    end else begin : gen_unsigned
        assign sample_a = $signed({1'b0, in_x});
        assign sample_b = $signed({1'b0, earlier_1});
        assign sample_c = $signed({1'b0, earlier_2});
        assign sample_d = $signed({1'b0, earlier_3});
    end

    // ==============================================================
    // Branch filters (first stage)
    // ==============================================================

    logic signed [CW-1:0] a;
    logic signed [CW-1:0] b;
    logic signed [CW-1:0] c;
    logic signed [CW-1:0] d;

    assign a = CW'(sample_a);
    assign b = CW'(sample_b);
    assign c = CW'(sample_c);
    assign d = CW'(sample_d);

    logic signed [XW-1:0] base_filter;
    logic signed [CW-1:0] c1_filter;
    logic signed [CW-1:0] c2_filter;
    logic signed [CW-1:0] c3_filter;
    logic [14:0]          p1_filter;
    logic [14:0]          p2_filter;
    logic [14:0]          p3_filter;

    always_ff @(posedge clk) begin
        base_filter <= sample_b;
        c1_filter   <= -(a <<< 1) - (b <<< 1) - b + (c <<< 2) + (c <<< 1) - d;
        c2_filter   <= (a <<< 1) + a - (b <<< 2) - (b <<< 1) + (c <<< 1) + c;
        c3_filter   <= -a + (b <<< 1) + b - (c <<< 1) - c + d;
        p1_filter   <= in_p1;
        p2_filter   <= in_p2;
        p3_filter   <= in_p3;
    end

    // ==============================================================
    // Product rows and compression (second stage)
    // ==============================================================

    // Each weight bit selects one row of its branch filter. The row sign
    // bit is inverted and the lost 2^(CW-1) per row is restored by one
    // constant in the third stage, so every row is a plain AND term.
    logic [TW-1:0] product_sum   [0:2];
    logic [TW-1:0] product_carry [0:2];

    always_comb begin
        logic [TW-1:0] level_rows [0:TERMS-1];
        logic [TW-1:0] next_rows  [0:TERMS-1];
        logic [14:0]   weight;
        logic [CW-1:0] filter;
        for (int product = 0; product < 3; product++) begin
            weight = (product == 0) ? p1_filter : (product == 1) ? p2_filter : p3_filter;
            filter = (product == 0) ? c1_filter : (product == 1) ? c2_filter : c3_filter;
            for (int term = 0; term < TERMS; term++)
                level_rows[term] = TW'({~(weight[term] & filter[CW-1]), filter[CW-2:0] & {(CW-1){weight[term]}}}) << term;
            for (int level = 0; level < 6; level++) begin
                for (int row = 0; row < TERMS; row++)
                    next_rows[row] = '0;
                for (int group = 0; group < TERMS / 3; group++) begin
                    if (3 * group + 2 < rows_after(TERMS, level)) begin
                        next_rows[2 * group]     = level_rows[3 * group] ^ level_rows[3 * group + 1] ^ level_rows[3 * group + 2];
                        next_rows[2 * group + 1] = ((level_rows[3 * group] & level_rows[3 * group + 1])
                                                  | (level_rows[3 * group] & level_rows[3 * group + 2])
                                                  | (level_rows[3 * group + 1] & level_rows[3 * group + 2])) << 1;
                    end
                end
                for (int row = 0; row < 2; row++) begin
                    if (row < rows_after(TERMS, level) % 3)
                        next_rows[2 * (rows_after(TERMS, level) / 3) + row] = level_rows[3 * (rows_after(TERMS, level) / 3) + row];
                end
                for (int row = 0; row < TERMS; row++)
                    level_rows[row] = next_rows[row];
            end
            product_sum[product]   = level_rows[0];
            product_carry[product] = level_rows[1];
        end
    end

    logic signed [XW-1:0] base_partial;
    logic [TW-1:0]        partial_sum   [0:2];
    logic [TW-1:0]        partial_carry [0:2];

    always_ff @(posedge clk) begin
        base_partial <= base_filter;
        for (int product = 0; product < 3; product++) begin
            partial_sum[product]   <= product_sum[product];
            partial_carry[product] <= product_carry[product];
        end
    end

    // ==============================================================
    // Sum, round, add base (third stage)
    // ==============================================================

    // one 2^(CW-1) for every row of the three products
    localparam logic [TW-1:0] SIGN_RESTORE = TW'(-(longint'(3) * (longint'(1) << (CW - 1)) * ((longint'(1) << TERMS) - 1)));

    logic [TW-1:0] total;

    always_comb begin
        logic [TW-1:0] level_rows [0:7];
        logic [TW-1:0] next_rows  [0:7];
        for (int product = 0; product < 3; product++) begin
            level_rows[2 * product]     = partial_sum[product];
            level_rows[2 * product + 1] = partial_carry[product];
        end
        // b + rnd(sum, 17) as (sum + b * 2^17 + 2^16) >> 17
        level_rows[6] = TW'($signed({base_partial, 1'b1, 16'h0000}));
        level_rows[7] = SIGN_RESTORE;
        for (int level = 0; level < 4; level++) begin
            for (int row = 0; row < 8; row++)
                next_rows[row] = '0;
            for (int group = 0; group < 2; group++) begin
                if (3 * group + 2 < rows_after(8, level)) begin
                    next_rows[2 * group]     = level_rows[3 * group] ^ level_rows[3 * group + 1] ^ level_rows[3 * group + 2];
                    next_rows[2 * group + 1] = ((level_rows[3 * group] & level_rows[3 * group + 1])
                                              | (level_rows[3 * group] & level_rows[3 * group + 2])
                                              | (level_rows[3 * group + 1] & level_rows[3 * group + 2])) << 1;
                end
            end
            for (int row = 0; row < 2; row++) begin
                if (row < rows_after(8, level) % 3)
                    next_rows[2 * (rows_after(8, level) / 3) + row] = level_rows[3 * (rows_after(8, level) / 3) + row];
            end
            for (int row = 0; row < 8; row++)
                level_rows[row] = next_rows[row];
        end
        total = level_rows[0] + level_rows[1];
    end

    logic signed [RW-1:0] result;

    always_ff @(posedge clk) begin
        result <= total[SW:17];
    end

    // ==============================================================
    // Saturate (fourth stage)
    // ==============================================================

    logic above;
    logic below;

    if (SIGNED) begin : gen_signed_range
        assign above = !result[RW-1] && (|result[RW-2:WIDTH-1]);
        assign below = result[RW-1] && !(&result[RW-2:WIDTH-1]);
    end else begin : gen_unsigned_range
        assign above = !result[RW-1] && (|result[RW-2:WIDTH]);
        assign below = result[RW-1];
    end

    always_ff @(posedge clk) begin
        if (above)
            out_y <= HIGH[WIDTH-1:0];
        else if (below)
            out_y <= LOW[WIDTH-1:0];
        else
            out_y <= result[WIDTH-1:0];
    end

endmodule
