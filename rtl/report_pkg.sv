// Report unit types
package report_pkg;

  localparam int SETTINGS = 4;

  typedef logic [1:0] setting_index_t;

  typedef struct packed {
    logic [3:0]  subband_log2;
    logic [13:0] rank_threshold;
    logic [13:0] noise_log2;
  } setting_t;

  typedef struct packed {
    logic [8:0] tone_count;
    setting_t   setting;
  } segment_desc_t;

  // Record fields of the subband a tone belongs to
  typedef struct packed {
    logic [7:0] segment;
    logic [7:0] subband;
    logic       last_subband;
    logic [8:0] count;
    logic       closes;
  } subband_info_t;

  typedef struct packed {
    subband_info_t  info;
    setting_index_t setting;
  } tone_tag_t;

endpackage
