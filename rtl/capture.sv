// ------------------------------------------------------------------
// capture.sv
// Capture boundary, set bank, stream packing and macros
// ------------------------------------------------------------------

module capture (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         cfg_frame_align,
    input  logic         cfg_adapt_enable,

    input  logic         ref_valid,
    input  logic [15:0]  ref_i,
    input  logic [15:0]  ref_q,
    input  logic         frame_sync,
    output logic [2:0]   tag0,
    output logic         active_set,
    output logic         swap,

    input  logic         mag_valid,
    input  logic [7:0]   mag_index,
    input  logic [2:0]   mag_tag,

    input  logic         env_out_valid,
    input  logic [2:0]   env_out_tag,
    input  logic [15:0]  env_out_data,

    input  logic         fb_valid,
    input  logic [11:0]  fb_i,
    input  logic [11:0]  fb_q,
    output logic         fb_set,
    input  logic         fbf_valid,
    input  logic [11:0]  fbf_i,
    input  logic [11:0]  fbf_q,

    output logic [3:0]   env_delay_0,
    output logic [3:0]   env_delay_1,
    output logic [44:0]  env_p_0,
    output logic [44:0]  env_p_1,
    output logic [44:0]  fb_p_0,
    output logic [44:0]  fb_p_1,
    output logic [3:0]   capture_env_delay,

    input  logic         trigger,
    input  logic         withdraw,
    input  logic         set_write,
    input  logic [3:0]   set_env_delay,
    input  logic [44:0]  set_env_p,
    input  logic [5:0]   set_fb_delay,
    input  logic [44:0]  set_fb_p,
    input  logic         iteration_done,
    input  logic         shadow_claim,

    output logic         pending,
    output logic         capturing,
    output logic         live,
    output logic         trigger_held,
    output logic         capture_done,
    output logic         capture_error,
    output logic [7:0]   dropped,
    output logic         iteration_start,

    input  logic         fetch_valid,
    input  logic [2:0]   fetch_macro,
    input  logic [7:0]   fetch_addr,
    input  logic [4:0]   fetch_window,
    output logic         fetch_ready,
    output logic         fetch_rvalid,
    output logic [127:0] fetch_rdata,

    input  logic         ring_read_valid,
    input  logic [2:0]   ring_read_macro,
    input  logic [7:0]   ring_read_addr,
    output logic         ring_read_ready,
    output logic         ring_read_rvalid,
    output logic [127:0] ring_read_rdata
);

    localparam int SLOT_BITS     = 12;
    localparam int INDEX_ENTRIES = 68;

    // ==============================================================
    // Sample numbering
    // ==============================================================

    logic [15:0] reference_count;
    logic [15:0] feedback_count;
    logic [15:0] farrow_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reference_count <= '0;
            feedback_count  <= '0;
            farrow_count    <= '0;
        end else begin
            reference_count <= reference_count + {15'd0, ref_valid};
            feedback_count  <= feedback_count + {15'd0, fb_valid};
            farrow_count    <= farrow_count + {15'd0, fbf_valid};
        end
    end

    // ==============================================================
    // Trigger, arming and boundary
    // ==============================================================

    logic       armed;
    logic       sync_seen;
    logic       recording;
    logic       iterating;
    logic       held;
    logic [7:0] dropped_count;
    logic       done_flag;
    logic       error_flag;
    logic       complete;
    logic       claimed;
    logic       iterate;
    logic       boundary;
    logic       stays_busy;
    logic       arm_now;
    logic       drop_now;
    logic       queue_overflow;
    logic       numbering_error;

    assign boundary = armed && ref_valid
                   && (!cfg_frame_align || frame_sync || sync_seen);

    // The ring claims the shadow table with a write or a mark, taken
    // during a capture only while CONTROL.adapt_enable is clear. Every
    // capture that completes before the capture path is next idle then
    // starts no iteration, since its rewrite would overwrite the ring's
    // table. A held trigger arms in the cycle after completion.
    assign iterate = complete && cfg_adapt_enable && !claimed;

    // Busy in the next cycle unless something arms. A queue overflow
    // abandons the capture, which then ends like one without adaptation.
    assign stays_busy = armed
                     || (recording && !complete && !queue_overflow)
                     || (iterating && !iteration_done)
                     || iterate;

    // A held trigger arms before a new one, which is then held
    assign arm_now  = !stays_busy && (held || trigger);
    assign drop_now = trigger && held && !arm_now;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            armed         <= 1'b0;
            claimed       <= 1'b0;
            sync_seen     <= 1'b0;
            recording     <= 1'b0;
            iterating     <= 1'b0;
            held          <= 1'b0;
            dropped_count <= '0;
            done_flag     <= 1'b0;
            error_flag    <= 1'b0;
        end else begin
            armed     <= arm_now || (armed && !boundary);
            claimed   <= (claimed || shadow_claim) && (armed || recording);
            sync_seen <= armed && !boundary && (sync_seen || frame_sync);

            if (boundary)
                recording <= 1'b1;
            else if (complete || queue_overflow)
                recording <= 1'b0;

            if (iterate)
                iterating <= 1'b1;
            else if (iteration_done)
                iterating <= 1'b0;

            held <= arm_now ? (held && trigger) : (held || trigger);

            if (drop_now && dropped_count != 8'd255)
                dropped_count <= dropped_count + 8'd1;

            if (boundary)
                done_flag <= 1'b0;
            else if (complete)
                done_flag <= 1'b1;

            if (boundary)
                error_flag <= 1'b0;
            else if (queue_overflow || numbering_error)
                error_flag <= 1'b1;
        end
    end

    // ==============================================================
    // Set, mark and live bits
    // ==============================================================

    logic        set_bit;
    logic        live_bit;
    logic        pending_flag;
    logic [3:0]  env_delay_bank [0:1];
    logic [44:0] env_weight_bank [0:1];
    logic [5:0]  fb_delay_bank [0:1];
    logic [44:0] fb_weight_bank [0:1];

    assign swap       = boundary && pending_flag;
    assign active_set = set_bit ^ swap;
    assign tag0       = {boundary, live_bit | swap, active_set};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            set_bit      <= 1'b0;
            live_bit     <= 1'b0;
            pending_flag <= 1'b0;
        end else begin
            set_bit  <= active_set;
            live_bit <= live_bit | swap;

            // A set written in the swap cycle stays pending
            if (set_write)
                pending_flag <= 1'b1;
            else if (swap || withdraw)
                pending_flag <= 1'b0;
        end
    end

    // ==============================================================
    // Feedback bank select
    // ==============================================================

    logic [15:0] feedback_target;
    logic        feedback_waiting;
    logic        feedback_bank;
    logic        feedback_switch;
    logic        target_check;
    logic [15:0] feedback_distance;
    logic [5:0]  delay_new;

    assign delay_new         = active_set ? fb_delay_bank[1] : fb_delay_bank[0];
    assign feedback_distance = feedback_count - feedback_target;
    assign feedback_switch   = feedback_waiting && !feedback_distance[15];
    assign fb_set            = feedback_bank ^ feedback_switch;

    // The first feedback sample of the new set must still be ahead
    assign numbering_error   = target_check && !feedback_distance[15];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            feedback_target  <= '0;
            feedback_waiting <= 1'b0;
            feedback_bank    <= 1'b0;
            target_check     <= 1'b0;
        end else begin
            if (boundary)
                feedback_target <= reference_count + {10'd0, delay_new};

            target_check <= boundary;

            if (swap)
                feedback_waiting <= 1'b1;
            else if (feedback_switch)
                feedback_waiting <= 1'b0;

            if (feedback_switch)
                feedback_bank <= ~feedback_bank;
        end
    end

    // ==============================================================
    // Set bank
    // ==============================================================

    logic [4:0]  guard_count;
    logic        bank_guard;
    logic        hold_valid;
    logic [3:0]  hold_env_delay;
    logic [44:0] hold_env_p;
    logic [5:0]  hold_fb_delay;
    logic [44:0] hold_fb_p;
    logic        write_direct;
    logic        write_held;
    logic        shadow;

    // The entry that just left service is still read by samples in
    // flight (envelope path up to the Farrow, feedback until its own
    // switch), so a set written then waits in the hold registers.
    assign bank_guard   = guard_count != 5'd0 || feedback_waiting || swap;
    assign write_direct = set_write && !bank_guard;
    assign write_held   = hold_valid && !bank_guard && !set_write;
    assign shadow       = ~set_bit;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            guard_count <= '0;
            hold_valid  <= 1'b0;
        end else begin
            if (swap)
                guard_count <= 5'd24;
            else if (feedback_switch && guard_count < 5'd5)
                guard_count <= 5'd5;
            else if (guard_count != 5'd0)
                guard_count <= guard_count - 5'd1;

            if (set_write && bank_guard)
                hold_valid <= 1'b1;
            else if (!bank_guard)
                hold_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (set_write) begin
            hold_env_delay <= set_env_delay;
            hold_env_p     <= set_env_p;
            hold_fb_delay  <= set_fb_delay;
            hold_fb_p      <= set_fb_p;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int entry = 0; entry < 2; entry++) begin
                env_delay_bank[entry]  <= 4'd0;
                env_weight_bank[entry] <= '0;
                fb_delay_bank[entry]   <= 6'd4;
                fb_weight_bank[entry]  <= '0;
            end
        end else if (write_direct) begin
            env_delay_bank[shadow]  <= set_env_delay;
            env_weight_bank[shadow] <= set_env_p;
            fb_delay_bank[shadow]   <= set_fb_delay;
            fb_weight_bank[shadow]  <= set_fb_p;
        end else if (write_held) begin
            env_delay_bank[shadow]  <= hold_env_delay;
            env_weight_bank[shadow] <= hold_env_p;
            fb_delay_bank[shadow]   <= hold_fb_delay;
            fb_weight_bank[shadow]  <= hold_fb_p;
        end
    end

    // Envelope D of the set in force after the last boundary
    always_ff @(posedge clk) begin
        if (!rst_n)
            capture_env_delay <= 4'd0;
        else if (boundary)
            capture_env_delay <= env_delay_bank[active_set];
    end

    assign env_delay_0 = env_delay_bank[0];
    assign env_delay_1 = env_delay_bank[1];
    assign env_p_0     = env_weight_bank[0];
    assign env_p_1     = env_weight_bank[1];
    assign fb_p_0      = fb_weight_bank[0];
    assign fb_p_1      = fb_weight_bank[1];

    // ==============================================================
    // Reference stream
    // ==============================================================

    logic                 reference_started;
    logic [SLOT_BITS-1:0] reference_slot;
    logic                 reference_take;
    logic                 reference_write;
    logic [8:0]           reference_word;
    logic                 reference_clock;
    logic [127:0]         reference_pack;

    assign reference_take = ref_valid
                         && (boundary || (recording && reference_started
                                          && !reference_slot[11]));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reference_started <= 1'b0;
            reference_slot    <= '0;
            reference_write   <= 1'b0;
            reference_word    <= '0;
        end else begin
            if (boundary) begin
                reference_started <= 1'b1;
                reference_slot    <= {{(SLOT_BITS-1){1'b0}}, 1'b1};
            end else if (reference_take) begin
                reference_slot <= reference_slot + 1'b1;
            end

            reference_write <= reference_take && reference_slot[1:0] == 2'd3;
            reference_word  <= reference_slot[10:2];
        end
    end

    clock_gate u_reference_gate (
        .clk     (clk),
        .enable  (reference_take || !rst_n),
        .scan_en (scan_en),
        .gclk    (reference_clock)
    );

    always_ff @(posedge reference_clock) begin
        reference_pack <= {ref_q, ref_i, reference_pack[127:32]};
    end

    // ==============================================================
    // Envelope stream
    // ==============================================================

    logic                 envelope_started;
    logic [SLOT_BITS-1:0] envelope_slot;
    logic                 envelope_take;
    logic                 envelope_write;
    logic [7:0]           envelope_word;
    logic                 envelope_clock;
    logic [127:0]         envelope_pack;

    assign envelope_take = recording && env_out_valid && !envelope_slot[11]
                        && (envelope_started || env_out_tag[2]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            envelope_started <= 1'b0;
            envelope_slot    <= '0;
            envelope_write   <= 1'b0;
            envelope_word    <= '0;
        end else begin
            if (boundary) begin
                envelope_started <= 1'b0;
                envelope_slot    <= '0;
            end else if (envelope_take) begin
                envelope_started <= 1'b1;
                envelope_slot    <= envelope_slot + 1'b1;
            end

            envelope_write <= envelope_take && envelope_slot[2:0] == 3'd7;
            envelope_word  <= envelope_slot[10:3];
        end
    end

    clock_gate u_envelope_gate (
        .clk     (clk),
        .enable  (envelope_take || !rst_n),
        .scan_en (scan_en),
        .gclk    (envelope_clock)
    );

    always_ff @(posedge envelope_clock) begin
        envelope_pack <= {env_out_data, envelope_pack[127:16]};
    end

    // ==============================================================
    // Index queue
    // ==============================================================

    logic                 index_started;
    logic [SLOT_BITS-1:0] index_slot;
    logic                 index_take;
    logic                 index_push;
    logic [6:0]           index_fill;
    logic [6:0]           index_head;
    logic                 index_clock;
    logic [7:0]           index_queue [0:INDEX_ENTRIES-1];
    logic                 pair_take;

    assign index_take = recording && mag_valid && !index_slot[11]
                     && (index_started || mag_tag[2]);
    assign index_push = index_take && (index_fill != 7'(INDEX_ENTRIES) || pair_take);
    assign index_head = index_fill - 7'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            index_started <= 1'b0;
            index_slot    <= '0;
            index_fill    <= '0;
        end else begin
            if (boundary) begin
                index_started <= 1'b0;
                index_slot    <= '0;
                index_fill    <= '0;
            end else begin
                if (index_take) begin
                    index_started <= 1'b1;
                    index_slot    <= index_slot + 1'b1;
                end
                index_fill <= index_fill + {6'd0, index_push} - {6'd0, pair_take};
            end
        end
    end

    clock_gate u_index_gate (
        .clk     (clk),
        .enable  (index_push || !rst_n),
        .scan_en (scan_en),
        .gclk    (index_clock)
    );

    // Newest entry at 0, oldest at index_fill - 1
    always_ff @(posedge index_clock) begin
        index_queue[0] <= mag_index;
        for (int entry = 1; entry < INDEX_ENTRIES; entry++)
            index_queue[entry] <= index_queue[entry-1];
    end

    // ==============================================================
    // Feedback queue
    // ==============================================================

    logic                 farrow_started;
    logic [SLOT_BITS-1:0] farrow_slot;
    logic [15:0]          farrow_distance;
    logic                 farrow_take;
    logic                 farrow_push;
    logic [4:0]           farrow_fill;
    logic [3:0]           farrow_head;
    logic                 farrow_clock;
    logic [23:0]          farrow_queue [0:15];

    // Feedback slot 0 is Farrow output number Nr + Dfb
    assign farrow_distance = farrow_count - feedback_target;
    assign farrow_take     = recording && fbf_valid && !farrow_slot[11]
                          && (farrow_started || !farrow_distance[15]);
    assign farrow_push     = farrow_take && (farrow_fill != 5'd16 || pair_take);
    assign farrow_head     = farrow_fill[3:0] - 4'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            farrow_started <= 1'b0;
            farrow_slot    <= '0;
            farrow_fill    <= '0;
        end else begin
            if (boundary) begin
                farrow_started <= 1'b0;
                farrow_slot    <= '0;
                farrow_fill    <= '0;
            end else begin
                if (farrow_take) begin
                    farrow_started <= 1'b1;
                    farrow_slot    <= farrow_slot + 1'b1;
                end
                farrow_fill <= farrow_fill + {4'd0, farrow_push} - {4'd0, pair_take};
            end
        end
    end

    clock_gate u_farrow_gate (
        .clk     (clk),
        .enable  (farrow_push || !rst_n),
        .scan_en (scan_en),
        .gclk    (farrow_clock)
    );

    always_ff @(posedge farrow_clock) begin
        farrow_queue[0] <= {fbf_q, fbf_i};
        for (int entry = 1; entry < 16; entry++)
            farrow_queue[entry] <= farrow_queue[entry-1];
    end

    assign queue_overflow = (index_take && !index_push)
                         || (farrow_take && !farrow_push);

    // ==============================================================
    // Feedback stream
    // ==============================================================

    logic [SLOT_BITS-1:0] pair_slot;
    logic                 feedback_write;
    logic [8:0]           feedback_word;
    logic                 pair_clock;
    logic [127:0]         feedback_pack;

    assign pair_take = index_fill != 7'd0 && farrow_fill != 5'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pair_slot      <= '0;
            feedback_write <= 1'b0;
            feedback_word  <= '0;
        end else begin
            if (boundary)
                pair_slot <= '0;
            else if (pair_take)
                pair_slot <= pair_slot + 1'b1;

            feedback_write <= pair_take && pair_slot[1:0] == 2'd3;
            feedback_word  <= pair_slot[10:2];
        end
    end

    clock_gate u_pair_gate (
        .clk     (clk),
        .enable  (pair_take || !rst_n),
        .scan_en (scan_en),
        .gclk    (pair_clock)
    );

    always_ff @(posedge pair_clock) begin
        feedback_pack <= {index_queue[index_head], farrow_queue[farrow_head],
                          feedback_pack[127:32]};
    end

    // ==============================================================
    // Completion
    // ==============================================================

    assign complete = recording
                   && reference_slot[11] && !reference_write
                   && envelope_slot[11] && !envelope_write
                   && pair_slot[11] && !feedback_write;

    assign pending          = pending_flag;
    assign capturing        = armed || recording;
    assign live             = live_bit;
    assign trigger_held     = held;
    assign capture_done     = done_flag;
    assign capture_error    = error_flag;
    assign dropped          = dropped_count;
    assign iteration_start  = iterate;

    // ==============================================================
    // Macro arbitration
    // ==============================================================

    // Macro numbers: 0 REF0, 1 REF1, 2 FB0, 3 FB1, 4 ENVCAP
    logic [4:0]   write_request;
    logic [7:0]   write_address [0:4];
    logic [127:0] write_data [0:4];
    logic [7:0]   write_busy;
    logic         fetch_blocked;
    logic         ring_blocked;
    logic [4:0]   read_grant;
    logic [4:0]   macro_ce;
    logic [4:0]   macro_clock_enable;
    logic [7:0]   macro_address [0:4];
    logic [127:0] macro_rdata [0:4];

    assign write_request[0] = reference_write && !reference_word[8];
    assign write_request[1] = reference_write && reference_word[8];
    assign write_request[2] = feedback_write && !feedback_word[8];
    assign write_request[3] = feedback_write && feedback_word[8];
    assign write_request[4] = envelope_write;

    assign write_address[0] = reference_word[7:0];
    assign write_address[1] = reference_word[7:0];
    assign write_address[2] = feedback_word[7:0];
    assign write_address[3] = feedback_word[7:0];
    assign write_address[4] = envelope_word;

    assign write_data[0] = reference_pack;
    assign write_data[1] = reference_pack;
    assign write_data[2] = feedback_pack;
    assign write_data[3] = feedback_pack;
    assign write_data[4] = envelope_pack;

    // One read a cycle shares the return path. Numbers above 4 read
    // nothing and return zero.
    assign write_busy      = {3'b000, write_request};
    assign fetch_blocked   = write_busy[fetch_macro];
    assign ring_blocked    = write_busy[ring_read_macro];
    assign fetch_ready     = fetch_valid && !fetch_blocked;
    assign ring_read_ready = ring_read_valid && !ring_blocked && !fetch_ready;

    always_comb begin
        for (int macro = 0; macro < 5; macro++) begin
            read_grant[macro] = (fetch_ready && fetch_macro == 3'(macro))
                             || (ring_read_ready && ring_read_macro == 3'(macro));
            macro_ce[macro]   = write_request[macro] || read_grant[macro];
            macro_clock_enable[macro] = write_request[macro] || fetch_window[macro]
                                     || (ring_read_valid && ring_read_macro == 3'(macro));
            if (write_request[macro])
                macro_address[macro] = write_address[macro];
            else if (fetch_ready)
                macro_address[macro] = fetch_addr;
            else
                macro_address[macro] = ring_read_addr;
        end
    end

    // ==============================================================
    // Capture macros
    // ==============================================================

    sram_256x128 u_ref0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .clock_enable (macro_clock_enable[0]),
        .ce           (macro_ce[0]),
        .we           (write_request[0]),
        .addr         (macro_address[0]),
        .wdata        (write_data[0]),
        .rdata        (macro_rdata[0])
    );

    sram_256x128 u_ref1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .clock_enable (macro_clock_enable[1]),
        .ce           (macro_ce[1]),
        .we           (write_request[1]),
        .addr         (macro_address[1]),
        .wdata        (write_data[1]),
        .rdata        (macro_rdata[1])
    );

    sram_256x128 u_fb0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .clock_enable (macro_clock_enable[2]),
        .ce           (macro_ce[2]),
        .we           (write_request[2]),
        .addr         (macro_address[2]),
        .wdata        (write_data[2]),
        .rdata        (macro_rdata[2])
    );

    sram_256x128 u_fb1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .clock_enable (macro_clock_enable[3]),
        .ce           (macro_ce[3]),
        .we           (write_request[3]),
        .addr         (macro_address[3]),
        .wdata        (write_data[3]),
        .rdata        (macro_rdata[3])
    );

    sram_256x128 u_envcap (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .clock_enable (macro_clock_enable[4]),
        .ce           (macro_ce[4]),
        .we           (write_request[4]),
        .addr         (macro_address[4]),
        .wdata        (write_data[4]),
        .rdata        (macro_rdata[4])
    );

    // ==============================================================
    // Read returns
    // ==============================================================

    logic [2:0]   read_macro;
    logic [127:0] read_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_rvalid     <= 1'b0;
            ring_read_rvalid <= 1'b0;
            read_macro       <= '0;
        end else begin
            fetch_rvalid     <= fetch_ready;
            ring_read_rvalid <= ring_read_ready;
            read_macro       <= fetch_ready ? fetch_macro : ring_read_macro;
        end
    end

    always_comb begin
        read_data = '0;
        for (int macro = 0; macro < 5; macro++) begin
            if (read_macro == 3'(macro))
                read_data = macro_rdata[macro];
        end
    end

    assign fetch_rdata     = read_data;
    assign ring_read_rdata = read_data;

    // ==============================================================
    // Assertions
    // ==============================================================

    // Checks start at the first reset, because flops power up at random
    // values and rst_n itself comes out of a synchronizer. The initial
    // value serves simulation only, and synthesis removes the flag.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
    end

    // A held set must be in the bank before the next boundary reads it
    always_ff @(posedge clk) begin
        if (rst_n && reset_seen)
            held_set_before_boundary : assert (!(boundary && hold_valid));
    end

endmodule
