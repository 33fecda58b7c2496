// Burst store in front of one engine queue, up to four writes a cycle.
module skid_buffer #(
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [2:0]       write_count,
  input  logic [3:0][63:0] write_record,
  output logic             head_valid,
  output logic [63:0]      head_record,
  input  logic             head_take,
  output logic             read_credit     // registered, one per read
);

  localparam int PTR = $clog2(DEPTH);
  localparam int OCC = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][63:0]  entry;
  logic [DEPTH-1:0]        entry_load;
  logic [DEPTH-1:0][1:0]   entry_slot;
  logic [DEPTH-1:0]        entry_gclk;
  logic [DEPTH-1:0]        write_position;  // one-hot
  logic [DEPTH-1:0]        write_next;
  logic [PTR-1:0]          read_pointer;
  logic [OCC-1:0]          occupancy;

  // WRITE SIDE
  // Entry i takes slot k when the write position is k entries behind it. The
  // position is one-hot because write_count arrives late from the centre.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_load[i] = 1'b0;
      entry_slot[i] = 2'd0;
      for (int k = 0; k < 4; k++) begin
        if (write_position[(i + DEPTH - k) % DEPTH]) begin
          entry_load[i] = entry_load[i] | (write_count > 3'(k));
          entry_slot[i] = 2'(k);
        end
      end
    end
  end

  always_comb begin
    case (write_count)
      3'd1:    write_next = {write_position[DEPTH-2:0], write_position[DEPTH-1]};
      3'd2:    write_next = {write_position[DEPTH-3:0], write_position[DEPTH-1:DEPTH-2]};
      3'd3:    write_next = {write_position[DEPTH-4:0], write_position[DEPTH-1:DEPTH-3]};
      3'd4:    write_next = {write_position[DEPTH-5:0], write_position[DEPTH-1:DEPTH-4]};
      default: write_next = write_position;
    endcase
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_entry_gate (
      .clk     (clk),
      .en      (entry_load[i]),
      .test_en (scan_en),
      .gclk    (entry_gclk[i])
    );

    logic [63:0] held;

    always_ff @(posedge entry_gclk[i]) begin
      held <= write_record[entry_slot[i]];
    end

    assign entry[i] = held;
  end

  // READ SIDE
  assign head_valid  = occupancy != '0;
  assign head_record = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_position <= DEPTH'(1);
      read_pointer  <= '0;
      occupancy     <= '0;
      read_credit   <= 1'b0;
    end else begin
      write_position <= write_next;
      if (head_take) begin
        if (read_pointer == PTR'(DEPTH - 1)) begin
          read_pointer <= '0;
        end else begin
          read_pointer <= read_pointer + 1'b1;
        end
      end
      occupancy   <= occupancy + OCC'(write_count) - OCC'(head_take);
      read_credit <= head_take;
    end
  end

endmodule
