`timescale 1ns/1ps

// RTL only: in a stitched netlist the reset synchronizer's scan mux reads a chain, not its own
// last stage, which is what this bench relies on
module rxmd_lane_scan_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real SCAN_PERIOD = 10.0;

  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rclk_rst_req_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  wire rclk_rst_ack;
  wire eb_overrun;
  wire [11:0] eb_data;
  wire eb_flag;
  wire eb_valid;
  wire [4:0] eb_level;
  wire [7:0] coef_rdata;
  wire adapt_frozen;
  wire [3:0] scan_out;

  int scan_edges = 0;
  int ack_falls = 0;
  int ack_rises = 0;

  rxmd_lane dut (
    .rclk           (1'b0),
    .fe_sample      (112'd0),
    .core_clk       (core_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .rclk_rst_req_n (rclk_rst_req_n),
    .eb_rd_rst_n    (1'b0),
    .rclk_rst_ack   (rclk_rst_ack),
    .eb_overrun     (eb_overrun),
    .eb_data        (eb_data),
    .eb_flag        (eb_flag),
    .eb_valid       (eb_valid),
    .eb_level       (eb_level),
    .eb_pop         (1'b0),
    .sym_rot        (2'd0),
    .coef_addr      (5'd0),
    .coef_we        (1'b0),
    .coef_wdata     (8'd0),
    .coef_rdata     (coef_rdata),
    .adapt_cfg      (8'd0),
    .adapt_frozen   (adapt_frozen),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  always begin
    #(SCAN_PERIOD / 2.0) scan_clk = 1'b1;
    scan_edges++;
    #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
  end

  always @(rclk_rst_ack) begin
    if (rclk_rst_ack === 1'b0)
      ack_falls++;
    else if (rclk_rst_ack === 1'b1)
      ack_rises++;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL %s", message);
    $error("BENCH FAIL %s", message);
    $finish;
  endtask

  task automatic scan_cycles(input int count);
    int start;
    start = scan_edges;
    wait (scan_edges >= start + count);
    #0.1;
  endtask

  initial begin
    // the synchronizer is cleared with test_mode low, since test_mode holds its clear off
    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    test_mode = 1'b1;
    rclk_rst_req_n = 1'b1;
    scan_cycles(20);
    if (rclk_rst_ack !== 1'b1)
      fail("rclk_rst_ack not high 20 scan_clk edges after the release");

    // With scan_en high the first stage takes the inverted last stage through the scan mux, so the
    // 12 stages turn over every 12 edges and rclk_rst_ack falls and rises again.
    ack_falls = 0;
    ack_rises = 0;
    scan_en = 1'b1;
    scan_cycles(60);
    scan_en = 1'b0;
    if (ack_falls < 2 || ack_rises < 2)
      fail($sformatf("rclk_rst_ack fell %0d and rose %0d times in 60 scan_clk edges with scan_en high", ack_falls, ack_rises));
    else
      $display("scan_en high: rclk_rst_ack fell %0d and rose %0d times in 60 scan_clk edges", ack_falls, ack_rises);

    // with scan_en low the first stage takes 1 again
    scan_cycles(20);
    ack_falls = 0;
    scan_cycles(20);
    if (rclk_rst_ack !== 1'b1 || ack_falls != 0)
      fail("rclk_rst_ack not steady high with scan_en low");
    else
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    #5000;
    fail("watchdog");
  end

endmodule
