// Simulation model of the 64-word by 64-bit two-port register file macro.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // A read of the word being written on the same edge returns unknown data.
  // The random term scrambles it in two-state simulators, where x reads as 0.
  // The design never issues such a read, so the model reports it as an
  // error. The first edges are skipped, because a netlist starts from random
  // state and reset has not yet reached the macro pins. In scan shift the
  // macros take their group's shift clock with random enables, where such a
  // read is harmless, and that simulation defines MACRO_COLLISIONS_ALLOWED.
  localparam int SETTLE_EDGES = 16;

  int edges = 0;

  always @(posedge rclk) begin
    if (edges < SETTLE_EDGES) begin
      edges <= edges + 1;
    end
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
`ifndef MACRO_COLLISIONS_ALLOWED
        if (edges >= SETTLE_EDGES) begin
          $error("%m: word %0d read on the edge that writes it, at %0t", raddr_in, $realtime);
        end
`endif
        rdata_out <= {64{1'bx}} ^ {$urandom(), $urandom()};
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
