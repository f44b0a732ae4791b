module rxmd_lane #(
  parameter FFE_TAPS = 1
) (
  input  wire         rclk,
  input  wire [111:0] fe_sample,
  input  wire         core_clk,
  input  wire         scan_clk,
  input  wire         core_rst_n,
  input  wire         rclk_rst_req_n,
  input  wire         eb_rd_rst_n,
  output wire         rclk_rst_ack,
  output wire         eb_overrun,
  output wire [11:0]  eb_data,
  output wire         eb_flag,
  output wire         eb_valid,
  output wire [4:0]   eb_level,
  input  wire         eb_pop,
  input  wire [1:0]   sym_rot,
  input  wire [4:0]   coef_addr,
  input  wire         coef_we,
  input  wire [7:0]   coef_wdata,
  output wire [7:0]   coef_rdata,
  input  wire [7:0]   adapt_cfg,
  output wire         adapt_frozen,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out
);

  // chains are stitched in the layout
  assign scan_out = 4'b0000;

  // core side boundary registers
  reg       core_rst_n_q;
  reg       rclk_rst_req_n_q;
  reg       eb_rd_rst_n_q;
  reg       eb_pop_q;
  reg [1:0] sym_rot_q;
  reg [4:0] coef_addr_q;
  reg       coef_we_q;
  reg [7:0] coef_wdata_q;
  reg [7:0] adapt_cfg_q;

  always @(posedge core_clk)
    core_rst_n_q <= core_rst_n;

  // The boundary registers leave reset with core_rst_n itself, one cycle ahead of the logic behind
  // them, so that an input in the first cycle after the reset reaches that logic as it is released.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      rclk_rst_req_n_q <= 1'b0;
      eb_rd_rst_n_q    <= 1'b0;
      eb_pop_q         <= 1'b0;
      sym_rot_q        <= 2'd0;
      coef_addr_q      <= 5'd0;
      coef_we_q        <= 1'b0;
      coef_wdata_q     <= 8'd0;
      adapt_cfg_q      <= 8'd0;
    end else begin
      rclk_rst_req_n_q <= rclk_rst_req_n;
      eb_rd_rst_n_q    <= eb_rd_rst_n;
      eb_pop_q         <= eb_pop;
      sym_rot_q        <= sym_rot;
      coef_addr_q      <= coef_addr;
      coef_we_q        <= coef_we;
      coef_wdata_q     <= coef_wdata;
      adapt_cfg_q      <= adapt_cfg;
    end
  end

  // recovered clock and its reset
  wire rclk_muxed;
  wire rclk_rst_n;

  rxmd_clock_mux u_rclk_mux (
    .func_clk  (rclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (rclk_muxed)
  );

  rxmd_reset_sync #(.STAGES(12)) u_rclk_reset (
    .clk       (rclk_muxed),
    .clear_n   (rclk_rst_req_n_q),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_n     (rclk_rst_n)
  );

  // quasi-static controls
  wire [1:0] rotation;
  wire [6:0] cfg;
  wire       freeze;

  rxmd_lane_control u_control (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_q),
    .rclk_rst_req_n (rclk_rst_req_n_q),
    .sym_rot        (sym_rot_q),
    .adapt_cfg      (adapt_cfg_q),
    .rclk_rst_ack   (rclk_rst_ack),
    .adapt_frozen   (adapt_frozen),
    .rclk           (rclk_muxed),
    .rclk_rst_n     (rclk_rst_n),
    .rotation       (rotation),
    .cfg            (cfg),
    .freeze         (freeze)
  );

  // coefficients
  wire [239:0] shadow;
  wire [239:0] live;

  rxmd_coef_shadow u_shadow (
    .clk     (core_clk),
    .rst_n   (core_rst_n_q),
    .scan_en (scan_en),
    .addr    (coef_addr_q),
    .we      (coef_we_q),
    .wdata   (coef_wdata_q),
    .live    (live),
    .shadow  (shadow),
    .rdata   (coef_rdata)
  );

  // datapath
  wire [11:0] data;
  wire [3:0]  invalid;

  rxmd_datapath #(.FFE_TAPS(FFE_TAPS)) u_datapath (
    .clk     (rclk_muxed),
    .rst_n   (rclk_rst_n),
    .scan_en (scan_en),
    .sample  (fe_sample),
    .shadow  (shadow),
    .cfg     (cfg),
    .freeze  (freeze),
    .data    (data),
    .invalid (invalid),
    .live    (live)
  );

  // rotation and elastic buffer
  wire [12:0] word;
  wire [12:0] eb_word;

  rxmd_rotate u_rotate (
    .clk      (rclk_muxed),
    .rst_n    (rclk_rst_n),
    .rotation (rotation),
    .data     (data),
    .invalid  (invalid),
    .word     (word)
  );

  rxmd_eb u_eb (
    .wr_clk     (rclk_muxed),
    .wr_rst_n   (rclk_rst_n),
    .wr_word    (word),
    .rd_clk     (core_clk),
    .rd_rst_n   (core_rst_n_q),
    .rd_drain_n (eb_rd_rst_n_q),
    .rd_pop     (eb_pop_q),
    .rd_valid   (eb_valid),
    .rd_word    (eb_word),
    .rd_level   (eb_level),
    .rd_overrun (eb_overrun)
  );

  assign eb_flag = eb_word[12];
  assign eb_data = eb_word[11:0];

endmodule
