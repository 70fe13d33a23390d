// ------------------------------------------------------------------
// env_int_delay.sv
// Envelope delay line with four consecutive taps
// ------------------------------------------------------------------

module env_int_delay (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [15:0] in_e,
    input  logic [2:0]  in_tag,
    input  logic [3:0]  delay_0,
    input  logic [3:0]  delay_1,
    output logic        out_valid,
    output logic [15:0] out_a,
    output logic [15:0] out_b,
    output logic [15:0] out_c,
    output logic [15:0] out_d,
    output logic [2:0]  out_tag
);

    // ==============================================================
    // Delay line
    // ==============================================================

    // line[k] holds the shaped sample k + 1 valid samples back. With
    // in_e in front it covers the 19 samples that D = 15 needs.
    logic [15:0] line [0:17];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int k = 0; k < 18; k++)
                line[k] <= '0;
        end else if (in_valid) begin
            line[0] <= in_e;
            for (int k = 1; k < 18; k++)
                line[k] <= line[k-1];
        end
    end

    // ==============================================================
    // Tap select
    // ==============================================================

    logic [3:0]  delay;
    logic [15:0] window [0:18];

    assign delay = in_tag[0] ? delay_1 : delay_0;

    always_comb begin
        window[0] = in_e;
        for (int k = 1; k < 19; k++)
            window[k] = line[k-1];
    end

    // The four taps are consecutive, so one window shifted by D in steps
    // of 8, 4, 2 and 1 serves all of them. Each step keeps only the words
    // that the later steps can still reach, which takes about half the
    // cells of four separate 16:1 multiplexers.
    logic [15:0] shift_8 [0:10];
    logic [15:0] shift_4 [0:6];
    logic [15:0] shift_2 [0:4];
    logic [15:0] shift_1 [0:3];

    always_comb begin
        for (int k = 0; k < 11; k++)
            shift_8[k] = delay[3] ? window[k+8] : window[k];
        for (int k = 0; k < 7; k++)
            shift_4[k] = delay[2] ? shift_8[k+4] : shift_8[k];
        for (int k = 0; k < 5; k++)
            shift_2[k] = delay[1] ? shift_4[k+2] : shift_4[k];
        for (int k = 0; k < 4; k++)
            shift_1[k] = delay[0] ? shift_2[k+1] : shift_2[k];
    end

    // ==============================================================
    // Tap register
    // ==============================================================

    always_ff @(posedge clk) begin
        out_a <= shift_1[0];
        out_b <= shift_1[1];
        out_c <= shift_1[2];
        out_d <= shift_1[3];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_tag   <= '0;
        end else begin
            out_valid <= in_valid;
            out_tag   <= in_tag;
        end
    end

endmodule
