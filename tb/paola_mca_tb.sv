// Paola-MCA top-level testbench
module paola_mca_tb;

  localparam int CASE_DEPTH = 32768;
  localparam int MAX_RECORDS = 4096;
  localparam int MAX_ERRORS = 25;
  localparam int CASE_MAGIC = 'h9A01;
  localparam int WATCHDOG_CYCLES = 200000;

  // Segment table fields
  localparam int F_FIRST_BEAT = 0;
  localparam int F_BEATS = 1;
  localparam int F_FIRST_RECORD = 2;
  localparam int F_RECORDS = 3;
  localparam int F_TONES = 4;
  localparam int F_SUBBAND = 5;
  localparam int F_RANK = 6;
  localparam int F_NOISE = 7;
  localparam int F_FLAGS = 8;
  localparam int F_EPOCH = 9;
  localparam int F_ERRORS = 10;
  localparam int F_GROUP = 11;

  // Segment flags
  localparam int COMPLETE = 'h01;
  localparam int RESET_INSIDE = 'h02;
  localparam int RESET_AFTER = 'h04;
  localparam int HOLD_START = 'h08;
  localparam int STRAY = 'h10;
  localparam int BAD_FRAMING = 'h20;
  localparam int SHORT_RESET = 'h40;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SUBBAND = 12'h004;
  localparam logic [11:0] REG_RANK = 12'h008;
  localparam logic [11:0] REG_NOISE = 12'h00C;
  localparam logic [11:0] REG_COMMIT = 12'h010;
  localparam logic [11:0] REG_CORE_SUBBAND = 12'h100;
  localparam logic [11:0] REG_CORE_RANK = 12'h104;
  localparam logic [11:0] REG_CORE_NOISE = 12'h108;
  localparam logic [11:0] REG_SEGMENTS = 12'h10C;
  localparam logic [11:0] REG_FRAMING = 12'h110;
  localparam logic [11:0] REG_MATRICES = 12'h114;
  localparam logic [11:0] REG_RECORDS = 12'h118;

  localparam logic [31:0] ID_VALUE = 32'h4D43_4101;
  localparam logic [31:0] IN_RESET = 32'h8000_0000;
  localparam int DEFAULT_SUBBAND = 2;
  localparam int DEFAULT_RANK = 'h0800;
  localparam int DEFAULT_NOISE = 'h0600;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         est_valid;
  logic         est_ready;
  logic         est_start;
  logic         est_last;
  logic         est_one;
  logic [127:0] est_data;
  logic         rpt_valid;
  logic         rpt_ready;
  logic         rpt_last;
  logic [63:0]  rpt_data;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         cfg_req;
  logic         cfg_we;
  logic [11:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  paola_mca dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .est_valid (est_valid),
    .est_ready (est_ready),
    .est_start (est_start),
    .est_last  (est_last),
    .est_one   (est_one),
    .est_data  (est_data),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready),
    .rpt_last  (rpt_last),
    .rpt_data  (rpt_data),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run options
  string       test_name;
  int          seed;
  real         clk_period_ns;
  bit          clk_stopped;
  int          error_count;
  logic [31:0] random_state;

  // Case data
  logic [191:0] case_mem [0:CASE_DEPTH-1];
  int segment_count;
  int record_count;
  int beat_count;
  int segment_base;
  int record_base;
  int beat_base;

  // Core reset windows
  int core_low_run;
  int core_high_run;
  int core_last_low_run;
  bit core_reset_done;
  bit est_window;
  bit rpt_window;
  bit est_window_reported;
  bit rpt_window_reported;
  longint core_cycle;

  // Estimator link state
  int gap_percent;
  bit driver_abort;
  int driver_segment;
  int driver_beats_done;
  int segments_sent;
  int start_allowed;
  longint driver_edges;
  longint beats_taken;
  int ready_low_run;

  // Report link state
  int  ready_mode;
  int  rec_next;
  int  rec_end;
  int  word_phase;
  int  epoch_records;
  bit  epoch_request;
  int  epoch_first;
  int  epoch_end;
  bit  rpt_hold;
  logic [63:0] rpt_hold_data;
  logic rpt_hold_last;
  real record_time_ns [0:MAX_RECORDS-1];

  // Register port state
  int cfg_low_run;
  int cfg_high_run;
  int cfg_last_low_run;
  bit cfg_reset_done;
  bit cfg_window;
  bit cfg_window_reported;
  bit cfg_idle;
  int cfg_late_edges;
  logic [31:0] cfg_late_data;
  bit core_reset_known;
  int core_subband;
  int core_rank;
  int core_noise;

  function automatic real now_ns();
    return $realtime / 1.0ns;
  endfunction

  function automatic void fail(input string message);
    error_count = error_count + 1;
    $display("BENCH FAIL [%0.3f ns] %s: %s", now_ns(), test_name, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors, stopping", error_count);
      $fatal(1, "too many errors");
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", now_ns(), message);
  endfunction

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic int field(input int segment, input int index);
    logic [191:0] entry;
    entry = case_mem[segment_base + segment];
    return int'(entry[16*index +: 16]);
  endfunction

  function automatic bit has_flag(input int segment, input int flag);
    return (field(segment, F_FLAGS) & flag) != 0;
  endfunction

  function automatic string describe_word0(input logic [63:0] word);
    return $sformatf("segment %0d subband %0d last %0d n %0d rank %0d cond %0d cap %0d",
                     word[63:56], word[55:48], word[47], word[46:38], word[37:31],
                     word[30:16], word[15:0]);
  endfunction

  function automatic string describe_word1(input logic [63:0] word);
    return $sformatf("sigmas %0d %0d %0d %0d", word[63:48], word[47:32], word[31:16], word[15:0]);
  endfunction

  // Clocks

  task automatic run_core_clock();
    longint edges;
    real target;
    edges = 0;
    forever begin
      edges = edges + 1;
      target = edges * clk_period_ns / 2.0;
      #((target - now_ns()) * 1.0ns);

      // A stopped clock skips its rising edges but keeps the grid, so it restarts at the same period
      if (!clk_stopped || clk == 1'b1) begin
        clk = ~clk;
      end
    end
  endtask

  task automatic stop_core_clock();
    clk_stopped = 1'b1;
    if (clk === 1'b1) begin
      @(negedge clk);
    end
  endtask

  task automatic start_core_clock();
    clk_stopped = 1'b0;
    @(posedge clk);
  endtask

  task automatic run_cfg_clock();
    #(1.3ns);
    forever begin
      #(5.0ns);
      cfg_clk = ~cfg_clk;
    end
  endtask

  // Core reset windows and estimator link monitor

  always @(posedge clk) begin : core_monitor
    core_cycle = core_cycle + 1;
    if (rst_n === 1'b0) begin
      core_low_run = core_low_run + 1;
      core_high_run = 0;
    end else begin
      if (core_high_run == 0) begin
        core_last_low_run = core_low_run;
      end
      core_low_run = 0;
      if (core_high_run < 1000000) begin
        core_high_run = core_high_run + 1;
      end
    end
    if (core_low_run >= 4) begin
      core_reset_done = 1'b1;
    end

    // Edges at which no beat may be taken and no word offered
    est_window = core_low_run >= 4 || (core_high_run >= 1 && core_high_run <= 2 && core_last_low_run >= 4);
    rpt_window = core_low_run >= 5 || (core_high_run >= 1 && core_high_run <= 2 && core_last_low_run >= 5);

    // Check est_ready in and out of reset
    if (est_window) begin
      if (est_ready !== 1'b0 && !est_window_reported) begin
        fail($sformatf("est_ready is %b while the core is in reset", est_ready));
        est_window_reported = 1'b1;
      end
    end else begin
      est_window_reported = 1'b0;
      if (core_reset_done && rst_n === 1'b1 && est_ready !== 1'b0 && est_ready !== 1'b1) begin
        fail($sformatf("est_ready is %b after reset", est_ready));
      end
    end
    if (est_valid === 1'b1 && est_ready === 1'b1) begin
      beats_taken = beats_taken + 1;
    end
    if (est_valid === 1'b1 && est_ready !== 1'b1) begin
      ready_low_run = ready_low_run + 1;
    end else begin
      ready_low_run = 0;
    end

    // Check the report link
    if (rpt_window) begin
      if (rpt_valid !== 1'b0 && !rpt_window_reported) begin
        fail($sformatf("rpt_valid is %b while the core is in reset", rpt_valid));
        rpt_window_reported = 1'b1;
      end
      rpt_hold = 1'b0;
      if (epoch_request) begin
        rec_next = epoch_first;
        rec_end = epoch_end;
        word_phase = 0;
        epoch_records = 0;
        epoch_request = 1'b0;
      end
    end else begin
      rpt_window_reported = 1'b0;
      if (core_reset_done && rst_n === 1'b1) begin
        if (rpt_valid !== 1'b0 && rpt_valid !== 1'b1) begin
          fail($sformatf("rpt_valid is %b after reset", rpt_valid));
        end
        if (rpt_hold && (rpt_valid !== 1'b1 || rpt_data !== rpt_hold_data || rpt_last !== rpt_hold_last)) begin
          fail($sformatf("offered word changed before it was taken: %h last %b became valid %b %h last %b",
                         rpt_hold_data, rpt_hold_last, rpt_valid, rpt_data, rpt_last));
        end
      end
      if (core_reset_done && rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
        take_word();
      end
      rpt_hold = rst_n === 1'b1 && rpt_valid === 1'b1 && rpt_ready !== 1'b1;
      rpt_hold_data = rpt_data;
      rpt_hold_last = rpt_last;
    end
  end

  function automatic void take_word();
    logic [127:0] entry;
    logic [63:0] expected;
    if (rec_next >= rec_end) begin
      fail($sformatf("unexpected word %h last %b (%s)", rpt_data, rpt_last, describe_word0(rpt_data)));
      return;
    end
    entry = case_mem[record_base + rec_next][127:0];
    expected = word_phase == 1 ? entry[63:0] : entry[127:64];
    if (rpt_data !== expected || rpt_last !== (word_phase == 1)) begin
      if (word_phase == 0) begin
        fail($sformatf("record %0d word 0: expected %h (%s), seen %h (%s) last %b", rec_next,
                       expected, describe_word0(expected), rpt_data, describe_word0(rpt_data), rpt_last));
      end else begin
        fail($sformatf("record %0d word 1: expected %h (%s), seen %h (%s) last %b", rec_next,
                       expected, describe_word1(expected), rpt_data, describe_word1(rpt_data), rpt_last));
      end
    end
    if (word_phase == 1) begin
      record_time_ns[rec_next] = now_ns();
      rec_next = rec_next + 1;
      epoch_records = epoch_records + 1;
      word_phase = 0;
      if (rec_next % 100 == 0) begin
        note($sformatf("%0d records checked", rec_next));
      end
    end else begin
      word_phase = 1;
    end
  endfunction

  // Report ready patterns

  always @(negedge clk) begin : ready_driver
    case (ready_mode)
      0: rpt_ready <= 1'b1;
      1: rpt_ready <= random_below(2) == 1;
      2: rpt_ready <= rpt_ready !== 1'b1 ? 1'b1 : random_below(4) != 0;
      default: rpt_ready <= 1'b0;
    endcase
  end

  // Register port reset windows

  always @(posedge cfg_clk) begin : cfg_monitor
    if (cfg_rst_n === 1'b0) begin
      cfg_low_run = cfg_low_run + 1;
      cfg_high_run = 0;
    end else begin
      if (cfg_high_run == 0) begin
        cfg_last_low_run = cfg_low_run;
      end
      cfg_low_run = 0;
      if (cfg_high_run < 1000000) begin
        cfg_high_run = cfg_high_run + 1;
      end
    end
    if (cfg_low_run >= 4) begin
      cfg_reset_done = 1'b1;
    end
    cfg_window = cfg_low_run >= 4 || (cfg_high_run >= 1 && cfg_high_run <= 2 && cfg_last_low_run >= 4);

    // Check cfg_ack in and out of reset
    if (cfg_window) begin
      if (cfg_ack !== 1'b0 && !cfg_window_reported) begin
        fail($sformatf("cfg_ack is %b while the register port is in reset", cfg_ack));
        cfg_window_reported = 1'b1;
      end
    end else begin
      cfg_window_reported = 1'b0;
      if (cfg_reset_done && cfg_rst_n === 1'b1) begin
        if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1) begin
          fail($sformatf("cfg_ack is %b after reset", cfg_ack));
        end
        if (cfg_idle && cfg_ack !== 1'b0) begin
          fail("cfg_ack is high with no request");
        end
      end
    end
  end

  // Register port access

  function automatic int answer_limit(input logic [11:0] address);
    if (address[11:2] <= REG_COMMIT[11:2]) begin
      return 3;
    end
    if (address[11:2] >= REG_CORE_SUBBAND[11:2] && address[11:2] <= REG_RECORDS[11:2]) begin
      return core_reset_known ? 3 : 12;
    end
    return 12;
  endfunction

  // Raise the request at the current negedge of cfg_clk and complete the handshake
  task automatic cfg_handshake(input bit write, input logic [11:0] address, input logic [31:0] data,
                               input int limit, output logic [31:0] read_data);
    int edges;
    cfg_idle = 1'b0;
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    cfg_req <= 1'b1;
    edges = 0;
    forever begin
      @(posedge cfg_clk);
      edges = edges + 1;
      @(negedge cfg_clk);
      if (cfg_ack === 1'b1) begin
        break;
      end
      if (edges == limit) begin
        fail($sformatf("access (write %b) to %h not answered within %0d cfg_clk edges", write, address, limit));
      end
      if (edges >= 400) begin
        fail($sformatf("access (write %b) to %h never answered", write, address));
        break;
      end
    end
    read_data = cfg_rdata;

    // Keep the request high for a while as a write of other data, which the block must ignore
    if (cfg_late_edges > 0) begin
      cfg_we <= 1'b1;
      cfg_wdata <= cfg_late_data;
      repeat (cfg_late_edges) begin
        @(negedge cfg_clk);
        if (cfg_ack !== 1'b1 || (!write && cfg_rdata !== read_data)) begin
          fail($sformatf("cfg_ack %b, cfg_rdata %h while cfg_req stayed high after the access to %h", cfg_ack,
                         cfg_rdata, address));
        end
      end
    end

    // Access fields need only hold until cfg_ack rises
    cfg_req <= 1'b0;
    cfg_we <= random_below(2) == 1;
    cfg_addr <= 12'(random_next());
    cfg_wdata <= random_next();

    // Hold read data until cfg_ack falls
    edges = 0;
    while (cfg_ack === 1'b1) begin
      @(posedge cfg_clk);
      @(negedge cfg_clk);
      edges = edges + 1;
      if (!write && cfg_ack === 1'b1 && cfg_rdata !== read_data) begin
        fail($sformatf("cfg_rdata changed from %h to %h while cfg_ack was high", read_data, cfg_rdata));
      end
      if (edges >= 20) begin
        fail("cfg_ack stays high after cfg_req fell");
        break;
      end
    end
    cfg_idle = 1'b1;
  endtask

  task automatic cfg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    @(negedge cfg_clk);
    cfg_handshake(1'b1, address, data, answer_limit(address), unused);
  endtask

  task automatic cfg_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge cfg_clk);
    cfg_handshake(1'b0, address, 32'h0, answer_limit(address), data);
  endtask

  task automatic cfg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    cfg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic wait_commit_taken(input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    forever begin
      cfg_read(REG_COMMIT, data);
      if (data[0] === 1'b0) begin
        break;
      end
      polls = polls + 1;
      if (polls >= 60) begin
        fail($sformatf("%s: commit still pending after %0d reads (COMMIT %h)", what, polls, data));
        break;
      end
    end
  endtask

  // Read with other data on cfg_wdata and hold cfg_req as a write of it, which must leave the register unchanged
  task automatic read_with_data(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] data,
                                input string what);
    logic [31:0] value;
    @(negedge cfg_clk);
    cfg_late_edges = 3;
    cfg_late_data = data;
    cfg_handshake(1'b0, address, data, answer_limit(address), value);
    cfg_late_edges = 0;
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h with %h on cfg_wdata, expected %h", what, address, value, data,
                     expected));
    end
    cfg_expect(address, expected, {what, ", read again"});
  endtask

  task automatic expect_core_config(input int subband, input int rank, input int noise, input string what);
    cfg_expect(REG_CORE_SUBBAND, subband & 'hF, {what, ", CORE_SUBBAND_LOG2"});
    cfg_expect(REG_CORE_RANK, rank & 'h3FFF, {what, ", CORE_RANK_THRESHOLD"});
    cfg_expect(REG_CORE_NOISE, noise & 'h3FFF, {what, ", CORE_NOISE_LOG2"});
  endtask

  task automatic write_settings(input int subband, input int rank, input int noise);
    cfg_write(REG_SUBBAND, subband);
    cfg_write(REG_RANK, rank);
    cfg_write(REG_NOISE, noise);
  endtask

  task automatic commit_config(input int subband, input int rank, input int noise);
    note($sformatf("commit SUBBAND_LOG2 %0d RANK_THRESHOLD %h NOISE_LOG2 %h", subband, rank, noise));
    write_settings(subband, rank, noise);
    cfg_expect(REG_SUBBAND, subband & 'hF, "live SUBBAND_LOG2");
    cfg_expect(REG_RANK, rank & 'h3FFF, "live RANK_THRESHOLD");
    cfg_expect(REG_NOISE, noise & 'h3FFF, "live NOISE_LOG2");
    cfg_write(REG_COMMIT, 32'h1);
    wait_commit_taken("commit");
    expect_core_config(subband, rank, noise, "after commit");
    core_subband = subband;
    core_rank = rank;
    core_noise = noise;
  endtask

  task automatic check_counters(input int epoch, input string what);
    int segments;
    int errors;
    int matrices;
    int records;
    segments = 0;
    errors = 0;
    matrices = 0;
    records = 0;
    for (int s = 0; s < segment_count; s++) begin
      if (field(s, F_EPOCH) == epoch && !has_flag(s, SHORT_RESET)) begin
        errors = errors + field(s, F_ERRORS);
        if (has_flag(s, COMPLETE)) begin
          segments = segments + 1;
          matrices = matrices + field(s, F_TONES);
          records = records + field(s, F_RECORDS);
        end
      end
    end
    note($sformatf("%s: expect SEGMENTS %0d FRAMING_ERRORS %0d MATRICES %0d RECORDS %0d",
                   what, segments, errors, matrices, records));
    cfg_expect(REG_SEGMENTS, segments, {what, ", SEGMENTS"});
    cfg_expect(REG_FRAMING, errors, {what, ", FRAMING_ERRORS"});
    cfg_expect(REG_MATRICES, matrices, {what, ", MATRICES"});
    cfg_expect(REG_RECORDS, records, {what, ", RECORDS"});
  endtask

  // Estimator link driver

  // Drive one beat at the current negedge of clk
  task automatic drive_beat(input int beat);
    logic [191:0] entry;
    bit ready_before;
    entry = case_mem[beat_base + beat];
    ready_before = est_ready;
    est_data <= entry[127:0];
    est_start <= entry[128];
    est_last <= entry[129];
    est_one <= entry[130];
    if (est_valid !== 1'b1) begin
      est_valid <= 1'b1;
      check_ready_steady(ready_before);
    end
  endtask

  // est_ready must not follow est_valid within a cycle
  task automatic check_ready_steady(input logic ready_before);
    #(clk_period_ns / 8.0 * 1.0ns);
    if (rst_n === 1'b1 && core_reset_done && est_ready !== ready_before) begin
      fail($sformatf("est_ready changed from %b to %b when est_valid changed", ready_before, est_ready));
    end
  endtask

  task automatic link_idle();
    logic ready_before;
    @(negedge clk);
    ready_before = est_ready;
    est_start <= 1'b0;
    est_last <= 1'b0;
    est_one <= 1'b0;
    if (est_valid !== 1'b0) begin
      est_valid <= 1'b0;
      check_ready_steady(ready_before);
    end
  endtask

  // Wait for the offered beat to be taken, or for the driver to be stopped
  task automatic wait_taken(output bit taken);
    taken = 1'b0;
    forever begin
      @(posedge clk);
      driver_edges = driver_edges + 1;
      if (est_ready === 1'b1) begin
        taken = 1'b1;
        break;
      end
      if (driver_abort) begin
        break;
      end
    end
  endtask

  task automatic offer_beat(input int beat, output bit taken);
    if (gap_percent > 0) begin
      while (random_below(100) < gap_percent) begin
        link_idle();
      end
    end
    @(negedge clk);
    drive_beat(beat);
    wait_taken(taken);
  endtask

  task automatic send_beats(input int segment, input int first, input int count);
    bit taken;
    int base;
    base = field(segment, F_FIRST_BEAT);
    driver_segment = segment;
    for (int b = first; b < count; b++) begin
      offer_beat(base + b, taken);
      if (!taken) begin
        return;
      end
      driver_beats_done = b + 1;
    end
    segments_sent = segment + 1;
  endtask

  task automatic announce(input int segment);
    if (segment_count <= 40 || segment % 32 == 0 || field(segment, F_TONES) >= 64) begin
      note($sformatf("segment %0d: %0d tones, %0d beats, flags %h", segment, field(segment, F_TONES),
                     field(segment, F_BEATS), field(segment, F_FLAGS)));
    end
  endtask

  task automatic send_segment(input int segment, input bit auto_commit);
    if (has_flag(segment, HOLD_START) && start_allowed < segment) begin
      link_idle();
      while (start_allowed < segment) begin
        @(negedge clk);
      end
    end
    if (auto_commit && has_flag(segment, COMPLETE) &&
        (field(segment, F_SUBBAND) != core_subband || field(segment, F_RANK) != core_rank ||
         field(segment, F_NOISE) != core_noise)) begin
      link_idle();
      commit_config(field(segment, F_SUBBAND), field(segment, F_RANK), field(segment, F_NOISE));
    end
    announce(segment);
    driver_beats_done = 0;
    send_beats(segment, 0, field(segment, F_BEATS));
  endtask

  task automatic send_segments(input int first, input int last, input bit auto_commit);
    for (int s = first; s <= last; s++) begin
      send_segment(s, auto_commit);
    end
    link_idle();
  endtask

  task automatic wait_beats(input int segment, input int count);
    while (driver_segment < segment || (driver_segment == segment && driver_beats_done < count)) begin
      @(posedge clk);
    end
  endtask

  // Expected record windows

  function automatic int epoch_first_record(input int epoch);
    for (int s = 0; s < segment_count; s++) begin
      if (field(s, F_EPOCH) == epoch) begin
        return field(s, F_FIRST_RECORD);
      end
    end
    return record_count;
  endfunction

  // Segments cut by a short reset are checked by their own step
  function automatic int epoch_end_record(input int epoch);
    int last;
    last = epoch_first_record(epoch);
    for (int s = 0; s < segment_count; s++) begin
      if (field(s, F_EPOCH) == epoch && !has_flag(s, SHORT_RESET)) begin
        last = field(s, F_FIRST_RECORD) + field(s, F_RECORDS);
      end
    end
    return last;
  endfunction

  function automatic void request_epoch(input int epoch);
    epoch_first = epoch_first_record(epoch);
    epoch_end = epoch_end_record(epoch);
    epoch_request = 1'b1;
  endfunction

  task automatic wait_records_to(input int target, input string what);
    longint start;
    start = core_cycle;
    while (rec_next < target || word_phase != 0) begin
      @(posedge clk);
      if (core_cycle - start > 60000) begin
        fail($sformatf("%s: %0d of %0d records arrived", what, rec_next, target));
        break;
      end
    end
    note($sformatf("%s: records up to %0d checked", what, rec_next));
  endtask

  task automatic wait_records(input string what);
    wait_records_to(rec_end, what);
  endtask

  // Rate over a group, from the last record of its first segment to the last record of its last
  task automatic check_rate(input int group, input string what, input bit figure);
    int first;
    int last;
    int tones;
    real rate;
    first = -1;
    last = -1;
    tones = 0;
    for (int s = 0; s < segment_count; s++) begin
      if (field(s, F_GROUP) == group && has_flag(s, COMPLETE)) begin
        if (first < 0) begin
          first = s;
        end else begin
          tones = tones + field(s, F_TONES);
        end
        last = s;
      end
    end
    if (first < 0 || last == first) begin
      fail($sformatf("%s: group %0d has too few segments to measure", what, group));
      return;
    end
    rate = tones / ((record_time_ns[field(last, F_FIRST_RECORD) + field(last, F_RECORDS) - 1] -
                     record_time_ns[field(first, F_FIRST_RECORD) + field(first, F_RECORDS) - 1]) / 1000.0);
    note($sformatf("%s: %0d matrices after segment %0d, %0.1f matrices per us", what, tones, first, rate));
    if (figure) begin
      $display("FIGURE matrices_per_us %0.1f", rate);
    end
    if (rate < 100.0) begin
      fail($sformatf("%s: %0.1f matrices per us, below 100", what, rate));
    end
  endtask

  // Core reset helpers

  task automatic assert_core_reset();
    @(negedge clk);
    rst_n <= 1'b0;
  endtask

  task automatic wait_core_reset_seen();
    logic [31:0] data;
    int polls;
    polls = 0;
    forever begin
      cfg_read(REG_COMMIT, data);
      if (data[1] === 1'b1) begin
        break;
      end
      polls = polls + 1;
      if (polls >= 10) begin
        fail($sformatf("COMMIT bit 1 not set while the core is in reset (COMMIT %h)", data));
        break;
      end
    end
    core_reset_known = 1'b1;
  endtask

  task automatic wait_core_reset_gone();
    logic [31:0] data;
    int polls;
    polls = 0;
    core_reset_known = 1'b0;
    forever begin
      cfg_read(REG_CORE_SUBBAND, data);
      if (data !== IN_RESET) begin
        break;
      end
      polls = polls + 1;
      if (polls >= 10) begin
        fail("core registers still read 0x8000_0000 after the core reset ended");
        break;
      end
    end
  endtask

  // Tests

  // Throughput of random Rayleigh segments of mixed lengths
  task automatic test_workload();
    ready_mode = 0;
    send_segments(0, segment_count - 1, 1'b1);
    wait_records("workload");
    check_rate(1, "workload", 1'b1);
    check_counters(0, "workload");
  endtask

  // Rate of short segments back to back
  task automatic test_short();
    ready_mode = 0;
    send_segments(0, segment_count - 1, 1'b1);
    wait_records("short");
    check_rate(1, "1-tone segments", 1'b0);
    check_rate(2, "2-tone segments", 1'b0);
    check_rate(3, "16-tone segments", 1'b0);
    check_rate(4, "odd segments", 1'b0);
    check_counters(0, "short");
  endtask

  // Rate of long and short segments alternating
  task automatic test_mix();
    ready_mode = 0;
    send_segments(0, segment_count - 1, 1'b1);
    wait_records("mix");
    check_rate(1, "256 and 17 tones", 1'b0);
    check_rate(2, "256 and 1 tones", 1'b0);
    check_counters(0, "mix");
  endtask

  // Elements in every quadrant, full scale, rank deficiency and sorting
  task automatic test_quadrants();
    ready_mode = 2;
    send_segments(0, segment_count - 1, 1'b1);
    wait_records("quadrants");
    check_counters(0, "quadrants");
  endtask

  // Reset with scan_mode high, where the pins act directly
  task automatic scan_mode_reset();
    note("core reset in scan mode");
    @(negedge clk);
    scan_mode <= 1'b1;
    rst_n <= 1'b0;

    // Let the core's reset state cross into cfg_clk
    repeat (3) @(negedge cfg_clk);
    cfg_expect(REG_COMMIT, 32'h2, "COMMIT with rst_n low in scan mode");

    // Leave scan mode with rst_n still low, then release both resets as in functional mode
    @(negedge clk);
    scan_mode <= 1'b0;
    repeat (8) @(negedge clk);
    cfg_expect(REG_COMMIT, 32'h2, "COMMIT with rst_n low after scan mode");
    @(negedge cfg_clk);
    cfg_rst_n <= 1'b0;
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n <= 1'b1;
    repeat (2) @(negedge cfg_clk);
    @(negedge clk);
    rst_n <= 1'b1;
    wait_core_reset_gone();
    cfg_expect(REG_COMMIT, 0, "COMMIT after the resets that followed scan mode");
  endtask

  // Short core reset as a stalled report link restarts
  task automatic short_reset_trial(input int segment, input int delay);
    int first;
    int waited;
    first = field(segment, F_FIRST_RECORD);
    note($sformatf("segment %0d: short core reset %0d cycles after rpt_ready rises", segment, delay));

    // Hold the link until three records wait
    ready_mode = 3;
    rec_next = first;
    rec_end = first + 2;
    word_phase = 0;
    send_segment(segment, 1'b1);
    link_idle();
    waited = 0;
    while (rpt_valid !== 1'b1) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 2000) begin
        fail($sformatf("segment %0d: no record offered", segment));
        return;
      end
    end
    repeat (100) @(posedge clk);

    // Release the link and pulse rst_n low for two edges while the third record is averaged
    @(posedge clk);
    ready_mode = 0;
    repeat (delay) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    core_subband = DEFAULT_SUBBAND;
    core_rank = DEFAULT_RANK;
    core_noise = DEFAULT_NOISE;

    // Expect two records, then nothing
    repeat (100) @(posedge clk);
    if (rec_next != rec_end || word_phase != 0) begin
      fail($sformatf("segment %0d: %0d of 2 records taken before the short reset", segment, rec_next - first));
    end
    rec_next = rec_end;
    word_phase = 0;
    check_counters(-1, "after the short reset");
  endtask

  // Core reset in mid-segment and while records are sent
  task automatic test_core_reset();
    int cut;
    int after;
    int stray;
    int last;
    int delay;
    bit taken;
    logic [31:0] data;
    cut = -1;
    after = -1;
    last = -1;
    for (int s = 0; s < segment_count; s++) begin
      if (has_flag(s, RESET_INSIDE)) begin
        cut = s;
      end
      if (has_flag(s, RESET_AFTER)) begin
        after = s;
      end
      if (!has_flag(s, SHORT_RESET)) begin
        last = s;
      end
    end
    stray = after + 1;
    if (cut < 1 || after <= cut || !has_flag(stray, STRAY) || last == segment_count - 1) begin
      fail("core_reset case file has no reset plan");
      return;
    end

    scan_mode_reset();
    ready_mode = 0;
    send_segments(0, cut - 1, 1'b1);

    // Reset in mid-segment, with a read pending across it
    fork
      begin
        send_segment(cut, 1'b0);
      end
      begin
        wait_beats(cut, 16);
        cfg_expect(REG_SEGMENTS, cut, "before the core reset");
        cfg_expect(REG_CORE_SUBBAND, core_subband, "before the core reset");
        wait_beats(cut, field(cut, F_BEATS) / 2);
        note("core reset in mid-segment");
        request_epoch(field(cut, F_EPOCH) + 1);
        fork
          begin
            cfg_read(REG_SEGMENTS, data);
          end
          begin
            @(posedge cfg_req);
            assert_core_reset();
          end
        join
        if (data !== cut && data !== IN_RESET) begin
          fail($sformatf("SEGMENTS read across the core reset gave %h, expected %h or %h", data, cut, IN_RESET));
        end
        wait_core_reset_seen();
        cfg_expect(REG_SEGMENTS, IN_RESET, "SEGMENTS in core reset");
        cfg_expect(REG_MATRICES, IN_RESET, "MATRICES in core reset");
        cfg_expect(REG_CORE_SUBBAND, IN_RESET, "CORE_SUBBAND_LOG2 in core reset");
        cfg_expect(REG_COMMIT, 32'h2, "COMMIT in core reset");
        cfg_expect(REG_ID, ID_VALUE, "ID in core reset");
        driver_abort = 1'b1;
      end
    join
    core_subband = DEFAULT_SUBBAND;
    core_rank = DEFAULT_RANK;
    core_noise = DEFAULT_NOISE;

    // Release with a start beat in the first cycle
    @(negedge clk);
    rst_n <= 1'b1;
    driver_abort = 1'b0;
    core_reset_known = 1'b0;
    note("core reset released, start beat offered");
    fork
      begin
        announce(cut + 1);
        driver_beats_done = 0;
        drive_beat(field(cut + 1, F_FIRST_BEAT));
        wait_taken(taken);
        driver_segment = cut + 1;
        driver_beats_done = 1;
        send_beats(cut + 1, 1, field(cut + 1, F_BEATS));
        ready_mode = 1;
        for (int s = cut + 2; s <= after; s++) begin
          send_segment(s, 1'b1);
        end
        link_idle();
      end
      begin
        cfg_read(REG_CORE_SUBBAND, data);
        if (data !== IN_RESET && data !== DEFAULT_SUBBAND) begin
          fail($sformatf("CORE_SUBBAND_LOG2 right after the core reset reads %h", data));
        end
        wait_core_reset_gone();
        expect_core_config(DEFAULT_SUBBAND, DEFAULT_RANK, DEFAULT_NOISE, "after the core reset");
        cfg_read(REG_SEGMENTS, data);
        if (data !== 0 && !(data == 1 && segments_sent > cut + 1)) begin
          fail($sformatf("SEGMENTS after the core reset reads %h", data));
        end
        cfg_expect(REG_FRAMING, 0, "FRAMING_ERRORS after the core reset");
        cfg_expect(REG_COMMIT, 0, "COMMIT after the core reset");
      end
    join

    // Reset while records are being sent
    while (!(epoch_records >= 20 && word_phase == 1)) begin
      @(negedge clk);
    end
    note($sformatf("core reset after %0d records, inside a record", epoch_records));
    request_epoch(field(after, F_EPOCH) + 1);
    rst_n <= 1'b0;
    ready_mode = 0;
    wait_core_reset_seen();

    // Commit while the core is in reset
    write_settings(field(stray + 1, F_SUBBAND), field(stray + 1, F_RANK), field(stray + 1, F_NOISE));
    cfg_write(REG_COMMIT, 32'h1);
    cfg_expect(REG_COMMIT, 32'h3, "COMMIT pending in core reset");
    write_settings(6, 'h0123, 'h0456);
    cfg_write(REG_COMMIT, 32'h1);
    cfg_expect(REG_SUBBAND, 6, "live SUBBAND_LOG2 while pending");
    cfg_expect(REG_RANK, 'h0123, "live RANK_THRESHOLD while pending");
    cfg_expect(REG_NOISE, 'h0456, "live NOISE_LOG2 while pending");
    cfg_expect(REG_COMMIT, 32'h3, "COMMIT after a second commit in core reset");
    cfg_expect(REG_RECORDS, IN_RESET, "RECORDS in core reset");

    // Release and send stray beats at once
    @(negedge clk);
    rst_n <= 1'b1;
    core_reset_known = 1'b0;
    core_subband = DEFAULT_SUBBAND;
    core_rank = DEFAULT_RANK;
    core_noise = DEFAULT_NOISE;
    note("core reset released, stray beats offered");
    driver_beats_done = 0;
    drive_beat(field(stray, F_FIRST_BEAT));
    wait_taken(taken);
    driver_segment = stray;
    send_beats(stray, 1, field(stray, F_BEATS));
    link_idle();
    wait_core_reset_gone();
    wait_commit_taken("commit held through the core reset");
    expect_core_config(field(stray + 1, F_SUBBAND), field(stray + 1, F_RANK), field(stray + 1, F_NOISE),
                       "commit held through the core reset");
    core_subband = field(stray + 1, F_SUBBAND);
    core_rank = field(stray + 1, F_RANK);
    core_noise = field(stray + 1, F_NOISE);
    ready_mode = 2;
    send_segments(stray + 1, last, 1'b1);
    wait_records("after the second core reset");
    check_counters(field(stray, F_EPOCH), "after the second core reset");

    // Short resets around the cycle at which the third record leaves the averaging pipeline
    delay = 2;
    for (int s = last + 1; s < segment_count; s++) begin
      short_reset_trial(s, delay);
      delay = delay + 1;
    end
  endtask

  // Interrupt a request with a register-port reset
  task automatic cfg_reset_pulse(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 input int settle_edges);
    @(negedge cfg_clk);
    cfg_idle = 1'b0;
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    cfg_req <= 1'b1;
    repeat (settle_edges) @(negedge cfg_clk);
    cfg_rst_n <= 1'b0;
    repeat (3) @(negedge cfg_clk);
    cfg_req <= 1'b0;
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n <= 1'b1;
  endtask

  task automatic test_cfg_reset();
    int hold;
    logic [31:0] data;
    int sent_before;
    int steady_subband;
    int steady_rank;
    int steady_noise;
    hold = -1;
    for (int s = 0; s < segment_count; s++) begin
      if (hold < 0 && has_flag(s, HOLD_START)) begin
        hold = s;
      end
    end
    if (hold < 2) begin
      fail("cfg_reset case file has no held segment");
      return;
    end
    steady_subband = field(0, F_SUBBAND);
    steady_rank = field(0, F_RANK);
    steady_noise = field(0, F_NOISE);
    commit_config(steady_subband, steady_rank, steady_noise);
    ready_mode = 2;
    fork
      begin
        send_segments(0, segment_count - 1, 1'b0);
      end
      begin
        wait_beats(1, 4);

        // Reset during a commit of the values in force
        note("register-port reset during a commit");
        write_settings(steady_subband, steady_rank, steady_noise);
        cfg_reset_pulse(1'b1, REG_COMMIT, 32'h1, 1);
        cfg_handshake(1'b0, REG_ID, 32'h0, 5, data);
        if (data !== ID_VALUE) begin
          fail($sformatf("ID read in the first cycle after the register-port reset gave %h", data));
        end
        cfg_expect(REG_SUBBAND, DEFAULT_SUBBAND, "SUBBAND_LOG2 after the register-port reset");
        cfg_expect(REG_RANK, DEFAULT_RANK, "RANK_THRESHOLD after the register-port reset");
        cfg_expect(REG_NOISE, DEFAULT_NOISE, "NOISE_LOG2 after the register-port reset");
        cfg_expect(REG_COMMIT, 0, "COMMIT after the register-port reset");
        expect_core_config(steady_subband, steady_rank, steady_noise, "core settings after the register-port reset");

        // Reset during a core-register read
        note("register-port reset during a core-register read");
        sent_before = segments_sent;
        cfg_reset_pulse(1'b0, REG_SEGMENTS, 32'h0, 1);
        cfg_handshake(1'b0, REG_SEGMENTS, 32'h0, 14, data);
        if (data < sent_before || data > segments_sent) begin
          fail($sformatf("SEGMENTS read in the first cycle after the register-port reset gave %0d, sent %0d to %0d",
                         data, sent_before, segments_sent));
        end

        // Reset during a write
        note("register-port reset during a write");
        cfg_reset_pulse(1'b1, REG_RANK, 32'h1234, 0);
        cfg_handshake(1'b1, REG_SUBBAND, 32'h7, 5, data);
        cfg_expect(REG_SUBBAND, 7, "SUBBAND_LOG2 written in the first cycle after the register-port reset");
        cfg_expect(REG_RANK, DEFAULT_RANK, "RANK_THRESHOLD after an interrupted write");

        // Reset during a commit of new values
        wait_beats(hold - 1, 1);
        note("register-port reset during a commit of new values");
        write_settings(6, 'h0777, 'h0333);
        cfg_reset_pulse(1'b1, REG_COMMIT, 32'h1, 0);
        cfg_handshake(1'b0, REG_COMMIT, 32'h0, 5, data);
        if (data !== 0) begin
          fail($sformatf("COMMIT read in the first cycle after the register-port reset gave %h", data));
        end
        cfg_read(REG_CORE_SUBBAND, data);
        if (data == 6) begin
          note("interrupted commit was taken");
          expect_core_config(6, 'h0777, 'h0333, "core settings after an interrupted commit");
        end else begin
          note("interrupted commit was abandoned");
          expect_core_config(steady_subband, steady_rank, steady_noise, "core settings after an interrupted commit");
        end

        // Commit in the first cycle after a reset that interrupted a commit
        note("commit in the first cycle after a register-port reset during a commit");
        write_settings(5, 'h0555, 'h0444);
        cfg_reset_pulse(1'b1, REG_COMMIT, 32'h1, 0);
        cfg_handshake(1'b1, REG_COMMIT, 32'h1, 5, data);
        wait_commit_taken("commit after the register-port reset");
        expect_core_config(DEFAULT_SUBBAND, DEFAULT_RANK, DEFAULT_NOISE, "commit of reset values after the register-port reset");

        // Stop clk once the core has taken a commit, so its acknowledge stays high through a register-port reset
        note("commit after a register-port reset while clk is stopped");
        write_settings(3, 'h0A5A, 'h05A5);
        fork
          begin
            cfg_reset_pulse(1'b1, REG_COMMIT, 32'h1, 1);
          end
          begin
            @(posedge cfg_ack);
            #(4ns);
            stop_core_clock();
          end
        join

        // The commit must wait for clk, so it has no three-edge limit here
        fork
          begin
            cfg_handshake(1'b1, REG_COMMIT, 32'h1, 30, data);
          end
          begin
            repeat (8) @(negedge cfg_clk);
            start_core_clock();
          end
        join
        wait_commit_taken("commit while clk was stopped");
        expect_core_config(DEFAULT_SUBBAND, DEFAULT_RANK, DEFAULT_NOISE, "commit of reset values while clk was stopped");
        commit_config(field(hold, F_SUBBAND), field(hold, F_RANK), field(hold, F_NOISE));
        start_allowed = hold;
      end
    join
    wait_records("cfg_reset");
    check_counters(0, "cfg_reset");
  endtask

  // Setting writes and commits in mid-segment
  task automatic test_config();
    gap_percent = 10;
    ready_mode = 2;
    fork
      begin
        send_segments(0, segment_count - 1, 1'b1);
      end
      begin
        // Commit in mid-segment
        wait_beats(1, field(1, F_BEATS) / 4);
        commit_config(field(2, F_SUBBAND), field(2, F_RANK), field(2, F_NOISE));
        start_allowed = 2;

        // Setting writes without a commit
        wait_beats(2, field(2, F_BEATS) / 4);
        note("setting writes without a commit");
        write_settings(field(4, F_SUBBAND), field(4, F_RANK), field(4, F_NOISE));
        expect_core_config(field(2, F_SUBBAND), field(2, F_RANK), field(2, F_NOISE), "before the commit");
        start_allowed = 3;

        // Commit of values written earlier
        wait_beats(3, field(3, F_BEATS) / 4);
        note("commit of the written settings");
        cfg_write(REG_COMMIT, 32'h1);
        wait_commit_taken("commit of earlier writes");
        expect_core_config(field(4, F_SUBBAND), field(4, F_RANK), field(4, F_NOISE), "after the commit");
        core_subband = field(4, F_SUBBAND);
        core_rank = field(4, F_RANK);
        core_noise = field(4, F_NOISE);
        start_allowed = 4;

        // Back-to-back commits, then writes while a commit is pending
        wait_beats(4, field(4, F_BEATS) / 4);
        commit_config(1, 'h0300, 'h0100);
        commit_config(3, 'h1000, 'h1800);
        note("setting writes right after a commit");
        write_settings(7, 'h0100, 'h2000);
        cfg_write(REG_COMMIT, 32'h1);
        write_settings(9, 'h0ABC, 'h0123);
        wait_commit_taken("commit followed by writes");
        expect_core_config(7, 'h0100, 'h2000, "commit followed by writes");
        cfg_expect(REG_SUBBAND, 9, "live SUBBAND_LOG2 after writes");
        cfg_expect(REG_RANK, 'h0ABC, "live RANK_THRESHOLD after writes");
        cfg_expect(REG_NOISE, 'h0123, "live NOISE_LOG2 after writes");

        // Commit as soon as the previous one is no longer pending
        note("commit right after the pending bit clears");
        cfg_write(REG_COMMIT, 32'h1);
        write_settings(field(5, F_SUBBAND), field(5, F_RANK), field(5, F_NOISE));
        wait_commit_taken("second of two commits");
        cfg_write(REG_COMMIT, 32'h1);
        wait_commit_taken("commit right after another");
        expect_core_config(field(5, F_SUBBAND), field(5, F_RANK), field(5, F_NOISE), "commit right after another");
        core_subband = field(5, F_SUBBAND);
        core_rank = field(5, F_RANK);
        core_noise = field(5, F_NOISE);
        start_allowed = 5;
      end
    join
    wait_records("config");
    check_counters(0, "config");
  endtask

  // Report back-pressure
  task automatic test_stalls();
    int first_full;
    first_full = -1;
    for (int s = 0; s < segment_count; s++) begin
      if (first_full < 0 && field(s, F_GROUP) == 2) begin
        first_full = s;
      end
    end
    if (first_full < 1) begin
      fail("stalls case file has no second group");
      return;
    end

    // Single-cycle and random gaps in rpt_ready
    gap_percent = 20;
    ready_mode = 2;
    fork
      begin
        send_segments(0, first_full - 1, 1'b1);
      end
      begin
        wait_beats(first_full / 2, 1);
        ready_mode = 1;
      end
    join
    wait_records_to(field(first_full, F_FIRST_RECORD), "rpt_ready gaps");

    // Hold rpt_ready low until the result store and the buffer are full
    gap_percent = 0;
    ready_mode = 3;
    commit_config(field(first_full, F_SUBBAND), field(first_full, F_RANK), field(first_full, F_NOISE));
    fork
      begin
        send_segments(first_full, segment_count - 1, 1'b1);
      end
      begin
        while (ready_low_run < 300 && segments_sent < segment_count) begin
          @(posedge clk);
        end
        if (segments_sent >= segment_count) begin
          fail("every beat was taken while rpt_ready was held low");
        end
        note($sformatf("est_ready low for 300 cycles after %0d beats; rpt_ready released", beats_taken));
        ready_mode = 1;
      end
    join
    wait_records("rpt_ready held low");
    check_counters(0, "stalls");
  endtask

  // Framing errors, each followed by a good segment
  task automatic test_framing();
    int errors;
    int segments;
    longint first_edge;
    ready_mode = 0;
    errors = 0;
    segments = 0;
    for (int s = 0; s < segment_count; s++) begin
      errors = errors + field(s, F_ERRORS);
      if (has_flag(s, COMPLETE)) begin
        segments = segments + 1;
        send_segment(s, 1'b1);
        link_idle();
        wait_records_to(field(s, F_FIRST_RECORD) + field(s, F_RECORDS), $sformatf("segment %0d", s));
        if (s > 0 && !has_flag(s - 1, COMPLETE)) begin
          cfg_expect(REG_FRAMING, errors, $sformatf("FRAMING_ERRORS after segment %0d", s));
          cfg_expect(REG_SEGMENTS, segments, $sformatf("SEGMENTS after segment %0d", s));
        end
      end else begin
        // Dropped and faulty beats find an empty buffer, so each is taken in its own cycle
        first_edge = driver_edges;
        send_segment(s, 1'b0);
        if (driver_edges - first_edge != field(s, F_BEATS)) begin
          fail($sformatf("segment %0d: %0d beats took %0d cycles", s, field(s, F_BEATS), driver_edges - first_edge));
        end
      end
    end
    link_idle();
    check_counters(0, "framing");
  endtask

  // Register map
  task automatic test_regs();
    logic [11:0] unmapped [0:9];
    logic [11:0] read_only [0:7];
    unmapped = '{12'h014, 12'h018, 12'h0FC, 12'h11C, 12'h120, 12'h1FC, 12'h200, 12'h410, 12'h800, 12'hFFC};
    read_only = '{REG_ID, REG_CORE_SUBBAND, REG_CORE_RANK, REG_CORE_NOISE, REG_SEGMENTS, REG_FRAMING,
                  REG_MATRICES, REG_RECORDS};

    // Reset values
    note("reset values");
    cfg_expect(REG_ID, ID_VALUE, "ID");
    cfg_expect(REG_SUBBAND, DEFAULT_SUBBAND, "SUBBAND_LOG2 reset");
    cfg_expect(REG_RANK, DEFAULT_RANK, "RANK_THRESHOLD reset");
    cfg_expect(REG_NOISE, DEFAULT_NOISE, "NOISE_LOG2 reset");
    cfg_expect(REG_COMMIT, 0, "COMMIT reset");
    expect_core_config(DEFAULT_SUBBAND, DEFAULT_RANK, DEFAULT_NOISE, "reset");
    check_counters(-1, "reset");

    // Read and write
    note("read and write");
    cfg_write(REG_SUBBAND, 32'hFFFF_FFFF);
    cfg_expect(REG_SUBBAND, 32'hF, "SUBBAND_LOG2 all ones");
    cfg_write(REG_SUBBAND, 32'h5A5A_5A55);
    cfg_expect(REG_SUBBAND, 32'h5, "SUBBAND_LOG2 pattern");
    cfg_write(REG_RANK, 32'hFFFF_FFFF);
    cfg_expect(REG_RANK, 32'h3FFF, "RANK_THRESHOLD all ones");
    cfg_write(REG_RANK, 32'hA5A5_2AAA);
    cfg_expect(REG_RANK, 32'h2AAA, "RANK_THRESHOLD pattern");
    cfg_write(REG_NOISE, 32'hFFFF_FFFF);
    cfg_expect(REG_NOISE, 32'h3FFF, "NOISE_LOG2 all ones");
    cfg_write(REG_NOISE, 32'h5A5A_1555);
    cfg_expect(REG_NOISE, 32'h1555, "NOISE_LOG2 pattern");
    cfg_write(REG_RANK, 32'h0);
    cfg_expect(REG_RANK, 32'h0, "RANK_THRESHOLD zero");
    cfg_late_edges = 3;
    cfg_late_data = 32'h0000_1555;
    cfg_write(REG_RANK, 32'h2AAA);
    cfg_late_edges = 0;
    cfg_expect(REG_RANK, 32'h2AAA, "RANK_THRESHOLD after a write held with other data");

    // Reads with write data
    note("reads with write data on the port");
    read_with_data(REG_SUBBAND, 32'h5, 32'hFFFF_FFFA, "SUBBAND_LOG2");
    read_with_data(REG_RANK, 32'h2AAA, 32'hFFFF_D555, "RANK_THRESHOLD");
    read_with_data(REG_NOISE, 32'h1555, 32'hFFFF_EAAA, "NOISE_LOG2");
    read_with_data(REG_COMMIT, 32'h0, 32'hFFFF_FFFF, "COMMIT");
    expect_core_config(DEFAULT_SUBBAND, DEFAULT_RANK, DEFAULT_NOISE, "after reads with write data");

    // Byte address bits 1:0
    note("byte address bits");
    cfg_write(REG_SUBBAND + 12'h2, 32'hA);
    cfg_expect(REG_SUBBAND, 32'hA, "write to 0x006");
    cfg_expect(REG_SUBBAND + 12'h3, 32'hA, "read of 0x007");
    cfg_expect(REG_ID + 12'h1, ID_VALUE, "read of 0x001");
    cfg_expect(REG_CORE_NOISE + 12'h3, DEFAULT_NOISE, "read of 0x10B");

    // Writes that must not commit
    note("writes to COMMIT without bit 0");
    cfg_write(REG_COMMIT, 32'hFFFF_FFFE);
    cfg_expect(REG_COMMIT, 0, "COMMIT after a write without bit 0");
    expect_core_config(DEFAULT_SUBBAND, DEFAULT_RANK, DEFAULT_NOISE, "after a write without bit 0");

    // Read-only registers
    note("read-only registers");
    foreach (read_only[i]) begin
      cfg_write(read_only[i], 32'hFFFF_FFFF);
    end
    cfg_expect(REG_ID, ID_VALUE, "ID after a write");
    expect_core_config(DEFAULT_SUBBAND, DEFAULT_RANK, DEFAULT_NOISE, "after read-only writes");
    check_counters(-1, "after read-only writes");

    // Unmapped addresses
    note("unmapped addresses");
    foreach (unmapped[i]) begin
      cfg_write(unmapped[i], 32'hFFFF_FFFF);
      cfg_expect(unmapped[i], 0, "unmapped address");
    end
    cfg_expect(REG_ID, ID_VALUE, "ID after unmapped writes");
    cfg_expect(REG_SUBBAND, 32'hA, "SUBBAND_LOG2 after unmapped writes");
    cfg_expect(REG_RANK, 32'h2AAA, "RANK_THRESHOLD after unmapped writes");
    cfg_expect(REG_NOISE, 32'h1555, "NOISE_LOG2 after unmapped writes");
    cfg_expect(REG_COMMIT, 0, "COMMIT after unmapped writes");
    expect_core_config(DEFAULT_SUBBAND, DEFAULT_RANK, DEFAULT_NOISE, "after unmapped writes");

    // Commit and traffic
    note("commit and traffic");
    cfg_write(REG_COMMIT, 32'h1);
    wait_commit_taken("commit of the register test values");
    expect_core_config('hA, 'h2AAA, 'h1555, "after commit");
    core_subband = 'hA;
    core_rank = 'h2AAA;
    core_noise = 'h1555;
    ready_mode = 0;
    send_segments(0, segment_count - 1, 1'b1);
    wait_records("regs");
    check_counters(0, "regs");
  endtask

  // Every subband size with extreme thresholds, gaps on both links
  task automatic test_subbands();
    gap_percent = 15;
    ready_mode = 1;
    send_segments(0, segment_count - 1, 1'b1);
    wait_records("subbands");
    check_counters(0, "subbands");
  endtask

  // Overall time limit
  task automatic run_watchdog();
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog: test not finished after %0d cycles", WATCHDOG_CYCLES));
    $fatal(1, "watchdog");
  endtask

  task automatic load_case();
    string path;
    logic [191:0] header;
    path = {"tests/cases/", test_name, ".hex"};
    $readmemh(path, case_mem);
    header = case_mem[0];
    if (header[15:0] !== CASE_MAGIC[15:0]) begin
      fail($sformatf("case file %s is missing or unreadable", path));
      $fatal(1, "no case file");
    end
    segment_count = int'(header[31:16]);
    record_count = int'(header[47:32]);
    beat_count = int'(header[63:48]);
    segment_base = int'(header[79:64]);
    record_base = int'(header[95:80]);
    beat_base = int'(header[111:96]);
    if (record_count > MAX_RECORDS) begin
      fail($sformatf("case file %s has %0d records, more than %0d", path, record_count, MAX_RECORDS));
      $fatal(1, "case file too large");
    end
    note($sformatf("case %s: %0d segments, %0d records, %0d beats", path, segment_count, record_count,
                   beat_count));
  endtask

  initial begin : main
    // Read the run options
    error_count = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test given");
      $fatal(1, "no test");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.709;
      note("no +period_ns given, using 0.709 ns");
    end
    random_state = 32'h9E37_79B9 ^ seed;
    void'(random_next());

    // Set every bench variable before the first edge
    clk = 1'b0;
    clk_stopped = 1'b0;
    cfg_clk = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    est_valid = 1'b0;
    est_start = 1'b0;
    est_last = 1'b0;
    est_one = 1'b0;
    est_data = '0;
    rpt_ready = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    core_low_run = 0;
    core_high_run = 0;
    core_last_low_run = 0;
    core_reset_done = 1'b0;
    est_window = 1'b0;
    rpt_window = 1'b0;
    est_window_reported = 1'b0;
    rpt_window_reported = 1'b0;
    core_cycle = 0;
    gap_percent = 0;
    driver_abort = 1'b0;
    driver_segment = -1;
    driver_beats_done = 0;
    segments_sent = 0;
    start_allowed = -1;
    driver_edges = 0;
    beats_taken = 0;
    ready_low_run = 0;
    ready_mode = 3;
    word_phase = 0;
    epoch_records = 0;
    epoch_request = 1'b0;
    epoch_first = 0;
    epoch_end = 0;
    rpt_hold = 1'b0;
    rpt_hold_data = '0;
    rpt_hold_last = 1'b0;
    cfg_low_run = 0;
    cfg_high_run = 0;
    cfg_last_low_run = 0;
    cfg_reset_done = 1'b0;
    cfg_window = 1'b0;
    cfg_window_reported = 1'b0;
    cfg_idle = 1'b0;
    cfg_late_edges = 0;
    cfg_late_data = '0;
    core_reset_known = 1'b0;
    core_subband = DEFAULT_SUBBAND;
    core_rank = DEFAULT_RANK;
    core_noise = DEFAULT_NOISE;
    for (int r = 0; r < MAX_RECORDS; r++) begin
      record_time_ns[r] = 0.0;
    end

    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns));
    load_case();
    rec_next = epoch_first_record(0);
    rec_end = epoch_end_record(0);

    // Start clocks and leave reset
    fork
      run_core_clock();
      run_cfg_clock();
      run_watchdog();
    join_none
    repeat (3) @(negedge cfg_clk);
    cfg_rst_n <= 1'b1;
    repeat (2) @(negedge cfg_clk);
    @(negedge clk);
    rst_n <= 1'b1;
    cfg_idle = 1'b1;
    repeat (10) @(negedge clk);
    note("reset released");

    case (test_name)
      "workload": test_workload();
      "short": test_short();
      "mix": test_mix();
      "quadrants": test_quadrants();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "config": test_config();
      "stalls": test_stalls();
      "framing": test_framing();
      "regs": test_regs();
      "subbands": test_subbands();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Nothing more may arrive
    repeat (50) @(negedge clk);
    if (rec_next != rec_end || word_phase != 0) begin
      fail($sformatf("records %0d of %0d at the end", rec_next, rec_end));
    end
    note($sformatf("%0d beats taken, %0d records checked, %0d errors", beats_taken, rec_next, error_count));
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
      $fatal(1, "bench failed");
    end
  end

endmodule
