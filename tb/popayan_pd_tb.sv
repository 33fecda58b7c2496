module popayan_pd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // SPECIFICATION LIMITS
  localparam int LANES = 4;
  localparam int ENGINES = 6;
  localparam int BATCHES = 512;
  localparam int CREDITS = 8;
  localparam int HOLD_MAX = 100;
  localparam int LATENCY_MAX = 10;
  localparam int CLEAR_CYCLES = 64;
  localparam int ACK_CYCLES = 32;        // cfg_clk cycles from request or reset end to reg_ack
  localparam logic [31:0] ID_VALUE = 32'h5044_0101;

  localparam int ADDR_TILE_SIZE = 8;
  localparam int ADDR_ENABLE = 9;
  localparam int ADDR_ERROR = 10;
  localparam int ADDR_STATUS = 11;
  localparam int ADDR_ID = 15;

  // BENCH SIZES
  localparam int SLOTS = 32768;
  localparam int VERSIONS = 1024;
  localparam int RESIDENCE = 64;         // cycles a triangle may wait ahead of coverage in a register access
  localparam int REG_TIMEOUT = 400;      // cfg_clk cycles
  localparam int NEVER = 32'h3fff_ffff;

  localparam int FREE = 0;
  localparam int OPEN = 1;
  localparam int CLOSED = 2;

  localparam int GEN_OFF = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_PEAK = 2;
  localparam int GEN_RANDOM = 3;
  localparam int GEN_SHORT = 4;
  localparam int GEN_WORD = 5;
  localparam int GEN_ENGINE = 6;
  localparam int GEN_SPREAD = 7;
  localparam int GEN_PILE = 8;
  localparam int GEN_GATE = 9;

  localparam int LANE_ROUND = 0;
  localparam int LANE_RANDOM = 1;

  // PORTS
  logic rclk;
  logic rst_n;
  logic cfg_clk;
  logic cfg_rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  logic lane_valid [LANES];
  logic [103:0] lane_data [LANES];
  wire lane_ready [LANES];

  wire rec_valid [ENGINES];
  wire [63:0] rec_data [ENGINES];
  logic credit [ENGINES];
  logic rel_valid [ENGINES];
  logic [8:0] rel_batch [ENGINES];

  wire ret_valid;
  wire [8:0] ret_batch;

  logic reg_req;
  logic reg_we;
  logic [5:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;

  popayan_pd dut (
    .rclk(rclk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .shift_clk0(1'b0),
    .shift_clk1(1'b0),
    .shift_clk2(1'b0),
    .shift_clk3(1'b0),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lane0_valid(lane_valid[0]),
    .lane0_ready(lane_ready[0]),
    .lane0_data(lane_data[0]),
    .lane1_valid(lane_valid[1]),
    .lane1_ready(lane_ready[1]),
    .lane1_data(lane_data[1]),
    .lane2_valid(lane_valid[2]),
    .lane2_ready(lane_ready[2]),
    .lane2_data(lane_data[2]),
    .lane3_valid(lane_valid[3]),
    .lane3_ready(lane_ready[3]),
    .lane3_data(lane_data[3]),
    .eng0_rec_valid(rec_valid[0]),
    .eng0_rec_data(rec_data[0]),
    .eng0_credit(credit[0]),
    .eng0_rel_valid(rel_valid[0]),
    .eng0_rel_batch(rel_batch[0]),
    .eng1_rec_valid(rec_valid[1]),
    .eng1_rec_data(rec_data[1]),
    .eng1_credit(credit[1]),
    .eng1_rel_valid(rel_valid[1]),
    .eng1_rel_batch(rel_batch[1]),
    .eng2_rec_valid(rec_valid[2]),
    .eng2_rec_data(rec_data[2]),
    .eng2_credit(credit[2]),
    .eng2_rel_valid(rel_valid[2]),
    .eng2_rel_batch(rel_batch[2]),
    .eng3_rec_valid(rec_valid[3]),
    .eng3_rec_data(rec_data[3]),
    .eng3_credit(credit[3]),
    .eng3_rel_valid(rel_valid[3]),
    .eng3_rel_batch(rel_batch[3]),
    .eng4_rec_valid(rec_valid[4]),
    .eng4_rec_data(rec_data[4]),
    .eng4_credit(credit[4]),
    .eng4_rel_valid(rel_valid[4]),
    .eng4_rel_batch(rel_batch[4]),
    .eng5_rec_valid(rec_valid[5]),
    .eng5_rec_data(rec_data[5]),
    .eng5_credit(credit[5]),
    .eng5_rel_valid(rel_valid[5]),
    .eng5_rel_batch(rel_batch[5]),
    .ret_valid(ret_valid),
    .ret_batch(ret_batch),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // CLOCKS
  real period_ns;

  initial begin
    rclk = 1'b0;
    period_ns = 0.9091;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) rclk = ~rclk;
  end

  // cfg_clk starts off the rclk grid so that the two clocks seldom share an edge
  initial begin
    cfg_clk = 1'b0;
    #0.37;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // RUN STATE
  string test_name;
  string follow_on;                      // directed sequence run after the named test, from +then
  bit trace;
  int seed;
  int cycle;
  int errors;
  int watchdog_cycles;
  int expected_error;
  bit capture;                           // test_mode high and scan_en low for the whole run

  // TRIANGLES BY SEQUENCE NUMBER
  logic [63:0] tri_handle [SLOTS];
  logic [39:0] tri_box [SLOTS];
  int tri_batch [SLOTS];
  int tri_sent [SLOTS];
  int tri_version [SLOTS];
  logic [5:0] tri_mask [SLOTS];
  logic [5:0] tri_got [SLOTS];
  logic [5:0] tri_released [SLOTS];
  bit tri_returned [SLOTS];
  int tri_leader [SLOTS];                // first triangle of GEN_GATE chunk k holds k + 1, others 0
  int tri_deadline [SLOTS];

  int gen_seq;
  int sent_upto;
  int floor_seq;

  // BATCHES
  int batch_state [BATCHES];
  int batch_first [BATCHES];
  int batch_last [BATCHES];
  bit batch_retired [BATCHES];
  int free_batches [$];
  int retired_returns [BATCHES];
  int retired_expected [BATCHES];       // returns allowed after retirement, or -1 for any
  int batches_returned;
  int last_returned_batch;

  // CONFIGURATION MODEL
  logic [191:0] cfg_map;
  logic [1:0] cfg_size;
  logic [5:0] cfg_enable;

  logic [191:0] version_map [VERSIONS];
  logic [1:0] version_size [VERSIONS];
  logic [5:0] version_enable [VERSIONS];
  int version_low [VERSIONS];
  int version_high [VERSIONS];
  bit version_optional [VERSIONS];
  int version_count;
  int settled_version;
  int last_version_cycle;

  // FIFOS
  // Engine and lane FIFOs are rings in one table, because Verilator mishandles an unpacked array
  // of queues indexed by a variable.
  localparam int RING = 256;
  localparam int INBOX = 0;              // records delivered and not taken, one per engine
  localparam int HELD = 6;               // records taken and not released
  localparam int HELD_SINCE = 12;
  localparam int CREDIT_DUE = 18;
  localparam int INJECT = 24;            // releases forced by the error run
  localparam int LANE_QUEUE = 30;        // one per lane
  localparam int FIFOS = 34;

  int fifo_data [FIFOS][RING];
  int fifo_head [FIFOS];
  int fifo_count [FIFOS];

  // LANES
  bit lane_busy [LANES];
  int lane_seq [LANES];
  bit ready_before [LANES];
  int lane_gap_pct;
  int transfers;
  int mask_records;                      // records the sent triangles' masks call for

  // ENGINES
  int next_seq [ENGINES];
  int dut_credit [ENGINES];
  int release_wait [ENGINES];
  int held_peak [ENGINES];
  bit take_stall [ENGINES];
  bit release_stall [ENGINES];
  int take_quota [ENGINES];              // records an engine may still take, or -1 for any
  int take_pct;
  int credit_delay;
  int release_min;
  int release_spread;
  int hold_target;
  int records;
  int undelivered [ENGINES];
  bit clear_noise;

  // GENERATOR
  int gen_mode;
  int gen_budget;
  int gen_lane_mode;
  int gen_next_lane;
  int gen_batch;
  int gen_batch_left;
  int gen_batch_min;
  int gen_batch_max;
  int gen_forced_batch;
  int gen_word_batch;
  int gen_word_length;
  int gen_pattern;
  int gen_short_pct;                     // share of random batches with 1 to 8 triangles
  int gen_engine;                        // the one engine of GEN_ENGINE, GEN_PILE and GEN_GATE
  int gen_chunk;                         // triangles for gen_engine in the open GEN_GATE chunk
  int gen_chunk_left;                    // triangles of that chunk still to make, with its probe
  int gen_chunk_next;                    // size of the next chunk, or 0 for one to four
  int gate_open;                         // GEN_GATE chunks whose first triangle may be offered, or -1
  int gate_let;                          // GEN_GATE chunks let go so far
  int gate_sizes [$];                    // triangles of each GEN_GATE chunk for gen_engine
  int gate_probes [$];                   // the probe that closes it, for another engine

  // RESET TRACKING
  int rst_request;
  int rst_low_cycles;
  int rst_release_cycle;
  realtime rst_assert_time;
  realtime reset_end_time;
  bit judge;
  int cfg_low_cycles;
  bit cfg_judge;
  bit ack_before;
  bit req_before;
  bit reg_busy;
  int req_linger;                        // most cfg_clk cycles reg_req stays high after reg_ack

  // LATENCY
  int latency_watch [$];
  int latency_checked;
  int latency_worst;

  // CLOSE HELD
  // ERROR[2] is predicted as must be 1, must be 0 or undecided, because the ports do not show the
  // flush queue or the zero-event credits exactly.
  localparam int FLUSH_ENTRIES = 4;
  localparam int ZERO_CREDITS = 32;
  localparam int CALM_CYCLES = 12;
  localparam int COPY_SLACK = 3;

  int close_seq [$];
  int close_batch [$];
  int close_first_sent [$];
  int close_accepted [$];                // cycle acceptance was seen at the ports, or -1
  int close_returned [$];
  int close_possible [$];                // last cycle the close may have been held, or -1
  bit close_done [$];                    // its flush has surely run at every engine
  logic [5:0] close_touched [$];
  logic [191:0] close_calm [$];          // calm cycles of each engine when acceptance was seen
  logic [17:0] close_need [$];           // calm cycles each engine then still owed the flush queue
  logic [5:0] batch_touch [BATCHES];
  int batch_first_sent [BATCHES];
  int accepted_upto;
  int last_release [ENGINES];
  int forced_until [ENGINES];
  int calm_count [ENGINES];
  int calm_past [ENGINES][8];

  int hold_possible_last;
  int hold_from;                         // first cycle whose hold may reach the next read of ERROR
  int held_low [$];                      // holds that surely happened, as cycle ranges
  int held_high [$];
  int error_ack;
  int error_reads;
  int undecided_reads;
  bit error_read_decided;
  bit error_read_predicted;
  bit close_held_never;

  bit access_open;
  int access_request;
  int done_request = -1;
  int done_ack = -1;

  logic [63:0] random_state;

  // UTILITIES
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int below(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR %0t ns cycle %0d: %s", $realtime, cycle, message);
    if (errors == 200) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void push(int fifo, int value);
    if (fifo_count[fifo] == RING) begin
      fail($sformatf("bench FIFO %0d overflow", fifo));
      return;
    end
    fifo_data[fifo][(fifo_head[fifo] + fifo_count[fifo]) % RING] = value;
    fifo_count[fifo]++;
  endfunction

  function automatic int pop(int fifo);
    int value = fifo_data[fifo][fifo_head[fifo]];
    fifo_head[fifo] = (fifo_head[fifo] + 1) % RING;
    fifo_count[fifo]--;
    return value;
  endfunction

  function automatic int front(int fifo);
    return fifo_data[fifo][fifo_head[fifo]];
  endfunction

  function automatic int back(int fifo);
    return fifo_data[fifo][(fifo_head[fifo] + fifo_count[fifo] - 1) % RING];
  endfunction

  function automatic int slot(int seq);
    return seq % SLOTS;
  endfunction

  function automatic int ones(logic [5:0] mask);
    int count = 0;
    for (int e = 0; e < ENGINES; e++) count += int'(mask[e]);
    return count;
  endfunction

  // COVERAGE REFERENCE
  function automatic logic [7:0] residues(int low, int high);
    logic [7:0] touched = '0;
    if (high - low >= 7) return 8'hff;
    for (int k = 0; k <= high - low; k++) touched[(low + k) % 8] = 1'b1;
    return touched;
  endfunction

  function automatic logic [5:0] tile_mask(logic [39:0] box, logic [1:0] size, logic [191:0] map,
                                       logic [5:0] enable);
    int x_min = int'(box[9:0]);
    int x_max = int'(box[19:10]);
    int y_min = int'(box[29:20]);
    int y_max = int'(box[39:30]);
    logic [7:0] columns;
    logic [7:0] rows;
    logic [5:0] mask = '0;
    logic [2:0] engine;
    if (x_max < x_min || y_max < y_min) return '0;
    columns = residues(x_min >> size, x_max >> size);
    rows = residues(y_min >> size, y_max >> size);
    for (int r = 0; r < 8; r++)
      for (int c = 0; c < 8; c++)
        if (rows[r] && columns[c]) begin
          engine = map[(8 * r + c) * 3 +: 3];
          if (engine < 3'd6) mask[engine] = 1'b1;
        end
    return mask & enable;
  endfunction

  function automatic logic [191:0] default_map();
    logic [191:0] map;
    for (int k = 0; k < 64; k++) map[k * 3 +: 3] = 3'(k % 6);
    return map;
  endfunction

  // CONFIGURATION VERSIONS
  // Every register write makes the datapath copy the configuration somewhere between the
  // request and the acknowledge, so each write opens a version with that window. A read copies
  // nothing.
  function automatic int add_version(int low, bit optional);
    int last = version_count - 1;
    if (!optional && !version_optional[last] && version_map[last] == cfg_map &&
        version_size[last] == cfg_size && version_enable[last] == cfg_enable)
      return -1;
    if (version_count == VERSIONS) begin
      fail("configuration version table full");
      return -1;
    end
    version_map[version_count] = cfg_map;
    version_size[version_count] = cfg_size;
    version_enable[version_count] = cfg_enable;
    version_low[version_count] = low;
    version_high[version_count] = NEVER;
    version_optional[version_count] = optional;
    last_version_cycle = low;
    version_count++;
    return version_count - 1;
  endfunction

  function automatic void restart_versions();
    version_count = 0;
    version_optional[0] = 1'b0;
    version_map[0] = cfg_map;
    version_size[0] = cfg_size;
    version_enable[0] = cfg_enable;
    version_low[0] = cycle;
    version_high[0] = cycle;
    version_count = 1;
    settled_version = 0;
  endfunction

  function automatic void settle_versions();
    for (int j = settled_version + 1; j < version_count; j++)
      if (!version_optional[j] && version_high[j] < cycle) settled_version = j;
  endfunction

  // A triangle may carry any mix of tile size, tile map and enables taken from the versions that
  // could have been copied while it was ahead of coverage.
  function automatic logic [63:0] allowed(int seq, int now);
    int index = slot(seq);
    int base = tri_version[index];
    int limit = tri_sent[index] + RESIDENCE;
    int picks [$];
    logic [63:0] masks = '0;
    if (now < limit) limit = now;
    picks.push_back(base);
    for (int j = base + 1; j < version_count; j++)
      if (version_low[j] <= limit) picks.push_back(j);
    if (picks.size() == 1) return 64'd1 << tri_mask[index];
    foreach (picks[a])
      foreach (picks[b])
        foreach (picks[c])
          masks[tile_mask(tri_box[index], version_size[picks[a]], version_map[picks[b]],
                      version_enable[picks[c]])] = 1'b1;
    return masks;
  endfunction

  function automatic logic [5:0] all_of(logic [63:0] masks);
    logic [5:0] result = '1;
    for (int k = 0; k < 64; k++) if (masks[k]) result &= 6'(k);
    return result;
  endfunction

  function automatic logic [5:0] any_of(logic [63:0] masks);
    logic [5:0] result = '0;
    for (int k = 0; k < 64; k++) if (masks[k]) result |= 6'(k);
    return result;
  endfunction

  function automatic void cfg_write(int address, logic [31:0] data);
    if (address < 8) cfg_map[24 * address +: 24] = data[23:0];
    else if (address == ADDR_TILE_SIZE) cfg_size = data[1:0];
    else if (address == ADDR_ENABLE) cfg_enable = data[5:0];
  endfunction

  function automatic void cfg_model_reset();
    cfg_map = default_map();
    cfg_size = 2'd0;
    cfg_enable = 6'h3f;
  endfunction

  function automatic logic [31:0] register_model(int address);
    if (address < 8) return {8'h00, cfg_map[24 * address +: 24]};
    if (address == ADDR_TILE_SIZE) return {30'd0, cfg_size};
    if (address == ADDR_ENABLE) return {26'd0, cfg_enable};
    if (address == ADDR_ERROR) return 32'(expected_error);
    if (address == ADDR_STATUS) return 32'd1;
    if (address == ADDR_ID) return ID_VALUE;
    return 32'd0;
  endfunction

  // BOXES
  function automatic logic [39:0] tile_box(int column_low, int column_high, int row_low, int row_high);
    int width = 1 << cfg_size;
    int x_min = column_low * width + below(width);
    int x_max = column_high * width + below(width);
    int y_min = row_low * width + below(width);
    int y_max = row_high * width + below(width);
    int swap;
    if (x_max < x_min) begin swap = x_min; x_min = x_max; x_max = swap; end
    if (y_max < y_min) begin swap = y_min; y_min = y_max; y_max = swap; end
    return {10'(y_max), 10'(y_min), 10'(x_max), 10'(x_min)};
  endfunction

  // Columns start..start+count-1 of one tile row, placed in a random block of 8 by 8 tiles.
  function automatic logic [39:0] row_run(int row, int start, int count);
    int blocks = (1024 >> cfg_size) / 8;
    int column = 8 * below(blocks) + start;
    int line = 8 * below(blocks) + row;
    return tile_box(column, column + count - 1, line, line);
  endfunction

  // In the reset tile map, residue column c of row r belongs to engine (2r + c) mod 6.
  function automatic logic [39:0] engine_run(int first, int count);
    int row = below(8);
    int start = (first + 18 - 2 * row) % 6;
    return row_run(row, start, count);
  endfunction

  function automatic logic [39:0] large_box();
    return {10'(between(1008, 1023)), 10'(below(16)), 10'(between(1008, 1023)), 10'(below(16))};
  endfunction

  function automatic logic [39:0] random_box();
    int tiles = 1024 >> cfg_size;
    int column = below(tiles - 1);
    int line = below(tiles - 1);
    int pick = below(100);
    if (pick < 60) return tile_box(column, column, line, line);
    if (pick < 77) return tile_box(column, column + 1, line, line);
    if (pick < 94) return tile_box(column, column, line, line + 1);
    if (pick < 96) return tile_box(column, column + 1, line, line + 1);
    if (pick < 97) return large_box();
    if (pick < 98)
      return {10'(between(0, 511)), 10'(between(512, 1023)), 10'(between(0, 1023)), 10'(between(0, 1023))};
    column = below(tiles - 12);
    return tile_box(column, column + between(2, 11), line, line);
  endfunction

  function automatic logic [39:0] make_box();
    int pick;
    case (gen_mode)
      GEN_WORKLOAD: begin
        pick = gen_seq % 4;
        if (pick == 0) return engine_run(0, 2);
        if (pick == 1) return engine_run(2, 1);
        if (pick == 2) return engine_run(3, 2);
        return engine_run(5, 1);
      end
      GEN_PEAK: return large_box();
      GEN_SHORT: begin
        // row 0 of the short-batch map is 0 3 1 2 4 5 6 7
        if (below(16) == 0) return row_run(0, 6, 2);
        pick = gen_pattern % 4;
        gen_pattern++;
        if (pick == 0) return row_run(0, 0, 2);
        if (pick == 1) return row_run(0, 2, 1);
        if (pick == 2) return row_run(0, 3, 1);
        return row_run(0, 4, 2);
      end
      GEN_WORD: begin
        if (gen_word_length > 0) return large_box();
        pick = gen_pattern % 3;
        gen_pattern++;
        return engine_run(2 * pick, 2);
      end
      GEN_ENGINE: return engine_run(gen_engine, 1);
      GEN_GATE: begin
        if (gen_chunk_left == 0) begin
          gen_chunk = gen_chunk_next > 0 ? gen_chunk_next : between(1, 4);
          gen_chunk_next = 0;
          gen_chunk_left = gen_chunk + 1;
          gate_sizes.push_back(gen_chunk);
        end
        gen_chunk_left--;
        if (gen_chunk_left > 0) return engine_run(gen_engine, 1);
        gate_probes.push_back(gen_seq);
        return engine_run((gen_engine + 3) % ENGINES, 1);
      end
      GEN_PILE: begin
        // one-triangle batches, every other one with an empty box
        gen_pattern++;
        if (gen_pattern % 2 == 0) return engine_run(gen_engine, 1);
        return {10'd0, 10'd1, 10'd0, 10'd1};
      end
      GEN_SPREAD: begin
        pick = between(1, 6);
        return row_run(below(8), below(9 - pick), pick);
      end
      default: return random_box();
    endcase
  endfunction

  // GENERATOR
  function automatic int batch_length();
    case (gen_mode)
      GEN_SHORT: return between(1, 4);
      GEN_PILE: return 1;
      GEN_WORD: return gen_word_length > 0 ? gen_word_length : 1;
      GEN_RANDOM: return below(100) < gen_short_pct ? between(1, 8) : between(gen_batch_min, gen_batch_max);
      default: return between(gen_batch_min, gen_batch_max);
    endcase
  endfunction

  function automatic int allocate_batch();
    int batch;
    if (gen_forced_batch >= 0) begin
      batch = gen_forced_batch;
      gen_forced_batch = -1;
      return batch;
    end
    if (gen_mode == GEN_WORD) begin
      batch = gen_word_batch;
      if (batch_state[batch] != FREE || batch_retired[batch]) return -1;
      gen_word_batch = (batch + 1) % BATCHES;
      return batch;
    end
    while (free_batches.size() > 0) begin
      batch = free_batches.pop_front();
      if (batch_state[batch] == FREE && !batch_retired[batch]) return batch;
    end
    return -1;
  endfunction

  function automatic bit generate_one();
    int lane;
    int batch;
    int index;
    bit last;
    logic [39:0] box;
    if (gen_mode == GEN_OFF || gen_budget == 0) return 1'b0;
    if (gen_seq - floor_seq >= SLOTS - 64) return 1'b0;
    lane = gen_lane_mode == LANE_ROUND ? gen_seq % LANES : gen_next_lane;
    if (fifo_count[LANE_QUEUE + lane] >= 4) return 1'b0;
    if (gen_batch_left == 0) begin
      batch = allocate_batch();
      if (batch < 0) return 1'b0;
      gen_batch = batch;
      gen_batch_left = batch_length();
      batch_state[batch] = OPEN;
      batch_open(batch);
      batch_first[batch] = gen_seq;
    end
    if (gen_budget > 0 && gen_budget < gen_batch_left) gen_batch_left = gen_budget;
    last = gen_batch_left == 1;
    box = make_box();
    index = slot(gen_seq);
    tri_handle[index] = {13'(next_random()), 13'(next_random()), 13'(next_random()), 9'(gen_batch), last,
                         15'(gen_seq)};
    tri_box[index] = box;
    tri_batch[index] = gen_batch;
    tri_sent[index] = -1;
    tri_version[index] = 0;
    tri_mask[index] = '0;
    tri_got[index] = '0;
    tri_released[index] = '0;
    tri_returned[index] = 1'b0;
    tri_deadline[index] = 0;
    tri_leader[index] = gen_mode == GEN_GATE && gen_chunk_left == gen_chunk ? gate_sizes.size() : 0;
    push(LANE_QUEUE + lane, gen_seq);
    if (last) begin
      batch_state[gen_batch] = CLOSED;
      batch_last[gen_batch] = gen_seq;
    end
    gen_seq++;
    gen_batch_left--;
    if (gen_budget > 0) gen_budget--;
    gen_next_lane = below(LANES);
    return 1'b1;
  endfunction

  // Ends generation at the close of the open batch.
  function automatic void generation_close();
    gen_budget = gen_batch_left;
  endfunction

  function automatic void update_floor();
    floor_seq = gen_seq;
    for (int b = 0; b < BATCHES; b++)
      if (batch_state[b] != FREE && !batch_retired[b] && batch_first[b] < floor_seq) floor_seq = batch_first[b];
  endfunction

  // SCOREBOARD RESET (rst_n resets the lanes and engines with the block)
  function automatic void bench_reset();
    for (int fifo = 0; fifo < FIFOS; fifo++) begin
      fifo_head[fifo] = 0;
      fifo_count[fifo] = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      lane_busy[l] = 1'b0;
      ready_before[l] = 1'b0;
      lane_valid[l] = 1'b0;
    end
    for (int e = 0; e < ENGINES; e++) begin
      next_seq[e] = 0;
      dut_credit[e] = CREDITS;
      release_wait[e] = -1;
      held_peak[e] = 0;
      undelivered[e] = 0;
      credit[e] = 1'b0;
      rel_valid[e] = 1'b0;
      rel_batch[e] = '0;
    end
    free_batches.delete();
    for (int b = 0; b < BATCHES; b++) begin
      batch_state[b] = FREE;
      batch_retired[b] = 1'b0;
      retired_returns[b] = 0;
      retired_expected[b] = -1;
      free_batches.push_back(b);
    end
    gen_seq = 0;
    gen_batch_left = 0;
    gen_forced_batch = -1;
    gen_word_batch = 0;
    sent_upto = 0;
    floor_seq = 0;
    latency_watch.delete();
    expected_error = 0;
    restart_versions();
    close_held_reset();
  endfunction

  // LANE TRANSFERS
  // The bound holds when every lower number was sent before, and each engine of the mask holds
  // no undelivered record and has a free credit. The other engines must hold none either,
  // because triangles are accepted in order and a lower one may wait for its own engines.
  // Triangles near a configuration change are left out because their masks are not known
  // exactly.
  function automatic bit contention_free(int seq);
    int index = slot(seq);
    if (sent_upto != seq || tri_mask[index] == '0) return 1'b0;
    if (reg_busy || cycle - last_version_cycle < 2 * RESIDENCE) return 1'b0;
    for (int e = 0; e < ENGINES; e++)
      if (undelivered[e] > 0 || (tri_mask[index][e] && dut_credit[e] < 1)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void lane_transfer(int seq);
    int index = slot(seq);
    tri_sent[index] = cycle;
    tri_version[index] = settled_version;
    tri_mask[index] = tile_mask(tri_box[index], version_size[settled_version], version_map[settled_version],
                            version_enable[settled_version]);
    transfers++;
    mask_records += ones(tri_mask[index]);
    close_transfer(seq);
    if (trace) $display("cycle %0d: seq %0d sent, mask %b, box %h", cycle, seq, tri_mask[index], tri_box[index]);
  endfunction

  // GEN_GATE makes chunks of one to four triangles for gen_engine, each followed by a probe for
  // the engine three places on. A lane holds back the first triangle of a chunk until the test
  // lets it go, and chunks go in order. The triangles after it wait at the other lane heads, and
  // the chunk is then accepted as one group.
  function automatic bit lane_gated(int lane);
    int leader = tri_leader[slot(front(LANE_QUEUE + lane))];
    return leader > 0 && gate_open >= 0 && (gate_open == 0 || leader != gate_let + 1);
  endfunction

  // Once the probe engine has its probe, every triangle of the chunk has been accepted.
  function automatic bit gate_passed(int index);
    if (index >= gate_probes.size()) return 1'b0;
    return tri_got[slot(gate_probes[index])][(gen_engine + 3) % ENGINES];
  endfunction

  // RECORDS AT THE ENGINE PORTS
  function automatic void record_arrival(int engine, logic [63:0] handle);
    int seq;
    int index;
    logic [63:0] masks;
    logic [5:0] required;
    logic [5:0] possible;
    if (next_seq[engine] < floor_seq) next_seq[engine] = floor_seq;
    seq = next_seq[engine] + ((int'(handle[14:0]) - next_seq[engine]) & 32'h7fff);
    index = slot(seq);
    records++;
    if (seq > accepted_upto) accepted_upto = seq;
    if (trace) $display("cycle %0d: engine %0d record seq %0d", cycle, engine, handle[14:0]);
    dut_credit[engine]--;
    if (dut_credit[engine] < 0) begin
      fail($sformatf("engine %0d got a record without a credit", engine));
      dut_credit[engine] = 0;
    end
    push(INBOX + engine, seq);
    if (seq >= gen_seq || tri_sent[index] < 0) begin
      fail($sformatf("engine %0d got seq %0d, which no lane has sent (next expected %0d)", engine,
                     handle[14:0], next_seq[engine]));
      fifo_count[INBOX + engine]--;
      return;
    end
    if (handle !== tri_handle[index])
      fail($sformatf("engine %0d got handle %h for seq %0d, sent %h", engine, handle, seq, tri_handle[index]));
    for (int skipped = next_seq[engine]; skipped < seq; skipped++)
      if (tri_sent[slot(skipped)] < 0)
        fail($sformatf("engine %0d got seq %0d before seq %0d was sent", engine, seq, skipped));
      else if (!batch_retired[tri_batch[slot(skipped)]] && !tri_returned[slot(skipped)]) begin
        required = all_of(allowed(skipped, cycle));
        if (required[engine])
          fail($sformatf("engine %0d got seq %0d before seq %0d, which its mask includes", engine, seq, skipped));
      end
    masks = allowed(seq, cycle);
    possible = any_of(masks);
    if (!possible[engine])
      fail($sformatf("engine %0d got seq %0d outside its mask (box %h, masks %h)", engine, seq,
                     tri_box[index], masks));
    if (tri_returned[index] && !batch_retired[tri_batch[index]])
      fail($sformatf("engine %0d got seq %0d after batch %0d was returned", engine, seq, tri_batch[index]));
    if (tri_mask[index][engine] && !tri_got[index][engine]) undelivered[engine]--;
    tri_got[index][engine] = 1'b1;
    next_seq[engine] = seq + 1;
    if (tri_deadline[index] > 0) begin
      latency_checked++;
      if (cycle - tri_sent[index] > latency_worst) latency_worst = cycle - tri_sent[index];
    end
  endfunction

  // BATCH RETURNS
  function automatic void batch_return(int batch);
    logic [63:0] masks;
    int index;
    batches_returned++;
    if (trace) $display("cycle %0d: batch %0d returned", cycle, batch);
    close_return(batch);
    if (batch_retired[batch]) begin
      retired_returns[batch]++;
      return;
    end
    if (batch_state[batch] != CLOSED || tri_sent[slot(batch_last[batch])] < 0) begin
      fail($sformatf("batch %0d returned while not closed (state %0d)", batch, batch_state[batch]));
      return;
    end
    for (int seq = batch_first[batch]; seq <= batch_last[batch]; seq++) begin
      index = slot(seq);
      masks = allowed(seq, cycle);
      if ((tri_got[index] & ~tri_released[index]) != '0)
        fail($sformatf("batch %0d returned before seq %0d was released by engines %b", batch, seq,
                       tri_got[index] & ~tri_released[index]));
      if (!masks[tri_got[index]])
        fail($sformatf("batch %0d returned with seq %0d delivered to %b, allowed masks %h", batch, seq,
                       tri_got[index], masks));
      for (int e = 0; e < ENGINES; e++)
        if (tri_mask[index][e] && !tri_got[index][e]) undelivered[e]--;
      tri_returned[index] = 1'b1;
    end
    batch_state[batch] = FREE;
    free_batches.push_back(batch);
    last_returned_batch = batch;
  endfunction

  // CLOSE-HELD PREDICTION
  function automatic void close_held_reset();
    close_seq.delete();
    close_batch.delete();
    close_first_sent.delete();
    close_accepted.delete();
    close_returned.delete();
    close_possible.delete();
    close_done.delete();
    close_touched.delete();
    close_calm.delete();
    close_need.delete();
    for (int b = 0; b < BATCHES; b++) begin
      batch_touch[b] = '0;
      batch_first_sent[b] = -1;
    end
    for (int e = 0; e < ENGINES; e++) begin
      last_release[e] = -1;
      forced_until[e] = -NEVER;
      calm_count[e] = 0;
      for (int k = 0; k < 8; k++) calm_past[e][k] = 0;
    end
    accepted_upto = -1;
    hold_possible_last = -NEVER;
    hold_from = cycle;
    error_ack = cycle;
    held_low.delete();
    held_high.delete();
  endfunction

  // A configuration write near the batch's transfers may have widened any mask.
  function automatic logic [5:0] touch_now(logic [5:0] touched, int first_sent);
    if (first_sent < 0 || last_version_cycle >= first_sent - RESIDENCE - 2) return '1;
    return touched;
  endfunction

  function automatic void batch_open(int batch);
    batch_touch[batch] = '0;
    batch_first_sent[batch] = -1;
  endfunction

  function automatic void close_transfer(int seq);
    int index = slot(seq);
    int batch = tri_batch[index];
    int k = close_seq.size();
    batch_touch[batch] |= any_of(allowed(seq, cycle));
    if (batch_first_sent[batch] < 0) batch_first_sent[batch] = cycle;
    if (!tri_handle[index][15]) return;
    while (k > 0 && close_seq[k - 1] > seq) k--;
    close_seq.insert(k, seq);
    close_batch.insert(k, batch);
    close_first_sent.insert(k, batch_first_sent[batch]);
    close_accepted.insert(k, -1);
    close_returned.insert(k, -1);
    close_possible.insert(k, -1);
    close_done.insert(k, 1'b0);
    close_touched.insert(k, batch_touch[batch]);
    close_calm.insert(k, '0);
    close_need.insert(k, '0);
  endfunction

  function automatic void close_return(int batch);
    for (int k = 0; k < close_seq.size(); k++)
      if (close_batch[k] == batch && close_returned[k] < 0) begin
        close_returned[k] = cycle;
        if (close_seq[k] > accepted_upto) accepted_upto = close_seq[k];
        return;
      end
  endfunction

  // A flush waits only while its engine's release stream changes batch, and each calm cycle of the
  // engine runs the oldest flush waiting there. Entries leave the flush queue in order.
  function automatic void close_step();
    int waiting_from;
    int flush_ahead = 0;
    int credits_held [ENGINES];
    int owed [ENGINES];
    int latest_change = -NEVER;
    logic [191:0] snapshot;
    logic [17:0] need;
    logic [5:0] touched;
    bit quiet;
    bit taken;
    bit possible;

    // calm engines
    for (int e = 0; e < ENGINES; e++) begin
      if (rel_valid[e]) begin
        if (int'(rel_batch[e]) != last_release[e]) forced_until[e] = cycle + 2;
        last_release[e] = int'(rel_batch[e]);
      end
      if (cycle > forced_until[e]) calm_count[e]++;
      calm_past[e][cycle % 8] = calm_count[e];
      if (forced_until[e] > latest_change) latest_change = forced_until[e];
      credits_held[e] = 0;
      owed[e] = 0;
    end
    quiet = cycle - latest_change >= CALM_CYCLES;

    // acceptance and flushes
    waiting_from = close_seq.size();
    for (int k = 0; k < close_seq.size(); k++) begin
      touched = touch_now(close_touched[k], close_first_sent[k]);
      if (close_accepted[k] < 0 && close_seq[k] <= accepted_upto) begin
        close_accepted[k] = cycle;
        for (int e = 0; e < ENGINES; e++) begin
          snapshot[32 * e +: 32] = calm_count[e];
          need[3 * e +: 3] = 3'(owed[e] + 1);
        end
        close_calm[k] = snapshot;
        close_need[k] = need;
      end
      if (!close_done[k]) begin
        if (close_returned[k] >= 0 && cycle - close_returned[k] >= 8) close_done[k] = 1'b1;
        else if (close_accepted[k] >= 0) begin
          snapshot = close_calm[k];
          need = close_need[k];
          taken = 1'b1;
          for (int e = 0; e < ENGINES; e++)
            if (touched[e] && calm_past[e][(cycle + 4) % 8] - int'(snapshot[32 * e +: 32]) <
                              int'(need[3 * e +: 3]))
              taken = 1'b0;
          close_done[k] = taken;
        end
      end
      if (!close_done[k]) begin
        if (waiting_from == close_seq.size()) waiting_from = k;
        for (int e = 0; e < ENGINES; e++) if (touched[e] && owed[e] < FLUSH_ENTRIES) owed[e]++;
      end
    end

    // entries out of the queue and returned
    for (int k = waiting_from - 1; k >= 0; k--)
      if (close_returned[k] >= 0) begin
        close_seq.delete(k);
        close_batch.delete(k);
        close_first_sent.delete(k);
        close_accepted.delete(k);
        close_returned.delete(k);
        close_possible.delete(k);
        close_done.delete(k);
        close_touched.delete(k);
        close_calm.delete(k);
        close_need.delete(k);
        waiting_from--;
      end

    // closes that may wait at admission
    for (int k = 0; k < close_seq.size(); k++) begin
      if (close_accepted[k] < 0) begin
        possible = !quiet && flush_ahead >= FLUSH_ENTRIES;
        touched = touch_now(batch_touch[close_batch[k]], batch_first_sent[close_batch[k]]);
        for (int e = 0; e < ENGINES; e++)
          if (touched[e] && credits_held[e] >= ZERO_CREDITS) possible = 1'b1;
        if (possible) begin
          hold_possible_last = cycle;
          close_possible[k] = cycle;
        end
      end
      if (k >= waiting_from) flush_ahead++;
      if (close_returned[k] < 0) begin
        touched = touch_now(close_touched[k], close_first_sent[k]);
        for (int e = 0; e < ENGINES; e++) if (touched[e]) credits_held[e]++;
      end
    end
  endfunction

  // A watched triangle may miss the latency bound only where its close or one ahead of it may have
  // been held since its transfer, and then a close was held.
  function automatic bit close_excused(int seq);
    int index = slot(seq);
    for (int k = 0; k < close_seq.size() && close_seq[k] <= seq; k++)
      if (close_possible[k] >= tri_sent[index]) begin
        held_low.push_back(tri_sent[index]);
        held_high.push_back(tri_deadline[index]);
        tri_deadline[index] = 0;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  // A hold goes to the first read of ERROR whose copy comes more than two cycles after it, and a
  // copy falls between the request and the acknowledge.
  function automatic void close_held_read(logic value, int request, int acknowledge);
    int sure = -1;
    bit must;
    bit may = hold_possible_last >= hold_from;
    foreach (held_low[k])
      if (held_low[k] >= error_ack + COPY_SLACK && held_high[k] <= request - COPY_SLACK) sure = k;
    must = sure >= 0;
    error_reads++;
    error_read_decided = must || !may;
    error_read_predicted = must;
    if ($isunknown(value)) fail("ERROR[2] is unknown");
    else if (must && !value)
      fail($sformatf("ERROR[2] read 0, but a close was held between cycles %0d and %0d, after the last read",
                     held_low[sure], held_high[sure]));
    else if (!may && value)
      fail($sformatf("ERROR[2] read 1, but no close can have been held since cycle %0d", hold_from));
    else if (close_held_never && value) fail("ERROR[2] read 1 in a run whose closes must never be held");
    if (!error_read_decided) undecided_reads++;
    if (trace)
      $display("cycle %0d: ERROR[2] read %b, predicted %s", cycle, value,
               !error_read_decided ? "undecided" : must ? "1" : "0");
    hold_from = request - COPY_SLACK;
    error_ack = acknowledge;
    for (int k = held_low.size() - 1; k >= 0; k--)
      if (held_low[k] < acknowledge + COPY_SLACK) begin
        held_low.delete(k);
        held_high.delete(k);
      end
  endfunction

  // cfg_rst_n drops the holds that an access has handed over.
  function automatic void close_held_cfg_reset();
    if (done_request >= 0 && done_request - COPY_SLACK > hold_from) hold_from = done_request - COPY_SLACK;
    for (int k = held_low.size() - 1; k >= 0; k--)
      if (access_open || done_ack >= held_low[k] - COPY_SLACK) begin
        held_low.delete(k);
        held_high.delete(k);
      end
    access_open = 1'b0;
  endfunction

  // ENGINE MODEL
  function automatic void engine_step(int engine);
    int seq;
    int due;
    credit[engine] = 1'b0;
    rel_valid[engine] = 1'b0;

    // release the oldest record held
    if (fifo_count[INJECT + engine] > 0) begin
      rel_valid[engine] = 1'b1;
      rel_batch[engine] = 9'(pop(INJECT + engine));
    end
    else if (!release_stall[engine] && fifo_count[HELD + engine] > 0) begin
      if (release_wait[engine] < 0) release_wait[engine] = release_min + below(release_spread + 1);
      if (fifo_count[HELD + engine] >= hold_target ||
          cycle - front(HELD_SINCE + engine) >= release_wait[engine]) begin
        seq = pop(HELD + engine);
        void'(pop(HELD_SINCE + engine));
        release_wait[engine] = -1;
        rel_valid[engine] = 1'b1;
        rel_batch[engine] = 9'(tri_batch[slot(seq)]);
        tri_released[slot(seq)][engine] = 1'b1;
        if (trace)
          $display("cycle %0d: engine %0d releases seq %0d of batch %0d", cycle, engine, seq, rel_batch[engine]);
      end
    end

    // take a waiting record and owe a credit for it
    if (!take_stall[engine] && take_quota[engine] != 0 && fifo_count[INBOX + engine] > 0 &&
        fifo_count[HELD + engine] < HOLD_MAX && below(100) < take_pct) begin
      if (take_quota[engine] > 0) take_quota[engine]--;
      seq = pop(INBOX + engine);
      push(HELD + engine, seq);
      push(HELD_SINCE + engine, cycle);
      if (fifo_count[HELD + engine] > held_peak[engine]) held_peak[engine] = fifo_count[HELD + engine];
      due = cycle + below(credit_delay + 1);
      if (fifo_count[CREDIT_DUE + engine] > 0 && back(CREDIT_DUE + engine) > due) due = back(CREDIT_DUE + engine);
      push(CREDIT_DUE + engine, due);
    end

    if (fifo_count[CREDIT_DUE + engine] > 0 && front(CREDIT_DUE + engine) <= cycle) begin
      void'(pop(CREDIT_DUE + engine));
      credit[engine] = 1'b1;
      dut_credit[engine]++;
    end
  endfunction

  // CYCLE STEP
  // Inputs change and outputs are sampled on the falling edge of rclk, clear of every rising edge.
  bit sample_ready [LANES];
  bit sample_sent [LANES];
  bit sample_valid [ENGINES];
  logic [63:0] sample_data [ENGINES];
  bit sample_return;
  logic [8:0] sample_batch;

  always @(negedge rclk) begin : cycle_step
    int index;
    cycle++;

    if (rst_request == 1) begin
      rst_n = 1'b0;
      rst_assert_time = $realtime;
      rst_request = 0;
      rst_low_cycles = 0;
      bench_reset();
    end
    else if (rst_request == 2) begin
      rst_n = 1'b1;
      rst_request = 0;
      rst_release_cycle = cycle;
      reset_end_time = $realtime;
    end
    if (!rst_n) rst_low_cycles++;
    if (rst_low_cycles >= 3) judge = 1'b1;

    for (int l = 0; l < LANES; l++) sample_ready[l] = lane_ready[l] === 1'b1;
    for (int e = 0; e < ENGINES; e++) begin
      sample_valid[e] = rec_valid[e] === 1'b1;
      sample_data[e] = rec_data[e];
    end
    sample_return = ret_valid === 1'b1;
    sample_batch = ret_batch;

    // reset behaviour of the outputs
    if (judge) begin
      for (int l = 0; l < LANES; l++)
        if ($isunknown(lane_ready[l])) fail($sformatf("lane%0d_ready is unknown", l));
      for (int e = 0; e < ENGINES; e++) begin
        if ($isunknown(rec_valid[e])) fail($sformatf("eng%0d_rec_valid is unknown", e));
        if (sample_valid[e] && $isunknown(rec_data[e])) fail($sformatf("eng%0d_rec_data is unknown", e));
      end
      if ($isunknown(ret_valid)) fail("ret_valid is unknown");
      if (sample_return && $isunknown(ret_batch)) fail("ret_batch is unknown");
    end
    if (!rst_n && rst_low_cycles >= 3) begin
      for (int l = 0; l < LANES; l++)
        if (sample_ready[l]) fail($sformatf("lane%0d_ready high during rst_n", l));
      for (int e = 0; e < ENGINES; e++)
        if (sample_valid[e]) fail($sformatf("eng%0d_rec_valid high during rst_n", e));
      if (sample_return) fail("ret_valid high during rst_n");
    end

    if (rst_n && judge) begin
      settle_versions();
      if (cycle % 64 == 0) update_floor();

      for (int l = 0; l < LANES; l++)
        if (sample_ready[l] && cycle - rst_release_cycle < CLEAR_CYCLES)
          fail($sformatf("lane%0d_ready high %0d cycles after rst_n ended, inside the memory clear", l,
                         cycle - rst_release_cycle));

      // lane transfers on the rising edge just passed
      for (int l = 0; l < LANES; l++) begin
        sample_sent[l] = lane_busy[l] && ready_before[l];
        if (sample_sent[l]) lane_transfer(lane_seq[l]);
      end
      for (int l = 0; l < LANES; l++)
        if (sample_sent[l] && contention_free(lane_seq[l])) begin
          tri_deadline[slot(lane_seq[l])] = cycle + LATENCY_MAX;
          latency_watch.push_back(lane_seq[l]);
        end
      for (int l = 0; l < LANES; l++)
        if (sample_sent[l]) begin
          for (int e = 0; e < ENGINES; e++) if (tri_mask[slot(lane_seq[l])][e]) undelivered[e]++;
          lane_busy[l] = 1'b0;
        end
      while (sent_upto < gen_seq && tri_sent[slot(sent_upto)] >= 0) sent_upto++;

      for (int e = 0; e < ENGINES; e++)
        if (sample_valid[e]) record_arrival(e, sample_data[e]);
      if (sample_return) batch_return(int'(sample_batch));

      for (int e = 0; e < ENGINES; e++) engine_step(e);

      // credits and releases during the macro clear must be ignored
      if (clear_noise && cycle - rst_release_cycle >= 4 && cycle - rst_release_cycle < 40)
        for (int e = 0; e < ENGINES; e++) begin
          credit[e] = 1'b1;
          rel_valid[e] = 1'b1;
          rel_batch[e] = 9'(cycle);
        end
      close_step();

      // contention-free latency bound
      for (int k = latency_watch.size() - 1; k >= 0; k--) begin
        index = slot(latency_watch[k]);
        if ((tri_got[index] & tri_mask[index]) == tri_mask[index]) latency_watch.delete(k);
        else if (cycle > tri_deadline[index]) begin
          if (!close_excused(latency_watch[k]))
            $error("seq %0d sent in cycle %0d has not reached engines %b within %0d cycles",
                   latency_watch[k], tri_sent[index], tri_mask[index] & ~tri_got[index], LATENCY_MAX);
          latency_watch.delete(k);
        end
      end

      // next lane data
      while (generate_one());
      for (int l = 0; l < LANES; l++) begin
        if (!lane_busy[l] && fifo_count[LANE_QUEUE + l] > 0 && !lane_gated(l) &&
            below(100) >= lane_gap_pct) begin
          lane_seq[l] = pop(LANE_QUEUE + l);
          if (tri_leader[slot(lane_seq[l])] > 0) begin
            gate_let++;
            if (gate_open > 0) gate_open--;
          end
          lane_busy[l] = 1'b1;
          lane_data[l] = {tri_handle[slot(lane_seq[l])], tri_box[slot(lane_seq[l])]};
        end
        lane_valid[l] = lane_busy[l];
      end
    end
    else begin
      for (int l = 0; l < LANES; l++) lane_valid[l] = 1'b0;
      for (int e = 0; e < ENGINES; e++) begin
        credit[e] = 1'b0;
        rel_valid[e] = 1'b0;
      end
    end

    for (int l = 0; l < LANES; l++) ready_before[l] = sample_ready[l];

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // REGISTER PORT CHECKS
  always @(negedge cfg_clk) begin : cfg_step
    if (!cfg_rst_n) cfg_low_cycles++;
    else cfg_low_cycles = 0;
    if (cfg_low_cycles >= 3) cfg_judge = 1'b1;
    if (cfg_judge && $isunknown(reg_ack)) fail("reg_ack is unknown");
    if (cfg_low_cycles >= 3 && reg_ack !== 1'b0) fail("reg_ack high during cfg_rst_n");
    if (cfg_judge && cfg_rst_n && reg_ack === 1'b1 && !ack_before && !req_before)
      fail("reg_ack rose without a request");
    if (cfg_judge && !rst_n && $realtime - rst_assert_time > 15.0 && reg_ack !== 1'b0)
      fail("reg_ack high during rst_n");
    if (cfg_judge && cfg_rst_n && reg_ack === 1'b0 && ack_before && req_before)
      fail("reg_ack fell while reg_req was still high");
    ack_before = reg_ack === 1'b1;
    req_before = reg_req === 1'b1;
  end

  // REGISTER ACCESS
  task automatic reg_access(input bit write, input int address, input logic [31:0] data,
                            output logic [31:0] value);
    int waited = 0;
    int version;
    realtime start;
    @(negedge cfg_clk);
    start = $realtime;
    reg_busy = 1'b1;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = 6'(address);
    reg_wdata = data;
    if (write) cfg_write(address, data);
    version = -1;
    if (write) version = add_version(cycle - 1, 1'b0);
    while (reg_ack !== 1'b1 && waited < REG_TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1)
      fail($sformatf("%s of register 0x%02h not acknowledged in %0d cfg_clk cycles", write ? "write" : "read",
                     address, REG_TIMEOUT));
    if (reset_end_time > start) start = reset_end_time;
    if (reg_ack === 1'b1 && $realtime - start > ACK_CYCLES * 5.0 + 2.5)
      fail($sformatf("access to register 0x%02h acknowledged %0.1f ns after its request or the last reset",
                     address, $realtime - start));
    value = reg_rdata;
    if (version >= 0) version_high[version] = cycle + 1;
    if (trace)
      $display("cycle %0d: %s 0x%02h data %h, requested in cycle %0d", cycle, write ? "write" : "read", address,
               write ? data : value, version >= 0 ? version_low[version] + 1 : -1);
    if (req_linger > 0) begin
      repeat (below(req_linger + 1)) @(negedge cfg_clk);
      if (reg_ack !== 1'b1) fail($sformatf("reg_ack fell before reg_req after the access to 0x%02h", address));
      if (!write && reg_rdata !== value)
        fail($sformatf("reg_rdata of 0x%02h changed from %h to %h while reg_ack was high", address, value,
                       reg_rdata));
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < REG_TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stayed high after the access to 0x%02h", address));
    reg_busy = 1'b0;
  endtask

  task automatic reg_write(int address, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  // ERROR[2] is judged at the port, for every read of ERROR.
  task automatic reg_expect(int address, logic [31:0] expected, string what);
    logic [31:0] value;
    logic [31:0] care = address == ADDR_ERROR ? 32'hffff_fffb : 32'hffff_ffff;
    reg_access(1'b0, address, 32'd0, value);
    if ((value & care) !== (expected & care))
      fail($sformatf("%s: register 0x%02h read 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  task automatic reg_check(int address, string what);
    reg_expect(address, register_model(address), what);
  endtask

  // RUN CONTROL
  task automatic wait_cycles(int count);
    repeat (count) @(posedge rclk);
  endtask

  function automatic bit lanes_idle();
    if (gen_budget != 0 && gen_mode != GEN_OFF) return 1'b0;
    for (int l = 0; l < LANES; l++)
      if (lane_busy[l] || fifo_count[LANE_QUEUE + l] > 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit all_idle();
    if (!lanes_idle()) return 1'b0;
    for (int e = 0; e < ENGINES; e++)
      if (fifo_count[INBOX + e] > 0 || fifo_count[HELD + e] > 0 || fifo_count[CREDIT_DUE + e] > 0 ||
          fifo_count[INJECT + e] > 0)
        return 1'b0;
    for (int b = 0; b < BATCHES; b++)
      if (batch_state[b] != FREE && !batch_retired[b]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void status_dump();
    int open_batches = 0;
    for (int b = 0; b < BATCHES; b++)
      if (batch_state[b] != FREE && !batch_retired[b]) begin
        if (open_batches < 4)
          $display("  batch %0d state %0d seq %0d..%0d", b, batch_state[b], batch_first[b], batch_last[b]);
        open_batches++;
      end
    $display("  generated %0d, sent up to %0d, batches not returned %0d", gen_seq, sent_upto, open_batches);
    for (int e = 0; e < ENGINES; e++)
      $display("  engine %0d: next seq %0d, untaken %0d, held %0d, credits at the block %0d", e, next_seq[e],
               fifo_count[INBOX + e], fifo_count[HELD + e], dut_credit[e]);
  endfunction

  // Closes the open batch, then waits until every record is delivered and released and every
  // batch is returned.
  task automatic drain(int limit);
    int waited = 0;
    generation_close();
    while (!all_idle() && waited < limit) begin
      wait_cycles(8);
      waited += 8;
    end
    if (!all_idle()) begin
      fail($sformatf("traffic not finished %0d cycles after the last batch", limit));
      status_dump();
    end
    gen_mode = GEN_OFF;
    wait_cycles(40);
    for (int b = 0; b < BATCHES; b++)
      if (batch_retired[b] && retired_expected[b] >= 0 && retired_returns[b] != retired_expected[b])
        fail($sformatf("batch %0d returned %0d times after its error, expected %0d", b, retired_returns[b],
                       retired_expected[b]));
  endtask

  task automatic engines_prompt();
    take_pct = 100;
    credit_delay = 0;
    release_min = 2;
    release_spread = 0;
    hold_target = HOLD_MAX;
    for (int e = 0; e < ENGINES; e++) begin
      take_stall[e] = 1'b0;
      release_stall[e] = 1'b0;
      take_quota[e] = -1;
    end
  endtask

  task automatic generation(int mode, int budget);
    gen_mode = mode;
    gen_budget = budget;
  endtask

  task automatic reset_rclk_pulse(int cycles);
    @(posedge rclk);
    rst_request = 1;
    wait_cycles(cycles);
    rst_request = 2;
    @(negedge rclk);
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (!(sample_ready[0] && sample_ready[1] && sample_ready[2] && sample_ready[3]) && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= 2000) fail("lane_ready did not rise after reset");
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    test_mode = capture;
    scan_en = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_valid[l] = 1'b0;
      lane_data[l] = '0;
    end
    for (int e = 0; e < ENGINES; e++) begin
      credit[e] = 1'b0;
      rel_valid[e] = 1'b0;
      rel_batch[e] = '0;
    end
    cfg_model_reset();
    bench_reset();
    wait_cycles(24);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    reset_end_time = $realtime;
    @(posedge rclk);
    rst_request = 2;
    wait_ready();
  endtask

  task automatic finish_run();
    if (gen_mode != GEN_OFF) drain(4000);
    reg_check(ADDR_ERROR, "error register at the end of the run");
    reg_check(ADDR_STATUS, "status register at the end of the run");
    if (follow_on != "") return;         // the directed sequences come next, then this again
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d triangles sent, %0d records, %0d batches returned, %0d latency checks (worst %0d)",
             test_name, transfers, records, batches_returned, latency_checked, latency_worst);
    $display("run %s: %0d reads of ERROR, %0d with ERROR[2] undecided", test_name, error_reads, undecided_reads);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // TESTS
  task automatic test_workload();
    int window_start;
    int window_transfers;
    close_held_never = 1'b1;
    start_up();
    engines_prompt();
    release_min = 8;
    gen_lane_mode = LANE_ROUND;
    gen_batch_min = 32;
    gen_batch_max = 48;
    generation(GEN_WORKLOAD, -1);

    wait_cycles(300);
    window_start = cycle;
    window_transfers = transfers;
    wait_cycles(7500);
    $display("FIGURE triangles_per_kcycle %0d", (transfers - window_transfers) * 1000 / (cycle - window_start));

    // engines hold their allowed 100 records
    hold_target = HOLD_MAX;
    release_min = 1000000;
    wait_cycles(300);
    window_start = cycle;
    window_transfers = transfers;
    wait_cycles(600);
    $display("FIGURE held_triangles_per_kcycle %0d",
             (transfers - window_transfers) * 1000 / (cycle - window_start));
    for (int e = 0; e < ENGINES; e++)
      if (held_peak[e] != HOLD_MAX)
        fail($sformatf("engine %0d held at most %0d records, not %0d", e, held_peak[e], HOLD_MAX));

    // functional peak with large triangles to every engine while every engine releases
    release_min = 2;
    generation(GEN_PEAK, -1);
    wait_cycles(400);
    $display("FIGURE peak_start_ns %0d", int'($realtime));
    wait_cycles(500);
    $display("FIGURE peak_end_ns %0d", int'($realtime));
    finish_run();
  endtask

  task automatic test_random();
    int window_start;
    int window_transfers;
    int window_records;
    start_up();
    reg_write(ADDR_TILE_SIZE, 32'(seed % 4));

    // random masks at full offer, engines taking a record a cycle
    engines_prompt();
    release_min = 8;
    gen_lane_mode = LANE_ROUND;
    gen_batch_min = 32;
    gen_batch_max = 64;
    gen_short_pct = 0;
    generation(GEN_RANDOM, -1);
    wait_cycles(300);
    window_start = cycle;
    window_transfers = transfers;
    window_records = mask_records;
    wait_cycles(1500);
    $display("FIGURE random_triangles_per_kcycle %0d",
             (transfers - window_transfers) * 1000 / (cycle - window_start));
    $display("FIGURE random_engines_per_100_triangles %0d",
             (mask_records - window_records) * 100 / (transfers - window_transfers));

    // lane gaps, late credits, random release delays and short batches
    gen_lane_mode = LANE_RANDOM;
    gen_batch_min = 16;
    gen_short_pct = 30;
    hold_target = between(40, HOLD_MAX);
    window_start = cycle;
    window_transfers = transfers;
    for (int phase = 0; phase < 6; phase++) begin
      take_pct = between(50, 100);
      credit_delay = below(6);
      lane_gap_pct = below(40);
      release_min = 0;
      release_spread = between(0, 200);
      for (int e = 0; e < ENGINES; e++) take_stall[e] = below(16) == 0;
      wait_cycles(600);
    end
    $display("FIGURE random_stalled_triangles_per_kcycle %0d",
             (transfers - window_transfers) * 1000 / (cycle - window_start));
    engines_prompt();
    finish_run();
  endtask

  task automatic test_short_batches();
    start_up();
    reg_write(0, 32'h00fa_c458);   // row 0 engines 0 3 1 2 4 5 6 7
    engines_prompt();
    release_min = 0;
    gen_lane_mode = LANE_ROUND;
    generation(GEN_SHORT, 2400);
    wait_cycles(1000);
    lane_gap_pct = 30;
    gen_lane_mode = LANE_RANDOM;
    wait_cycles(600);
    drain(2000);

    // One-triangle batches to one engine, every other one touching no engine. A close enters
    // the pending-mask pipeline in every cycle ahead of any zero event, so the engine's zero
    // events queue up until its credits stop admission.
    reg_write(0, {8'h00, default_map()[23:0]});
    lane_gap_pct = 0;
    gen_lane_mode = LANE_ROUND;
    for (int e = 0; e < ENGINES; e++) begin
      gen_engine = e;
      generation(GEN_PILE, 160);
      for (int waited = 0; waited < 1000 && gen_budget != 0; waited += 8) wait_cycles(8);
      drain(1000);
    end
    finish_run();
  endtask

  task automatic test_bank_word();
    start_up();
    engines_prompt();
    release_min = 0;
    gen_lane_mode = LANE_ROUND;

    // one triangle a batch to every engine, released back to back
    gen_word_length = 1;
    generation(GEN_WORD, 600);
    wait_cycles(700);

    // two triangles a batch, so releases of one batch meet on consecutive cycles
    gen_word_length = 2;
    generation(GEN_WORD, 600);
    wait_cycles(700);

    // pairs of engines, one triangle a batch
    gen_word_length = 0;
    generation(GEN_WORD, 600);
    wait_cycles(700);

    // eight batches of one word close, then every engine releases them together
    gen_word_length = 1;
    for (int word = 0; word < 12; word++) begin
      for (int e = 0; e < ENGINES; e++) release_stall[e] = 1'b1;
      gen_word_batch = 8 * (word % 64);
      generation(GEN_WORD, 8);
      wait_cycles(40);
      for (int e = 0; e < ENGINES; e++) release_stall[e] = 1'b0;
      wait_cycles(30);
    end
    finish_run();
  endtask

  task automatic test_reset_rclk();
    start_up();
    reg_write(ADDR_TILE_SIZE, 32'd1);
    reg_write(1, 32'h0052_9c31);
    take_pct = 80;
    release_min = 10;
    release_spread = 60;
    hold_target = HOLD_MAX;
    lane_gap_pct = 10;
    gen_lane_mode = LANE_RANDOM;
    gen_batch_min = 8;
    gen_batch_max = 40;
    generation(GEN_RANDOM, -1);
    wait_cycles(600);

    // rst_n alone, then a lane transfer and a register write in the first cycle after it
    clear_noise = 1'b1;
    reset_rclk_pulse(12);
    reg_write(ADDR_TILE_SIZE, 32'd2);
    wait_ready();
    reg_check(ADDR_STATUS, "status after rst_n");
    reg_check(ADDR_TILE_SIZE, "tile size kept through rst_n");
    wait_cycles(500);

    // again with engines stalled and queues full, and a read started while rst_n is asserted
    clear_noise = 1'b0;
    for (int e = 0; e < ENGINES; e++) take_stall[e] = 1'b1;
    wait_cycles(300);
    reg_check(ADDR_ERROR, "error register after releases during the clear");
    @(posedge rclk);
    rst_request = 1;
    wait_cycles(3);
    fork
      reg_check(1, "tile map row 1 read across rst_n");
      begin
        wait_cycles(12);
        rst_request = 2;
      end
    join
    for (int e = 0; e < ENGINES; e++) take_stall[e] = 1'b0;
    wait_ready();
    wait_cycles(500);
    finish_run();
  endtask

  task automatic test_reset_cfg();
    start_up();
    take_pct = 90;
    release_min = 4;
    release_spread = 30;
    hold_target = HOLD_MAX;
    lane_gap_pct = 10;
    gen_lane_mode = LANE_RANDOM;
    gen_batch_min = 8;
    gen_batch_max = 40;
    generation(GEN_RANDOM, -1);

    // one write before cfg_rst_n
    reg_write(ADDR_TILE_SIZE, 32'd1);
    wait_cycles(300);
    cfg_reset_pulse(20);
    reg_write(ADDR_TILE_SIZE, 32'd2);
    wait_cycles(300);
    reg_check(ADDR_ENABLE, "enables after cfg_rst_n");
    reg_check(0, "tile map row 0 after cfg_rst_n");

    // two writes since the last cfg_rst_n
    reg_write(ADDR_ENABLE, 32'h3b);
    wait_cycles(300);
    cfg_reset_pulse(20);
    reg_check(ADDR_TILE_SIZE, "tile size in the first cycle after cfg_rst_n");
    wait_cycles(300);
    for (int address = 0; address < 10; address++) reg_check(address, "reset value after cfg_rst_n");
    wait_cycles(200);
    finish_run();
  endtask

  // The datapath keeps its copy while cfg_rst_n is held during traffic.
  task automatic cfg_reset_pulse(int cycles);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    cfg_model_reset();
    if (trace) $display("cycle %0d: cfg_rst_n asserted", cycle);
    repeat (cycles) @(negedge cfg_clk);
    if (trace) $display("cycle %0d: cfg_rst_n released", cycle);
    cfg_rst_n = 1'b1;
    reset_end_time = $realtime;
  endtask

  task automatic test_registers();
    logic [31:0] pattern;
    start_up();

    // reset values
    for (int address = 0; address < 64; address++) reg_check(address, "reset value");

    // write and read back
    for (int address = 0; address < 8; address++) begin
      pattern = {8'hff, 24'(next_random())};
      reg_write(address, pattern);
      reg_check(address, "tile map read back");
    end
    reg_write(ADDR_TILE_SIZE, 32'hffff_fffe);
    reg_check(ADDR_TILE_SIZE, "tile size read back");
    reg_write(ADDR_TILE_SIZE, 32'h0000_0001);
    reg_check(ADDR_TILE_SIZE, "tile size read back");
    reg_write(ADDR_ENABLE, 32'hffff_ffd5);
    reg_check(ADDR_ENABLE, "enables read back");

    // read-only and unmapped addresses ignore writes
    reg_write(ADDR_ERROR, 32'hffff_ffff);
    reg_write(ADDR_STATUS, 32'h0000_0000);
    reg_write(ADDR_ID, 32'h1234_5678);
    for (int address = 10; address < 16; address++) reg_check(address, "read-only or unmapped after a write");
    reg_write(32'h3f, 32'hffff_ffff);
    reg_write(32'h20, 32'hffff_ffff);
    reg_check(32'h3f, "unmapped after a write");
    reg_check(32'h20, "unmapped after a write");
    for (int address = 0; address < 10; address++) reg_check(address, "unchanged by other writes");

    // configuration changes during traffic
    engines_prompt();
    release_min = 6;
    lane_gap_pct = 20;
    gen_lane_mode = LANE_RANDOM;
    gen_batch_min = 8;
    gen_batch_max = 40;
    generation(GEN_RANDOM, -1);
    wait_cycles(200);
    reg_write(ADDR_ENABLE, 32'h3f);
    wait_cycles(100);
    reg_write(ADDR_TILE_SIZE, 32'd2);
    wait_cycles(100);
    reg_write(3, 32'h0000_0000);
    wait_cycles(100);
    reg_write(ADDR_TILE_SIZE, 32'd0);
    for (int address = 0; address < 8; address++) reg_write(address, {8'h00, default_map()[24 * address +: 24]});
    wait_cycles(100);

    // records already queued are delivered after the change
    for (int round = 0; round < 3; round++) begin
      for (int e = 0; e < ENGINES; e++) take_stall[e] = 1'b1;
      generation(GEN_SPREAD, 48);
      wait_cycles(150);
      case (round)
        0: reg_write(ADDR_ENABLE, 32'h2a);
        1: reg_write(ADDR_TILE_SIZE, 32'd1);
        default: reg_write(2, 32'h0000_0000);
      endcase
      generation(GEN_SPREAD, 32);
      wait_cycles(150);
      for (int e = 0; e < ENGINES; e++) take_stall[e] = 1'b0;
      wait_cycles(150);
    end
    reg_check(ADDR_STATUS, "status during traffic");
    reg_check(ADDR_ERROR, "error during traffic");
    finish_run();
  endtask

  task automatic test_errors();
    int reused;
    start_up();
    engines_prompt();
    release_min = 4;
    gen_lane_mode = LANE_ROUND;
    gen_batch_min = 4;
    gen_batch_max = 16;

    // a release for a batch that was never sent
    batch_retired[300] = 1'b1;
    retired_expected[300] = 0;
    generation(GEN_RANDOM, 300);
    wait_cycles(60);
    push(INJECT + 2, 300);
    wait_cycles(60);
    expected_error = 1;
    reg_check(ADDR_ERROR, "release error after a stray release");
    wait_cycles(100);
    cfg_reset_pulse(4);
    reg_check(ADDR_ERROR, "release error after cfg_rst_n");
    drain(2000);
    reg_check(ADDR_ERROR, "release error after more traffic");
    reset_rclk_pulse(12);
    wait_ready();
    reg_check(ADDR_ERROR, "error register after rst_n");

    // an extra release of a batch already returned
    generation(GEN_RANDOM, 200);
    wait_cycles(200);
    batch_retired[last_returned_batch] = 1'b1;
    retired_expected[last_returned_batch] = 0;
    push(INJECT + 4, last_returned_batch);
    wait_cycles(60);
    expected_error = 1;
    reg_check(ADDR_ERROR, "release error after an extra release");
    drain(2000);
    reg_check(ADDR_ERROR, "release error after more traffic");
    reset_rclk_pulse(12);
    wait_ready();
    reg_check(ADDR_ERROR, "error register after rst_n");

    // a triangle for a batch that has not been returned
    generation(GEN_RANDOM, 100);
    drain(2000);
    release_stall[0] = 1'b1;
    gen_batch_min = 4;
    gen_batch_max = 4;
    gen_engine = 0;
    generation(GEN_ENGINE, 4);
    wait_cycles(40);
    reused = gen_batch;
    batch_retired[reused] = 1'b1;
    retired_expected[reused] = 1;
    gen_forced_batch = reused;
    gen_batch_min = 3;
    gen_batch_max = 3;
    generation(GEN_WORKLOAD, 3);
    wait_cycles(60);
    expected_error = 2;
    reg_check(ADDR_ERROR, "reuse error after early batch reuse");
    release_stall[0] = 1'b0;
    gen_batch_min = 4;
    gen_batch_max = 16;
    generation(GEN_RANDOM, 200);
    drain(2000);
    reg_check(ADDR_ERROR, "reuse error after more traffic");
    reset_rclk_pulse(12);
    wait_ready();
    reg_check(ADDR_ERROR, "error register after rst_n");
    generation(GEN_RANDOM, 100);
    finish_run();
  endtask

  task automatic test_fill_engine();
    start_up();
    engines_prompt();
    gen_lane_mode = LANE_ROUND;
    for (int e = 0; e < ENGINES; e++) begin
      gen_engine = e;
      gen_batch_min = 300;
      gen_batch_max = 300;

      // the engine takes 100 records and holds them, then stops returning credits
      release_stall[e] = 1'b1;
      generation(GEN_ENGINE, 300);
      wait_cycles(200);
      if (fifo_count[HELD + e] != HOLD_MAX)
        fail($sformatf("engine %0d holds %0d records, not %0d", e, fifo_count[HELD + e], HOLD_MAX));
      take_stall[e] = 1'b1;
      wait_cycles(400);
      if (fifo_count[INBOX + e] != CREDITS)
        fail($sformatf("engine %0d has %0d records waiting, expected its %0d credits' worth", e,
                       fifo_count[INBOX + e], CREDITS));
      if (!(lane_busy[0] || lane_busy[1] || lane_busy[2] || lane_busy[3]))
        fail($sformatf("every triangle of the batch was accepted while engine %0d was stalled", e));

      // the engine takes one to four records at a time, and each take lets as many triangles in
      take_stall[e] = 1'b0;
      release_stall[e] = 1'b0;
      for (int step = 0; step < 60 && !lanes_idle(); step++) begin
        take_quota[e] = between(1, 4);
        wait_cycles(16);
      end
      if (!lanes_idle()) fail($sformatf("the lanes did not empty while engine %0d took records", e));
      take_quota[e] = -1;
      drain(2000);

      // Chunks let go together land in the skid on consecutive cycles, behind records it still
      // holds.
      gate_open = 0;
      gate_sizes.delete();
      gate_probes.delete();
      gate_let = 0;
      gen_chunk_left = 0;
      gen_batch_min = 4;
      gen_batch_max = 16;
      generation(GEN_GATE, 200);
      for (int step = 0; step < 24; step++) begin
        wait_cycles(20);
        gate_open = between(1, 4);
      end
      gate_open = -1;
      drain(1000);

      // The same into a full skid. A long chunk fills the engine while it is stalled, and the
      // engine then takes single records until all of it is in. Before each later chunk is let
      // go the engine takes as many records as it holds, so each chunk exactly fills the skid
      // again. Batches stay long, because each one holds a zero-event credit until released.
      gate_sizes.delete();
      gate_probes.delete();
      gate_let = 0;
      gen_chunk_left = 0;
      take_stall[e] = 1'b1;
      gate_open = 1;
      gen_batch_min = 40;
      gen_batch_max = 40;
      gen_chunk_next = 160;
      generation(GEN_GATE, 500);
      wait_cycles(300);
      take_quota[e] = 0;
      take_stall[e] = 1'b0;
      for (int step = 0; step < 40 && !gate_passed(0); step++) begin
        take_quota[e] = 1;
        wait_cycles(24);
      end
      if (!gate_passed(0)) fail($sformatf("the chunk that fills engine %0d was not all accepted", e));
      for (int index = 1; index < 64; index++) begin
        take_quota[e] = gate_sizes[index];
        wait_cycles(10);
        gate_open = 1;
        wait_cycles(16);
        for (int step = 0; step < 8 && !gate_passed(index); step++) begin
          wait_cycles(8);
          if (!gate_passed(index)) take_quota[e] = 1;
        end
      end
      take_quota[e] = -1;
      gate_open = -1;
      drain(2000);
    end
    finish_run();
  endtask

  task automatic test_cfg_reset_copy();
    int version;
    int waited;
    logic [31:0] data;
    int address;
    start_up();
    engines_prompt();
    release_min = 4;
    lane_gap_pct = 30;
    gen_lane_mode = LANE_RANDOM;
    gen_batch_min = 8;
    gen_batch_max = 32;
    generation(GEN_RANDOM, -1);
    for (int delay = 0; delay < 8; delay++) begin
      reg_write(ADDR_TILE_SIZE, 32'd1);
      reg_write(ADDR_ENABLE, 32'h37);
      reg_write(3, 32'h00b6_d1c8);
      wait_cycles(60);

      // a write whose copy is under way when cfg_rst_n asserts
      address = delay % 2 == 0 ? ADDR_TILE_SIZE : ADDR_ENABLE;
      data = delay % 2 == 0 ? 32'd2 : 32'h3d;
      @(negedge cfg_clk);
      reg_busy = 1'b1;
      reg_req = 1'b1;
      reg_we = 1'b1;
      reg_addr = 6'(address);
      reg_wdata = data;
      cfg_write(address, data);
      version = add_version(cycle - 1, 1'b1);
      for (waited = 0; waited < delay; waited++) begin
        @(negedge cfg_clk);
        if (reg_ack === 1'b1 && reg_req) begin
          reg_req = 1'b0;
          version_optional[version] = 1'b0;
          version_high[version] = cycle + 1;
        end
      end
      cfg_rst_n = 1'b0;
      reg_req = 1'b0;
      cfg_model_reset();
      repeat (4) @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      repeat (2) @(negedge cfg_clk);
      reg_busy = 1'b0;
      wait_cycles(150);

      // the master starts the write again
      reg_write(address, data);
      wait_cycles(20);
    end
    finish_run();
  endtask

  task automatic test_latency();
    start_up();
    engines_prompt();
    release_min = 0;
    gen_lane_mode = LANE_RANDOM;
    gen_batch_min = 1;
    gen_batch_max = 3;
    for (int size = 0; size < 4; size++) begin
      if (size > 0) begin
        wait_cycles(40);
        reg_write(ADDR_TILE_SIZE, 32'(size));
        wait_cycles(2 * RESIDENCE + 10);
      end
      for (int k = 0; k < 16; k++) begin
        generation(GEN_SPREAD, 1);
        wait_cycles(28);
      end
    end
    if (latency_checked < 100)
      fail($sformatf("only %0d records were checked against the latency bound", latency_checked));
    $display("FIGURE max_latency_cycles %0d", latency_worst);
    finish_run();
  endtask

  task automatic test_capture();
    start_up();
    reg_check(ADDR_ID, "identification in capture");
    req_linger = 3;
    take_pct = 85;
    release_min = 4;
    release_spread = 40;
    lane_gap_pct = 10;
    gen_lane_mode = LANE_RANDOM;
    gen_batch_min = 8;
    gen_batch_max = 40;
    generation(GEN_RANDOM, -1);
    reg_write(ADDR_TILE_SIZE, 32'd1);
    reg_write(4, 32'h0058_c4b1);
    wait_cycles(400);
    reg_check(4, "tile map row 4 in capture");

    // rst_n alone, then a lane transfer and a register write in the first cycle after it
    reset_rclk_pulse(12);
    reg_write(ADDR_ENABLE, 32'h3e);
    wait_ready();
    reg_check(ADDR_STATUS, "status after rst_n in capture");
    reg_check(ADDR_TILE_SIZE, "tile size kept through rst_n in capture");
    wait_cycles(400);

    // cfg_rst_n alone, then a read in the first cycle after it
    cfg_reset_pulse(20);
    reg_check(ADDR_ENABLE, "enables in the first cycle after cfg_rst_n in capture");
    wait_cycles(300);
    reg_write(ADDR_TILE_SIZE, 32'd2);
    wait_cycles(300);

    // rst_n inside cfg_rst_n, so the fresh copy after rst_n takes the reset configuration
    fork
      cfg_reset_pulse(8);
      begin
        repeat (2) @(negedge cfg_clk);
        reset_rclk_pulse(12);
      end
    join
    wait_ready();
    for (int address = 0; address < 10; address++)
      reg_check(address, "reset value after both resets in capture");
    wait_cycles(300);
    finish_run();
  endtask

  // TRANSACTION LOG
  // With +log each port event is printed as a LOG line for the reference model's replay: the rclk
  // edge number, the event and its fields. Inputs are taken at the edge that samples them, records
  // and returns in the cycle that ends at it.
  bit log_on;
  bit log_rst_n = 1'b1;
  bit log_cfg_rst_n = 1'b1;
  bit log_ready;
  bit log_req;
  bit log_ack;

  // Port activity for the directed checks, by edge number
  int sent_edge [256];                   // first 256 sequence numbers after rst_n
  int record_edge [256][ENGINES];
  int return_count [BATCHES];
  int return_edge [BATCHES];
  int release_edge [ENGINES];

  always @(posedge rclk) begin : port_log
    int seq;
    if (rst_n !== log_rst_n) begin
      log_rst_n = rst_n;
      if (log_on) $display("LOG %0d rst_n %0d", cycle, rst_n);
      if (!rst_n) log_ready = 1'b0;
    end
    if (cfg_rst_n !== log_cfg_rst_n) begin
      log_cfg_rst_n = cfg_rst_n;
      if (log_on) $display("LOG %0d cfg_rst_n %0d", cycle, cfg_rst_n);
      if (!cfg_rst_n) close_held_cfg_reset();
    end
    if (rst_n) begin
      for (int e = 0; e < ENGINES; e++)
        if (rec_valid[e] === 1'b1) begin
          seq = int'(rec_data[e][14:0]);
          if (seq < 256) record_edge[seq][e] = cycle;
          if (log_on) $display("LOG %0d record %0d %h", cycle, e, rec_data[e]);
        end
      if (ret_valid === 1'b1 && !$isunknown(ret_batch)) begin
        return_count[ret_batch]++;
        return_edge[ret_batch] = cycle;
        if (log_on) $display("LOG %0d return %0d", cycle, ret_batch);
      end
      if (!log_ready && lane_ready[0] === 1'b1) begin
        log_ready = 1'b1;
        if (log_on) $display("LOG %0d ready", cycle);
      end
      for (int l = 0; l < LANES; l++)
        if (lane_valid[l] && lane_ready[l] === 1'b1) begin
          seq = int'(lane_data[l][54:40]);
          if (seq < 256) sent_edge[seq] = cycle;
          if (log_on) $display("LOG %0d lane %0d %h", cycle, l, lane_data[l]);
        end
      for (int e = 0; e < ENGINES; e++) begin
        if (rel_valid[e]) begin
          release_edge[e] = cycle;
          if (log_on) $display("LOG %0d release %0d %0d", cycle, e, rel_batch[e]);
        end
        if (credit[e] && log_on) $display("LOG %0d credit %0d", cycle, e);
      end
    end
    if (reg_req && !log_req) begin
      access_open = 1'b1;
      access_request = cycle;
      if (log_on) $display("LOG %0d reg_begin %0d %h %h", cycle, reg_we, reg_addr, reg_wdata);
    end
    if (reg_ack === 1'b1 && !log_ack) begin
      if (log_on) $display("LOG %0d reg_end %h", cycle, reg_rdata);
      if (access_open && !reg_we && reg_addr == 6'(ADDR_ERROR))
        close_held_read(reg_rdata[2], access_request, cycle);
      access_open = 1'b0;
      done_request = access_request;
      done_ack = cycle;
    end
    log_req = reg_req;
    log_ack = reg_ack === 1'b1;
  end

  final if (log_on) $display("LOG %0d end", cycle);

  // DIRECTED SEQUENCES
  // A directed sequence plans its offers and releases by edge number, and the player makes each
  // request at its edge. Engines take a record in the cycle it arrives, return its credit at once
  // and release only when told. Each sequence starts from rst_n, so its sequence numbers start at 0.
  int plan_edge [$];
  int plan_lane [$];                     // -1 for a release
  int plan_batch [$];                    // edges of the run for a release
  bit plan_last [$];
  logic [5:0] plan_engines [$];
  int plan_offers;                       // offers planned and not yet made
  int release_until [ENGINES] = '{default: -1};  // last edge of a planned release run, or -1

  // Returns the triangle's sequence number.
  function automatic int plan_offer(int number, int lane, int batch, bit last, logic [5:0] engines);
    plan_request(number, lane, batch, last, engines);
    plan_offers++;
    return gen_seq + plan_offers - 1;
  endfunction

  // The engines release one record an edge, count times from edge number on.
  function automatic void plan_release(int number, logic [5:0] engines, int count = 1);
    plan_request(number, -1, count, 1'b0, engines);
  endfunction

  function automatic void plan_request(int number, int lane, int batch, bit last, logic [5:0] engines);
    if (number <= cycle + 1 || (plan_edge.size() > 0 && number < plan_edge[plan_edge.size() - 1]))
      fail($sformatf("directed request for edge %0d planned at edge %0d, too late or out of order", number, cycle));
    plan_edge.push_back(number);
    plan_lane.push_back(lane);
    plan_batch.push_back(batch);
    plan_last.push_back(last);
    plan_engines.push_back(engines);
  endfunction

  // A box that covers exactly the given engines, which follow on from each other, in the reset
  // configuration
  function automatic logic [39:0] engine_box(logic [5:0] engines);
    logic [39:0] box;
    int first = 0;
    if (engines == '0) return {10'd0, 10'd1, 10'd0, 10'd1};
    for (int e = 0; e < ENGINES; e++)
      if (engines[e] && !engines[(e + ENGINES - 1) % ENGINES]) first = e;
    box = engine_run(first, ones(engines));
    if (tile_mask(box, cfg_size, cfg_map, cfg_enable) != engines)
      fail($sformatf("box %h does not cover exactly engines %b", box, engines));
    return box;
  endfunction

  // The lane offers the triangle from the next edge on.
  function automatic void directed_offer(int lane, int batch, bit last, logic [5:0] engines);
    int seq = gen_seq;
    int index = slot(seq);
    tri_handle[index] = {13'(next_random()), 13'(next_random()), 13'(next_random()), 9'(batch), last, 15'(seq)};
    tri_box[index] = engine_box(engines);
    tri_batch[index] = batch;
    tri_sent[index] = -1;
    tri_version[index] = 0;
    tri_mask[index] = '0;
    tri_got[index] = '0;
    tri_released[index] = '0;
    tri_returned[index] = 1'b0;
    tri_deadline[index] = 0;
    tri_leader[index] = 0;
    push(LANE_QUEUE + lane, seq);
    if (batch_state[batch] != OPEN) begin
      batch_state[batch] = OPEN;
      batch_first[batch] = seq;
      batch_open(batch);
    end
    if (last) begin
      batch_state[batch] = CLOSED;
      batch_last[batch] = seq;
    end
    gen_seq++;
  endfunction

  // PLAYER
  // Runs just after each edge and makes the requests of the next one.
  always @(posedge rclk) begin : directed_player
    for (int e = 0; e < ENGINES; e++)
      if (release_until[e] >= 0 && cycle >= release_until[e]) begin
        release_stall[e] = 1'b1;
        release_until[e] = -1;
      end
    while (plan_edge.size() > 0 && plan_edge[0] <= cycle + 1) begin
      if (plan_edge[0] <= cycle) fail($sformatf("directed request for edge %0d made late", plan_edge[0]));
      if (plan_lane[0] >= 0) begin
        directed_offer(plan_lane[0], plan_batch[0], plan_last[0], plan_engines[0]);
        plan_offers--;
      end
      else
        for (int e = 0; e < ENGINES; e++)
          if (plan_engines[0][e]) begin
            release_stall[e] = 1'b0;
            release_until[e] = plan_edge[0] + plan_batch[0] - 1;
          end
      void'(plan_edge.pop_front());
      void'(plan_lane.pop_front());
      void'(plan_batch.pop_front());
      void'(plan_last.pop_front());
      void'(plan_engines.pop_front());
    end
  end

  // Waits until edge number has passed.
  task automatic until_edge(int number);
    while (cycle < number) @(posedge rclk);
  endtask

  task automatic directed_start();
    if (cycle == 0) start_up();
    else begin
      reset_rclk_pulse(12);
      wait_ready();
    end
    for (int address = 0; address < 8; address++)
      if (cfg_map[24 * address +: 24] != default_map()[24 * address +: 24])
        reg_write(address, {8'h00, default_map()[24 * address +: 24]});
    if (cfg_size != 2'd0) reg_write(ADDR_TILE_SIZE, 32'd0);
    if (cfg_enable != 6'h3f) reg_write(ADDR_ENABLE, 32'h3f);
    engines_prompt();
    release_min = 0;
    lane_gap_pct = 0;
    clear_noise = 1'b0;
    gen_mode = GEN_OFF;
    gen_budget = 0;
    plan_offers = 0;
    for (int e = 0; e < ENGINES; e++) begin
      release_stall[e] = 1'b1;
      release_until[e] = -1;
      release_edge[e] = -1;
    end
    for (int seq = 0; seq < 256; seq++) begin
      sent_edge[seq] = -1;
      for (int e = 0; e < ENGINES; e++) record_edge[seq][e] = -1;
    end
    for (int b = 0; b < BATCHES; b++) begin
      return_count[b] = 0;
      return_edge[b] = -1;
    end
    wait_cycles(1);
  endtask

  // Every engine releases what it holds, and every batch must come back.
  task automatic directed_end(string name);
    until_edge(plan_edge.size() > 0 ? plan_edge[plan_edge.size() - 1] : cycle);
    for (int e = 0; e < ENGINES; e++) begin
      release_stall[e] = 1'b0;
      release_until[e] = -1;
    end
    drain(1000);
    reg_check(ADDR_ERROR, $sformatf("error register at the end of %s", name));
    $display("directed %s: ended at cycle %0d, %0d errors so far", name, cycle, errors);
  endtask

  // DIRECTED CHECKS
  function automatic void expect_returns(int batch, int count, string when);
    if (return_count[batch] != count)
      fail($sformatf("batch %0d returned %0d times %s, expected %0d", batch, return_count[batch], when, count));
  endfunction

  // A counterexample needs its requests to meet inside the block in one given cycle. The bench
  // cannot see that cycle, so it checks the port timing that puts them there, as measured on this
  // RTL with nothing ahead and no cut. A failure here means that the run must be timed again.
  localparam int SENT_TO_RECORD = 8;
  localparam int SENT_TO_EMPTY_RETURN = 8;
  localparam int RELEASE_TO_RETURN = 12;

  function automatic void expect_edge(int seen, int planned, string what);
    if (seen != planned)
      fail($sformatf("the run no longer reaches its case: %s at edge %0d, planned for edge %0d", what, seen,
                     planned));
  endfunction

  function automatic void expect_held(int seq, int engine, string what);
    if (record_edge[seq][engine] <= sent_edge[seq] + SENT_TO_RECORD)
      fail($sformatf("the run no longer reaches its case: %s was not held at admission (sent at edge %0d, at engine %0d at edge %0d)",
                     what, sent_edge[seq], engine, record_edge[seq][engine]));
  endfunction

  // EMPTY CLOSE ONTO A PENDING BATCH
  // Batch 6 closes with two records held at engine 0, then a second use of 6 with one empty
  // triangle closes. That close flags reuse and adds no engine to the pending field, and 6 comes
  // back once, after the first use's last release.
  task automatic directed_empty_reuse();
    int start = cycle + 2;
    void'(plan_offer(start, 0, 6, 1'b0, 6'b000001));
    void'(plan_offer(start, 1, 6, 1'b1, 6'b000001));
    until_edge(start + 20);
    batch_retired[6] = 1'b1;
    retired_expected[6] = 1;
    void'(plan_offer(start + 22, 2, 6, 1'b1, 6'b000000));
    until_edge(start + 60);
    expect_returns(6, 0, "after its empty second close, with both records held");
    expected_error = 2;
    reg_check(ADDR_ERROR, "reuse error after an empty close onto a pending batch");

    start = cycle + 2;
    plan_release(start, 6'b000001);
    plan_release(start + 41, 6'b000001);
    until_edge(start + 40);
    expect_returns(6, 0, "with one record of its first use still held");
    until_edge(start + 80);
    expect_returns(6, 1, "after the last release of its first use");
    expect_edge(release_edge[0], start + 41, "the last release of batch 6");
    if (return_edge[6] <= release_edge[0])
      fail($sformatf("batch 6 returned at edge %0d, before its last release at edge %0d", return_edge[6],
                     release_edge[0]));

    // the number is free again, and an empty close of it comes back on its own
    batch_retired[6] = 1'b0;
    void'(plan_offer(start + 82, 3, 6, 1'b1, 6'b000000));
    until_edge(start + 120);
    expect_returns(6, 2, "after an empty close of the free number");
  endtask

  // COUNTEREXAMPLES OF THE MESSAGES MODEL
  // The model fires one message a rule, so a rule is a port event or the block acting on its own.
  // It has one flush entry and one port credit per engine, the block four and eight.

  // FIX_FLUSH_CUT: batch A (engine 0, then an empty last) closes, its flush does not run, and batch
  // B (engine 1, last) closes onto the full queue. In the block a flush waits while its engine
  // releases a new batch every cycle, because each release forces the held one out ahead of it.
  // Engine 0 holds 24 one-record batches and releases one a cycle, and A is repeated as batches 1
  // to 4 to fill the four entries. B (batch 0) must then wait at admission. Without the cut its
  // close would overwrite an entry that still waits, and that batch would never be returned.
  task automatic cex_messages_flush_cut();
    int start = cycle + 2;
    int seq_b;
    for (int k = 0; k < 24; k++) void'(plan_offer(start, k % LANES, 100 + k, 1'b1, 6'b000001));
    start += 60;
    plan_release(start + 1, 6'b000001, 48);
    for (int k = 0; k < 4; k++) begin
      void'(plan_offer(start + 2, 0, 1 + k, 1'b0, 6'b000001));
      void'(plan_offer(start + 2, 1, 1 + k, 1'b1, 6'b000000));
    end
    seq_b = plan_offer(start + 2, 0, 0, 1'b1, 6'b000010);
    until_edge(start + 80);
    expect_held(seq_b, 1, "the close of batch 0");
  endtask

  // FIX_CLOSE_FIRST: batch B (here 1 to 5) has a record for engine 0 and an empty last. The record
  // leaves before the close, engine 0 takes and releases it, and the zero event must find B's bit
  // set. The block takes a close in its own cycle, ahead of any zero event. B's earliest zero event
  // comes from its release merged with its flush, 3 edges after the close's transfer, and batch b
  // releases b edges after it: ahead of the close, in its cycle, merged with the flush and after it.
  // A zero event applied before the close would leave B's bit set for good. A last case has a close
  // and a zero event of another batch meet.
  task automatic cex_messages_close_first();
    int start;
    int first;
    int closing;
    for (int b = 1; b <= 5; b++) begin
      start = cycle + 2;
      first = plan_offer(start, 0, b, 1'b0, 6'b000001);
      closing = plan_offer(start + 9 - b, 0, b, 1'b1, 6'b000000);
      plan_release(start + 9, 6'b000001);
      until_edge(start + 40);
      expect_edge(sent_edge[first], start, $sformatf("the transfer of seq %0d", first));
      expect_edge(sent_edge[closing], start + 9 - b, $sformatf("the transfer of seq %0d", closing));
      expect_edge(record_edge[first][0], start + SENT_TO_RECORD, $sformatf("the record of batch %0d", b));
      expect_edge(release_edge[0], start + 9, $sformatf("the release of batch %0d", b));
      expect_returns(b, 1, "after its one release");
    end

    // The close of batch 7 meets the zero event of batch 6 in the op select. The close goes first,
    // and the zero event waits a cycle.
    start = cycle + 2;
    void'(plan_offer(start, 0, 6, 1'b1, 6'b000001));
    plan_release(start + 10, 6'b000001);
    void'(plan_offer(start + 14, 1, 7, 1'b1, 6'b000000));
    until_edge(start + 40);
    expect_returns(7, 1, "after its empty close");
    expect_returns(6, 1, "after its release");
    expect_edge(return_edge[7], start + 14 + SENT_TO_EMPTY_RETURN, "the return of batch 7");
    expect_edge(return_edge[6], start + 10 + RELEASE_TO_RETURN + 1, "the return of batch 6");
  endtask

  // COUNTEREXAMPLES OF THE PIPELINE MODEL
  // The model fires one rule a cycle, but gives a record to its engine in the next cycle and runs
  // engine 1's bank in one step. The block takes 8 edges from transfer to record and 12 from a
  // release to the return it ends, so the runs keep the model's requests in their order and time
  // them so that the ops meet in the stage where the model's did.

  // FIX_FLUSH_CUT: batch 1 (engine 0) closes and flushes, batch 0 (engine 0, then an empty last)
  // closes, engine 0 releases 1 and then 0 on consecutive cycles, and the second release forces the
  // first out in the cycle 0's flush would run. Batch 2 (engine 1) closes then. The block's queue is
  // four deep, so batches 3 to 5 (engine 1) close behind 0 and cannot retire past it, and engine 0
  // releases ten one-record batches before 1 and 0 to keep the forced releases going. Batch 2
  // waits at admission until 0's flush leaves merged with its release. Without the cut 2's close
  // would overwrite 0's entry.
  task automatic cex_pipeline_flush_cut();
    int start = cycle + 2;
    int seq_2;
    for (int k = 0; k < 10; k++) void'(plan_offer(start, k % LANES, 10 + k, 1'b1, 6'b000001));
    start += 70;
    void'(plan_offer(start - 10, 0, 1, 1'b1, 6'b000001));
    void'(plan_offer(start - 9, 1, 0, 1'b0, 6'b000001));
    void'(plan_offer(start, 2, 0, 1'b1, 6'b000000));
    void'(plan_offer(start + 1, 3, 3, 1'b1, 6'b000010));
    plan_release(start + 1, 6'b000001, 12);
    void'(plan_offer(start + 2, 0, 4, 1'b1, 6'b000010));
    void'(plan_offer(start + 3, 1, 5, 1'b1, 6'b000010));
    seq_2 = plan_offer(start + 4, 2, 2, 1'b1, 6'b000010);
    until_edge(start + 50);
    expect_edge(sent_edge[seq_2], start + 4, $sformatf("the transfer of seq %0d", seq_2));
    expect_held(seq_2, 1, "the close of batch 2");
  endtask

  // FIX_WORD_FORWARD: engine 0's bank runs a flush of batch 1, a release of 1 two cycles later and
  // a flush of batch 0 one cycle after that, and 0 and 1 share bank word 0. The flush of 0 reads the
  // word on the edge where the flush of 1 writes it, and forwarding matched on the batch finds
  // nothing. Batch 1 has an early record for engine 0 and an empty last, because the block cannot
  // release a record two cycles after its close. The exact case is an offset of 3 from 1's close to
  // 0's, and offsets 1, 2 and 4, each on a word of its own, run the same ops a stage apart.
  task automatic cex_pipeline_word_forward();
    int start;
    int word;
    for (int offset = 1; offset <= 4; offset++) begin
      word = offset == 3 ? 0 : 8 * offset;
      start = cycle + 6;
      void'(plan_offer(start - 4, 0, word + 1, 1'b0, 6'b000001));
      void'(plan_offer(start, 1, word + 1, 1'b1, 6'b000000));
      void'(plan_offer(start + offset, 2, word, 1'b1, 6'b000001));
      plan_release(start + 5, 6'b000001);
      plan_release(start + 35, 6'b000001);
      until_edge(start + 34);
      expect_edge(release_edge[0], start + 5, $sformatf("the release of batch %0d", word + 1));
      expect_returns(word + 1, 1, "after its release");
      if (offset == 3)
        expect_edge(return_edge[word + 1], start + 5 + RELEASE_TO_RETURN, "the return of batch 1");
      expect_returns(word, 0, "with its record still held");
      until_edge(start + 55);
      expect_returns(word, 1, "after its release");
    end
  endtask

  // FIX_MASK_FORWARD: batch 1 (engine 1) closes, and batch 0 (empty) closes three cycles later, in
  // the same word. The close of 0 reads the mask word on the edge where the close of 1 writes it.
  // Without forwarding it would write back 1's field as it was before, and 1 would never be
  // returned. Offsets 1 and 2 take the word from the two later stages.
  task automatic cex_pipeline_mask_forward();
    int start;
    int word;
    int seq_1;
    int seq_0;
    for (int offset = 1; offset <= 3; offset++) begin
      word = offset == 3 ? 0 : 8 * offset;
      start = cycle + 2;
      seq_1 = plan_offer(start, 0, word + 1, 1'b1, 6'b000010);
      seq_0 = plan_offer(start + offset, 1, word, 1'b1, 6'b000000);
      plan_release(start + 25, 6'b000010);
      until_edge(start + 24);
      expect_edge(sent_edge[seq_1], start, $sformatf("the transfer of seq %0d", seq_1));
      expect_edge(sent_edge[seq_0], start + offset, $sformatf("the transfer of seq %0d", seq_0));
      expect_edge(record_edge[seq_1][1], start + SENT_TO_RECORD, $sformatf("the record of batch %0d", word + 1));
      expect_returns(word, 1, "after its empty close");
      expect_edge(return_edge[word], start + offset + SENT_TO_EMPTY_RETURN, $sformatf("the return of batch %0d", word));
      expect_returns(word + 1, 0, "with its record still held");
      until_edge(start + 45);
      expect_returns(word + 1, 1, "after its release");
    end
  endtask

  // FIX_RETURN_FROM_MODIFY: batch 1 (engine 1) closes, batch 2 opens with a record for engine 0,
  // engine 1 releases 1, batch 2 closes empty while engine 0 releases its record, and batch 0 closes
  // with nothing touched in the cycle that 1's last zero event is in the mask stage that returns
  // it. Returned at once, 0 would leave in the same cycle as 1, and one of the two returns would be
  // lost. The block returns 0 from that stage three cycles later. The exact case is an offset of 7
  // edges from 1's release to 0's transfer, and 6 and 8 run on either side of it.
  task automatic cex_pipeline_return_from_modify();
    int start;
    int word;
    int seq_0;
    for (int offset = 6; offset <= 8; offset++) begin
      word = offset == 7 ? 0 : 8 * (offset - 5);
      start = cycle + 2;
      void'(plan_offer(start, 0, word + 1, 1'b1, 6'b000010));
      void'(plan_offer(start + 2, 1, word + 2, 1'b0, 6'b000001));
      void'(plan_offer(start + 8, 2, word + 2, 1'b1, 6'b000000));
      plan_release(start + 9, 6'b000010);
      plan_release(start + 11, 6'b000001);
      seq_0 = plan_offer(start + 9 + offset, 3, word, 1'b1, 6'b000000);
      until_edge(start + 50);
      expect_edge(sent_edge[seq_0], start + 9 + offset, $sformatf("the transfer of seq %0d", seq_0));
      expect_edge(release_edge[1], start + 9, $sformatf("the release of batch %0d", word + 1));
      for (int b = word; b < word + 3; b++) expect_returns(b, 1, "in this sequence");
      expect_edge(return_edge[word + 1], start + 9 + RELEASE_TO_RETURN, $sformatf("the return of batch %0d", word + 1));
      expect_edge(return_edge[word], start + 9 + offset + SENT_TO_EMPTY_RETURN,
                  $sformatf("the return of batch %0d", word));
    end
  endtask

  // CLOSE HELD
  task automatic close_held_expect(bit held, string what);
    int reads = error_reads;
    reg_check(ADDR_ERROR, $sformatf("ERROR %s", what));
    if (error_reads != reads + 1) fail($sformatf("the read of ERROR %s was not seen at the port", what));
    else if (!error_read_decided) fail($sformatf("ERROR[2] %s: the bench cannot decide the read", what));
    else if (error_read_predicted != held)
      fail($sformatf("ERROR[2] %s: the bench predicts %0d where the sequence needs %0d", what, error_read_predicted,
                     held));
  endtask

  function automatic void close_held_latency(int seq, int engine, string what);
    int latency = record_edge[seq][engine] - sent_edge[seq];
    if (sent_edge[seq] < 0 || record_edge[seq][engine] < 0)
      fail($sformatf("%s did not reach engine %0d", what, engine));
    else if (latency <= LATENCY_MAX + 1)
      fail($sformatf("the run no longer reaches its case: %s reached engine %0d %0d edges after its transfer",
                     what, engine, latency));
    else $display("close held: %s reached engine %0d %0d edges after its transfer", what, engine, latency);
  endfunction

  // ZERO-EVENT CREDIT HOLD
  // Engine 0 holds a record of each of 32 closed batches, so the close of batch 300 waits for a
  // zero-event credit until engine 0 releases one. In the open-batch variant the close touches
  // nothing and the batch's first triangle touched engine 0, and batch 301 shows the hold. The
  // reset variants find the hold still pending on the rclk side or handed over by a read of ID.
  task automatic close_held_hold(string name);
    int start = cycle + 2;
    int held;
    int engine = 0;

    // batches that use up the credits
    for (int k = 0; k < ZERO_CREDITS; k++) void'(plan_offer(start, k % LANES, 200 + k, 1'b1, 6'b000001));
    until_edge(start + 2 * RESIDENCE);
    close_held_expect(1'b0, "before the hold");

    // hold
    start = cycle + 2;
    if (name == "close_held_open_batch") begin
      void'(plan_offer(start, 0, 300, 1'b0, 6'b000001));
      void'(plan_offer(start, 1, 300, 1'b1, 6'b000000));
      held = plan_offer(start + 14, 2, 301, 1'b1, 6'b000010);
      engine = 1;
    end
    else held = plan_offer(start, 0, 300, 1'b1, 6'b000001);
    plan_release(start + 40, 6'b000001);
    until_edge(start + 80);
    close_held_latency(held, engine, $sformatf("the last of batch %0d", engine == 0 ? 300 : 301));

    // reads after it
    case (name)
      "close_held_zero_credit", "close_held_open_batch": begin
        reg_write(ADDR_ERROR, 32'hffff_ffff);
        reg_check(ADDR_ID, "identification after the hold");
        close_held_expect(1'b1, "after the hold and other accesses");
        close_held_expect(1'b0, "on the next read");
      end
      "close_held_rst_pending": begin
        reset_rclk_pulse(12);
        close_held_expect(1'b0, "in the first cycle after rst_n, which found the hold pending");
        reg_check(ADDR_ID, "identification after rst_n");
        return;
      end
      "close_held_rst_handed": begin
        reg_check(ADDR_ID, "identification after the hold");
        reset_rclk_pulse(12);
        reg_check(ADDR_ID, "identification in the first cycle after rst_n");
        close_held_expect(1'b0, "after rst_n, which found the hold handed over");
        return;
      end
      "close_held_cfg_pending": begin
        cfg_reset_pulse(8);
        close_held_expect(1'b1, "in the first cycle after cfg_rst_n, which found the hold pending");
        close_held_expect(1'b0, "on the next read");
      end
      default: begin
        reg_check(ADDR_ID, "identification after the hold");
        cfg_reset_pulse(8);
        reg_check(ADDR_ID, "identification in the first cycle after cfg_rst_n");
        close_held_expect(1'b0, "after cfg_rst_n, which found the hold handed over");
      end
    endcase

    // every batch comes back once
    start = cycle + 2;
    plan_release(start, 6'b000011, ZERO_CREDITS + 1);
    until_edge(start + ZERO_CREDITS + 40);
    for (int k = 0; k < ZERO_CREDITS; k++) expect_returns(200 + k, 1, "after its release");
    expect_returns(300, 1, "after its release");
    if (engine == 1) expect_returns(301, 1, "after its release");
  endtask

  // FLUSH-QUEUE HOLD
  // Engine 0 releases 27 one-record batches one a cycle, so each release forces the one before it
  // out of the coalescer and the flushes of batches 1 to 4 wait. The close of batch 0 finds the
  // queue full. In the room variant batch 6 first fills engine 3, which takes nothing, so batch 5
  // waits for room behind the full queue. Batch 7's record shows that batch 6's close was accepted.
  task automatic close_held_flush(string name);
    int start = cycle + 2;
    int held = -1;
    int first = -1;
    int sent = 0;

    // batches to release
    for (int k = 0; k < 27; k++) void'(plan_offer(start, k % LANES, 100 + k, 1'b1, 6'b000001));
    if (name == "close_held_flush_room") begin
      take_quota[3] = 0;
      for (int k = 0; k < 140; k++) void'(plan_offer(start, k % LANES, 6, k == 139, 6'b001000));
      void'(plan_offer(start, 0, 7, 1'b1, 6'b000010));
    end
    until_edge(start + 240);
    close_held_expect(1'b0, "before the hold");

    // full queue
    start = cycle + 2;
    plan_release(start + 1, 6'b000001, 40);
    for (int k = 0; k < 4; k++) begin
      void'(plan_offer(start + 2, 0, 1 + k, 1'b0, 6'b000001));
      void'(plan_offer(start + 2, 1, 1 + k, 1'b1, 6'b000000));
    end
    if (name == "close_held_flush") held = plan_offer(start + 18, 2, 0, 1'b1, 6'b000010);
    else begin
      first = plan_offer(start + 2, 2, 5, 1'b0, 6'b001000);
      for (int k = 1; k < 30; k++) void'(plan_offer(start + 2, 2 + k % 2, 5, 1'b0, 6'b001000));
    end
    until_edge(start + 70);

    if (held >= 0) begin
      close_held_latency(held, 1, "the close of batch 0");
      close_held_expect(1'b1, "after the hold");
    end
    else begin
      for (int seq = first; seq < first + 30; seq++)
        if (sent_edge[seq] >= 0 && sent_edge[seq] <= start + 20) sent++;
      if (sent < 8)
        fail($sformatf("the run no longer reaches its case: %0d triangles of batch 5 sent while the queue was full",
                       sent));
      close_held_expect(1'b0, "after triangles without last waited for room behind a full flush queue");
      start = cycle + 2;
      take_quota[3] = -1;
      plan_release(start, 6'b001000, 200);
      void'(plan_offer(start + 1, 2, 5, 1'b1, 6'b001000));
      until_edge(start + 240);
      expect_returns(6, 1, "after its release");
    end
    close_held_expect(1'b0, "on the next read");

    // every batch comes back once
    start = cycle + 2;
    plan_release(start, 6'b001011, 40);
    until_edge(start + 80);
    for (int k = 0; k < 27; k++) expect_returns(100 + k, 1, "after its release");
    for (int b = 1; b <= 4; b++) expect_returns(b, 1, "after its release");
    expect_returns(held >= 0 ? 0 : 5, 1, "after its release");
    if (held < 0) expect_returns(7, 1, "after its release");
  endtask

  // TWO CLOSES IN ONE GROUP
  task automatic close_held_second_close();
    int start = cycle + 2;
    int seq [4];
    seq[0] = plan_offer(start, 0, 10, 1'b0, 6'b000001);
    seq[1] = plan_offer(start, 1, 10, 1'b1, 6'b000010);
    seq[2] = plan_offer(start, 2, 11, 1'b1, 6'b000100);
    seq[3] = plan_offer(start, 3, 12, 1'b1, 6'b001000);
    plan_release(start + 30, 6'b001111);
    until_edge(start + 60);
    for (int k = 0; k < 4; k++)
      expect_edge(sent_edge[seq[k]], start, $sformatf("the transfer of seq %0d", seq[k]));
    for (int b = 10; b <= 12; b++) expect_returns(b, 1, "after its release");
    close_held_expect(1'b0, "after two closes in one group");
  endtask

  // CLOSE WAITING ONLY FOR ROOM
  // Batch 20 is longer than engine 2's credits, queue and skid. The engine takes nothing at first
  // and then one record every 12 cycles, so its close waits in slot 0 for room.
  task automatic close_held_room();
    int start = cycle + 2;
    int closing;
    take_quota[2] = 0;
    for (int k = 0; k < 159; k++) void'(plan_offer(start, k % LANES, 20, 1'b0, 6'b000100));
    closing = plan_offer(start, 159 % LANES, 20, 1'b1, 6'b000100);
    until_edge(start + 100);
    for (int step = 0; step < 30; step++) begin
      take_quota[2] = 1;
      wait_cycles(12);
    end
    if (record_edge[closing][2] >= 0)
      fail("the run no longer reaches its case: the close of batch 20 reached engine 2 before the engine took");
    take_quota[2] = -1;
    start = cycle + 2;
    plan_release(start, 6'b000100, 200);
    until_edge(start + 240);
    expect_returns(20, 1, "after its release");
    close_held_expect(1'b0, "after a close waited only for room");
  endtask

  // DIRECTED TEST DISPATCH
  // Every task is called from one place only, because the simulator expands each call.
  task automatic run_directed(string name);
    string names [$];
    if (name == "directed")
      names = {"empty_reuse", "cex_messages_flush_cut", "cex_messages_close_first", "cex_pipeline_flush_cut",
               "cex_pipeline_word_forward", "cex_pipeline_mask_forward", "cex_pipeline_return_from_modify"};
    else if (name == "close_held")
      names = {"close_held_zero_credit", "close_held_open_batch", "close_held_flush", "close_held_flush_room",
               "close_held_second_close", "close_held_room", "close_held_rst_pending", "close_held_rst_handed",
               "close_held_cfg_pending", "close_held_cfg_handed"};
    else names = {name};
    foreach (names[k]) begin
      directed_start();
      case (names[k])
        "empty_reuse": directed_empty_reuse();
        "cex_messages_flush_cut": cex_messages_flush_cut();
        "cex_messages_close_first": cex_messages_close_first();
        "cex_pipeline_flush_cut": cex_pipeline_flush_cut();
        "cex_pipeline_word_forward": cex_pipeline_word_forward();
        "cex_pipeline_mask_forward": cex_pipeline_mask_forward();
        "cex_pipeline_return_from_modify": cex_pipeline_return_from_modify();
        "close_held_zero_credit", "close_held_open_batch", "close_held_rst_pending", "close_held_rst_handed",
        "close_held_cfg_pending", "close_held_cfg_handed":
          close_held_hold(names[k]);
        "close_held_flush", "close_held_flush_room": close_held_flush(names[k]);
        "close_held_second_close": close_held_second_close();
        "close_held_room": close_held_room();
        default: fail($sformatf("no directed sequence named %s", names[k]));
      endcase
      directed_end(names[k]);
    end
  endtask

  // MAIN
  initial begin
    errors = 0;
    cycle = 0;
    transfers = 0;
    records = 0;
    batches_returned = 0;
    last_returned_batch = 0;
    latency_checked = 0;
    latency_worst = 0;
    error_reads = 0;
    undecided_reads = 0;
    close_held_never = 1'b0;
    access_open = 1'b0;
    rst_request = 0;
    rst_low_cycles = 0;
    rst_release_cycle = 0;
    rst_assert_time = 0.0;
    reset_end_time = 0.0;
    judge = 1'b0;
    cfg_low_cycles = 0;
    cfg_judge = 1'b0;
    ack_before = 1'b0;
    req_before = 1'b0;
    reg_busy = 1'b0;
    last_version_cycle = 0;
    version_count = 1;
    version_optional[0] = 1'b0;
    expected_error = 0;
    lane_gap_pct = 0;
    clear_noise = 1'b0;
    gen_mode = GEN_OFF;
    gen_budget = 0;
    gen_lane_mode = LANE_ROUND;
    gen_next_lane = 0;
    gen_batch = 0;
    gen_batch_min = 32;
    gen_batch_max = 48;
    gen_word_length = 1;
    gen_pattern = 0;
    gen_short_pct = 30;
    gen_engine = 0;
    gate_open = -1;
    gen_chunk = 0;
    gen_chunk_left = 0;
    gen_chunk_next = 0;
    gate_let = 0;
    capture = 1'b0;
    req_linger = 0;
    mask_records = 0;
    watchdog_cycles = 40000;
    engines_prompt();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    capture = test_name == "capture";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    log_on = $test$plusargs("log");
    if (!$value$plusargs("then=%s", follow_on)) follow_on = "";
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    void'(next_random());

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "short_batches": test_short_batches();
      "bank_word": test_bank_word();
      "reset_rclk": test_reset_rclk();
      "reset_cfg": test_reset_cfg();
      "registers": test_registers();
      "errors": test_errors();
      "fill_engine": test_fill_engine();
      "cfg_reset_copy": test_cfg_reset_copy();
      "latency": test_latency();
      "capture": test_capture();
      "directed", "empty_reuse", "cex_messages_flush_cut", "cex_messages_close_first", "cex_pipeline_flush_cut",
      "cex_pipeline_word_forward", "cex_pipeline_mask_forward", "cex_pipeline_return_from_modify",
      "close_held", "close_held_zero_credit", "close_held_open_batch", "close_held_flush", "close_held_flush_room",
      "close_held_second_close", "close_held_room", "close_held_rst_pending", "close_held_rst_handed",
      "close_held_cfg_pending", "close_held_cfg_handed":
        follow_on = test_name;
      default: begin
        $display("BENCH FAIL: no test named %s", test_name);
        $finish;
      end
    endcase

    // DIRECTED SEQUENCES AFTER THE TEST
    if (follow_on != "") begin
      run_directed(follow_on);
      if (follow_on != test_name) test_name = {test_name, " then ", follow_on};
      follow_on = "";
      finish_run();
    end
  end

endmodule
