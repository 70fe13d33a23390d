// ------------------------------------------------------------------
// sample_fetch.sv
// Capture readback and sample record builder
// ------------------------------------------------------------------

module sample_fetch (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         start,
    input  logic [3:0]   capture_env_delay,

    output logic         fetch_valid,
    output logic [2:0]   fetch_macro,
    output logic [7:0]   fetch_addr,
    output logic [4:0]   fetch_window,
    input  logic         fetch_ready,
    input  logic         fetch_rvalid,
    input  logic [127:0] fetch_rdata,

    output logic         record_valid,
    input  logic         record_ready,
    output logic [15:0]  rec_r_i,
    output logic [15:0]  rec_r_q,
    output logic [15:0]  rec_u_i,
    output logic [15:0]  rec_u_q,
    output logic [15:0]  rec_wr_i,
    output logic [15:0]  rec_wr_q,
    output logic [15:0]  rec_wf_i,
    output logic [15:0]  rec_wf_q,
    output logic [15:0]  rec_dr_i,
    output logic [15:0]  rec_dr_q,
    output logic [15:0]  rec_de,
    output logic [3:0]   rec_seg
);

    // Zero samples pushed ahead of sample 0 flush the histories, and
    // those behind sample 2047 drain the pipeline. Record n leaves on
    // advance n + 17, counted from 1. The envelope stream is read D
    // slots ahead of the others, so sample n travels with v[n+D].
    localparam logic [2:0]  PRIME_SAMPLES = 3'd6;
    localparam logic [3:0]  TAIL_SAMPLES  = 4'd10;
    localparam logic [11:0] FIRST_RECORD  = 12'd16;

    // ==============================================================
    // Arithmetic
    // ==============================================================

    function automatic logic [15:0] saturate16(input logic signed [17:0] value);
        if (value > 18'sd32767)
            return 16'h7fff;
        else if (value < -18'sd32768)
            return 16'h8000;
        else
            return value[15:0];
    endfunction

    // Partial sums of the weighting filter h = [-1 -2 1 4 1 -2 -1],
    // with the rounding constant folded into the centre tap:
    // (x2 + x4) - (x0 + x6) and 4 (x3 + 1) - 2 (x1 + x5)
    function automatic logic [37:0] weigh_partial(
        input logic [15:0] x0,
        input logic [15:0] x1,
        input logic [15:0] x2,
        input logic [15:0] x3,
        input logic [15:0] x4,
        input logic [15:0] x5,
        input logic [15:0] x6
    );
        logic signed [16:0] outer;
        logic signed [16:0] near;
        logic signed [16:0] inner;
        logic signed [16:0] centre;
        logic signed [17:0] outer_term;
        logic signed [19:0] centre_term;

        outer  = $signed({x0[15], x0}) + $signed({x6[15], x6});
        near   = $signed({x1[15], x1}) + $signed({x5[15], x5});
        inner  = $signed({x2[15], x2}) + $signed({x4[15], x4});
        centre = $signed({x3[15], x3}) + 17'sd1;

        outer_term  = $signed({inner[16], inner}) - $signed({outer[16], outer});
        centre_term = $signed({centre[16], centre, 2'b00})
                    - $signed({{2{near[16]}}, near, 1'b0});
        return {outer_term, centre_term};
    endfunction

    function automatic logic [15:0] weigh_final(input logic [37:0] partial);
        logic signed [20:0] total;

        total = $signed({{3{partial[37]}}, partial[37:20]})
              + $signed({partial[19], partial[19:0]});
        return saturate16(total[20:3]);
    endfunction

    // sat16(rnd(later - earlier, 1)) on sign- or zero-extended inputs
    function automatic logic [15:0] half_difference(
        input logic [16:0] later,
        input logic [16:0] earlier
    );
        logic signed [17:0] total;

        total = $signed({later[16], later}) - $signed({earlier[16], earlier}) + 18'sd1;
        return saturate16({total[17], total[17:1]});
    endfunction

    // sat16((fb << 4) - r)
    function automatic logic [15:0] feedback_less_reference(
        input logic [11:0] feedback,
        input logic [15:0] reference
    );
        logic signed [17:0] total;

        total = $signed({{2{feedback[11]}}, feedback, 4'd0})
              - $signed({{2{reference[15]}}, reference});
        return saturate16(total);
    endfunction

    // ==============================================================
    // Sample sequence
    // ==============================================================

    logic        active;
    logic [2:0]  prime_left;
    logic [11:0] sample_count;
    logic [3:0]  tail_left;
    logic [1:0]  queue_fill;
    logic        in_prime;
    logic        in_samples;
    logic        in_tail;
    logic        words_ready;
    logic        push;
    logic        push_sample;
    logic        last_of_word;
    logic        last_of_envelope;
    logic [11:0] envelope_position;
    logic        envelope_spent;

    logic        reference_have;
    logic        feedback_have;
    logic        envelope_have;

    assign in_prime         = prime_left != 3'd0;
    assign in_samples       = !in_prime && !sample_count[11];
    assign in_tail          = !in_prime && sample_count[11] && tail_left != 4'd0;
    assign envelope_spent   = envelope_position[11];
    assign words_ready      = reference_have && feedback_have
                           && (envelope_have || envelope_spent);
    assign push             = active && queue_fill != 2'd2
                           && (in_prime || in_tail || (in_samples && words_ready));
    assign push_sample      = push && in_samples;
    assign last_of_word     = push_sample && sample_count[1:0] == 2'd3;
    assign last_of_envelope = push_sample && !envelope_spent
                           && envelope_position[2:0] == 3'd7;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active            <= 1'b0;
            prime_left        <= '0;
            sample_count      <= '0;
            tail_left         <= '0;
            envelope_position <= '0;
        end else if (start) begin
            active            <= 1'b1;
            prime_left        <= PRIME_SAMPLES;
            sample_count      <= '0;
            tail_left         <= TAIL_SAMPLES;
            envelope_position <= {8'd0, capture_env_delay};
        end else if (push) begin
            if (in_prime) begin
                prime_left <= prime_left - 3'd1;
            end else if (in_samples) begin
                sample_count      <= sample_count + 12'd1;
                envelope_position <= envelope_position + 12'd1;
            end else begin
                tail_left <= tail_left - 4'd1;
            end

            if (in_tail && tail_left == 4'd1)
                active <= 1'b0;
        end
    end

    // ==============================================================
    // Word requests
    // ==============================================================

    logic [9:0]   reference_request;
    logic [9:0]   feedback_request;
    logic [8:0]   envelope_request;
    logic         reference_pending;
    logic         feedback_pending;
    logic         envelope_pending;
    logic         want_reference;
    logic         want_feedback;
    logic         want_envelope;
    logic         fetch_take;
    logic [1:0]   response_stream;
    logic         response_expected;
    logic         response_load;

    // A word is requested as its predecessor's last sample is pushed
    assign want_reference = active && !reference_pending && !reference_request[9]
                         && (!reference_have || last_of_word);
    assign want_feedback  = active && !feedback_pending && !feedback_request[9]
                         && (!feedback_have || last_of_word);
    assign want_envelope  = active && !envelope_pending && !envelope_request[8]
                         && (!envelope_have || last_of_envelope);

    assign fetch_valid = want_reference || want_feedback || want_envelope;

    // Macros a request can reach this cycle, from registers alone
    assign fetch_window = {want_envelope,
                           want_feedback && feedback_request[8],
                           want_feedback && !feedback_request[8],
                           want_reference && reference_request[8],
                           want_reference && !reference_request[8]};
    assign fetch_take  = fetch_valid && fetch_ready;

    always_comb begin
        if (want_reference) begin
            fetch_macro = {2'b00, reference_request[8]};
            fetch_addr  = reference_request[7:0];
        end else if (want_feedback) begin
            fetch_macro = {2'b01, feedback_request[8]};
            fetch_addr  = feedback_request[7:0];
        end else begin
            fetch_macro = 3'd4;
            fetch_addr  = envelope_request[7:0];
        end
    end

    assign response_load = fetch_rvalid && response_expected;

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            reference_request <= '0;
            feedback_request  <= '0;
            envelope_request  <= start ? {8'd0, capture_env_delay[3]} : 9'd0;
            reference_pending <= 1'b0;
            feedback_pending  <= 1'b0;
            envelope_pending  <= 1'b0;
            reference_have    <= 1'b0;
            feedback_have     <= 1'b0;
            envelope_have     <= 1'b0;
            response_stream   <= '0;
            response_expected <= 1'b0;
        end else begin
            response_expected <= fetch_take;

            if (fetch_take) begin
                if (want_reference) begin
                    reference_pending <= 1'b1;
                    reference_request <= reference_request + 10'd1;
                    response_stream   <= 2'd0;
                end else if (want_feedback) begin
                    feedback_pending <= 1'b1;
                    feedback_request <= feedback_request + 10'd1;
                    response_stream  <= 2'd1;
                end else begin
                    envelope_pending <= 1'b1;
                    envelope_request <= envelope_request + 9'd1;
                    response_stream  <= 2'd2;
                end
            end

            if (response_load && response_stream == 2'd0) begin
                reference_pending <= 1'b0;
                reference_have    <= 1'b1;
            end else if (last_of_word) begin
                reference_have <= 1'b0;
            end

            if (response_load && response_stream == 2'd1) begin
                feedback_pending <= 1'b0;
                feedback_have    <= 1'b1;
            end else if (last_of_word) begin
                feedback_have <= 1'b0;
            end

            if (response_load && response_stream == 2'd2) begin
                envelope_pending <= 1'b0;
                envelope_have    <= 1'b1;
            end else if (last_of_envelope) begin
                envelope_have <= 1'b0;
            end
        end
    end

    // ==============================================================
    // Word buffers
    // ==============================================================

    logic [127:0] reference_buffer;
    logic [111:0] feedback_buffer;
    logic [127:0] envelope_buffer;

    // Feedback lanes keep {segment, fb_q, fb_i} and drop index[3:0]
    always_ff @(posedge clk) begin
        if (response_load && response_stream == 2'd0)
            reference_buffer <= fetch_rdata;
        if (response_load && response_stream == 2'd1) begin
            for (int lane = 0; lane < 4; lane++)
                feedback_buffer[28*lane +: 28] <= {fetch_rdata[32*lane+28 +: 4],
                                                   fetch_rdata[32*lane +: 24]};
        end
        if (response_load && response_stream == 2'd2)
            envelope_buffer <= fetch_rdata;
    end

    // ==============================================================
    // Sample queue
    // ==============================================================

    // {envelope inside, sample, envelope 16, segment 4, fb_q 12, fb_i 12,
    //  ref_q 16, ref_i 16}
    logic [77:0] queue_entry [0:1];
    logic [77:0] push_entry;
    logic [77:0] head;
    logic        write_pointer;
    logic        read_pointer;
    logic        advance;

    always_comb begin
        push_entry = '0;
        if (in_samples) begin
            push_entry[31:0]  = reference_buffer[32*sample_count[1:0] +: 32];
            push_entry[59:32] = feedback_buffer[28*sample_count[1:0] +: 28];
            push_entry[75:60] = envelope_buffer[16*envelope_position[2:0] +: 16];
            push_entry[76]    = 1'b1;
            push_entry[77]    = !envelope_spent;
        end
    end

    assign head    = queue_entry[read_pointer];
    assign advance = queue_fill != 2'd0 && (!record_valid || record_ready);

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            queue_fill    <= '0;
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
        end else begin
            queue_fill <= queue_fill + {1'b0, push} - {1'b0, advance};
            if (push)
                write_pointer <= ~write_pointer;
            if (advance)
                read_pointer <= ~read_pointer;
        end
    end

    always_ff @(posedge clk) begin
        if (push)
            queue_entry[write_pointer] <= push_entry;
    end

    // ==============================================================
    // Pipeline clock
    // ==============================================================

    // Every register from the histories to the record fields moves
    // only on advance, so depths count samples.
    logic pipeline_clock;

    clock_gate u_pipeline_gate (
        .clk     (clk),
        .enable  (advance || !rst_n),
        .scan_en (scan_en),
        .gclk    (pipeline_clock)
    );

    // ==============================================================
    // Sample histories
    // ==============================================================

    // Entry 0 holds the newest sample
    logic [15:0] history_ref_i [0:10];
    logic [15:0] history_ref_q [0:10];
    logic [11:0] history_fb_i [0:9];
    logic [11:0] history_fb_q [0:9];
    logic [3:0]  history_segment [0:9];
    logic [15:0] history_envelope [0:9];
    logic        history_sample [0:10];
    logic        history_inside [0:7];

    always_ff @(posedge pipeline_clock) begin
        history_ref_i[0]    <= head[15:0];
        history_ref_q[0]    <= head[31:16];
        history_fb_i[0]     <= head[43:32];
        history_fb_q[0]     <= head[55:44];
        history_segment[0]  <= head[59:56];
        history_envelope[0] <= head[75:60];
        history_sample[0]   <= head[76];
        history_inside[0]   <= head[77];
        for (int depth = 1; depth < 11; depth++) begin
            history_ref_i[depth]  <= history_ref_i[depth-1];
            history_ref_q[depth]  <= history_ref_q[depth-1];
            history_sample[depth] <= history_sample[depth-1];
        end
        for (int depth = 1; depth < 10; depth++) begin
            history_fb_i[depth]     <= history_fb_i[depth-1];
            history_fb_q[depth]     <= history_fb_q[depth-1];
            history_segment[depth]  <= history_segment[depth-1];
            history_envelope[depth] <= history_envelope[depth-1];
        end
        for (int depth = 1; depth < 8; depth++)
            history_inside[depth] <= history_inside[depth-1];
    end

    // ==============================================================
    // Forward weighting
    // ==============================================================

    logic [37:0] forward_ref_i;
    logic [37:0] forward_ref_q;
    logic [37:0] forward_fb_i;
    logic [37:0] forward_fb_q;

    // Feedback enters at 16 bits as fb << 4
    always_ff @(posedge pipeline_clock) begin
        forward_ref_i <= weigh_partial(history_ref_i[0], history_ref_i[1],
                                       history_ref_i[2], history_ref_i[3],
                                       history_ref_i[4], history_ref_i[5],
                                       history_ref_i[6]);
        forward_ref_q <= weigh_partial(history_ref_q[0], history_ref_q[1],
                                       history_ref_q[2], history_ref_q[3],
                                       history_ref_q[4], history_ref_q[5],
                                       history_ref_q[6]);
        forward_fb_i  <= weigh_partial({history_fb_i[0], 4'd0}, {history_fb_i[1], 4'd0},
                                       {history_fb_i[2], 4'd0}, {history_fb_i[3], 4'd0},
                                       {history_fb_i[4], 4'd0}, {history_fb_i[5], 4'd0},
                                       {history_fb_i[6], 4'd0});
        forward_fb_q  <= weigh_partial({history_fb_q[0], 4'd0}, {history_fb_q[1], 4'd0},
                                       {history_fb_q[2], 4'd0}, {history_fb_q[3], 4'd0},
                                       {history_fb_q[4], 4'd0}, {history_fb_q[5], 4'd0},
                                       {history_fb_q[6], 4'd0});
    end

    // ==============================================================
    // Forward outputs
    // ==============================================================

    logic [15:0] forward_out_ref_i [0:6];
    logic [15:0] forward_out_ref_q [0:6];
    logic [15:0] forward_out_fb_i [0:6];
    logic [15:0] forward_out_fb_q [0:6];

    always_ff @(posedge pipeline_clock) begin
        forward_out_ref_i[0] <= weigh_final(forward_ref_i);
        forward_out_ref_q[0] <= weigh_final(forward_ref_q);
        forward_out_fb_i[0]  <= weigh_final(forward_fb_i);
        forward_out_fb_q[0]  <= weigh_final(forward_fb_q);
        for (int depth = 1; depth < 7; depth++) begin
            forward_out_ref_i[depth] <= forward_out_ref_i[depth-1];
            forward_out_ref_q[depth] <= forward_out_ref_q[depth-1];
            forward_out_fb_i[depth]  <= forward_out_fb_i[depth-1];
            forward_out_fb_q[depth]  <= forward_out_fb_q[depth-1];
        end
    end

    // ==============================================================
    // Reversed weighting
    // ==============================================================

    logic [37:0] reverse_ref_i;
    logic [37:0] reverse_ref_q;
    logic [37:0] reverse_fb_i;
    logic [37:0] reverse_fb_q;

    always_ff @(posedge pipeline_clock) begin
        reverse_ref_i <= weigh_partial(forward_out_ref_i[0], forward_out_ref_i[1],
                                       forward_out_ref_i[2], forward_out_ref_i[3],
                                       forward_out_ref_i[4], forward_out_ref_i[5],
                                       forward_out_ref_i[6]);
        reverse_ref_q <= weigh_partial(forward_out_ref_q[0], forward_out_ref_q[1],
                                       forward_out_ref_q[2], forward_out_ref_q[3],
                                       forward_out_ref_q[4], forward_out_ref_q[5],
                                       forward_out_ref_q[6]);
        reverse_fb_i  <= weigh_partial(forward_out_fb_i[0], forward_out_fb_i[1],
                                       forward_out_fb_i[2], forward_out_fb_i[3],
                                       forward_out_fb_i[4], forward_out_fb_i[5],
                                       forward_out_fb_i[6]);
        reverse_fb_q  <= weigh_partial(forward_out_fb_q[0], forward_out_fb_q[1],
                                       forward_out_fb_q[2], forward_out_fb_q[3],
                                       forward_out_fb_q[4], forward_out_fb_q[5],
                                       forward_out_fb_q[6]);
    end

    // ==============================================================
    // Record register
    // ==============================================================

    logic [11:0] advance_count;

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            advance_count <= '0;
            record_valid  <= 1'b0;
        end else if (advance) begin
            advance_count <= advance_count + 12'd1;
            record_valid  <= advance_count >= FIRST_RECORD;
        end else if (record_ready) begin
            record_valid <= 1'b0;
        end
    end

    // Record n sits at depth 9 with samples n+1 and n+2 at 8 and 7.
    // A difference reads 0 where a neighbour lies outside the capture.
    always_ff @(posedge pipeline_clock) begin
        rec_r_i  <= history_ref_i[9];
        rec_r_q  <= history_ref_q[9];
        rec_u_i  <= feedback_less_reference(history_fb_i[9], history_ref_i[9]);
        rec_u_q  <= feedback_less_reference(history_fb_q[9], history_ref_q[9]);
        rec_seg  <= history_segment[9];
        rec_wr_i <= weigh_final(reverse_ref_i);
        rec_wr_q <= weigh_final(reverse_ref_q);
        rec_wf_i <= weigh_final(reverse_fb_i);
        rec_wf_q <= weigh_final(reverse_fb_q);

        if (history_sample[8] && history_sample[10]) begin
            rec_dr_i <= half_difference({history_ref_i[8][15], history_ref_i[8]},
                                        {history_ref_i[10][15], history_ref_i[10]});
            rec_dr_q <= half_difference({history_ref_q[8][15], history_ref_q[8]},
                                        {history_ref_q[10][15], history_ref_q[10]});
        end else begin
            rec_dr_i <= '0;
            rec_dr_q <= '0;
        end

        if (history_inside[7])
            rec_de <= half_difference({1'b0, history_envelope[7]},
                                      {1'b0, history_envelope[9]});
        else
            rec_de <= '0;
    end

endmodule
