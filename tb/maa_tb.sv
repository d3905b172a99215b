// ============================================================================
// maa_tb.sv : Lamphuna-MAA self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module maa_tb;

  import maa_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real    period_ns     = 0.714;
  real    tick_phase_ns = 0.0;
  logic   clk           = 1'b0;
  logic   tick_clk      = 1'b0;
  logic   rst_n         = 1'b0;
  logic   tick_rst_n    = 1'b0;
  string  test_name     = "random";
  int     seed          = 1;

  // Own generator, so that a seed gives the same run in every simulator
  logic [31:0] random_state = 32'h1234_5677;

  function automatic int random_range(int low, int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % 32'(high - low + 1));
  endfunction

  int trace_id = -1;
  bit trace_all = 1'b0;

  initial begin
    void'($value$plusargs("trace_id=%d", trace_id));
    trace_all = $test$plusargs("trace_all");
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5677;
    tick_phase_ns = real'(random_range(0, 9999)) / 1000.0;
  end

  initial begin
    #0.001;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.001;
    #(tick_phase_ns);
    forever #5.0 tick_clk = ~tick_clk;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        request_valid = 1'b0;
  logic        request_ready;
  logic [97:0] request_data  = '0;
  logic        replicate_valid;
  logic        replicate_ready = 1'b0;
  logic [95:0] replicate_data;
  logic [3:0]  lane_valid = '0;
  logic [3:0]  lane_ready;
  logic [32:0] lane_data [LANES];
  logic        reply_valid;
  logic        reply_ready = 1'b0;
  logic [45:0] reply_data;
  logic [16:0] scan_out;

  initial
    for (int i = 0; i < LANES; i++)
      lane_data[i] = '0;

  lamphuna_maa dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .tick_clk        (tick_clk),
    .tick_rst_n      (tick_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (17'h0),
    .scan_out        (scan_out),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .request_data    (request_data),
    .replicate_valid (replicate_valid),
    .replicate_ready (replicate_ready),
    .replicate_data  (replicate_data),
    .lane0_valid     (lane_valid[0]),
    .lane0_ready     (lane_ready[0]),
    .lane0_data      (lane_data[0]),
    .lane1_valid     (lane_valid[1]),
    .lane1_ready     (lane_ready[1]),
    .lane1_data      (lane_data[1]),
    .lane2_valid     (lane_valid[2]),
    .lane2_ready     (lane_ready[2]),
    .lane2_data      (lane_data[2]),
    .lane3_valid     (lane_valid[3]),
    .lane3_ready     (lane_ready[3]),
    .lane3_data      (lane_data[3]),
    .reply_valid     (reply_valid),
    .reply_ready     (reply_ready),
    .reply_data      (reply_data)
  );

  // ==========================================================================
  // Cycle and tick counts
  // ==========================================================================
  int cycle = 0;
  int ticks = 0;
  int last_tick_cycle = 0;

  // The core time holds while the scanner is paused, so stamps and ages are
  // kept in core ticks: the ticks outside a pause.
  bit scanner_paused = 1'b0;
  int held_ticks     = 0;

  always @(posedge tick_clk) begin
    if (tick_rst_n === 1'b1) begin
      ticks++;
      held_ticks += int'(scanner_paused);
    end
    last_tick_cycle = cycle;
  end

  function automatic int core_ticks();
    return ticks - held_ticks;
  endfunction

  // ==========================================================================
  // Failure reporting
  // ==========================================================================
  int errors = 0;
  int branch_count = 64;
  int error_prints = 0;

  function automatic void fail(string message);
    errors++;
    if (error_prints < 40) begin
      error_prints++;
      $error("cycle %0d tick %0d: %s", cycle, ticks, message);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d check(s) failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog
  real watchdog_ns = 2_000_000.0;

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    error_prints = 0;
    fail($sformatf("watchdog expired in test %s", test_name));
    finish_run();
  end

  // ==========================================================================
  // Stimulus queues
  // ==========================================================================
  typedef struct {
    logic [97:0] data;
    int          not_before;
    int          pair_lane;
    logic [32:0] pair_record;
  } request_item_t;

  typedef struct {
    logic [32:0] data;
    int          not_before;
  } record_item_t;

  typedef struct {
    logic [32:0] data;
    int          lane;
    int          due;
  } scheduled_record_t;

  request_item_t     request_queue [$];
  record_item_t      lane_queue [LANES][$];
  scheduled_record_t scheduled_records [$];

  // Ready pattern: 0 low, 1 high, 2 random at the given percentage
  int reply_ready_mode       = 1;
  int reply_ready_percent    = 50;
  int replicate_ready_mode   = 1;
  int replicate_ready_percent = 50;
  int replicate_low_cycle    = -1000;

  bit drive_enable = 1'b0;

  function automatic void send_request(logic [97:0] data, int delay = 0);
    request_item_t item;
    item.data = data;
    item.not_before = cycle + delay;
    item.pair_lane = -1;
    item.pair_record = '0;
    request_queue.push_back(item);
  endfunction

  // An open presented only in a cycle in which its lane is ready too, with
  // its record beside it, so that both are accepted at the same edge
  function automatic void send_paired(logic [97:0] data, int lane, logic [32:0] record);
    request_item_t item;
    item.data = data;
    item.not_before = cycle;
    item.pair_lane = lane;
    item.pair_record = record;
    request_queue.push_back(item);
  endfunction

  // A delayed record waits in a schedule, so that it blocks no later record
  function automatic void send_record(int lane, logic [32:0] data, int delay = 0);
    record_item_t      item;
    scheduled_record_t entry;
    if (delay <= 0) begin
      item.data = data;
      item.not_before = 0;
      lane_queue[lane].push_back(item);
    end else begin
      entry.data = data;
      entry.lane = lane;
      entry.due = cycle + delay;
      scheduled_records.push_back(entry);
    end
  endfunction

  // A duplicate open of a live context is answered with a request error only
  // if it reaches the bank before the last ACK, so the records of a context
  // stay in the schedule while a duplicate open of it waits at the request
  // port.
  bit duplicate_waiting [CONTEXTS];
  int duplicate_tick    [CONTEXTS];

  function automatic void release_scheduled();
    record_item_t item;
    for (int i = 0; i < scheduled_records.size(); i++)
      if (scheduled_records[i].due <= cycle && !duplicate_waiting[int'(scheduled_records[i].data[32:23])]) begin
        item.data = scheduled_records[i].data;
        item.not_before = 0;
        lane_queue[scheduled_records[i].lane].push_back(item);
        scheduled_records.delete(i);
        i--;
      end
  endfunction

  function automatic bit stimulus_empty();
    if (request_queue.size() != 0 || scheduled_records.size() != 0)
      return 1'b0;
    for (int i = 0; i < LANES; i++)
      if (lane_queue[i].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void flush_stimulus();
    request_queue.delete();
    scheduled_records.delete();
    for (int i = 0; i < CONTEXTS; i++)
      duplicate_waiting[i] = 1'b0;
    for (int i = 0; i < LANES; i++)
      lane_queue[i].delete();
  endfunction

  // Outputs seen before the inputs change, to show that none follows an input
  // within the cycle
  logic [148:0] outputs_at_fall;
  bit           reset_at_fall;

  // Inputs change 1 ps after the falling edge, so that a test that queues a
  // word at the falling edge sees it presented in the same cycle.
  always @(negedge clk) begin
    outputs_at_fall = {request_ready, lane_ready, reply_valid, reply_data, replicate_valid, replicate_data};
    reset_at_fall = rst_n !== 1'b1;
    #0.001;
    release_scheduled();
    request_valid = drive_enable && request_queue.size() != 0 && cycle >= request_queue[0].not_before;
    request_data  = request_queue.size() != 0 ? request_queue[0].data : '0;
    if (request_valid && request_queue[0].pair_lane >= 0) begin
      request_valid = request_ready === 1'b1 && lane_ready[request_queue[0].pair_lane] === 1'b1 &&
                      lane_queue[request_queue[0].pair_lane].size() == 0;
      if (request_valid) begin
        lane_queue[request_queue[0].pair_lane].push_front('{request_queue[0].pair_record, 0});
        request_queue[0].pair_lane = -1;
      end
    end
    for (int i = 0; i < LANES; i++) begin
      lane_valid[i] = drive_enable && lane_queue[i].size() != 0 && cycle >= lane_queue[i][0].not_before;
      lane_data[i]  = lane_queue[i].size() != 0 ? lane_queue[i][0].data : '0;
    end
    case (reply_ready_mode)
      0:       reply_ready = 1'b0;
      1:       reply_ready = 1'b1;
      default: reply_ready = random_range(0, 99) < reply_ready_percent;
    endcase
    case (replicate_ready_mode)
      0:       replicate_ready = 1'b0;
      1:       replicate_ready = 1'b1;
      default: replicate_ready = random_range(0, 99) < replicate_ready_percent;
    endcase
    if (!replicate_ready)
      replicate_low_cycle = cycle;
  end

  // ==========================================================================
  // Configuration known to the bench
  // ==========================================================================
  int config_scan_interval = DEFAULT_SCAN_INTERVAL;
  int config_timeout       = DEFAULT_TIMEOUT;
  int config_holdoff       = DEFAULT_HOLDOFF;
  int config_retry_limit   = DEFAULT_RETRY_LIMIT;
  int expected_overruns    = 0;

  // A pause starts and ends when its write is accepted, up to a tick before
  // the block, so every pause widens the time checks by a tick each way.
  // Words of a step issued before the pause may still leave once their port
  // is ready, within PAUSE_SETTLE cycles.
  localparam int PAUSE_SETTLE = 100;
  int pauses      = 0;
  int pause_cycle = -100000;

  function automatic void set_scan_interval(int value);
    if (value == 0 && !scanner_paused) begin
      pauses++;
      pause_cycle = cycle;
    end
    config_scan_interval = value;
    scanner_paused = value == 0;
  endfunction

  function automatic logic [31:0] register_value(logic [11:0] address);
    case (address)
      REG_ID:            return ID_VALUE;
      REG_SCAN_INTERVAL: return 32'(config_scan_interval);
      REG_TIMEOUT:       return 32'(config_timeout);
      REG_NACK_HOLDOFF:  return 32'(config_holdoff);
      REG_RETRY_LIMIT:   return 32'(config_retry_limit);
      REG_SCAN_OVERRUNS: return 32'(expected_overruns);
      default:           return 32'h0;
    endcase
  endfunction

  // ==========================================================================
  // Context model
  // ==========================================================================
  // A context is open in the model from the acceptance of its open until its
  // closing reply is seen at the reply port. It is closing once every branch
  // has been acknowledged by accepted records.
  bit          model_enable = 1'b1;
  bit          model_open      [CONTEXTS];
  bit          model_closing   [CONTEXTS];
  logic [63:0] model_mask      [CONTEXTS];
  logic [63:0] model_pending   [CONTEXTS];
  logic [63:0] model_nack      [CONTEXTS];
  int          model_port      [CONTEXTS];
  int          model_sequence  [CONTEXTS];
  int          model_retries   [CONTEXTS];
  int          model_stamp     [CONTEXTS];
  bit          model_stamp_valid [CONTEXTS];
  int          model_last_nack [CONTEXTS];
  bit          model_nack_seen [CONTEXTS];
  bit          model_nack_sure [CONTEXTS];
  int          model_nack_tick [CONTEXTS];
  int          model_owed      [CONTEXTS];
  int          model_owed_sequence [CONTEXTS];
  int          model_owed_port [CONTEXTS];
  bit          model_late_warned [CONTEXTS];
  int          model_soft_cycle [CONTEXTS][$];
  int          model_next_sequence [CONTEXTS];

  // Timeouts may close contexts in this phase
  bit  timeouts_live = 1'b0;
  bit  liveness_check = 1'b0;
  localparam int TICK_SLACK = 2;
  int stall_allowance = 0;
  localparam int SOFT_WINDOW = 3000;

  // Expected replies that no context owns: errors and empty opens
  logic [45:0] expected_words [$];

  typedef struct {
    logic [11:0] address;
    int          accept_cycle;
    logic [31:0] value;
    bit          exact;
    logic [31:0] low;
    logic [31:0] high;
    bit          quiet;
    logic [9:0][31:0] counts_before;
  } read_expect_t;

  read_expect_t expected_reads [$];

  // Event counts, as the counters must hold them
  int count_opens       = 0;
  int count_completions = 0;
  int count_nacks       = 0;
  int count_replications = 0;
  int count_errors      = 0;
  int count_lane [LANES];
  int stale_low         = 0;
  int stale_high        = 0;
  int time_base         = 0;
  int time_resets       = 0;
  int last_activity     = 0;

  typedef logic [9:0][31:0] counts_t;
  counts_t count_ring [32];
  int      last_context_activity = 0;
  int      reply_low_cycle = -100000;
  int      record_accept_cycle [LANES];
  int      request_accept_cycle = 0;

  function automatic void model_reset();
    for (int i = 0; i < CONTEXTS; i++) begin
      model_open[i] = 1'b0;
      model_closing[i] = 1'b0;
      model_mask[i] = '0;
      model_pending[i] = '0;
      model_nack[i] = '0;
      model_retries[i] = 0;
      model_owed[i] = 0;
      model_late_warned[i] = 1'b0;
      model_soft_cycle[i].delete();
    end
    expected_words.delete();
    expected_reads.delete();
    count_opens = 0;
    count_completions = 0;
    count_nacks = 0;
    count_replications = 0;
    count_errors = 0;
    for (int i = 0; i < LANES; i++)
      count_lane[i] = 0;
    stale_low = 0;
    stale_high = 0;
    time_resets = 0;
    pauses = 0;
    set_scan_interval(DEFAULT_SCAN_INTERVAL);
    config_timeout = DEFAULT_TIMEOUT;
    config_holdoff = DEFAULT_HOLDOFF;
    config_retry_limit = DEFAULT_RETRY_LIMIT;
    expected_overruns = 0;
  endfunction

  function automatic int count_of(logic [11:0] address, counts_t counts);
    case (address)
      REG_OPENS:         return int'(counts[0]);
      REG_COMPLETIONS:   return int'(counts[1]);
      REG_NACK_STATUSES: return int'(counts[2]);
      REG_REPLICATIONS:  return int'(counts[3]);
      REG_ERRORS:        return int'(counts[4]);
      default:           return int'(counts[6 + int'(address - REG_LANE0_RECORDS)]);
    endcase
  endfunction

  function automatic counts_t counts_now();
    counts_t counts = '0;
    counts[0] = count_opens;
    counts[1] = count_completions;
    counts[2] = count_nacks;
    counts[3] = count_replications;
    counts[4] = count_errors;
    for (int i = 0; i < LANES; i++)
      counts[6 + i] = count_lane[i];
    return counts;
  endfunction

  function automatic int open_contexts();
    int total = 0;
    for (int i = 0; i < CONTEXTS; i++)
      total += int'(model_open[i]);
    return total;
  endfunction

  function automatic bit context_free(int id);
    return !model_open[id] && model_owed[id] == 0;
  endfunction

  // The next timeout of the context may close it
  function automatic bit at_risk(int id);
    return timeouts_live && model_retries[id] + 1 >= config_retry_limit;
  endfunction

  // A NACK that a later ACK clears may still be in the row at a visit
  function automatic int effective_timeout(int id);
    if (model_nack_seen[id] && config_holdoff < config_timeout)
      return config_holdoff;
    return config_timeout;
  endfunction

  function automatic void check_age(int id, string what);
    int age;
    if (!model_stamp_valid[id])
      return;
    age = core_ticks() - model_stamp[id];
    if (age < effective_timeout(id) - TICK_SLACK - pauses)
      fail($sformatf("%s for context %0d at age %0d ticks, before its timeout of %0d", what, id,
                     age, effective_timeout(id)));
  endfunction

  // --------------------------------------------------------------------------
  // Accepted requests
  // --------------------------------------------------------------------------
  bit auto_records = 1'b0;
  int auto_record_delay = 40;
  int auto_nack_percent = 10;
  int auto_duplicate_percent = 5;
  int auto_late_percent = 0;
  int auto_late_delay = 600;
  int workload_lane_delay [LANES] = '{1, 4, 9, 16};
  bit workload_records = 1'b0;

  // Throughput window counts. The bank counts are filled in only by the
  // bank probe that make sim binds, and stay zero in the sign-off runs.
  bit       measure_window = 1'b0;
  int       first_record_cycle [CONTEXTS];
  longint   spacing_total = 0;
  int       spacing_contexts = 0;
  int       lane_stalls = 0;
  int       probe_updates [BANKS];
  int       probe_update_waits [BANKS];
  int       probe_opens [BANKS];
  int       probe_scans [BANKS];

  // Updates that met the relief slot as their open was written into the
  // open queue, counted by the bank probe
  bit       probe_compiled = 1'b0;
  int       probe_relief_meets [BANKS];

  function automatic void schedule_records(int id, logic [63:0] mask, int sequence_number);
    int lane;
    int delay;
    int late;
    for (int branch = 0; branch < branch_count; branch++) begin
      if (!mask[branch])
        continue;
      if (workload_records) begin
        lane = branch % LANES;
        send_record(lane, record_word(id, branch, sequence_number, 1'b0), workload_lane_delay[lane]);
        continue;
      end
      late = (random_range(0, 99) < auto_late_percent) ? auto_late_delay : 0;
      delay = random_range(1, auto_record_delay) + late;
      lane = random_range(0, LANES - 1);
      if (random_range(0, 99) < auto_nack_percent)
        send_record(random_range(0, LANES - 1), record_word(id, branch, sequence_number, 1'b1), random_range(1, delay));
      send_record(lane, record_word(id, branch, sequence_number, 1'b0), delay);
      if (random_range(0, 99) < auto_duplicate_percent)
        send_record(random_range(0, LANES - 1), record_word(id, branch, sequence_number, 1'b0), delay + random_range(0, 4));
    end
  endfunction

  function automatic void accept_request(logic [97:0] data);
    logic [1:0]  kind     = data[97:96];
    int          id       = int'(data[95:86]);
    logic [63:0] mask     = data[85:22];
    int          port     = int'(data[21:16]);
    int          sequence_number = int'(data[15:0]);
    logic [11:0] address  = data[95:84];
    read_expect_t entry;
    bit          duplicate = 1'b0;
    int          waited    = 0;
    last_activity = cycle;
    request_accept_cycle = cycle;
    if (kind != KIND_READ && kind != KIND_WRITE)
      last_context_activity = cycle;

    // Release held records
    if (kind == KIND_OPEN && duplicate_waiting[id]) begin
      duplicate_waiting[id] = 1'b0;
      duplicate = 1'b1;
      waited = core_ticks() - duplicate_tick[id];
    end

    if (!model_enable)
      return;
    case (kind)
      KIND_OPEN: begin
        count_opens++;
        if (model_open[id]) begin
          if (model_closing[id])
            fail($sformatf("bench: open of context %0d while it may be closing", id));

          // The retries can run out no sooner than one timeout, or holdoff,
          // after the open was sent
          if (duplicate && at_risk(id) &&
              waited + TICK_SLACK >= (config_holdoff < config_timeout ? config_holdoff : config_timeout))
            fail($sformatf("bench: open of context %0d accepted %0d ticks after it was sent, while its retries may run out",
                           id, waited));
          expected_words.push_back(context_reply(REPLY_ERROR, id, port, sequence_number, 1));
        end else if (mask == 0)
          expected_words.push_back(context_reply(REPLY_COMPLETION, id, port, sequence_number, 0));
        else begin
          if (model_owed[id] != 0)
            fail($sformatf("bench: open of context %0d while a word of its last context is owed", id));
          model_open[id] = 1'b1;
          model_closing[id] = 1'b0;
          model_mask[id] = mask;
          model_pending[id] = mask;
          model_nack[id] = '0;
          model_port[id] = port;
          model_sequence[id] = sequence_number;
          model_retries[id] = 0;
          model_stamp[id] = core_ticks();
          model_stamp_valid[id] = 1'b1;
          model_last_nack[id] = -100000;
          model_nack_seen[id] = 1'b0;
          model_nack_sure[id] = 1'b0;
          model_late_warned[id] = 1'b0;
          model_soft_cycle[id].delete();
          first_record_cycle[id] = -1;
          if (auto_records || workload_records)
            schedule_records(id, mask, sequence_number);
        end
      end
      KIND_WRITE: begin
        if (writable(address)) begin
          case (address)
            REG_SCAN_INTERVAL: set_scan_interval(int'(written_value(address, data[83:52])));
            REG_TIMEOUT:       config_timeout       = int'(written_value(address, data[83:52]));
            REG_NACK_HOLDOFF:  config_holdoff       = int'(written_value(address, data[83:52]));
            REG_RETRY_LIMIT:   config_retry_limit   = int'(written_value(address, data[83:52]));
            default: ;
          endcase
        end
      end
      KIND_READ: begin
        entry.address = address;
        entry.accept_cycle = cycle;
        entry.value = register_value(address);
        entry.exact = !(address inside {REG_TIME, REG_OPEN_COUNT, REG_STALE, [REG_OPENS:REG_ERRORS],
                                        [REG_LANE0_RECORDS:REG_LANE0_RECORDS + 3]}) || !mapped(address);
        entry.low = 0;
        entry.high = 0;
        entry.quiet = cycle - last_context_activity > 150;
        entry.counts_before = count_ring[(cycle - 8) & 31];
        if (address == REG_TIME) begin
          entry.high = 32'(core_ticks() - time_base + 1 + pauses);
          entry.low = 32'(core_ticks() - time_base - 6 - 4 * time_resets - pauses);
        end
        expected_reads.push_back(entry);
      end
      default:
        expected_words.push_back(context_reply(REPLY_ERROR, id, port, sequence_number, 2));
    endcase
  endfunction

  function automatic void accept_record(int lane, logic [32:0] data);
    int          id       = int'(data[32:23]);
    int          branch   = int'(data[22:17]);
    int          sequence_number = int'(data[16:1]);
    bit          nack     = data[0];
    logic [63:0] bit_mask = 64'h1 << branch;
    last_activity = cycle;
    last_context_activity = cycle;
    record_accept_cycle[lane] = cycle;
    if (!model_enable)
      return;
    count_lane[lane]++;
    if (!model_open[id] || model_sequence[id] != sequence_number) begin
      stale_low++;
      stale_high++;
      return;
    end

    // A NACK can pass the ACK of its branch from another lane and reach the
    // row first, where it brings the next visit forward to the holdoff
    if (nack && (model_pending[id] & bit_mask) == 0 && (model_mask[id] & bit_mask) != 0) begin
      model_nack_seen[id] = 1'b1;
      model_last_nack[id] = cycle;
    end

    if (model_closing[id]) begin
      stale_high++;
      return;
    end
    if (first_record_cycle[id] < 0)
      first_record_cycle[id] = cycle;
    if (at_risk(id))
      stale_high++;
    if (nack) begin
      if ((model_pending[id] & bit_mask) != 0) begin
        model_nack[id] |= bit_mask;
        model_nack_seen[id] = 1'b1;
        model_last_nack[id] = cycle;
        if (!model_nack_sure[id])
          model_nack_tick[id] = core_ticks();
        model_nack_sure[id] = 1'b1;
      end
      model_soft_cycle[id].push_back(cycle);
    end else begin
      if ((model_pending[id] & bit_mask) == 0)
        model_soft_cycle[id].push_back(cycle);
      model_pending[id] &= ~bit_mask;
      model_nack[id] &= model_pending[id];
      if (model_pending[id] == 0) begin
        model_closing[id] = 1'b1;
        if (measure_window) begin
          spacing_total += cycle - first_record_cycle[id];
          spacing_contexts++;
        end
        // A NACK or repeated ACK from another lane may still be applied after
        // the closing ACK, and is then dropped as stale.
        for (int i = 0; i < model_soft_cycle[id].size(); i++)
          if (cycle - model_soft_cycle[id][i] < (cycle - reply_low_cycle < SOFT_WINDOW ? SOFT_WINDOW : 64))
            stale_high++;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  // Each reply seen is also kept for tests that look for one word
  logic [45:0] watch_reply = '0;
  bit          watch_armed = 1'b0;
  int          watch_seen_cycle = -1;
  logic [31:0] stale_seen = '0;
  logic [31:0] read_seen [4096];
  bit          capture_enable = 1'b0;
  logic [45:0] captured_replies [$];
  logic [95:0] captured_replicates [$];
  int          captured_reply_cycle [$];
  int          captured_replicate_cycle [$];

  function automatic void close_context(int id);
    model_open[id] = 1'b0;
    model_closing[id] = 1'b0;
    model_pending[id] = '0;
    model_nack[id] = '0;
    model_soft_cycle[id].delete();
  endfunction

  function automatic void take_reply(logic [45:0] word);
    logic [1:0] kind   = word[45:44];
    int         id     = int'(word[43:34]);
    int         port   = int'(word[33:28]);
    int         sequence_number = int'(word[27:12]);
    int         status = int'(word[11:0]);
    int         retry  = status & 15;
    bit         found  = 1'b0;
    read_expect_t entry;
    counts_t    old_counts;
    logic [31:0] low;
    logic [31:0] high;
    last_activity = cycle;
    if (kind != REPLY_READ)
      last_context_activity = cycle;
    if (capture_enable) begin
      captured_replies.push_back(word);
      captured_reply_cycle.push_back(cycle);
    end
    if (kind == REPLY_READ && word[43:32] == REG_STALE)
      stale_seen = word[31:0];
    if (kind == REPLY_READ)
      read_seen[word[43:32]] = word[31:0];
    if (!model_enable)
      return;
    case (kind)
      REPLY_READ: begin
        if (expected_reads.size() == 0) begin
          fail($sformatf("read reply %h with no read outstanding", word));
          return;
        end
        entry = expected_reads.pop_front();
        if (word[43:32] != entry.address) begin
          fail($sformatf("read reply for address %h, expected %h (order)", word[43:32], entry.address));
          return;
        end

        // A record or open taken while the read waits may reach the counters
        // before the read or after it, so the read is no longer exact
        if (last_context_activity >= entry.accept_cycle)
          entry.quiet = 1'b0;

        if (entry.exact) begin
          if (word[31:0] !== entry.value)
            fail($sformatf("read of %h returned %h, expected %h", entry.address, word[31:0], entry.value));
          return;
        end
        if (entry.address == REG_TIME) begin
          if (16'(word[15:0] - entry.low[15:0]) > 16'(entry.high[15:0] - entry.low[15:0]) || word[31:16] != 0)
            fail($sformatf("TIME read %0d, expected %0d to %0d", word[31:0], entry.low[15:0], entry.high[15:0]));
          return;
        end
        if (entry.address == REG_OPEN_COUNT) begin
          if (entry.quiet) begin
            low = 32'(open_contexts());
            high = low;
          end else begin
            low = 0;
            high = CONTEXTS;
          end
        end else if (entry.address == REG_STALE) begin
          low = entry.quiet ? 32'(stale_low) : 0;
          high = 32'(stale_high);
        end else begin
          old_counts = entry.counts_before;
          low = 32'(count_of(entry.address, entry.quiet ? counts_now() : old_counts));
          high = 32'(count_of(entry.address, counts_now()));
        end
        if (word[31:0] < low || word[31:0] > high)
          fail($sformatf("read of counter %h returned %0d, expected %0d to %0d", entry.address, word[31:0], low, high));
      end
      default: begin
        foreach (expected_words[i])
          if (expected_words[i] == word) begin
            expected_words.delete(i);
            found = 1'b1;
            break;
          end
        if (kind == REPLY_COMPLETION)
          count_completions++;
        else if (kind == REPLY_NACK_STATUS)
          count_nacks++;
        else if (kind == REPLY_ERROR)
          count_errors++;
        if (found)
          return;
        if (kind == REPLY_ERROR) begin
          fail($sformatf("unexpected request error %h (context %0d, code %0d)", word, id, status));
          return;
        end
        if (!model_open[id]) begin
          fail($sformatf("%s for context %0d, which is not open", kind == REPLY_COMPLETION ? "completion" : "NACK status", id));
          return;
        end
        if (port != model_port[id] || sequence_number != model_sequence[id])
          fail($sformatf("reply for context %0d carries port %0d sequence %0d, expected %0d %0d", id, port,
                         sequence_number, model_port[id], model_sequence[id]));
        if (kind == REPLY_COMPLETION) begin
          if (!model_closing[id])
            fail($sformatf("completion for context %0d with branches %h still pending", id, model_pending[id]));
          if ((status >> 4) != 0 || retry < model_retries[id] || retry > model_retries[id] + int'(timeouts_live))
            fail($sformatf("completion status %h for context %0d, expected retry count %0d", status, id, model_retries[id]));
          else if (retry == model_retries[id] + 1) begin
            model_owed[id]++;
            model_owed_sequence[id] = model_sequence[id];
            model_owed_port[id] = model_port[id];
          end
        end else begin
          if (kind != REPLY_NACK_STATUS)
            fail($sformatf("reply kind %0d is not defined", kind));
          if (!timeouts_live)
            fail($sformatf("NACK status for context %0d while no timeout can occur", id));
          if ((status >> 5) != 0 || retry < config_retry_limit ||
              retry < model_retries[id] || retry > model_retries[id] + 1)
            fail($sformatf("NACK status %h for context %0d, expected retry count %0d (limit %0d)", status, id,
                           model_retries[id], config_retry_limit));
          else if (retry == model_retries[id] + 1) begin
            model_owed[id]++;
            model_owed_sequence[id] = model_sequence[id];
            model_owed_port[id] = model_port[id];
          end
          if (model_nack[id] == 0 && cycle - model_last_nack[id] > 200 && status[4])
            fail($sformatf("NACK status for context %0d flags NACKs, but none was applied since its retry", id));
          if (model_closing[id] && !at_risk(id))
            fail($sformatf("NACK status for context %0d after its last ACK", id));
          if (scanner_paused && cycle - pause_cycle > PAUSE_SETTLE && cycle - reply_low_cycle > PAUSE_SETTLE)
            fail($sformatf("NACK status for context %0d %0d cycles into a pause", id, cycle - pause_cycle));
          check_age(id, "NACK status");
        end
        close_context(id);
      end
    endcase
  endfunction

  function automatic void take_replicate(logic [95:0] word);
    int          id       = int'(word[95:86]);
    int          sequence_number = int'(word[85:70]);
    int          port     = int'(word[69:64]);
    logic [63:0] mask     = word[63:0];
    last_activity = cycle;
    last_context_activity = cycle;
    if (capture_enable) begin
      captured_replicates.push_back(word);
      captured_replicate_cycle.push_back(cycle);
    end
    if (!model_enable)
      return;
    count_replications++;
    if (model_owed[id] != 0 && sequence_number == model_owed_sequence[id] && port == model_owed_port[id]) begin
      model_owed[id]--;
      return;
    end
    if (!model_open[id]) begin
      fail($sformatf("re-replication of context %0d, which is not open", id));
      return;
    end
    if (!timeouts_live)
      fail($sformatf("re-replication of context %0d while no timeout can occur", id));
    if (port != model_port[id] || sequence_number != model_sequence[id])
      fail($sformatf("re-replication of context %0d carries port %0d sequence %0d, expected %0d %0d", id, port,
                     sequence_number, model_port[id], model_sequence[id]));
    if (mask == 0 || (mask & ~model_mask[id]) != 0 || (model_pending[id] & ~mask) != 0)
      fail($sformatf("re-replication of context %0d with mask %h, pending %h of %h", id, mask,
                     model_pending[id], model_mask[id]));
    if (model_retries[id] + 1 > config_retry_limit)
      fail($sformatf("re-replication %0d of context %0d beyond the retry limit %0d", model_retries[id] + 1, id,
                     config_retry_limit));
    if (scanner_paused && cycle - pause_cycle > PAUSE_SETTLE && cycle - replicate_low_cycle > PAUSE_SETTLE)
      fail($sformatf("re-replication of context %0d %0d cycles into a pause", id, cycle - pause_cycle));
    check_age(id, "re-replication");
    model_retries[id]++;
    model_stamp[id] = core_ticks();
    model_stamp_valid[id] = cycle - replicate_low_cycle > 64;
    model_nack_sure[id] = 1'b0;
    if (cycle - model_last_nack[id] > 64) begin
      model_nack[id] = '0;
      model_nack_seen[id] = 1'b0;
    end
    model_late_warned[id] = 1'b0;
  endfunction

  // ==========================================================================
  // Port monitor
  // ==========================================================================
  bit          checks_enable = 1'b0;
  bit          reset_seen = 1'b0;
  logic        held_reply_valid = 1'b0;
  logic [45:0] held_reply_data;
  logic        held_replicate_valid = 1'b0;
  logic [95:0] held_replicate_data;
  int          release_cycle = 0;
  int          first_ready_cycle [5];
  bit          ready_seen [5];

  always @(posedge clk) begin
    logic [4:0] readies;
    cycle++;
    count_ring[cycle & 31] = counts_now();
    if (!reply_ready)
      reply_low_cycle = cycle;
    readies = {lane_ready, request_ready};

    if (rst_n !== 1'b1) begin
      held_reply_valid = 1'b0;
      held_replicate_valid = 1'b0;
      if (checks_enable && (readies !== 5'b0 || reply_valid !== 1'b0 || replicate_valid !== 1'b0))
        fail($sformatf("ready %b, reply_valid %b, replicate_valid %b while rst_n is low", readies, reply_valid,
                       replicate_valid));
      for (int i = 0; i < 5; i++)
        ready_seen[i] = 1'b0;
    end else if (reset_seen) begin
      checks_enable = 1'b1;
      if ($isunknown({readies, reply_valid, replicate_valid}))
        fail($sformatf("control output unknown after reset: ready %b reply_valid %b replicate_valid %b",
                       readies, reply_valid, replicate_valid));

      // Ready after the init sweep
      for (int i = 0; i < 5; i++)
        if (readies[i] && !ready_seen[i]) begin
          ready_seen[i] = 1'b1;
          first_ready_cycle[i] = cycle;
          if (cycle - release_cycle < INIT_CYCLES)
            fail($sformatf("port %0d ready %0d cycles after rst_n rose, before the init sweep", i,
                           cycle - release_cycle));
        end
      if (!ready_seen[0] && cycle - release_cycle > 400)
        fail("request_ready still low 400 cycles after reset");

      // Every output comes from a flip-flop
      if (!reset_at_fall &&
          outputs_at_fall !== {request_ready, lane_ready, reply_valid, reply_data, replicate_valid, replicate_data})
        fail($sformatf("output changed between clock edges, after an input changed: %h to %h", outputs_at_fall,
                       {request_ready, lane_ready, reply_valid, reply_data, replicate_valid, replicate_data}));

      // Held output words
      if (held_reply_valid && (reply_valid !== 1'b1 || reply_data !== held_reply_data))
        fail($sformatf("reply word %h withdrawn or changed before it was taken", held_reply_data));
      if (held_replicate_valid && (replicate_valid !== 1'b1 || replicate_data !== held_replicate_data))
        fail($sformatf("re-replication word %h withdrawn or changed before it was taken", held_replicate_data));
      held_reply_valid = reply_valid && !reply_ready;
      held_reply_data = reply_data;
      held_replicate_valid = replicate_valid && !replicate_ready;
      held_replicate_data = replicate_data;

      if (reply_valid && watch_armed && reply_data == watch_reply && watch_seen_cycle < 0)
        watch_seen_cycle = cycle;

      // Transfers
      if (trace_all || (trace_id >= 0 && request_data[97:96] == KIND_OPEN && int'(request_data[95:86]) == trace_id))
        if (request_valid && request_ready)
          $display("trace %0d tick %0d: request %h", cycle, ticks, request_data);
      for (int i = 0; i < LANES; i++)
        if (lane_valid[i] && lane_ready[i] && (trace_all || int'(lane_data[i][32:23]) == trace_id))
          $display("trace %0d tick %0d: lane %0d record %h", cycle, ticks, i, lane_data[i]);
      if (reply_valid && reply_ready && (trace_all || (reply_data[45:44] != REPLY_READ && int'(reply_data[43:34]) == trace_id)))
        $display("trace %0d tick %0d: reply %h", cycle, ticks, reply_data);
      if (replicate_valid && replicate_ready && (trace_all || int'(replicate_data[95:86]) == trace_id))
        $display("trace %0d tick %0d: replicate %h", cycle, ticks, replicate_data);
      if (request_valid && request_ready) begin
        accept_request(request_data);
        void'(request_queue.pop_front());
      end
      for (int i = 0; i < LANES; i++)
        lane_stalls += int'(measure_window && lane_valid[i] && !lane_ready[i]);
      for (int i = 0; i < LANES; i++)
        if (lane_valid[i] && lane_ready[i]) begin
          accept_record(i, lane_data[i]);
          void'(lane_queue[i].pop_front());
        end
      if (reply_valid && reply_ready)
        take_reply(reply_data);
      if (replicate_valid && replicate_ready)
        take_replicate(replicate_data);
    end
  end

  // Contexts must time out within a sweep of their timeout
  always @(posedge tick_clk) begin
    int bound;
    if (liveness_check && model_enable && rst_n === 1'b1 && !scanner_paused && (ticks & 7) == 0) begin
      for (int id = 0; id < CONTEXTS; id++) begin
        if (!model_open[id] || model_closing[id] || !model_stamp_valid[id] || model_late_warned[id])
          continue;
        // A NACK in the row brings the timeout forward to the holdoff
        bound = config_timeout;
        if (model_nack_sure[id] && model_nack[id] != 0 && config_holdoff < config_timeout) begin
          bound = model_nack_tick[id] + 2 - model_stamp[id];
          if (bound < config_holdoff)
            bound = config_holdoff;
        end
        bound += (ROWS + 2) * config_scan_interval + 8 + 6 * time_resets + 2 * pauses + stall_allowance;
        if (core_ticks() - model_stamp[id] > bound) begin
          model_late_warned[id] = 1'b1;
          fail($sformatf("context %0d not timed out at age %0d ticks (timeout %0d, interval %0d)", id,
                         core_ticks() - model_stamp[id], effective_timeout(id), config_scan_interval));
        end
      end
    end
  end

  // ==========================================================================
  // Test steps
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ticks(int count);
    int target = ticks + count;
    while (ticks < target)
      @(negedge clk);
  endtask

  task automatic wait_stimulus(int limit = 20000);
    int start = cycle;
    while (!stimulus_empty()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail("stimulus not accepted in time");
        flush_stimulus();
        return;
      end
    end
  endtask

  function automatic bit expectations_met();
    if (expected_words.size() != 0 || expected_reads.size() != 0)
      return 1'b0;
    for (int i = 0; i < CONTEXTS; i++)
      if (model_closing[i] || model_owed[i] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Wait for every owed reply and word, then for a quiet period. One process
  // does the work for every caller, which keeps the compiled bench small.
  int drain_limit = 20000;
  int drain_quiet = 200;
  bit drain_request = 1'b0;

  task automatic drain(int limit = 20000, int quiet = 200);
    drain_limit = limit;
    drain_quiet = quiet;
    drain_request = 1'b1;
    wait (drain_request == 1'b0);
  endtask

  initial forever begin
    int start;
    wait (drain_request == 1'b1);
    wait_stimulus(drain_limit);
    start = cycle;
    while (!expectations_met() || cycle - last_activity < drain_quiet) begin
      @(negedge clk);
      if (cycle - start > drain_limit) begin
        report_outstanding();
        break;
      end
    end
    drain_request = 1'b0;
  end

  function automatic void report_outstanding();
    int shown = 0;
    fail($sformatf("drain: %0d expected word(s) and %0d read(s) outstanding", expected_words.size(),
                   expected_reads.size()));
    foreach (expected_words[i]) begin
      if (shown < 8)
        fail($sformatf("missing reply %h", expected_words[i]));
      shown++;
    end
    for (int i = 0; i < CONTEXTS; i++) begin
      if (model_closing[i]) begin
        if (shown < 16)
          fail($sformatf("missing completion of context %0d (port %0d sequence %0d)", i, model_port[i],
                         model_sequence[i]));
        shown++;
      end
      if (model_owed[i] != 0) begin
        if (shown < 16)
          fail($sformatf("missing re-replication of context %0d", i));
        shown++;
      end
    end
    expected_words.delete();
    expected_reads.delete();
    for (int i = 0; i < CONTEXTS; i++) begin
      if (model_closing[i])
        close_context(i);
      model_owed[i] = 0;
    end
  endfunction

  task automatic wait_closed(int id, int limit);
    int start = cycle;
    while (model_open[id]) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("context %0d not closed in %0d cycles", id, limit));
        return;
      end
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    @(negedge clk);
    send_request(write_packet(address, data));
  endtask

  task automatic read_register(logic [11:0] address);
    @(negedge clk);
    send_request(read_packet(address));
  endtask

  task automatic check_counters();
    drain();
    for (int i = 0; i < LANES; i++)
      read_register(REG_LANE0_RECORDS + 12'(i));
    read_register(REG_OPENS);
    read_register(REG_COMPLETIONS);
    read_register(REG_NACK_STATUSES);
    read_register(REG_REPLICATIONS);
    read_register(REG_STALE);
    read_register(REG_ERRORS);
    read_register(REG_OPEN_COUNT);
    drain();
  endtask

  task automatic configure(int interval, int timeout, int holdoff, int limit);
    write_register(REG_SCAN_INTERVAL, 32'(interval));
    write_register(REG_TIMEOUT, 32'(timeout));
    write_register(REG_NACK_HOLDOFF, 32'(holdoff));
    write_register(REG_RETRY_LIMIT, 32'(limit));
    wait_stimulus();
    wait_cycles(4);
  endtask

  task automatic open_context(int id, logic [63:0] mask, int port = -1, int sequence_number = -1);
    @(negedge clk);
    if (port < 0)
      port = random_range(0, 63);
    if (sequence_number < 0)
      sequence_number = next_sequence(id);
    send_request(open_packet(id, mask, port, sequence_number));
  endtask

  function automatic int next_sequence(int id);
    model_next_sequence[id] = (model_next_sequence[id] + 1 + random_range(0, 7)) & 16'hFFFF;
    return model_next_sequence[id];
  endfunction

  // Acknowledge every pending branch of an open context
  task automatic ack_all(int id, int lane = -1);
    logic [63:0] pending = model_pending[id];
    for (int branch = 0; branch < branch_count; branch++)
      if (pending[branch])
        send_record(lane < 0 ? random_range(0, LANES - 1) : lane,
                    record_word(id, branch, model_sequence[id], 1'b0));
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Core reset of the given length, asserted at a random point of the cycle
  task automatic core_reset(int length = 4, bit keep_stimulus = 1'b0, real offset_ns = -1.0);
    @(posedge clk);
    if (offset_ns < 0.0)
      offset_ns = real'(random_range(1, 99)) * period_ns / 100.0;
    #(offset_ns);
    rst_n = 1'b0;
    reset_seen = 1'b1;
    model_reset();
    if (!keep_stimulus)
      flush_stimulus();
    repeat (length) @(posedge clk);
    #(offset_ns);
    rst_n = 1'b1;
    release_cycle = cycle;
    time_base = core_ticks();
  endtask

  task automatic timer_reset(real length_ns = 20.0, real offset_ns = -1.0);
    if (offset_ns < 0.0)
      offset_ns = real'(random_range(1, 999)) * period_ns / 1000.0;
    @(posedge clk);
    #(offset_ns);
    tick_rst_n = 1'b0;
    #(length_ns);
    tick_rst_n = 1'b1;
    time_resets++;
  endtask

  task automatic wait_ready();
    int start = cycle;
    while (!(request_ready === 1'b1 && lane_ready === 4'hF)) begin
      @(negedge clk);
      if (cycle - start > 600) begin
        fail("ports not ready after reset");
        return;
      end
    end
  endtask

  // Both resets from power-up, then the init sweep
  task automatic start_up();
    rst_n = 1'b0;
    tick_rst_n = 1'b0;
    drive_enable = 1'b0;
    repeat (8) @(posedge clk);
    #25.0;
    tick_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    reset_seen = 1'b1;
    model_reset();
    #0.2;
    rst_n = 1'b1;
    release_cycle = cycle;
    time_base = core_ticks();
    drive_enable = 1'b1;
    wait_ready();
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================
  bit traffic_stop = 1'b0;

  typedef struct {
    int open_percent;
    int zero_mask_percent;
    int duplicate_percent;
    int read_percent;
    int reserved_percent;
    int stale_percent;
    int max_branches;
  } traffic_t;

  function automatic logic [63:0] random_mask(int branches);
    logic [63:0] mask = '0;
    for (int i = 0; i < branches; i++)
      mask[random_range(0, 63)] = 1'b1;
    return mask;
  endfunction

  // A second open queued behind a first one of the same ID is taken as a
  // duplicate only if it reaches the bank before the first context closes,
  // so traffic sends no open of an ID while one waits.
  function automatic bit open_queued(int id);
    foreach (request_queue[i])
      if (request_queue[i].data[97:96] == KIND_OPEN && int'(request_queue[i].data[95:86]) == id)
        return 1'b1;
    return 1'b0;
  endfunction

  // Every pending branch has an ACK at a lane, past the reach of the hold
  function automatic bit acks_released(int id);
    logic [63:0] acked = '0;
    for (int lane = 0; lane < LANES; lane++)
      foreach (lane_queue[lane][i])
        if (int'(lane_queue[lane][i].data[32:23]) == id && int'(lane_queue[lane][i].data[16:1]) == model_sequence[id] &&
            !lane_queue[lane][i].data[0])
          acked[lane_queue[lane][i].data[22:17]] = 1'b1;
    return (model_pending[id] & ~acked) == 0;
  endfunction

  task automatic traffic(int cycles, traffic_t shape);
    int id;
    bit waiting;
    logic [11:0] address;
    int          stop = cycle + cycles;
    while (cycle < stop && !traffic_stop) begin
      @(negedge clk);
      if (traffic_stop)
        break;
      if (request_queue.size() < 2 && random_range(0, 99) < shape.open_percent) begin
        id = random_range(0, CONTEXTS - 1);
        waiting = open_queued(id);
        if (!waiting && context_free(id))
          send_request(open_packet(id, (random_range(0, 99) < shape.zero_mask_percent) ? 64'h0 :
                                   random_mask(random_range(1, shape.max_branches)),
                                   random_range(0, 63), next_sequence(id)));
        else if (!waiting && model_open[id] && !model_closing[id] && !at_risk(id) && !acks_released(id) &&
                 random_range(0, 99) < shape.duplicate_percent) begin
          send_request(open_packet(id, random_mask(2), random_range(0, 63), random_range(0, 65535)));
          duplicate_waiting[id] = 1'b1;
          duplicate_tick[id] = core_ticks();
        end
      end
      if (request_queue.size() < 2 && random_range(0, 99) < shape.read_percent) begin
        address = 12'(random_range(0, 31));
        if (random_range(0, 9) == 0)
          address = 12'(random_range(0, 4095));
        send_request(read_packet(address));
      end
      if (request_queue.size() < 2 && random_range(0, 99) < shape.reserved_percent)
        send_request(raw_packet(3, random_range(0, 1023), random_mask(3), random_range(0, 63),
                                random_range(0, 65535)));
      if (random_range(0, 99) < shape.stale_percent) begin
        id = random_range(0, CONTEXTS - 1);
        // Half the sequence range away, so that no open can meet it
        if (context_free(id))
          send_record(random_range(0, LANES - 1), record_word(id, random_range(0, 63),
                                                                 (model_next_sequence[id] + 16'h8000) & 16'hFFFF,
                                                                 1'(random_range(0, 1))));
        else if (model_open[id])
          send_record(random_range(0, LANES - 1), record_word(id, random_range(0, 63),
                                                                 (model_sequence[id] + 16'h8000) & 16'hFFFF, 1'b0));
      end
    end
  endtask

  function automatic traffic_t default_traffic();
    traffic_t shape;
    shape.open_percent = 60;
    shape.zero_mask_percent = 3;
    shape.duplicate_percent = 20;
    shape.read_percent = 4;
    shape.reserved_percent = 1;
    shape.stale_percent = 3;
    shape.max_branches = 6;
    return shape;
  endfunction

  // Acknowledge every context still open, for a clean end
  task automatic close_all();
    wait_stimulus();
    wait_cycles(50);
    for (int id = 0; id < CONTEXTS; id++)
      if (model_open[id] && !model_closing[id]) begin
        @(negedge clk);
        ack_all(id);
        if (lane_queue[0].size() > 16)
          wait_stimulus();
      end
    drain();
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================
  // Two consecutive opens to each bank in turn (0, 4, 1, 5 and so on at 4
  // banks), so that every bank sees the credit round trip of R7
  function automatic int workload_id(int index);
    int position = index % (2 * BANKS);
    return ((index / (2 * BANKS)) * 2 * BANKS + position / 2 + (position % 2) * BANKS) % CONTEXTS;
  endfunction

  typedef struct {
    real records_per_cycle;
    real contexts_per_cycle;
    real spacing;
    real merge_ratio;
    real stall_percent;
  } throughput_t;

  // Sustained opens of four-branch contexts, one branch a lane, with the
  // records of a context delayed per lane. A throttled run waits for an ID to
  // come free, so its open rate settles at what the banks carry.
  task automatic sustained_run(string name, int warm_up, bit throttle, output throughput_t result);
    int window_length = 4096;
    int window_start = -1;
    int records_start = 0;
    int opens_start = 0;
    int records_end = 0;
    int opens_end = 0;
    int index = 0;
    int start = cycle;
    int id;
    int updates = 0;
    int update_waits = 0;
    int opens = 0;
    int scans = 0;
    logic [63:0] mask;

    spacing_total = 0;
    spacing_contexts = 0;
    lane_stalls = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      probe_updates[bank] = 0;
      probe_update_waits[bank] = 0;
      probe_opens[bank] = 0;
      probe_scans[bank] = 0;
    end

    workload_records = 1'b1;
    while (window_start < 0 || cycle < window_start + window_length) begin
      @(negedge clk);
      if (window_start < 0 && cycle - start >= warm_up) begin
        window_start = cycle;
        records_start = count_lane[0] + count_lane[1] + count_lane[2] + count_lane[3];
        opens_start = count_opens;
        measure_window = 1'b1;
      end
      if (request_queue.size() < 2) begin
        id = workload_id(index);
        if (!context_free(id) && !throttle)
          fail($sformatf("workload context %0d still open when its ID comes round", id));
        if (context_free(id)) begin
          mask = '0;
          for (int lane = 0; lane < LANES; lane++)
            mask[lane + LANES * random_range(0, 15)] = 1'b1;
          send_request(open_packet(id, mask, random_range(0, 63), next_sequence(id)));
          index++;
        end
      end
    end
    records_end = count_lane[0] + count_lane[1] + count_lane[2] + count_lane[3];
    opens_end = count_opens;
    @(posedge clk);
    measure_window = 1'b0;

    // Opens still queued get their records too
    wait_stimulus();
    workload_records = 1'b0;
    drain();

    for (int bank = 0; bank < BANKS; bank++) begin
      updates += probe_updates[bank];
      update_waits += probe_update_waits[bank];
      opens += probe_opens[bank];
      scans += probe_scans[bank];
    end
    result.records_per_cycle = real'(records_end - records_start) / real'(window_length);
    result.contexts_per_cycle = real'(opens_end - opens_start) / real'(window_length);
    result.spacing = spacing_contexts == 0 ? 0.0 : real'(spacing_total) / real'(spacing_contexts);
    result.merge_ratio = updates == 0 ? 0.0 : real'(records_end - records_start) / real'(updates);
    result.stall_percent = 100.0 * real'(lane_stalls) / real'(LANES * window_length);
    $display("%s: %0.3f records and %0.3f contexts per cycle over %0d cycles", name, result.records_per_cycle,
             result.contexts_per_cycle, window_length);
    $display("%s: ACK spacing %0.1f cycles from the first to the last record of a context", name,
             result.spacing);
    $display("%s: lanes stalled in %0.1f%% of lane cycles", name, result.stall_percent);
    if (updates == 0)
      $display("%s: merge ratio not measured, the bank probe is not compiled in", name);
    else begin
      $display("%s: merge ratio %0.2f records per bank update", name, result.merge_ratio);
      $display("%s: bank slots per cycle: opens %0.3f, scanner %0.3f, updates %0.3f, updates waiting %0.3f", name,
               real'(opens) / real'(BANKS * window_length), real'(scans) / real'(BANKS * window_length),
               real'(updates) / real'(BANKS * window_length), real'(update_waits) / real'(BANKS * window_length));
    end
  endtask

  // Records and new contexts per cycle together, at the locked limits
  localparam real RECORDS_LIMIT  = 3.0;
  localparam real CONTEXTS_LIMIT = 1.0;

  task automatic test_workload();
    throughput_t result;
    workload_lane_delay = '{1, 4, 9, 16};
    sustained_run("workload", 400, 1'b0, result);
    $display("FIGURE records_per_cycle %0.3f", result.records_per_cycle);
    $display("FIGURE contexts_per_cycle %0.3f", result.contexts_per_cycle);
    $display("FIGURE cycles %0d", 4096);
    if (result.records_per_cycle < RECORDS_LIMIT)
      fail($sformatf("sustained %0.3f records per cycle, below %0.1f", result.records_per_cycle, RECORDS_LIMIT));
    if (result.contexts_per_cycle < CONTEXTS_LIMIT - 0.001)
      fail($sformatf("sustained %0.3f contexts per cycle, below %0.1f", result.contexts_per_cycle,
                     CONTEXTS_LIMIT));
    check_counters();
  endtask

  // R15: records of a context further apart than the coalescer holds an
  // entry at full load, so that few of them merge. The figure is recorded,
  // not held to a limit.
  task automatic spread_acks();
    throughput_t result;
    workload_lane_delay = '{1, 25, 49, 73};
    for (int shortest = 0; shortest < 2; shortest++) begin
      configure(shortest ? 3 : MAX_SCAN_INTERVAL, 32767, 32767, 3);
      sustained_run(shortest ? "spread, shortest interval" : "spread", 3000, 1'b1, result);
      if (result.records_per_cycle <= 0.0 || result.spacing < 40.0)
        fail($sformatf("spread run carried %0.3f records per cycle at an ACK spacing of %0.1f cycles",
                       result.records_per_cycle, result.spacing));
    end
    workload_lane_delay = '{1, 4, 9, 16};
  endtask

  // --------------------------------------------------------------------------
  // Unmerged records
  // --------------------------------------------------------------------------
  // Contexts with the spread lane delays, so that the four records of each
  // reach their coalescer 24 cycles apart and never merge. The figures are
  // recorded beside the stated 3.0 and 2.8 records per cycle, which the
  // block does not reach without merging, and no run fails on them.
  localparam real UNMERGED_STATED          = 3.0;
  localparam real UNMERGED_SHORTEST_STATED = 2.8;
  localparam int  UNMERGED_WARM_UP        = 1000;
  localparam int  UNMERGED_WINDOW         = 4000;
  localparam int  UNMERGED_HOLD_BACK      = 100;
  localparam int  REPLY_STALL_START       = 6000;
  localparam int  REPLY_STALL_LENGTH      = 1500;
  localparam int  NEVER_DRAINED           = 999999;

  function automatic int records_accepted();
    return count_lane[0] + count_lane[1] + count_lane[2] + count_lane[3];
  endfunction

  // Records due by the end of the last cycle and not yet taken by their lane
  function automatic int lane_backlog();
    return lane_queue[0].size() + lane_queue[1].size() + lane_queue[2].size() + lane_queue[3].size();
  endfunction

  function automatic logic [63:0] lane_branches();
    logic [63:0] mask = '0;
    for (int lane = 0; lane < LANES; lane++)
      mask[lane + LANES * random_range(0, 15)] = 1'b1;
    return mask;
  endfunction

  // One open offered a cycle, held back while lane 3 has UNMERGED_HOLD_BACK
  // records waiting or the next ID is still open
  task automatic unmerged_run(string name, bit paired, output throughput_t result);
    int start = cycle;
    int window_start = -1;
    int records_start = 0;
    int opens_start = 0;
    int index = 0;
    int id;

    lane_stalls = 0;
    workload_records = 1'b1;
    while (window_start < 0 || cycle < window_start + UNMERGED_WINDOW) begin
      @(negedge clk);
      if (window_start < 0 && cycle - start >= UNMERGED_WARM_UP) begin
        window_start = cycle;
        records_start = records_accepted();
        opens_start = count_opens;
        measure_window = 1'b1;
      end
      id = paired ? workload_id(index) : index % CONTEXTS;
      if (request_queue.size() == 0 && lane_queue[3].size() < UNMERGED_HOLD_BACK && context_free(id)) begin
        send_request(open_packet(id, lane_branches(), random_range(0, 63), next_sequence(id)));
        index++;
      end
    end
    measure_window = 1'b0;
    result.records_per_cycle = real'(records_accepted() - records_start) / real'(UNMERGED_WINDOW);
    result.contexts_per_cycle = real'(count_opens - opens_start) / real'(UNMERGED_WINDOW);
    result.stall_percent = 100.0 * real'(lane_stalls) / real'(LANES * UNMERGED_WINDOW);

    wait_stimulus();
    workload_records = 1'b0;
    drain();

    $display("%s: %0.3f records and %0.3f contexts per cycle over %0d cycles", name, result.records_per_cycle,
             result.contexts_per_cycle, UNMERGED_WINDOW);
    $display("%s: lanes stalled in %0.1f%% of lane cycles", name, result.stall_percent);
  endtask

  // Opens at a steady rate in ID order, with reply_ready held low for
  // REPLY_STALL_LENGTH cycles. The backlog left at the lanes is followed for
  // as long as the stated rate minus the load would take to drain it.
  task automatic backlog_run(string name, real contexts_rate, real stated_rate, output int drain_cycles);
    real margin = stated_rate - LANES * contexts_rate;
    real credit = 0.0;
    int  offers [$];
    int  index = 0;
    int  start = cycle;
    int  level = LANES;
    int  stall_backlog = 0;
    int  rise = -1;
    int  limit = 0;
    int  backlog;

    drain_cycles = NEVER_DRAINED;
    workload_records = 1'b1;
    forever begin
      @(negedge clk);
      backlog = lane_backlog();

      // Level before the stall, the stall and the drain. The level is the
      // peak of the last 1,000 cycles before the stall and at least one
      // record a lane, because a lane that missed a cycle holds one here.
      if (cycle - start < REPLY_STALL_START) begin
        if (cycle - start >= REPLY_STALL_START - 1000 && backlog > level)
          level = backlog;
      end else if (cycle - start == REPLY_STALL_START)
        reply_ready_mode = 0;
      else if (cycle - start == REPLY_STALL_START + REPLY_STALL_LENGTH) begin
        reply_ready_mode = 1;
        rise = cycle;
        stall_backlog = backlog;
        limit = int'(real'(stall_backlog) / margin);
      end
      if (rise >= 0 && backlog <= level) begin
        drain_cycles = cycle - rise;
        break;
      end
      if (rise >= 0 && cycle - rise >= limit)
        break;

      // Sender. An offer made while two wait is dropped, so that the load
      // after the stall is no higher than before it.
      credit += contexts_rate;
      if (credit >= 1.0) begin
        credit -= 1.0;
        if (offers.size() + request_queue.size() < 2) begin
          offers.push_back(index % CONTEXTS);
          index++;
        end
      end
      if (offers.size() != 0 && context_free(offers[0])) begin
        send_request(open_packet(offers[0], lane_branches(), random_range(0, 63), next_sequence(offers[0])));
        void'(offers.pop_front());
      end
    end

    wait_stimulus();
    workload_records = 1'b0;
    drain();

    $display("%s: %0d records waiting at the lanes before the stall, %0d after %0d cycles of stall", name, level,
             stall_backlog, REPLY_STALL_LENGTH);
    if (drain_cycles == NEVER_DRAINED)
      $display("%s: %0d records still waiting after %0d cycles, not back to %0d at %0.1f records per cycle above the load",
               name, backlog, limit, level, margin);
    else
      $display("%s: back to %0d records in %0d cycles, %0.3f records per cycle above the load (limit %0d cycles)",
               name, level, drain_cycles, drain_cycles == 0 ? 0.0 : real'(stall_backlog - level) / real'(drain_cycles),
               limit);
  endtask

  task automatic unmerged_records();
    throughput_t result;
    string       interval_name;
    string       order_name;
    real         stated;
    real         lowest [2] = '{100.0, 100.0};
    int          drain_cycles;
    int          slowest_drain = 0;

    workload_lane_delay = '{1, 25, 49, 73};
    for (int shortest = 0; shortest < 2; shortest++) begin
      interval_name = shortest ? "interval 3" : $sformatf("interval %0d", MAX_SCAN_INTERVAL);
      stated = shortest ? UNMERGED_SHORTEST_STATED : UNMERGED_STATED;
      configure(shortest ? 3 : MAX_SCAN_INTERVAL, 32767, 32767, 3);

      // Held-back sender, IDs in order and in pairs
      for (int paired = 0; paired < 2; paired++) begin
        order_name = paired ? "IDs in pairs" : "IDs in order";
        unmerged_run($sformatf("unmerged, %s, %s", interval_name, order_name), paired, result);
        if (result.records_per_cycle < lowest[shortest])
          lowest[shortest] = result.records_per_cycle;
        if (result.records_per_cycle < stated)
          $display("unmerged, %s, %s: %0.3f records per cycle, below the stated %0.1f", interval_name, order_name,
                   result.records_per_cycle, stated);
      end

      // Steady sender and a reply stall
      backlog_run($sformatf("backlog, %s", interval_name), shortest ? 0.65 : 0.70, stated, drain_cycles);
      if (drain_cycles > slowest_drain)
        slowest_drain = drain_cycles;
    end
    workload_lane_delay = '{1, 4, 9, 16};

    $display("FIGURE unmerged_records_per_cycle %0.3f", lowest[0]);
    $display("FIGURE unmerged_records_shortest %0.3f", lowest[1]);
    $display("FIGURE backlog_drain_cycles %0d", slowest_drain);
  endtask

  // ==========================================================================
  // Latency
  // ==========================================================================
  task automatic test_latency();
    int best [BANKS][LANES];
    int worst = 0;
    int id;
    int accept_cycle;
    int latency;
    int sequence_number;
    int port;

    configure(MAX_SCAN_INTERVAL, 32767, 32767, 3);
    for (int round = 0; round < 3; round++)
      for (int bank = 0; bank < BANKS; bank++)
        for (int lane = 0; lane < LANES; lane++) begin
          id = bank + BANKS * (1 + lane + LANES * round);
          port = random_range(0, 63);
          sequence_number = next_sequence(id);
          open_context(id, 64'h1 << (lane * 7 + bank), port, sequence_number);
          wait_stimulus();
          wait_cycles(30);
          watch_reply = context_reply(REPLY_COMPLETION, id, port, sequence_number, 0);
          watch_seen_cycle = -1;
          watch_armed = 1'b1;
          send_record(lane, record_word(id, lane * 7 + bank, sequence_number, 1'b0));
          drain(2000, 20);
          accept_cycle = record_accept_cycle[lane];
          watch_armed = 1'b0;
          latency = watch_seen_cycle - accept_cycle;
          if (watch_seen_cycle < 0) begin
            fail($sformatf("no completion seen for context %0d", id));
            latency = 1000;
          end
          if (round == 0 || latency < best[bank][lane])
            best[bank][lane] = latency;
        end
    for (int bank = 0; bank < BANKS; bank++)
      for (int lane = 0; lane < LANES; lane++)
        if (best[bank][lane] > worst)
          worst = best[bank][lane];
    $display("FIGURE ack_to_reply_cycles %0d", worst);
    if (worst > 12)
      fail($sformatf("record to reply in %0d cycles, above the specification's 12", worst));
    check_counters();

    scanner_collision();
    check_counters();
  endtask

  // R17: one context open, and its only ACK sent at every cycle offset
  // across a scanner interval, so that at some offset the ACK reaches its
  // bank as the scanner operation issues. Each trial opens a new ID.
  task automatic scanner_collision();
    int lowest = 1000;
    int highest = 0;
    int trials = 0;
    int id;
    int port;
    int sequence_number;
    int latency;
    int interval_cycles = int'(3.0 * 10.0 / period_ns) + 2;

    configure(3, 32767, 32767, 3);
    for (int round = 0; round < 2; round++)
      for (int offset = 0; offset < interval_cycles; offset++) begin
        id = 1 + BANKS * (8 + trials % (ROWS - 8));
        port = random_range(0, 63);
        sequence_number = next_sequence(id);
        wait_ticks(1);
        open_context(id, 64'h1 << (offset % 64), port, sequence_number);
        wait_stimulus();
        wait_cycles(20 + offset);
        watch_reply = context_reply(REPLY_COMPLETION, id, port, sequence_number, 0);
        watch_seen_cycle = -1;
        watch_armed = 1'b1;
        send_record(offset % LANES, record_word(id, offset % 64, sequence_number, 1'b0));
        drain(2000, 20);
        watch_armed = 1'b0;
        if (watch_seen_cycle < 0) begin
          fail($sformatf("no completion seen for context %0d", id));
          continue;
        end
        latency = watch_seen_cycle - record_accept_cycle[offset % LANES];
        trials++;
        if (latency < lowest)
          lowest = latency;
        if (latency > highest)
          highest = latency;
      end
    $display("scanner collision: record to reply in %0d cycles behind a scanner operation, %0d without, %0d trials",
             highest, lowest, trials);
    if (highest == lowest)
      fail("no trial met a scanner operation, the collision was not reached");
  endtask

  // ==========================================================================
  // Idle and first transfer (R4)
  // ==========================================================================
  // Read by the macro pin check, which only the make runs compile
  bit macro_quiet = 1'b0;

  task automatic idle_period(int cycles);
    macro_quiet = 1'b1;
    wait_cycles(cycles);
    macro_quiet = 1'b0;
  endtask

  task automatic first_cycle_open(int id, int port, int sequence_number);
    logic [63:0] mask = 64'h0000_0000_0000_F000;
    @(negedge clk);
    send_request(open_packet(id, mask, port, sequence_number));
    for (int lane = 0; lane < LANES; lane++)
      send_record(lane, record_word(id, 12 + lane, sequence_number, 1'b0));
    @(posedge clk);
    #0.01;
    if (request_queue.size() != 0 || !stimulus_empty())
      fail("open and records after idle not accepted in the first cycle");
  endtask

  task automatic test_idle();
    traffic_t shape = default_traffic();
    shape.duplicate_percent = 0;
    auto_records = 1'b1;
    traffic(800, shape);
    close_all();
    auto_records = 1'b0;

    // Leave a different last packet in every port register
    open_context(12, 64'h3, 5, 700);
    wait_stimulus();
    ack_all(12, 0);
    send_record(1, record_word(12, 0, 700, 1'b0));
    send_record(2, record_word(12, 1, 700, 1'b0));
    send_record(3, record_word(12, 1, 700, 1'b1));
    drain();

    $display("FIGURE idle_start_ns %0d", int'($realtime));
    idle_period(3000);
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    first_cycle_open(37, 21, 16'h5A5A);
    drain();

    // A read and stale records in the first cycle
    idle_period(3000);
    @(negedge clk);
    send_request(read_packet(REG_ID));
    for (int lane = 0; lane < LANES; lane++)
      send_record(lane, record_word(100 + lane, lane, 9, 1'b0));
    @(posedge clk);
    #0.01;
    if (!stimulus_empty())
      fail("read and records after idle not accepted in the first cycle");
    drain();

    // An open alone, with its record later
    idle_period(3000);
    first_cycle_open(38, 3, 4);
    drain();
    check_counters();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Words presented through the reset must go in the first ready cycle
  task automatic first_access_after_reset(int variant);
    int id = 200 + variant;
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    @(negedge clk);
    case (variant % 3)
      0: send_request(read_packet(REG_TIMEOUT));
      1: send_request(open_packet(id, 64'h1, 1, 77));
      default: send_request(raw_packet(3, id, 64'h0, 2, 5));
    endcase
    for (int lane = 0; lane < LANES; lane++)
      send_record(lane, record_word(300 + lane, lane, 1, 1'b0));
    while (!(ready_seen[0] && ready_seen[1] && ready_seen[2] && ready_seen[3] && ready_seen[4]))
      @(negedge clk);
    @(negedge clk);
    if (request_accept_cycle != first_ready_cycle[0])
      fail($sformatf("request held through the reset taken in cycle %0d, first ready %0d", request_accept_cycle,
                     first_ready_cycle[0]));
    for (int lane = 0; lane < LANES; lane++)
      if (record_accept_cycle[lane] != first_ready_cycle[lane + 1])
        fail($sformatf("lane %0d record held through the reset taken in cycle %0d, first ready %0d", lane,
                       record_accept_cycle[lane], first_ready_cycle[lane + 1]));
    if (variant % 3 == 1) begin
      @(negedge clk);
      send_record(variant % LANES, record_word(id, 0, 77, 1'b0));
    end
    drain(4000);
  endtask

  task automatic core_reset_with_access(int variant, real offset_ns = -1.0);
    fork
      core_reset(4, 1'b0, offset_ns);
      first_access_after_reset(variant);
    join
  endtask

  task automatic test_resets();
    traffic_t shape = default_traffic();
    int time_before;

    // Core reset alone in mid-traffic, with words held at the outputs
    auto_records = 1'b1;
    timeouts_live = 1'b1;
    configure(3, 5, 2, 15);
    fork
      traffic(1500, shape);
      begin
        wait_cycles(600);
        replicate_ready_mode = 0;
        reply_ready_mode = 0;
        wait_cycles(300);
        traffic_stop = 1'b1;
        fork
          core_reset_with_access(0);
          begin
            wait (rst_n === 1'b0);
            replicate_ready_mode = 1;
            reply_ready_mode = 1;
          end
        join
      end
    join
    traffic_stop = 1'b0;
    timeouts_live = 1'b0;
    auto_records = 1'b0;
    for (int address = REG_SCAN_INTERVAL; address <= REG_RETRY_LIMIT; address++)
      read_register(12'(address));
    check_counters();

    // Timer reset alone in mid-traffic: ports and contexts go on
    auto_records = 1'b1;
    fork
      traffic(1200, shape);
      begin
        wait_cycles(400);
        read_register(REG_TIME);
        timer_reset(20.0);
        read_register(REG_TIME);
        wait_cycles(300);
        read_register(REG_TIME);
      end
    join
    close_all();
    auto_records = 1'b0;
    check_counters();

    // Both together, at the minimum lengths
    auto_records = 1'b1;
    fork
      traffic(500, shape);
      begin
        wait_cycles(300);
        traffic_stop = 1'b1;
        fork
          core_reset_with_access(1);
          timer_reset(20.0, 0.1);
        join
      end
    join
    traffic_stop = 1'b0;
    auto_records = 1'b0;
    read_register(REG_TIME);
    check_counters();

    // Core reset in each cycle of a count crossing from the timer
    for (int step = 0; step < 16; step++) begin
      open_context(400 + step, 64'h7, step, step);
      wait_stimulus();
      while (cycle - last_tick_cycle != step % 14)
        @(posedge clk);
      core_reset_with_access(step + 2, real'(step % 7) * period_ns / 7.0);
      wait_ticks(3);
      read_register(REG_TIME);
      drain();
    end

    // Timer reset in each cycle and phase of a tick, contexts open
    for (int id = 0; id < 32; id++)
      open_context(id * 3, 64'hF0 << (id % 8));
    wait_stimulus();
    timeouts_live = 1'b1;
    for (int step = 0; step < 14; step++) begin
      read_register(REG_TIME);
      while (cycle - last_tick_cycle != step)
        @(posedge clk);
      timer_reset(20.0, real'(step) * period_ns / 14.0);
      wait_ticks(4);
      read_register(REG_TIME);
      drain(2000, 20);
    end
    timeouts_live = 1'b0;
    close_all();
    check_counters();
  endtask

  // ==========================================================================
  // Backpressure (R8) and a stalled reply path
  // ==========================================================================
  task automatic reply_stall_then_ack(int stall_bank, int bank);
    int id;
    int start;
    for (int i = 0; i < 48; i++)
      open_context(stall_bank + BANKS * (i + 1), 64'h1 << (i % 64));
    wait_stimulus();
    wait_cycles(20);
    reply_ready_mode = 0;
    @(negedge clk);
    for (int i = 0; i < 48; i++)
      ack_all(stall_bank + BANKS * (i + 1), i % LANES);
    wait_cycles(100);
    for (int i = 0; i < 2; i++)
      read_register(REG_ID + 12'(i));
    wait_cycles(100);
    id = bank + BANKS * 100;
    open_context(id, 64'h300, 9, 4242);
    start = cycle;
    while (request_queue.size() != 0 && cycle - start < 300)
      @(negedge clk);
    if (request_queue.size() != 0) begin
      $display("note: open of context %0d not accepted while the reply path is stalled", id);
      reply_ready_mode = 1;
      wait_stimulus();
    end
    @(negedge clk);
    send_record(1, record_word(id, 8, 4242, 1'b0));
    send_record(2, record_word(id, 9, 4242, 1'b0));
    wait_cycles(400);
    reply_ready_mode = 1;
    drain();
    read_register(REG_STALE);
    drain();
  endtask

  // Completion order of one bank
  localparam int ORDER_CONTEXTS  = 96;
  localparam int ORDER_FIRST_ROW = 128;
  localparam int ORDER_LANE      = 2;
  localparam int ORDER_SEQUENCE  = 16'h7000;

  // Macro set of each ACK in turn, bit 0 first, in runs of one to three
  localparam logic [ORDER_CONTEXTS-1:0] ORDER_SETS = 96'h9B8E_32E7_4A27_1C88_D448_EEE7;

  // One-branch contexts, all issued before reply_ready falls. Their ACKs on
  // one lane then back up through the reply path and the completion FIFO
  // into the coalescer, which then holds entries of both macro sets. With no
  // open in the bank the entries leave oldest first, so the completions must
  // follow the ACK order.
  task automatic completion_order(int bank);
    int ids [ORDER_CONTEXTS];
    int next_row [2] = '{0, 1};
    int seen = 0;
    int id;

    @(negedge clk);
    for (int i = 0; i < ORDER_CONTEXTS; i++) begin
      ids[i] = bank + BANKS * (ORDER_FIRST_ROW + next_row[ORDER_SETS[i]]);
      next_row[ORDER_SETS[i]] += 2;
      send_request(open_packet(ids[i], 64'h1 << (i % 64), i % 64, ORDER_SEQUENCE + i));
    end
    wait_stimulus();
    wait_cycles(20);

    reply_ready_mode = 0;
    capture_enable = 1'b1;
    captured_replies.delete();
    captured_reply_cycle.delete();
    @(negedge clk);
    for (int i = 0; i < ORDER_CONTEXTS; i++)
      send_record(ORDER_LANE, record_word(ids[i], i % 64, ORDER_SEQUENCE + i, 1'b0));
    wait_cycles(200);
    if (lane_queue[ORDER_LANE].size() == 0)
      fail($sformatf("bank %0d took all %0d ACKs with reply_ready low, so its coalescer never filled", bank,
                     ORDER_CONTEXTS));
    reply_ready_mode = 1;
    drain();
    capture_enable = 1'b0;

    foreach (captured_replies[i]) begin
      id = int'(captured_replies[i][43:34]);
      if (captured_replies[i][45:44] != REPLY_COMPLETION || id % BANKS != bank)
        continue;
      if (seen < ORDER_CONTEXTS && id != ids[seen]) begin
        fail($sformatf("bank %0d: completion %0d is of context %0d, expected context %0d in ACK order", bank, seen,
                       id, ids[seen]));
        return;
      end
      seen++;
    end
    if (seen != ORDER_CONTEXTS)
      fail($sformatf("bank %0d: %0d completions, expected %0d", bank, seen, ORDER_CONTEXTS));
  endtask

  task automatic test_backpressure();
    traffic_t shape = default_traffic();
    shape.max_branches = 12;
    auto_records = 1'b1;
    auto_late_percent = 30;
    auto_late_delay = 700;
    timeouts_live = 1'b1;
    configure(3, 30, 12, 15);
    reply_ready_mode = 2;
    replicate_ready_mode = 2;
    for (int phase = 0; phase < 6; phase++) begin
      reply_ready_percent = (phase * 37) % 90 + 5;
      replicate_ready_percent = (phase * 53) % 90 + 5;
      traffic(1500, shape);
    end
    reply_ready_mode = 1;
    replicate_ready_mode = 1;
    close_all();
    auto_records = 1'b0;
    auto_late_percent = 0;
    timeouts_live = 1'b0;
    check_counters();

    // Reply path full, reads queued, then an open and its ACK
    configure(64, 32767, 32767, 3);
    reply_stall_then_ack(3, 3);
    reply_stall_then_ack(3, 6);
    check_counters();

    // Coalescer issue order, scanner at the longest interval
    for (int bank = 0; bank < BANKS; bank++)
      completion_order(bank);
    check_counters();
  endtask

  // ==========================================================================
  // Errors, duplicate opens (R3) and stale records
  // ==========================================================================
  // Empty opens to one bank with reply_ready low, until the request port
  // stops taking them. The bank's completion FIFO is then full, so the bank
  // issues nothing and its coalescer holds every record that reaches it.
  task automatic hold_bank(int bank);
    int opens = 0;
    int start = cycle;
    reply_ready_mode = 0;
    while (cycle - start < 40) begin
      @(negedge clk);
      if (request_queue.size() == 0) begin
        send_request(open_packet(bank + BANKS * (112 + opens % 16), 64'h0, opens % 64, opens));
        opens++;
        start = cycle;
      end
      if (opens > 200) begin
        fail($sformatf("bank %0d still takes opens with the reply path stalled", bank));
        break;
      end
    end
  endtask

  // Copies of one stale record meet in the coalescer, and every copy counts
  localparam int STALE_COPIES = 7;
  localparam int STALE_RUNS   = 4;

  // The coalescer takes no record while all eight entries are in use, so a
  // run fills seven. The copies of one branch arrive in order on one lane,
  // and copy k finds k entries taken and lands in the next lower free one. An
  // entry that misses its own bit then takes a second copy, and the count
  // falls short. A run allocates seven entries and moves the unused entry
  // down by one, so the two runs of each kind leave different entries unused.
  task automatic stale_copies(int bank, bit nack, int first);
    int id = bank + BANKS * (96 + int'(nack));
    int sequence_number = 16'h5A00 + bank;
    int lane = (bank + first) % LANES;
    int start;

    hold_bank(bank);
    for (int step = 0; step < 64; step++)
      for (int copy = 0; copy < STALE_COPIES; copy++)
        send_record(lane, record_word(id, (first + step) % 64, sequence_number, nack));
    // Seven entries hold every copy, so a held bank must take them all
    start = cycle;
    while (lane_queue[lane].size() != 0 && cycle - start < 4000)
      @(negedge clk);
    if (lane_queue[lane].size() != 0)
      fail($sformatf("bank %0d held %0d stale copies back with seven entries in use", bank,
                     lane_queue[lane].size()));
    wait_cycles(20);
    reply_ready_mode = 1;
    drain(20000, 40);
  endtask

  task automatic stale_bank(int bank);
    int          expected = STALE_RUNS * STALE_COPIES * 64;
    logic [31:0] counted;

    read_register(REG_STALE);
    drain();
    counted = stale_seen;

    for (int run = 0; run < STALE_RUNS; run++)
      stale_copies(bank, run[0], (8 * bank + 21 * run) % 64);

    // The bank passes its stale records to the counter one a cycle
    wait_cycles(STALE_COPIES * 64 + 100);
    read_register(REG_STALE);
    drain();
    if (stale_seen - counted != 32'(expected))
      fail($sformatf("bank %0d: %0d stale copies on every branch counted as %0d", bank, expected / 64,
                     stale_seen - counted));
  endtask

  // Two copies of one stale record on two lanes in one cycle, behind a
  // first record of the same key. The coalescer takes them in consecutive
  // cycles, so the second copy meets the first while its merge is still
  // held and must take an entry of its own.
  task automatic stale_pair(int bank, bit nack);
    int          id = bank + BANKS * (98 + int'(nack));
    int          sequence_number = 16'h5B00 + bank;
    logic [31:0] counted;

    read_register(REG_STALE);
    drain();
    counted = stale_seen;
    // The request port stays blocked behind the held bank, so only the lanes
    // are waited for
    hold_bank(bank);
    send_record(0, record_word(id, 0, sequence_number, nack));
    wait_cycles(10);
    @(negedge clk);
    send_record(1, record_word(id, 1, sequence_number, nack));
    send_record(2, record_word(id, 1, sequence_number, nack));
    wait_cycles(10);
    if (lane_queue[0].size() + lane_queue[1].size() + lane_queue[2].size() != 0)
      fail($sformatf("bank %0d held back three stale records", bank));
    reply_ready_mode = 1;
    drain(20000, 40);
    read_register(REG_STALE);
    drain();
    if (stale_seen - counted != 32'd3)
      fail($sformatf("bank %0d: three stale %s records counted as %0d", bank, nack ? "NACK" : "ACK",
                     stale_seen - counted));
  endtask

  task automatic test_errors();
    configure(64, 32767, 32767, 3);

    // Duplicate open of a live context
    open_context(5, 64'h3, 3, 100);
    wait_stimulus();
    wait_cycles(20);
    open_context(5, 64'hFF, 9, 200);
    wait_stimulus();
    wait_cycles(20);
    send_record(0, record_word(5, 0, 200, 1'b0));
    send_record(1, record_word(5, 0, 100, 1'b0));
    wait_cycles(20);
    send_record(2, record_word(5, 1, 100, 1'b0));
    drain();

    // Duplicate open at every distance from the live context's open
    for (int gap = 0; gap < 8; gap++) begin
      open_context(40 + gap, 64'h3, 4, 1000 + gap);
      repeat (gap) @(negedge clk);
      send_request(open_packet(40 + gap, 64'h0, 8, 2000 + gap));
      wait_stimulus();
      wait_cycles(20);
      ack_all(40 + gap);
    end
    drain();

    // Rejected open must not lend its sequence to a record right behind it
    for (int offset = -8; offset <= 8; offset++) begin
      int id = 64 + offset + 8;
      open_context(id, 64'h7, 11, 500 + offset + 8);
      wait_stimulus();
      wait_cycles(20);
      @(negedge clk);
      if (offset >= 0) begin
        send_request(open_packet(id, 64'h1, 12, 900));
        repeat (offset) @(negedge clk);
        send_record(0, record_word(id, 0, 500 + offset + 8, 1'b0));
        send_record(1, record_word(id, 1, 900, 1'b0));
      end else begin
        send_record(0, record_word(id, 0, 500 + offset + 8, 1'b0));
        send_record(1, record_word(id, 1, 900, 1'b0));
        repeat (-offset) @(negedge clk);
        send_request(open_packet(id, 64'h1, 12, 900));
      end
      wait_stimulus();
      wait_cycles(30);
      ack_all(id);
    end
    drain();

    // Duplicate open, then its timeout goes to the first port
    timeouts_live = 1'b1;
    configure(3, 5, 5, 0);
    open_context(9, 64'hF0, 33, 0);
    wait_stimulus();
    wait_cycles(10);
    open_context(9, 64'h0F, 34, 1);
    wait_closed(9, 20000);
    drain();
    timeouts_live = 1'b0;
    configure(64, 32767, 32767, 3);

    // Empty masks
    open_context(17, 64'h0, 6, 60);
    open_context(18, 64'h10, 7, 61);
    wait_stimulus();
    open_context(18, 64'h0, 8, 62);
    drain();
    ack_all(18);

    // Reserved kind, on an open and a closed context
    @(negedge clk);
    send_request(raw_packet(3, 18, 64'hFFFF_FFFF_FFFF_FFFF, 63, 65535));
    send_request(raw_packet(3, 1023, 64'h0, 0, 0));
    drain();

    // Stale records: closed context, wrong sequence, after completion
    open_context(21, 64'h6, 2, 300);
    wait_stimulus();
    send_record(0, record_word(21, 1, 301, 1'b0));
    send_record(1, record_word(22, 1, 300, 1'b0));
    send_record(2, record_word(21, 5, 300, 1'b0));
    wait_cycles(20);
    send_record(0, record_word(21, 1, 300, 1'b1));
    send_record(1, record_word(21, 1, 300, 1'b0));
    wait_cycles(20);
    send_record(3, record_word(21, 2, 300, 1'b0));
    drain();
    send_record(0, record_word(21, 2, 300, 1'b0));
    drain();

    // ACK of a branch that is not pending, context stays open
    open_context(23, 64'h3, 2, 301);
    wait_stimulus();
    send_record(0, record_word(23, 7, 301, 1'b0));
    wait_cycles(100);
    ack_all(23);
    drain();

    // Unmapped and read-only registers
    write_register(12'h007, 32'hFFFF_FFFF);
    write_register(REG_ID, 32'h0);
    write_register(REG_OPENS, 32'h1234);
    write_register(12'hFFF, 32'h5);
    read_register(12'h007);
    read_register(12'h00F);
    read_register(12'h01C);
    read_register(12'hFFF);
    read_register(REG_ID);
    check_counters();

    // Repeated stale records in every bank and on every branch
    for (int bank = 0; bank < BANKS; bank++)
      stale_bank(bank);
    check_counters();

    // A repeated record behind a held merge, in every bank
    for (int bank = 0; bank < BANKS; bank++)
      for (int nack = 0; nack < 2; nack++)
        stale_pair(bank, 1'(nack));
    check_counters();
  endtask

  // ==========================================================================
  // Registers, clamps and counters
  // ==========================================================================
  task automatic test_config();
    logic [31:0] writes [] = '{32'h0, 32'h2, 32'h3, 32'h100, 32'h101, 32'h1FF, 32'h200, 32'hFFFF_FF05,
                               32'd60000, 32'd32767, 32'd32768, 32'h1_0005, 32'hFFFF, 32'h10, 32'h1F, 32'h7};

    // Defaults
    for (int address = 0; address < 32; address++)
      read_register(12'(address));
    drain();

    // Clamps
    for (int address = REG_SCAN_INTERVAL; address <= REG_RETRY_LIMIT; address++)
      foreach (writes[i]) begin
        write_register(12'(address), writes[i]);
        read_register(12'(address));
      end
    drain();

    // Writes to read-only and unmapped addresses change nothing
    for (int address = 0; address < 40; address++)
      if (!writable(12'(address)))
        write_register(12'(address), 32'hDEAD_BEEF);
    write_register(12'h801, 32'h5);
    for (int address = 0; address < 32; address++)
      read_register(12'(address));
    drain();

    // Reads in order, back to back, mixed with opens
    for (int i = 0; i < 24; i++) begin
      @(negedge clk);
      send_request(read_packet(12'(i % 8)));
      if (i % 3 == 0)
        send_request(open_packet(i, 64'h0, i, i));
    end
    drain();

    // Configuration packets do not delay the open behind them
    configure(64, 32767, 32767, 3);
    begin
      int start;
      @(negedge clk);
      for (int i = 0; i < 16; i++) begin
        send_request(write_packet(REG_RETRY_LIMIT, 32'(i % 4)));
        send_request(open_packet(500 + i, 64'h1, 1, i));
        send_request(read_packet(REG_RETRY_LIMIT));
      end
      start = cycle;
      wait_stimulus();
      if (cycle - start > 48 + 4)
        fail($sformatf("48 mixed packets took %0d cycles at the request port", cycle - start));
    end
    for (int i = 0; i < 16; i++)
      ack_all(500 + i);
    drain();

    // TIME advances with the ticks
    read_register(REG_TIME);
    wait_ticks(40);
    read_register(REG_TIME);
    drain();

    // Counters after a known mix, then during traffic
    auto_records = 1'b1;
    traffic(2000, default_traffic());
    close_all();
    check_counters();
    fork
      traffic(1500, default_traffic());
      repeat (40) begin
        wait_cycles(30);
        for (int address = REG_OPENS; address <= REG_LANE0_RECORDS + 3; address++)
          if (mapped(12'(address)) && address != REG_STALE)
            read_register(12'(address));
      end
    join
    close_all();
    auto_records = 1'b0;
    check_counters();

    // A core reset restores every default
    configure(100, 200, 300, 9);
    core_reset(4);
    wait_ready();
    for (int address = 0; address < 32; address++)
      read_register(12'(address));
    drain();
    test_revision();
  endtask

  // ==========================================================================
  // Pipeline hazards: R1, R6, R7
  // ==========================================================================
  task automatic test_pipeline();
    int first;
    int last;
    int start;
    int id;

    configure(MAX_SCAN_INTERVAL, 32767, 32767, 3);

    // R7: opens to one bank back to back, IDs 0, 8, 1, 9 and so on
    @(negedge clk);
    for (int index = 0; index < 256; index++)
      send_request(open_packet(workload_id(index), 64'h1 << (index % 64), index % 64, index));
    start = cycle;
    wait_stimulus();
    if (cycle - start > 256 + 6)
      fail($sformatf("256 opens took %0d cycles", cycle - start));
    for (int index = 0; index < 256; index++) begin
      if (index % 32 == 0)
        @(negedge clk);
      ack_all(workload_id(index), index % LANES);
    end
    drain();

    // R1: one reply per cycle from each bank in turn
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int i = 0; i < 48; i++)
        send_request(open_packet(bank + BANKS * i, 64'h1 << (i % 64), 5, i));
      wait_stimulus();
      wait_cycles(20);
      capture_enable = 1'b1;
      captured_replies.delete();
      captured_reply_cycle.delete();
      @(negedge clk);
      for (int i = 0; i < 48; i++)
        send_record(i % LANES, record_word(bank + BANKS * i, i % 64, i, 1'b0));
      drain();
      capture_enable = 1'b0;
      if (captured_replies.size() == 48) begin
        first = captured_reply_cycle[0];
        last = captured_reply_cycle[47];
        if (last - first + 1 > 48 + 6)
          fail($sformatf("bank %0d gave 48 completions in %0d cycles, not one per cycle", bank, last - first + 1));
      end else
        fail($sformatf("%0d completions from bank %0d, expected 48", captured_replies.size(), bank));
    end

    // R6: repeated last ACK one to five cycles behind the completing one
    for (int gap = 0; gap < 6; gap++)
      for (int same_lane = 0; same_lane < 2; same_lane++) begin
        id = 600 + gap * 2 + same_lane;
        open_context(id, 64'h20, 1, gap);
        wait_stimulus();
        wait_cycles(20);
        @(negedge clk);
        send_record(0, record_word(id, 5, gap, 1'b0));
        send_record(same_lane ? 0 : 1 + gap % 3, record_word(id, 5, gap, 1'b0), gap);
        wait_cycles(30);
      end
    // A one-branch context followed by an ACK of the same branch on every lane
    for (int gap = 0; gap < 4; gap++) begin
      id = 640 + gap;
      open_context(id, 64'h1 << gap, 2, gap);
      wait_stimulus();
      wait_cycles(20);
      @(negedge clk);
      for (int lane = 0; lane < LANES; lane++)
        send_record(lane, record_word(id, gap, gap, 1'b0), lane * gap);
      wait_cycles(30);
    end
    drain();
    check_counters();

    spread_acks();
    check_counters();

    unmerged_records();
    check_counters();
  endtask

  // ==========================================================================
  // Timeouts: R2, R5, R9 and the scanner cases
  // ==========================================================================
  // Seen re-replications of a bank, by row
  int seen_visit_cycle [CONTEXTS];

  function automatic void note_visits();
    for (int i = 0; i < CONTEXTS; i++)
      seen_visit_cycle[i] = 0;
    foreach (captured_replicates[i]) begin
      seen_visit_cycle[int'(captured_replicates[i][95:86])] = captured_replicate_cycle[i];
    end
  endfunction

  task automatic wait_tick_count(int target);
    while (ticks < target)
      @(negedge clk);
  endtask

  // Basic timeout, holdoff, retry and exhaustion, with late ACKs
  task automatic timeout_basic();
    logic [63:0] mask;
    configure(3, 40, 10, 2);
    timeouts_live = 1'b1;
    liveness_check = 1'b1;
    for (int i = 0; i < 48; i++) begin
      mask = 64'hF << (i % 60);
      open_context(i * 21 % CONTEXTS, mask);
    end
    wait_stimulus();
    for (int i = 0; i < 48; i++) begin
      int id = i * 21 % CONTEXTS;
      @(negedge clk);
      case (i % 4)
        0: send_record(i % LANES, record_word(id, i % 60, model_sequence[id], 1'b0));
        1: send_record(i % LANES, record_word(id, i % 60 + 1, model_sequence[id], 1'b1));
        2: ;
        default: begin
          send_record(i % LANES, record_word(id, i % 60 + 2, model_sequence[id], 1'b1));
          send_record((i + 1) % LANES, record_word(id, i % 60 + 2, model_sequence[id], 1'b0));
        end
      endcase
    end
    // Late ACKs after the first retries
    wait_ticks(800);
    for (int i = 0; i < 48; i += 3) begin
      int id = i * 21 % CONTEXTS;
      @(negedge clk);
      if (model_open[id] && !at_risk(id))
        ack_all(id);
    end
    wait_ticks(1600);
    // ACKs to contexts that are now closed are stale
    for (int i = 0; i < 48; i++) begin
      int id = i * 21 % CONTEXTS;
      @(negedge clk);
      if (!model_open[id])
        send_record(i % LANES, record_word(id, i % 60, model_sequence[id], 1'b0));
    end
    drain(40000);
    liveness_check = 1'b0;
    check_counters();
  endtask

  // R2: records in every slot around a scanner operation of their row
  localparam int TARGET_BANKS = BANKS - 1 < LANES ? BANKS - 1 : LANES;

  task automatic timeout_scanner_bypass();
    int probe_row;
    int target_row;
    int visit_cycle;
    int id;
    int bank;
    int base;

    core_reset(4);
    wait_ready();
    configure(3, 500, 10, 1);
    timeouts_live = 1'b1;
    capture_enable = 1'b1;
    captured_replicates.delete();
    captured_replicate_cycle.delete();

    // Probes in every row of the last bank, each NACKed, show where the
    // scanner is
    for (int row = 0; row < ROWS; row++)
      send_request(open_packet(BANKS - 1 + BANKS * row, 64'h3, 7, row));
    wait_stimulus();
    for (int row = 0; row < ROWS; row++)
      send_record(row % LANES, record_word(BANKS - 1 + BANKS * row, 1, row, 1'b1));
    wait_stimulus();
    base = cycle;
    while (captured_replicates.size() < 2 && cycle - base < 8000)
      @(negedge clk);
    if (captured_replicates.size() < 2) begin
      fail("probe contexts not re-replicated within a sweep");
        capture_enable = 1'b0;
      return;
    end
    probe_row = int'(captured_replicates[captured_replicates.size() - 1][95:86]) / BANKS;
    base = captured_replicate_cycle[captured_replicates.size() - 1];

    // Four target rows ahead in every other bank, one lane a bank, each with
    // a NACK for the holdoff
    target_row = (probe_row + 12) % ROWS;
    for (int step = 0; step < 4; step++)
      for (bank = 0; bank < TARGET_BANKS; bank++) begin
        id = bank + BANKS * ((target_row + step) % ROWS);
        send_request(open_packet(id, 64'hFFFF_FFFF_FFFF_FFFF, 20 + bank, 1000 + step));
      end
    wait_stimulus();
    for (int step = 0; step < 4; step++)
      for (bank = 0; bank < TARGET_BANKS; bank++)
        send_record(bank, record_word(bank + BANKS * ((target_row + step) % ROWS), 63, 1000 + step, 1'b1));
    wait_stimulus();

    // A continuous stream of ACKs of other branches around each visit
    for (int step = 0; step < 4; step++) begin
      visit_cycle = base + int'(real'((12 + step) * 3) * 10.0 / period_ns);
      while (cycle < visit_cycle - 30)
        @(negedge clk);
      for (int branch = 0; branch < 40; branch++)
        for (bank = 0; bank < TARGET_BANKS; bank++)
          send_record(bank, record_word(bank + BANKS * ((target_row + step) % ROWS), branch, 1000 + step, 1'b0));
    end
    wait_stimulus();
    note_visits();

    // The next visit must not retry (no NACK since the retry), the one after
    // exhausts. Around it, NACK streams on two rows, and on the others bursts
    // of the last 24 ACKs that end at a different cycle for every context.
    for (int step = 0; step < 4; step++) begin
      id = BANKS * ((target_row + step) % ROWS);
      if (seen_visit_cycle[id] == 0) begin
        fail($sformatf("no re-replication of context %0d at its first visit", id));
        continue;
      end
      visit_cycle = seen_visit_cycle[id] + int'(real'(2 * ROWS * 3) * 10.0 / period_ns);
      while (cycle < visit_cycle - 40)
        @(negedge clk);
      for (bank = 0; bank < TARGET_BANKS; bank++) begin
        id = bank + BANKS * ((target_row + step) % ROWS);
        if (step < 2) begin
          for (int slot = 0; slot < 40; slot++)
            send_record(bank, record_word(id, 48 + slot % 16, 1000 + step, 1'b1), slot);
        end else begin
          int finish = visit_cycle - 17 + bank + 4 * (step - 2);
          for (int branch = 40; branch < branch_count; branch++)
            send_record(bank, record_word(id, branch, 1000 + step, 1'b0), finish - 63 + branch - cycle);
        end
      end
    end
    wait_stimulus();
    wait_ticks(20);
    drain(80000);
    capture_enable = 1'b0;

    // No context may be left open by a record behind an exhausting visit
    for (int step = 0; step < 4; step++)
      for (bank = 0; bank < TARGET_BANKS; bank++) begin
        id = bank + BANKS * ((target_row + step) % ROWS);
        if (model_open[id])
          fail($sformatf("context %0d still open after its exhausting visit", id));
      end
    check_counters();
  endtask

  // R5 and the timer reset case: no timeout earlier than the ticks the core saw
  task automatic timeout_timer_reset();
    core_reset(4);
    wait_ready();
    configure(3, 500, 500, 3);
    timeouts_live = 1'b1;
    liveness_check = 1'b1;
    for (int id = 0; id < CONTEXTS; id++)
      send_request(open_packet(id, 64'h1 << (id % 64), id % 64, id));
    wait_stimulus();
    // Resets in every phase, then near the timeout
    for (int step = 0; step < 14; step++) begin
      wait_ticks(25);
      timer_reset(20.0 + real'(step) * 0.7, real'(step) * period_ns / 14.0);
    end
    wait_ticks(480 - 14 * 27);
    for (int step = 0; step < 4; step++) begin
      wait_ticks(5);
      timer_reset(20.0, real'(step) * period_ns / 4.0);
    end
    wait_ticks(500);
    liveness_check = 1'b0;
    for (int id = 0; id < CONTEXTS; id++)
      if (model_open[id] && !at_risk(id))
        send_record(id % LANES, record_word(id, id % 64, id, 1'b0));
    drain(40000);
    check_counters();
  endtask

  // R9: every row timing out at the shortest interval, re-replication held
  task automatic timeout_shortest_interval();
    core_reset(4);
    wait_ready();
    configure(3, 1, 1, 15);
    timeouts_live = 1'b1;
    replicate_ready_mode = 0;
    for (int id = 0; id < CONTEXTS; id++)
      send_request(open_packet(id, 64'h3 << (id % 62), id % 64, id + 7));
    wait_stimulus();
    wait_cycles(600);
    replicate_ready_mode = 2;
    replicate_ready_percent = 30;
    wait_cycles(2500);
    replicate_ready_mode = 1;

    // Free running, every row must be visited within one sweep
    wait_cycles(100);
    for (int id = 0; id < CONTEXTS; id++)
      model_stamp[id] = core_ticks();
    liveness_check = 1'b1;
    wait_ticks((ROWS + 4) * 3 + 16);
    liveness_check = 1'b0;
    for (int id = 0; id < CONTEXTS; id++)
      if (model_open[id] && !at_risk(id))
        ack_all(id, id % LANES);
    drain(40000);
    check_counters();
  endtask

  // Scanner one cycle behind an open of a row whose last context closed at
  // its retry limit
  task automatic timeout_open_before_visit();
    int probe_row;
    int target_row;
    int id;
    int visit_cycle;
    int keeper;
    core_reset(4);
    wait_ready();
    configure(3, 5000, 1, 1);
    timeouts_live = 1'b1;
    capture_enable = 1'b1;
    captured_replicates.delete();
    captured_replicate_cycle.delete();

    // Keepers in the last bank keep the scanner stepping
    for (int row = 0; row < ROWS; row += 8)
      send_request(open_packet(BANKS - 1 + BANKS * row, 64'h1, 1, row));
    target_row = 60;
    for (int step = 0; step < 4; step++)
      for (int bank = 0; bank < BANKS - 1; bank++)
        send_request(open_packet(bank + BANKS * (target_row + step), 64'h3, bank, 100 + step));
    wait_stimulus();
    for (int step = 0; step < 4; step++)
      for (int bank = 0; bank < BANKS - 1; bank++)
        send_record(bank % LANES, record_word(bank + BANKS * (target_row + step), 0, 100 + step, 1'b1));
    wait_stimulus();

    // First visit retries, a new NACK makes the second exhaust
    keeper = cycle + 8000;
    for (int step = 0; step < 4; step++)
      for (int bank = 0; bank < BANKS - 1; bank++) begin
        id = bank + BANKS * (target_row + step);
        while (model_retries[id] == 0 && cycle < keeper)
          @(negedge clk);
        send_record(bank % LANES, record_word(id, 1, 100 + step, 1'b1));
      end
    note_visits();
    for (int step = 0; step < 4; step++)
      for (int bank = 0; bank < BANKS - 1; bank++)
        while (model_open[bank + BANKS * (target_row + step)] && cycle < keeper + 8000)
          @(negedge clk);
    write_register(REG_TIMEOUT, 200);

    // Reopen in the cycles around the third visit
    for (int step = 0; step < 4; step++) begin
      visit_cycle = seen_visit_cycle[BANKS * (target_row + step)] + int'(real'(2 * ROWS * 3) * 10.0 / period_ns);
      while (cycle < visit_cycle - 22 + 7 * step)
        @(negedge clk);
      for (int bank = 0; bank < BANKS - 1; bank++) begin
        id = bank + BANKS * (target_row + step);
        send_request(open_packet(id, 64'hC, bank, 200 + step));
      end
    end
    wait_ticks(100);
    for (int step = 0; step < 4; step++)
      for (int bank = 0; bank < BANKS - 1; bank++) begin
        id = bank + BANKS * (target_row + step);
        if (!model_open[id])
          fail($sformatf("context %0d closed by the visit behind its open", id));
        else
          ack_all(id);
      end
    drain(20000);
    for (int row = 0; row < ROWS; row += 8)
      if (model_open[BANKS - 1 + BANKS * row])
        ack_all(BANKS - 1 + BANKS * row);
    drain(40000);
    capture_enable = 1'b0;
    check_counters();
  endtask

  // Long TIMEOUT clamped, and the longest interval. The full-length part
  // takes 460,000 cycles, so it runs only when asked for.
  bit long_timeout = 1'b0;

  initial
    long_timeout = $test$plusargs("long_timeout");

  task automatic timeout_long();
    int closed;
    core_reset(4);
    wait_ready();
    write_register(REG_TIMEOUT, 60000);
    read_register(REG_TIMEOUT);
    write_register(REG_NACK_HOLDOFF, 60000);
    read_register(REG_NACK_HOLDOFF);
    write_register(REG_SCAN_INTERVAL, 256);
    read_register(REG_SCAN_INTERVAL);
    write_register(REG_SCAN_INTERVAL, MAX_SCAN_INTERVAL);
    write_register(REG_RETRY_LIMIT, 0);
    drain();
    timeouts_live = 1'b1;

    // Scaled: at the longest interval, every visited context times out
    write_register(REG_TIMEOUT, 30);
    wait_stimulus();
    capture_enable = 1'b1;
    captured_replies.delete();
    captured_reply_cycle.delete();
    for (int row = 0; row < ROWS; row++)
      send_request(open_packet(BANKS * row, 64'h1, 3, row));
    wait_stimulus();
    wait_ticks(MAX_SCAN_INTERVAL * 4 + 40);
    if (captured_replies.size() < 3 || captured_replies.size() > 5)
      fail($sformatf("%0d NACK statuses in four steps of %0d ticks", captured_replies.size(), MAX_SCAN_INTERVAL));
    for (int i = 1; i < captured_replies.size(); i++)
      if (real'(captured_reply_cycle[i] - captured_reply_cycle[i - 1]) * period_ns < 10.0 * MAX_SCAN_INTERVAL - 20.0 ||
          real'(captured_reply_cycle[i] - captured_reply_cycle[i - 1]) * period_ns > 10.0 * MAX_SCAN_INTERVAL + 20.0)
        fail($sformatf("scanner steps %0d cycles apart at an interval of %0d ticks",
                       captured_reply_cycle[i] - captured_reply_cycle[i - 1], MAX_SCAN_INTERVAL));
    capture_enable = 1'b0;
    for (int row = 0; row < ROWS; row++)
      if (model_open[BANKS * row])
        ack_all(BANKS * row);
    drain(40000);

    // Full length: a sweep at the longest interval meets the clamped timeout
    if (long_timeout) begin
      write_register(REG_TIMEOUT, 60000);
      wait_stimulus();
      for (int row = 0; row < ROWS; row++)
        send_request(open_packet(1 + BANKS * row, 64'h2, 4, row));
      wait_stimulus();
      liveness_check = 1'b1;
      wait_ticks(32767 + MAX_SCAN_INTERVAL + 8);
      liveness_check = 1'b0;
      closed = 0;
      for (int row = 0; row < ROWS; row++)
        closed += int'(!model_open[1 + BANKS * row]);
      if (closed == 0)
        fail($sformatf("no context timed out at the clamped TIMEOUT of 32767 ticks with an interval of %0d",
                       MAX_SCAN_INTERVAL));
      for (int row = 0; row < ROWS; row++)
        if (model_open[1 + BANKS * row])
          ack_all(1 + BANKS * row);
      drain(40000);
    end
    check_counters();
  endtask

  // Holdoff in every bank, with scanner operations delayed by opens
  task automatic timeout_holdoff();
    core_reset(4);
    wait_ready();
    configure(3, 4000, 10, 15);
    for (int id = 0; id < CONTEXTS; id++)
      send_request(open_packet(id, 64'h3, id % 64, id));
    wait_stimulus();
    for (int id = 0; id < CONTEXTS; id++)
      send_record(id % LANES, record_word(id, 0, id, 1'b1));
    wait_stimulus();
    liveness_check = 1'b1;

    // Duplicate opens every cycle take the slots that scanner operations want
    for (int slot = 0; slot < (ROWS + 16) * 3 * 14; slot++) begin
      @(negedge clk);
      if (request_queue.size() < 2)
        send_request(open_packet(random_range(0, CONTEXTS - 1), 64'h1, 1, 1));
    end
    wait_stimulus();
    liveness_check = 1'b0;
    for (int id = 0; id < CONTEXTS; id++) begin
      if (model_retries[id] == 0)
        fail($sformatf("context %0d with a NACK not retried within a sweep of its holdoff", id));
      ack_all(id, id % LANES);
      if (id % 64 == 63)
        wait_stimulus();
    end
    drain(40000);
    check_counters();
  endtask

  int part_errors = 0;

  // Each part gets its own budget of printed failures
  task automatic part_done(string name);
    $display("part %s: %0d check(s) failed, cycle %0d", name, errors - part_errors, cycle);
    part_errors = errors;
    error_prints = 0;
  endtask

  task automatic test_timeout();
    timeouts_live = 1'b1;
    timeout_basic();
    part_done("basic");
    timeout_scanner_bypass();
    part_done("scanner bypass");
    timeout_timer_reset();
    part_done("timer reset");
    timeout_shortest_interval();
    part_done("shortest interval");
    timeout_open_before_visit();
    part_done("open before visit");
    timeout_long();
    part_done("long timeout");
    timeout_holdoff();
    part_done("holdoff");
    test_pause();
  endtask

  // ==========================================================================
  // Scanner steps held by replicate_ready (R18)
  // ==========================================================================
  // A sweep at the longest interval leaves SWEEP_TICKS - ROWS x interval
  // ticks of slack for steps that wait, and SCAN_OVERRUNS counts each sweep
  // whose waits beyond the interval add up to more than that.
  localparam int SWEEP_SLACK   = SWEEP_TICKS - ROWS * MAX_SCAN_INTERVAL;
  localparam int VICTIM_BANK   = 1;

  // NACKed contexts in every bank of two rows. Their retry words fill the
  // output register and the buffers behind it, and at least one stays in
  // its bank, so the step after the first row waits for replicate_ready.
  function automatic bit staller_row(int row);
    return row inside {20, 21, 120, 121};
  endfunction

  task automatic open_stallers(int row, int sequence_number);
    for (int offset = 0; offset < 2; offset++)
      for (int bank = 0; bank < BANKS; bank++)
        send_request(open_packet(bank + BANKS * (row + offset), 64'h3, 40 + bank, sequence_number));
    wait_stimulus();
    wait_cycles(10);
    for (int offset = 0; offset < 2; offset++)
      for (int bank = 0; bank < BANKS; bank++)
        send_record(bank % LANES, record_word(bank + BANKS * (row + offset), 1, sequence_number, 1'b1));
    wait_stimulus();
  endtask

  function automatic bit stallers_retried(int row);
    for (int id = BANKS * row; id < BANKS * (row + 2); id++)
      if (model_open[id] && model_retries[id] == 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Hold the port from the first retry word for the given ticks
  task automatic stall_scanner(int row, int stall_ticks);
    int start = cycle;
    replicate_ready_mode = 0;
    while (replicate_valid !== 1'b1 && cycle - start < 40 * MAX_SCAN_INTERVAL * ROWS)
      @(negedge clk);
    if (replicate_valid !== 1'b1) begin
      fail($sformatf("stallers of row %0d never retried", row));
      replicate_ready_mode = 1;
      return;
    end
    if (int'(replicate_data[95:86]) / BANKS != row)
      fail($sformatf("first retry word of the stall is for context %0d, not of row %0d", replicate_data[95:86], row));
    $display("stall at row %0d from tick %0d for %0d ticks", row, ticks, stall_ticks);
    wait_ticks(stall_ticks);
    replicate_ready_mode = 1;
    start = cycle;
    while (!stallers_retried(row) && cycle - start < 8 * MAX_SCAN_INTERVAL * 15)
      @(negedge clk);
    for (int id = BANKS * row; id < BANKS * (row + 2); id++)
      if (model_open[id])
        ack_all(id, id % LANES);
  endtask

  task automatic check_overruns(int expected, string when);
    expected_overruns = expected;
    read_register(REG_SCAN_OVERRUNS);
    drain(40000);
    $display("SCAN_OVERRUNS %s: expected %0d", when, expected);
  endtask

  task automatic test_overrun();
    int limit;
    int missed = 0;
    int stall_short = SWEEP_SLACK / 2 - 400;
    int stall_long  = SWEEP_SLACK / 2 + 500;

    // Waits that add up to less than the slack: nothing counted, and every
    // context of the victim bank times out once the port is released
    core_reset(4);
    wait_ready();
    timeouts_live = 1'b1;
    configure(MAX_SCAN_INTERVAL, 32767, 100, 1);
    read_register(REG_SCAN_INTERVAL);
    check_overruns(0, "at the start");
    stall_allowance = 2 * stall_short;
    for (int row = 0; row < ROWS; row++)
      if (!staller_row(row))
        send_request(open_packet(VICTIM_BANK + BANKS * row, 64'h1, 9, row));
    open_stallers(20, 1);
    open_stallers(120, 2);
    liveness_check = 1'b1;
    stall_scanner(20, stall_short);
    stall_scanner(120, stall_short);
    limit = ticks + 32767 + ROWS * MAX_SCAN_INTERVAL + 2 * stall_short;
    for (int row = 0; row < ROWS; row++)
      while (!staller_row(row) && model_retries[VICTIM_BANK + BANKS * row] == 0 && ticks < limit)
        @(negedge clk);
    liveness_check = 1'b0;
    for (int row = 0; row < ROWS; row++) begin
      missed += int'(!staller_row(row) && model_retries[VICTIM_BANK + BANKS * row] == 0);
      if (model_open[VICTIM_BANK + BANKS * row])
        ack_all(VICTIM_BANK + BANKS * row, row % LANES);
      if (row % 32 == 31)
        wait_stimulus();
    end
    if (missed != 0)
      fail($sformatf("%0d contexts not timed out after the port was released", missed));
    drain(40000);
    check_overruns(0, "after two waits below half the slack in one sweep");

    // Waits that add up to more than the slack in one sweep: counted once,
    // and not again in the next sweep
    core_reset(4);
    wait_ready();
    configure(MAX_SCAN_INTERVAL, 32767, 100, 1);
    stall_allowance = 2 * stall_long;
    send_request(open_packet(VICTIM_BANK + BANKS * 200, 64'h1, 9, 200));
    open_stallers(20, 3);
    open_stallers(120, 4);
    stall_scanner(20, stall_long);
    stall_scanner(120, stall_long);
    wait_ticks((ROWS - 120) * MAX_SCAN_INTERVAL + 4 * MAX_SCAN_INTERVAL);
    check_overruns(1, "after the sweep with the long waits");
    wait_ticks(ROWS * MAX_SCAN_INTERVAL);
    check_overruns(1, "one sweep later");
    if (model_open[VICTIM_BANK + BANKS * 200])
      ack_all(VICTIM_BANK + BANKS * 200);
    drain(40000);
    stall_allowance = 0;
    timeouts_live = 1'b0;
    check_counters();
  endtask

  // ==========================================================================
  // Scanner pause (R20, R21)
  // ==========================================================================
  // A pause longer than the 16-bit time range takes about 920,000 cycles, so
  // the sign-off run pauses for PAUSE_SHORT ticks and the full length runs
  // only when asked for. A time that ran through the long pause would come
  // back 464 ticks ahead of where it held, which still times out the young
  // contexts older than 536 ticks.
  localparam int PAUSE_SHORT = 4000;
  localparam int PAUSE_LONG  = 66000;

  bit          long_pause = 1'b0;
  logic [31:0] held_time;

  initial
    long_pause = $test$plusargs("long_pause");

  task automatic read_wait(logic [11:0] address, output logic [31:0] value);
    int start;
    read_register(address);
    start = cycle;
    while ((request_queue.size() != 0 || expected_reads.size() != 0) && cycle - start < 4000)
      @(negedge clk);
    if (expected_reads.size() != 0)
      fail($sformatf("no reply to the read of %h", address));
    value = read_seen[address];
  endtask

  // The read follows the write through the configuration unit, so it
  // returns the time at which the pause holds.
  task automatic pause_scanner();
    write_register(REG_SCAN_INTERVAL, 32'h0);
    read_wait(REG_TIME, held_time);
  endtask

  task automatic resume_scanner(int interval);
    write_register(REG_SCAN_INTERVAL, 32'(interval));
    wait_stimulus();
  endtask

  task automatic check_time_held(string when);
    logic [31:0] value;
    read_wait(REG_TIME, value);
    if (value != held_time)
      fail($sformatf("TIME read %0d %s, held at %0d", value, when, held_time));
  endtask

  function automatic int scanner_words(int from_reply, int from_replicate, int after_cycle);
    int total = 0;
    for (int i = from_reply; i < captured_replies.size(); i++)
      total += int'(captured_replies[i][45:44] == REPLY_NACK_STATUS && captured_reply_cycle[i] > after_cycle);
    for (int i = from_replicate; i < captured_replicates.size(); i++)
      total += int'(captured_replicate_cycle[i] > after_cycle);
    return total;
  endfunction

  function automatic void clear_captures();
    captured_replies.delete();
    captured_reply_cycle.delete();
    captured_replicates.delete();
    captured_replicate_cycle.delete();
  endfunction

  // --------------------------------------------------------------------------
  // Long pause
  // --------------------------------------------------------------------------
  // At an interval of 3 and a timeout of 1000 ticks a context is retried at
  // every second visit. Banks 0 and 1 are opened first and retried in the
  // sweep before the pause, so the rows ahead of the scanner hold contexts
  // with no retry left and an age below the timeout (the case of R20). Banks
  // 2 and 3 are opened 1100 ticks before the pause and are mostly past their
  // timeout and not yet visited. replicate_ready is low from 40 ticks before
  // the pause, so a step waits, and stays low well into the pause.
  task automatic pause_long(int length);
    int          interval = 3;
    int          low_ticks = length > 65536 ? SWEEP_TICKS - ROWS * interval + 1000 : length / 4;
    int          pause_tick;
    int          pause_start;
    int          resume_tick;
    int          settled;
    int          reply_index;
    int          replicate_index;
    int          last_row;
    int          waiting_row;
    int          first_row;
    int          drained;
    int          young = 0;
    int          past = 0;
    int          start;
    int          id;
    logic [31:0] value;

    core_reset(4);
    wait_ready();
    configure(interval, 1000, 1000, 1);
    timeouts_live = 1'b1;
    liveness_check = 1'b1;
    stall_allowance = 80;
    capture_enable = 1'b1;
    clear_captures();

    for (int row = 0; row < ROWS; row++)
      for (int bank = 0; bank < 2; bank++)
        send_request(open_packet(bank + BANKS * row, 64'h3 << (row % 62), row % 64, row));
    wait_stimulus();
    pause_tick = core_ticks() + 1000 + ROWS * interval + 20;

    while (core_ticks() < pause_tick - 1100)
      @(negedge clk);
    for (int row = 0; row < ROWS; row++)
      for (int bank = 2; bank < BANKS; bank++)
        send_request(open_packet(bank + BANKS * row, 64'h5 << (row % 61), row % 64, 1000 + row));
    wait_stimulus();

    // Step held on replicate_ready, then the pause
    while (core_ticks() < pause_tick - 40)
      @(negedge clk);
    replicate_ready_mode = 0;
    while (core_ticks() < pause_tick)
      @(negedge clk);
    reply_index = captured_replies.size();
    replicate_index = captured_replicates.size();
    last_row = replicate_index == 0 ? -1 : int'(captured_replicates[replicate_index - 1][95:86]) / BANKS;
    pause_start = ticks;
    pause_scanner();
    for (int row = 0; row < ROWS; row++)
      for (int bank = 0; bank < BANKS; bank++) begin
        id = bank + BANKS * row;
        if (!model_open[id])
          continue;
        if (core_ticks() - model_stamp[id] >= 1000)
          past++;
        else if (model_retries[id] >= 1)
          young++;
      end
    $display("pause at tick %0d, time %0d: %0d contexts past their timeout, %0d below it with no retry left",
             ticks, held_time, past, young);
    if (past < 100 || young < 100)
      fail($sformatf("pause found %0d contexts past their timeout and %0d young with no retry left", past, young));

    // R21: the waiting step adds no wait while paused
    wait_ticks(low_ticks);
    check_time_held("with replicate_ready low");
    replicate_ready_mode = 1;
    wait_cycles(PAUSE_SETTLE);
    settled = cycle;
    drained = captured_replicates.size() - replicate_index;
    if (drained > BANKS + 1)
      fail($sformatf("%0d re-replication words left the block in the pause, more than one step holds", drained));
    if (drained > 0)
      last_row = int'(captured_replicates[captured_replicates.size() - 1][95:86]) / BANKS;
    waiting_row = (last_row + 1) % ROWS;
    $display("pause: %0d word(s) of the last step (row %0d) drained, %0d ticks with replicate_ready low", drained,
             last_row, low_ticks);

    // Records, completions, reopens, reads and writes go on. Contexts half a
    // sweep from the scanner are closed by their ACKs and opened again at the
    // held time.
    for (int row = 0; row < 24; row++) begin
      id = BANKS * ((waiting_row + 100 + row) % ROWS);
      @(negedge clk);
      if (model_open[id] && !model_closing[id])
        ack_all(id, row % LANES);
      send_record(row % LANES, record_word(id + 2, row % 60, 1000 + (waiting_row + 100 + row) % ROWS, 1'b1));
    end
    drain(20000, 50);
    for (int row = 0; row < 24; row++) begin
      id = BANKS * ((waiting_row + 100 + row) % ROWS);
      if (context_free(id))
        send_request(open_packet(id, 64'h9, 7, 2000 + row));
    end
    write_register(REG_NACK_HOLDOFF, 32'd1000);
    read_register(REG_NACK_HOLDOFF);
    read_register(REG_SCAN_INTERVAL);
    read_register(REG_ID);
    check_counters();
    check_time_held("after opens, records and completions");

    timer_reset(40.0);
    wait_ticks(20);
    check_time_held("after a timer reset inside the pause");
    wait_ticks(length - (ticks - pause_start) - 10);
    check_time_held("at the end of the pause");
    if (scanner_words(reply_index, replicate_index + drained, settled) != 0)
      fail($sformatf("%0d re-replication word(s) or NACK status(es) during the pause",
                     scanner_words(reply_index, replicate_index + drained, settled)));
    $display("pause of %0d ticks ends at tick %0d", ticks - pause_start, ticks);

    // The sweep goes on at the row after the last step
    reply_index = captured_replies.size();
    replicate_index = captured_replicates.size();
    resume_tick = ticks;
    resume_scanner(interval);
    start = cycle;
    while (captured_replicates.size() == replicate_index && cycle - start < 40 * interval * 15)
      @(negedge clk);
    if (captured_replicates.size() == replicate_index)
      fail("no re-replication word after the resume");
    else begin
      first_row = int'(captured_replicates[replicate_index][95:86]) / BANKS;
      if (first_row != waiting_row)
        fail($sformatf("first step after the resume at row %0d, expected row %0d", first_row, waiting_row));
    end
    read_wait(REG_TIME, value);
    if (value < held_time || value > held_time + 32'(ticks - resume_tick) + 32'd2)
      fail($sformatf("TIME %0d, %0d ticks after the resume, held at %0d", value, ticks - resume_tick, held_time));

    // Every context times out at its remaining age: not before (check_age)
    // and within a sweep after (liveness). The contexts opened in the pause
    // take four sweeps to use their retry and close.
    wait_ticks(4 * ROWS * interval + 300);
    liveness_check = 1'b0;
    for (int row = 0; row < ROWS; row++)
      for (int bank = 0; bank < BANKS; bank++)
        if (model_open[bank + BANKS * row] && !model_closing[bank + BANKS * row])
          fail($sformatf("context %0d still open %0d ticks after the resume", bank + BANKS * row,
                         ticks - resume_tick));
    expected_overruns = 0;
    read_wait(REG_SCAN_OVERRUNS, value);
    $display("SCAN_OVERRUNS after the pause: %0d", value);
    if (value != 0)
      fail($sformatf("SCAN_OVERRUNS %0d after a pause that held a waiting step", value));
    drain(40000);
    stall_allowance = 0;
    capture_enable = 1'b0;
    timeouts_live = 1'b0;
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Pause at the end of a sweep
  // --------------------------------------------------------------------------
  // Markers in the last bank time out at every visit and show each step.
  function automatic int marker(int row);
    return BANKS - 1 + BANKS * row;
  endfunction

  task automatic wait_marker(int row, output int seen_tick);
    int start = cycle;
    int index = captured_replicates.size();
    seen_tick = -1;
    while (cycle - start < 2 * ROWS * 10 * 15) begin
      @(negedge clk);
      for (; index < captured_replicates.size(); index++)
        if (int'(captured_replicates[index][95:86]) == marker(row)) begin
          seen_tick = core_ticks();
          return;
        end
    end
    fail($sformatf("no visit of row %0d seen", row));
  endtask

  task automatic check_rest(string when, int seen, int due);
    if (seen < due - 2 || seen > due + 2)
      fail($sformatf("%s: step at core tick %0d, due at %0d", when, seen, due));
  endtask

  task automatic pause_last_row();
    int step_tick;
    int seen;
    int due;
    int index;

    core_reset(4);
    wait_ready();
    configure(3, 1, 1, 15);
    timeouts_live = 1'b1;
    capture_enable = 1'b1;
    clear_captures();
    for (int row = ROWS - 6; row < ROWS + 4; row++)
      send_request(open_packet(marker(row % ROWS), 64'h1, 5, row));
    wait_stimulus();

    // Paused with 3 ticks of the last row's interval of 10 left
    wait_marker(ROWS - 4, step_tick);
    write_register(REG_SCAN_INTERVAL, 32'd10);
    wait_marker(ROWS - 2, step_tick);
    wait_ticks(6);
    pause_scanner();
    due = 10 - (core_ticks() - step_tick);
    index = captured_replicates.size();
    wait_ticks(300);
    check_time_held("paused before the last row");
    if (captured_replicates.size() != index)
      fail("step taken while paused before the last row");
    resume_scanner(10);
    due += core_ticks();
    wait_marker(ROWS - 1, seen);
    check_rest("last row after the resume", seen, due);

    // Paused just after the last row's step, which ends the sweep
    pause_scanner();
    due = 30 - (core_ticks() - seen);
    index = captured_replicates.size();
    wait_ticks(300);
    check_time_held("paused after the last row");
    if (captured_replicates.size() != index)
      fail("step taken while paused after the last row");
    resume_scanner(30);
    due += core_ticks();
    wait_marker(0, seen);
    check_rest("row 0 after the resume", seen, due);
    wait_marker(1, step_tick);
    check_rest("row 1", step_tick, seen + 30);

    for (int row = ROWS - 6; row < ROWS + 4; row++)
      if (model_open[marker(row % ROWS)])
        ack_all(marker(row % ROWS));
    drain(40000);
    capture_enable = 1'b0;
    timeouts_live = 1'b0;
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Core reset in a pause
  // --------------------------------------------------------------------------
  task automatic pause_core_reset();
    logic [31:0] value;

    core_reset(4);
    wait_ready();
    configure(3, 50, 50, 0);
    timeouts_live = 1'b1;
    for (int bank = 0; bank < BANKS; bank++)
      send_request(open_packet(bank + BANKS * 200, 64'h1, bank, 200));
    wait_stimulus();
    wait_ticks(100);
    pause_scanner();
    wait_ticks(200);
    check_time_held("before the core reset");

    // The reset loads the default interval, and the scanner steps with it
    core_reset(4);
    wait_ready();
    read_wait(REG_SCAN_INTERVAL, value);
    if (value != 32'(DEFAULT_SCAN_INTERVAL))
      fail($sformatf("SCAN_INTERVAL %0d after a core reset in a pause", value));
    timeouts_live = 1'b1;
    write_register(REG_TIMEOUT, 32'd5);
    write_register(REG_RETRY_LIMIT, 32'd0);
    send_request(open_packet(BANKS * 1, 64'h1, 1, 1));
    send_request(open_packet(BANKS * 2, 64'h1, 2, 2));
    wait_stimulus();
    wait_ticks(3 * DEFAULT_SCAN_INTERVAL + 30);
    read_register(REG_TIME);
    if (model_open[BANKS * 1] || model_open[BANKS * 2])
      fail("rows 1 and 2 not timed out at the default interval after a core reset ended the pause");
    drain();
    timeouts_live = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Timer reset in a pause
  // --------------------------------------------------------------------------
  task automatic pause_timer_reset();
    logic [31:0] value;
    int          base;
    int          elapsed;

    core_reset(4);
    wait_ready();
    configure(3, 300, 300, 1);
    wait_ticks(400);
    pause_scanner();

    // A timer reset inside the pause
    timer_reset(40.0);
    wait_ticks(20);
    check_time_held("after a timer reset inside the pause");

    // A pause that ends while the timer is in reset
    fork
      timer_reset(400.0);
      begin
        wait_cycles(100);
        resume_scanner(3);
        wait_cycles(40);
        check_time_held("resumed with the timer still in reset");
      end
    join

    // Single steps once both have ended
    base = core_ticks();
    for (int step = 0; step < 4; step++) begin
      wait_ticks(1 + 3 * step);
      read_wait(REG_TIME, value);
      elapsed = core_ticks() - base;
      if (int'(value) < int'(held_time) + elapsed - 4 || int'(value) > int'(held_time) + elapsed + 1)
        fail($sformatf("TIME %0d, %0d ticks after the pause and timer reset ended, held at %0d", value, elapsed,
                       held_time));
    end
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Pause written in every cycle of a tick
  // --------------------------------------------------------------------------
  // The TIME read goes right behind the pause write, so it must already see
  // the held value, whichever cycle of the tick the write meets.
  task automatic pause_every_phase();
    int start;

    core_reset(4);
    wait_ready();
    for (int phase = 0; phase < 14; phase++) begin
      while (cycle - last_tick_cycle != phase)
        @(posedge clk);
      @(negedge clk);
      send_request(write_packet(REG_SCAN_INTERVAL, 32'h0));
      send_request(read_packet(REG_TIME));
      start = cycle;
      while ((request_queue.size() != 0 || expected_reads.size() != 0) && cycle - start < 4000)
        @(negedge clk);
      held_time = read_seen[REG_TIME];
      wait_ticks(3);
      check_time_held($sformatf("3 ticks after a pause written in cycle %0d of a tick", phase));
      resume_scanner(3);
    end
    drain();
  endtask

  task automatic test_pause();
    int length = long_pause ? PAUSE_LONG : PAUSE_SHORT;
    pause_long(length);
    part_done("long pause");
    pause_last_row();
    part_done("last row");
    pause_core_reset();
    part_done("core reset");
    pause_timer_reset();
    part_done("timer reset");
    pause_every_phase();
    part_done("every phase");
  endtask

  // ==========================================================================
  // Revision and interval writes (R22)
  // ==========================================================================
  // Only a write with bits [15:0] all zero pauses. The last write, 0x400,
  // must leave the scanner running at 3 ticks, as in release 1.0.
  task automatic test_revision();
    logic [31:0] writes [] = '{32'h0, 32'h1, 32'h2, 32'h3, 32'd64, 32'd65, 32'h1FF, 32'h200, 32'hFFFF_0000,
                               32'h400};
    int          readings [] = '{0, 3, 3, 3, 64, 64, 64, 3, 0, 3};
    logic [31:0] value;
    logic [31:0] earlier;

    read_wait(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID read %h, expected %h", value, ID_VALUE));
    foreach (writes[i]) begin
      write_register(REG_SCAN_INTERVAL, writes[i]);
      read_wait(REG_SCAN_INTERVAL, value);
      if (value != 32'(readings[i]))
        fail($sformatf("SCAN_INTERVAL written with %h reads %0d, expected %0d", writes[i], value, readings[i]));
    end

    read_wait(REG_TIME, earlier);
    wait_ticks(30);
    read_wait(REG_TIME, value);
    if (value - earlier < 28)
      fail($sformatf("TIME advanced by %0d in 30 ticks after 0x400 was written", value - earlier));
    timeouts_live = 1'b1;
    write_register(REG_TIMEOUT, 32'd5);
    write_register(REG_RETRY_LIMIT, 32'd0);
    for (int row = 0; row < 8; row++)
      send_request(open_packet(BANKS * row * 32, 64'h1, row, row));
    wait_stimulus();
    for (int row = 0; row < 8; row++)
      wait_closed(BANKS * row * 32, (ROWS + 4) * 3 * 15);
    drain();
    timeouts_live = 1'b0;
  endtask

  // ==========================================================================
  // Directed cases from files
  // ==========================================================================
  typedef struct {
    string       group;
    bit          is_reply;
    logic [95:0] word;
    int          line;
  } case_expect_t;

  typedef struct {
    logic [11:0] address;
    logic [31:0] low;
    logic [31:0] high;
    int          line;
  } case_read_t;

  case_expect_t case_expects [$];
  case_read_t   case_reads [$];
  string        case_file;

  function automatic bit find_word(bit is_reply, logic [95:0] word, ref bit used_reply [], ref bit used_replicate []);
    if (is_reply) begin
      foreach (captured_replies[i])
        if (!used_reply[i] && captured_replies[i][45:44] != REPLY_READ && captured_replies[i] == word[45:0]) begin
          used_reply[i] = 1'b1;
          return 1'b1;
        end
    end else
      foreach (captured_replicates[i])
        if (!used_replicate[i] && captured_replicates[i] == word) begin
          used_replicate[i] = 1'b1;
          return 1'b1;
        end
    return 1'b0;
  endfunction

  // Returns 1 when every expectation is met; reports misses when asked
  function automatic bit case_match(bit report);
    bit used_reply [] = new[captured_replies.size()];
    bit used_replicate [] = new[captured_replicates.size()];
    bit saved_reply [];
    bit saved_replicate [];
    string groups [$];
    string alternatives [$];
    bit ok = 1'b1;
    bit whole;
    bit chosen;
    int read_index = 0;
    string group;

    // Reads in order
    foreach (captured_replies[i])
      if (captured_replies[i][45:44] == REPLY_READ) begin
        used_reply[i] = 1'b1;
        if (read_index >= case_reads.size()) begin
          if (report)
            fail($sformatf("%s: read reply %h not asked for", case_file, captured_replies[i]));
          ok = 1'b0;
        end else if (captured_replies[i][43:32] != case_reads[read_index].address ||
                     captured_replies[i][31:0] < case_reads[read_index].low ||
                     captured_replies[i][31:0] > case_reads[read_index].high) begin
          if (report)
            fail($sformatf("%s line %0d: read reply %h, expected address %h data %h to %h", case_file,
                           case_reads[read_index].line, captured_replies[i], case_reads[read_index].address,
                           case_reads[read_index].low, case_reads[read_index].high));
          ok = 1'b0;
        end
        read_index++;
      end
    if (read_index < case_reads.size()) begin
      if (report)
        fail($sformatf("%s line %0d: read not answered", case_file, case_reads[read_index].line));
      ok = 1'b0;
    end

    // Mandatory lines
    foreach (case_expects[i])
      if (case_expects[i].group == "0" && !find_word(case_expects[i].is_reply, case_expects[i].word, used_reply,
                                                      used_replicate)) begin
        if (report)
          fail($sformatf("%s line %0d: expected word %h not seen", case_file, case_expects[i].line,
                         case_expects[i].word));
        ok = 1'b0;
      end

    // Groups, larger alternatives first
    foreach (case_expects[i]) begin
      group = case_expects[i].group.substr(0, case_expects[i].group.len() - 2);
      if (case_expects[i].group != "0" && !listed(groups, group))
        groups.push_back(group);
    end
    foreach (groups[g]) begin
      alternatives.delete();
      foreach (case_expects[i])
        if (case_expects[i].group != "0" &&
            case_expects[i].group.substr(0, case_expects[i].group.len() - 2) == groups[g] &&
            !listed(alternatives, case_expects[i].group))
          alternatives.push_back(case_expects[i].group);
      for (int a = 0; a < alternatives.size(); a++)
        for (int b = a + 1; b < alternatives.size(); b++)
          if (count_lines(alternatives[b]) > count_lines(alternatives[a])) begin
            group = alternatives[a];
            alternatives[a] = alternatives[b];
            alternatives[b] = group;
          end
      chosen = 1'b0;
      foreach (alternatives[a]) begin
        saved_reply = used_reply;
        saved_replicate = used_replicate;
        whole = 1'b1;
        foreach (case_expects[i])
          if (case_expects[i].group == alternatives[a] &&
              !find_word(case_expects[i].is_reply, case_expects[i].word, used_reply, used_replicate))
            whole = 1'b0;
        if (whole) begin
          chosen = 1'b1;
          break;
        end
        used_reply = saved_reply;
        used_replicate = saved_replicate;
      end
      if (!chosen) begin
        if (report)
          fail($sformatf("%s: no alternative of group %s seen", case_file, groups[g]));
        ok = 1'b0;
      end
    end

    // Nothing else
    foreach (used_reply[i])
      if (!used_reply[i]) begin
        if (report)
          fail($sformatf("%s: unexpected reply %h", case_file, captured_replies[i]));
        ok = 1'b0;
      end
    foreach (used_replicate[i])
      if (!used_replicate[i]) begin
        if (report)
          fail($sformatf("%s: unexpected re-replication %h", case_file, captured_replicates[i]));
        ok = 1'b0;
      end
    return ok;
  endfunction

  function automatic bit listed(string names [$], string name);
    foreach (names[i])
      if (names[i] == name)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int count_lines(string group);
    int total = 0;
    foreach (case_expects[i])
      total += int'(case_expects[i].group == group);
    return total;
  endfunction

  task automatic case_drain(int limit);
    int start = cycle;
    wait_stimulus(limit);
    while (!case_match(1'b0) && cycle - start < limit)
      wait_cycles(8);
    wait_cycles(200);
    void'(case_match(1'b1));
    captured_replies.delete();
    captured_replicates.delete();
    captured_reply_cycle.delete();
    captured_replicate_cycle.delete();
    case_expects.delete();
    case_reads.delete();
  endtask

  task automatic wait_port(int lane);
    if (lane < 0) begin
      while (request_queue.size() != 0)
        @(negedge clk);
    end else
      while (lane_queue[lane].size() != 0)
        @(negedge clk);
  endtask

  task automatic play_case(string file_name);
    int          file;
    int          line_number = 0;
    string       line;
    string       command;
    string       text;
    string       kind;
    int          fields;
    int          a, b, c, d, e;
    logic [63:0] mask;
    logic [31:0] data;
    logic [31:0] data_high;
    case_expect_t expect_entry;
    case_read_t   read_entry;
    string       group_text;
    bit          pending_drain = 1'b0;

    case_file = file_name;
    file = $fopen(file_name, "r");
    if (file == 0) begin
      fail($sformatf("cannot open case file %s", file_name));
      return;
    end

    // Clean start
    fork
      core_reset(4);
      timer_reset(20.0);
    join
    wait_ready();
    model_enable = 1'b0;
    capture_enable = 1'b1;
    reply_ready_mode = 1;
    replicate_ready_mode = 1;
    captured_replies.delete();
    captured_replicates.delete();
    @(negedge clk);

    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      line_number++;
      for (int i = 0; i < line.len(); i++)
        if (line[i] == "#") begin
          line = line.substr(0, i - 1);
          break;
        end
      command = "";
      if ($sscanf(line, "%s", command) != 1)
        continue;
      pending_drain = 1'b1;
      case (command)
        "open": begin
          fields = $sscanf(line, "%s %d %h %d %d", text, a, mask, c, d);
          wait_port(-1);
          send_request(open_packet(a, mask, c, d));
        end
        "open_ack": begin
          fields = $sscanf(line, "%s %d %h %d %d %d %d", text, a, mask, c, d, b, e);
          wait_port(-1);
          wait_port(b);
          send_paired(open_packet(a, mask, c, d), b, record_word(a, e, d, 1'b0));
          wait_port(-1);
        end
        "write": begin
          fields = $sscanf(line, "%s %h %h", text, a, data);
          wait_port(-1);
          send_request(write_packet(12'(a), data));
        end
        "read": begin
          fields = $sscanf(line, "%s %h %h", text, a, data);
          wait_port(-1);
          send_request(read_packet(12'(a)));
          read_entry.address = 12'(a);
          read_entry.low = data;
          read_entry.high = data;
          read_entry.line = line_number;
          case_reads.push_back(read_entry);
        end
        "read_in": begin
          fields = $sscanf(line, "%s %h %h %h", text, a, data, data_high);
          wait_port(-1);
          send_request(read_packet(12'(a)));
          read_entry.address = 12'(a);
          read_entry.low = data;
          read_entry.high = data_high;
          read_entry.line = line_number;
          case_reads.push_back(read_entry);
        end
        "raw": begin
          fields = $sscanf(line, "%s %d %d %h %d %d", text, a, b, mask, d, e);
          wait_port(-1);
          send_request(raw_packet(a, b, mask, d, e));
        end
        "ack", "nack": begin
          fields = $sscanf(line, "%s %d %d %d %d", text, a, b, c, d);
          wait_port(a);
          send_record(a, record_word(b, c, d, command == "nack"));
        end
        "wait": begin
          fields = $sscanf(line, "%s %d", text, a);
          wait_cycles(a);
        end
        "ticks": begin
          fields = $sscanf(line, "%s %d", text, a);
          wait_ticks(a);
        end
        "ready": begin
          fields = $sscanf(line, "%s %s %d", text, kind, a);
          if (kind == "reply")
            reply_ready_mode = a;
          else
            replicate_ready_mode = a;
        end
        "core_reset": begin
          fields = $sscanf(line, "%s %d", text, a);
          captured_replies.delete();
          captured_replicates.delete();
          core_reset(a);
          wait_ready();
          model_enable = 1'b0;
        end
        "timer_reset": begin
          fields = $sscanf(line, "%s %d", text, a);
          timer_reset(10.0 * a);
        end
        "expect": begin
          fields = $sscanf(line, "%s %s %s %d %d %d %h", text, group_text, kind, a, b, c, mask);
          expect_entry.group = group_text;
          expect_entry.line = line_number;
          expect_entry.is_reply = kind != "replicate";
          case (kind)
            "completion":  expect_entry.word = 96'(context_reply(REPLY_COMPLETION, a, b, c, int'(mask)));
            "nack_status": expect_entry.word = 96'(context_reply(REPLY_NACK_STATUS, a, b, c, int'(mask)));
            "error":       expect_entry.word = 96'(context_reply(REPLY_ERROR, a, b, c, int'(mask)));
            "replicate":   expect_entry.word = replicate_word(a, b, c, mask);
            default: begin
              fail($sformatf("%s line %0d: unknown expectation %s", file_name, line_number, kind));
              fields = 0;
            end
          endcase
          if (fields != 7)
            fail($sformatf("%s line %0d: malformed expectation", file_name, line_number));
          else
            case_expects.push_back(expect_entry);
        end
        "drain": begin
          fields = $sscanf(line, "%s %d", text, a);
          case_drain(a);
          pending_drain = 1'b0;
        end
        default:
          fail($sformatf("%s line %0d: unknown command %s", file_name, line_number, command));
      endcase
    end
    $fclose(file);
    if (pending_drain)
      case_drain(2000);
    capture_enable = 1'b0;
    model_enable = 1'b1;
    reply_ready_mode = 1;
    replicate_ready_mode = 1;
  endtask

  task automatic test_directed();
    int    list;
    string line;
    string name;
    int    played = 0;
    int    relief_meets = 0;
    if ($value$plusargs("case=%s", name)) begin
      play_case(name);
      model_reset();

      // The relief case must still reach its slot, or the probe's order
      // check has nothing to judge
      if ($test$plusargs("relief_expected")) begin
        foreach (probe_relief_meets[bank])
          relief_meets += probe_relief_meets[bank];
        $display("directed: %0d update(s) met the relief slot as their open was written", relief_meets);
        if (!probe_compiled)
          fail("relief slot meetings asked for, but the bank probe is not compiled in");
        else if (relief_meets == 0)
          fail("no update met the relief slot as its open was written");
      end
      return;
    end
    list = $fopen("tests/cases/cases.lst", "r");
    if (list == 0) begin
      fail("cannot open tests/cases/cases.lst");
      return;
    end
    while (!$feof(list)) begin
      line = "";
      name = "";
      if ($fgets(line, list) == 0)
        break;
      if ($sscanf(line, "%s", name) != 1 || name[0] == "#")
        continue;
      $display("case %s", name);
      play_case({"tests/cases/", name});
      played++;
    end
    $fclose(list);
    if (played == 0)
      fail("no directed case played");
    model_reset();
  endtask

  // ==========================================================================
  // Random mixed traffic
  // ==========================================================================
  task automatic test_random();
    traffic_t shape = default_traffic();
    auto_records = 1'b1;
    auto_late_percent = 10;
    timeouts_live = 1'b1;
    configure(3, 60 + seed % 40, 20, 2 + seed % 3);
    reply_ready_mode = 2;
    replicate_ready_mode = 2;
    for (int phase = 0; phase < 8; phase++) begin
      reply_ready_percent = random_range(10, 100);
      replicate_ready_percent = random_range(10, 100);
      shape.open_percent = random_range(20, 90);
      shape.max_branches = random_range(1, 20);
      traffic(1500, shape);
    end
    reply_ready_mode = 1;
    replicate_ready_mode = 1;
    close_all();
    auto_records = 1'b0;
    auto_late_percent = 0;
    check_counters();
    timeouts_live = 1'b0;
  endtask

  // Short run for the four-state simulator
  task automatic test_smoke();
    read_register(REG_ID);
    open_context(3, 64'h5, 1, 1);
    wait_stimulus();
    ack_all(3);
    drain();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    #0.1;
    start_up();
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "idle":         test_idle();
      "resets":       test_resets();
      "backpressure": test_backpressure();
      "timeout":      test_timeout();
      "errors":       test_errors();
      "config":       test_config();
      "pipeline":     test_pipeline();
      "directed":     test_directed();
      "random":       test_random();
      "smoke":        test_smoke();
      "overrun":      test_overrun();
      "pause":        test_pause();
      "revision":     test_revision();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    $display("test %s: %0d cycles, %0d ticks", test_name, cycle, ticks);
    finish_run();
  end

endmodule
