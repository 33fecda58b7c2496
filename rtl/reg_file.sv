// Configuration registers on the cfg_clk side of the register port.
module reg_file (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             write,
  input  logic [5:0]       addr,
  input  logic [23:0]      wdata,
  output logic [7:0][23:0] tile_map,
  output logic [1:0]       tile_size,
  output logic [5:0]       eng_enable,
  output logic [31:0]      rdata
);

  // Row r, column residue c starts as engine (8r + c) mod 6.
  function automatic logic [23:0] map_reset(int row);
    for (int c = 0; c < 8; c++) begin
      map_reset[3*c +: 3] = 3'((8 * row + c) % 6);
    end
  endfunction

  // TILE MAP
  logic [7:0] row_clk;

  for (genvar r = 0; r < 8; r++) begin : g_row
    clock_gate u_gate (
      .clk     (clk),
      .en      (rst || (write && addr == 6'(r))),
      .test_en (scan_en),
      .gclk    (row_clk[r])
    );

    logic [23:0] row_value;

    always_ff @(posedge row_clk[r]) begin
      if (rst) begin
        row_value <= map_reset(r);
      end else begin
        row_value <= wdata;
      end
    end

    assign tile_map[r] = row_value;
  end

  // TILE SIZE AND ENGINE ENABLES
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_size  <= 2'd0;
      eng_enable <= 6'h3f;
    end else if (write && addr == 6'h08) begin
      tile_size <= wdata[1:0];
    end else if (write && addr == 6'h09) begin
      eng_enable <= wdata[5:0];
    end
  end

  // READ
  always_comb begin
    rdata = 32'd0;
    if (addr < 6'h08) begin
      rdata[23:0] = tile_map[addr[2:0]];
    end else if (addr == 6'h08) begin
      rdata[1:0] = tile_size;
    end else if (addr == 6'h09) begin
      rdata[5:0] = eng_enable;
    end
  end

endmodule
