// Engine mask of one lane's triangles from the tile map, in two stages.
module coverage (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [1:0]       tile_size,
  input  logic [5:0][63:0] map_plane,
  input  logic [5:0]       eng_enable,
  input  logic             in_valid,
  input  logic [103:0]     in_data,
  output logic             in_take,
  output logic             head_valid,
  output logic [63:0]      head_handle,
  output logic [5:0]       head_mask,
  input  logic             head_pop
);

  logic [9:0]  x_min;
  logic [9:0]  x_max;
  logic [9:0]  y_min;
  logic [9:0]  y_max;
  logic [7:0]  column_touch;
  logic [7:0]  row_touch;
  logic        box_empty;
  logic        stage1_valid;
  logic [63:0] stage1_handle;
  logic [7:0]  stage1_columns;
  logic [7:0]  stage1_rows;
  logic        stage1_empty;
  logic        stage1_load;
  logic        stage1_leave;
  logic        head_free;
  logic        head_load;
  logic        spare_valid;
  logic [63:0] spare_handle;
  logic [5:0]  spare_mask;
  logic        spare_load;
  logic [63:0] tiles;
  logic [5:0]  mask;
  logic        stage1_gclk;
  logic        head_gclk;
  logic        spare_gclk;

  // Residues modulo 8 of the tiles from lo to hi along one axis. A span of
  // seven tiles or more touches every residue.
  function automatic logic [7:0] residues(input logic [9:0] low, input logic [9:0] high, input logic [1:0] shift);
    logic [9:0]  low_tile;
    logic [9:0]  high_tile;
    logic [10:0] span;
    logic [2:0]  first;
    logic [2:0]  final_residue;
    logic [7:0]  result;
    low_tile      = low >> shift;
    high_tile     = high >> shift;
    span          = {1'b0, high_tile} - {1'b0, low_tile};
    first         = low_tile[2:0];
    final_residue = high_tile[2:0];
    for (int r = 0; r < 8; r++) begin
      if (first <= final_residue) begin
        result[r] = (3'(r) >= first) && (3'(r) <= final_residue);
      end else begin
        result[r] = (3'(r) >= first) || (3'(r) <= final_residue);
      end
    end
    if (span >= 11'd7) begin
      result = 8'hFF;
    end
    return result;
  endfunction

  // STAGE 1: TILE RANGES
  assign x_min = in_data[9:0];
  assign x_max = in_data[19:10];
  assign y_min = in_data[29:20];
  assign y_max = in_data[39:30];

  assign column_touch = residues(x_min, x_max, tile_size);
  assign row_touch    = residues(y_min, y_max, tile_size);
  assign box_empty    = (x_max < x_min) | (y_max < y_min);

  // Stage 1 advances on registered state alone. A record it passes on while
  // the head is held waits in the spare entry, so head_pop, which is late,
  // reaches no further back than the head.
  assign stage1_leave = stage1_valid & ~spare_valid;
  assign stage1_load  = ~stage1_valid | ~spare_valid;
  assign in_take      = in_valid & stage1_load;

  clock_gate u_stage1_gate (
    .clk     (clk),
    .en      (in_take),
    .test_en (scan_en),
    .gclk    (stage1_gclk)
  );

  always_ff @(posedge stage1_gclk) begin
    stage1_handle  <= in_data[103:40];
    stage1_columns <= column_touch;
    stage1_rows    <= row_touch;
    stage1_empty   <= box_empty;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else if (stage1_load) begin
      stage1_valid <= in_valid;
    end
  end

  // STAGE 2: MAP LOOKUP
  // Tile bit 8*r+c is set when row residue r and column residue c are both
  // touched, matching the layout of the decoded map planes.
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        tiles[8*r+c] = stage1_rows[r] & stage1_columns[c];
      end
    end
    for (int e = 0; e < 6; e++) begin
      mask[e] = (|(map_plane[e] & tiles)) & eng_enable[e] & ~stage1_empty;
    end
  end

  // HEAD AND SPARE
  assign head_free  = ~head_valid | head_pop;
  assign head_load  = head_free & (spare_valid | stage1_leave);
  assign spare_load = stage1_leave & ~head_free;

  clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_load),
    .test_en (scan_en),
    .gclk    (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    head_handle <= spare_valid ? spare_handle : stage1_handle;
    head_mask   <= spare_valid ? spare_mask : mask;
  end

  clock_gate u_spare_gate (
    .clk     (clk),
    .en      (spare_load),
    .test_en (scan_en),
    .gclk    (spare_gclk)
  );

  always_ff @(posedge spare_gclk) begin
    spare_handle <= stage1_handle;
    spare_mask   <= mask;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid  <= ~head_free | spare_valid | stage1_leave;
      spare_valid <= (spare_valid | stage1_leave) & ~head_free;
    end
  end

endmodule
