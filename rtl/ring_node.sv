// ------------------------------------------------------------------
// ring_node.sv
// Control ring node, framing, decode and answer in place
// ------------------------------------------------------------------

module ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [5:0]  ring_node_id,

    input  logic        ring_in_valid,
    input  logic [15:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [15:0] ring_out_data,

    output logic [7:0]  register_address,
    input  logic [31:0] register_read_data,
    output logic        register_write,
    output logic [31:0] register_write_data,
    input  logic        register_write_busy,
    input  logic        register_write_error
);

    localparam logic [1:0] HEADER    = 2'd0;
    localparam logic [1:0] DATA_HIGH = 2'd1;
    localparam logic [1:0] DATA_LOW  = 2'd2;
    localparam logic [1:0] OVERRUN   = 2'd3;

    // ==============================================================
    // Framing
    // ==============================================================

    // After reset nothing is decoded or forwarded until valid has been low
    // for a cycle, the last cycle of the reset included. A reset that ends
    // inside a packet then cannot turn a data flit into a header, while a
    // packet that starts in the first cycle after the reset is taken.
    logic       framed;
    logic [1:0] position;
    logic       forward;

    assign forward = framed & ring_in_valid;

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            framed   <= ~ring_in_valid;
            position <= HEADER;
        end else if (!ring_in_valid) begin
            framed   <= 1'b1;
            position <= HEADER;
        end else if (framed && position != OVERRUN) begin
            position <= position + 2'd1;
        end
    end

    // ==============================================================
    // Header decode
    // ==============================================================

    logic header_match;
    logic matched;
    logic read_access;

    assign header_match = ~ring_in_data[15] & (ring_in_data[13:8] == ring_node_id);

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            matched <= 1'b0;
        end else if (forward && position == HEADER) begin
            matched <= header_match;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (forward && position == HEADER) begin
            read_access      <= ring_in_data[14];
            register_address <= ring_in_data[7:0];
        end
    end

    // ==============================================================
    // Data flits
    // ==============================================================

    // Read data is taken whole with the first data flit so that both
    // halves come from one cycle.
    logic [15:0] write_high;
    logic [15:0] read_low;

    always_ff @(posedge ring_clk) begin
        if (forward && position == DATA_HIGH) begin
            write_high <= ring_in_data;
            read_low   <= register_read_data[15:0];
        end
    end

    assign register_write      = forward & matched & ~read_access & (position == DATA_LOW);
    assign register_write_data = {write_high, ring_in_data};

    // ==============================================================
    // Output register
    // ==============================================================

    logic [15:0] next_data;

    always_comb begin
        next_data = ring_in_data;
        case (position)
            HEADER: begin
                if (header_match) begin
                    next_data[15] = 1'b1;
                end
            end
            DATA_HIGH: begin
                if (matched) begin
                    next_data = read_access ? register_read_data[31:16] : 16'd0;
                end
            end
            DATA_LOW: begin
                if (matched) begin
                    next_data = read_access ? read_low : {14'd0, register_write_error, register_write_busy};
                end
            end
            default: begin
                next_data = ring_in_data;
            end
        endcase
    end

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 16'd0;
        end else begin
            ring_out_valid <= forward;
            ring_out_data  <= forward ? next_data : 16'd0;
        end
    end

endmodule
