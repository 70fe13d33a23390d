// ------------------------------------------------------------------
// xcheck_tb.sv
// Four-state check of outputs after reset
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module xcheck_tb;

    // ==============================================================
    // Settings
    // ==============================================================

    localparam int         LANES          = 3;
    localparam logic [5:0] NODE           = 6'd13;
    localparam realtime    CLK_HIGH       = 0.470;
    localparam realtime    CLK_LOW        = 0.471;
    localparam realtime    RING_HALF      = 5.0;
    localparam realtime    RING_PHASE     = 1.3;
    localparam realtime    RESET_LENGTH   = 80.0;
    localparam realtime    WINDOW         = 5000.0;
    localparam realtime    WATCHDOG       = 8000.0;

    localparam logic [7:0] REG_CONTROL    = 8'h01;
    localparam logic [7:0] REG_REQUEST    = 8'h30;
    localparam logic [7:0] REG_REQ_STATUS = 8'h32;
    localparam logic [7:0] REG_STATUS     = 8'h40;
    localparam logic [3:0] OP_TRIGGER     = 4'd1;
    localparam int         CAPTURE_DONE   = 5;

    // ==============================================================
    // Design under test
    // ==============================================================

    logic        clk;
    logic        rst_n;
    logic        ring_clk;
    logic        ring_rst_n;
    logic [15:0] ref_i;
    logic [15:0] ref_q;
    logic        ref_valid;
    logic [11:0] fb_i;
    logic [11:0] fb_q;
    logic        fb_valid;
    logic [15:0] env_data;
    logic        env_valid;
    logic        env_frame_sync;
    logic        ring_in_valid;
    logic [15:0] ring_in_data;
    logic        ring_out_valid;
    logic [15:0] ring_out_data;
    logic [8:0]  scan_out;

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
        .ring_node_id   (NODE),
        .scan_en        (1'b0),
        .scan_in        (9'd0),
        .scan_out       (scan_out)
    );

    // ==============================================================
    // Failure report
    // ==============================================================

    task automatic finish_fail(input string text);
        $display("XCHECK FAIL: %s at %0.3f ns", text, $realtime);
        $finish;
    endtask

    // The value is shown in binary for up to 16 bits, else in hex
    task automatic expect_known(input string name, input logic [127:0] value, input int width);
        string text;
        if ($isunknown(value)) begin
            if (width <= 16) begin
                text = $sformatf("%b", value);
                text = text.substr(128 - width, 127);
            end else begin
                text = $sformatf("%h", value);
                text = text.substr(32 - (width + 3) / 4, 31);
            end
            finish_fail($sformatf("%s is %s", name, text));
        end
    endtask

    // ==============================================================
    // Clocks, resets and watchdog
    // ==============================================================

    initial begin
        clk = 1'b0;
        forever begin
            #(CLK_LOW) clk = 1'b1;
            #(CLK_HIGH) clk = 1'b0;
        end
    end

    initial begin
        ring_clk = 1'b0;
        #(RING_PHASE);
        forever #(RING_HALF) ring_clk = ~ring_clk;
    end

    // Both resets held for exactly the specified minimum
    initial begin
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        #(RESET_LENGTH);
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
    end

    initial begin
        #(WATCHDOG);
        finish_fail("watchdog expired");
    end

    // ==============================================================
    // Start state of the kit models
    // ==============================================================

    // The check relies on macros and clock-gate latches that start
    // unknown, as the silicon does. Models that initialize themselves
    // would hide a missing reset, so that is checked before the first edge.
    initial begin
        #0.2;
        for (int word = 0; word < 256; word++) begin
            if (dut.u_capture.u_ref0.u_macro.memory[word] !== {128{1'bx}}
             || dut.u_capture.u_ref1.u_macro.memory[word] !== {128{1'bx}}
             || dut.u_capture.u_fb0.u_macro.memory[word] !== {128{1'bx}}
             || dut.u_capture.u_fb1.u_macro.memory[word] !== {128{1'bx}}
             || dut.u_capture.u_envcap.u_macro.memory[word] !== {128{1'bx}}
             || dut.u_shaping_tables.u_table_a.u_macro.memory[word] !== {32{1'bx}}
             || dut.u_shaping_tables.u_table_b.u_macro.memory[word] !== {32{1'bx}})
                finish_fail($sformatf("a macro model word %0d starts known", word));
        end
        if (dut.u_capture.u_reference_gate.u_icg.enable_latched !== 1'bx
         || dut.u_capture.u_envelope_gate.u_icg.enable_latched !== 1'bx
         || dut.u_capture.u_index_gate.u_icg.enable_latched !== 1'bx
         || dut.u_capture.u_farrow_gate.u_icg.enable_latched !== 1'bx
         || dut.u_capture.u_pair_gate.u_icg.enable_latched !== 1'bx
         || dut.u_sample_fetch.u_pipeline_gate.u_icg.enable_latched !== 1'bx
         || dut.gen_lane[0].u_lane.u_clock_gate.u_icg.enable_latched !== 1'bx)
            finish_fail("a clock-gate latch starts known");
    end

    // ==============================================================
    // Core traffic
    // ==============================================================

    // Reference and feedback share one valid pattern (983.04 of every
    // 1062.5 cycles), so their valid counts never differ. Sample values
    // change every 8 cycles only, because each change re-evaluates the
    // bit-level product trees, and with a new value every cycle Icarus
    // runs 5 us in about a minute.
    localparam int HOLD_CYCLES = 8;

    logic [31:0] sample_state;
    int unsigned gap_phase;
    int unsigned hold_count;

    initial begin
        sample_state   = 32'h1234_5679;
        gap_phase      = 0;
        hold_count     = 0;
        ref_valid      = 1'b0;
        ref_i          = 16'h0;
        ref_q          = 16'h0;
        fb_valid       = 1'b0;
        fb_i           = 12'h0;
        fb_q           = 12'h0;
        env_frame_sync = 1'b0;
    end

    always @(posedge clk) begin : traffic
        logic go;

        hold_count = hold_count + 1;
        if (hold_count == HOLD_CYCLES) begin
            hold_count   = 0;
            sample_state = sample_state ^ (sample_state << 13);
            sample_state = sample_state ^ (sample_state >> 17);
            sample_state = sample_state ^ (sample_state << 5);
        end

        gap_phase = gap_phase + 7946;
        go        = 1'b1;
        if (gap_phase >= 106250) begin
            gap_phase = gap_phase - 106250;
            go        = 1'b0;
        end

        ref_valid <= go;
        ref_i     <= sample_state[15:0];
        ref_q     <= sample_state[31:16];
        fb_valid  <= go;
        fb_i      <= sample_state[27:16] ^ sample_state[11:0];
        fb_q      <= sample_state[31:20];
    end

    // ==============================================================
    // Per-cycle checks
    // ==============================================================

    // Checks start once the domain's logic has left reset, which is
    // the second edge after the raw reset rises.
    logic core_checking;
    logic ring_checking;

    initial begin
        core_checking = 1'b0;
        @(posedge rst_n);
        repeat (2) @(posedge clk);
        core_checking = 1'b1;
    end

    initial begin
        ring_checking = 1'b0;
        @(posedge ring_rst_n);
        repeat (2) @(posedge ring_clk);
        ring_checking = 1'b1;
    end

    task automatic check_macro(input string name, input logic ce, input logic we,
                               input logic [7:0] address);
        expect_known({name, " ce_in"}, ce, 1);
        if (ce) begin
            expect_known({name, " we_in"}, we, 1);
            expect_known({name, " addr_in"}, address, 8);
        end
    endtask

    // Values are read at the edge, so they are those held through the
    // cycle that it ends.
    always @(posedge clk) begin
        if (core_checking) begin
            expect_known("env_valid", env_valid, 1);
            expect_known("env_data", env_data, 16);
            expect_known("scan_out", scan_out, 9);
            if (env_valid === 1'b0 && env_data !== 16'h0)
                finish_fail($sformatf("env_data is %h while env_valid is low", env_data));
            if (env_valid === 1'b1)
                finish_fail("env_valid is high, yet no set has been swapped in");

            check_macro("REF0", dut.u_capture.u_ref0.u_macro.ce_in,
                        dut.u_capture.u_ref0.u_macro.we_in, dut.u_capture.u_ref0.u_macro.addr_in);
            check_macro("REF1", dut.u_capture.u_ref1.u_macro.ce_in,
                        dut.u_capture.u_ref1.u_macro.we_in, dut.u_capture.u_ref1.u_macro.addr_in);
            check_macro("FB0", dut.u_capture.u_fb0.u_macro.ce_in,
                        dut.u_capture.u_fb0.u_macro.we_in, dut.u_capture.u_fb0.u_macro.addr_in);
            check_macro("FB1", dut.u_capture.u_fb1.u_macro.ce_in,
                        dut.u_capture.u_fb1.u_macro.we_in, dut.u_capture.u_fb1.u_macro.addr_in);
            check_macro("ENVCAP", dut.u_capture.u_envcap.u_macro.ce_in,
                        dut.u_capture.u_envcap.u_macro.we_in, dut.u_capture.u_envcap.u_macro.addr_in);
            check_macro("TABLE_A", dut.u_shaping_tables.u_table_a.u_macro.ce_in,
                        dut.u_shaping_tables.u_table_a.u_macro.we_in,
                        dut.u_shaping_tables.u_table_a.u_macro.addr_in);
            check_macro("TABLE_B", dut.u_shaping_tables.u_table_b.u_macro.ce_in,
                        dut.u_shaping_tables.u_table_b.u_macro.we_in,
                        dut.u_shaping_tables.u_table_b.u_macro.addr_in);

            // The lane flops that reset behind a closed gate
            expect_known("lane_write_enable", dut.lane_write_enable, LANES);
            expect_known("lane_saturated", dut.lane_saturated, LANES);

            expect_known("u_capture.u_reference_gate latch",
                         dut.u_capture.u_reference_gate.u_icg.enable_latched, 1);
            expect_known("u_capture.u_envelope_gate latch",
                         dut.u_capture.u_envelope_gate.u_icg.enable_latched, 1);
            expect_known("u_capture.u_index_gate latch",
                         dut.u_capture.u_index_gate.u_icg.enable_latched, 1);
            expect_known("u_capture.u_farrow_gate latch",
                         dut.u_capture.u_farrow_gate.u_icg.enable_latched, 1);
            expect_known("u_capture.u_pair_gate latch",
                         dut.u_capture.u_pair_gate.u_icg.enable_latched, 1);
            expect_known("u_sample_fetch.u_pipeline_gate latch",
                         dut.u_sample_fetch.u_pipeline_gate.u_icg.enable_latched, 1);
        end
    end

    // Icarus takes no hierarchical parameter in a generate bound, so the
    // lane count is repeated here and compared with the design's at start.
    initial begin
        if (dut.LANES != LANES)
            finish_fail($sformatf("the bench watches %0d lanes, the design has %0d", LANES, dut.LANES));
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_watch
        always @(posedge clk) begin
            if (core_checking)
                expect_known($sformatf("gen_lane[%0d].u_lane.u_clock_gate latch", lane),
                             dut.gen_lane[lane].u_lane.u_clock_gate.u_icg.enable_latched, 1);
        end
    end

    logic [15:0] answer_flit [3];
    int          answer_count = 0;

    always @(posedge ring_clk) begin
        if (ring_checking) begin
            expect_known("ring_out_valid", ring_out_valid, 1);
            expect_known("ring_out_data", ring_out_data, 16);
            if (ring_out_valid === 1'b0 && ring_out_data !== 16'h0)
                finish_fail($sformatf("ring_out_data is %h while ring_out_valid is low", ring_out_data));
            if (ring_out_valid === 1'b1) begin
                if (answer_count < 3)
                    answer_flit[answer_count] = ring_out_data;
                answer_count = answer_count + 1;
            end
        end
    end

    // ==============================================================
    // Ring master
    // ==============================================================

    // Flits change 1 ns after an edge. The answer comes back on
    // ring_out as three valid flits and is collected by the monitor.
    task automatic ring_access(input logic [1:0] command, input logic [7:0] address,
                               input logic [31:0] data, output logic [31:0] answer);
        logic [15:0] flit [3];
        flit[0]      = {command, NODE, address};
        flit[1]      = data[31:16];
        flit[2]      = data[15:0];
        answer_count = 0;
        for (int k = 0; k < 3; k++) begin
            @(posedge ring_clk);
            #1;
            ring_in_valid = 1'b1;
            ring_in_data  = flit[k];
        end
        @(posedge ring_clk);
        #1;
        ring_in_valid = 1'b0;
        ring_in_data  = 16'h0;
        repeat (4) @(posedge ring_clk);
        if (answer_count != 3)
            finish_fail($sformatf("ring access to %h answered with %0d flits", address, answer_count));
        if (answer_flit[0] !== {command | 2'd2, NODE, address})
            finish_fail($sformatf("ring access to %h answered with header %h", address, answer_flit[0]));
        answer = {answer_flit[1], answer_flit[2]};
    endtask

    task automatic register_write(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] answer;
        ring_access(2'd0, address, data, answer);
        if (answer !== 32'h0)
            finish_fail($sformatf("write to %h answered with status %h", address, answer));
    endtask

    task automatic register_read(input string name, input logic [7:0] address,
                                 output logic [31:0] value);
        ring_access(2'd1, address, 32'h0, value);
        expect_known(name, value, 32);
    endtask

    // ==============================================================
    // Capture as the first action
    // ==============================================================

    // With adaptation off, no set becomes pending, so env_valid must
    // stay low for the whole run while the capture still writes every
    // word of the five capture macros.
    initial begin : first_action
        logic [31:0] value;
        int          polls;

        ring_in_valid = 1'b0;
        ring_in_data  = 16'h0;

        // The header is sampled in the first cycle after the ring reset
        @(posedge ring_rst_n);
        @(posedge ring_clk);
        register_write(REG_CONTROL, 32'h0);
        register_write(REG_REQUEST, {OP_TRIGGER, 28'h0});

        polls = 0;
        do begin
            register_read("REQ_STATUS", REG_REQ_STATUS, value);
            polls = polls + 1;
        end while (value[0] && polls < 50);
        if (value[3:0] != 4'b0010)
            finish_fail($sformatf("TRIGGER closed with REQ_STATUS %h", value));
        $display("note: TRIGGER done at %0.3f ns", $realtime);

        do begin
            register_read("STATUS", REG_STATUS, value);
        end while (!value[CAPTURE_DONE] && $realtime < RESET_LENGTH + WINDOW);
        if (!value[CAPTURE_DONE])
            finish_fail($sformatf("STATUS is %h without capture_done", value));
        $display("note: STATUS %h at %0.3f ns", value, $realtime);

        if ($realtime < RESET_LENGTH + WINDOW)
            #(RESET_LENGTH + WINDOW - $realtime);

        for (int word = 0; word < 256; word++) begin
            expect_known($sformatf("REF0 word %0d", word), dut.u_capture.u_ref0.u_macro.memory[word], 128);
            expect_known($sformatf("REF1 word %0d", word), dut.u_capture.u_ref1.u_macro.memory[word], 128);
            expect_known($sformatf("FB0 word %0d", word), dut.u_capture.u_fb0.u_macro.memory[word], 128);
            expect_known($sformatf("FB1 word %0d", word), dut.u_capture.u_fb1.u_macro.memory[word], 128);
            expect_known($sformatf("ENVCAP word %0d", word), dut.u_capture.u_envcap.u_macro.memory[word], 128);
        end

        $display("XCHECK PASS");
        $finish;
    end

endmodule
