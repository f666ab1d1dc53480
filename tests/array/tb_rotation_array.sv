// Rotation array testbench
module tb_rotation_array;
  import paola_schedule_pkg::*;

  localparam int MAX_VECTORS = 4096;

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
  int           passed;
  int           failed;
  int           slots_seen;
  int           idle_until;
  int           issue_cycle [$];
  int           issue_vector [$];
  logic [15:0]  lfsr;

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
    lfsr = 16'hACE1;
    scan_en = 1'b0;
    rst = 1'b1;
    mat_valid = 1'b0;
    mat_data = '0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
  end

  // Drive matrices: back to back for the first half, then with random gaps and one long pause
  always @(negedge clk) begin
    mat_valid <= 1'b0;
    if (!rst && issue_slot) begin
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

  // Finish
  always @(negedge clk) begin
    if (!rst && count > 0 && received == count) begin
      $display("%0d passed, %0d failed", passed, failed);
      if (failed > 0) begin
        $error("rotation array results differ from the model");
      end
      $finish;
    end
    if (cycle > 2000 + (count + 50) * II * 2 + ARRAY_LATENCY) begin
      $display("%0d passed, %0d failed", passed, count - passed);
      $error("time-out with %0d of %0d results", received, count);
      $finish;
    end
  end

endmodule
