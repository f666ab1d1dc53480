// Four-state reset testbench
`timescale 1ns/1ps

module xstate_tb;

  localparam realtime PERIOD = 0.709;
  localparam int IDLE_CYCLES = 400;

  logic         clk = 0;
  logic         rst_n = 1;
  logic         est_valid = 0;
  logic         est_ready;
  logic         est_start = 0;
  logic         est_last = 0;
  logic         est_one = 0;
  logic [127:0] est_data = '0;
  logic         rpt_valid;
  logic         rpt_last;
  logic [63:0]  rpt_data;
  logic         cfg_clk = 0;
  logic         cfg_rst_n = 1;
  logic         cfg_req = 0;
  logic         cfg_we = 0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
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
    .rpt_ready (1'b1),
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
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;
  initial begin
    #1.3;
    forever #5 cfg_clk = ~cfg_clk;
  end

  // Watch the control outputs once each reset has acted
  // The core's outputs are known two synchronizer edges and two more after rst_n falls, and cfg_ack
  // after the same count of cfg_clk edges.
  bit core_watched = 0;
  bit cfg_watched = 0;
  int unknowns = 0;
  int core_samples = 0;
  int cfg_samples = 0;
  bit started_unknown = 0;
  int records = 0;

  always @(negedge clk) begin
    if (!core_watched && $isunknown({est_ready, rpt_valid, rpt_last, cfg_ack})) begin
      started_unknown = 1;
    end
    if (core_watched) begin
      core_samples++;
      if (rpt_valid === 1'b1 && rpt_last === 1'b1) records++;
      if ($isunknown({est_ready, rpt_valid, rpt_last})) begin
        if (unknowns < 10) begin
          $display("%0t ns: unknown core output est_ready=%b rpt_valid=%b rpt_last=%b", $realtime, est_ready,
                   rpt_valid, rpt_last);
        end
        unknowns++;
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_watched) begin
      cfg_samples++;
      if ($isunknown(cfg_ack)) begin
        if (unknowns < 10) $display("%0t ns: unknown cfg_ack", $realtime);
        unknowns++;
      end
    end
  end

  // Send one beat and wait until it is taken
  // est_ready is read between the edges, where it holds the value that the next edge acts on.
  task automatic send_beat(bit start, bit last, bit one);
    @(negedge clk);
    est_valid = 1;
    est_start = start;
    est_last = last;
    est_one = one;
    for (int word = 0; word < 4; word++) begin
      est_data[32 * word +: 32] = $urandom;
    end
    for (int wait_cycles = 0; est_ready !== 1'b1; wait_cycles++) begin
      if (wait_cycles == 2000) begin
        $error("XSTATE FAIL: est_ready stayed low or unknown for 2000 cycles");
        $finish;
      end
      @(negedge clk);
    end
    @(posedge clk);
    #0.1;
    est_valid = 0;
    est_start = 0;
    est_last = 0;
    est_one = 0;
  endtask

  // Send a segment as eight position-pair runs
  task automatic send_segment(int tones);
    int beats;
    beats = (tones + 1) / 2;
    for (int pair = 0; pair < 8; pair++) begin
      for (int beat = 0; beat < beats; beat++) begin
        send_beat(pair == 0 && beat == 0, beat == beats - 1, beat == beats - 1 && tones % 2 == 1);
      end
    end
  endtask

  // Wait a bounded time for cfg_ack
  task automatic wait_for_ack(logic level);
    for (int edges = 0; edges < 50; edges++) begin
      @(posedge cfg_clk);
      if (cfg_ack === level) return;
    end
    $error("XSTATE FAIL: cfg_ack did not reach %b in 50 cfg_clk edges", level);
    $finish;
  endtask

  // Make one register access
  task automatic access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(posedge cfg_clk);
    cfg_req <= 1;
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    wait_for_ack(1'b1);
    read_data = cfg_rdata;
    cfg_req <= 0;
    wait_for_ack(1'b0);
  endtask

  initial begin
    logic [31:0] read_data;

    // Assert both resets from the unknown start
    $display("Asserting rst_n and cfg_rst_n");
    @(posedge clk);
    rst_n <= 0;
    cfg_rst_n <= 0;
    repeat (4) @(posedge clk);
    core_watched = 1;
    repeat (4) @(posedge cfg_clk);
    cfg_watched = 1;

    // Release them
    repeat (2) @(posedge cfg_clk);
    $display("Releasing the resets");
    rst_n <= 1;
    cfg_rst_n <= 1;

    // Stay idle
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("Idle for %0d cycles", IDLE_CYCLES);

    // Send a short burst of traffic
    access(0, 12'h000, '0, read_data);
    $display("Read ID: %h", read_data);
    access(1, 12'h004, 32'd1, read_data);
    access(1, 12'h010, 32'd1, read_data);
    send_segment(3);
    send_segment(4);
    $display("Sent two segments");
    repeat (1500) @(posedge clk);
    access(0, 12'h10c, '0, read_data);
    $display("Read SEGMENTS: %h, records sent: %0d", read_data, records);

    $display("Samples: %0d core cycles, %0d cfg_clk cycles, %0d unknown", core_samples, cfg_samples, unknowns);
    $display("Control outputs unknown before reset: %s", started_unknown ? "yes" : "no");
    if (!started_unknown) begin
      $error("XSTATE FAIL: the outputs were known before reset, so the run did not start from the unknown state");
    end else if (unknowns == 0 && core_samples > IDLE_CYCLES && cfg_samples > 0) begin
      $display("XSTATE PASS: no unknown control output after reset");
    end else begin
      $error("XSTATE FAIL: %0d unknown control outputs after reset", unknowns);
    end
    $finish;
  end

endmodule
