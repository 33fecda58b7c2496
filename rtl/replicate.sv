// One engine's records of the accepted group, packed in slot order.
module replicate #(
  parameter int ENGINE = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [3:0]       acc_valid,
  input  logic [3:0][5:0]  acc_mask,
  input  logic [3:0][63:0] acc_handle,
  output logic [2:0]       record_count,
  output logic [3:0][63:0] record
);

  logic [3:0]       select;
  logic [3:0][1:0]  rank;               // position of a selected slot
  logic [3:0][63:0] packed_record;
  logic [2:0]       count;
  logic [3:0]       record_gclk;

  // PACKING
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      select[j] = acc_valid[j] & acc_mask[j][ENGINE];
    end
    rank[0] = 2'd0;
    rank[1] = 2'(select[0]);
    rank[2] = 2'(select[0]) + 2'(select[1]);
    rank[3] = 2'(select[0]) + 2'(select[1]) + 2'(select[2]);
    count   = 3'(select[0]) + 3'(select[1]) + 3'(select[2]) + 3'(select[3]);
    for (int k = 0; k < 4; k++) begin
      packed_record[k] = '0;
      for (int j = k; j < 4; j++) begin
        if (select[j] && rank[j] == 2'(k)) begin
          packed_record[k] = packed_record[k] | acc_handle[j];
        end
      end
    end
  end

  // CENTRE TO SIDE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      record_count <= '0;
    end else begin
      record_count <= count;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_record
    clock_gate u_record_gate (
      .clk     (clk),
      .en      (count > 3'(k)),
      .test_en (scan_en),
      .gclk    (record_gclk[k])
    );

    logic [63:0] held;

    always_ff @(posedge record_gclk[k]) begin
      held <= packed_record[k];
    end

    assign record[k] = held;
  end

endmodule
