package clock_gate_probe_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENGINES = 6;
  localparam int RECORD_SLOTS = 4;
  localparam int REPORT_LIMIT = 20;

  typedef enum int {GATE_OTHER, GATE_RECORD, GATE_SKID} gate_kind_t;

  // CENSUS
  int gates = 0;
  int record_gates [ENGINES][RECORD_SLOTS] = '{default: 0};
  int skid_gates [ENGINES] = '{default: 0};
  int unnamed_gates = 0;                 // record or skid gates without a readable engine or index

  // EVENTS OF THE LAST RISING EDGE
  realtime rclk_rise = 0.0;
  realtime cfg_clk_rise = 0.0;
  bit [RECORD_SLOTS-1:0] record_loads [ENGINES] = '{default: '0};
  int skid_loads [ENGINES] = '{default: 0};

  int pulses = 0;
  int gates_pulsed = 0;
  int errors = 0;

  function automatic void report(string message);
    errors++;
    if (errors <= REPORT_LIMIT) $error("clock gate probe: %s", message);
  endfunction

  function automatic int find(string text, string key);
    for (int i = 0; i + key.len() <= text.len(); i++)
      if (text.substr(i, i + key.len() - 1) == key) return i;
    return -1;
  endfunction

  // The decimal number just after key, or -1.
  function automatic int number_after(string text, string key);
    int at = find(text, key);
    int value = 0;
    int digits = 0;
    if (at < 0) return -1;
    for (int i = at + key.len(); i < text.len() && text[i] >= "0" && text[i] <= "9"; i++) begin
      value = value * 10 + int'(text[i] - "0");
      digits++;
    end
    return digits > 0 ? value : -1;
  endfunction

  function automatic void register_gate(gate_kind_t kind, int engine, int index);
    gates++;
    if (kind == GATE_OTHER) return;
    if (engine < 0 || engine >= ENGINES || index < 0) unnamed_gates++;
    else if (kind == GATE_RECORD && index < RECORD_SLOTS) record_gates[engine][index]++;
    else if (kind == GATE_SKID) skid_gates[engine]++;
    else unnamed_gates++;
  endfunction

  function automatic void gate_rose(gate_kind_t kind, int engine, int index);
    pulses++;
    if (engine < 0 || engine >= ENGINES) return;
    if (kind == GATE_RECORD && index >= 0 && index < RECORD_SLOTS) record_loads[engine][index] = 1'b1;
    else if (kind == GATE_SKID) skid_loads[engine]++;
  endfunction

  // A gated clock must rise with the clock that it gates, so that its registers load on the same
  // edge as the rest of the block. The check is made when the gated clock falls, which is a later
  // time step than the rise, so the rclk and cfg_clk rise times are already up to date.
  function automatic void gate_fell(string name, realtime rise);
    if (rise != rclk_rise && rise != cfg_clk_rise)
      report($sformatf("gated clock of %s rose at %0.3f ns, not at a rising edge of rclk or cfg_clk",
                       name, rise));
  endfunction
endpackage

module clock_gate_probe (
  input wire GCLK
);
  timeunit 1ns;
  timeprecision 1ps;
  import clock_gate_probe_pkg::*;

  string name;
  gate_kind_t kind;
  int engine;
  int index;
  realtime rise;
  bit risen = 1'b0;
  bit pulsed = 1'b0;

  // Gates are told apart by their instance names, of the RTL and of a flat netlist alike.
  initial begin
    name = $sformatf("%m");
    kind = GATE_OTHER;
    engine = number_after(name, "g_engine[");
    index = -1;
    if (find(name, "u_replicate.g_record[") >= 0) begin
      kind = GATE_RECORD;
      index = number_after(name, "g_record[");
    end
    else if (find(name, "u_skid_buffer.g_entry[") >= 0) begin
      kind = GATE_SKID;
      index = number_after(name, "g_entry[");
    end
    register_gate(kind, engine, index);
  end

  // Only clean edges count. A gated clock that goes unknown before the resets is not judged.
  always @(posedge GCLK) begin
    if (GCLK === 1'b1) begin
      rise = $realtime;
      risen = 1'b1;
      if (!pulsed) gates_pulsed++;
      pulsed = 1'b1;
      gate_rose(kind, engine, index);
    end
  end

  always @(negedge GCLK) begin
    if (GCLK === 1'b0 && risen) gate_fell(name, rise);
    risen = 1'b0;
  end
endmodule

module clock_gate_checks (
  input wire rclk,
  input wire cfg_clk,
  input wire rst_n,
  input wire scan_en
);
  timeunit 1ns;
  timeprecision 1ps;
  import clock_gate_probe_pkg::*;

  // The internal reset ends two rclk edges after rst_n, and replicate loads slots at the edge under
  // reset whose records the skid buffer then drops. Five edges clear both.
  localparam int SETTLE_EDGES = 5;

  int quiet_edges = 0;
  int judged_edges = 0;
  bit census_done = 1'b0;
  bit [RECORD_SLOTS-1:0] loads_before [ENGINES] = '{default: '0};
  int slot_loads [ENGINES][RECORD_SLOTS] = '{default: 0};

  always @(posedge rclk) rclk_rise = $realtime;
  always @(posedge cfg_clk) cfg_clk_rise = $realtime;

  // The record check depends on the instance names, so a change of names must not leave it with
  // nothing to judge.
  initial begin : census
    @(negedge rclk);
    census_done = 1'b1;
    if (gates == 0) report("the design has no kit clock gate cells");
    if (unnamed_gates != 0) report($sformatf("%0d record or skid gates with no engine or index in their names",
                                             unnamed_gates));
    for (int e = 0; e < ENGINES; e++) begin
      for (int k = 0; k < RECORD_SLOTS; k++)
        if (record_gates[e][k] != 1)
          report($sformatf("found %0d clock gates for engine %0d record slot %0d", record_gates[e][k], e, k));
      if (skid_gates[e] < RECORD_SLOTS)
        report($sformatf("found %0d skid entry clock gates for engine %0d", skid_gates[e], e));
    end
    $display("clock gate probe: %0d gates, skid entries %0d %0d %0d %0d %0d %0d", gates,
             skid_gates[0], skid_gates[1], skid_gates[2], skid_gates[3], skid_gates[4], skid_gates[5]);
  end

  // Replicate loads record slot k for a group with more than k records for its engine, and the
  // skid buffer stores exactly those records one edge later. So slot k is loaded at one edge when,
  // and only when, the skid buffer loads more than k entries at the next.
  always @(negedge rclk) begin : record_check
    if (rst_n === 1'b1 && scan_en === 1'b0) quiet_edges++;
    else quiet_edges = 0;
    if (quiet_edges > SETTLE_EDGES) judged_edges++;
    for (int e = 0; e < ENGINES; e++) begin
      if (quiet_edges > SETTLE_EDGES)
        for (int k = 0; k < RECORD_SLOTS; k++) begin
          if (loads_before[e][k]) slot_loads[e][k]++;
          if (loads_before[e][k] && skid_loads[e] <= k)
            report($sformatf("engine %0d record slot %0d was loaded, but the skid buffer took %0d records next",
                             e, k, skid_loads[e]));
          if (!loads_before[e][k] && skid_loads[e] > k)
            report($sformatf("engine %0d record slot %0d was not loaded, but the skid buffer took %0d records next",
                             e, k, skid_loads[e]));
        end
      loads_before[e] = record_loads[e];
      record_loads[e] = '0;
      skid_loads[e] = 0;
    end
  end

  // A slot that was never loaded has not been judged. Runs are chosen so that every slot is loaded
  // in at least one of them, and one that loads none cannot pass.
  final begin
    int unloaded;
    unloaded = 0;
    if (!census_done) report("the run ended before the first rclk edge");
    if (judged_edges == 0) report("no rclk edge was judged");
    for (int e = 0; e < ENGINES; e++)
      for (int k = 0; k < RECORD_SLOTS; k++)
        if (slot_loads[e][k] == 0) begin
          unloaded++;
          $display("clock gate probe: engine %0d record slot %0d not loaded in a judged cycle", e, k);
        end
    if (unloaded == ENGINES * RECORD_SLOTS) report("no record slot was loaded in a judged cycle");
    $display("clock gate probe: %0d pulses from %0d of %0d gates, %0d rclk edges judged, %0d record slots never loaded",
             pulses, gates_pulsed, gates, judged_edges, unloaded);
    if (errors == 0) $display("clock gate probe: PASS");
    else $display("clock gate probe: FAIL, %0d errors", errors);
  end
endmodule

bind ICGx1_ASAP7_75t_R clock_gate_probe u_probe (.GCLK(GCLK));
bind popayan_pd clock_gate_checks u_clock_gate_checks (
  .rclk    (rclk),
  .cfg_clk (cfg_clk),
  .rst_n   (rst_n),
  .scan_en (scan_en)
);
