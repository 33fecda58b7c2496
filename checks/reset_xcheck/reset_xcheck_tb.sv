`timescale 1ps/10fs
module reset_xcheck_tb;

  localparam realtime RCLK_HALF = 454.55;
  localparam realtime CFG_HALF = 2500.0;
  localparam realtime RESET_TIME = 20000.0;   // 22 rclk and 4 cfg_clk cycles
  localparam int SYNC_EDGES = 2;              // stages of each reset synchronizer
  localparam int CHECK_CYCLES = 120;

  // CLOCKS AND STATIC INPUTS
  logic rclk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #(RCLK_HALF) rclk = ~rclk;
  always #(CFG_HALF) cfg_clk = ~cfg_clk;

  // CONTROL OUTPUTS
  logic [3:0] lane_ready;
  logic [5:0] eng_rec_valid;
  logic       ret_valid;
  logic       reg_ack;

  // Data outputs are left open, because they carry meaning only with their valid.
  popayan_pd dut (
    .rclk           (rclk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .shift_clk0     (1'b0),
    .shift_clk1     (1'b0),
    .shift_clk2     (1'b0),
    .shift_clk3     (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (),
    .lane0_valid    (1'b0),
    .lane0_ready    (lane_ready[0]),
    .lane0_data     (104'd0),
    .lane1_valid    (1'b0),
    .lane1_ready    (lane_ready[1]),
    .lane1_data     (104'd0),
    .lane2_valid    (1'b0),
    .lane2_ready    (lane_ready[2]),
    .lane2_data     (104'd0),
    .lane3_valid    (1'b0),
    .lane3_ready    (lane_ready[3]),
    .lane3_data     (104'd0),
    .eng0_rec_valid (eng_rec_valid[0]),
    .eng0_rec_data  (),
    .eng0_credit    (1'b0),
    .eng0_rel_valid (1'b0),
    .eng0_rel_batch (9'd0),
    .eng1_rec_valid (eng_rec_valid[1]),
    .eng1_rec_data  (),
    .eng1_credit    (1'b0),
    .eng1_rel_valid (1'b0),
    .eng1_rel_batch (9'd0),
    .eng2_rec_valid (eng_rec_valid[2]),
    .eng2_rec_data  (),
    .eng2_credit    (1'b0),
    .eng2_rel_valid (1'b0),
    .eng2_rel_batch (9'd0),
    .eng3_rec_valid (eng_rec_valid[3]),
    .eng3_rec_data  (),
    .eng3_credit    (1'b0),
    .eng3_rel_valid (1'b0),
    .eng3_rel_batch (9'd0),
    .eng4_rec_valid (eng_rec_valid[4]),
    .eng4_rec_data  (),
    .eng4_credit    (1'b0),
    .eng4_rel_valid (1'b0),
    .eng4_rel_batch (9'd0),
    .eng5_rec_valid (eng_rec_valid[5]),
    .eng5_rec_data  (),
    .eng5_credit    (1'b0),
    .eng5_rel_valid (1'b0),
    .eng5_rel_batch (9'd0),
    .ret_valid      (ret_valid),
    .ret_batch      (),
    .reg_req        (1'b0),
    .reg_we         (1'b0),
    .reg_addr       (6'd0),
    .reg_wdata      (32'd0),
    .reg_ack        (reg_ack),
    .reg_rdata      ()
  );

  wire [10:0] rclk_outputs = {ret_valid, eng_rec_valid, lane_ready};

  function automatic string rclk_names(logic [10:0] value, bit unknown_only);
    string names = "";
    for (int k = 0; k < 11; k++) begin
      if (unknown_only ? $isunknown(value[k]) : value[k] !== 1'b0) begin
        if (k < 4) names = {names, $sformatf(" lane%0d_ready=%b", k, value[k])};
        else if (k < 10) names = {names, $sformatf(" eng%0d_rec_valid=%b", k - 4, value[k])};
        else names = {names, $sformatf(" ret_valid=%b", value[k])};
      end
    end
    return names;
  endfunction

  // Only the first few unknowns are reported, and every one is counted.
  localparam int REPORTED = 8;
  int errors = 0;
  int rclk_checked = 0;
  int cfg_checked = 0;
  int ready_cycle = 0;                        // first checked cycle with every lane ready

  // RESET
  initial begin
    #(RESET_TIME);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  end

  // LOW IN RESET
  // Sampled just before the release, when every synchronous reset has had several edges
  // of its clock to act.
  initial begin
    $timeformat(-12, 2, " ps", 0);
    #(RESET_TIME - 100.0);
    if (rclk_outputs !== '0) begin
      errors++;
      $error("reset xcheck: in reset at %0t:%s", $realtime, rclk_names(rclk_outputs, 1'b0));
    end
    if (reg_ack !== 1'b0) begin
      errors++;
      $error("reset xcheck: in reset at %0t: reg_ack=%b", $realtime, reg_ack);
    end
  end

  // RCLK OUTPUTS
  // Each synchronizer releases at the second rising edge after its reset. From the next edge
  // on, each cycle is sampled at its falling edge.
  initial begin
    wait (rst_n === 1'b1);
    repeat (SYNC_EDGES + 1) @(posedge rclk);
    repeat (CHECK_CYCLES) begin
      @(negedge rclk);
      rclk_checked++;
      if (ready_cycle == 0 && lane_ready === 4'b1111) ready_cycle = rclk_checked;
      if ($isunknown(rclk_outputs)) begin
        errors++;
        if (errors <= REPORTED)
          $error("reset xcheck: unknown at %0t, rclk cycle %0d:%s", $realtime, rclk_checked,
                 rclk_names(rclk_outputs, 1'b1));
      end
    end
  end

  // CFG_CLK OUTPUT
  initial begin
    wait (cfg_rst_n === 1'b1);
    repeat (SYNC_EDGES + 1) @(posedge cfg_clk);
    repeat (CHECK_CYCLES) begin
      @(negedge cfg_clk);
      cfg_checked++;
      if ($isunknown(reg_ack)) begin
        errors++;
        if (errors <= REPORTED)
          $error("reset xcheck: unknown at %0t, cfg_clk cycle %0d: reg_ack=%b", $realtime,
                 cfg_checked, reg_ack);
      end
    end
  end

  // RESULT
  initial begin
    #(RESET_TIME + 2.0 * CFG_HALF * (CHECK_CYCLES + SYNC_EDGES + 4));
    if (rclk_checked != CHECK_CYCLES || cfg_checked != CHECK_CYCLES) begin
      errors++;
      $error("reset xcheck: checked %0d rclk and %0d cfg_clk cycles of %0d", rclk_checked, cfg_checked,
             CHECK_CYCLES);
    end
    // The lanes open only after the macro clear and the first configuration copy, so
    // reaching it shows that the run left reset. It is reported, not required.
    if (ready_cycle > 0) $display("reset xcheck: every lane ready from rclk cycle %0d", ready_cycle);
    else $display("reset xcheck: the lanes stayed closed for %0d rclk cycles", rclk_checked);
    if (errors == 0) begin
      $display("reset xcheck: PASS, 12 control outputs known for %0d rclk and %0d cfg_clk cycles",
               rclk_checked, cfg_checked);
      $finish;
    end
    $display("reset xcheck: FAIL, %0d errors", errors);
    $fatal(1, "reset xcheck: %0d errors", errors);
  end

endmodule
