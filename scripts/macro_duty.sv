// ------------------------------------------------------------------
// macro_duty.sv
// Workload enable and write counters
// ------------------------------------------------------------------

// Macro wrapper
module macro_duty_wrapper #(
    parameter bit GATED = 1'b0
) (
    input logic clk,
    input logic ce,
    input logic clock_enable
);

    longint cycles = 0;
    longint ce_cycles = 0;
    longint open_cycles = 0;

    always @(posedge clk) begin
        cycles++;
        if (ce === 1'b1)
            ce_cycles++;
        if (GATED && clock_enable === 1'b1)
            open_cycles++;
    end

    final begin
        if (GATED)
            $display("DUTY macro %m cycles %0d ce %0d clock_enable %0d", cycles, ce_cycles, open_cycles);
        else
            $display("DUTY macro %m cycles %0d ce %0d clock_enable absent", cycles, ce_cycles);
    end

endmodule

// Capture
module macro_duty_capture (
    input logic clk,
    input logic recording,
    input logic capturing
);

    longint cycles = 0;
    longint recording_cycles = 0;
    longint capturing_cycles = 0;

    always @(posedge clk) begin
        cycles++;
        if (recording === 1'b1)
            recording_cycles++;
        if (capturing === 1'b1)
            capturing_cycles++;
    end

    final $display("DUTY capture %m cycles %0d recording %0d capturing %0d", cycles, recording_cycles, capturing_cycles);

endmodule

// Sample fetch
module macro_duty_fetch (
    input logic clk,
    input logic active,
    input logic fetch_valid,
    input logic fetch_ready
);

    longint cycles = 0;
    longint active_cycles = 0;
    longint request_cycles = 0;
    longint grant_cycles = 0;

    always @(posedge clk) begin
        cycles++;
        if (active === 1'b1)
            active_cycles++;
        if (fetch_valid === 1'b1)
            request_cycles++;
        if (fetch_valid === 1'b1 && fetch_ready === 1'b1)
            grant_cycles++;
    end

    final $display("DUTY fetch %m cycles %0d active %0d fetch_valid %0d fetch_granted %0d", cycles, active_cycles, request_cycles, grant_cycles);

endmodule

// Shaping tables
module macro_duty_tables (
    input logic clk,
    input logic path_ce,
    input logic rewrite_we,
    input logic request_ready
);

    longint cycles = 0;
    longint path_cycles = 0;
    longint rewrite_cycles = 0;
    longint request_cycles = 0;

    always @(posedge clk) begin
        cycles++;
        if (path_ce === 1'b1)
            path_cycles++;
        if (rewrite_we === 1'b1)
            rewrite_cycles++;
        if (request_ready === 1'b1)
            request_cycles++;
    end

    final $display("DUTY tables %m cycles %0d path_ce %0d rewrite_we %0d request %0d", cycles, path_cycles, rewrite_cycles, request_cycles);

endmodule

// Register file writes
module macro_duty_regfile #(
    parameter int LANES = 3
) (
    input logic                 clk,
    input logic [LANES-1:0]     write_enable,
    input logic [LANES*5-1:0]   write_entry
);

    longint cycles = 0;
    longint any_cycles = 0;
    longint lane_cycles [LANES];
    longint entry_cycles [32];

    initial begin
        foreach (lane_cycles[lane])
            lane_cycles[lane] = 0;
        foreach (entry_cycles[entry])
            entry_cycles[entry] = 0;
    end

    // An entry counts once per cycle, however many lanes hit it
    always @(posedge clk) begin
        logic [31:0] hit;

        cycles++;
        hit = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (write_enable[lane] === 1'b1) begin
                lane_cycles[lane]++;
                hit[write_entry[lane*5 +: 5]] = 1'b1;
            end
        end
        if (hit != '0)
            any_cycles++;
        for (int entry = 0; entry < 32; entry++) begin
            if (hit[entry])
                entry_cycles[entry]++;
        end
    end

    final begin
        $display("DUTY regfile %m cycles %0d any_write %0d", cycles, any_cycles);
        for (int lane = 0; lane < LANES; lane++)
            $display("DUTY regfile_lane %0d writes %0d", lane, lane_cycles[lane]);
        for (int entry = 0; entry < 32; entry++)
            $display("DUTY regfile_entry %0d writes %0d", entry, entry_cycles[entry]);
    end

endmodule

// ==============================================================
// Binds
// ==============================================================

`ifdef WITH_CLOCK_ENABLE
bind sram_256x128 macro_duty_wrapper #(.GATED(1'b1)) u_macro_duty (.clk(clk), .ce(ce), .clock_enable(clock_enable));
bind sram_256x32 macro_duty_wrapper #(.GATED(1'b1)) u_macro_duty (.clk(clk), .ce(ce), .clock_enable(clock_enable));
`else
bind sram_256x128 macro_duty_wrapper u_macro_duty (.clk(clk), .ce(ce), .clock_enable(1'b0));
bind sram_256x32 macro_duty_wrapper u_macro_duty (.clk(clk), .ce(ce), .clock_enable(1'b0));
`endif

bind capture macro_duty_capture u_capture_duty (.clk(clk), .recording(recording), .capturing(capturing));
bind sample_fetch macro_duty_fetch u_fetch_duty (.clk(clk), .active(active), .fetch_valid(fetch_valid), .fetch_ready(fetch_ready));
bind shaping_tables macro_duty_tables u_tables_duty (.clk(clk), .path_ce(path_ce), .rewrite_we(rewrite_we), .request_ready(request_ready));
bind lane_regfile macro_duty_regfile #(.LANES(LANES)) u_regfile_duty (.clk(clk), .write_enable(write_enable), .write_entry(write_entry));
