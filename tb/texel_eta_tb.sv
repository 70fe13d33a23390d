// ============================================================================
// texel_eta_tb.sv    self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module texel_eta_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int         LATENCY      = 23;
  localparam int         PERIOD       = 4096;
  localparam logic [5:0] NODE         = 6'd13;
  localparam int         SCRIPT_WORDS = 16384;
  localparam int         ENV_WORDS    = 65536;
  localparam int         SEGMENTS     = 256;
  localparam int         MAX_ERRORS   = 40;

  // script operations
  localparam logic [7:0] OP_END       = 8'd0;
  localparam logic [7:0] OP_SEGMENT   = 8'd1;
  localparam logic [7:0] OP_GAPS      = 8'd3;
  localparam logic [7:0] OP_HOLD      = 8'd4;
  localparam logic [7:0] OP_WAIT_HELD = 8'd5;
  localparam logic [7:0] OP_FRAME     = 8'd6;
  localparam logic [7:0] OP_DELAY     = 8'd7;
  localparam logic [7:0] OP_WRITE     = 8'd8;
  localparam logic [7:0] OP_READ      = 8'd9;
  localparam logic [7:0] OP_REQ       = 8'd10;
  localparam logic [7:0] OP_POLL      = 8'd11;
  localparam logic [7:0] OP_RESET     = 8'd12;
  localparam logic [7:0] OP_PACKET    = 8'd13;
  localparam logic [7:0] OP_FIGURE    = 8'd14;
  localparam logic [7:0] OP_MEASURE   = 8'd15;
  localparam logic [7:0] OP_SHADOW    = 8'd16;
  localparam logic [7:0] OP_TWRITE    = 8'd17;
  localparam logic [7:0] OP_TREAD     = 8'd18;
  localparam logic [7:0] OP_ALIEN     = 8'd19;
  localparam logic [7:0] OP_NOTE      = 8'd20;
  localparam logic [7:0] OP_OVERLAP   = 8'd21;
  localparam logic [7:0] OP_STALL     = 8'd22;
  localparam logic [7:0] OP_LATE      = 8'd23;

  // registers and requests
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_REQUEST     = 8'h30;
  localparam logic [7:0] REG_REQ_DATA    = 8'h31;
  localparam logic [7:0] REG_REQ_STATUS  = 8'h32;
  localparam logic [7:0] REG_RESP0       = 8'h34;
  localparam logic [7:0] REG_STATUS      = 8'h40;
  localparam logic [7:0] REG_ITER_CYCLES = 8'h42;
  localparam logic [3:0] RQ_TABLE_WRITE  = 4'd4;
  localparam logic [3:0] RQ_TABLE_READ   = 4'd5;

  // request outcomes, as the generator codes them
  localparam int OUT_DONE  = 1;
  localparam int OUT_ERROR = 2;
  localparam int OUT_BUSY  = 4;

  // ==========================================================================
  // Design under test
  // ==========================================================================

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

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [31:0] script   [SCRIPT_WORDS];
  logic [16:0] env_mem  [ENV_WORDS];
  logic [31:0] ref_mem  [PERIOD];
  logic [23:0] fb_mem   [PERIOD];

  string       test_name;
  int unsigned seed;
  real         clk_period_ns;
  real         clk_high_ns;
  real         clk_low_ns;
  real         ring_phase_ns;
  real         watchdog_ns;
  int          errors;
  int          checked_samples;

  // ==========================================================================
  // Error reporting and random numbers
  // ==========================================================================

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= MAX_ERRORS)
      $display("ERROR %t: %s", $realtime, text);
  endtask

  // The bench keeps its own generators, so that gate runs that reseed
  // $urandom still replay the same junk and timing.
  logic [31:0] script_random;
  logic [31:0] core_random;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] next_script_random();
    script_random = xorshift(script_random);
    return script_random;
  endfunction

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================

  logic settings_ready;

  // Clocks start 1 ps in, once the main block has read the settings, so
  // that a random fill of settings_ready cannot start them early.
  logic clk_pause;

  initial begin
    clk = 1'b0;
    #1ps;
    wait (settings_ready === 1'b1);
    forever begin
      #(clk_low_ns);
      if (clk_pause)
        wait (clk_pause == 1'b0);
      clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1ps;
    wait (settings_ready === 1'b1);
    #(ring_phase_ns);
    forever #5.0 ring_clk = ~ring_clk;
  end

  initial begin
    #1ps;
    wait (settings_ready === 1'b1);
    #(watchdog_ns);
    $display("ERROR %t: watchdog expired at script word %0d", $realtime, pc);
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Core-side traffic and envelope monitor
  // ==========================================================================

  // traffic plan, set by the script
  int unsigned hold_at;
  int unsigned ref_phase;
  int unsigned fb_phase;
  int unsigned long_every;
  int unsigned long_length;
  int unsigned fb_lead;
  int unsigned stall_from;
  int unsigned stall_until;
  logic        gaps_load;
  logic        core_quiet;
  int unsigned frame_at [4];
  int unsigned frame_head;
  int unsigned frame_tail;

  // traffic state
  int unsigned edge_count;
  int unsigned ref_next;
  int unsigned fb_next;
  int unsigned ref_acc;
  int unsigned fb_acc;
  int unsigned since_long;
  int unsigned long_left;
  logic        quiet_seen;
  int unsigned skip_until;
  int unsigned frame_edge;

  // input tags, indexed by the edge at which the sample is taken
  logic        tag_valid [64];
  logic [7:0]  tag_seg   [64];
  int unsigned tag_s     [64];

  // envelope segments
  int unsigned seg_off [SEGMENTS];
  int unsigned seg_len [SEGMENTS];
  logic [7:0]  cur_seg;

  // measurement
  logic        measure_on;
  int unsigned measure_count;
  int unsigned measure_first;
  int unsigned measure_last;
  logic        live_seen;
  logic        latency_printed;

  function automatic logic [16:0] expected_env(input logic [7:0] seg, input int unsigned s);
    int unsigned index;
    if (seg_len[seg] == 0)
      return 17'h0;
    if (s < seg_len[seg])
      index = s;
    else
      index = seg_len[seg] - PERIOD + ((s - seg_len[seg]) % PERIOD);
    return env_mem[seg_off[seg] + index];
  endfunction

  always @(posedge clk) begin : core_side
    int unsigned slot;
    logic [16:0] expect_word;
    logic        ref_go;
    logic        fb_go;
    logic        gap;
    logic [31:0] junk;
    logic [31:0] sample;
    logic [23:0] fb_sample;

    edge_count = edge_count + 1;

    // Envelope output, loaded one edge ago from the sample taken LATENCY edges earlier
    slot = (edge_count - 1 - LATENCY) & 63;
    if (edge_count > skip_until) begin
      if (tag_valid[slot] && tag_seg[slot] == cur_seg)
        expect_word = expected_env(tag_seg[slot], tag_s[slot]);
      else
        expect_word = 17'h0;
      if (env_valid !== expect_word[16] || env_data !== (expect_word[16] ? expect_word[15:0] : 16'h0)) begin
        fail($sformatf("envelope: sample %0d of segment %0d gave valid %b data %h, model valid %b data %h",
                       tag_s[slot], tag_seg[slot], env_valid, env_data, expect_word[16], expect_word[15:0]));
      end
      if (expect_word[16])
        checked_samples = checked_samples + 1;
    end

    // Latency from the frame-marked sample to the first live output of a segment
    if (env_valid === 1'b1 && !live_seen && !core_quiet && edge_count > skip_until) begin
      live_seen = 1'b1;
      if (edge_count - 1 - frame_edge != LATENCY)
        fail($sformatf("envelope latency %0d cycles, specified %0d", edge_count - 1 - frame_edge, LATENCY));
      if (!latency_printed) begin
        $display("FIGURE envelope_latency_cycles %0d", edge_count - 1 - frame_edge);
        latency_printed = 1'b1;
      end
    end

    // Throughput window
    if (measure_on && env_valid === 1'b1) begin
      if (measure_count == 0)
        measure_first = edge_count;
      measure_last  = edge_count;
      measure_count = measure_count + 1;
    end

    // Gap pattern reload
    if (gaps_load) begin
      ref_acc    = ref_phase;
      fb_acc     = fb_phase;
      since_long = 0;
      long_left  = 0;
      gaps_load  = 1'b0;
    end

    core_random = xorshift(core_random);
    junk        = core_random;
    slot        = (edge_count + 1) & 63;

    if (core_quiet) begin
      // Junk at the ports while the core is in reset, never a frame pulse
      if (!quiet_seen) begin
        quiet_seen = 1'b1;
        cur_seg    = cur_seg + 8'd1;
        skip_until = edge_count + 6;
      end
      ref_valid      <= junk[0] & junk_enable;
      ref_i          <= junk[31:16];
      ref_q          <= junk[15:0];
      fb_valid       <= junk[1] & junk_enable;
      fb_i           <= junk[27:16];
      fb_q           <= junk[11:0];
      env_frame_sync <= 1'b0;
      tag_valid[slot] = 1'b0;
    end else begin
      quiet_seen = 1'b0;

      // reference valid pattern: 983.04 of every 1062.5 cycles, plus long gaps
      gap = 1'b0;
      ref_acc = ref_acc + 7946;
      if (ref_acc >= 106250) begin
        ref_acc = ref_acc - 106250;
        gap     = 1'b1;
      end
      if (long_left > 0) begin
        long_left = long_left - 1;
        gap       = 1'b1;
      end
      ref_go = !gap && ref_next < hold_at;

      sample = ref_mem[ref_next % PERIOD];
      if (ref_go) begin
        ref_valid <= 1'b1;
        ref_i     <= sample[15:0];
        ref_q     <= sample[31:16];
      end else begin
        ref_valid <= 1'b0;
        ref_i     <= junk[15:0];
        ref_q     <= junk[31:16];
      end
      tag_valid[slot] = ref_go;
      tag_seg[slot]   = cur_seg;
      tag_s[slot]     = ref_next;

      if (ref_go && frame_head != frame_tail && frame_at[frame_head % 4] == ref_next) begin
        env_frame_sync <= 1'b1;
        frame_edge      = edge_count + 1;
        frame_head      = frame_head + 1;
      end else begin
        env_frame_sync <= 1'b0;
      end

      if (ref_go) begin
        ref_next   = ref_next + 1;
        since_long = since_long + 1;
        if (long_every != 0 && since_long >= long_every) begin
          since_long = 0;
          long_left  = long_length;
        end
      end

      // feedback: own gap phase, never more than fb_lead ahead, never two behind
      fb_acc = fb_acc + 7946;
      fb_go  = 1'b1;
      if (fb_acc >= 106250) begin
        fb_acc = fb_acc - 106250;
        fb_go  = 1'b0;
      end
      if (fb_next + 2 <= ref_next)
        fb_go = 1'b1;
      if (fb_next + 1 > ref_next + fb_lead)
        fb_go = 1'b0;

      // Feedback held back beyond the specified skew, to overflow the index queue
      if (ref_next >= stall_from && ref_next < stall_until)
        fb_go = 1'b0;

      fb_sample = fb_mem[fb_next % PERIOD];
      if (fb_go) begin
        fb_valid <= 1'b1;
        fb_i     <= fb_sample[11:0];
        fb_q     <= fb_sample[23:12];
        fb_next   = fb_next + 1;
      end else begin
        fb_valid <= 1'b0;
        fb_i     <= junk[27:16];
        fb_q     <= junk[11:0];
      end
    end
  end

  // ==========================================================================
  // Ring monitor
  // ==========================================================================

  logic [15:0] pkt_flit [16][8];
  int unsigned pkt_len  [16];
  realtime     pkt_time [16];
  int unsigned pkt_head;
  int unsigned pkt_tail;
  logic [15:0] cur_flit [8];
  int unsigned cur_len;
  realtime     cur_time;
  logic        ring_watch;

  logic ring_trace;

  always @(posedge ring_clk) begin : ring_side
    if (ring_trace && (ring_in_valid === 1'b1 || ring_out_valid !== 1'b0))
      $display("ring %t: in %b %h  out %b %h", $realtime, ring_in_valid, ring_in_data,
               ring_out_valid, ring_out_data);
    if (ring_watch) begin
      if (ring_out_valid === 1'b0 && ring_out_data !== 16'h0)
        fail($sformatf("ring_out_data %h while ring_out_valid is low", ring_out_data));
      if (ring_out_valid === 1'b1) begin
        if (cur_len == 0)
          cur_time = $realtime;
        if (cur_len < 8)
          cur_flit[cur_len] = ring_out_data;
        cur_len = cur_len + 1;
      end else if (cur_len != 0) begin
        for (int k = 0; k < 8; k++)
          pkt_flit[pkt_tail % 16][k] = cur_flit[k];
        pkt_len[pkt_tail % 16]  = cur_len;
        pkt_time[pkt_tail % 16] = cur_time;
        pkt_tail = pkt_tail + 1;
        cur_len  = 0;
      end
    end
  end

  // ==========================================================================
  // Ring master
  // ==========================================================================

  logic [15:0] send_flit [8];
  realtime     send_time;
  logic [15:0] got_flit  [8];
  int unsigned got_len;
  logic        junk_enable;

  task automatic ring_flush();
    pkt_head = pkt_tail;
    cur_len  = 0;
  endtask

  // Drive count flits on consecutive cycles, then one idle cycle. Inputs
  // change 1 ns after the edge, so that no edge sees them change.
  task automatic ring_send(input int count);
    for (int k = 0; k < count; k++) begin
      @(posedge ring_clk);
      if (k == 0)
        send_time = $realtime;
      #1ns;
      ring_in_valid = 1'b1;
      ring_in_data  = send_flit[k];
    end
    @(posedge ring_clk);
    #1ns;
    ring_in_valid = 1'b0;
    ring_in_data  = 16'h0;
  endtask

  // The node's port registers may add a cycle to its own, but the delay
  // through it must never change.
  int node_delay;

  task automatic check_node_delay(input realtime delay);
    int delay_ns;
    delay_ns = $rtoi(delay + 0.5);
    if (node_delay == 0) begin
      node_delay = delay_ns;
      $display("note: ring node returns a flit %0d ns after it is driven", delay_ns);
      if (delay_ns != 20 && delay_ns != 30)
        fail($sformatf("ring node delay %0d ns, one or two cycles expected", delay_ns - 10));
    end else if (delay_ns != node_delay) begin
      fail($sformatf("ring node delay changed from %0d to %0d ns", node_delay, delay_ns));
    end
  endtask

  task automatic ring_receive(output logic got);
    got = 1'b0;
    for (int wait_edges = 0; wait_edges < 12 && !got; wait_edges++) begin
      if (pkt_head != pkt_tail) begin
        got     = 1'b1;
        got_len = pkt_len[pkt_head % 16];
        for (int k = 0; k < 8; k++)
          got_flit[k] = pkt_flit[pkt_head % 16][k];
        check_node_delay(pkt_time[pkt_head % 16] - send_time);
        pkt_head = pkt_head + 1;
      end else begin
        @(posedge ring_clk);
      end
    end
  endtask

  function automatic logic [15:0] header(input logic [1:0] command, input logic [5:0] node,
                                         input logic [7:0] address);
    return {command, node, address};
  endfunction

  // One register packet to this node; returns the two answer flits
  task automatic ring_access(input logic [1:0] command, input logic [7:0] address,
                             input logic [31:0] data, output logic [31:0] answer,
                             output logic ok);
    logic got;
    send_flit[0] = header(command, NODE, address);
    send_flit[1] = data[31:16];
    send_flit[2] = data[15:0];
    ring_send(3);
    ring_receive(got);
    ok     = 1'b0;
    answer = 32'h0;
    if (!got) begin
      fail($sformatf("no answer to ring %s of address %h", command == 2'd0 ? "write" : "read", address));
    end else if (got_len != 3) begin
      fail($sformatf("ring answer of %0d flits to address %h", got_len, address));
    end else if (got_flit[0] != header(command | 2'd2, NODE, address)) begin
      fail($sformatf("ring answer header %h to address %h", got_flit[0], address));
    end else begin
      ok     = 1'b1;
      answer = {got_flit[1], got_flit[2]};
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data,
                           output logic [15:0] status);
    logic [31:0] answer;
    logic        ok;
    ring_access(2'd0, address, data, answer, ok);
    status = answer[15:0];
    if (ok && answer[31:16] != 16'h0 && answer[31:16] != answer[15:0])
      fail($sformatf("write answer to %h has %h in its first flit", address, answer[31:16]));
    if (ok && (answer[15:0] & 16'hFFFC) != 16'h0)
      fail($sformatf("write status %h to %h has bits beyond busy and error", answer[15:0], address));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    logic ok;
    ring_access(2'd1, address, 32'h0, value, ok);
  endtask

  // ==========================================================================
  // Split transactions
  // ==========================================================================

  logic [31:0] resp [4];

  // Poll REQ_STATUS until the open request closes; returns the outcome code
  task automatic wait_request(output int outcome);
    logic [31:0] status;
    int          polls;
    outcome = 0;
    polls   = 0;
    do begin
      reg_read(REG_REQ_STATUS, status);
      polls = polls + 1;
    end while (status[0] && polls < 600);
    if (status[0]) begin
      fail("request still open after 600 polls");
    end else begin
      case (status[3:1])
        3'b001:  outcome = OUT_DONE;
        3'b010:  outcome = OUT_ERROR;
        3'b100:  outcome = OUT_BUSY;
        default: fail($sformatf("REQ_STATUS %h closed without exactly one of done, error, busy", status));
      endcase
    end
  endtask

  task automatic read_responses(input int count);
    for (int k = 0; k < count; k++)
      reg_read(REG_RESP0 + 8'(k), resp[k]);
  endtask

  // Start a request; packet_status is the REQUEST write answer
  task automatic start_request(input logic [31:0] request, input logic [31:0] data,
                               input logic with_data, output logic [15:0] packet_status);
    logic [15:0] status;
    if (with_data) begin
      reg_write(REG_REQ_DATA, data, status);
      if (status != 16'h0)
        fail($sformatf("REQ_DATA write answered %h", status));
    end
    reg_write(REG_REQUEST, request, packet_status);
  endtask

  function automatic string outcome_name(input int outcome);
    case (outcome)
      OUT_DONE:  return "done";
      OUT_ERROR: return "error";
      OUT_BUSY:  return "busy";
      default:   return "none";
    endcase
  endfunction

  task automatic do_request(input logic [31:0] request, input logic [31:0] data,
                            input logic with_data, input int allowed, output int outcome);
    logic [15:0] packet_status;
    start_request(request, data, with_data, packet_status);
    if (packet_status != 16'h0) begin
      fail($sformatf("request %h refused in its packet with status %h", request, packet_status));
      outcome = 0;
    end else begin
      wait_request(outcome);
      if ((outcome & allowed) == 0)
        fail($sformatf("request %h ended %s", request, outcome_name(outcome)));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_begin();
    core_quiet  = 1'b1;
    junk_enable = 1'b1;
    rst_n       = 1'b0;
  endtask

  // Ports stay idle for a few edges after the release, so that numbering
  // restarts at a known sample whatever the synchronizer latency.
  task automatic core_reset_end(input int unsigned offset, input int unsigned length,
                                input int unsigned hold);
    junk_enable = 1'b0;
    rst_n       = 1'b1;
    repeat (8) @(posedge clk);
    seg_off[cur_seg] = offset;
    seg_len[cur_seg] = length;
    ref_next   = 0;
    fb_next    = 0;
    hold_at    = hold;
    frame_head = frame_tail;
    live_seen  = 1'b0;
    core_quiet = 1'b0;
  endtask

  task automatic ring_reset_begin();
    ring_rst_n    = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = 16'h0;
  endtask

  task automatic ring_reset_end();
    ring_rst_n = 1'b1;
  endtask

  // First accesses after a reset: each must complete exactly once
  task automatic first_access(input int kind, input int unsigned access_offset,
                              input logic [31:0] request, input logic [31:0] expect_value,
                              input logic [31:0] request_two, input logic [31:0] expect_two);
    logic [15:0] packet_status;
    logic [31:0] status;
    logic [31:0] answer;
    logic        got;
    int          outcome;
    int          tries;
    logic        accepted;

    repeat (access_offset > 1 ? access_offset - 1 : 0) @(posedge ring_clk);
    accepted = 1'b0;
    tries    = 0;
    while (!accepted && tries < 40) begin
      tries = tries + 1;
      send_flit[0] = header(2'd0, NODE, REG_REQUEST);
      send_flit[1] = request[31:16];
      send_flit[2] = request[15:0];
      ring_send(3);
      ring_receive(got);
      if (!got) begin
        // a packet taken while the node is still in reset vanishes whole
        if ((kind & 2) == 0 || access_offset >= 2 || tries > 1)
          fail($sformatf("access %0d ring cycles after the reset got no answer", access_offset));
        continue;
      end
      if (got_len != 3 || got_flit[0] != header(2'd2, NODE, REG_REQUEST) || got_flit[2] != 16'h0) begin
        fail($sformatf("first access after reset answered %h %h %h", got_flit[0], got_flit[1], got_flit[2]));
        break;
      end
      wait_request(outcome);
      if (outcome == OUT_DONE) begin
        accepted = 1'b1;
      end else if (outcome == OUT_ERROR && (kind & 1) != 0) begin
        // the ring side may still see the core reset
        repeat (4) @(posedge ring_clk);
      end else begin
        fail($sformatf("first access after reset ended %s", outcome_name(outcome)));
        break;
      end
    end
    if (!accepted) begin
      fail("first access after reset never completed");
      return;
    end
    read_responses(1);
    if (resp[0] != expect_value)
      fail($sformatf("first access after reset returned %h, model %h", resp[0], expect_value));
    reg_read(REG_REQ_STATUS, status);
    if (status[3:0] != 4'b0010)
      fail($sformatf("REQ_STATUS %h after the first access, done alone expected", status));

    do_request(request_two, 32'h0, 1'b0, OUT_DONE, outcome);
    if (outcome == OUT_DONE) begin
      read_responses(1);
      if (resp[0] != expect_two)
        fail($sformatf("second access after reset returned %h, model %h", resp[0], expect_two));
    end
  endtask

  // ==========================================================================
  // Script interpreter
  // ==========================================================================

  int unsigned pc;
  logic [31:0] shadow_table [256];
  logic        shadow_known [256];
  int unsigned burst_landed;
  int unsigned burst_busy;

  function automatic logic [31:0] next_word();
    logic [31:0] value;
    value = script[pc];
    pc    = pc + 1;
    return value;
  endfunction

  task automatic op_req(input logic [23:0] arg);
    logic [31:0] request;
    logic [31:0] data;
    int          allowed;
    int          count;
    int          outcome;
    logic [31:0] value [4];
    logic [31:0] mask  [4];
    request = next_word();
    data    = next_word();
    allowed = int'(next_word());
    count   = int'(arg[7:0]);
    for (int k = 0; k < count; k++) begin
      value[k] = next_word();
      mask[k]  = next_word();
    end
    do_request(request, data, arg[8], allowed, outcome);
    if (outcome == OUT_DONE && count > 0) begin
      read_responses(count);
      for (int k = 0; k < count; k++)
        if ((resp[k] & mask[k]) != value[k])
          fail($sformatf("request %h RESP%0d %h, model %h (mask %h)", request, k, resp[k], value[k], mask[k]));
    end
  endtask

  // Second request while the first is open. clk is held low meanwhile, so
  // that the core cannot answer the first before the second arrives.
  task automatic op_overlap(input logic [23:0] arg);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] value [4];
    logic [31:0] mask  [4];
    logic [31:0] request_now;
    logic [15:0] status_one;
    logic [15:0] status_two;
    int          count;
    int          outcome;
    first  = next_word();
    second = next_word();
    count  = int'(arg[7:0]);
    for (int k = 0; k < count; k++) begin
      value[k] = next_word();
      mask[k]  = next_word();
    end
    clk_pause = 1'b1;
    reg_write(REG_REQUEST, first, status_one);
    reg_write(REG_REQUEST, second, status_two);
    reg_read(REG_REQ_STATUS, request_now);
    clk_pause = 1'b0;
    if (status_one != 16'h0)
      fail($sformatf("first of two requests refused with %h", status_one));
    if (status_two != 16'h1)
      fail($sformatf("second request while the first is open answered %h, busy expected", status_two));
    if (request_now[3:0] != 4'b0001)
      fail($sformatf("REQ_STATUS %h while a request waits for the core, open alone expected", request_now));
    wait_request(outcome);
    if (outcome != OUT_DONE)
      fail($sformatf("request under a refused second ended %s", outcome_name(outcome)));
    reg_read(REG_REQUEST, request_now);
    if (request_now != first)
      fail($sformatf("REQUEST reads %h after a refused write, %h expected", request_now, first));
    read_responses(count);
    for (int k = 0; k < count; k++)
      if ((resp[k] & mask[k]) != value[k])
        fail($sformatf("request %h RESP%0d %h, model %h", first, k, resp[k], value[k]));
  endtask

  // Request that reaches the core a set number of clk edges after the last
  // frame pulse. clk is held while the ring carries it, so that the ring
  // transfer adds no uncertain number of core cycles.
  task automatic op_late(input logic [23:0] arg);
    logic [31:0] request;
    logic [31:0] data;
    logic [31:0] value [4];
    logic [31:0] mask  [4];
    logic [15:0] status;
    int          allowed;
    int          count;
    int          outcome;
    request = next_word();
    data    = next_word();
    allowed = int'(next_word());
    count   = int'(arg[7:0]);
    for (int k = 0; k < count; k++) begin
      value[k] = next_word();
      mask[k]  = next_word();
    end
    if (arg[8]) begin
      reg_write(REG_REQ_DATA, data, status);
      if (status != 16'h0)
        fail($sformatf("REQ_DATA write answered %h", status));
    end

    wait (frame_head == frame_tail);
    repeat (int'(arg[23:16])) @(posedge clk);
    clk_pause = 1'b1;
    reg_write(REG_REQUEST, request, status);
    clk_pause = 1'b0;
    if (status != 16'h0) begin
      fail($sformatf("late request %h refused in its packet with status %h", request, status));
      return;
    end

    wait_request(outcome);
    if ((outcome & allowed) == 0)
      fail($sformatf("late request %h ended %s", request, outcome_name(outcome)));
    if (outcome == OUT_DONE && count > 0) begin
      read_responses(count);
      for (int k = 0; k < count; k++)
        if ((resp[k] & mask[k]) != value[k])
          fail($sformatf("late request %h RESP%0d %h, model %h", request, k, resp[k], value[k]));
    end
  endtask

  task automatic op_reset(input logic [23:0] arg);
    int          kind;
    int          mode;
    logic        no_access;
    logic [31:0] pre_one;
    logic [31:0] pre_two;
    int unsigned offset_ps;
    int unsigned length_ns;
    int unsigned offset;
    int unsigned length;
    int unsigned access_offset;
    logic [31:0] request_one;
    logic [31:0] expect_one;
    logic [31:0] request_two;
    logic [31:0] expect_two;
    int unsigned hold;
    logic [15:0] status;
    int          outcome;

    kind          = int'(arg[1:0]);
    mode          = int'(arg[5:4]);
    no_access     = arg[8];
    pre_one       = next_word();
    pre_two       = next_word();
    offset_ps     = next_word();
    length_ns     = next_word();
    offset        = next_word();
    length        = next_word();
    access_offset = next_word();
    request_one   = next_word();
    expect_one    = next_word();
    request_two   = next_word();
    expect_two    = next_word();
    hold          = next_word();

    // the transfer that the reset lands in
    if (mode == 1) begin
      send_flit[0] = header(2'd0, NODE, REG_REQUEST);
      send_flit[1] = pre_one[31:16];
      send_flit[2] = pre_one[15:0];
      ring_send(3);
    end else if (mode == 2) begin
      send_flit[0] = header(2'd0, NODE, pre_one[7:0]);
      send_flit[1] = pre_two[31:16];
      send_flit[2] = pre_two[15:0];
      ring_send(3);
    end
    #(real'(offset_ps) / 1000.0);

    if ((kind & 1) != 0)
      core_reset_begin();
    if ((kind & 2) != 0)
      ring_reset_begin();

    if (mode == 3) begin
      // a request while the core is held in reset is answered with error
      #(real'(offset_ps) / 1000.0);
      do_request(pre_one, 32'h0, 1'b0, OUT_ERROR, outcome);
      reg_read(REG_STATUS, pre_one);
      if (!pre_one[16])
        fail($sformatf("STATUS %h during core reset lacks core_reset", pre_one));
    end
    #(real'(length_ns));

    if ((kind & 2) != 0)
      ring_reset_end();
    if ((kind & 1) != 0) begin
      fork
        core_reset_end(offset, length, hold);
      join_none
    end
    ring_flush();

    // a request cut by a core reset alone is closed, with error or done
    if (mode == 1 && kind == 1) begin
      reg_read(REG_REQ_STATUS, pre_one);
      if (pre_one[3:0] != 4'b0100 && pre_one[3:0] != 4'b0010)
        fail($sformatf("REQ_STATUS %h after a core reset cut a request", pre_one));
    end

    if (!no_access)
      first_access(kind, access_offset, request_one, expect_one, request_two, expect_two);
    wait (core_quiet == 1'b0);
    ring_flush();
  endtask

  // Ring reset that ends inside a packet: nothing may be forwarded or decoded
  task automatic op_alien(input logic [23:0] arg);
    int   count;
    int   release_at;
    count      = int'(arg[7:0]);
    release_at = int'(arg[15:8]);
    for (int k = 0; k < count; k++)
      send_flit[k] = 16'(next_word());
    @(posedge ring_clk);
    #1ns;
    ring_reset_begin();
    repeat (8 - release_at) @(posedge ring_clk);
    for (int k = 0; k < count; k++) begin
      @(posedge ring_clk);
      #1ns;
      ring_in_valid = 1'b1;
      ring_in_data  = send_flit[k];
      if (k == release_at - 1)
        ring_reset_end();
    end
    @(posedge ring_clk);
    #1ns;
    ring_in_valid = 1'b0;
    ring_in_data  = 16'h0;
    repeat (4) @(posedge ring_clk);
    if (pkt_head != pkt_tail || cur_len != 0)
      fail("flits forwarded after a ring reset that ended inside a packet");
    ring_flush();
  endtask

  task automatic op_packet(input logic [23:0] arg);
    int   count_in;
    int   count_out;
    logic got;
    logic [16:0] expect_flit [8];
    count_in  = int'(arg[7:0]);
    count_out = int'(arg[15:8]);
    for (int k = 0; k < count_in; k++)
      send_flit[k] = 16'(next_word());
    for (int k = 0; k < count_out; k++)
      expect_flit[k] = 17'(next_word());
    ring_send(count_in);
    ring_receive(got);
    if (count_out == 0) begin
      if (got)
        fail("a packet came back where none was expected");
    end else if (!got) begin
      fail("raw packet not forwarded");
    end else begin
      if (got_len != count_out)
        fail($sformatf("raw packet came back with %0d flits, %0d expected", got_len, count_out));
      for (int k = 0; k < count_out && k < 8; k++)
        if (!expect_flit[k][16] && got_flit[k] != expect_flit[k][15:0])
          fail($sformatf("raw packet flit %0d is %h, %h expected", k, got_flit[k], expect_flit[k][15:0]));
    end
  endtask

  task automatic op_measure(input logic [23:0] arg);
    real msps;
    if (arg[0]) begin
      measure_count = 0;
      measure_on    = 1'b1;
      $display("FIGURE traffic_start_ns %0d", $rtoi($realtime));
    end else begin
      measure_on = 1'b0;
      $display("FIGURE traffic_end_ns %0d", $rtoi($realtime));
      if (measure_count < 2) begin
        fail("no envelope output in the throughput window");
      end else begin
        msps = real'(measure_count) / (real'(measure_last - measure_first + 1) * clk_period_ns * 1.0e-3);
        $display("FIGURE envelope_msps %0.2f", msps);
        $display("note: %0d valid outputs in %0d cycles", measure_count, measure_last - measure_first + 1);
      end
    end
  endtask

  task automatic run_script();
    logic [31:0] op_word;
    logic [7:0]  op;
    logic [23:0] arg;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] expect_value;
    logic [15:0] status;
    int unsigned limit_ns;
    int          outcome;
    logic        running;

    pc      = 0;
    running = 1'b1;
    while (running) begin
      op_word = next_word();
      op      = op_word[31:24];
      arg     = op_word[23:0];
      case (op)
        OP_END: running = 1'b0;

        OP_SEGMENT: begin
          seg_off[cur_seg] = next_word();
          seg_len[cur_seg] = next_word();
        end

        OP_GAPS: begin
          ref_phase   = next_word();
          fb_phase    = next_word();
          long_every  = next_word();
          long_length = next_word();
          fb_lead     = 32'(arg);
          gaps_load   = 1'b1;
        end

        OP_HOLD: hold_at = next_word();

        OP_STALL: begin
          stall_from  = next_word();
          stall_until = stall_from + next_word();
        end

        OP_WAIT_HELD: wait (ref_next >= hold_at);

        OP_FRAME: begin
          value = next_word();
          if (ref_next > value)
            fail($sformatf("frame sample %0d already sent (next %0d)", value, ref_next));
          frame_at[frame_tail % 4] = value;
          frame_tail = frame_tail + 1;
        end

        OP_DELAY: begin
          value = next_word();
          #(real'(value));
        end

        OP_WRITE: begin
          value        = next_word();
          mask         = next_word();
          expect_value = next_word();
          reg_write(arg[7:0], value, status);
          if ((status & mask[15:0]) != expect_value[15:0])
            fail($sformatf("write %h to %h answered %h, %h expected", value, arg[7:0], status, expect_value[15:0]));
        end

        OP_READ: begin
          mask         = next_word();
          expect_value = next_word();
          reg_read(arg[7:0], value);
          if ((value & mask) != expect_value)
            fail($sformatf("register %h reads %h, model %h (mask %h)", arg[7:0], value, expect_value, mask));
        end

        OP_REQ: op_req(arg);

        OP_POLL: begin
          mask         = next_word();
          expect_value = next_word();
          limit_ns     = next_word();
          begin : poll_loop
            realtime start;
            start = $realtime;
            do begin
              reg_read(arg[7:0], value);
            end while ((value & mask) != expect_value && $realtime - start < real'(limit_ns));
            if ((value & mask) != expect_value)
              fail($sformatf("register %h still %h after %0d ns, waiting for %h under mask %h",
                             arg[7:0], value, limit_ns, expect_value, mask));
          end
        end

        OP_RESET: op_reset(arg);

        OP_PACKET: op_packet(arg);

        OP_FIGURE: begin
          if (arg == 0) begin
            reg_read(REG_ID, value);
            $display("FIGURE lanes %0d", value[7:0]);
          end else begin
            reg_read(REG_ITER_CYCLES, value);
            $display("FIGURE iteration_cycles %0d", value[15:0]);
            if (value[15:0] == 16'h0)
              fail("ITER_CYCLES reads 0 after an iteration");
          end
        end

        OP_MEASURE: op_measure(arg);

        OP_SHADOW: begin
          for (int k = 0; k < 256; k++) begin
            shadow_table[k] = next_word();
            shadow_known[k] = 1'b1;
          end
        end

        OP_TWRITE: begin
          value = next_word();
          do_request({RQ_TABLE_WRITE, 20'h0, arg[7:0]}, value, 1'b1, OUT_DONE | OUT_BUSY, outcome);
          if (outcome == OUT_DONE) begin
            shadow_table[arg[7:0]] = value;
            shadow_known[arg[7:0]] = 1'b1;
            burst_landed = burst_landed + 1;
          end else begin
            burst_busy = burst_busy + 1;
          end
        end

        OP_TREAD: begin
          do_request({RQ_TABLE_READ, 20'h0, arg[7:0]}, 32'h0, 1'b0, OUT_DONE, outcome);
          if (outcome == OUT_DONE) begin
            read_responses(1);
            if (!shadow_known[arg[7:0]])
              fail($sformatf("table entry %0d read back before it was known", arg[7:0]));
            else if (resp[0] != shadow_table[arg[7:0]])
              fail($sformatf("table entry %0d reads %h, %h written", arg[7:0], resp[0], shadow_table[arg[7:0]]));
          end
        end

        OP_ALIEN: op_alien(arg);

        OP_NOTE: begin
          $display("note: step %0d at %t, %0d errors, burst %0d landed %0d busy",
                   arg, $realtime, errors, burst_landed, burst_busy);
        end

        OP_OVERLAP: op_overlap(arg);

        OP_LATE: op_late(arg);

        default: begin
          fail($sformatf("unknown script operation %h at word %0d", op_word, pc - 1));
          running = 1'b0;
        end
      endcase
      if (errors > MAX_ERRORS)
        running = 1'b0;
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    string case_path;

    settings_ready = 1'b0;
    clk_pause      = 1'b0;
    errors         = 0;
    checked_samples = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.941;
    ring_trace = $test$plusargs("trace_ring");
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("watchdog_us=%f", watchdog_ns))
      watchdog_ns = 2000.0;
    watchdog_ns = watchdog_ns * 1000.0;

    // split the period into whole picoseconds
    clk_high_ns   = real'($rtoi(clk_period_ns * 500.0)) / 1000.0;
    clk_low_ns    = clk_period_ns - clk_high_ns;
    script_random = (seed * 32'h9E3779B9) ^ 32'h7F4A7C15;
    core_random   = (seed * 32'h85EBCA6B) ^ 32'h2C1B3C6D;
    repeat (4) void'(next_script_random());
    ring_phase_ns = real'(next_script_random() % 10000) / 1000.0;

    case_path = {"tests/cases/", test_name, "_script.hex"};
    for (int k = 0; k < SCRIPT_WORDS; k++)
      script[k] = 32'h0;
    $readmemh(case_path, script);
    $readmemh({"tests/cases/", test_name, "_env.hex"}, env_mem);
    $readmemh({"tests/cases/", test_name, "_ref.hex"}, ref_mem);
    $readmemh({"tests/cases/", test_name, "_fb.hex"}, fb_mem);
    if (script[0] === 32'h0 || $isunknown(script[0])) begin
      $display("ERROR: no script in %s", case_path);
      $display("BENCH FAIL");
      $finish;
    end
    $display("note: test %s, seed %0d, clk %0.3f ns, ring phase %0.3f ns",
             test_name, seed, clk_period_ns, ring_phase_ns);

    // bench state
    edge_count      = 0;
    hold_at         = 0;
    ref_phase       = 0;
    fb_phase        = 53125;
    long_every      = 0;
    long_length     = 0;
    fb_lead         = 1;
    stall_from      = 0;
    stall_until     = 0;
    gaps_load       = 1'b1;
    ref_next        = 0;
    fb_next         = 0;
    ref_acc         = 0;
    fb_acc          = 0;
    since_long      = 0;
    long_left       = 0;
    frame_head      = 0;
    frame_tail      = 0;
    frame_edge      = 0;
    quiet_seen      = 1'b1;
    skip_until      = 32'hFFFFFFFF;
    cur_seg         = 8'd0;
    measure_on      = 1'b0;
    measure_count   = 0;
    measure_first   = 0;
    measure_last    = 0;
    live_seen       = 1'b0;
    latency_printed = 1'b0;
    pkt_head        = 0;
    pkt_tail        = 0;
    cur_len         = 0;
    cur_time        = 0.0;
    node_delay      = 0;
    ring_watch      = 1'b0;
    burst_landed    = 0;
    burst_busy      = 0;
    for (int k = 0; k < 64; k++) begin
      tag_valid[k] = 1'b0;
      tag_seg[k]   = 8'd0;
      tag_s[k]     = 0;
    end
    for (int k = 0; k < SEGMENTS; k++) begin
      seg_off[k] = 0;
      seg_len[k] = 0;
    end
    for (int k = 0; k < 256; k++) begin
      shadow_table[k] = 32'h0;
      shadow_known[k] = 1'b0;
    end

    // both resets from time zero, ports idle
    core_quiet     = 1'b1;
    junk_enable    = 1'b0;
    rst_n          = 1'b0;
    ring_rst_n     = 1'b0;
    ring_in_valid  = 1'b0;
    ring_in_data   = 16'h0;
    ref_valid      = 1'b0;
    ref_i          = 16'h0;
    ref_q          = 16'h0;
    fb_valid       = 1'b0;
    fb_i           = 12'h0;
    fb_q           = 12'h0;
    env_frame_sync = 1'b0;
    settings_ready = 1'b1;

    #100ns;
    ring_rst_n = 1'b1;
    rst_n      = 1'b1;
    repeat (8) @(posedge clk);
    skip_until = edge_count + 8;
    core_quiet = 1'b0;
    repeat (4) @(posedge ring_clk);
    ring_watch = 1'b1;

    run_script();

    // let the last samples leave the pipeline
    hold_at = ref_next;
    repeat (LATENCY + 40) @(posedge clk);
    repeat (4) @(posedge ring_clk);

    $display("note: %0d live envelope samples compared, %0d script words, %0d errors",
             checked_samples, pc, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
