// ------------------------------------------------------------------
// env_magnitude.sv
// I/Q magnitude, pipelined square root, U0.16 result
// ------------------------------------------------------------------

module env_magnitude (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [15:0] in_i,
    input  logic [15:0] in_q,
    input  logic [2:0]  in_tag,
    output logic        out_valid,
    output logic [15:0] out_mag,
    output logic [2:0]  out_tag
);

    localparam int DEPTH       = 13;
    localparam int ROWS        = 34;
    localparam int ROOT_STAGES = 9;

    function automatic int rows_after(int count, int levels);
        for (int level = 0; level < levels; level++)
            count = count - count / 3;
        return count;
    endfunction

    // ==============================================================
    // Valid and tag pipeline
    // ==============================================================

    logic [DEPTH:1] valid_pipe;
    logic [2:0]     tag_pipe [1:DEPTH];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_pipe <= '0;
            for (int stage = 1; stage <= DEPTH; stage++)
                tag_pipe[stage] <= '0;
        end else begin
            valid_pipe <= {valid_pipe[DEPTH-1:1], in_valid};
            tag_pipe[1] <= in_tag;
            for (int stage = 2; stage <= DEPTH; stage++)
                tag_pipe[stage] <= tag_pipe[stage-1];
        end
    end

    assign out_valid = valid_pipe[DEPTH];
    assign out_tag   = tag_pipe[DEPTH];

    // ==============================================================
    // Square rows (cycle 1)
    // ==============================================================

    // A negative x is squared as its ones complement u, with
    // x^2 = u^2 + 2u + 1, so no increment sits in front of the rows.
    // The square of u uses each cross product x_j x_k once, doubled.
    logic [15:0] i_ones;
    logic [15:0] q_ones;

    assign i_ones = in_i ^ {16{in_i[15]}};
    assign q_ones = in_q ^ {16{in_q[15]}};

    logic [31:0] square_rows [0:ROWS-1];

    always_comb begin
        for (int row = 0; row < 16; row++) begin
            square_rows[row]      = 32'(i_ones[row]) << (2 * row);
            square_rows[16 + row] = 32'(q_ones[row]) << (2 * row);
            for (int column = 0; column < 16; column++) begin
                if (column > row) begin
                    square_rows[row][row + column + 1]      = i_ones[row] & i_ones[column];
                    square_rows[16 + row][row + column + 1] = q_ones[row] & q_ones[column];
                end
            end
        end
        square_rows[32] = in_i[15] ? 32'({i_ones, 1'b1}) : 32'd0;
        square_rows[33] = in_q[15] ? 32'({q_ones, 1'b1}) : 32'd0;
    end

    // 34 rows to 4 in six carry-save levels
    logic [31:0] rows_cycle_1 [0:3];

    always_comb begin
        logic [31:0] level_rows [0:ROWS-1];
        logic [31:0] next_rows  [0:ROWS-1];
        for (int row = 0; row < ROWS; row++)
            level_rows[row] = square_rows[row];
        for (int level = 0; level < 6; level++) begin
            for (int row = 0; row < ROWS; row++)
                next_rows[row] = '0;
            for (int group = 0; group < ROWS / 3; group++) begin
                if (3 * group + 2 < rows_after(ROWS, level)) begin
                    next_rows[2 * group]     = level_rows[3 * group] ^ level_rows[3 * group + 1] ^ level_rows[3 * group + 2];
                    next_rows[2 * group + 1] = ((level_rows[3 * group] & level_rows[3 * group + 1])
                                              | (level_rows[3 * group] & level_rows[3 * group + 2])
                                              | (level_rows[3 * group + 1] & level_rows[3 * group + 2])) << 1;
                end
            end
            for (int row = 0; row < 2; row++) begin
                if (row < rows_after(ROWS, level) % 3)
                    next_rows[2 * (rows_after(ROWS, level) / 3) + row] = level_rows[3 * (rows_after(ROWS, level) / 3) + row];
            end
            for (int row = 0; row < ROWS; row++)
                level_rows[row] = next_rows[row];
        end
        for (int row = 0; row < 4; row++)
            rows_cycle_1[row] = level_rows[row];
    end

    logic [31:0] square_partial [0:3];

    always_ff @(posedge clk) begin
        for (int row = 0; row < 4; row++)
            square_partial[row] <= rows_cycle_1[row];
    end

    // ==============================================================
    // Squares in carry-save form (cycle 2)
    // ==============================================================

    logic [31:0] middle_sum;
    logic [31:0] middle_carry;
    logic [31:0] square_sum_next;
    logic [31:0] square_carry_next;

    assign middle_sum        = square_partial[0] ^ square_partial[1] ^ square_partial[2];
    assign middle_carry      = ((square_partial[0] & square_partial[1])
                              | (square_partial[0] & square_partial[2])
                              | (square_partial[1] & square_partial[2])) << 1;
    assign square_sum_next   = middle_sum ^ middle_carry ^ square_partial[3];
    assign square_carry_next = ((middle_sum & middle_carry)
                              | (middle_sum & square_partial[3])
                              | (middle_carry & square_partial[3])) << 1;

    logic [31:0] square_sum;
    logic [31:0] square_carry;

    always_ff @(posedge clk) begin
        square_sum   <= square_sum_next;
        square_carry <= square_carry_next;
    end

    // ==============================================================
    // Sum (cycle 3)
    // ==============================================================

    logic [31:0] power;

    always_ff @(posedge clk) begin
        power <= square_sum + square_carry;
    end

    // ==============================================================
    // Square root (cycles 4 to 12)
    // ==============================================================

    // Restoring recurrence on 16 * power, two result bits a stage, one
    // trial subtraction per bit. A remainder stays below 2^18 until the
    // last step, so bit 20 of each trial is its sign.
    logic [17:0] root      [1:ROOT_STAGES];
    logic [18:0] remainder [1:ROOT_STAGES];
    logic [35:0] radicand  [1:ROOT_STAGES];

    for (genvar stage = 0; stage < ROOT_STAGES; stage++) begin : gen_root

        logic [17:0] root_in;
        logic [18:0] remainder_in;
        logic [35:0] radicand_in;

        if (stage == 0) begin : gen_first
            assign root_in      = '0;
            assign remainder_in = '0;
            assign radicand_in  = {power, 4'b0000};
        end else begin : gen_next
            assign root_in      = root[stage];
            assign remainder_in = remainder[stage];
            assign radicand_in  = radicand[stage];
        end

        // upper bit
        logic [20:0] partial_upper;
        logic [20:0] trial_upper;
        logic [17:0] root_upper;
        logic [18:0] remainder_upper;

        assign partial_upper   = {remainder_in, radicand_in[35:34]};
        assign trial_upper     = partial_upper - {1'b0, root_in, 2'b01};
        assign root_upper      = {root_in[16:0], !trial_upper[20]};
        assign remainder_upper = trial_upper[20] ? partial_upper[18:0] : trial_upper[18:0];

        // lower bit
        logic [20:0] partial_lower;
        logic [20:0] trial_lower;

        assign partial_lower = {remainder_upper, radicand_in[33:32]};
        assign trial_lower   = partial_lower - {1'b0, root_upper, 2'b01};

        always_ff @(posedge clk) begin
            root[stage+1]      <= {root_upper[16:0], !trial_lower[20]};
            remainder[stage+1] <= trial_lower[20] ? partial_lower[18:0] : trial_lower[18:0];
            radicand[stage+1]  <= {radicand_in[31:0], 4'b0000};
        end

    end

    // ==============================================================
    // Round and saturate (cycle 13)
    // ==============================================================

    logic [16:0] rounded;

    assign rounded = 17'(root[ROOT_STAGES][17:1]) + 17'(root[ROOT_STAGES][0]);

    always_ff @(posedge clk) begin
        out_mag <= rounded[16] ? 16'hffff : rounded[15:0];
    end

endmodule
