// Register port, cfg_clk side
module reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        scan_en,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        commit_req,
  input  logic        commit_ack,
  output logic [31:0] shadow,
  output logic        read_req,
  input  logic        read_ack,
  output logic [2:0]  read_index,
  input  logic [31:0] read_hold,
  input  logic        core_rst
);

  localparam logic [31:0] ID_VALUE = 32'h4D43_4101;
  localparam logic [31:0] CORE_IN_RESET = 32'h8000_0000;

  // Land the port on flops
  logic        req_q;
  logic        we_q;
  logic [9:0]  word_q;
  logic [31:0] wdata_q;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      req_q <= 1'b0;
    end else begin
      req_q <= cfg_req;
    end
    we_q    <= cfg_we;
    word_q  <= cfg_addr[11:2];
    wdata_q <= cfg_wdata;
  end

  // Bring the core's handshakes and reset state into cfg_clk
  // These synchronizers have no reset, so after a cfg_clk reset a new commit or core read waits until the
  // acknowledge from the earlier request is seen low.
  logic commit_ack_sync;
  logic read_ack_sync;
  logic core_in_reset;

  sync2 #(.WIDTH(3)) u_sync (
    .clk      (cfg_clk),
    .async_in ({commit_ack, read_ack, core_rst}),
    .sync_out ({commit_ack_sync, read_ack_sync, core_in_reset})
  );

  // Decode the address
  logic is_id;
  logic is_subband;
  logic is_threshold;
  logic is_noise;
  logic is_commit;
  logic is_core;

  assign is_id        = word_q == 10'h000;
  assign is_subband   = word_q == 10'h001;
  assign is_threshold = word_q == 10'h002;
  assign is_noise     = word_q == 10'h003;
  assign is_commit    = word_q == 10'h004;
  assign is_core      = (word_q >= 10'h040) & (word_q <= 10'h046);

  // Live settings
  logic [3:0]  live_subband;
  logic [13:0] live_threshold;
  logic [13:0] live_noise;

  // Serve one access at a time
  typedef enum logic [1:0] {
    IDLE,
    READ,
    ACK
  } state_t;

  state_t state;
  logic   shadow_load;
  logic   commit_start;

  assign commit_start = (state == IDLE) & req_q & we_q & is_commit & wdata_q[0] & ~commit_req;
  assign shadow_load  = commit_start & ~commit_ack_sync;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      state          <= IDLE;
      cfg_ack        <= 1'b0;
      cfg_rdata      <= '0;
      read_req       <= 1'b0;
      commit_req     <= 1'b0;
      live_subband   <= 4'd2;
      live_threshold <= 14'h0800;
      live_noise     <= 14'h0600;
    end else begin
      if (commit_req & commit_ack_sync) begin
        commit_req <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (req_q & we_q) begin
            if (is_subband) begin
              live_subband <= wdata_q[3:0];
            end
            if (is_threshold) begin
              live_threshold <= wdata_q[13:0];
            end
            if (is_noise) begin
              live_noise <= wdata_q[13:0];
            end
            if (shadow_load) begin
              commit_req <= 1'b1;
            end
            if (~commit_start | shadow_load) begin
              cfg_ack <= 1'b1;
              state   <= ACK;
            end
          end else if (req_q & is_core) begin
            if (core_in_reset) begin
              cfg_rdata <= CORE_IN_RESET;
              cfg_ack   <= 1'b1;
              state     <= ACK;
            end else if (~read_ack_sync) begin
              read_req <= 1'b1;
              state    <= READ;
            end
          end else if (req_q) begin
            cfg_ack <= 1'b1;
            state   <= ACK;
            if (is_id) begin
              cfg_rdata <= ID_VALUE;
            end else if (is_subband) begin
              cfg_rdata <= {28'd0, live_subband};
            end else if (is_threshold) begin
              cfg_rdata <= {18'd0, live_threshold};
            end else if (is_noise) begin
              cfg_rdata <= {18'd0, live_noise};
            end else if (is_commit) begin
              cfg_rdata <= {30'd0, core_in_reset, commit_req};
            end else begin
              cfg_rdata <= '0;
            end
          end
        end
        READ: begin
          if (core_in_reset) begin
            cfg_rdata <= CORE_IN_RESET;
            cfg_ack   <= 1'b1;
            read_req  <= 1'b0;
            state     <= ACK;
          end else if (read_ack_sync) begin
            cfg_rdata <= read_hold;
            cfg_ack   <= 1'b1;
            read_req  <= 1'b0;
            state     <= ACK;
          end
        end
        default: begin
          if (~req_q) begin
            cfg_ack <= 1'b0;
            state   <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      read_index <= '0;
    end else if ((state == IDLE) & req_q & ~we_q & is_core & ~core_in_reset & ~read_ack_sync) begin
      read_index <= word_q[2:0];
    end
  end

  // Keep the shadow copy through a cfg_clk reset
  // The core may still be sampling it, so it has no reset and loads only while the request and the
  // synchronized acknowledge are both low.
  logic shadow_clk;

  clock_gate u_shadow_gate (
    .clk         (cfg_clk),
    .enable      (shadow_load & ~cfg_rst),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= {live_subband, live_threshold, live_noise};
  end

endmodule
