// Configuration shadows and status capture on the rclk side of the register port.
module cfg_shadow (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             req_level,
  input  logic             req_write,      // held with req_level
  input  logic             cfg_rst_n,
  input  logic [7:0][23:0] cfg_tile_map,
  input  logic [1:0]       cfg_tile_size,
  input  logic [5:0]       cfg_eng_enable,
  output logic             ack_level,
  output logic             need_copy,
  output logic             running,
  output logic [3:0]       status_hold,    // close held, ready, reuse error, release error
  output logic [1:0]       tile_size,
  output logic [5:0][63:0] map_plane,
  output logic [5:0]       eng_enable,
  output logic             cfg_valid,
  input  logic             err_release,
  input  logic             err_reuse,
  input  logic             clear_done,
  input  logic             close_held
);

  // SYNCHRONIZERS
  logic req_sync;
  logic cfg_running;

  synchronizer u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (req_level),
    .q   (req_sync)
  );

  // No copy is taken while the cfg_clk side is in reset, so the shadows keep
  // their values while its registers clear.
  synchronizer u_cfg_reset_sync (
    .clk (clk),
    .rst (rst),
    .d   (cfg_rst_n),
    .q   (cfg_running)
  );

  // COPY HANDSHAKE
  logic copy;
  logic error_release;
  logic error_reuse;

  assign copy = req_sync && !ack_level && cfg_running;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_level     <= 1'b0;
      need_copy     <= 1'b1;
      running       <= 1'b0;
      cfg_valid     <= 1'b0;
      error_release <= 1'b0;
      error_reuse   <= 1'b0;
    end else begin
      ack_level     <= req_sync && (ack_level || copy);
      need_copy     <= need_copy && !copy;
      running       <= 1'b1;
      cfg_valid     <= cfg_valid || copy;
      error_release <= error_release || err_release;
      error_reuse   <= error_reuse || err_reuse;
    end
  end

  // The cfg_clk side reads this only after it sees the acknowledge. Ready is
  // clear_done alone because this copy makes cfg_valid true.
  always_ff @(posedge clk) begin
    if (copy) begin
      status_hold[2:0] <= {clear_done, error_reuse, error_release};
    end
  end

  // CLOSE HELD
  // Each copy hands the pending bit to the cfg_clk side. A hold in the copy
  // cycle stays pending for the next access.
  logic close_held_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      close_held_pending <= 1'b0;
    end else begin
      close_held_pending <= close_held || (close_held_pending && !copy);
    end
  end

  always_ff @(posedge clk) begin
    if (copy) begin
      status_hold[3] <= close_held_pending;
    end
  end

  // SHADOWS
  // A read takes no copy of the configuration, so after a cfg_clk reset alone
  // the datapath keeps its values until the next write. The first copy after
  // rst takes it whatever the access.
  logic shadow_clk;
  logic load;

  assign load = copy && (req_write || need_copy);

  clock_gate u_shadow_gate (
    .clk     (clk),
    .en      (load || rst),
    .test_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      tile_size  <= 2'd0;
      eng_enable <= 6'd0;
      map_plane  <= '0;
    end else begin
      tile_size  <= cfg_tile_size;
      eng_enable <= cfg_eng_enable;
      for (int e = 0; e < 6; e++) begin
        for (int r = 0; r < 8; r++) begin
          for (int c = 0; c < 8; c++) begin
            map_plane[e][8*r + c] <= cfg_tile_map[r][3*c +: 3] == 3'(e);
          end
        end
      end
    end
  end

endmodule
