// Per-engine issue sums of the open batch and the queue of batch flushes.
module issue_accum (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic [3:0]      acc_valid,
  input  logic [3:0][5:0] acc_mask,
  input  logic [3:0][8:0] acc_batch,
  input  logic [3:0]      acc_last,
  output logic            flush_full,
  output logic [5:0]      open_touched,
  output logic            open_valid,
  output logic [8:0]      open_batch,
  output logic [5:0]      flush_valid,
  output logic [5:0][8:0] flush_batch,
  output logic [5:0][7:0] flush_sum,
  input  logic [5:0]      flush_take,
  output logic [5:0][3:0] wait_valid,
  output logic [3:0][8:0] wait_batch,
  output logic            close_valid,
  output logic [8:0]      close_batch,
  output logic [5:0]      close_touched
);

  // SLOTS OF THE ACCEPTED GROUP
  logic [3:0] last_slot;
  logic [3:0] closing;
  logic [3:0] continuing;

  assign last_slot = acc_valid & acc_last;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      closing[s]    = acc_valid[s] && (last_slot >> s) != 4'd0;
      continuing[s] = acc_valid[s] && (last_slot >> s) == 4'd0;
    end
  end

  assign close_valid = last_slot != 4'd0;

  always_comb begin
    close_batch = 9'd0;
    for (int s = 0; s < 4; s++) begin
      if (last_slot[s]) begin
        close_batch = acc_batch[s];
      end
    end
  end

  // OPEN BATCH
  logic [5:0][7:0]      open_sum;
  logic [5:0]           touched;
  logic [5:0][2:0]      close_count;
  logic [5:0][2:0]      continue_count;
  logic [5:0][2:0]      group_count;
  logic [5:0][7:0]      next_sum;
  logic                 continue_any;
  logic [8:0]           continue_batch;

  always_comb begin
    for (int e = 0; e < 6; e++) begin
      close_count[e]    = 3'd0;
      continue_count[e] = 3'd0;
      group_count[e]    = 3'd0;
      close_touched[e]  = touched[e];
      open_touched[e]   = touched[e] && !close_valid;
      for (int s = 0; s < 4; s++) begin
        close_count[e]    = close_count[e] + 3'(closing[s] && acc_mask[s][e]);
        continue_count[e] = continue_count[e] + 3'(continuing[s] && acc_mask[s][e]);
        group_count[e]    = group_count[e] + 3'(acc_valid[s] && acc_mask[s][e]);
        close_touched[e]  = close_touched[e] || (closing[s] && acc_mask[s][e]);
        open_touched[e]   = open_touched[e] || (continuing[s] && acc_mask[s][e]);
      end
      next_sum[e]  = close_valid ? 8'(continue_count[e]) : open_sum[e] + 8'(group_count[e]);
    end
  end

  assign continue_any = continuing != 4'd0;

  always_comb begin
    continue_batch = open_batch;
    for (int s = 0; s < 4; s++) begin
      if (continuing[s]) begin
        continue_batch = acc_batch[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid <= 1'b0;
      open_sum   <= '0;
      touched    <= '0;
    end else begin
      open_valid <= (open_valid && !close_valid) || continue_any;
      open_sum   <= next_sum;
      touched    <= open_touched;
    end
  end

  always_ff @(posedge clk) begin
    open_batch <= continue_batch;
  end

  // FLUSH QUEUE
  logic [3:0][8:0]      entry_batch;
  logic [3:0][5:0][7:0] entry_base;
  logic [3:0][5:0][2:0] entry_add;
  logic [3:0][5:0]      entry_wait;
  logic [3:0][5:0]      wait_next;
  logic [1:0]           read_ptr;
  logic [1:0]           write_ptr;
  logic [2:0]           used;
  logic                 push;
  logic                 retire;
  logic [5:0][1:0]      head;
  logic [3:0]           entry_clk;

  assign push = close_valid && close_touched != 6'd0;

  // A close writes its entry even when it touches nothing and takes no place,
  // to keep the touched set off this path. Admission leaves that entry free.

  // Counts this cycle's close, even one that touches nothing, and no take,
  // so a close accepted now always fits.
  assign flush_full = used == 3'd4 || (used == 3'd3 && close_valid);

  // Each engine takes the oldest entry that still waits for it.
  always_comb begin
    for (int e = 0; e < 6; e++) begin
      flush_valid[e] = 1'b0;
      head[e] = read_ptr;
      for (int j = 3; j >= 0; j--) begin
        if (entry_wait[2'(read_ptr + 2'(j))][e]) begin
          flush_valid[e] = 1'b1;
          head[e] = 2'(read_ptr + 2'(j));
        end
      end
      flush_batch[e] = entry_batch[head[e]];
      flush_sum[e]   = entry_base[head[e]][e] + 8'(entry_add[head[e]][e]);
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      wait_batch[k] = entry_batch[k];
      for (int e = 0; e < 6; e++) begin
        wait_valid[e][k] = entry_wait[k][e];
        wait_next[k][e]  = entry_wait[k][e] && !(flush_take[e] && head[e] == 2'(k));
      end
    end
  end

  // Only the oldest entry retires, one a cycle, and only once its last take
  // has landed, to keep the takes off the pointer update.
  assign retire = used != 3'd0 && entry_wait[read_ptr] == 6'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr   <= 2'd0;
      write_ptr  <= 2'd0;
      used       <= 3'd0;
      entry_wait <= '0;
    end else begin
      read_ptr  <= read_ptr + 2'(retire);
      write_ptr <= write_ptr + 2'(push);
      used      <= used + 3'(push) - 3'(retire);
      for (int k = 0; k < 4; k++) begin
        if (close_valid && write_ptr == 2'(k)) begin
          entry_wait[k] <= close_touched;
        end else begin
          entry_wait[k] <= wait_next[k];
        end
      end
    end
  end

  // An entry is written once per close, so each has its own clock gate. It
  // keeps the open sum and the closing group's count apart, and they are
  // added on the way out, to keep the adder off the path from the group.
  for (genvar k = 0; k < 4; k++) begin : g_entry
    clock_gate u_gate (
      .clk     (clk),
      .en      (close_valid && write_ptr == 2'(k)),
      .test_en (scan_en),
      .gclk    (entry_clk[k])
    );

    logic [8:0]      batch_value;
    logic [5:0][7:0] base_value;
    logic [5:0][2:0] add_value;

    always_ff @(posedge entry_clk[k]) begin
      batch_value <= close_batch;
      base_value  <= open_sum;
      add_value   <= close_count;
    end

    assign entry_batch[k] = batch_value;
    assign entry_base[k]  = base_value;
    assign entry_add[k]   = add_value;
  end

endmodule
