module rxmd_top (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         rclk0,
  input  wire         rclk1,
  input  wire         rclk2,
  input  wire         rclk3,
  input  wire         rclk4,
  input  wire         rclk5,
  input  wire         rclk6,
  input  wire         rclk7,
  input  wire [111:0] fe_sample0,
  input  wire [111:0] fe_sample1,
  input  wire [111:0] fe_sample2,
  input  wire [111:0] fe_sample3,
  input  wire [111:0] fe_sample4,
  input  wire [111:0] fe_sample5,
  input  wire [111:0] fe_sample6,
  input  wire [111:0] fe_sample7,
  output wire [95:0]  ll_data,
  output wire [7:0]   ll_flag,
  output wire         ll_valid,
  input  wire         ll_ready,
  input  wire         pclk,
  input  wire         presetn,
  // bits 1:0 of the byte address are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0]  apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,
  input  wire         scan_clk,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  wire clk;
  wire apb_clk;
  wire core_rst_n;
  wire core_stop_n;
  wire apb_rst_n;

  // lane buses, lane k in the k-th slice
  wire [7:0]   lane_rclk_rst_req_n;
  wire [7:0]   lane_eb_rd_rst_n;
  wire [7:0]   lane_rclk_rst_ack;
  wire [7:0]   lane_eb_overrun;
  wire [95:0]  lane_eb_data;
  wire [7:0]   lane_eb_flag;
  wire [7:0]   lane_eb_valid;
  wire [39:0]  lane_eb_level;
  wire [7:0]   lane_eb_pop;
  wire [15:0]  lane_sym_rot;
  wire [39:0]  lane_coef_addr;
  wire [7:0]   lane_coef_we;
  wire [7:0]   lane_coef_wdata;
  wire [63:0]  lane_coef_rdata;
  wire [63:0]  lane_adapt_cfg;
  wire [7:0]   lane_adapt_frozen;
  wire [31:0]  lane_scan_out;

  // between the units
  wire [7:0]   lane_up;
  wire [7:0]   lane_locked;
  wire         aligned;
  wire         drain;
  wire         align_drop;
  wire [7:0]   overrun;
  wire         word_valid;
  wire [95:0]  word_data;
  wire [7:0]   word_flag;
  wire         rbuf_drop;
  wire         store_ready;
  wire [7:0]   load_request;
  wire [7:0]   load_done;
  wire [23:0]  load_set;
  wire [23:0]  save_set;
  wire [7:0]   retrain_start;
  wire [7:0]   retrain_busy;
  wire [7:0]   save_start;
  wire [7:0]   save_busy;
  wire [7:0]   save_locked;
  wire [7:0]   save_cancel;
  wire [7:0]   freeze_force;
  wire [7:0]   frozen;
  wire [15:0]  marker_period;
  wire         store_request;
  wire         store_write;
  wire [7:0]   store_address;
  wire [63:0]  store_data;
  wire         store_done;
  wire [63:0]  store_rdata;
  wire         bridge_request;
  wire [9:0]   bridge_address;
  wire         bridge_write;
  wire [31:0]  bridge_wdata;
  wire         bridge_acknowledge;
  wire [31:0]  bridge_rdata;
  wire         bridge_error;

  // clocks
  rxmd_clock_mux u_core_clk_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (clk)
  );

  rxmd_clock_mux u_pclk_mux (
    .func_clk  (pclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (apb_clk)
  );

  // resets
  rxmd_core_reset u_core_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .core_rst_n  (core_rst_n),
    .core_stop_n (core_stop_n)
  );

  rxmd_reset_sync #(
    .STAGES (2)
  ) u_pclk_reset (
    .clk       (apb_clk),
    .clear_n   (presetn),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_n     (apb_rst_n)
  );

  rxmd_reset_seq u_reset_seq (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .store_ready    (store_ready),
    .retrain_start  (retrain_start),
    .retrain_busy   (retrain_busy),
    .save_locked    (save_locked),
    .save_cancel    (save_cancel),
    .load_request   (load_request),
    .load_done      (load_done),
    .rclk_rst_ack   (lane_rclk_rst_ack),
    .drain          (drain),
    .rclk_rst_req_n (lane_rclk_rst_req_n),
    .eb_rd_rst_n    (lane_eb_rd_rst_n),
    .lane_up        (lane_up)
  );

  // datapath
  rxmd_align u_align (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .lane_up       (lane_up),
    .marker_period (marker_period),
    .eb_level      (lane_eb_level),
    .eb_valid      (lane_eb_valid),
    .eb_data       (lane_eb_data),
    .eb_flag       (lane_eb_flag),
    .eb_overrun    (lane_eb_overrun),
    .eb_pop        (lane_eb_pop),
    .sym_rot       (lane_sym_rot),
    .drain         (drain),
    .out_valid     (word_valid),
    .out_data      (word_data),
    .out_flag      (word_flag),
    .lane_locked   (lane_locked),
    .aligned       (aligned),
    .align_drop    (align_drop),
    .overrun       (overrun)
  );

  rxmd_rbuf u_rbuf (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .stop_n   (core_stop_n),
    .in_valid (word_valid),
    .in_data  (word_data),
    .in_flag  (word_flag),
    .drop     (rbuf_drop),
    .ll_valid (ll_valid),
    .ll_data  (ll_data),
    .ll_flag  (ll_flag),
    .ll_ready (ll_ready)
  );

  // coefficients
  rxmd_coef_store u_coef_store (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ready          (store_ready),
    .lane_up        (lane_up),
    .load_request   (load_request),
    .load_set       (load_set),
    .load_done      (load_done),
    .save_start     (save_start),
    .save_cancel    (save_cancel),
    .save_set       (save_set),
    .save_busy      (save_busy),
    .save_locked    (save_locked),
    .freeze_force   (freeze_force),
    .freeze_sent    ({lane_adapt_cfg[63], lane_adapt_cfg[55], lane_adapt_cfg[47], lane_adapt_cfg[39], lane_adapt_cfg[31], lane_adapt_cfg[23], lane_adapt_cfg[15], lane_adapt_cfg[7]}),
    .adapt_frozen   (lane_adapt_frozen),
    .frozen         (frozen),
    .coef_rdata     (lane_coef_rdata),
    .coef_addr      (lane_coef_addr),
    .coef_we        (lane_coef_we),
    .coef_wdata     (lane_coef_wdata),
    .access_request (store_request),
    .access_write   (store_write),
    .access_address (store_address),
    .access_data    (store_data),
    .access_done    (store_done),
    .access_rdata   (store_rdata)
  );

  // registers
  rxmd_apb u_apb (
    .clk         (apb_clk),
    .rst_n       (apb_rst_n),
    .core_rst_n  (rst_n),
    .paddr       (apb_paddr[11:2]),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .pwdata      (apb_pwdata),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .request     (bridge_request),
    .address     (bridge_address),
    .write       (bridge_write),
    .wdata       (bridge_wdata),
    .acknowledge (bridge_acknowledge),
    .rdata       (bridge_rdata),
    .error       (bridge_error)
  );

  rxmd_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .apb_request     (bridge_request),
    .apb_address     (bridge_address),
    .apb_write       (bridge_write),
    .apb_wdata       (bridge_wdata),
    .apb_acknowledge (bridge_acknowledge),
    .apb_rdata       (bridge_rdata),
    .apb_error       (bridge_error),
    .lane_up         (lane_up),
    .lane_locked     (lane_locked),
    .aligned         (aligned),
    .store_ready     (store_ready),
    .frozen          (frozen),
    .overrun         (overrun),
    .rbuf_drop       (rbuf_drop),
    .align_drop      (align_drop),
    .word_valid      (word_valid),
    .word_flag       (word_flag),
    .eb_level        (lane_eb_level),
    .retrain_start   (retrain_start),
    .retrain_busy    (retrain_busy),
    .save_start      (save_start),
    .save_busy       (save_busy),
    .freeze_force    (freeze_force),
    .adapt_cfg       (lane_adapt_cfg),
    .load_set        (load_set),
    .save_set        (save_set),
    .marker_period   (marker_period),
    .store_request   (store_request),
    .store_write     (store_write),
    .store_address   (store_address),
    .store_data      (store_data),
    .store_done      (store_done),
    .store_rdata     (store_rdata)
  );

  // lanes
  rxmd_lane u_lane0 (
    .rclk           (rclk0),
    .fe_sample      (fe_sample0),
    .core_clk       (clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .rclk_rst_req_n (lane_rclk_rst_req_n[0]),
    .eb_rd_rst_n    (lane_eb_rd_rst_n[0]),
    .rclk_rst_ack   (lane_rclk_rst_ack[0]),
    .eb_overrun     (lane_eb_overrun[0]),
    .eb_data        (lane_eb_data[11:0]),
    .eb_flag        (lane_eb_flag[0]),
    .eb_valid       (lane_eb_valid[0]),
    .eb_level       (lane_eb_level[4:0]),
    .eb_pop         (lane_eb_pop[0]),
    .sym_rot        (lane_sym_rot[1:0]),
    .coef_addr      (lane_coef_addr[4:0]),
    .coef_we        (lane_coef_we[0]),
    .coef_wdata     (lane_coef_wdata),
    .coef_rdata     (lane_coef_rdata[7:0]),
    .adapt_cfg      (lane_adapt_cfg[7:0]),
    .adapt_frozen   (lane_adapt_frozen[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({lane_scan_out[2], scan_in[1], lane_scan_out[0], scan_in[0]}),
    .scan_out       (lane_scan_out[3:0])
  );

  rxmd_lane u_lane1 (
    .rclk           (rclk1),
    .fe_sample      (fe_sample1),
    .core_clk       (clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .rclk_rst_req_n (lane_rclk_rst_req_n[1]),
    .eb_rd_rst_n    (lane_eb_rd_rst_n[1]),
    .rclk_rst_ack   (lane_rclk_rst_ack[1]),
    .eb_overrun     (lane_eb_overrun[1]),
    .eb_data        (lane_eb_data[23:12]),
    .eb_flag        (lane_eb_flag[1]),
    .eb_valid       (lane_eb_valid[1]),
    .eb_level       (lane_eb_level[9:5]),
    .eb_pop         (lane_eb_pop[1]),
    .sym_rot        (lane_sym_rot[3:2]),
    .coef_addr      (lane_coef_addr[9:5]),
    .coef_we        (lane_coef_we[1]),
    .coef_wdata     (lane_coef_wdata),
    .coef_rdata     (lane_coef_rdata[15:8]),
    .adapt_cfg      (lane_adapt_cfg[15:8]),
    .adapt_frozen   (lane_adapt_frozen[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({lane_scan_out[6], scan_in[3], lane_scan_out[4], scan_in[2]}),
    .scan_out       (lane_scan_out[7:4])
  );

  rxmd_lane u_lane2 (
    .rclk           (rclk2),
    .fe_sample      (fe_sample2),
    .core_clk       (clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .rclk_rst_req_n (lane_rclk_rst_req_n[2]),
    .eb_rd_rst_n    (lane_eb_rd_rst_n[2]),
    .rclk_rst_ack   (lane_rclk_rst_ack[2]),
    .eb_overrun     (lane_eb_overrun[2]),
    .eb_data        (lane_eb_data[35:24]),
    .eb_flag        (lane_eb_flag[2]),
    .eb_valid       (lane_eb_valid[2]),
    .eb_level       (lane_eb_level[14:10]),
    .eb_pop         (lane_eb_pop[2]),
    .sym_rot        (lane_sym_rot[5:4]),
    .coef_addr      (lane_coef_addr[14:10]),
    .coef_we        (lane_coef_we[2]),
    .coef_wdata     (lane_coef_wdata),
    .coef_rdata     (lane_coef_rdata[23:16]),
    .adapt_cfg      (lane_adapt_cfg[23:16]),
    .adapt_frozen   (lane_adapt_frozen[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({lane_scan_out[10], scan_in[5], lane_scan_out[8], scan_in[4]}),
    .scan_out       (lane_scan_out[11:8])
  );

  rxmd_lane u_lane3 (
    .rclk           (rclk3),
    .fe_sample      (fe_sample3),
    .core_clk       (clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .rclk_rst_req_n (lane_rclk_rst_req_n[3]),
    .eb_rd_rst_n    (lane_eb_rd_rst_n[3]),
    .rclk_rst_ack   (lane_rclk_rst_ack[3]),
    .eb_overrun     (lane_eb_overrun[3]),
    .eb_data        (lane_eb_data[47:36]),
    .eb_flag        (lane_eb_flag[3]),
    .eb_valid       (lane_eb_valid[3]),
    .eb_level       (lane_eb_level[19:15]),
    .eb_pop         (lane_eb_pop[3]),
    .sym_rot        (lane_sym_rot[7:6]),
    .coef_addr      (lane_coef_addr[19:15]),
    .coef_we        (lane_coef_we[3]),
    .coef_wdata     (lane_coef_wdata),
    .coef_rdata     (lane_coef_rdata[31:24]),
    .adapt_cfg      (lane_adapt_cfg[31:24]),
    .adapt_frozen   (lane_adapt_frozen[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({lane_scan_out[14], scan_in[7], lane_scan_out[12], scan_in[6]}),
    .scan_out       (lane_scan_out[15:12])
  );

  rxmd_lane u_lane4 (
    .rclk           (rclk4),
    .fe_sample      (fe_sample4),
    .core_clk       (clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .rclk_rst_req_n (lane_rclk_rst_req_n[4]),
    .eb_rd_rst_n    (lane_eb_rd_rst_n[4]),
    .rclk_rst_ack   (lane_rclk_rst_ack[4]),
    .eb_overrun     (lane_eb_overrun[4]),
    .eb_data        (lane_eb_data[59:48]),
    .eb_flag        (lane_eb_flag[4]),
    .eb_valid       (lane_eb_valid[4]),
    .eb_level       (lane_eb_level[24:20]),
    .eb_pop         (lane_eb_pop[4]),
    .sym_rot        (lane_sym_rot[9:8]),
    .coef_addr      (lane_coef_addr[24:20]),
    .coef_we        (lane_coef_we[4]),
    .coef_wdata     (lane_coef_wdata),
    .coef_rdata     (lane_coef_rdata[39:32]),
    .adapt_cfg      (lane_adapt_cfg[39:32]),
    .adapt_frozen   (lane_adapt_frozen[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({lane_scan_out[18], scan_in[9], lane_scan_out[16], scan_in[8]}),
    .scan_out       (lane_scan_out[19:16])
  );

  rxmd_lane u_lane5 (
    .rclk           (rclk5),
    .fe_sample      (fe_sample5),
    .core_clk       (clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .rclk_rst_req_n (lane_rclk_rst_req_n[5]),
    .eb_rd_rst_n    (lane_eb_rd_rst_n[5]),
    .rclk_rst_ack   (lane_rclk_rst_ack[5]),
    .eb_overrun     (lane_eb_overrun[5]),
    .eb_data        (lane_eb_data[71:60]),
    .eb_flag        (lane_eb_flag[5]),
    .eb_valid       (lane_eb_valid[5]),
    .eb_level       (lane_eb_level[29:25]),
    .eb_pop         (lane_eb_pop[5]),
    .sym_rot        (lane_sym_rot[11:10]),
    .coef_addr      (lane_coef_addr[29:25]),
    .coef_we        (lane_coef_we[5]),
    .coef_wdata     (lane_coef_wdata),
    .coef_rdata     (lane_coef_rdata[47:40]),
    .adapt_cfg      (lane_adapt_cfg[47:40]),
    .adapt_frozen   (lane_adapt_frozen[5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({lane_scan_out[22], scan_in[11], lane_scan_out[20], scan_in[10]}),
    .scan_out       (lane_scan_out[23:20])
  );

  rxmd_lane u_lane6 (
    .rclk           (rclk6),
    .fe_sample      (fe_sample6),
    .core_clk       (clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .rclk_rst_req_n (lane_rclk_rst_req_n[6]),
    .eb_rd_rst_n    (lane_eb_rd_rst_n[6]),
    .rclk_rst_ack   (lane_rclk_rst_ack[6]),
    .eb_overrun     (lane_eb_overrun[6]),
    .eb_data        (lane_eb_data[83:72]),
    .eb_flag        (lane_eb_flag[6]),
    .eb_valid       (lane_eb_valid[6]),
    .eb_level       (lane_eb_level[34:30]),
    .eb_pop         (lane_eb_pop[6]),
    .sym_rot        (lane_sym_rot[13:12]),
    .coef_addr      (lane_coef_addr[34:30]),
    .coef_we        (lane_coef_we[6]),
    .coef_wdata     (lane_coef_wdata),
    .coef_rdata     (lane_coef_rdata[55:48]),
    .adapt_cfg      (lane_adapt_cfg[55:48]),
    .adapt_frozen   (lane_adapt_frozen[6]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({lane_scan_out[26], scan_in[13], lane_scan_out[24], scan_in[12]}),
    .scan_out       (lane_scan_out[27:24])
  );

  rxmd_lane u_lane7 (
    .rclk           (rclk7),
    .fe_sample      (fe_sample7),
    .core_clk       (clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .rclk_rst_req_n (lane_rclk_rst_req_n[7]),
    .eb_rd_rst_n    (lane_eb_rd_rst_n[7]),
    .rclk_rst_ack   (lane_rclk_rst_ack[7]),
    .eb_overrun     (lane_eb_overrun[7]),
    .eb_data        (lane_eb_data[95:84]),
    .eb_flag        (lane_eb_flag[7]),
    .eb_valid       (lane_eb_valid[7]),
    .eb_level       (lane_eb_level[39:35]),
    .eb_pop         (lane_eb_pop[7]),
    .sym_rot        (lane_sym_rot[15:14]),
    .coef_addr      (lane_coef_addr[39:35]),
    .coef_we        (lane_coef_we[7]),
    .coef_wdata     (lane_coef_wdata),
    .coef_rdata     (lane_coef_rdata[63:56]),
    .adapt_cfg      (lane_adapt_cfg[63:56]),
    .adapt_frozen   (lane_adapt_frozen[7]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({lane_scan_out[30], scan_in[15], lane_scan_out[28], scan_in[14]}),
    .scan_out       (lane_scan_out[31:28])
  );

  // each top chain passes two lane chains
  assign scan_out[0] = lane_scan_out[1];
  assign scan_out[1] = lane_scan_out[3];
  assign scan_out[2] = lane_scan_out[5];
  assign scan_out[3] = lane_scan_out[7];
  assign scan_out[4] = lane_scan_out[9];
  assign scan_out[5] = lane_scan_out[11];
  assign scan_out[6] = lane_scan_out[13];
  assign scan_out[7] = lane_scan_out[15];
  assign scan_out[8] = lane_scan_out[17];
  assign scan_out[9] = lane_scan_out[19];
  assign scan_out[10] = lane_scan_out[21];
  assign scan_out[11] = lane_scan_out[23];
  assign scan_out[12] = lane_scan_out[25];
  assign scan_out[13] = lane_scan_out[27];
  assign scan_out[14] = lane_scan_out[29];
  assign scan_out[15] = lane_scan_out[31];

endmodule
