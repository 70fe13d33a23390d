// ------------------------------------------------------------------
// scan_shift_tb.sv
// Shift test through every scan chain
// ------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

    localparam int CHAINS    = 9;
    localparam int MAX_BITS  = 16384;
    localparam int TAIL_BITS = 64;

    // ==============================================================
    // Design
    // ==============================================================

    logic        clk            = 1'b0;
    logic        ring_clk       = 1'b0;
    logic        rst_n          = 1'b0;
    logic        ring_rst_n     = 1'b0;
    logic [15:0] ref_i          = '0;
    logic [15:0] ref_q          = '0;
    logic        ref_valid      = 1'b0;
    logic [11:0] fb_i           = '0;
    logic [11:0] fb_q           = '0;
    logic        fb_valid       = 1'b0;
    logic        env_frame_sync = 1'b0;
    logic        ring_in_valid  = 1'b0;
    logic [15:0] ring_in_data   = '0;
    logic [5:0]  ring_node_id   = '0;
    logic        scan_en        = 1'b1;
    logic [8:0]  scan_in        = '0;
    wire  [15:0] env_data;
    wire         env_valid;
    wire         ring_out_valid;
    wire  [15:0] ring_out_data;
    wire  [8:0]  scan_out;

    texel_eta dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ref_i          (ref_i),
        .ref_q          (ref_q),
        .ref_valid      (ref_valid),
        .fb_i           (fb_i),
        .fb_q           (fb_q),
        .fb_valid       (fb_valid),
        .env_data       (env_data),
        .env_valid      (env_valid),
        .env_frame_sync (env_frame_sync),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .ring_node_id   (ring_node_id),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ==============================================================
    // Clocks
    // ==============================================================

    // Both clocks shift at 100 MHz, ring_clk a quarter period behind
    always #5.0 clk = ~clk;

    initial begin
        #2.5;
        forever #5.0 ring_clk = ~ring_clk;
    end

    // ==============================================================
    // Chain settings
    // ==============================================================

    int             length [CHAINS];
    bit             on_ring [CHAINS];
    int             shift_bits;
    int             extra_bits;
    int             seed;
    int             longest_run;
    int             run_left [CHAINS];
    bit             level [CHAINS];
    logic [31:0]    state [CHAINS];
    bit   [MAX_BITS-1:0] sent [CHAINS];
    logic [MAX_BITS-1:0] seen [CHAINS];
    int             first_wrong [CHAINS];
    int             compared [CHAINS];

    function automatic logic [31:0] next_state(input logic [31:0] value);
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    // ==============================================================
    // Shift and compare
    // ==============================================================

    // out(t) must equal in(t - length), inverted for an odd length,
    // because every SDFH stage leaves on QN
    task automatic shift_chain(input int chain, input int cycle);
        logic expected;
        seen[chain][cycle] = scan_out[chain];
        if (cycle >= length[chain]) begin
            expected = sent[chain][cycle - length[chain]] ^ length[chain][0];
            compared[chain]++;
            if (scan_out[chain] !== expected && first_wrong[chain] < 0) begin
                first_wrong[chain] = cycle;
                $display("SCAN FAIL: chain %0d, cycle %0d: scan_out[%0d] is %b, expected %b",
                         chain, cycle, chain, scan_out[chain], expected);
            end
        end

        if (run_left[chain] == 0) begin
            level[chain]    = state[chain][0];
            run_left[chain] = 1 + (state[chain][31:8] % longest_run);
            state[chain]    = next_state(state[chain]);
        end
        run_left[chain]--;
        sent[chain][cycle] = level[chain];
        scan_in[chain]     = level[chain];
    endtask

    task automatic shift_domain(input bit ring);
        for (int cycle = 0; cycle < shift_bits; cycle++) begin
            if (ring)
                @(negedge ring_clk);
            else
                @(negedge clk);

            for (int chain = 0; chain < CHAINS; chain++) begin
                if (on_ring[chain] == ring)
                    shift_chain(chain, cycle);
            end

            // Resets and data move at random, which shift must ignore
            if (!ring) begin
                if ($urandom_range(15) == 0)
                    rst_n = ~rst_n;
                {ref_i, ref_q, ref_valid} = {$urandom, $urandom};
                {fb_i, fb_q, fb_valid}    = $urandom;
                env_frame_sync            = $urandom;
            end else begin
                if ($urandom_range(15) == 0)
                    ring_rst_n = ~ring_rst_n;
                {ring_in_valid, ring_in_data} = $urandom;
                ring_node_id                  = $urandom;
            end
        end
    endtask

    // Lag of a failed chain's output against every chain's input, over
    // the last TAIL_BITS cycles
    task automatic explain(input int chain);
        bit fits;
        bit found;
        found = 0;
        for (int source = 0; source < CHAINS; source++) begin
            for (int lag = 1; lag <= shift_bits - TAIL_BITS; lag++) begin
                for (int invert = 0; invert < 2; invert++) begin
                    fits = 1;
                    for (int cycle = shift_bits - TAIL_BITS; cycle < shift_bits && fits; cycle++) begin
                        if (seen[chain][cycle] !== (sent[source][cycle - lag] ^ invert[0]))
                            fits = 0;
                    end
                    if (fits) begin
                        string sense;
                        sense = invert ? "inverted" : "not inverted";
                        $display("note: chain %0d output follows scan_in[%0d] by %0d cycles, %s, expected scan_in[%0d] by %0d",
                                 chain, source, lag, sense, chain, length[chain]);
                        found = 1;
                    end
                end
            end
        end
        if (!found)
            $display("note: chain %0d output follows no scan_in at any lag", chain);
    endtask

    // ==============================================================
    // Sequence
    // ==============================================================

    initial begin
        int longest;
        int failed;

        if (!$value$plusargs("extra=%d", extra_bits))
            extra_bits = 128;
        // Each random level is held for 1 to 8 cycles. That halves the
        // toggling, and the run time with it, while every change of level
        // still tests the length of each chain.
        if (!$value$plusargs("run=%d", longest_run))
            longest_run = 8;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int flops;
            int ring;
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), flops) ||
                !$value$plusargs($sformatf("ring%0d=%%d", chain), ring)) begin
                $display("SCAN FAIL: no length or clock given for chain %0d", chain);
                $finish;
            end
            length[chain] = flops;
            if (length[chain] < 1) begin
                $display("SCAN FAIL: chain %0d has an expected length of %0d", chain, length[chain]);
                $finish;
            end
            on_ring[chain]     = (ring != 0);
            first_wrong[chain] = -1;
            compared[chain]    = 0;
            run_left[chain]    = 0;
            state[chain]       = 32'h9E37_79B9 * (chain + 1) + seed;
            if (length[chain] > longest)
                longest = length[chain];
        end

        shift_bits = longest + extra_bits;
        if (shift_bits > MAX_BITS || extra_bits < TAIL_BITS || longest_run < 1) begin
            $display("SCAN FAIL: %0d shift cycles do not fit the bench", shift_bits);
            $finish;
        end

        fork
            shift_domain(0);
            shift_domain(1);
        join

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string clock_name;
            string outcome;
            clock_name = on_ring[chain] ? "ring_clk" : "clk";
            if (first_wrong[chain] < 0)
                outcome = "ok";
            else
                outcome = $sformatf("first wrong bit at cycle %0d", first_wrong[chain]);
            $display("chain %0d %-8s %5d flops %5d bits compared  %s", chain,
                     clock_name, length[chain], compared[chain], outcome);
            if (first_wrong[chain] >= 0) begin
                failed++;
                explain(chain);
            end
        end

        if (failed)
            $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
        else
            $display("SCAN PASS");
        $finish;
    end

endmodule
