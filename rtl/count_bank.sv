// Reference counts of one engine for 512 batches, kept in a 64x64 bank.
module count_bank #(
  parameter int MAX_COUNT = 246
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            rel_valid,
  input  logic [8:0]      rel_batch,
  input  logic            flush_valid,
  input  logic [8:0]      flush_batch,
  input  logic [7:0]      flush_sum,
  output logic            flush_take,
  input  logic            open_valid,
  input  logic [8:0]      open_batch,
  input  logic [3:0]      wait_valid,
  input  logic [3:0][8:0] wait_batch,
  output logic            zero_valid,
  output logic [8:0]      zero_batch,
  output logic            count_error,
  output logic            clear_done
);

  localparam logic [7:0] COUNT_LIMIT = 8'(MAX_COUNT);

  // No register bank here holds its value, so nothing is gated.
  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  // RELEASE INPUT REGISTER
  logic       rel_q_valid;
  logic [8:0] rel_q_batch;

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_q_valid <= 1'b0;
    end else begin
      rel_q_valid <= rel_valid && clear_done;
    end
  end

  always_ff @(posedge clk) begin
    rel_q_batch <= rel_batch;
  end

  // COALESCER
  logic       held_valid;
  logic [8:0] held_batch;
  logic [7:0] held_count;
  logic       forced;
  logic       merge;
  logic       take_held;
  logic       coalesce;

  assign forced = rel_q_valid && held_valid && rel_q_batch != held_batch;
  assign merge  = held_valid && flush_valid && flush_batch == held_batch;

  // Priority: forced release, then flush, then a held release. A release
  // meeting the flush of its own batch leaves with it.
  assign flush_take = flush_valid && (!forced || merge);
  assign take_held  = held_valid && (forced || merge || !flush_valid);
  assign coalesce   = rel_q_valid && held_valid && !take_held && rel_q_batch == held_batch;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (rel_q_valid) begin
      held_valid <= 1'b1;
    end else if (take_held) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (coalesce) begin
      held_count <= held_count + 8'd1;
    end else if (rel_q_valid) begin
      held_batch <= rel_q_batch;
      held_count <= 8'd1;
    end
  end

  // OP SELECT
  logic       op_valid;
  logic [8:0] op_batch;
  logic       op_final;
  logic       pending;
  logic       op_read;

  // A release is not final while its batch is open or its flush still
  // waits for this engine.
  always_comb begin
    pending = open_valid && open_batch == held_batch;
    for (int k = 0; k < 4; k++) begin
      if (wait_valid[k] && wait_batch[k] == held_batch) begin
        pending = 1'b1;
      end
    end
  end

  assign op_valid = take_held || flush_take;
  assign op_batch = take_held ? held_batch : flush_batch;
  assign op_final = flush_take || !pending;

  // BANK PIPELINE
  logic        s1_valid;
  logic        s1_read;
  logic [8:0]  s1_batch;
  logic        s1_flush;
  logic [7:0]  s1_sum;
  logic [7:0]  s1_sub;
  logic        s1_final;
  logic        s2_valid;
  logic [8:0]  s2_batch;
  logic [7:0]  s2_delta;
  logic        s2_final;
  logic        s3_valid;
  logic [8:0]  s3_batch;
  logic [7:0]  s3_delta;
  logic        s3_final;
  logic        s3_from_s4;
  logic        s3_from_s5;
  logic        s3_from_s6;
  logic [63:0] read_word;
  logic [63:0] bank_rdata;

  logic        s4_write;
  logic        s4_check;
  logic [8:0]  s4_batch;
  logic [5:0]  s4_word;
  logic [63:0] s4_data;
  logic [7:0]  s4_lane;
  logic [7:0]  s4_count;
  logic        s5_write;
  logic [5:0]  s5_word;
  logic [63:0] s5_data;
  logic [63:0] s6_data;

  // The read is dropped when the op now in modify will write the same word
  // on the read edge. The modify stage takes that word from s6 instead.
  logic held_in_modify;
  logic flush_in_modify;

  assign held_in_modify  = s3_valid && s3_batch[8:3] == held_batch[8:3];
  assign flush_in_modify = s3_valid && s3_batch[8:3] == flush_batch[8:3];
  assign op_read = op_valid && !(take_held ? held_in_modify : flush_in_modify);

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
    s1_batch   <= op_batch;
    s1_flush   <= flush_take;
    s1_sum     <= flush_sum;
    s1_sub     <= take_held ? held_count : 8'd0;
    s1_final   <= op_final;
    s2_batch   <= s1_batch;
    s2_delta   <= (s1_flush ? s1_sum : 8'd0) - s1_sub;
    s2_final   <= s1_final;
    s3_batch   <= s2_batch;
    s3_delta   <= s2_delta;
    s3_final   <= s2_final;
    s3_from_s4 <= s3_valid && s3_batch[8:3] == s2_batch[8:3];
    s3_from_s5 <= s4_write && s4_word == s2_batch[8:3];
    s3_from_s6 <= s5_write && s5_word == s2_batch[8:3];
    read_word  <= bank_rdata;
  end

  // MODIFY
  logic [5:0]  s3_word;
  logic [2:0]  s3_lane;
  logic [63:0] base_word;
  logic [7:0]  old_count;
  logic [7:0]  new_count;
  logic [63:0] new_word;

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

  assign old_count = base_word[8*s3_lane +: 8];
  assign new_count = old_count + s3_delta;

  // Byte lanes are selected with constant indices, because the mutation
  // reader turns a variable-index part-select write into one that is lost.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      new_word[8*lane +: 8] = s3_lane == 3'(lane) ? new_count : base_word[8*lane +: 8];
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
      s4_check <= 1'b0;
      s5_write <= 1'b0;
    end else begin
      s4_write <= s3_valid || !clear_done;
      s4_check <= s3_valid && s3_final;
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
    s4_batch <= s3_batch;
    s4_count <= new_count;
    s5_word  <= s4_word;
    s5_data  <= s4_data;
    s6_data  <= s5_data;
  end

  logic [63:0] write_mask;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      write_mask[8*lane +: 8] = {8{s4_lane[lane]}};
    end
  end

  sram_64x64_tp u_bank (
    .clk   (clk),
    .ren   (s1_read),
    .raddr (s1_batch[8:3]),
    .rdata (bank_rdata),
    .wen   (s4_write),
    .waddr (s4_word),
    .wdata (s4_data),
    .wmask (write_mask)
  );

  // ZERO EVENTS AND ERRORS
  // Checked on the written count, a cycle after modify, to keep the compare
  // off the add.
  always_ff @(posedge clk) begin
    if (rst) begin
      zero_valid  <= 1'b0;
      count_error <= 1'b0;
    end else begin
      zero_valid  <= s4_check && s4_count == 8'd0;
      count_error <= s4_check && s4_count > COUNT_LIMIT;
    end
  end

  always_ff @(posedge clk) begin
    zero_batch <= s4_batch;
  end

endmodule
