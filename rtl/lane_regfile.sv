// -----------------------------------------------------------------------------
// lane_regfile.sv
// Lane register file, 32 x 32 flip-flops with bypass
// -----------------------------------------------------------------------------

module lane_regfile #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // two read ports a lane
  input  logic [LANES*5-1:0]  read_entry_a,
  input  logic [LANES*5-1:0]  read_entry_b,
  output logic [LANES*32-1:0] read_data_a,
  output logic [LANES*32-1:0] read_data_b,

  // one write port a lane
  input  logic [LANES-1:0]    write_enable,
  input  logic [LANES*5-1:0]  write_entry,
  input  logic [LANES*32-1:0] write_data
);

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  // Checks start at the first reset, because flops power up at random
  // values. The initial value serves simulation only, and synthesis
  // removes the flag.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  logic [31:0] stored [32];

  for (genvar index = 0; index < 32; index++) begin : gen_entry
    logic [LANES-1:0] hit;
    logic [LANES-1:0] winner;
    logic [31:0]      next;
    logic [31:0]      value;

    // Highest lane wins a shared entry
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        hit[lane] = write_enable[lane] && write_entry[lane*5 +: 5] == 5'(index);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        winner[lane] = hit[lane];
        for (int higher = lane + 1; higher < LANES; higher++) begin
          if (hit[higher]) begin
            winner[lane] = 1'b0;
          end
        end
      end
      next = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        next = next | (write_data[lane*32 +: 32] & {32{winner[lane]}});
      end
    end

    // Entries keep their contents through reset, so the gate opens on
    // a write hit alone and takes no reset term
    logic entry_clock;

    clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (hit != '0),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= next;
    end

    assign stored[index] = value;

    // An entry changes only on the edge that ends a write hit to it
    logic [31:0] value_before;
    logic        written;

    always @(posedge clk) begin
      if (reset_seen && !written)
        entry_kept : assert (value === value_before);
      value_before <= value;
      written      <= hit != '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read ports with bypass from every write port
  // ---------------------------------------------------------------------------

  // Reads are one-hot AND-OR selects rather than mux trees, which is both
  // smaller and shallower in the mapped netlist.
  for (genvar port = 0; port < LANES; port++) begin : gen_read
    logic [4:0]       entry_a;
    logic [4:0]       entry_b;
    logic [LANES-1:0] bypass_a;
    logic [LANES-1:0] bypass_b;
    logic [31:0]      data_a;
    logic [31:0]      data_b;

    assign entry_a = read_entry_a[port*5 +: 5];
    assign entry_b = read_entry_b[port*5 +: 5];

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        bypass_a[lane] = write_enable[lane] && write_entry[lane*5 +: 5] == entry_a;
        bypass_b[lane] = write_enable[lane] && write_entry[lane*5 +: 5] == entry_b;
      end

      data_a = '0;
      data_b = '0;
      for (int index = 0; index < 32; index++) begin
        data_a = data_a | (stored[index] & {32{entry_a == 5'(index)}});
        data_b = data_b | (stored[index] & {32{entry_b == 5'(index)}});
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (bypass_a[lane]) begin
          data_a = write_data[lane*32 +: 32];
        end
        if (bypass_b[lane]) begin
          data_b = write_data[lane*32 +: 32];
        end
      end
    end

    assign read_data_a[port*32 +: 32] = data_a;
    assign read_data_b[port*32 +: 32] = data_b;
  end

  // ---------------------------------------------------------------------------
  // Write collisions
  // ---------------------------------------------------------------------------

  // Icarus rejects concurrent assertions, so the check is an immediate
  // assertion in a plain always block, which all three tools accept.
  for (genvar first = 0; first < LANES; first++) begin : gen_collision
    for (genvar second = first + 1; second < LANES; second++) begin : gen_pair
      always @(posedge clk) begin
        if (rst_n && reset_seen) begin
          assert (!(write_enable[first] && write_enable[second]
                    && write_entry[first*5 +: 5] == write_entry[second*5 +: 5]));
        end
      end
    end
  end

endmodule
