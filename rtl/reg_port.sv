// Register port handshake on cfg_clk and its copy into the rclk domain.
module reg_port (
  input  logic             cfg_clk,
  input  logic             cfg_rst_n,
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [5:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic [1:0]       tile_size,
  output logic [5:0][63:0] map_plane,
  output logic [5:0]       eng_enable,
  output logic             cfg_valid,
  input  logic             err_release,
  input  logic             err_reuse,
  input  logic             clear_done,
  input  logic             close_held
);

  localparam logic [31:0] ID_VALUE = 32'h5044_0101;

  // No register is wider than 24 bits.
  logic unused_wdata;
  assign unused_wdata = ^reg_wdata[31:24];

  // CFG_CLK RESETS
  logic       cfg_rst_n_sync;
  logic       cfg_rst;
  logic [1:0] rst_delay;
  logic       port_rst;

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .arst_n    (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_n_sync)
  );

  assign cfg_rst = !cfg_rst_n_sync;

  // The registers clear two cycles after the reset asserts, so the rclk side
  // has seen the reset and stopped copying first. The handshake stays in
  // reset until then.
  always_ff @(posedge cfg_clk) begin
    rst_delay <= {rst_delay[0], cfg_rst};
  end

  assign port_rst = cfg_rst || rst_delay != 2'b00;

  // CROSSINGS FROM RCLK
  logic ack_level;
  logic need_copy;
  logic running;
  logic ack_sync;
  logic need_copy_sync;
  logic running_sync;

  synchronizer u_ack_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (ack_level),
    .q   (ack_sync)
  );

  synchronizer u_need_copy_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (need_copy),
    .q   (need_copy_sync)
  );

  // Seeing the rclk domain out of reset here lets no transfer be
  // acknowledged while that domain is in reset.
  synchronizer u_running_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (running),
    .q   (running_sync)
  );

  // HANDSHAKE
  typedef enum logic [1:0] {
    IDLE,
    COPY,
    HOLD,
    DROP
  } port_state_t;

  port_state_t state;
  logic        req_level;
  logic        req_write;
  logic        access;
  logic        start;
  logic        write;
  logic [31:0] file_rdata;
  logic [3:0]  status_hold;
  logic        close_held_seen;
  logic        close_held_read;
  logic [31:0] read_value;

  assign start = state == IDLE && running_sync && (reg_req || need_copy_sync);
  assign write = start && reg_req && reg_we;

  always_comb begin
    read_value = file_rdata;
    if (reg_addr == 6'h0a) begin
      read_value = {29'd0, close_held_read, status_hold[1:0]};
    end else if (reg_addr == 6'h0b) begin
      read_value = {31'd0, status_hold[2]};
    end else if (reg_addr == 6'h0f) begin
      read_value = ID_VALUE;
    end
  end

  // CLOSE HELD
  // Holds handed over at each copy are kept here until a read of ERROR
  // returns them. The rclk side in reset clears them too.
  logic copy_done;
  logic error_read;

  assign close_held_read = close_held_seen || status_hold[3];
  assign copy_done       = state == COPY && ack_sync;
  assign error_read      = copy_done && access && !reg_we && reg_addr == 6'h0a;

  always_ff @(posedge cfg_clk) begin
    if (port_rst || !running_sync || error_read) begin
      close_held_seen <= 1'b0;
    end else if (copy_done) begin
      close_held_seen <= close_held_read;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (port_rst) begin
      state     <= IDLE;
      req_level <= 1'b0;
      req_write <= 1'b0;
      access    <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state     <= COPY;
            req_level <= 1'b1;
            req_write <= !reg_req || reg_we;
            access    <= reg_req;
          end
        end
        COPY: begin
          if (ack_sync && access) begin
            state     <= HOLD;
            reg_ack   <= 1'b1;
            reg_rdata <= read_value;
          end else if (ack_sync) begin
            state     <= DROP;
            req_level <= 1'b0;
          end
        end
        HOLD: begin
          if (!reg_req) begin
            state     <= DROP;
            req_level <= 1'b0;
            reg_ack   <= 1'b0;
          end
        end
        default: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // REGISTERS
  logic [7:0][23:0] cfg_tile_map;
  logic [1:0]       cfg_tile_size;
  logic [5:0]       cfg_eng_enable;

  reg_file u_file (
    .clk        (cfg_clk),
    .rst        (rst_delay[1]),
    .scan_en    (scan_en),
    .write      (write),
    .addr       (reg_addr),
    .wdata      (reg_wdata[23:0]),
    .tile_map   (cfg_tile_map),
    .tile_size  (cfg_tile_size),
    .eng_enable (cfg_eng_enable),
    .rdata      (file_rdata)
  );

  // RCLK SIDE
  cfg_shadow u_shadow (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .req_level      (req_level),
    .req_write      (req_write),
    .cfg_rst_n      (cfg_rst_n_sync),
    .cfg_tile_map   (cfg_tile_map),
    .cfg_tile_size  (cfg_tile_size),
    .cfg_eng_enable (cfg_eng_enable),
    .ack_level      (ack_level),
    .need_copy      (need_copy),
    .running        (running),
    .status_hold    (status_hold),
    .tile_size      (tile_size),
    .map_plane      (map_plane),
    .eng_enable     (eng_enable),
    .cfg_valid      (cfg_valid),
    .err_release    (err_release),
    .err_reuse      (err_reuse),
    .clear_done     (clear_done),
    .close_held     (close_held)
  );

endmodule
