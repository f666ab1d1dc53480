// Rotation array testbench
module tb_rotation_array;
  import paola_schedule_pkg::*;

  localparam int MAX_VECTORS = 4096;
  localparam int MAX_WINDOWS = 8192;
  localparam int RESET_CYCLES = 3;

  // Window codes of +windows: leave the window empty, issue the next matrix, or reset in mid-traffic
  localparam logic [3:0] WINDOW_EMPTY = 4'h0;
  localparam logic [3:0] WINDOW_MATRIX = 4'h1;
  localparam logic [3:0] WINDOW_RESET = 4'h2;
  localparam logic [3:0] WINDOW_END = 4'hF;

  logic         clk;
  logic         rst;
  logic         scan_en;
  logic         issue_slot;
  logic         mat_valid;
  logic [511:0] mat_data;
  logic         res_valid;
  logic [71:0]  res_sigma;

  logic [511:0] matrices [MAX_VECTORS];
  logic [71:0]  expected [MAX_VECTORS];
  int           count;
  int           cycle;
  int           sent;
  int           received;
  string        windows_file;
  int           passed;
  int           failed;
  int           slots_seen;
  int           idle_until;
  int           issue_cycle [$];
  int           issue_vector [$];
  logic [15:0]  lfsr;
  logic [3:0]   window_code [MAX_WINDOWS];
  bit           use_windows;
  int           window;
  int           windows;
  int           dropped;
  int           reset_left;

  rotation_array u_array (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .issue_slot (issue_slot),
    .mat_valid  (mat_valid),
    .mat_data   (mat_data),
    .res_valid  (res_valid),
    .res_sigma  (res_sigma)
  );

  // Clock
  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Load vectors
  initial begin
    int fd;
    fd = $fopen("vectors.count", "r");
    if (fd == 0) begin
      $fatal(1, "vectors.count not found");
    end
    void'($fscanf(fd, "%d", count));
    $fclose(fd);
    $readmemh("matrices.hex", matrices);
    $readmemh("sigma.hex", expected);
    $display("loaded %0d vectors, II %0d, ARRAY_LATENCY %0d, %0d rotators", count, II, ARRAY_LATENCY, ROTATORS);
    for (int w = 0; w < MAX_WINDOWS; w++) begin
      window_code[w] = WINDOW_END;
    end
    windows = 0;
    use_windows = 1'b0;
    if ($value$plusargs("windows=%s", windows_file)) begin
      use_windows = 1'b1;
      $readmemh(windows_file, window_code);
      while (windows < MAX_WINDOWS && window_code[windows] != WINDOW_END) begin
        windows = windows + 1;
      end
      $display("window pattern %s: %0d windows, then back to back", windows_file, windows);
    end
  end

  // Reset
  initial begin
    cycle = 0;
    sent = 0;
    received = 0;
    passed = 0;
    failed = 0;
    slots_seen = 0;
    idle_until = 0;
    window = 0;
    dropped = 0;
    reset_left = 0;
    lfsr = 16'hACE1;
    scan_en = 1'b0;
    rst = 1'b1;
    mat_valid = 1'b0;
    mat_data = '0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
  end

  // Drive matrices: back to back for the first half, then with random gaps and one long pause. With
  // +windows, follow the pattern window by window instead, then go on back to back.
  always @(negedge clk) begin
    mat_valid <= 1'b0;
    if (reset_left > 0) begin
      // Drop the matrices in flight once the reset is seen, and release it after RESET_CYCLES cycles
      if (rst && issue_cycle.size() > 0) begin
        dropped = dropped + issue_cycle.size();
        issue_cycle.delete();
        issue_vector.delete();
      end
      reset_left = reset_left - 1;
      if (reset_left == 0) begin
        rst <= 1'b0;
      end
    end else if (!rst && issue_slot && use_windows) begin
      logic [3:0] code;
      code = window < MAX_WINDOWS ? window_code[window] : WINDOW_END;
      window = window + 1;
      if (code == WINDOW_RESET) begin
        $display("cycle %0d: reset with %0d matrices in flight", cycle, issue_cycle.size());
        rst <= 1'b1;
        reset_left = RESET_CYCLES;
      end else if (sent < count && (code == WINDOW_MATRIX || code == WINDOW_END)) begin
        mat_valid <= 1'b1;
        mat_data <= matrices[sent];
        issue_cycle.push_back(cycle);
        issue_vector.push_back(sent);
        sent = sent + 1;
      end
    end else if (!rst && issue_slot) begin
      slots_seen = slots_seen + 1;
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      if (sent == count / 2 && idle_until == 0) begin
        idle_until = cycle + ARRAY_LATENCY + 40;
        $display("cycle %0d: pause after %0d matrices", cycle, sent);
      end
      if (sent < count && cycle >= idle_until && (sent < count / 2 || lfsr[1:0] != 2'b00)) begin
        mat_valid <= 1'b1;
        mat_data <= matrices[sent];
        issue_cycle.push_back(cycle);
        issue_vector.push_back(sent);
        sent = sent + 1;
      end
    end
  end

  // Check results
  always @(negedge clk) begin
    if (!rst && res_valid) begin
      if (issue_cycle.size() == 0) begin
        $display("FAIL cycle %0d: result without a matrix", cycle);
        failed = failed + 1;
      end else begin
        int start;
        int index;
        start = issue_cycle.pop_front();
        index = issue_vector.pop_front();
        if (cycle - start != ARRAY_LATENCY) begin
          $display("FAIL vector %0d: latency %0d", index, cycle - start);
          failed = failed + 1;
        end else if (res_sigma !== expected[index]) begin
          $display("FAIL vector %0d: got %h expected %h", index, res_sigma, expected[index]);
          failed = failed + 1;
        end else begin
          passed = passed + 1;
        end
        received = received + 1;
        if (received % 50 == 0) begin
          $display("cycle %0d: %0d results checked", cycle, received);
        end
      end
    end
  end

`ifdef HOLD_COUNT
  // Count the level cycles that the hold gates keep shut while the array is busy, also weighted by flops
  localparam int CODE_BITS = $clog2(FOLLOW_TAPS + 1);

  longint busy_levels;
  longint held_levels;
  longint busy_flops;
  longint held_flops;

  initial begin
    busy_levels = 0;
    held_levels = 0;
    busy_flops = 0;
    held_flops = 0;
  end

  for (genvar r = 0; r < ROTATORS; r++) begin : g_count
    localparam int LEVELS = OPERATION_LATENCY
        + ((CHAIN_X_DEPTH[r] > CHAIN_Y_DEPTH[r]) ? CHAIN_X_DEPTH[r] : CHAIN_Y_DEPTH[r]);

    // Flops of a level: operands and quadrants, or a stage, with a code and a mode bit, then the chains
    function automatic int level_flops(int j);
      if (j == 0) begin
        return 39 + CODE_BITS + 1;
      end else if (j <= N) begin
        return 36 + CODE_BITS + 1;
      end else if (j == N + 1) begin
        return 36;
      end
      return 18 * (int'(CHAIN_X_DEPTH[r] >= j - N - 1) + int'(CHAIN_Y_DEPTH[r] >= j - N - 1));
    endfunction

    always @(posedge clk) begin
      if (!rst && u_array.busy) begin
        for (int j = 0; j < LEVELS; j++) begin
          busy_levels = busy_levels + 1;
          busy_flops = busy_flops + level_flops(j);
          if (!u_array.g_rotator[r].g_hold.level_valid[j]) begin
            held_levels = held_levels + 1;
            held_flops = held_flops + level_flops(j);
          end
        end
      end
    end
  end

  final begin
    $display("hold: %0d of %0d busy level cycles held (%.1f%%), %.1f%% weighted by flops", held_levels, busy_levels,
             100.0 * held_levels / busy_levels, 100.0 * held_flops / busy_flops);
  end
`endif

  // Finish
  always @(negedge clk) begin
    if (!rst && count > 0 && sent == count && received + dropped == count) begin
      if (dropped > 0) begin
        $display("%0d dropped by resets in mid-traffic", dropped);
      end
      $display("%0d passed, %0d failed", passed, failed);
      if (failed > 0) begin
        $error("rotation array results differ from the model");
      end
      $finish;
    end
    if (cycle > 2000 + (count + windows + 50) * II * 2 + ARRAY_LATENCY) begin
      $display("%0d passed, %0d failed", passed, count - dropped - passed);
      $error("time-out with %0d of %0d results", received, count);
      $finish;
    end
  end

endmodule
