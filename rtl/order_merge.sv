// Admission of up to four lane heads a cycle in sequence order.
module order_merge #(
  parameter int SKID_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [3:0]       head_valid,
  input  logic [3:0][63:0] head_handle,
  input  logic [3:0][5:0]  head_mask,
  output logic [3:0]       head_pop,
  input  logic             flush_full,
  input  logic [5:0]       open_touched,
  input  logic [5:0]       zc_avail,
  input  logic [5:0]       skid_credit,   // one skid read returned per engine
  output logic [3:0]       acc_valid,
  output logic [3:0][5:0]  acc_mask,
  output logic [3:0][8:0]  acc_batch,
  output logic [3:0]       acc_last,
  output logic [3:0][63:0] acc_handle,
  output logic             close_held    // slot 0 close held in the cycle before
);

  logic [3:0][14:0]              expected;        // expected + slot
  logic [7:0][14:0]              step;
  logic [3:0][14:0]              expected_next;
  logic [3:0][3:0]               match;           // [slot][lane]
  logic [3:0]                    present;
  logic [3:0][5:0]               slot_mask;
  logic [3:0]                    slot_last;
  logic [3:0][63:0]              slot_handle;
  logic [5:0][SKID_DEPTH:1]      room;            // bit k set while k entries are free
  logic [5:0][SKID_DEPTH:1]      room_credited;
  logic [5:0][4:0][2:0]          ahead;           // [engine][cut] records ahead of the cut
  logic [5:0][4:0][SKID_DEPTH:1] room_after;
  logic [3:0]                    slot_ok;
  logic [3:0]                    accept;
  logic [2:0]                    accept_count;
  logic [3:0]                    slot_gclk;

  // SLOT MATCH
  // Slot j takes the lane head whose sequence number is expected + j. The
  // sums are kept in flops so that the compare starts at the clock.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        match[j][i] = head_valid[i] & (head_handle[i][14:0] == expected[j]);
      end
      present[j] = |match[j];
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      slot_mask[j]   = '0;
      slot_handle[j] = '0;
      for (int i = 0; i < 4; i++) begin
        slot_mask[j]   = slot_mask[j] | (head_mask[i] & {6{match[j][i]}});
        slot_handle[j] = slot_handle[j] | (head_handle[i] & {64{match[j][i]}});
      end
      slot_last[j] = slot_handle[j][15];
    end
  end

  // CUTS
  always_comb begin
    for (int e = 0; e < 6; e++) begin
      ahead[e][0] = '0;
      for (int j = 0; j < 4; j++) begin
        ahead[e][j + 1] = ahead[e][j] + 3'(slot_mask[j][e]);
      end
    end
  end

  always_comb begin
    logic [5:0] touched;
    logic       last_seen;
    logic       fits;
    touched   = open_touched;
    last_seen = 1'b0;
    for (int j = 0; j < 4; j++) begin
      fits = 1'b1;
      for (int e = 0; e < 6; e++) begin
        if (slot_mask[j][e] && !room[e][32'(ahead[e][j]) + 1]) begin
          fits = 1'b0;
        end
      end
      touched    = touched | slot_mask[j];
      slot_ok[j] = present[j] & fits;
      if (slot_last[j] && (last_seen || flush_full || (|(touched & ~zc_avail)))) begin
        slot_ok[j] = 1'b0;
      end
      last_seen = last_seen | slot_last[j];
    end
  end

  assign accept[0] = slot_ok[0];
  assign accept[1] = accept[0] & slot_ok[1];
  assign accept[2] = accept[1] & slot_ok[2];
  assign accept[3] = accept[2] & slot_ok[3];

  always_comb begin
    head_pop = '0;
    for (int j = 0; j < 4; j++) begin
      head_pop = head_pop | (match[j] & {4{accept[j]}});
    end
  end

  // EXPECTED SEQUENCE
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      step[m]     = expected[m];
      step[m + 4] = expected[m] + 15'd4;
    end
  end

  always_comb begin
    case (accept)
      4'b0001: accept_count = 3'd1;
      4'b0011: accept_count = 3'd2;
      4'b0111: accept_count = 3'd3;
      4'b1111: accept_count = 3'd4;
      default: accept_count = 3'd0;
    endcase
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      case (accept_count)
        3'd1:    expected_next[j] = step[j + 1];
        3'd2:    expected_next[j] = step[j + 2];
        3'd3:    expected_next[j] = step[j + 3];
        3'd4:    expected_next[j] = step[j + 4];
        default: expected_next[j] = step[j];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j < 4; j++) begin
        expected[j] <= 15'(j);
      end
    end else begin
      expected <= expected_next;
    end
  end

  // FREE ENTRIES PER ENGINE SKID
  // The free count is kept as a thermometer so that the update after the cut
  // decision is a select of shifted copies, with no carry chain behind it.
  always_comb begin
    for (int e = 0; e < 6; e++) begin
      room_credited[e] = skid_credit[e] ? {room[e][SKID_DEPTH-1:1], 1'b1} : room[e];
      for (int n = 0; n <= 4; n++) begin
        room_after[e][n] = room_credited[e] >> ahead[e][n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      room <= '1;
    end else begin
      for (int e = 0; e < 6; e++) begin
        case (accept)
          4'b0001: room[e] <= room_after[e][1];
          4'b0011: room[e] <= room_after[e][2];
          4'b0111: room[e] <= room_after[e][3];
          4'b1111: room[e] <= room_after[e][4];
          default: room[e] <= room_after[e][0];
        endcase
      end
    end
  end

  // CLOSE HELD
  // Slot 0 only, and without the room clause, so that the term taps signals
  // the admission cut already has. It is registered before any use.
  logic held_term;

  assign held_term = present[0] && slot_last[0]
                     && (flush_full || (|((open_touched | slot_mask[0]) & ~zc_avail)));

  always_ff @(posedge clk) begin
    if (rst) begin
      close_held <= 1'b0;
    end else begin
      close_held <= held_term;
    end
  end

  // ACCEPTED GROUP
  always_ff @(posedge clk) begin
    if (rst) begin
      acc_valid <= '0;
      acc_mask  <= '0;
      acc_last  <= '0;
    end else begin
      acc_valid <= accept;
      for (int j = 0; j < 4; j++) begin
        acc_mask[j] <= slot_mask[j] & {6{accept[j]}};
        acc_last[j] <= slot_last[j] & accept[j];
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_slot
    clock_gate u_slot_gate (
      .clk     (clk),
      .en      (present[j]),
      .test_en (scan_en),
      .gclk    (slot_gclk[j])
    );

    logic [63:0] handle;

    always_ff @(posedge slot_gclk[j]) begin
      handle <= slot_handle[j];
    end

    assign acc_handle[j] = handle;
    assign acc_batch[j]  = handle[24:16];
  end

endmodule
