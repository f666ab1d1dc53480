// Segment descriptor queue
module report_descriptor_fifo #(
  parameter int PW = 5
) (
  input  logic                                            clk,
  input  logic                                            rst,
  input  logic                                            scan_en,
  input  logic                                            push,
  input  report_pkg::segment_desc_t                       push_desc,
  output logic                                            space,
  output logic                                            head_valid,
  output report_pkg::segment_desc_t                       head_desc,
  output report_pkg::setting_index_t                      head_setting,
  input  logic                                            advance,
  input  logic                                            retire,
  output report_pkg::setting_t [report_pkg::SETTINGS-1:0] settings
);

  import report_pkg::*;

  localparam int DEPTH = 1 << PW;

  typedef struct packed {
    logic [8:0]     tone_count;
    setting_index_t setting;
  } entry_t;

  logic [PW:0] write_pointer;
  logic [PW:0] read_pointer;
  logic [PW:0] free_pointer;
  logic [PW:0] free_next;
  logic [PW:0] used_next;

  entry_t entry [DEPTH];

  // Compare the pushed setting with the newest one in the table
  setting_index_t newest;
  setting_index_t newest_next;
  setting_index_t oldest_next;
  logic           newest_known;
  logic           new_setting;

  assign new_setting = ~newest_known | (push_desc.setting != settings[newest]);
  assign newest_next = newest + {1'b0, push & new_setting};

  // Write each setting through its own clock gate
  for (genvar s = 0; s < SETTINGS; s++) begin : g_setting
    logic setting_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & new_setting & (setting_index_t'(newest + 2'd1) == s)),
      .test_enable (scan_en),
      .gated_clk   (setting_clk)
    );

    setting_t value;

    always_ff @(posedge setting_clk) begin
      value <= push_desc.setting;
    end

    assign settings[s] = value;
  end

  // Write each entry through its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer[PW-1:0] == i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    entry_t value;

    always_ff @(posedge entry_clk) begin
      value <= '{tone_count: push_desc.tone_count, setting: newest_next};
    end

    assign entry[i] = value;
  end

  // Entries stay allocated from push until the segment's last record is sent
  assign used_next = write_pointer + (PW+1)'(push) - free_pointer - (PW+1)'(retire);
  assign free_next = free_pointer + (PW+1)'(retire);

  // Settings in use run from the oldest live segment's to the newest
  // The next segment's setting is not known in advance, so space falls while all four are in use even if
  // that segment would keep the newest one. Every push is counted as a new setting here to keep the
  // setting compare off the space path, which can hold space low for one extra cycle after a push.
  setting_index_t newest_bound;

  assign newest_bound = newest + {1'b0, push};
  assign oldest_next  = (free_next == write_pointer) ? newest_bound : entry[free_next[PW-1:0]].setting;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      free_pointer  <= '0;
      newest        <= '0;
      newest_known  <= 1'b0;
      space         <= 1'b0;
    end else begin
      write_pointer <= write_pointer + (PW+1)'(push);
      read_pointer  <= read_pointer + (PW+1)'(advance);
      free_pointer  <= free_next;
      newest        <= newest_next;
      newest_known  <= newest_known | push;
      space         <= (used_next < (PW+1)'(DEPTH)) & (setting_index_t'(newest_bound - oldest_next) != setting_index_t'(SETTINGS - 1));
    end
  end

  assign head_valid   = read_pointer != write_pointer;
  assign head_setting = entry[read_pointer[PW-1:0]].setting;
  assign head_desc    = '{tone_count: entry[read_pointer[PW-1:0]].tone_count, setting: settings[head_setting]};

endmodule
