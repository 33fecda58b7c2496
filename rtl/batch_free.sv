// Pending-engine masks of closed batches and the batch returns.
module batch_free (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            close_valid,
  input  logic [8:0]      close_batch,
  input  logic [5:0]      close_touched,
  input  logic [5:0]      zero_valid,
  input  logic [5:0][8:0] zero_batch,
  output logic [5:0]      zc_avail,
  output logic            ret_valid,
  output logic [8:0]      ret_batch,
  output logic            reuse_error,
  output logic            clear_done
);

  localparam int DEPTH = 32;

  // ZERO-EVENT FIFOS
  logic [5:0][DEPTH-1:0][8:0] entry;
  logic [5:0][DEPTH-1:0]      entry_clk;
  logic [5:0][4:0]            read_ptr;
  logic [5:0][4:0]            write_ptr;
  logic [5:0][5:0]            used;
  logic [5:0][5:0]            credit;
  logic [5:0]                 push;
  logic [5:0]                 pop;
  logic [5:0]                 debit;
  logic [5:0]                 nonempty;
  logic [5:0][8:0]            fifo_head;
  logic [5:0][8:0]            next_head;

  always_comb begin
    for (int e = 0; e < 6; e++) begin
      push[e]      = zero_valid[e] && used[e] != 6'(DEPTH);
      debit[e]     = close_valid && close_touched[e];
      nonempty[e]  = used[e] != 6'd0;
      next_head[e] = entry[e][5'(read_ptr[e] + 5'd1)];
      zc_avail[e]  = credit[e] > 6'(debit[e]);
    end
  end

  // The head of each FIFO is kept in its own register, so the op select
  // starts from flops.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 6; e++) begin
      if (push[e] && (used[e] == 6'd0 || (used[e] == 6'd1 && pop[e]))) begin
        fifo_head[e] <= zero_batch[e];
      end else if (pop[e]) begin
        fifo_head[e] <= next_head[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      used      <= '0;
      for (int e = 0; e < 6; e++) begin
        credit[e] <= 6'(DEPTH);
      end
    end else begin
      for (int e = 0; e < 6; e++) begin
        if (pop[e]) begin
          read_ptr[e] <= read_ptr[e] + 5'd1;
        end
        if (push[e]) begin
          write_ptr[e] <= write_ptr[e] + 5'd1;
        end
        case ({push[e], pop[e]})
          2'b10: used[e] <= used[e] + 6'd1;
          2'b01: used[e] <= used[e] - 6'd1;
          default: used[e] <= used[e];
        endcase
        case ({pop[e], debit[e]})
          2'b10: credit[e] <= credit[e] + 6'd1;
          2'b01: credit[e] <= credit[e] - 6'd1;
          default: credit[e] <= credit[e];
        endcase
      end
    end
  end

  // Each entry is written once per event, so each has its own clock gate.
  for (genvar e = 0; e < 6; e++) begin : g_engine
    for (genvar k = 0; k < DEPTH; k++) begin : g_entry
      clock_gate u_gate (
        .clk     (clk),
        .en      (push[e] && write_ptr[e] == 5'(k)),
        .test_en (scan_en),
        .gclk    (entry_clk[e][k])
      );

      logic [8:0] value;

      always_ff @(posedge entry_clk[e][k]) begin
        value <= zero_batch[e];
      end

      assign entry[e][k] = value;
    end
  end

  // OP SELECT
  // A close goes first. Otherwise one zero-event op takes the head batch of
  // the next engine in turn and clears every engine whose head holds it.
  logic [5:0] turn_mask;
  logic [5:0] eligible;
  logic [5:0] candidates;
  logic [5:0] chosen;
  logic [5:0] chosen_and_below;
  logic       zero_op;
  logic [8:0] zero_op_batch;
  logic [5:0] zero_op_bits;
  logic       op_valid;
  logic [8:0] op_batch;
  logic [5:0] op_bits;
  logic       op_read;

  // Round robin: the lowest nonempty engine at or after the turn, else the
  // lowest nonempty engine.
  assign eligible   = nonempty & turn_mask;
  assign candidates = eligible != 6'd0 ? eligible : nonempty;
  assign chosen     = candidates & (~candidates + 6'd1);
  assign zero_op    = nonempty != 6'd0;

  always_comb begin
    zero_op_batch = 9'd0;
    for (int e = 0; e < 6; e++) begin
      if (chosen[e]) begin
        zero_op_batch = fifo_head[e];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 6; e++) begin
      zero_op_bits[e] = nonempty[e] && fifo_head[e] == zero_op_batch;
      pop[e]          = zero_op_bits[e] && !close_valid;
    end
  end

  assign chosen_and_below = (chosen - 6'd1) | chosen;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn_mask <= 6'h3f;
    end else if (zero_op && !close_valid) begin
      turn_mask <= ~chosen_and_below;
    end
  end

  assign op_valid = close_valid || zero_op;
  assign op_batch = close_valid ? close_batch : zero_op_batch;
  assign op_bits  = close_valid ? close_touched : zero_op_bits;

  // MASK PIPELINE
  logic        s1_valid;
  logic        s1_read;
  logic        s1_close;
  logic [8:0]  s1_batch;
  logic [5:0]  s1_bits;
  logic        s2_valid;
  logic        s2_close;
  logic [8:0]  s2_batch;
  logic [5:0]  s2_bits;
  logic        s3_valid;
  logic        s3_close;
  logic [8:0]  s3_batch;
  logic [5:0]  s3_bits;
  logic        s3_from_s4;
  logic        s3_from_s5;
  logic        s3_from_s6;
  logic [63:0] read_word;
  logic [63:0] bank_rdata;

  logic        s4_write;
  logic [5:0]  s4_word;
  logic [63:0] s4_data;
  logic [7:0]  s4_lane;
  logic        s5_write;
  logic [5:0]  s5_word;
  logic [63:0] s5_data;
  logic [63:0] s6_data;

  // The read is dropped when the op now in modify will write the same word
  // on the read edge. The modify stage takes that word from s6 instead.
  logic close_in_modify;
  logic zero_in_modify;

  assign close_in_modify = s3_valid && s3_batch[8:3] == close_batch[8:3];
  assign zero_in_modify  = s3_valid && s3_batch[8:3] == zero_op_batch[8:3];
  assign op_read = close_valid ? !close_in_modify : zero_op && !zero_in_modify;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_read  <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= op_valid;
      s1_read  <= op_read;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // Forwarding is decided a cycle ahead: the writes that will sit in s4, s5
  // and s6 while this op modifies are now in s3, s4 and s5.
  always_ff @(posedge clk) begin
    s1_close   <= close_valid;
    s1_batch   <= op_batch;
    s1_bits    <= op_bits;
    s2_close   <= s1_close;
    s2_batch   <= s1_batch;
    s2_bits    <= s1_bits;
    s3_close   <= s2_close;
    s3_batch   <= s2_batch;
    s3_bits    <= s2_bits;
    s3_from_s4 <= s3_valid && s3_batch[8:3] == s2_batch[8:3];
    s3_from_s5 <= s4_write && s4_word == s2_batch[8:3];
    s3_from_s6 <= s5_write && s5_word == s2_batch[8:3];
    read_word  <= bank_rdata;
  end

  // MODIFY
  logic [5:0]  s3_word;
  logic [2:0]  s3_lane;
  logic [63:0] base_word;
  logic [5:0]  old_field;
  logic [5:0]  new_field;
  logic [63:0] new_word;
  logic        returned;

  assign s3_word = s3_batch[8:3];
  assign s3_lane = s3_batch[2:0];

  // Newest write first: s4 lands after this op's read, s5 just landed, s6
  // landed on the read edge itself.
  always_comb begin
    if (s3_from_s4) begin
      base_word = s4_data;
    end else if (s3_from_s5) begin
      base_word = s5_data;
    end else if (s3_from_s6) begin
      base_word = s6_data;
    end else begin
      base_word = read_word;
    end
  end

  assign old_field = base_word[8*s3_lane +: 6];

  // A zero event whose bit is already clear changes nothing and returns nothing.
  always_comb begin
    if (s3_close) begin
      new_field = old_field | s3_bits;
      returned  = new_field == 6'd0;
    end else begin
      new_field = old_field & ~s3_bits;
      returned  = (old_field & s3_bits) != 6'd0 && new_field == 6'd0;
    end
  end

  // Byte lanes are selected with constant indices, because the mutation
  // reader turns a variable-index part-select write into one that is lost.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      new_word[8*lane +: 8] = s3_lane == 3'(lane) ? {2'b00, new_field} : base_word[8*lane +: 8];
    end
  end

  // WRITE AND CLEAR
  logic [5:0] clear_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_done <= 1'b0;
      clear_addr <= 6'd0;
    end else if (!clear_done) begin
      clear_addr <= clear_addr + 6'd1;
      if (clear_addr == 6'd63) begin
        clear_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_write <= 1'b0;
      s5_write <= 1'b0;
    end else begin
      s4_write <= s3_valid || !clear_done;
      s5_write <= s4_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!clear_done) begin
      s4_word <= clear_addr;
      s4_data <= 64'd0;
      s4_lane <= 8'hff;
    end else begin
      s4_word <= s3_word;
      s4_data <= new_word;
      s4_lane <= 8'd1 << s3_lane;
    end
    s5_word <= s4_word;
    s5_data <= s4_data;
    s6_data <= s5_data;
  end

  logic [63:0] write_mask;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      write_mask[8*lane +: 8] = {8{s4_lane[lane]}};
    end
  end

  sram_64x64_tp u_masks (
    .clk   (clk),
    .ren   (s1_read),
    .raddr (s1_batch[8:3]),
    .rdata (bank_rdata),
    .wen   (s4_write),
    .waddr (s4_word),
    .wdata (s4_data),
    .wmask (write_mask)
  );

  // RETURNS AND ERRORS
  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid   <= 1'b0;
      ret_batch   <= 9'd0;
      reuse_error <= 1'b0;
    end else begin
      ret_valid   <= s3_valid && returned;
      reuse_error <= s3_valid && s3_close && old_field != 6'd0;
      if (s3_valid && returned) begin
        ret_batch <= s3_batch;
      end
    end
  end

endmodule
