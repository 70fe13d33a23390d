// ------------------------------------------------------------------
// core_requests.sv
// Core request agent, configuration copy and status return
// ------------------------------------------------------------------

module core_requests (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,

    // Ring side, on ring_clk
    output logic         core_reset_seen,
    input  logic         config_send,
    input  logic [352:0] config_data,
    output logic         config_busy,
    input  logic         request_start,
    input  logic [3:0]   request_op,
    input  logic [7:0]   request_select,
    input  logic [7:0]   request_address,
    input  logic [31:0]  request_data,
    output logic         answer_valid,
    output logic         answer_done,
    output logic         answer_error,
    output logic         answer_busy,
    output logic [127:0] answer_data,
    output logic [47:0]  status_data,

    // Core copy of the configuration
    output logic         cfg_frame_align,
    output logic         cfg_adapt_enable,
    output logic         cfg_seed,
    output logic [13:0]  cfg_env_delay,
    output logic [15:0]  cfg_fb_delay,
    output logic [31:0]  cfg_steps,
    output logic [15:0]  cfg_target_gain,
    output logic [271:0] cfg_base,

    // Core status
    input  logic         capturing,
    input  logic         adapting,
    input  logic         pending,
    input  logic         live,
    input  logic         trigger_held,
    input  logic         capture_done,
    input  logic         active_set,
    input  logic         capture_error,
    input  logic [7:0]   dropped,
    input  logic [15:0]  iterations,
    input  logic [15:0]  iteration_cycles,

    // Capture and sequencer controls
    output logic         trigger,
    output logic         withdraw,
    output logic         mark_request,
    input  logic         mark_done,
    output logic         shadow_claim,

    // Shadow table
    output logic         table_request_valid,
    output logic         table_request_we,
    output logic [7:0]   table_request_addr,
    output logic [31:0]  table_request_wdata,
    input  logic         table_request_ready,
    input  logic         table_response_valid,
    input  logic [31:0]  table_response_rdata,

    // Capture readback
    output logic         ring_read_valid,
    output logic [2:0]   ring_read_macro,
    output logic [7:0]   ring_read_addr,
    input  logic         ring_read_ready,
    input  logic         ring_read_rvalid,
    input  logic [127:0] ring_read_rdata,

    // Register file readback
    output logic         regfile_read_valid,
    output logic [4:0]   regfile_read_entry,
    input  logic         regfile_read_rvalid,
    input  logic [31:0]  regfile_read_data
);

    localparam logic [3:0] OP_TRIGGER      = 4'd1;
    localparam logic [3:0] OP_MARK_PENDING = 4'd2;
    localparam logic [3:0] OP_WITHDRAW     = 4'd3;
    localparam logic [3:0] OP_TABLE_WRITE  = 4'd4;
    localparam logic [3:0] OP_TABLE_READ   = 4'd5;
    localparam logic [3:0] OP_CAPTURE_READ = 4'd6;
    localparam logic [3:0] OP_REGFILE_READ = 4'd7;

    localparam logic [15:0] FB_DELAY_MIN = 16'd3073;
    localparam logic [15:0] FB_DELAY_MAX = 16'd64512;

    localparam logic [352:0] CONFIG_RESET = {272'd0, 16'd16384, 32'd0, 16'd4096, 14'd0, 3'd0};

    // ==============================================================
    // Reset views
    // ==============================================================

    // Each side watches the other's synchronized reset. A reset level
    // changes at least one source cycle before the toggles that it clears
    // or releases, so a receiver never sees such a toggle change ahead of
    // the reset that caused it.
    logic core_running_ring;
    logic ring_running;

    sync_2ff u_core_reset_sync (
        .clk   (ring_clk),
        .rst_n (1'b1),
        .d     (rst_n),
        .q     (core_running_ring)
    );

    sync_2ff u_ring_reset_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (ring_rst_n),
        .q     (ring_running)
    );

    assign core_reset_seen = ~core_running_ring;

    // ==============================================================
    // Configuration crossing
    // ==============================================================

    logic [352:0] config_copy;

    cdc_bundle #(
        .WIDTH       (353),
        .RESET_VALUE (CONFIG_RESET)
    ) u_config_crossing (
        .source_clk               (ring_clk),
        .source_rst_n             (ring_rst_n),
        .source_destination_reset (core_reset_seen),
        .source_send              (config_send),
        .source_data              (config_data),
        .source_busy              (config_busy),
        .source_held              (),
        .destination_clk          (clk),
        .destination_rst_n        (rst_n),
        .destination_source_reset (~ring_running),
        .destination_data         (config_copy)
    );

    assign cfg_frame_align  = config_copy[0];
    assign cfg_adapt_enable = config_copy[1];
    assign cfg_seed         = config_copy[2];
    assign cfg_env_delay    = config_copy[16:3];
    assign cfg_steps        = config_copy[64:33];
    assign cfg_target_gain  = config_copy[80:65];
    assign cfg_base         = config_copy[352:81];

    always_comb begin
        if (config_copy[32:17] < FB_DELAY_MIN) begin
            cfg_fb_delay = FB_DELAY_MIN;
        end else if (config_copy[32:17] > FB_DELAY_MAX) begin
            cfg_fb_delay = FB_DELAY_MAX;
        end else begin
            cfg_fb_delay = config_copy[32:17];
        end
    end

    // ==============================================================
    // Status crossing
    // ==============================================================

    logic [47:0] status_word;
    logic [47:0] status_held;
    logic        status_busy;
    logic        status_resend;
    logic        status_send;

    assign status_word = {iteration_cycles,
                          iterations,
                          dropped,
                          capture_error,
                          active_set,
                          capture_done,
                          trigger_held,
                          live,
                          pending,
                          adapting,
                          capturing};

    assign status_send = ring_running & ~status_busy & (status_resend | (status_word != status_held));

    // Resend after a ring reset, which clears the ring copy
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            status_resend <= 1'b1;
        end else if (!ring_running) begin
            status_resend <= 1'b1;
        end else if (status_send) begin
            status_resend <= 1'b0;
        end
    end

    cdc_bundle #(
        .WIDTH (48)
    ) u_status_crossing (
        .source_clk               (clk),
        .source_rst_n             (rst_n),
        .source_destination_reset (~ring_running),
        .source_send              (status_send),
        .source_data              (status_word),
        .source_busy              (status_busy),
        .source_held              (status_held),
        .destination_clk          (ring_clk),
        .destination_rst_n        (ring_rst_n),
        .destination_source_reset (core_reset_seen),
        .destination_data         (status_data)
    );

    // ==============================================================
    // Request and answer crossings
    // ==============================================================

    logic request_pulse;
    logic answer_send;

    cdc_toggle u_request_crossing (
        .source_clk               (ring_clk),
        .source_rst_n             (ring_rst_n),
        .source_pulse             (request_start),
        .destination_clk          (clk),
        .destination_rst_n        (rst_n),
        .destination_source_reset (~ring_running),
        .destination_pulse        (request_pulse)
    );

    cdc_toggle u_answer_crossing (
        .source_clk               (clk),
        .source_rst_n             (rst_n),
        .source_pulse             (answer_send),
        .destination_clk          (ring_clk),
        .destination_rst_n        (ring_rst_n),
        .destination_source_reset (core_reset_seen),
        .destination_pulse        (answer_valid)
    );

    // ==============================================================
    // Request intake
    // ==============================================================

    typedef enum logic [2:0] {
        IDLE,
        DECODE,
        TABLE_ACCESS,
        TABLE_RESPONSE,
        CAPTURE_ACCESS,
        CAPTURE_RESPONSE,
        REGFILE_ACCESS,
        MARK_WAIT
    } state_t;

    state_t state;

    logic        request_waiting;
    logic        answer_dropped;
    logic [3:0]  op;
    logic [7:0]  select;
    logic [7:0]  address;
    logic [31:0] data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_waiting <= 1'b0;
        end else if (!ring_running) begin
            request_waiting <= 1'b0;
        end else if (request_pulse) begin
            request_waiting <= 1'b1;
        end else if (state == IDLE) begin
            request_waiting <= 1'b0;
        end
    end

    // The ring side holds the request word while the request is open.
    // It is copied here so that a ring reset cannot change it under a
    // running access. The fields that reach the resource ports are reset
    // to keep those ports known before the first request.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            op      <= 4'd0;
            select  <= 8'd0;
            address <= 8'd0;
        end else if (state == IDLE && request_waiting) begin
            op      <= request_op;
            select  <= request_select;
            address <= request_address;
        end
    end

    always_ff @(posedge clk) begin
        if (state == IDLE && request_waiting) begin
            data <= request_data;
        end
    end

    // An answer to a request that saw the ring reset is not sent, because
    // the ring side has forgotten the request.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            answer_dropped <= 1'b0;
        end else if (!ring_running) begin
            answer_dropped <= 1'b1;
        end else if (state == IDLE && request_waiting) begin
            answer_dropped <= 1'b0;
        end
    end

    // ==============================================================
    // Request execution
    // ==============================================================

    logic         shadow_locked;
    logic         finish;
    logic         finish_done;
    logic         finish_error;
    logic         finish_busy;
    logic [127:0] finish_data;

    // The shadow table waits as a pending set, is being rewritten, or
    // may be rewritten by the iteration of an armed or recording capture.
    // A held trigger arms when the iteration before it ends.
    assign shadow_locked = adapting | pending | (cfg_adapt_enable & capturing);

    always_comb begin
        finish       = 1'b0;
        finish_done  = 1'b0;
        finish_error = 1'b0;
        finish_busy  = 1'b0;
        finish_data  = 128'd0;
        case (state)
            DECODE: begin
                case (op)
                    OP_TRIGGER,
                    OP_WITHDRAW: begin
                        finish      = 1'b1;
                        finish_done = 1'b1;
                    end
                    OP_MARK_PENDING,
                    OP_TABLE_WRITE: begin
                        finish      = shadow_locked;
                        finish_busy = shadow_locked;
                    end
                    OP_TABLE_READ,
                    OP_REGFILE_READ: begin
                        finish      = adapting;
                        finish_busy = adapting;
                    end
                    OP_CAPTURE_READ: begin
                        finish       = (select > 8'd4);
                        finish_error = (select > 8'd4);
                    end
                    default: begin
                        finish       = 1'b1;
                        finish_error = 1'b1;
                    end
                endcase
            end
            TABLE_RESPONSE: begin
                finish      = table_request_we | table_response_valid;
                finish_done = finish;
                finish_data = table_request_we ? 128'd0 : {96'd0, table_response_rdata};
            end
            CAPTURE_RESPONSE: begin
                finish      = ring_read_rvalid;
                finish_done = finish;
                finish_data = ring_read_rdata;
            end
            REGFILE_ACCESS: begin
                finish      = regfile_read_rvalid;
                finish_done = finish;
                finish_data = {96'd0, regfile_read_data};
            end
            MARK_WAIT: begin
                finish      = mark_done;
                finish_done = finish;
            end
            default: begin
                finish = 1'b0;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else if (finish) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (request_waiting) begin
                        state <= DECODE;
                    end
                end
                DECODE: begin
                    case (op)
                        OP_MARK_PENDING: state <= MARK_WAIT;
                        OP_TABLE_WRITE:  state <= TABLE_ACCESS;
                        OP_TABLE_READ:   state <= TABLE_ACCESS;
                        OP_CAPTURE_READ: state <= CAPTURE_ACCESS;
                        OP_REGFILE_READ: state <= REGFILE_ACCESS;
                        default:         state <= IDLE;
                    endcase
                end
                TABLE_ACCESS: begin
                    if (table_request_ready) begin
                        state <= TABLE_RESPONSE;
                    end
                end
                CAPTURE_ACCESS: begin
                    if (ring_read_ready) begin
                        state <= CAPTURE_RESPONSE;
                    end
                end
                default: begin
                    state <= state;
                end
            endcase
        end
    end

    // Pulses to capture and sequencer
    logic starting;
    assign starting = (state == DECODE) & ~finish_busy & ~finish_error;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            trigger      <= 1'b0;
            withdraw     <= 1'b0;
            mark_request <= 1'b0;
        end else begin
            trigger      <= starting & (op == OP_TRIGGER);
            withdraw     <= starting & (op == OP_WITHDRAW);
            mark_request <= starting & (op == OP_MARK_PENDING);
        end
    end

    // A write or mark taken while a capture is on its way keeps the
    // shadow table for the ring, so that capture starts no iteration
    assign shadow_claim = starting & (op == OP_TABLE_WRITE || op == OP_MARK_PENDING);

    // Access requests are held until taken
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            table_request_valid <= 1'b0;
            ring_read_valid     <= 1'b0;
            regfile_read_valid  <= 1'b0;
        end else begin
            if (starting && (op == OP_TABLE_WRITE || op == OP_TABLE_READ)) begin
                table_request_valid <= 1'b1;
            end else if (table_request_ready) begin
                table_request_valid <= 1'b0;
            end

            if (starting && op == OP_CAPTURE_READ) begin
                ring_read_valid <= 1'b1;
            end else if (ring_read_ready) begin
                ring_read_valid <= 1'b0;
            end

            if (starting && op == OP_REGFILE_READ) begin
                regfile_read_valid <= 1'b1;
            end else if (regfile_read_rvalid) begin
                regfile_read_valid <= 1'b0;
            end
        end
    end

    assign table_request_we    = (op == OP_TABLE_WRITE);
    assign table_request_addr  = address;
    assign table_request_wdata = data;
    assign ring_read_macro     = select[2:0];
    assign ring_read_addr      = address;
    assign regfile_read_entry  = address[4:0];

    // ==============================================================
    // Answer
    // ==============================================================

    assign answer_send = finish & ~answer_dropped & ring_running;

    always_ff @(posedge clk) begin
        if (finish) begin
            answer_done  <= finish_done;
            answer_error <= finish_error;
            answer_busy  <= finish_busy;
            answer_data  <= finish_data;
        end
    end

endmodule
