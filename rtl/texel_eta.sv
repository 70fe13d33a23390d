// ------------------------------------------------------------------
// texel_eta.sv
// Texel-ETA top level, port registers and unit wiring
// ------------------------------------------------------------------

module texel_eta #(
    parameter int LANES = 3
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    input  logic [15:0] ref_i,
    input  logic [15:0] ref_q,
    input  logic        ref_valid,

    input  logic [11:0] fb_i,
    input  logic [11:0] fb_q,
    input  logic        fb_valid,

    output logic [15:0] env_data,
    output logic        env_valid,
    input  logic        env_frame_sync,

    input  logic        ring_in_valid,
    input  logic [15:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [15:0] ring_out_data,
    input  logic [5:0]  ring_node_id,

    input  logic        scan_en,
    input  logic [8:0]  scan_in,
    output logic [8:0]  scan_out
);

    // Chains are stitched after placement
    assign scan_out = '0;

    // ==============================================================
    // Resets
    // ==============================================================

    logic core_rst_n;
    logic ring_side_rst_n;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .rst_n_out (ring_side_rst_n)
    );

    // ==============================================================
    // Port registers
    // ==============================================================

    logic [15:0] ref_i_q;
    logic [15:0] ref_q_q;
    logic        ref_valid_q;
    logic [11:0] fb_i_q;
    logic [11:0] fb_q_q;
    logic        fb_valid_q;
    logic        frame_sync_q;

    always_ff @(posedge clk) begin
        ref_i_q <= ref_i;
        ref_q_q <= ref_q;
        fb_i_q  <= fb_i;
        fb_q_q  <= fb_q;
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            ref_valid_q  <= 1'b0;
            fb_valid_q   <= 1'b0;
            frame_sync_q <= 1'b0;
        end else begin
            ref_valid_q  <= ref_valid;
            fb_valid_q   <= fb_valid;
            frame_sync_q <= env_frame_sync;
        end
    end

    // ==============================================================
    // Core configuration and status
    // ==============================================================

    logic         cfg_frame_align;
    logic         cfg_adapt_enable;
    logic         cfg_seed;
    logic [13:0]  cfg_env_delay;
    logic [15:0]  cfg_fb_delay;
    logic [31:0]  cfg_steps;
    logic [15:0]  cfg_target_gain;
    logic [271:0] cfg_base;

    logic         pending;
    logic         capturing;
    logic         live;
    logic         trigger_held;
    logic         capture_done;
    logic         capture_error;
    logic [7:0]   dropped;
    logic         iteration_start;
    logic         adapting;
    logic         iteration_done;
    logic [15:0]  iterations;
    logic [15:0]  iteration_cycles;

    // ==============================================================
    // Envelope path
    // ==============================================================

    logic [2:0]  tag0;
    logic        active_set;
    logic        swap;

    logic        mag_valid;
    logic [15:0] mag;
    logic [2:0]  mag_tag;

    env_magnitude u_env_magnitude (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_valid  (ref_valid_q),
        .in_i      (ref_i_q),
        .in_q      (ref_q_q),
        .in_tag    (tag0),
        .out_valid (mag_valid),
        .out_mag   (mag),
        .out_tag   (mag_tag)
    );

    logic        table_ce;
    logic        table_set;
    logic [7:0]  table_addr;
    logic [31:0] table_rdata_a;
    logic [31:0] table_rdata_b;
    logic        shaped_valid;
    logic [15:0] shaped;
    logic [2:0]  shaped_tag;

    env_shaper u_env_shaper (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .in_valid      (mag_valid),
        .in_mag        (mag),
        .in_tag        (mag_tag),
        .table_ce      (table_ce),
        .table_set     (table_set),
        .table_addr    (table_addr),
        .table_rdata_a (table_rdata_a),
        .table_rdata_b (table_rdata_b),
        .out_valid     (shaped_valid),
        .out_e         (shaped),
        .out_tag       (shaped_tag)
    );

    logic        rewrite_we;
    logic [7:0]  rewrite_addr;
    logic [31:0] rewrite_wdata;
    logic        table_request_valid;
    logic        table_request_we;
    logic [7:0]  table_request_addr;
    logic [31:0] table_request_wdata;
    logic        table_request_ready;
    logic        table_response_valid;
    logic [31:0] table_response_rdata;

    shaping_tables u_shaping_tables (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .path_ce        (table_ce),
        .path_set       (table_set),
        .path_addr      (table_addr),
        .path_rdata_a   (table_rdata_a),
        .path_rdata_b   (table_rdata_b),
        .active_set     (active_set),
        .swap           (swap),
        .rewrite_we     (rewrite_we),
        .rewrite_addr   (rewrite_addr),
        .rewrite_wdata  (rewrite_wdata),
        .request_valid  (table_request_valid),
        .request_we     (table_request_we),
        .request_addr   (table_request_addr),
        .request_wdata  (table_request_wdata),
        .request_ready  (table_request_ready),
        .response_valid (table_response_valid),
        .response_rdata (table_response_rdata)
    );

    logic [3:0]  env_delay_0;
    logic [3:0]  env_delay_1;
    logic [44:0] env_p_0;
    logic [44:0] env_p_1;
    logic [44:0] fb_p_0;
    logic [44:0] fb_p_1;

    logic        tap_valid;
    logic [15:0] tap_a;
    logic [15:0] tap_b;
    logic [15:0] tap_c;
    logic [15:0] tap_d;
    logic [2:0]  tap_tag;

    env_int_delay u_env_int_delay (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_valid  (shaped_valid),
        .in_e      (shaped),
        .in_tag    (shaped_tag),
        .delay_0   (env_delay_0),
        .delay_1   (env_delay_1),
        .out_valid (tap_valid),
        .out_a     (tap_a),
        .out_b     (tap_b),
        .out_c     (tap_c),
        .out_d     (tap_d),
        .out_tag   (tap_tag)
    );

    // Weights follow the sample's set bit
    logic [44:0] env_p;
    assign env_p = tap_tag[0] ? env_p_1 : env_p_0;

    logic        farrow_valid;
    logic [15:0] farrow_y;
    logic [2:0]  farrow_tag;

    farrow_cubic #(
        .WIDTH     (16),
        .SIGNED    (0),
        .TAG_WIDTH (3),
        .HISTORY   (1'b0)
    ) u_env_farrow (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_valid  (tap_valid),
        .in_x      (tap_a),
        .in_b      (tap_b),
        .in_c      (tap_c),
        .in_d      (tap_d),
        .in_p1     (env_p[14:0]),
        .in_p2     (env_p[29:15]),
        .in_p3     (env_p[44:30]),
        .in_tag    (tap_tag),
        .out_valid (farrow_valid),
        .out_y     (farrow_y),
        .out_tag   (farrow_tag)
    );

    // Output register
    logic        env_path_valid_q;
    logic [2:0]  env_tag_q;
    logic [15:0] env_data_q;
    logic        env_valid_q;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            env_path_valid_q <= 1'b0;
            env_tag_q        <= '0;
            env_valid_q      <= 1'b0;
            env_data_q       <= '0;
        end else begin
            env_path_valid_q <= farrow_valid;
            env_tag_q        <= farrow_tag;
            env_valid_q      <= farrow_valid & farrow_tag[1];
            env_data_q       <= (farrow_valid & farrow_tag[1]) ? farrow_y : 16'd0;
        end
    end

    assign env_data  = env_data_q;
    assign env_valid = env_valid_q;

    // ==============================================================
    // Feedback path
    // ==============================================================

    logic        fb_set;
    logic [44:0] fb_p;
    assign fb_p = fb_set ? fb_p_1 : fb_p_0;

    logic        fbf_valid;
    logic        fbf_valid_q_unused;
    logic [11:0] fbf_i;
    logic [11:0] fbf_q;
    logic        fbf_tag_i;
    logic        fbf_tag_q;

    farrow_cubic #(
        .WIDTH     (12),
        .SIGNED    (1),
        .TAG_WIDTH (1)
    ) u_fb_farrow_i (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_valid  (fb_valid_q),
        .in_x      (fb_i_q),
        .in_p1     (fb_p[14:0]),
        .in_p2     (fb_p[29:15]),
        .in_p3     (fb_p[44:30]),
        .in_tag    (1'b0),
        .in_b      ('0),
        .in_c      ('0),
        .in_d      ('0),
        .out_valid (fbf_valid),
        .out_y     (fbf_i),
        .out_tag   (fbf_tag_i)
    );

    farrow_cubic #(
        .WIDTH     (12),
        .SIGNED    (1),
        .TAG_WIDTH (1)
    ) u_fb_farrow_q (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_valid  (fb_valid_q),
        .in_x      (fb_q_q),
        .in_p1     (fb_p[14:0]),
        .in_p2     (fb_p[29:15]),
        .in_p3     (fb_p[44:30]),
        .in_tag    (1'b0),
        .in_b      ('0),
        .in_c      ('0),
        .in_d      ('0),
        .out_valid (fbf_valid_q_unused),
        .out_y     (fbf_q),
        .out_tag   (fbf_tag_q)
    );

    // ==============================================================
    // Capture
    // ==============================================================

    logic         trigger;
    logic         withdraw;
    logic         mark_request;
    logic         mark_done;
    logic         shadow_claim;
    logic         regfile_read_valid;
    logic [4:0]   regfile_read_entry;
    logic         regfile_read_rvalid;
    logic [31:0]  regfile_read_data;
    logic         set_write;
    logic [3:0]   set_env_delay;
    logic [44:0]  set_env_p;
    logic [5:0]   set_fb_delay;
    logic [44:0]  set_fb_p;
    logic [3:0]   capture_env_delay;

    logic         fetch_valid;
    logic [2:0]   fetch_macro;
    logic [4:0]   fetch_window;
    logic [7:0]   fetch_addr;
    logic         fetch_ready;
    logic         fetch_rvalid;
    logic [127:0] fetch_rdata;

    logic         ring_read_valid;
    logic [2:0]   ring_read_macro;
    logic [7:0]   ring_read_addr;
    logic         ring_read_ready;
    logic         ring_read_rvalid;
    logic [127:0] ring_read_rdata;

    capture u_capture (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .cfg_frame_align   (cfg_frame_align),
        .cfg_adapt_enable  (cfg_adapt_enable),
        .ref_valid         (ref_valid_q),
        .ref_i             (ref_i_q),
        .ref_q             (ref_q_q),
        .frame_sync        (frame_sync_q),
        .tag0              (tag0),
        .active_set        (active_set),
        .swap              (swap),
        .mag_valid         (mag_valid),
        .mag_index         (mag[15:8]),
        .mag_tag           (mag_tag),
        .env_out_valid     (env_path_valid_q),
        .env_out_tag       (env_tag_q),
        .env_out_data      (env_data_q),
        .fb_valid          (fb_valid_q),
        .fb_i              (fb_i_q),
        .fb_q              (fb_q_q),
        .fb_set            (fb_set),
        .fbf_valid         (fbf_valid),
        .fbf_i             (fbf_i),
        .fbf_q             (fbf_q),
        .env_delay_0       (env_delay_0),
        .env_delay_1       (env_delay_1),
        .env_p_0           (env_p_0),
        .env_p_1           (env_p_1),
        .fb_p_0            (fb_p_0),
        .fb_p_1            (fb_p_1),
        .capture_env_delay (capture_env_delay),
        .trigger           (trigger),
        .withdraw          (withdraw),
        .set_write         (set_write),
        .set_env_delay     (set_env_delay),
        .set_env_p         (set_env_p),
        .set_fb_delay      (set_fb_delay),
        .set_fb_p          (set_fb_p),
        .pending           (pending),
        .capturing         (capturing),
        .live              (live),
        .trigger_held      (trigger_held),
        .capture_done      (capture_done),
        .capture_error     (capture_error),
        .dropped           (dropped),
        .iteration_start   (iteration_start),
        .iteration_done    (iteration_done),
        .shadow_claim      (shadow_claim),
        .fetch_valid       (fetch_valid),
        .fetch_macro       (fetch_macro),
        .fetch_window      (fetch_window),
        .fetch_addr        (fetch_addr),
        .fetch_ready       (fetch_ready),
        .fetch_rvalid      (fetch_rvalid),
        .fetch_rdata       (fetch_rdata),
        .ring_read_valid   (ring_read_valid),
        .ring_read_macro   (ring_read_macro),
        .ring_read_addr    (ring_read_addr),
        .ring_read_ready   (ring_read_ready),
        .ring_read_rvalid  (ring_read_rvalid),
        .ring_read_rdata   (ring_read_rdata)
    );

    // ==============================================================
    // Adaptation
    // ==============================================================

    logic         fetch_start;
    logic         record_valid;
    logic         record_ready;
    logic [15:0]  rec_r_i;
    logic [15:0]  rec_r_q;
    logic [15:0]  rec_u_i;
    logic [15:0]  rec_u_q;
    logic [15:0]  rec_wr_i;
    logic [15:0]  rec_wr_q;
    logic [15:0]  rec_wf_i;
    logic [15:0]  rec_wf_q;
    logic [15:0]  rec_dr_i;
    logic [15:0]  rec_dr_q;
    logic [15:0]  rec_de;
    logic [3:0]   rec_seg;

    sample_fetch u_sample_fetch (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .start             (fetch_start),
        .capture_env_delay (capture_env_delay),
        .fetch_valid       (fetch_valid),
        .fetch_macro       (fetch_macro),
        .fetch_window      (fetch_window),
        .fetch_addr        (fetch_addr),
        .fetch_ready       (fetch_ready),
        .fetch_rvalid      (fetch_rvalid),
        .fetch_rdata       (fetch_rdata),
        .record_valid      (record_valid),
        .record_ready      (record_ready),
        .rec_r_i           (rec_r_i),
        .rec_r_q           (rec_r_q),
        .rec_u_i           (rec_u_i),
        .rec_u_q           (rec_u_q),
        .rec_wr_i          (rec_wr_i),
        .rec_wr_q          (rec_wr_q),
        .rec_wf_i          (rec_wf_i),
        .rec_wf_q          (rec_wf_q),
        .rec_dr_i          (rec_dr_i),
        .rec_dr_q          (rec_dr_q),
        .rec_de            (rec_de),
        .rec_seg           (rec_seg)
    );

    logic [LANES-1:0]    lane_enable;
    logic [LANES-1:0]    lane_record_load;
    logic [LANES*3-1:0]  lane_multiply_select;
    logic [LANES-1:0]    lane_result_enable;
    logic [LANES*2-1:0]  lane_result_select;
    logic [LANES*3-1:0]  lane_narrow_select;
    logic [LANES-1:0]    lane_accumulate;
    logic [LANES*5-1:0]  lane_accumulate_entry;
    logic [LANES-1:0]    lane_saturated;
    logic [LANES*5-1:0]  regfile_entry_a;
    logic [LANES*5-1:0]  regfile_entry_b;
    logic [LANES*32-1:0] regfile_data_a;
    logic [LANES*32-1:0] regfile_data_b;
    logic [LANES-1:0]    lane_write_enable;
    logic [LANES*5-1:0]  lane_write_entry;
    logic [LANES*32-1:0] lane_write_data;
    logic [LANES*32-1:0] lane_operand_a;
    logic [LANES*32-1:0] lane_operand_b;
    logic                store_valid;
    logic [4:0]          store_entry;
    logic [31:0]         store_data;
    logic [LANES-1:0]    lane_store;

    // Only lane 0 takes sequencer stores
    assign lane_store = LANES'(store_valid);

    adapt_sequencer #(
      .LANES (LANES)
    ) u_adapt_sequencer (
      .clk                   (clk),
      .rst_n                 (core_rst_n),
      .cfg_seed              (cfg_seed),
      .cfg_env_delay         (cfg_env_delay),
      .cfg_fb_delay          (cfg_fb_delay),
      .cfg_steps             (cfg_steps),
      .cfg_target_gain       (cfg_target_gain),
      .cfg_base              (cfg_base),
      .start                 (iteration_start),
      .fetch_start           (fetch_start),
      .record_valid          (record_valid),
      .record_ready          (record_ready),
      .rec_seg               (rec_seg),
      .rewrite_we            (rewrite_we),
      .rewrite_addr          (rewrite_addr),
      .rewrite_wdata         (rewrite_wdata),
      .set_write             (set_write),
      .set_env_delay         (set_env_delay),
      .set_env_p             (set_env_p),
      .set_fb_delay          (set_fb_delay),
      .set_fb_p              (set_fb_p),
      .mark_request          (mark_request),
      .mark_done             (mark_done),
      .regfile_read_valid    (regfile_read_valid),
      .regfile_read_entry    (regfile_read_entry),
      .regfile_read_rvalid   (regfile_read_rvalid),
      .regfile_read_data     (regfile_read_data),
      .adapting              (adapting),
      .iteration_done        (iteration_done),
      .iterations            (iterations),
      .iteration_cycles      (iteration_cycles),
      .lane_enable           (lane_enable),
      .lane_record_load      (lane_record_load),
      .lane_multiply_select  (lane_multiply_select),
      .lane_result_enable    (lane_result_enable),
      .lane_result_select    (lane_result_select),
      .lane_narrow_select    (lane_narrow_select),
      .lane_accumulate       (lane_accumulate),
      .lane_accumulate_entry (lane_accumulate_entry),
      .lane_saturated        (lane_saturated),
      .read_entry_a          (regfile_entry_a),
      .read_entry_b          (regfile_entry_b),
      .store_valid           (store_valid),
      .store_entry           (store_entry),
      .store_data            (store_data),
      .operand_a             (lane_operand_a[31:0]),
      .operand_b             (lane_operand_b[31:0])
    );

    lane_regfile #(
      .LANES (LANES)
    ) u_lane_regfile (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .read_entry_a (regfile_entry_a),
      .read_entry_b (regfile_entry_b),
      .read_data_a  (regfile_data_a),
      .read_data_b  (regfile_data_b),
      .write_enable (lane_write_enable),
      .write_entry  (lane_write_entry),
      .write_data   (lane_write_data)
    );

    for (genvar index = 0; index < LANES; index++) begin : gen_lane
      mac_lane u_lane (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .enable           (lane_enable[index]),
        .record_load      (lane_record_load[index]),
        .rec_r_i          (rec_r_i),
        .rec_r_q          (rec_r_q),
        .rec_u_i          (rec_u_i),
        .rec_u_q          (rec_u_q),
        .rec_wr_i         (rec_wr_i),
        .rec_wr_q         (rec_wr_q),
        .rec_wf_i         (rec_wf_i),
        .rec_wf_q         (rec_wf_q),
        .rec_dr_i         (rec_dr_i),
        .rec_dr_q         (rec_dr_q),
        .rec_de           (rec_de),
        .multiply_select  (lane_multiply_select[index*3 +: 3]),
        .result_enable    (lane_result_enable[index]),
        .result_select    (lane_result_select[index*2 +: 2]),
        .narrow_select    (lane_narrow_select[index*3 +: 3]),
        .accumulate       (lane_accumulate[index]),
        .accumulate_entry (lane_accumulate_entry[index*5 +: 5]),
        .store            (lane_store[index]),
        .store_entry      (store_entry),
        .store_data       (store_data),
        .read_data_a      (regfile_data_a[index*32 +: 32]),
        .read_data_b      (regfile_data_b[index*32 +: 32]),
        .operand_a        (lane_operand_a[index*32 +: 32]),
        .operand_b        (lane_operand_b[index*32 +: 32]),
        .write_enable     (lane_write_enable[index]),
        .write_entry      (lane_write_entry[index*5 +: 5]),
        .write_data       (lane_write_data[index*32 +: 32]),
        .saturated        (lane_saturated[index])
      );
    end

    // ==============================================================
    // Control ring and crossings
    // ==============================================================

    // Ring node, registers and the core-side agent
    logic [7:0]   register_address;
    logic [31:0]  register_read_data;
    logic         register_write;
    logic [31:0]  register_write_data;
    logic         register_write_busy;
    logic         register_write_error;

    logic         core_reset_seen;
    logic         config_send;
    logic [352:0] config_data;
    logic         config_busy;
    logic         request_start;
    logic [3:0]   request_op;
    logic [7:0]   request_select;
    logic [7:0]   request_address;
    logic [31:0]  request_data;
    logic         answer_valid;
    logic         answer_done;
    logic         answer_error;
    logic         answer_busy;
    logic [127:0] answer_data;
    logic [47:0]  status_data;

    // The node's output register is its one stage, so its inputs come
    // straight from the ports
    ring_node u_ring_node (
        .ring_clk             (ring_clk),
        .ring_rst_n           (ring_side_rst_n),
        .ring_node_id         (ring_node_id),
        .ring_in_valid        (ring_in_valid),
        .ring_in_data         (ring_in_data),
        .ring_out_valid       (ring_out_valid),
        .ring_out_data        (ring_out_data),
        .register_address     (register_address),
        .register_read_data   (register_read_data),
        .register_write       (register_write),
        .register_write_data  (register_write_data),
        .register_write_busy  (register_write_busy),
        .register_write_error (register_write_error)
    );

    ring_regs #(
        .LANES (LANES)
    ) u_ring_regs (
        .ring_clk             (ring_clk),
        .ring_rst_n           (ring_side_rst_n),
        .register_address     (register_address),
        .register_read_data   (register_read_data),
        .register_write       (register_write),
        .register_write_data  (register_write_data),
        .register_write_busy  (register_write_busy),
        .register_write_error (register_write_error),
        .core_reset_seen      (core_reset_seen),
        .config_send          (config_send),
        .config_data          (config_data),
        .config_busy          (config_busy),
        .request_start        (request_start),
        .request_op           (request_op),
        .request_select       (request_select),
        .request_address      (request_address),
        .request_data         (request_data),
        .answer_valid         (answer_valid),
        .answer_done          (answer_done),
        .answer_error         (answer_error),
        .answer_busy          (answer_busy),
        .answer_data          (answer_data),
        .status_data          (status_data)
    );


    core_requests u_core_requests (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .ring_clk             (ring_clk),
        .ring_rst_n           (ring_side_rst_n),
        .core_reset_seen      (core_reset_seen),
        .config_send          (config_send),
        .config_data          (config_data),
        .config_busy          (config_busy),
        .request_start        (request_start),
        .request_op           (request_op),
        .request_select       (request_select),
        .request_address      (request_address),
        .request_data         (request_data),
        .answer_valid         (answer_valid),
        .answer_done          (answer_done),
        .answer_error         (answer_error),
        .answer_busy          (answer_busy),
        .answer_data          (answer_data),
        .status_data          (status_data),
        .cfg_frame_align      (cfg_frame_align),
        .cfg_adapt_enable     (cfg_adapt_enable),
        .cfg_seed             (cfg_seed),
        .cfg_env_delay        (cfg_env_delay),
        .cfg_fb_delay         (cfg_fb_delay),
        .cfg_steps            (cfg_steps),
        .cfg_target_gain      (cfg_target_gain),
        .cfg_base             (cfg_base),
        .capturing            (capturing),
        .adapting             (adapting),
        .pending              (pending),
        .live                 (live),
        .trigger_held         (trigger_held),
        .capture_done         (capture_done),
        .active_set           (active_set),
        .capture_error        (capture_error),
        .dropped              (dropped),
        .iterations           (iterations),
        .iteration_cycles     (iteration_cycles),
        .trigger              (trigger),
        .withdraw             (withdraw),
        .mark_request         (mark_request),
        .mark_done            (mark_done),
        .shadow_claim         (shadow_claim),
        .table_request_valid  (table_request_valid),
        .table_request_we     (table_request_we),
        .table_request_addr   (table_request_addr),
        .table_request_wdata  (table_request_wdata),
        .table_request_ready  (table_request_ready),
        .table_response_valid (table_response_valid),
        .table_response_rdata (table_response_rdata),
        .ring_read_valid      (ring_read_valid),
        .ring_read_macro      (ring_read_macro),
        .ring_read_addr       (ring_read_addr),
        .ring_read_ready      (ring_read_ready),
        .ring_read_rvalid     (ring_read_rvalid),
        .ring_read_rdata      (ring_read_rdata),
        .regfile_read_valid   (regfile_read_valid),
        .regfile_read_entry   (regfile_read_entry),
        .regfile_read_rvalid  (regfile_read_rvalid),
        .regfile_read_data    (regfile_read_data)
    );

endmodule
