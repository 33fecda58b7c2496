// Two-entry input buffer of one geometry lane with a registered ready.
module lane_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         open,          // clear done and configuration copied
  input  logic         lane_valid,
  input  logic [103:0] lane_data,
  output logic         lane_ready,
  output logic         head_valid,
  output logic [103:0] head_data,
  input  logic         head_take
);

  logic         took;                 // ready was high in the last cycle
  logic         valid_in;             // lane_valid of the last cycle
  logic [103:0] landing_data;
  logic         landing_held;
  logic         landing_valid;
  logic         spare_valid;
  logic [103:0] spare_data;
  logic         spare_next;
  logic         spare_load;
  logic         landing_gclk;
  logic         spare_gclk;

  // PORT CAPTURE
  // The port goes straight into flops. lane_valid is qualified one cycle
  // later by the ready it met, so neither capture flop has a reset term.
  clock_gate u_landing_gate (
    .clk     (clk),
    .en      (lane_ready),
    .test_en (scan_en),
    .gclk    (landing_gclk)
  );

  always_ff @(posedge landing_gclk) begin
    landing_data <= lane_data;
  end

  always_ff @(posedge clk) begin
    valid_in <= lane_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      took <= 1'b0;
    end else begin
      took <= lane_ready;
    end
  end

  assign landing_valid = (valid_in & took) | landing_held;

  // HEAD SELECT
  // The spare entry is always older than the landing entry.
  assign head_valid = spare_valid | landing_valid;
  assign head_data  = spare_valid ? spare_data : landing_data;

  // SPARE ENTRY
  // The landing entry must be empty before every edge at which ready is
  // high, so a record that is not taken moves into the spare entry.
  always_comb begin
    if (spare_valid) begin
      spare_next = landing_valid | ~head_take;
      spare_load = landing_valid & head_take;
    end else begin
      spare_next = landing_valid & ~head_take;
      spare_load = landing_valid & ~head_take;
    end
  end

  clock_gate u_spare_gate (
    .clk     (clk),
    .en      (spare_load),
    .test_en (scan_en),
    .gclk    (spare_gclk)
  );

  always_ff @(posedge spare_gclk) begin
    spare_data <= landing_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid  <= 1'b0;
      landing_held <= 1'b0;
      lane_ready   <= 1'b0;
    end else begin
      spare_valid  <= spare_next;
      landing_held <= spare_valid & landing_valid & ~head_take;
      lane_ready   <= open & ~spare_next;
    end
  end

endmodule
