// Primitive distributor of four geometry lanes to six raster engines.
module popayan_pd #(
  parameter int SKID_DEPTH = 10
) (
  // CLOCKS AND RESETS
  input  logic         rclk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         shift_clk0,
  input  logic         shift_clk1,
  input  logic         shift_clk2,
  input  logic         shift_clk3,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,

  // LANE 0
  input  logic         lane0_valid,
  output logic         lane0_ready,
  input  logic [103:0] lane0_data,

  // LANE 1
  input  logic         lane1_valid,
  output logic         lane1_ready,
  input  logic [103:0] lane1_data,

  // LANE 2
  input  logic         lane2_valid,
  output logic         lane2_ready,
  input  logic [103:0] lane2_data,

  // LANE 3
  input  logic         lane3_valid,
  output logic         lane3_ready,
  input  logic [103:0] lane3_data,

  // ENGINE 0
  output logic         eng0_rec_valid,
  output logic [63:0]  eng0_rec_data,
  input  logic         eng0_credit,
  input  logic         eng0_rel_valid,
  input  logic [8:0]   eng0_rel_batch,

  // ENGINE 1
  output logic         eng1_rec_valid,
  output logic [63:0]  eng1_rec_data,
  input  logic         eng1_credit,
  input  logic         eng1_rel_valid,
  input  logic [8:0]   eng1_rel_batch,

  // ENGINE 2
  output logic         eng2_rec_valid,
  output logic [63:0]  eng2_rec_data,
  input  logic         eng2_credit,
  input  logic         eng2_rel_valid,
  input  logic [8:0]   eng2_rel_batch,

  // ENGINE 3
  output logic         eng3_rec_valid,
  output logic [63:0]  eng3_rec_data,
  input  logic         eng3_credit,
  input  logic         eng3_rel_valid,
  input  logic [8:0]   eng3_rel_batch,

  // ENGINE 4
  output logic         eng4_rec_valid,
  output logic [63:0]  eng4_rec_data,
  input  logic         eng4_credit,
  input  logic         eng4_rel_valid,
  input  logic [8:0]   eng4_rel_batch,

  // ENGINE 5
  output logic         eng5_rec_valid,
  output logic [63:0]  eng5_rec_data,
  input  logic         eng5_credit,
  input  logic         eng5_rel_valid,
  input  logic [8:0]   eng5_rel_batch,

  // BATCH RETURNS
  output logic         ret_valid,
  output logic [8:0]   ret_batch,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  logic                   rst_sync_n;
  logic                   rst;
  logic [3:0]             lane_valid;
  logic [3:0][103:0]      lane_data;
  logic [3:0]             lane_ready;
  logic [5:0]             eng_credit;
  logic [5:0]             eng_rel_valid;
  logic [5:0][8:0]        eng_rel_batch;
  logic [5:0]             eng_rec_valid;
  logic [5:0][63:0]       eng_rec_data;
  logic [1:0]             tile_size;
  logic [5:0][63:0]       map_plane;
  logic [5:0]             eng_enable;
  logic                   cfg_valid;
  logic [5:0]             bank_clear_done;
  logic                   free_clear_done;
  logic                   clear_done;
  logic                   close_held;
  logic                   lanes_open;
  logic [3:0]             buffer_valid;
  logic [3:0][103:0]      buffer_data;
  logic [3:0]             buffer_take;
  logic [3:0]             head_valid;
  logic [3:0][63:0]       head_handle;
  logic [3:0][5:0]        head_mask;
  logic [3:0]             head_pop;
  logic [3:0]             acc_valid;
  logic [3:0][5:0]        acc_mask;
  logic [3:0][8:0]        acc_batch;
  logic [3:0]             acc_last;
  logic [3:0][63:0]       acc_handle;
  logic                   flush_full;
  logic [5:0]             open_touched;
  logic                   open_valid;
  logic [8:0]             open_batch;
  logic [5:0]             flush_valid;
  logic [5:0][8:0]        flush_batch;
  logic [5:0][7:0]        flush_sum;
  logic [5:0]             flush_take;
  logic [5:0][3:0]        wait_valid;
  logic [3:0][8:0]        wait_batch;
  logic                   close_valid;
  logic [8:0]             close_batch;
  logic [5:0]             close_touched;
  logic [5:0]             zc_avail;
  logic [5:0]             zero_valid;
  logic [5:0][8:0]        zero_batch;
  logic [5:0]             count_error;
  logic                   reuse_error;
  logic [5:0][2:0]        record_count;
  logic [5:0][3:0][63:0]  record;
  logic [5:0]             skid_valid;
  logic [5:0][63:0]       skid_record;
  logic [5:0]             skid_take;
  logic [5:0]             skid_credit;

  // RESET
  reset_sync u_reset_sync (
    .clk       (rclk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_sync_n)
  );

  assign rst = ~rst_sync_n;

  // PORT BUNDLES
  assign lane_valid = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};
  assign lane_data  = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane0_ready = lane_ready[0];
  assign lane1_ready = lane_ready[1];
  assign lane2_ready = lane_ready[2];
  assign lane3_ready = lane_ready[3];

  assign eng_credit    = {eng5_credit, eng4_credit, eng3_credit, eng2_credit, eng1_credit, eng0_credit};
  assign eng_rel_valid = {eng5_rel_valid, eng4_rel_valid, eng3_rel_valid, eng2_rel_valid, eng1_rel_valid, eng0_rel_valid};
  assign eng_rel_batch = {eng5_rel_batch, eng4_rel_batch, eng3_rel_batch, eng2_rel_batch, eng1_rel_batch, eng0_rel_batch};
  assign eng0_rec_valid = eng_rec_valid[0];
  assign eng1_rec_valid = eng_rec_valid[1];
  assign eng2_rec_valid = eng_rec_valid[2];
  assign eng3_rec_valid = eng_rec_valid[3];
  assign eng4_rec_valid = eng_rec_valid[4];
  assign eng5_rec_valid = eng_rec_valid[5];
  assign eng0_rec_data  = eng_rec_data[0];
  assign eng1_rec_data  = eng_rec_data[1];
  assign eng2_rec_data  = eng_rec_data[2];
  assign eng3_rec_data  = eng_rec_data[3];
  assign eng4_rec_data  = eng_rec_data[4];
  assign eng5_rec_data  = eng_rec_data[5];

  // Scan insertion connects the chains. The shift clocks and scan_in have no
  // load before it.
  assign scan_out = '0;

  // REGISTER PORT
  reg_port u_reg_port (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .clk          (rclk),
    .rst          (rst),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .tile_size    (tile_size),
    .map_plane    (map_plane),
    .eng_enable   (eng_enable),
    .cfg_valid    (cfg_valid),
    .err_release  (|count_error),
    .err_reuse    (reuse_error),
    .clear_done   (clear_done),
    .close_held   (close_held)
  );

  // Lanes stay closed until every macro is cleared and the first
  // configuration copy is taken.
  assign clear_done = (&bank_clear_done) & free_clear_done;
  assign lanes_open = clear_done & cfg_valid;

  // LANES
  for (genvar i = 0; i < 4; i++) begin : g_lane
    lane_input u_lane_input (
      .clk         (rclk),
      .rst         (rst),
      .scan_en     (scan_en),
      .open        (lanes_open),
      .lane_valid  (lane_valid[i]),
      .lane_data   (lane_data[i]),
      .lane_ready  (lane_ready[i]),
      .head_valid  (buffer_valid[i]),
      .head_data   (buffer_data[i]),
      .head_take   (buffer_take[i])
    );

    coverage u_coverage (
      .clk          (rclk),
      .rst          (rst),
      .scan_en      (scan_en),
      .tile_size    (tile_size),
      .map_plane    (map_plane),
      .eng_enable   (eng_enable),
      .in_valid     (buffer_valid[i]),
      .in_data      (buffer_data[i]),
      .in_take      (buffer_take[i]),
      .head_valid   (head_valid[i]),
      .head_handle  (head_handle[i]),
      .head_mask    (head_mask[i]),
      .head_pop     (head_pop[i])
    );
  end

  // ADMISSION
  order_merge #(
    .SKID_DEPTH (SKID_DEPTH)
  ) u_order_merge (
    .clk          (rclk),
    .rst          (rst),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_handle  (head_handle),
    .head_mask    (head_mask),
    .head_pop     (head_pop),
    .flush_full   (flush_full),
    .open_touched (open_touched),
    .zc_avail     (zc_avail),
    .skid_credit  (skid_credit),
    .acc_valid    (acc_valid),
    .acc_mask     (acc_mask),
    .acc_batch    (acc_batch),
    .acc_last     (acc_last),
    .acc_handle   (acc_handle),
    .close_held   (close_held)
  );

  // ENGINES
  for (genvar e = 0; e < 6; e++) begin : g_engine
    replicate #(
      .ENGINE (e)
    ) u_replicate (
      .clk          (rclk),
      .rst          (rst),
      .scan_en      (scan_en),
      .acc_valid    (acc_valid),
      .acc_mask     (acc_mask),
      .acc_handle   (acc_handle),
      .record_count (record_count[e]),
      .record       (record[e])
    );

    skid_buffer #(
      .DEPTH (SKID_DEPTH)
    ) u_skid_buffer (
      .clk          (rclk),
      .rst          (rst),
      .scan_en      (scan_en),
      .write_count  (record_count[e]),
      .write_record (record[e]),
      .head_valid   (skid_valid[e]),
      .head_record  (skid_record[e]),
      .head_take    (skid_take[e]),
      .read_credit  (skid_credit[e])
    );

    engine_queue u_engine_queue (
      .clk           (rclk),
      .rst           (rst),
      .scan_en       (scan_en),
      .credit_enable (clear_done),
      .in_valid      (skid_valid[e]),
      .in_record     (skid_record[e]),
      .in_take       (skid_take[e]),
      .eng_credit    (eng_credit[e]),
      .eng_rec_valid (eng_rec_valid[e]),
      .eng_rec_data  (eng_rec_data[e])
    );

    count_bank #(
      .MAX_COUNT (SKID_DEPTH + 238)
    ) u_count_bank (
      .clk         (rclk),
      .rst         (rst),
      .scan_en     (scan_en),
      .rel_valid   (eng_rel_valid[e]),
      .rel_batch   (eng_rel_batch[e]),
      .flush_valid (flush_valid[e]),
      .flush_batch (flush_batch[e]),
      .flush_sum   (flush_sum[e]),
      .flush_take  (flush_take[e]),
      .open_valid  (open_valid),
      .open_batch  (open_batch),
      .wait_valid  (wait_valid[e]),
      .wait_batch  (wait_batch),
      .zero_valid  (zero_valid[e]),
      .zero_batch  (zero_batch[e]),
      .count_error (count_error[e]),
      .clear_done  (bank_clear_done[e])
    );
  end

  // BATCH ACCOUNTING
  issue_accum u_issue_accum (
    .clk           (rclk),
    .rst           (rst),
    .scan_en       (scan_en),
    .acc_valid     (acc_valid),
    .acc_mask      (acc_mask),
    .acc_batch     (acc_batch),
    .acc_last      (acc_last),
    .flush_full    (flush_full),
    .open_touched  (open_touched),
    .open_valid    (open_valid),
    .open_batch    (open_batch),
    .flush_valid   (flush_valid),
    .flush_batch   (flush_batch),
    .flush_sum     (flush_sum),
    .flush_take    (flush_take),
    .wait_valid    (wait_valid),
    .wait_batch    (wait_batch),
    .close_valid   (close_valid),
    .close_batch   (close_batch),
    .close_touched (close_touched)
  );

  batch_free u_batch_free (
    .clk           (rclk),
    .rst           (rst),
    .scan_en       (scan_en),
    .close_valid   (close_valid),
    .close_batch   (close_batch),
    .close_touched (close_touched),
    .zero_valid    (zero_valid),
    .zero_batch    (zero_batch),
    .zc_avail      (zc_avail),
    .ret_valid     (ret_valid),
    .ret_batch     (ret_batch),
    .reuse_error   (reuse_error),
    .clear_done    (free_clear_done)
  );

endmodule
