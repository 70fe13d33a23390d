// ------------------------------------------------------------------
// ring_regs.sv
// Ring-domain configuration, status and request registers
// ------------------------------------------------------------------

module ring_regs #(
    parameter int LANES = 4
) (
    input  logic         ring_clk,
    input  logic         ring_rst_n,

    input  logic [7:0]   register_address,
    output logic [31:0]  register_read_data,
    input  logic         register_write,
    input  logic [31:0]  register_write_data,
    output logic         register_write_busy,
    output logic         register_write_error,

    input  logic         core_reset_seen,

    output logic         config_send,
    output logic [352:0] config_data,
    input  logic         config_busy,

    output logic         request_start,
    output logic [3:0]   request_op,
    output logic [7:0]   request_select,
    output logic [7:0]   request_address,
    output logic [31:0]  request_data,

    input  logic         answer_valid,
    input  logic         answer_done,
    input  logic         answer_error,
    input  logic         answer_busy,
    input  logic [127:0] answer_data,

    input  logic [47:0]  status_data
);

    localparam logic [7:0] ADDRESS_ID          = 8'h00;
    localparam logic [7:0] ADDRESS_CONTROL     = 8'h01;
    localparam logic [7:0] ADDRESS_ENV_DELAY   = 8'h02;
    localparam logic [7:0] ADDRESS_FB_DELAY    = 8'h03;
    localparam logic [7:0] ADDRESS_STEPS       = 8'h04;
    localparam logic [7:0] ADDRESS_TARGET_GAIN = 8'h05;
    localparam logic [7:0] ADDRESS_BASE_FIRST  = 8'h10;
    localparam logic [7:0] ADDRESS_BASE_LAST   = 8'h20;
    localparam logic [7:0] ADDRESS_REQUEST     = 8'h30;
    localparam logic [7:0] ADDRESS_REQ_DATA    = 8'h31;
    localparam logic [7:0] ADDRESS_REQ_STATUS  = 8'h32;
    localparam logic [7:0] ADDRESS_RESP_FIRST  = 8'h34;
    localparam logic [7:0] ADDRESS_RESP_LAST   = 8'h37;
    localparam logic [7:0] ADDRESS_STATUS      = 8'h40;
    localparam logic [7:0] ADDRESS_ITERATIONS  = 8'h41;
    localparam logic [7:0] ADDRESS_ITER_CYCLES = 8'h42;

    localparam logic [23:0] ID_UPPER = 24'h7E7A01;

    // ==============================================================
    // Address decode
    // ==============================================================

    logic       base_hit;
    logic [4:0] base_index;
    logic       resp_hit;
    logic [1:0] resp_index;
    logic       config_hit;
    logic       request_hit;
    logic       req_data_hit;
    logic       writable;

    assign base_hit     = (register_address >= ADDRESS_BASE_FIRST) && (register_address <= ADDRESS_BASE_LAST);
    assign base_index   = 5'(register_address - ADDRESS_BASE_FIRST);
    assign resp_hit     = (register_address >= ADDRESS_RESP_FIRST) && (register_address <= ADDRESS_RESP_LAST);
    assign resp_index   = register_address[1:0];
    assign request_hit  = (register_address == ADDRESS_REQUEST);
    assign req_data_hit = (register_address == ADDRESS_REQ_DATA);

    assign config_hit = base_hit
                      | (register_address == ADDRESS_CONTROL)
                      | (register_address == ADDRESS_ENV_DELAY)
                      | (register_address == ADDRESS_FB_DELAY)
                      | (register_address == ADDRESS_STEPS)
                      | (register_address == ADDRESS_TARGET_GAIN);

    assign writable = config_hit | request_hit | req_data_hit;

    // ==============================================================
    // Configuration registers
    // ==============================================================

    logic [2:0]  control;
    logic [13:0] env_delay;
    logic [15:0] fb_delay;
    logic [31:0] steps;
    logic [15:0] target_gain;
    logic [15:0] base [17];

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            control     <= 3'd0;
            env_delay   <= 14'd0;
            fb_delay    <= 16'd4096;
            steps       <= 32'd0;
            target_gain <= 16'd16384;
        end else if (register_write) begin
            case (register_address)
                ADDRESS_CONTROL:     control     <= register_write_data[2:0];
                ADDRESS_ENV_DELAY:   env_delay   <= register_write_data[13:0];
                ADDRESS_FB_DELAY:    fb_delay    <= register_write_data[15:0];
                ADDRESS_STEPS:       steps       <= register_write_data;
                ADDRESS_TARGET_GAIN: target_gain <= register_write_data[15:0];
                default: ;
            endcase
        end
    end

    always_ff @(posedge ring_clk) begin
        for (int k = 0; k < 17; k++) begin
            if (!ring_rst_n) begin
                base[k] <= 16'd0;
            end else if (register_write && base_hit && base_index == 5'(k)) begin
                base[k] <= register_write_data[15:0];
            end
        end
    end

    always_comb begin
        config_data[2:0]     = control;
        config_data[16:3]    = env_delay;
        config_data[32:17]   = fb_delay;
        config_data[64:33]   = steps;
        config_data[80:65]   = target_gain;
        for (int k = 0; k < 17; k++) begin
            config_data[81 + 16 * k +: 16] = base[k];
        end
    end

    // ==============================================================
    // Configuration transfer
    // ==============================================================

    // The core reset marks the bundle dirty, so that the whole
    // configuration is sent again as soon as the core runs.
    logic config_dirty;

    assign config_send = config_dirty & ~core_reset_seen & ~config_busy;

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            config_dirty <= 1'b0;
        end else if (core_reset_seen || (register_write && config_hit)) begin
            config_dirty <= 1'b1;
        end else if (config_send) begin
            config_dirty <= 1'b0;
        end
    end

    // ==============================================================
    // Split transactions
    // ==============================================================

    logic [31:0]  req_data;
    logic         request_open;
    logic         request_done;
    logic         request_error;
    logic         request_busy;
    logic [127:0] response;
    logic         request_taken;

    assign request_taken = register_write & request_hit & ~request_open;

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            req_data        <= 32'd0;
            request_op      <= 4'd0;
            request_select  <= 8'd0;
            request_address <= 8'd0;
        end else if (register_write && req_data_hit) begin
            req_data <= register_write_data;
        end else if (request_taken) begin
            request_op      <= register_write_data[31:28];
            request_select  <= register_write_data[23:16];
            request_address <= register_write_data[7:0];
        end
    end

    // REQ_DATA may be rewritten while a request is open, so the request
    // carries its own copy across.
    always_ff @(posedge ring_clk) begin
        if (request_taken) begin
            request_data <= req_data;
        end
    end

    assign request_start = request_taken & ~core_reset_seen;

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            request_open  <= 1'b0;
            request_done  <= 1'b0;
            request_error <= 1'b0;
            request_busy  <= 1'b0;
        end else if (request_taken) begin
            request_open  <= ~core_reset_seen;
            request_done  <= 1'b0;
            request_error <= core_reset_seen;
            request_busy  <= 1'b0;
        end else if (request_open && core_reset_seen) begin
            request_open  <= 1'b0;
            request_error <= 1'b1;
        end else if (request_open && answer_valid) begin
            request_open  <= 1'b0;
            request_done  <= answer_done;
            request_error <= answer_error;
            request_busy  <= answer_busy;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            response <= 128'd0;
        end else if (request_open && !core_reset_seen && answer_valid) begin
            response <= answer_data;
        end
    end

    // ==============================================================
    // Write status
    // ==============================================================

    assign register_write_busy  = request_hit & request_open;
    assign register_write_error = ~writable;

    // ==============================================================
    // Read multiplexer
    // ==============================================================

    always_comb begin
        register_read_data = 32'd0;
        if (base_hit) begin
            register_read_data[15:0] = base[base_index];
        end else if (resp_hit) begin
            register_read_data = response[32 * resp_index +: 32];
        end else begin
            case (register_address)
                ADDRESS_ID:          register_read_data = {ID_UPPER, 8'(LANES)};
                ADDRESS_CONTROL:     register_read_data[2:0] = control;
                ADDRESS_ENV_DELAY:   register_read_data[13:0] = env_delay;
                ADDRESS_FB_DELAY:    register_read_data[15:0] = fb_delay;
                ADDRESS_STEPS:       register_read_data = steps;
                ADDRESS_TARGET_GAIN: register_read_data[15:0] = target_gain;
                ADDRESS_REQUEST:     register_read_data = {request_op, 4'd0, request_select, 8'd0, request_address};
                ADDRESS_REQ_DATA:    register_read_data = req_data;
                ADDRESS_REQ_STATUS:  register_read_data[3:0] = {request_busy, request_error, request_done, request_open};
                ADDRESS_STATUS:      register_read_data[16:0] = {core_reset_seen, status_data[15:0]};
                ADDRESS_ITERATIONS:  register_read_data[15:0] = status_data[31:16];
                ADDRESS_ITER_CYCLES: register_read_data[15:0] = status_data[47:32];
                default:             register_read_data = 32'd0;
            endcase
        end
    end

endmodule
