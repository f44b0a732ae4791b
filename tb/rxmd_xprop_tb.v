`timescale 1ns/1ps

module rxmd_xprop_tb;

  localparam LANES = 8;
  localparam STREAM_SYMBOLS = 2048;
  localparam real RCLK_PERIOD = 1.066;

  reg core_clk = 1'b0;
  reg rst_n = 1'b1;
  reg [LANES-1:0] rclk = {LANES{1'b0}};
  reg [111:0] sample [0:LANES-1];
  reg ll_ready = 1'b1;
  reg pclk = 1'b0;
  reg presetn = 1'b1;
  reg [11:0] apb_paddr = 12'h000;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;
  reg [31:0] apb_pwdata = 32'h0;

  wire [95:0] ll_data;
  wire [7:0] ll_flag;
  wire ll_valid;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [15:0] scan_out;

  rxmd_top dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .rclk0       (rclk[0]),
    .rclk1       (rclk[1]),
    .rclk2       (rclk[2]),
    .rclk3       (rclk[3]),
    .rclk4       (rclk[4]),
    .rclk5       (rclk[5]),
    .rclk6       (rclk[6]),
    .rclk7       (rclk[7]),
    .fe_sample0  (sample[0]),
    .fe_sample1  (sample[1]),
    .fe_sample2  (sample[2]),
    .fe_sample3  (sample[3]),
    .fe_sample4  (sample[4]),
    .fe_sample5  (sample[5]),
    .fe_sample6  (sample[6]),
    .fe_sample7  (sample[7]),
    .ll_data     (ll_data),
    .ll_flag     (ll_flag),
    .ll_valid    (ll_valid),
    .ll_ready    (ll_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_clk    (1'b0),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'h0),
    .scan_out    (scan_out)
  );

  reg [35:0] stream [0:LANES*STREAM_SYMBOLS-1];
  integer skew [0:LANES-1];
  reg late_rclk5 = 1'b0;
  reg no_reset = 1'b0;
  reg checking = 1'b0;
  integer failures = 0;
  integer x_failures = 0;
  reg [31:0] last_read = 32'h0;
  integer valid_words = 0;
  integer accesses = 0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  function [111:0] lane_word;
    input integer lane;
    input integer edge_number;
    integer position;
    integer index;
    begin
      for (position = 0; position < 4; position = position + 1) begin
        index = (4 * edge_number + skew[lane] + position) % STREAM_SYMBOLS;
        lane_word[28*position +: 28] = stream[lane * STREAM_SYMBOLS + index][27:0];
      end
    end
  endfunction

  genvar lane_index;
  generate
    for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin : driver
      integer edge_count;
      real phase;
      initial begin
        edge_count = 0;
        phase = 0.131 * lane_index;
        sample[lane_index] = lane_word(lane_index, 0);
        #(phase);
        // a late clock misses the words that pass before it starts
        if (lane_index == 5 && late_rclk5) begin
          edge_count = 188;
          sample[lane_index] = lane_word(lane_index, edge_count);
          #(188 * RCLK_PERIOD);
        end
        forever begin
          rclk[lane_index] = 1'b1;
          #(RCLK_PERIOD / 2.0);
          rclk[lane_index] = 1'b0;
          edge_count = edge_count + 1;
          sample[lane_index] = lane_word(lane_index, edge_count);
          #(RCLK_PERIOD / 2.0);
        end
      end
    end
  endgenerate

  // control outputs must be known once the resets have been applied
  always @(posedge core_clk) begin
    if (checking) begin
      if (^{ll_valid} === 1'bx) begin
        failures = failures + 1;
        if (failures < 5)
          $display("X on ll_valid at %0t", $time);
      end
      else if (ll_valid === 1'b1) begin
        valid_words = valid_words + 1;
        if (^{ll_data, ll_flag} === 1'bx) begin
          failures = failures + 1;
          if (failures < 5)
            $display("X on ll_data or ll_flag of a valid word at %0t", $time);
        end
      end
    end
  end

  always @(posedge pclk) begin
    if (checking && ^{apb_pready, apb_pslverr} === 1'bx) begin
      failures = failures + 1;
      if (failures < 5)
        $display("X on apb_pready or apb_pslverr at %0t", $time);
    end
  end

  task apb_read;
    input [11:0] address;
    integer waited;
    begin
      @(posedge pclk);
      #1.0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = address;
      @(posedge pclk);
      #1.0;
      apb_penable = 1'b1;
      waited = 0;
      @(negedge pclk);
      while (apb_pready !== 1'b1 && waited < 400) begin
        waited = waited + 1;
        @(negedge pclk);
      end
      if (apb_pready === 1'b1) begin
        accesses = accesses + 1;
        last_read = apb_prdata;
        if (^apb_prdata === 1'bx) begin
          failures = failures + 1;
          $display("X in apb_prdata of %03h at %0t", address, $time);
        end
      end
      else begin
        failures = failures + 1;
        $display("access to %03h never ended", address);
      end
      @(posedge pclk);
      #1.0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  integer lane;
  integer run_ns;

  initial begin
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      skew[lane] = 3 * lane;
      sample[lane] = 112'h0;
    end
    $readmemh("tests/cases/top_clean_lane0.hex", stream, 0 * STREAM_SYMBOLS, 1 * STREAM_SYMBOLS - 1);
    $readmemh("tests/cases/top_clean_lane1.hex", stream, 1 * STREAM_SYMBOLS, 2 * STREAM_SYMBOLS - 1);
    $readmemh("tests/cases/top_clean_lane2.hex", stream, 2 * STREAM_SYMBOLS, 3 * STREAM_SYMBOLS - 1);
    $readmemh("tests/cases/top_clean_lane3.hex", stream, 3 * STREAM_SYMBOLS, 4 * STREAM_SYMBOLS - 1);
    $readmemh("tests/cases/top_clean_lane4.hex", stream, 4 * STREAM_SYMBOLS, 5 * STREAM_SYMBOLS - 1);
    $readmemh("tests/cases/top_clean_lane5.hex", stream, 5 * STREAM_SYMBOLS, 6 * STREAM_SYMBOLS - 1);
    $readmemh("tests/cases/top_clean_lane6.hex", stream, 6 * STREAM_SYMBOLS, 7 * STREAM_SYMBOLS - 1);
    $readmemh("tests/cases/top_clean_lane7.hex", stream, 7 * STREAM_SYMBOLS, 8 * STREAM_SYMBOLS - 1);
    late_rclk5 = $test$plusargs("late_rclk5");
    no_reset = $test$plusargs("no_reset");

    // resets from time zero, the memories untouched
    if (!no_reset) begin
      #2.0;
      rst_n = 1'b0;
      presetn = 1'b0;
    end
    #100.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    #20.0;
    checking = 1'b1;

    apb_read(12'h000);
    apb_read(12'h00C);
    apb_read(12'h004);
    if (!$value$plusargs("run_ns=%d", run_ns))
      run_ns = 1500;
    #(run_ns);
    apb_read(12'h00C);
    $display("STATUS %08h at the end, %0d valid words, %0d accesses", last_read, valid_words, accesses);
    x_failures = failures;
    if (valid_words == 0)
      failures = failures + 1;
    if (failures == 0)
      $display("PASS");
    else if (x_failures == 0)
      $display("FAIL no word left the stream (STATUS %08h)", last_read);
    else
      $display("FAIL %0d checks saw X", x_failures);
    $finish;
  end

endmodule
