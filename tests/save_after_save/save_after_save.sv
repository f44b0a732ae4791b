`timescale 1ns/1ps

module save_after_save;

  logic core_clk = 1'b0;
  logic rclk = 1'b0;
  logic rst_n = 1'b0;
  logic [111:0] fe_sample = '0;

  // lane 0 of the store, the other seven idle
  logic rclk_rst_req_n = 1'b0;
  logic eb_rd_rst_n = 1'b0;
  logic load_request = 1'b0;
  logic save_start = 1'b0;
  logic lane_up = 1'b0;
  logic eb_pop = 1'b0;
  logic [7:0] adapt_cfg = 8'h7C;
  logic access_request = 1'b0;
  logic [7:0] access_address = '0;

  wire ready;
  wire [7:0] load_done;
  wire [7:0] save_busy;
  wire [7:0] save_locked;
  wire [7:0] freeze_force;
  wire [7:0] frozen;
  wire [39:0] coef_addr;
  wire [7:0] coef_we;
  wire [7:0] coef_wdata;
  wire access_done;
  wire [63:0] access_rdata;

  wire rclk_rst_ack;
  wire eb_overrun;
  wire [11:0] eb_data;
  wire eb_flag;
  wire eb_valid;
  wire [4:0] eb_level;
  wire [7:0] coef_rdata;
  wire adapt_frozen;
  wire [3:0] scan_out;

  rxmd_coef_store u_store (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .ready          (ready),
    .lane_up        ({7'b0, lane_up}),
    .load_request   ({7'b0, load_request}),
    .load_set       (24'd0),
    .load_done      (load_done),
    .save_start     ({7'b0, save_start}),
    .save_cancel    (8'b0),
    .save_set       (24'd1),
    .save_busy      (save_busy),
    .save_locked    (save_locked),
    .freeze_force   (freeze_force),
    .adapt_frozen   ({7'b0, adapt_frozen}),
    .frozen         (frozen),
    .coef_rdata     ({56'b0, coef_rdata}),
    .coef_addr      (coef_addr),
    .coef_we        (coef_we),
    .coef_wdata     (coef_wdata),
    .access_request (access_request),
    .access_write   (1'b0),
    .access_address (access_address),
    .access_data    (64'd0),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  rxmd_lane u_lane (
    .rclk           (rclk),
    .fe_sample      (fe_sample),
    .core_clk       (core_clk),
    .scan_clk       (1'b0),
    .core_rst_n     (rst_n),
    .rclk_rst_req_n (rclk_rst_req_n),
    .eb_rd_rst_n    (eb_rd_rst_n),
    .rclk_rst_ack   (rclk_rst_ack),
    .eb_overrun     (eb_overrun),
    .eb_data        (eb_data),
    .eb_flag        (eb_flag),
    .eb_valid       (eb_valid),
    .eb_level       (eb_level),
    .eb_pop         (eb_pop),
    .sym_rot        (2'd0),
    .coef_addr      (coef_addr[4:0]),
    .coef_we        (coef_we[0]),
    .coef_wdata     (coef_wdata),
    .coef_rdata     (coef_rdata),
    .adapt_cfg      (adapt_cfg),
    .adapt_frozen   (adapt_frozen),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'b0),
    .scan_out       (scan_out)
  );

  int seed = 1;
  realtime rclk_period = 1.066;

  task automatic fail(input string message);
    $display("BENCH FAIL save_after_save: %s at %0t", message, $realtime);
    $error("BENCH FAIL save_after_save: %s", message);
    $finish;
  endtask

  always #0.5 core_clk = ~core_clk;

  // random samples 200 ps after each rclk edge keep every group adapting
  initial begin
    logic [31:0] random;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #(real'($urandom_range(1000)) / 1000.0);
    forever begin
      rclk = 1'b1;
      #0.2;
      for (int index = 0; index < 4; index++) begin
        random = $urandom;
        fe_sample[28*index +: 28] = random[27:0];
      end
      #(rclk_period / 2.0 - 0.2);
      rclk = 1'b0;
      #(rclk_period / 2.0);
    end
  end

  // adapt_cfg is a register at the top, with the store's freeze ORed in
  always @(posedge core_clk)
    adapt_cfg <= {freeze_force[0], 7'h7F};

  // the buffer is read by the top's rule, so it never fills
  always @(posedge core_clk)
    eb_pop <= eb_level > 5'd2;

  // Port monitor. After the store lifts a freeze, the acknowledge must be
  // seen low before the next save reads a byte, and a read is any new
  // coefficient address while a save is busy. The acknowledge and the freeze
  // must then stay high until the last byte read is back.
  bit freeze_before = 1'b0;
  bit ack_low_after_lift = 1'b1;
  bit ack_after_freeze = 1'b0;
  logic [4:0] address_before = '0;
  int read_window = 0;
  int reads = 0;
  int early_reads = 0;
  string first_early = "";

  always @(posedge core_clk) begin
    #0.1;
    if (rst_n) begin
      if (freeze_before && !freeze_force[0]) begin
        ack_low_after_lift = 1'b0;
        ack_after_freeze = 1'b0;
      end
      if (!adapt_frozen)
        ack_low_after_lift = 1'b1;
      if (freeze_force[0] && adapt_frozen && ack_low_after_lift)
        ack_after_freeze = 1'b1;
      if (save_busy[0] && !coef_we[0] && coef_addr[4:0] != address_before) begin
        reads++;
        if (!ack_after_freeze) begin
          early_reads++;
          if (first_early == "")
            first_early = $sformatf("byte %0d read at %0.1f ns before the acknowledge of its own freeze",
                                    coef_addr[4:0], $realtime);
        end
        read_window = 4;
      end
      if (read_window > 0) begin
        if (!adapt_frozen || !freeze_force[0])
          fail($sformatf("acknowledge %0b and freeze %0b while byte %0d is read", adapt_frozen, freeze_force[0],
                         coef_addr[4:0]));
        read_window--;
      end
      freeze_before = freeze_force[0];
      address_before = coef_addr[4:0];
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #0.2;
  endtask

  task automatic save(output int length);
    save_start = 1'b1;
    core_cycles(1);
    save_start = 1'b0;
    length = 1;
    while (save_busy[0]) begin
      core_cycles(1);
      length++;
      if (length > 2000)
        fail("a save never ended");
    end
  endtask

  // lane bring-up as the sequencer does it: fill, load, recovered-clock
  // domain, then the read side
  task automatic bring_up();
    rst_n = 1'b0;
    core_cycles(20);
    rst_n = 1'b1;
    while (!ready)
      core_cycles(1);
    load_request = 1'b1;
    while (!load_done[0])
      core_cycles(1);
    load_request = 1'b0;
    rclk_rst_req_n = 1'b1;
    while (!rclk_rst_ack)
      core_cycles(1);
    eb_rd_rst_n = 1'b1;
    lane_up = 1'b1;
  endtask

  int first_length;
  int second_length;
  int trials;

  initial begin
    bring_up();
    core_cycles(200);
    trials = 0;
    // the second save reaches the store 1 to 6 cycles after the first ended
    for (int round = 0; round < 4; round++) begin
      for (int gap = 1; gap <= 6; gap++) begin
        save(first_length);
        core_cycles(gap - 1);
        save(second_length);
        $display("gap %0d: saves of %0d and %0d cycles, %0d early reads so far", gap, first_length, second_length,
                 early_reads);
        trials++;
        core_cycles(20 + $urandom_range(40));
      end
    end
    $display("%0d pairs of saves, %0d bytes read, %0d read before their own acknowledge", trials, reads, early_reads);
    if (early_reads > 0)
      fail($sformatf("%0d bytes read before the acknowledge of their own freeze, first: %s", early_reads, first_early));
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(100us);
    fail("watchdog");
  end

endmodule
