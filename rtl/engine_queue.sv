// 128-entry record queue of one engine with its credit counter and port register.
module engine_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        credit_enable,     // low in reset and during the macro clear
  input  logic        in_valid,
  input  logic [63:0] in_record,
  output logic        in_take,
  input  logic        eng_credit,
  output logic        eng_rec_valid,
  output logic [63:0] eng_rec_data
);

  logic        credit_in;                // port flop, no reset
  logic [3:0]  credits;
  logic        hold_valid;               // record in the input register
  logic        hold_write;               // it goes into the macro at the next edge
  logic [63:0] hold_record;
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [7:0]  unread;                   // routed to the macro, read not issued
  logic [7:0]  used;                     // routed to the macro, not yet landed
  logic        read_issue;
  logic        read_done;
  logic        read_valid;
  logic [63:0] read_record;
  logic [63:0] macro_data;
  logic        bypass;
  logic        room;
  logic        send;
  logic        send_hold;
  logic        route_bypass;
  logic        route_macro;
  logic        issue;
  logic [2:0]  in_flight;
  logic [1:0]  sure_sends;
  logic        hold_gclk;
  logic        read_gclk;
  logic        port_gclk;

  // CREDITS
  always_ff @(posedge clk) begin
    credit_in <= eng_credit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 4'd8;
    end else begin
      credits <= credits - 4'(send) + 4'(credit_in & credit_enable);
    end
  end

  // PORT REGISTER
  // A record held for the bypass is always older than the read register,
  // because the bypass is chosen only when the macro path is empty.
  assign bypass    = hold_valid & ~hold_write;
  assign send      = (credits != 4'd0) & (bypass | read_valid);
  assign send_hold = send & bypass;

  clock_gate u_port_gate (
    .clk     (clk),
    .en      (send),
    .test_en (scan_en),
    .gclk    (port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    eng_rec_data <= send_hold ? hold_record : read_record;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eng_rec_valid <= 1'b0;
    end else begin
      eng_rec_valid <= send;
    end
  end

  // INPUT ROUTING
  // A record bypasses the macro only when nothing is ahead of it there and
  // a credit is certain for the cycle after it lands, so a bypassed record
  // never waits in the input register. Every other record is written.
  assign route_bypass = (unread == 8'd0) & ~hold_write & ~read_issue & ~read_done
                      & (~read_valid | send)
                      & (credits > 4'(send));
  assign room         = ~used[7];
  assign route_macro  = ~route_bypass & room;
  assign in_take      = in_valid & (route_bypass | room);

  clock_gate u_hold_gate (
    .clk     (clk),
    .en      (in_take),
    .test_en (scan_en),
    .gclk    (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    hold_record <= in_record;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      hold_write <= 1'b0;
    end else begin
      hold_valid <= in_take;
      hold_write <= in_take & route_macro;
    end
  end

  // QUEUE MACRO
  // Every macro input comes from a flop. The write pointer advances on the
  // edge that writes and the read pointer on the edge that reads.
  sram_128x64_tp u_queue (
    .clk   (clk),
    .ren   (read_issue),
    .raddr (read_pointer),
    .rdata (macro_data),
    .wen   (hold_write),
    .waddr (write_pointer),
    .wdata (hold_record),
    .wmask ({64{1'b1}})
  );

  // READ ISSUE
  // A read lands in the read register three edges after it is decided. It
  // is issued only when the credits in hand move enough records out first.
  always_comb begin
    in_flight  = 3'(read_valid) + 3'(read_done) + 3'(read_issue);
    sure_sends = (credits >= 4'd3) ? 2'd3 : 2'(credits);
    issue      = (unread != 8'd0) & (in_flight <= 3'(sure_sends));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      unread        <= '0;
      used          <= '0;
      read_issue    <= 1'b0;
      read_done     <= 1'b0;
    end else begin
      if (hold_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      unread     <= unread + 8'(in_take & route_macro) - 8'(issue);
      used       <= used + 8'(in_take & route_macro) - 8'(read_done);
      read_issue <= issue;
      read_done  <= read_issue;
    end
  end

  // READ REGISTER
  clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_done),
    .test_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    read_record <= macro_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_done | (read_valid & ~(send & ~send_hold));
    end
  end

endmodule
