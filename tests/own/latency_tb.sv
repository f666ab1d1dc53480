// Read-to-write latency testbench
`timescale 1ns/1ps

package latency_log;
  bit armed;
  int cycle;
  int buffer_reads[$];
  int result_writes[$];
endpackage

// Record the edges at which an SRAM samples a read or a write
module sram_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  string path = $sformatf("%m");
  bit in_buffer;
  bit in_report;

  initial begin
    for (int index = 0; index + 8 <= path.len(); index++) begin
      if (path.substr(index, index + 7) == "u_buffer") in_buffer = 1;
      if (path.substr(index, index + 7) == "u_report") in_report = 1;
    end
  end

  // Keep one entry for each edge, however many lanes are read together
  always @(posedge clk) begin
    if (latency_log::armed && in_buffer && ce_in === 1'b1 && we_in === 1'b0) begin
      if (latency_log::buffer_reads.size() == 0 || latency_log::buffer_reads[$] != latency_log::cycle) begin
        latency_log::buffer_reads.push_back(latency_log::cycle);
      end
    end
    if (latency_log::armed && in_report && ce_in === 1'b1 && we_in === 1'b1) begin
      latency_log::result_writes.push_back(latency_log::cycle);
    end
  end

endmodule

bind fakeram_256x64 sram_probe u_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));

module latency_tb;

  localparam realtime PERIOD = 0.709;
  localparam int LIMIT = 380;

  logic         clk = 0;
  logic         rst_n = 0;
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
  logic         cfg_rst_n = 0;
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
    .cfg_req   (1'b0),
    .cfg_we    (1'b0),
    .cfg_addr  ('0),
    .cfg_wdata ('0),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;
  always #5 cfg_clk = ~cfg_clk;

  // Count cycles between the rising edges, where the probes read the count
  always @(negedge clk) latency_log::cycle++;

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
      if (wait_cycles == 20000) begin
        $display("LATENCY FAIL: est_ready stayed low for 20000 cycles");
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

  initial begin
    int segments[] = '{1, 3, 8, 33, 2, 17};
    int matrices;
    int longest;
    int shortest;
    int cycles;

    // Reset both domains
    repeat (4) @(posedge cfg_clk);
    rst_n <= 1;
    cfg_rst_n <= 1;
    repeat (20) @(posedge clk);
    latency_log::armed = 1;

    matrices = 0;
    foreach (segments[index]) begin
      $display("Sending a segment of %0d tones", segments[index]);
      send_segment(segments[index]);
      matrices += segments[index];
    end

    // Wait for every result
    for (int cycle = 0; cycle < 20000 && latency_log::result_writes.size() < matrices; cycle++) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);

    $display("Buffer reads: %0d, result writes: %0d, matrices sent: %0d",
             latency_log::buffer_reads.size(), latency_log::result_writes.size(), matrices);
    if (latency_log::buffer_reads.size() != matrices || latency_log::result_writes.size() != matrices) begin
      $display("LATENCY FAIL: reads and writes do not pair with the matrices sent");
    end else begin

      // Pair reads and writes in order, since the array never reorders
      longest = 0;
      shortest = 1 << 30;
      for (int matrix = 0; matrix < matrices; matrix++) begin
        cycles = latency_log::result_writes[matrix] - latency_log::buffer_reads[matrix];
        $display("Matrix %0d: read at cycle %0d, written at cycle %0d, %0d cycles", matrix,
                 latency_log::buffer_reads[matrix], latency_log::result_writes[matrix], cycles);
        if (cycles > longest) longest = cycles;
        if (cycles < shortest) shortest = cycles;
      end
      $display("FIGURE read_to_write_cycles %0d", longest);
      if (longest <= LIMIT) $display("LATENCY PASS: %0d to %0d cycles, at most %0d", shortest, longest, LIMIT);
      else $display("LATENCY FAIL: %0d to %0d cycles, more than %0d", shortest, longest, LIMIT);
    end
    $finish;
  end

endmodule
