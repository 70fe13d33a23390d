// -----------------------------------------------------------------------------
// mac_lane.sv
// Adaptation lane, 16x16 multiply and saturating accumulate
// -----------------------------------------------------------------------------

module mac_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  // sample record
  input  logic        record_load,
  input  logic [15:0] rec_r_i,
  input  logic [15:0] rec_r_q,
  input  logic [15:0] rec_u_i,
  input  logic [15:0] rec_u_q,
  input  logic [15:0] rec_wr_i,
  input  logic [15:0] rec_wr_q,
  input  logic [15:0] rec_wf_i,
  input  logic [15:0] rec_wf_q,
  input  logic [15:0] rec_dr_i,
  input  logic [15:0] rec_dr_q,
  input  logic [15:0] rec_de,

  // operation controls from adapt_sequencer
  input  logic [2:0]  multiply_select,
  input  logic        result_enable,
  input  logic [1:0]  result_select,
  input  logic [2:0]  narrow_select,
  input  logic        accumulate,
  input  logic [4:0]  accumulate_entry,
  input  logic        store,
  input  logic [4:0]  store_entry,
  input  logic [31:0] store_data,

  // register file
  input  logic [31:0] read_data_a,
  input  logic [31:0] read_data_b,
  output logic [31:0] operand_a,
  output logic [31:0] operand_b,
  output logic        write_enable,
  output logic [4:0]  write_entry,
  output logic [31:0] write_data,
  output logic        saturated
);

  // ---------------------------------------------------------------------------
  // Operation codes, shared with adapt_sequencer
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
  // Lane clock
  // ---------------------------------------------------------------------------

  logic lane_clk;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (enable | ~rst_n),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  // ---------------------------------------------------------------------------
  // Record registers
  // ---------------------------------------------------------------------------

  logic signed [15:0] r_i;
  logic signed [15:0] r_q;
  logic signed [15:0] u_i;
  logic signed [15:0] u_q;
  logic signed [15:0] wr_i;
  logic signed [15:0] wr_q;
  logic signed [15:0] wf_i;
  logic signed [15:0] wf_q;
  logic signed [15:0] dr_i;
  logic signed [15:0] dr_q;
  logic signed [15:0] de;

  always_ff @(posedge lane_clk) begin
    if (record_load) begin
      r_i  <= rec_r_i;
      r_q  <= rec_r_q;
      u_i  <= rec_u_i;
      u_q  <= rec_u_q;
      wr_i <= rec_wr_i;
      wr_q <= rec_wr_q;
      wf_i <= rec_wf_i;
      wf_q <= rec_wf_q;
      dr_i <= rec_dr_i;
      dr_q <= rec_dr_q;
      de   <= rec_de;
    end
  end

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge lane_clk) begin
    operand_a <= read_data_a;
    operand_b <= read_data_b;
  end

  logic signed [15:0] target_gain;

  assign target_gain = operand_b[15:0];

  // ---------------------------------------------------------------------------
  // Multiplier operands and product
  // ---------------------------------------------------------------------------

  logic signed [22:0] narrow;
  logic signed [15:0] narrow_16;
  logic signed [15:0] multiplier_x;
  logic signed [15:0] multiplier_y;
  logic signed [31:0] product;

  assign narrow_16 = narrow[15:0];

  always_ff @(posedge lane_clk) begin
    case (multiply_select)
      MULTIPLY_GAIN_WR_I: begin
        multiplier_x <= target_gain;
        multiplier_y <= wr_i;
      end
      MULTIPLY_GAIN_WR_Q: begin
        multiplier_x <= target_gain;
        multiplier_y <= wr_q;
      end
      MULTIPLY_U_DR_I: begin
        multiplier_x <= u_i;
        multiplier_y <= dr_i;
      end
      MULTIPLY_U_DR_Q: begin
        multiplier_x <= u_q;
        multiplier_y <= dr_q;
      end
      MULTIPLY_N_R_I: begin
        multiplier_x <= narrow_16;
        multiplier_y <= r_i;
      end
      MULTIPLY_N_R_Q: begin
        multiplier_x <= narrow_16;
        multiplier_y <= r_q;
      end
      default: begin
        multiplier_x <= narrow_16;
        multiplier_y <= de;
      end
    endcase
  end

  always_ff @(posedge lane_clk) begin
    product <= multiplier_x * multiplier_y;
  end

  // ---------------------------------------------------------------------------
  // Result adder, sat32
  // ---------------------------------------------------------------------------

  logic signed [31:0] result;
  logic signed [32:0] result_base;
  logic signed [32:0] result_sum;
  logic               result_overflow;

  always_comb begin
    case (result_select)
      RESULT_WF_I:       result_base = wf_i <<< 14;
      RESULT_WF_Q:       result_base = wf_q <<< 14;
      RESULT_ACCUMULATE: result_base = result;
      default:           result_base = '0;
    endcase
  end

  always_comb begin
    if (result_select == RESULT_WF_I || result_select == RESULT_WF_Q) begin
      result_sum = result_base - product;
    end else begin
      result_sum = result_base + product;
    end
  end

  assign result_overflow = result_sum[32] != result_sum[31];

  always_ff @(posedge lane_clk) begin
    if (result_enable) begin
      if (result_overflow) begin
        result <= {result_sum[32], {31{~result_sum[32]}}};
      end else begin
        result <= result_sum[31:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Narrowing, rnd and sat16
  // ---------------------------------------------------------------------------

  logic signed [32:0] narrow_sum;
  logic signed [22:0] shifted_10;
  logic signed [20:0] shifted_12;
  logic signed [18:0] shifted_14;
  logic signed [16:0] shifted_16;
  logic               overflow_10;
  logic               overflow_14;
  logic signed [22:0] narrow_next;

  always_comb begin
    case (narrow_select)
      NARROW_ROUND_10: narrow_sum = result + 33'sd512;
      NARROW_ROUND_12: narrow_sum = result + 33'sd2048;
      NARROW_ROUND_16: narrow_sum = result + 33'sd32768;
      NARROW_SAT_10:   narrow_sum = result + 33'sd512;
      default:         narrow_sum = result + 33'sd8192;
    endcase
  end

  assign shifted_10  = narrow_sum[32:10];
  assign shifted_12  = narrow_sum[32:12];
  assign shifted_14  = narrow_sum[32:14];
  assign shifted_16  = narrow_sum[32:16];
  assign overflow_10 = shifted_10[22:15] != {8{shifted_10[15]}};
  assign overflow_14 = shifted_14[18:15] != {4{shifted_14[15]}};

  always_comb begin
    case (narrow_select)
      NARROW_ROUND_10: begin
        narrow_next = shifted_10;
      end
      NARROW_ROUND_12: begin
        narrow_next = shifted_12;
      end
      NARROW_ROUND_16: begin
        narrow_next = shifted_16;
      end
      NARROW_SAT_10: begin
        if (overflow_10) begin
          narrow_next = (shifted_10 < 0) ? -23'sd32768 : 23'sd32767;
        end else begin
          narrow_next = shifted_10;
        end
      end
      default: begin
        if (overflow_14) begin
          narrow_next = (shifted_14 < 0) ? -23'sd32768 : 23'sd32767;
        end else begin
          narrow_next = shifted_14;
        end
      end
    endcase
  end

  always_ff @(posedge lane_clk) begin
    narrow <= narrow_next;
  end

  // ---------------------------------------------------------------------------
  // Accumulate into an entry, write port
  // ---------------------------------------------------------------------------

  logic signed [31:0] entry_value;
  logic signed [32:0] accumulate_sum;
  logic               accumulate_overflow;

  assign entry_value         = operand_a;
  assign accumulate_sum      = entry_value + narrow;
  assign accumulate_overflow = accumulate_sum[32] != accumulate_sum[31];

  always_ff @(posedge lane_clk) begin
    if (store) begin
      write_data  <= store_data;
      write_entry <= store_entry;
    end else if (accumulate) begin
      write_entry <= accumulate_entry;
      if (accumulate_overflow) begin
        write_data <= {accumulate_sum[32], {31{~accumulate_sum[32]}}};
      end else begin
        write_data <= accumulate_sum[31:0];
      end
    end
  end

  // Loop saturations that entry 31 records
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      saturated    <= 1'b0;
    end else begin
      write_enable <= store | accumulate;
      saturated    <= (result_enable && result_select == RESULT_ACCUMULATE && result_overflow)
                   || (accumulate && !store && accumulate_overflow);
    end
  end

endmodule
