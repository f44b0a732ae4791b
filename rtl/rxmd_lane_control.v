module rxmd_lane_control (
  input  wire       core_clk,
  input  wire       core_rst_n,
  input  wire       rclk_rst_req_n,
  input  wire [1:0] sym_rot,
  input  wire [7:0] adapt_cfg,
  output reg        rclk_rst_ack,
  output reg        adapt_frozen,
  input  wire       rclk,
  input  wire       rclk_rst_n,
  output reg  [1:0] rotation,
  output reg  [6:0] cfg,
  output wire       freeze
);

  // rotation change strobe
  reg [1:0] sym_rot_last;
  reg       rotation_toggle;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      sym_rot_last    <= 2'd0;
      rotation_toggle <= 1'b0;
    end else begin
      sym_rot_last <= sym_rot;
      if (sym_rot != sym_rot_last)
        rotation_toggle <= ~rotation_toggle;
    end
  end

  // rotation taken on the strobe, and every cycle in reset
  wire rotation_toggle_seen;
  reg  rotation_toggle_last;

  rxmd_sync u_rotation_sync (
    .clk (rclk),
    .d   (rotation_toggle),
    .q   (rotation_toggle_seen)
  );

  // no reset, so that a toggle that arrives during reset is not seen again at release
  always @(posedge rclk)
    rotation_toggle_last <= rotation_toggle_seen;

  always @(posedge rclk) begin
    if (!rclk_rst_n || rotation_toggle_seen != rotation_toggle_last)
      rotation <= sym_rot;
  end

  // freeze and adaptation controls
  reg frozen;

  rxmd_sync u_freeze_sync (
    .clk (rclk),
    .d   (adapt_cfg[7]),
    .q   (freeze)
  );

  always @(posedge rclk) begin
    if (!rclk_rst_n)
      frozen <= 1'b0;
    else
      frozen <= freeze;
  end

  always @(posedge rclk) begin
    if (!rclk_rst_n || freeze)
      cfg <= adapt_cfg[6:0];
  end

  // acknowledges back to the core clock
  wire frozen_seen;
  wire rclk_rst_seen;

  rxmd_sync u_frozen_sync (
    .clk (core_clk),
    .d   (frozen),
    .q   (frozen_seen)
  );

  rxmd_sync u_rclk_rst_sync (
    .clk (core_clk),
    .d   (rclk_rst_n),
    .q   (rclk_rst_seen)
  );

  // frozen keeps its power-up value until rclk runs, so its acknowledge is
  // masked until the recovered-clock domain is released and seen out of reset
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      adapt_frozen <= 1'b0;
      rclk_rst_ack <= 1'b0;
    end else begin
      adapt_frozen <= frozen_seen && rclk_rst_seen && rclk_rst_req_n;
      rclk_rst_ack <= rclk_rst_seen;
    end
  end

endmodule
