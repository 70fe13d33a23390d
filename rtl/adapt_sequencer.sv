// -----------------------------------------------------------------------------
// adapt_sequencer.sv
// Adaptation schedule, update, weights and table rewrite
// -----------------------------------------------------------------------------

module adapt_sequencer #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,

  // configuration, core copy
  input  logic               cfg_seed,
  input  logic [13:0]        cfg_env_delay,
  input  logic [15:0]        cfg_fb_delay,
  input  logic [31:0]        cfg_steps,
  input  logic [15:0]        cfg_target_gain,
  input  logic [271:0]       cfg_base,

  // iteration start and sample records
  input  logic               start,
  output logic               fetch_start,
  input  logic               record_valid,
  output logic               record_ready,
  input  logic [3:0]         rec_seg,

  // shadow table rewrite
  output logic               rewrite_we,
  output logic [7:0]         rewrite_addr,
  output logic [31:0]        rewrite_wdata,

  // pending set to capture
  output logic               set_write,
  output logic [3:0]         set_env_delay,
  output logic [44:0]        set_env_p,
  output logic [5:0]         set_fb_delay,
  output logic [44:0]        set_fb_p,

  // requests from core_requests
  input  logic               mark_request,
  output logic               mark_done,
  input  logic               regfile_read_valid,
  input  logic [4:0]         regfile_read_entry,
  output logic               regfile_read_rvalid,
  output logic [31:0]        regfile_read_data,

  // status
  output logic               adapting,
  output logic               iteration_done,
  output logic [15:0]        iterations,
  output logic [15:0]        iteration_cycles,

  // lane controls
  output logic [LANES-1:0]   lane_enable,
  output logic [LANES-1:0]   lane_record_load,
  output logic [LANES*3-1:0] lane_multiply_select,
  output logic [LANES-1:0]   lane_result_enable,
  output logic [LANES*2-1:0] lane_result_select,
  output logic [LANES*3-1:0] lane_narrow_select,
  output logic [LANES-1:0]   lane_accumulate,
  output logic [LANES*5-1:0] lane_accumulate_entry,
  input  logic [LANES-1:0]   lane_saturated,

  // register file read addresses, lane 0 store port and operands
  output logic [LANES*5-1:0] read_entry_a,
  output logic [LANES*5-1:0] read_entry_b,
  output logic               store_valid,
  output logic [4:0]         store_entry,
  output logic [31:0]        store_data,
  input  logic [31:0]        operand_a,
  input  logic [31:0]        operand_b
);

  // ---------------------------------------------------------------------------
  // Lane operation codes, shared with mac_lane
  // ---------------------------------------------------------------------------

  localparam logic [2:0] MULTIPLY_GAIN_WR_I = 3'd0;
  localparam logic [2:0] MULTIPLY_GAIN_WR_Q = 3'd1;
  localparam logic [2:0] MULTIPLY_U_DR_I    = 3'd2;
  localparam logic [2:0] MULTIPLY_U_DR_Q    = 3'd3;
  localparam logic [2:0] MULTIPLY_N_R_I     = 3'd4;
  localparam logic [2:0] MULTIPLY_N_R_Q     = 3'd5;
  localparam logic [2:0] MULTIPLY_N_DE      = 3'd6;

  localparam logic [1:0] RESULT_WF_I        = 2'd0;
  localparam logic [1:0] RESULT_WF_Q        = 2'd1;
  localparam logic [1:0] RESULT_PRODUCT     = 2'd2;
  localparam logic [1:0] RESULT_ACCUMULATE  = 2'd3;

  localparam logic [2:0] NARROW_ROUND_10    = 3'd0;
  localparam logic [2:0] NARROW_ROUND_12    = 3'd1;
  localparam logic [2:0] NARROW_ROUND_16    = 3'd2;
  localparam logic [2:0] NARROW_SAT_10      = 3'd3;
  localparam logic [2:0] NARROW_SAT_14      = 3'd4;

  // ---------------------------------------------------------------------------
  // Schedule constants
  // ---------------------------------------------------------------------------

  localparam int         SPACING        = 12 / LANES;
  localparam int         LANE_BITS      = (LANES > 4) ? 3 : 2;
  localparam logic [4:0] ENTRY_ENV_GRAD = 5'd16;
  localparam logic [4:0] ENTRY_FB_GRAD  = 5'd17;
  localparam logic [4:0] ENTRY_GAIN     = 5'd18;
  localparam logic [4:0] ENTRY_E        = 5'd26;
  localparam logic [4:0] ENTRY_R        = 5'd27;
  localparam logic [4:0] ENTRY_STEPS    = 5'd28;
  localparam logic [4:0] ENTRY_TARGET   = 5'd29;
  localparam logic [4:0] ENTRY_COUNT    = 5'd30;
  localparam logic [4:0] ENTRY_STATUS   = 5'd31;
  localparam logic [8:0] LOAD_LAST      = 9'd31;
  localparam logic [8:0] UPDATE_LAST    = 9'd26;
  localparam logic [8:0] MARK_LAST      = 9'd1;
  localparam logic [8:0] WEIGHTS_LAST   = 9'd12;
  localparam logic [8:0] REWRITE_LAST   = 9'd263;

  // 2^17 / 6, rounded
  localparam logic signed [16:0] SIXTH = 17'sd21845;

  // ---------------------------------------------------------------------------
  // Phase control
  // ---------------------------------------------------------------------------

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_LOOP,
    STATE_DRAIN,
    STATE_UPDATE,
    STATE_MARK,
    STATE_WEIGHTS,
    STATE_REWRITE,
    STATE_FINISH,
    STATE_DONE
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [8:0] step;
  logic [8:0] step_next;
  logic       marking;
  logic       seeded;
  logic       seed_load;
  logic       take_mark;
  logic       take_start;
  logic       transfer;
  logic       lanes_idle;
  logic [11:0] samples_started;

  assign take_mark  = state == STATE_IDLE && mark_request;
  assign take_start = state == STATE_IDLE && start;

  always_comb begin
    state_next = state;
    step_next  = step + 9'd1;
    case (state)
      STATE_IDLE: begin
        step_next = '0;
        if (take_mark) begin
          state_next = STATE_MARK;
        end else if (take_start) begin
          state_next = STATE_LOAD;
        end
      end
      STATE_LOAD: begin
        if (step == LOAD_LAST) begin
          state_next = STATE_LOOP;
        end
      end
      STATE_LOOP: begin
        if (transfer && samples_started == 12'd2047) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        step_next = '0;
        if (lanes_idle) begin
          state_next = STATE_UPDATE;
        end
      end
      STATE_UPDATE: begin
        if (step == UPDATE_LAST) begin
          state_next = STATE_WEIGHTS;
          step_next  = '0;
        end
      end
      STATE_MARK: begin
        if (step == MARK_LAST) begin
          state_next = STATE_WEIGHTS;
          step_next  = '0;
        end
      end
      STATE_WEIGHTS: begin
        if (step == WEIGHTS_LAST && marking) begin
          state_next = STATE_FINISH;
        end else if (step == WEIGHTS_LAST) begin
          state_next = STATE_REWRITE;
          step_next  = '0;
        end
      end
      STATE_REWRITE: begin
        if (step == REWRITE_LAST) begin
          state_next = STATE_FINISH;
        end
      end
      STATE_FINISH: begin
        state_next = STATE_DONE;
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= STATE_IDLE;
      step       <= '0;
      marking    <= 1'b0;
      seeded     <= 1'b0;
      seed_load  <= 1'b0;
    end else begin
      state <= state_next;
      step  <= step_next;

      if (take_mark) begin
        marking <= 1'b1;
      end else if (take_start) begin
        marking   <= 1'b0;
        seed_load <= cfg_seed || !seeded;
        seeded    <= 1'b1;
      end
    end
  end

  assign adapting = state != STATE_IDLE;

  // The request rules take MARK_PENDING only with the sequencer idle and
  // no capture of an iteration under way, and a capture starts an
  // iteration only with no mark taken since it armed. Each request
  // therefore finds the sequencer idle and alone.
  always @(posedge clk) begin
    if (rst_n) begin
      start_taken : assert (!start || (take_start && !mark_request));
      mark_taken  : assert (!mark_request || take_mark);
    end
  end

  // ---------------------------------------------------------------------------
  // Status outputs
  // ---------------------------------------------------------------------------

  logic [15:0] cycle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_start      <= 1'b0;
      set_write        <= 1'b0;
      iteration_done   <= 1'b0;
      mark_done        <= 1'b0;
      iterations       <= '0;
      iteration_cycles <= '0;
      cycle_count      <= '0;
    end else begin
      fetch_start    <= take_start;
      set_write      <= state_next == STATE_FINISH;
      iteration_done <= state_next == STATE_DONE && !marking;
      mark_done      <= state_next == STATE_DONE && marking;

      if (take_start) begin
        cycle_count <= 16'd1;
      end else if (cycle_count != 16'hffff) begin
        cycle_count <= cycle_count + 16'd1;
      end

      if (state == STATE_FINISH && !marking) begin
        iteration_cycles <= cycle_count;
        iterations       <= iterations + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sample issue
  // ---------------------------------------------------------------------------

  logic [LANE_BITS-1:0] next_lane;
  logic [1:0]           cooldown;
  logic [15:0]          slot [LANES];
  logic [3:0]           lane_seg [LANES];
  logic [LANES-1:0]     lane_busy;

  assign record_ready = state == STATE_LOOP && cooldown == 2'd0;
  assign transfer     = record_valid && record_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_lane       <= '0;
      cooldown        <= '0;
      samples_started <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        slot[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        slot[lane] <= {slot[lane][14:0], lane_record_load[lane]};
      end

      if (state == STATE_LOAD) begin
        next_lane       <= '0;
        cooldown        <= '0;
        samples_started <= '0;
      end else if (transfer) begin
        next_lane       <= (next_lane == LANE_BITS'(LANES - 1)) ? '0 : next_lane + 1'b1;
        cooldown        <= 2'(SPACING - 1);
        samples_started <= samples_started + 12'd1;
      end else if (cooldown != 2'd0) begin
        cooldown <= cooldown - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_record_load[lane]) begin
        lane_seg[lane] <= rec_seg;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane program
  // ---------------------------------------------------------------------------

  // Slot n is the nth cycle after the record load. Each row gives the
  // operation presented to the lane in that slot, and the named register
  // loads at the end of it. A sample occupies its lane for 16 cycles, so
  // slots 12 to 15 of one sample overlap slots 0 to 3 of the next. No
  // stage is used twice in one slot modulo 12. R is held through slot 8
  // because c is narrowed twice.
  //
  //   slot  multiplier        result        narrow     read a    accumulate
  //   0     gt * wr_i
  //   1     gt * wr_q
  //   2     u_i * dr_i        wf_i<<14 - P
  //   3     u_q * dr_q        wf_q<<14 - P  e_i
  //   4     e_i * r_i         P             e_q
  //   5     e_q * r_q         R + P                    G[17]
  //   6                       P             rnd(q,16)
  //   7                       R + P                    G[seg]    G[17]
  //   8                                     rnd(c,12)
  //   9                                     t                    G[seg]
  //   10    t * de
  //   12                      P                        G[16]
  //   13                                    rnd(p,10)
  //   14                                                         G[16]

  // Controls are decoded from the slot that starts next and registered, so
  // the decode and the wire to the lane stay out of the lane stages.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_record_load[lane] = transfer && next_lane == LANE_BITS'(lane);
      lane_busy[lane]        = slot[lane] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_multiply_select  <= '0;
      lane_result_enable    <= '0;
      lane_result_select    <= '0;
      lane_narrow_select    <= '0;
      lane_accumulate       <= '0;
      lane_accumulate_entry <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [15:0] active;
        logic [2:0]  multiply;
        logic [1:0]  result_op;
        logic [2:0]  narrow_op;
        logic [4:0]  entry;

        active = {slot[lane][14:0], lane_record_load[lane]};

        multiply = MULTIPLY_GAIN_WR_I;
        if (active[1])  multiply = MULTIPLY_GAIN_WR_Q;
        if (active[2])  multiply = MULTIPLY_U_DR_I;
        if (active[3])  multiply = MULTIPLY_U_DR_Q;
        if (active[4])  multiply = MULTIPLY_N_R_I;
        if (active[5])  multiply = MULTIPLY_N_R_Q;
        if (active[10]) multiply = MULTIPLY_N_DE;

        result_op = RESULT_PRODUCT;
        if (active[2]) result_op = RESULT_WF_I;
        if (active[3]) result_op = RESULT_WF_Q;
        if (active[5]) result_op = RESULT_ACCUMULATE;
        if (active[7]) result_op = RESULT_ACCUMULATE;

        narrow_op = NARROW_ROUND_12;
        if (active[3])  narrow_op = NARROW_SAT_14;
        if (active[4])  narrow_op = NARROW_SAT_14;
        if (active[6])  narrow_op = NARROW_ROUND_16;
        if (active[9])  narrow_op = NARROW_SAT_10;
        if (active[13]) narrow_op = NARROW_ROUND_10;

        entry = ENTRY_ENV_GRAD;
        if (active[7]) entry = ENTRY_FB_GRAD;
        if (active[9]) entry = {1'b0, lane_seg[lane]};

        lane_multiply_select[lane*3 +: 3]  <= multiply;
        lane_result_enable[lane]           <= |{active[12], active[7:2]};
        lane_result_select[lane*2 +: 2]    <= result_op;
        lane_narrow_select[lane*3 +: 3]    <= narrow_op;
        lane_accumulate[lane]              <= active[7] || active[9] || active[14];
        lane_accumulate_entry[lane*5 +: 5] <= entry;
      end
    end
  end

  assign lanes_idle = lane_busy == '0;

  // ---------------------------------------------------------------------------
  // Register file read addresses
  // ---------------------------------------------------------------------------

  logic        sequencer_read_a;
  logic [4:0]  sequencer_entry_a;
  logic        sequencer_read_b;
  logic [4:0]  sequencer_entry_b;
  logic        rewrite_read;
  logic [4:0]  rewrite_entry;
  logic [15:0] fb_delay_clamped;
  logic [4:0]  entry_a [LANES];
  logic [4:0]  lane0_entry_b;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (slot[lane][5]) begin
        entry_a[lane] <= ENTRY_FB_GRAD;
      end else if (slot[lane][7]) begin
        entry_a[lane] <= {1'b0, lane_seg[lane]};
      end else if (slot[lane][12]) begin
        entry_a[lane] <= ENTRY_ENV_GRAD;
      end else if (lane == 0 && sequencer_read_a) begin
        entry_a[lane] <= sequencer_entry_a;
      end
    end

    if (sequencer_read_b) begin
      lane0_entry_b <= sequencer_entry_b;
    end else if (state == STATE_LOAD) begin
      lane0_entry_b <= ENTRY_TARGET;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_entry_a[lane*5 +: 5] = entry_a[lane];
      read_entry_b[lane*5 +: 5] = (lane == 0) ? lane0_entry_b : ENTRY_TARGET;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane clock enables
  // ---------------------------------------------------------------------------

  logic read_serve;
  logic read_active;
  logic loop_next;

  assign loop_next = state_next == STATE_LOOP || state_next == STATE_DRAIN;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane == 0) begin
          lane_enable[lane] <= state_next != STATE_IDLE || read_serve || read_active;
        end else begin
          lane_enable[lane] <= loop_next;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register file readback
  // ---------------------------------------------------------------------------

  logic       read_waiting;
  logic [4:0] read_waiting_entry;
  logic       read_port_free;

  // Lane 0 port a belongs to the schedule in the loop and the update
  assign read_port_free = state != STATE_LOOP && state != STATE_DRAIN && state != STATE_UPDATE;
  assign read_serve     = read_port_free && (regfile_read_valid || read_waiting);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_waiting        <= 1'b0;
      read_active         <= 1'b0;
      regfile_read_rvalid <= 1'b0;
    end else begin
      if (read_serve) begin
        read_waiting <= 1'b0;
      end else if (regfile_read_valid) begin
        read_waiting <= 1'b1;
      end
      read_active         <= read_serve;
      regfile_read_rvalid <= read_active;
    end
  end

  always_ff @(posedge clk) begin
    if (regfile_read_valid && !read_waiting) begin
      read_waiting_entry <= regfile_read_entry;
    end
  end

  assign regfile_read_data = operand_a;

  // ---------------------------------------------------------------------------
  // Update items
  // ---------------------------------------------------------------------------

  // Item k (0 to 15 gain, 16 E, 17 R) is issued at update step k + 1 and
  // stores its entry seven cycles later.

  logic       item_issue;
  logic [4:0] item_issue_index;
  logic [6:1] item_valid;
  logic [4:0] item_index [7];

  assign item_issue       = state == STATE_UPDATE && step >= 9'd1 && step <= 9'd18;
  assign item_issue_index = 5'(step - 9'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= '0;
    end else begin
      item_valid <= {item_valid[5:1], item_issue};
    end
  end

  always_ff @(posedge clk) begin
    item_index[1] <= item_issue_index;
    for (int stage = 2; stage <= 6; stage++) begin
      item_index[stage] <= item_index[stage - 1];
    end
  end

  // Lane 0 reads for readback, update and rewrite
  always_comb begin
    sequencer_read_a  = 1'b0;
    sequencer_entry_a = regfile_read_entry;
    sequencer_read_b  = 1'b0;
    sequencer_entry_b = ENTRY_TARGET;
    if (read_serve) begin
      sequencer_read_a  = 1'b1;
      sequencer_entry_a = read_waiting ? read_waiting_entry : regfile_read_entry;
    end
    if (state == STATE_UPDATE) begin
      if (step == 9'd0) begin
        sequencer_read_a  = 1'b1;
        sequencer_entry_a = ENTRY_STEPS;
      end else if (item_issue) begin
        sequencer_read_a  = 1'b1;
        sequencer_entry_a = item_issue_index;
        sequencer_read_b  = 1'b1;
        if (item_issue_index == ENTRY_ENV_GRAD) begin
          sequencer_entry_b = ENTRY_E;
        end else if (item_issue_index == ENTRY_FB_GRAD) begin
          sequencer_entry_b = ENTRY_R;
        end else begin
          sequencer_entry_b = ENTRY_GAIN + 5'(item_issue_index[3:1]);
        end
      end else if (step == 9'd19) begin
        sequencer_read_a  = 1'b1;
        sequencer_entry_a = ENTRY_COUNT;
        sequencer_read_b  = 1'b1;
        sequencer_entry_b = ENTRY_STATUS;
      end
    end
    if (rewrite_read) begin
      sequencer_read_b  = 1'b1;
      sequencer_entry_b = rewrite_entry;
    end
  end

  // Step sizes from entry 28
  logic signed [15:0] mu_gain;
  logic signed [15:0] mu_delay;

  always_ff @(posedge clk) begin
    if (state == STATE_UPDATE && step == 9'd2) begin
      mu_gain  <= operand_a[31:16];
      mu_delay <= operand_a[15:0];
    end
  end

  // Gain gradients are narrowed by rnd(x, 9), delay gradients by rnd(x, 5)
  logic signed [31:0] gradient;
  logic               gradient_gain;
  logic signed [32:0] gradient_sum;
  logic signed [23:0] gradient_shifted_9;
  logic signed [27:0] gradient_shifted_5;
  logic signed [27:0] gradient_shifted;
  logic signed [16:0] gradient_narrow;
  logic signed [17:0] item_old;

  assign gradient           = operand_a;
  assign gradient_gain      = item_index[2] < ENTRY_ENV_GRAD;
  assign gradient_sum       = gradient + (gradient_gain ? 33'sd256 : 33'sd16);
  assign gradient_shifted_9 = gradient_sum[32:9];
  assign gradient_shifted_5 = gradient_sum[32:5];
  assign gradient_shifted   = gradient_gain ? 28'(gradient_shifted_9) : gradient_shifted_5;

  always_comb begin
    if (gradient_shifted > 28'sd32767) begin
      gradient_narrow = 17'sd32767;
    end else if (gradient_shifted < -28'sd32768) begin
      gradient_narrow = -17'sd32768;
    end else begin
      gradient_narrow = 17'(gradient_shifted);
    end
  end

  always_ff @(posedge clk) begin
    if (item_valid[2]) begin
      case (item_index[2])
        ENTRY_ENV_GRAD: item_old <= {4'b0, operand_b[13:0]};
        ENTRY_FB_GRAD:  item_old <= {2'b0, operand_b[15:0]};
        default: begin
          if (item_index[2][0]) begin
            item_old <= {{2{operand_b[31]}}, operand_b[31:16]};
          end else begin
            item_old <= {{2{operand_b[15]}}, operand_b[15:0]};
          end
        end
      endcase
    end
  end

  // Shared multiplier
  logic signed [16:0] multiplier_x;
  logic signed [16:0] multiplier_y;
  logic signed [33:0] product;
  logic signed [33:0] product_sum_15;
  logic signed [18:0] product_round_15;
  logic signed [33:0] product_sum_14;
  logic signed [19:0] product_round_14;

  always_ff @(posedge clk) begin
    product <= multiplier_x * multiplier_y;
  end

  assign product_sum_15   = product + 34'sd16384;
  assign product_round_15 = product_sum_15[33:15];
  assign product_sum_14   = product + 34'sd8192;
  assign product_round_14 = product_sum_14[33:14];

  // Step, then clamp
  logic signed [17:0] item_old_product;
  logic signed [17:0] item_old_delta;
  logic signed [18:0] item_delta;
  logic signed [19:0] item_sum;
  logic [15:0]        item_new;
  logic               item_clamped;
  logic [15:0]        gain_even;
  logic [13:0]        env_delay_new;
  logic [15:0]        fb_delay_new;
  logic               env_clamped;
  logic               fb_clamped;

  always_ff @(posedge clk) begin
    item_old_product <= item_old;
    item_old_delta   <= item_old_product;
    item_delta       <= product_round_15;
  end

  always_comb begin
    if (item_index[5] == ENTRY_ENV_GRAD) begin
      item_sum = item_old_delta + item_delta;
    end else begin
      item_sum = item_old_delta - item_delta;
    end
  end

  always_comb begin
    item_clamped = 1'b0;
    case (item_index[5])
      ENTRY_ENV_GRAD: begin
        if (item_sum < 20'sd0) begin
          item_new     = 16'd0;
          item_clamped = 1'b1;
        end else if (item_sum > 20'sd16383) begin
          item_new     = 16'd16383;
          item_clamped = 1'b1;
        end else begin
          item_new = item_sum[15:0];
        end
      end
      ENTRY_FB_GRAD: begin
        if (item_sum < 20'sd3073) begin
          item_new     = 16'd3073;
          item_clamped = 1'b1;
        end else if (item_sum > 20'sd64512) begin
          item_new     = 16'd64512;
          item_clamped = 1'b1;
        end else begin
          item_new = item_sum[15:0];
        end
      end
      default: begin
        if (item_sum < -20'sd32768) begin
          item_new = 16'h8000;
        end else if (item_sum > 20'sd32767) begin
          item_new = 16'h7fff;
        end else begin
          item_new = item_sum[15:0];
        end
      end
    endcase
  end

  logic [15:0] item_result;
  logic [4:0]  item_result_index;

  always_ff @(posedge clk) begin
    item_result       <= item_new;
    item_result_index <= item_index[5];
    if (item_valid[6] && item_result_index < ENTRY_ENV_GRAD && !item_result_index[0]) begin
      gain_even <= item_result;
    end
    if (item_valid[6] && item_result_index == ENTRY_ENV_GRAD) begin
      env_delay_new <= item_result[13:0];
    end else if (state == STATE_IDLE && take_mark) begin
      env_delay_new <= cfg_env_delay;
    end
    if (item_valid[6] && item_result_index == ENTRY_FB_GRAD) begin
      fb_delay_new <= item_result;
    end else if (state == STATE_IDLE && take_mark) begin
      fb_delay_new <= fb_delay_clamped;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      env_clamped <= 1'b0;
      fb_clamped  <= 1'b0;
    end else if (take_start) begin
      env_clamped <= 1'b0;
      fb_clamped  <= 1'b0;
    end else if (item_valid[5] && item_clamped) begin
      if (item_index[5] == ENTRY_ENV_GRAD) begin
        env_clamped <= 1'b1;
      end else begin
        fb_clamped <= 1'b1;
      end
    end
  end

  // Accumulator saturation in the loop
  logic loop_saturated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_saturated <= 1'b0;
    end else if (take_start) begin
      loop_saturated <= 1'b0;
    end else if ((state == STATE_LOOP || state == STATE_DRAIN) && lane_saturated != '0) begin
      loop_saturated <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Farrow weights
  // ---------------------------------------------------------------------------

  logic [15:0]  env_m1;
  logic [15:0]  fb_m1;
  logic [15:0]  env_m2;
  logic [15:0]  fb_m2;
  logic [14:0]  env_p1;
  logic [14:0]  env_p2;
  logic [14:0]  env_p3;
  logic [14:0]  fb_p1;
  logic [14:0]  fb_p2;
  logic [14:0]  fb_p3;
  logic [9:0]   fb_fraction;
  logic [5:0]   fb_integer;

  assign fb_delay_clamped = (cfg_fb_delay < 16'd3073)  ? 16'd3073
                          : (cfg_fb_delay > 16'd64512) ? 16'd64512
                          : cfg_fb_delay;

  // Dfb = ceil(R / 1024), so m_fb = (Dfb << 10) - R is -R modulo 1024
  assign fb_fraction = 10'd0 - fb_delay_new[9:0];
  assign fb_integer  = fb_delay_new[15:10] + 6'(fb_delay_new[9:0] != 10'd0);

  always_ff @(posedge clk) begin
    if (state == STATE_WEIGHTS) begin
      case (step)
        9'd0: begin
          env_m1        <= {1'b0, env_delay_new[9:0], 5'b0};
          fb_m1         <= {1'b0, fb_fraction, 5'b0};
          set_env_delay <= env_delay_new[13:10];
          set_fb_delay  <= fb_integer;
        end
        9'd3:  env_m2 <= 16'(product_round_15);
        9'd4:  fb_m2  <= 16'(product_round_15);
        9'd7:  env_p3 <= 15'(product_round_15);
        9'd8:  fb_p3  <= 15'(product_round_15);
        9'd9:  env_p1 <= 15'(product_round_15);
        9'd10: fb_p1  <= 15'(product_round_15);
        9'd11: env_p2 <= 15'(product_round_15);
        9'd12: fb_p2  <= 15'(product_round_15);
        default: ;
      endcase
    end
  end

  assign set_env_p = {env_p3, env_p2, env_p1};
  assign set_fb_p  = {fb_p3, fb_p2, fb_p1};

  // ---------------------------------------------------------------------------
  // Table rewrite
  // ---------------------------------------------------------------------------

  logic               rewrite_issue;
  logic [4:0]         segment;
  logic [4:0]         segment_next;
  logic [4:0]         breakpoint_index;
  logic [3:0]         gain_index;
  logic [15:0]        base_low;
  logic [15:0]        base_high;
  logic [4:0]         rewrite_valid;
  logic [5:1]         rewrite_first;
  logic signed [16:0] stage1_low;
  logic signed [16:0] stage1_high;
  logic [3:0]         stage1_fraction;
  logic               stage1_upper;
  logic signed [16:0] stage2_low;
  logic signed [16:0] stage2_difference;
  logic signed [4:0]  stage2_fraction;
  logic               stage2_upper;
  logic signed [16:0] stage3_low;
  logic signed [21:0] stage3_interpolation;
  logic signed [15:0] stage3_gain;
  logic signed [21:0] interpolation_sum;
  logic               value_valid;
  logic               value_first;
  logic signed [16:0] value;
  logic signed [16:0] value_previous;
  logic signed [16:0] slope;
  logic [7:0]         rewrite_count;

  assign rewrite_issue = state == STATE_REWRITE && step <= 9'd256;
  assign segment       = step[8:4];
  assign segment_next  = (segment == 5'd16) ? 5'd16 : segment + 5'd1;
  assign gain_index    = (segment == 5'd16) ? 4'd15 : segment[3:0];

  // Segments are rewritten in order, so B[j] is the previous upper
  // breakpoint and only one breakpoint multiplexer is needed.
  assign breakpoint_index = (state == STATE_REWRITE) ? segment_next : 5'd0;

  always_ff @(posedge clk) begin
    if (state != STATE_REWRITE || step[3:0] == 4'd15) begin
      base_low <= base_high;
    end
  end
  assign base_high     = cfg_base[breakpoint_index * 16 +: 16];
  assign rewrite_read  = rewrite_issue;
  assign rewrite_entry = ENTRY_GAIN + 5'(gain_index[3:1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewrite_valid <= '0;
      value_valid   <= 1'b0;
    end else begin
      rewrite_valid <= {rewrite_valid[3:0], rewrite_issue};
      value_valid   <= rewrite_valid[4];
    end
  end

  // Breakpoints and gain pair read
  always_ff @(posedge clk) begin
    rewrite_first <= {rewrite_first[4:1], step == 9'd0};

    stage1_low      <= {1'b0, base_low};
    stage1_high     <= {1'b0, base_high};
    stage1_fraction <= step[3:0];
    stage1_upper    <= gain_index[0];

    stage2_low        <= stage1_low;
    stage2_difference <= stage1_high - stage1_low;
    stage2_fraction   <= {1'b0, stage1_fraction};
    stage2_upper      <= stage1_upper;

    stage3_low           <= stage2_low;
    stage3_interpolation <= stage2_difference * stage2_fraction;
    stage3_gain          <= stage2_upper ? operand_b[31:16] : operand_b[15:0];
  end

  logic signed [17:0] interpolation_shifted;
  logic signed [17:0] rewrite_base;

  // Interpolation stays between two breakpoints, so the base fits 17 bits
  assign interpolation_sum     = stage3_interpolation + 22'sd8;
  assign interpolation_shifted = interpolation_sum[21:4];
  assign rewrite_base          = stage3_low + interpolation_shifted;

  // Multiplier operands for update, weights and rewrite
  always_ff @(posedge clk) begin
    if (item_valid[2]) begin
      multiplier_x <= gradient_gain ? mu_gain : mu_delay;
      multiplier_y <= gradient_narrow;
    end else if (state == STATE_WEIGHTS) begin
      case (step)
        9'd1: begin
          multiplier_x <= env_m1;
          multiplier_y <= env_m1;
        end
        9'd2: begin
          multiplier_x <= fb_m1;
          multiplier_y <= fb_m1;
        end
        9'd3: begin
          multiplier_x <= 17'(product_round_15);
          multiplier_y <= env_m1;
        end
        9'd4: begin
          multiplier_x <= 17'(product_round_15);
          multiplier_y <= fb_m1;
        end
        9'd5, 9'd6: begin
          multiplier_x <= 17'(product_round_15);
          multiplier_y <= SIXTH;
        end
        9'd7: begin
          multiplier_x <= env_m1;
          multiplier_y <= SIXTH;
        end
        9'd8: begin
          multiplier_x <= fb_m1;
          multiplier_y <= SIXTH;
        end
        9'd9: begin
          multiplier_x <= env_m2;
          multiplier_y <= SIXTH;
        end
        default: begin
          multiplier_x <= fb_m2;
          multiplier_y <= SIXTH;
        end
      endcase
    end else begin
      multiplier_x <= stage3_gain;
      multiplier_y <= rewrite_base[16:0];
    end
  end

  // value(k) and the word for k - 1
  always_ff @(posedge clk) begin
    value_first    <= rewrite_first[5];
    value_previous <= value;
    if (product_round_14 < 20'sd0) begin
      value <= 17'sd0;
    end else if (product_round_14 > 20'sd65535) begin
      value <= 17'sd65535;
    end else begin
      value <= {1'b0, product_round_14[15:0]};
    end
  end

  assign slope = value - value_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewrite_we    <= 1'b0;
      rewrite_count <= '0;
    end else begin
      rewrite_we <= value_valid && !value_first;
      if (state != STATE_REWRITE) begin
        rewrite_count <= '0;
      end else if (value_valid && !value_first) begin
        rewrite_count <= rewrite_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    rewrite_addr <= rewrite_count;
    if (slope > 17'sd32767) begin
      rewrite_wdata <= {16'h7fff, value_previous[15:0]};
    end else if (slope < -17'sd32768) begin
      rewrite_wdata <= {16'h8000, value_previous[15:0]};
    end else begin
      rewrite_wdata <= {slope[15:0], value_previous[15:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Stores through lane 0
  // ---------------------------------------------------------------------------

  logic [31:0] load_value;
  logic        load_write;

  always_comb begin
    load_write = 1'b1;
    load_value = '0;
    case (step[4:0])
      5'd18, 5'd19, 5'd20, 5'd21, 5'd22, 5'd23, 5'd24, 5'd25: begin
        load_write = seed_load;
        load_value = 32'h4000_4000;
      end
      ENTRY_E: begin
        load_write = seed_load;
        load_value = {18'b0, cfg_env_delay};
      end
      ENTRY_R: begin
        load_write = seed_load;
        load_value = {16'b0, fb_delay_clamped};
      end
      ENTRY_STEPS: begin
        load_value = cfg_steps;
      end
      ENTRY_TARGET: begin
        load_value = {16'b0, cfg_target_gain};
      end
      ENTRY_COUNT, ENTRY_STATUS: begin
        load_write = seed_load;
      end
      default: ;
    endcase
  end

  logic item_store;

  assign item_store = item_valid[6] && (item_result_index >= ENTRY_ENV_GRAD || item_result_index[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= (state == STATE_LOAD && load_write)
                  || state == STATE_MARK
                  || item_store
                  || (state == STATE_UPDATE && (step == 9'd25 || step == 9'd26));
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_LOAD) begin
      store_entry <= step[4:0];
      store_data  <= load_value;
    end else if (state == STATE_MARK) begin
      store_entry <= step[0] ? ENTRY_R : ENTRY_E;
      store_data  <= step[0] ? {16'b0, fb_delay_new} : {18'b0, env_delay_new};
    end else if (item_store) begin
      case (item_result_index)
        ENTRY_ENV_GRAD: begin
          store_entry <= ENTRY_E;
          store_data  <= {18'b0, item_result[13:0]};
        end
        ENTRY_FB_GRAD: begin
          store_entry <= ENTRY_R;
          store_data  <= {16'b0, item_result};
        end
        default: begin
          store_entry <= ENTRY_GAIN + 5'(item_result_index[3:1]);
          store_data  <= {item_result, gain_even};
        end
      endcase
    end else if (step == 9'd25) begin
      store_entry <= ENTRY_COUNT;
      store_data  <= operand_a + 32'd1;
    end else begin
      store_entry <= ENTRY_STATUS;
      store_data  <= operand_b | {29'b0, fb_clamped, env_clamped, loop_saturated};
    end
  end

endmodule
