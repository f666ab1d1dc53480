// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int CFG_CHAIN = 15;
  localparam int MAX_SHIFTS = 4096;

  logic         clk = 0;
  logic         cfg_clk = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         est_ready;
  logic         rpt_valid;
  logic         rpt_last;
  logic [63:0]  rpt_data;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  // Shift mode with resets released
  // scan_en holds every flop on its scan input and opens the clock gates, and scan_mode takes the
  // reset synchronizers out of the way.
  paola_mca dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .est_valid (1'b0),
    .est_ready (est_ready),
    .est_start (1'b0),
    .est_last  (1'b0),
    .est_one   (1'b0),
    .est_data  ('0),
    .rpt_valid (rpt_valid),
    .rpt_ready (1'b0),
    .rpt_last  (rpt_last),
    .rpt_data  (rpt_data),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (1'b1),
    .cfg_req   (1'b0),
    .cfg_we    (1'b0),
    .cfg_addr  ('0),
    .cfg_wdata ('0),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Both clocks at the 10 ns shift period, cfg_clk 3 ns behind
  always #5 clk = ~clk;
  initial begin
    #3;
    forever #5 cfg_clk = ~cfg_clk;
  end

  int unsigned chain_length [CHAINS];
  bit          sent [CHAINS][MAX_SHIFTS];
  bit          seen [CHAINS][MAX_SHIFTS];
  int unsigned lfsr [CHAINS];
  int          shifts;

  // Drive one pattern bit
  function automatic bit next_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  // Sample scan_out and apply the next bit on the falling edge of each chain's clock
  task automatic shift_core(int count);
    for (int cycle = 0; cycle < count; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CFG_CHAIN; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
    end
  endtask

  task automatic shift_cfg(int count);
    for (int cycle = 0; cycle < count; cycle++) begin
      @(negedge cfg_clk);
      seen[CFG_CHAIN][cycle] = scan_out[CFG_CHAIN];
      sent[CFG_CHAIN][cycle] = next_bit(CFG_CHAIN);
      scan_in[CFG_CHAIN] = sent[CFG_CHAIN][cycle];
    end
  endtask

  // Find the delay at which a chain's output repeats its input
  function automatic int measured_delay(int chain);
    for (int delay = 1; delay < shifts - 64; delay++) begin
      bit match = 1;
      for (int cycle = delay; cycle < shifts; cycle++) begin
        if (seen[chain][cycle] != sent[chain][cycle - delay]) begin
          match = 0;
          break;
        end
      end
      if (match) return delay;
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int failures;

    longest = 0;
    failures = 0;

    // Read the chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length[chain])) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $finish;
      end
      if (chain_length[chain] > longest) longest = chain_length[chain];
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
    shifts = longest + 256;
    if (shifts > MAX_SHIFTS) begin
      $display("SCAN FAIL: chains of %0d flops exceed the testbench's %0d shifts", longest, MAX_SHIFTS);
      $finish;
    end

    $display("Shifting %0d bits through %0d chains", shifts, CHAINS);
    fork
      shift_core(shifts);
      shift_cfg(shifts);
    join

    // Compare each output with its input delayed by the chain length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int errors;
      length = chain_length[chain];
      errors = 0;
      for (int cycle = length; cycle < shifts; cycle++) begin
        if (seen[chain][cycle] != sent[chain][cycle - length]) errors++;
      end
      if (errors == 0) begin
        $display("Chain %0d: %0d flops, scan_out repeats scan_in after %0d shifts", chain, length, length);
      end else begin
        $display("Chain %0d: %0d flops, %0d of %0d bits wrong, output matches a delay of %0d",
                 chain, length, errors, shifts - length, measured_delay(chain));
        failures++;
      end
    end

    if (failures == 0) $display("SCAN PASS: %0d chains shift", CHAINS);
    else $display("SCAN FAIL: %0d of %0d chains do not shift", failures, CHAINS);
    $finish;
  end

endmodule
