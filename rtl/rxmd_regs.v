module rxmd_regs (
  input  wire         clk,
  input  wire         rst_n,

  // bridge from the pclk side
  input  wire         apb_request,
  input  wire [9:0]   apb_address,
  input  wire         apb_write,
  input  wire [31:0]  apb_wdata,
  output reg          apb_acknowledge,
  output reg  [31:0]  apb_rdata,
  output reg          apb_error,

  // status
  input  wire [7:0]   lane_up,
  input  wire [7:0]   lane_locked,
  input  wire         aligned,
  input  wire         store_ready,
  input  wire [7:0]   frozen,
  input  wire [7:0]   overrun,
  input  wire         rbuf_drop,
  input  wire         align_drop,
  input  wire         word_valid,
  input  wire [7:0]   word_flag,
  input  wire [39:0]  eb_level,

  // lane control
  output reg  [7:0]   retrain_start,
  input  wire [7:0]   retrain_busy,
  output reg  [7:0]   save_start,
  input  wire [7:0]   save_busy,
  input  wire [7:0]   freeze_force,
  output reg  [63:0]  adapt_cfg,
  output reg  [23:0]  load_set,
  output reg  [23:0]  save_set,
  output reg  [15:0]  marker_period,

  // coefficient store
  output reg          store_request,
  output reg          store_write,
  output reg  [7:0]   store_address,
  output reg  [63:0]  store_data,
  input  wire         store_done,
  input  wire [63:0]  store_rdata
);

  localparam IDLE   = 3'd0;
  localparam DECODE = 3'd1;
  localparam EXEC   = 3'd2;
  localparam STORE  = 3'd3;
  localparam HOLD   = 3'd4;
  localparam ORPHAN = 3'd5;

  localparam [9:0] ADDR_ID            = 10'h000;
  localparam [9:0] ADDR_RETRAIN       = 10'h002;
  localparam [9:0] ADDR_STATUS        = 10'h003;
  localparam [9:0] ADDR_MARKER_PERIOD = 10'h004;
  localparam [9:0] ADDR_OVERRUN       = 10'h005;
  localparam [9:0] ADDR_RBUF_DROPS    = 10'h006;
  localparam [9:0] ADDR_ALIGN_DROPS   = 10'h007;
  localparam [9:0] ADDR_SAVE          = 10'h008;
  localparam [9:0] ADDR_FROZEN        = 10'h009;
  localparam [9:0] ADDR_EB_PEAK_LO    = 10'h00A;
  localparam [9:0] ADDR_EB_PEAK_HI    = 10'h00B;
  localparam [9:0] ADDR_COEF_ADDR     = 10'h020;
  localparam [9:0] ADDR_COEF_DATA_LO  = 10'h021;
  localparam [9:0] ADDR_COEF_DATA_HI  = 10'h022;
  localparam [9:0] ADDR_COEF_CMD      = 10'h023;

  // INVALID0..7 and LANE_CFG0..7 by bits 9:3 of the word address
  localparam [6:0] GROUP_INVALID  = 7'h02;
  localparam [6:0] GROUP_LANE_CFG = 7'h03;

  localparam [31:0] ID_VALUE = 32'h52584D44;

  wire        request_seen;
  reg  [2:0]  state;

  // registered decode, one cycle ahead of the write
  reg         hit_retrain;
  reg         hit_marker_period;
  reg         hit_overrun;
  reg         hit_rbuf_drops;
  reg         hit_align_drops;
  reg         hit_save;
  reg         hit_lane_cfg;
  reg         hit_invalid;
  reg         hit_coef_addr;
  reg         hit_coef_data_lo;
  reg         hit_coef_data_hi;
  reg         hit_store;
  reg         hit_eb_peak_lo;
  reg         hit_eb_peak_hi;
  reg  [9:0]  access_address;
  reg         access_write;
  reg  [31:0] access_wdata;

  reg  [7:0]   overrun_flags;
  reg  [7:0]   overrun_previous;
  reg  [31:0]  rbuf_drops;
  reg  [31:0]  align_drops;
  reg  [255:0] invalid_count;
  reg  [63:0]  lane_cfg_adapt;
  reg  [39:0]  eb_peak;

  reg  [31:0] read_value;
  reg         mapped;

  rxmd_sync u_request_sync (
    .clk (clk),
    .d   (apb_request),
    .q   (request_seen)
  );

  // decode
  wire       write_strobe   = (state == EXEC) && access_write;
  wire [2:0] lane_select    = access_address[2:0];
  wire       group_invalid  = (access_address[9:3] == GROUP_INVALID);
  wire       group_lane_cfg = (access_address[9:3] == GROUP_LANE_CFG);
  wire       store_command  = (access_address == ADDR_COEF_CMD) && (access_wdata[1:0] == 2'd1 || access_wdata[1:0] == 2'd2);

  always @(*) begin
    read_value = 32'd0;
    mapped     = 1'b1;
    case (access_address)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_RETRAIN:       read_value = {24'd0, retrain_busy};
      ADDR_STATUS:        read_value = {14'd0, store_ready, aligned, lane_locked, lane_up};
      ADDR_MARKER_PERIOD: read_value = {16'd0, marker_period};
      ADDR_OVERRUN:       read_value = {24'd0, overrun_flags};
      ADDR_RBUF_DROPS:    read_value = rbuf_drops;
      ADDR_ALIGN_DROPS:   read_value = align_drops;
      ADDR_SAVE:          read_value = {24'd0, save_busy};
      ADDR_FROZEN:        read_value = {24'd0, frozen};
      ADDR_EB_PEAK_LO:    read_value = {3'd0, eb_peak[19:15], 3'd0, eb_peak[14:10], 3'd0, eb_peak[9:5], 3'd0, eb_peak[4:0]};
      ADDR_EB_PEAK_HI:    read_value = {3'd0, eb_peak[39:35], 3'd0, eb_peak[34:30], 3'd0, eb_peak[29:25], 3'd0, eb_peak[24:20]};
      ADDR_COEF_ADDR:     read_value = {24'd0, store_address};
      ADDR_COEF_DATA_LO:  read_value = store_data[31:0];
      ADDR_COEF_DATA_HI:  read_value = store_data[63:32];
      ADDR_COEF_CMD:      read_value = 32'd0;
      default: begin
        if (group_invalid)
          read_value = invalid_count[32*lane_select +: 32];
        else if (group_lane_cfg)
          read_value = {17'd0, save_set[3*lane_select +: 3], 1'b0, load_set[3*lane_select +: 3], lane_cfg_adapt[8*lane_select +: 8]};
        else
          mapped = 1'b0;
      end
    endcase
  end

  // access sequence
  always @(posedge clk) begin
    if (!rst_n) begin
      state             <= IDLE;
      access_address    <= 10'd0;
      access_write      <= 1'b0;
      access_wdata      <= 32'd0;
      hit_retrain       <= 1'b0;
      hit_marker_period <= 1'b0;
      hit_overrun       <= 1'b0;
      hit_rbuf_drops    <= 1'b0;
      hit_align_drops   <= 1'b0;
      hit_save          <= 1'b0;
      hit_lane_cfg      <= 1'b0;
      hit_invalid       <= 1'b0;
      hit_coef_addr     <= 1'b0;
      hit_coef_data_lo  <= 1'b0;
      hit_coef_data_hi  <= 1'b0;
      hit_store         <= 1'b0;
      hit_eb_peak_lo    <= 1'b0;
      hit_eb_peak_hi    <= 1'b0;
      apb_acknowledge   <= 1'b0;
      apb_rdata         <= 32'd0;
      apb_error         <= 1'b0;
      store_request     <= 1'b0;
      store_write       <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_seen && !apb_acknowledge) begin
            access_address <= apb_address;
            access_write   <= apb_write;
            access_wdata   <= apb_wdata;
            state          <= DECODE;
          end
        end
        DECODE: begin
          hit_retrain       <= (access_address == ADDR_RETRAIN);
          hit_marker_period <= (access_address == ADDR_MARKER_PERIOD);
          hit_overrun       <= (access_address == ADDR_OVERRUN);
          hit_rbuf_drops    <= (access_address == ADDR_RBUF_DROPS);
          hit_align_drops   <= (access_address == ADDR_ALIGN_DROPS);
          hit_save          <= (access_address == ADDR_SAVE);
          hit_lane_cfg      <= group_lane_cfg;
          hit_invalid       <= group_invalid;
          hit_coef_addr     <= (access_address == ADDR_COEF_ADDR);
          hit_coef_data_lo  <= (access_address == ADDR_COEF_DATA_LO);
          hit_coef_data_hi  <= (access_address == ADDR_COEF_DATA_HI);
          hit_store         <= store_command;
          hit_eb_peak_lo    <= (access_address == ADDR_EB_PEAK_LO);
          hit_eb_peak_hi    <= (access_address == ADDR_EB_PEAK_HI);
          apb_rdata         <= access_write ? 32'd0 : read_value;
          apb_error         <= !mapped;
          state             <= EXEC;
        end
        EXEC: begin
          if (access_write && hit_store) begin
            store_request <= 1'b1;
            store_write   <= (access_wdata[1:0] == 2'd1);
            state         <= STORE;
          end else begin
            apb_acknowledge <= 1'b1;
            state           <= HOLD;
          end
        end
        // A store access can outlast a request that presetn drops. It is then
        // finished without an acknowledge, which would answer the next access.
        STORE: begin
          if (store_done) begin
            store_request   <= 1'b0;
            apb_rdata       <= 32'd0;
            apb_error       <= 1'b0;
            apb_acknowledge <= 1'b1;
            state           <= HOLD;
          end else if (!request_seen) begin
            state <= ORPHAN;
          end
        end
        ORPHAN: begin
          if (store_done) begin
            store_request <= 1'b0;
            state         <= IDLE;
          end
        end
        default: begin
          if (!request_seen) begin
            apb_acknowledge <= 1'b0;
            state           <= IDLE;
          end
        end
      endcase
    end
  end

  // lane requests, written bits of a running request are ignored
  always @(posedge clk) begin
    if (!rst_n) begin
      retrain_start <= 8'd0;
      save_start    <= 8'd0;
    end else begin
      retrain_start <= (write_strobe && hit_retrain) ? (access_wdata[7:0] & ~retrain_busy) : 8'd0;
      save_start    <= (write_strobe && hit_save) ? (access_wdata[7:0] & ~save_busy) : 8'd0;
    end
  end

  // configuration
  always @(posedge clk) begin : configuration
    integer k;
    if (!rst_n) begin
      marker_period  <= 16'd64;
      lane_cfg_adapt <= {8{8'h7C}};
      load_set       <= 24'd0;
      save_set       <= 24'd0;
      store_address  <= 8'd0;
      store_data     <= 64'd0;
    end else begin
      if (write_strobe && hit_marker_period)
        marker_period <= access_wdata[15:0];
      // one constant slice per lane, because yosys turns a variable slice on
      // the left into a negative shift that verilator misreads on its netlist
      for (k = 0; k < 8; k = k + 1) begin
        if (write_strobe && hit_lane_cfg && lane_select == k[2:0]) begin
          lane_cfg_adapt[8*k +: 8] <= access_wdata[7:0];
          load_set[3*k +: 3]       <= access_wdata[10:8];
          save_set[3*k +: 3]       <= access_wdata[14:12];
        end
      end
      if (write_strobe && hit_coef_addr)
        store_address <= access_wdata[7:0];
      if (write_strobe && hit_coef_data_lo)
        store_data[31:0] <= access_wdata;
      if (write_strobe && hit_coef_data_hi)
        store_data[63:32] <= access_wdata;
      if (state == STORE && store_done && !store_write)
        store_data <= store_rdata;
    end
  end

  // freeze bit forced during a save
  always @(posedge clk) begin : freeze_merge
    integer k;
    if (!rst_n) begin
      adapt_cfg <= {8{8'h7C}};
    end else begin
      for (k = 0; k < 8; k = k + 1)
        adapt_cfg[8*k +: 8] <= {lane_cfg_adapt[8*k+7] | freeze_force[k], lane_cfg_adapt[8*k +: 7]};
    end
  end

  // overrun events, an event wins over a clear in the same cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      overrun_flags    <= 8'd0;
      overrun_previous <= 8'd0;
    end else begin
      overrun_previous <= overrun;
      if (write_strobe && hit_overrun)
        overrun_flags <= (overrun_flags & ~access_wdata[7:0]) | (overrun & ~overrun_previous);
      else
        overrun_flags <= overrun_flags | (overrun & ~overrun_previous);
    end
  end

  // saturating counters, a write clears
  always @(posedge clk) begin
    if (!rst_n) begin
      rbuf_drops <= 32'd0;
    end else if (write_strobe && hit_rbuf_drops) begin
      rbuf_drops <= 32'd0;
    end else if (rbuf_drop && !(&rbuf_drops)) begin
      rbuf_drops <= rbuf_drops + 32'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      align_drops <= 32'd0;
    end else if (write_strobe && hit_align_drops) begin
      align_drops <= 32'd0;
    end else if (align_drop && !(&align_drops)) begin
      align_drops <= align_drops + 32'd1;
    end
  end

  // highest level of each up lane, a write clears its register and drops that cycle's update
  always @(posedge clk) begin : peak_levels
    integer k;
    if (!rst_n) begin
      eb_peak <= 40'd0;
    end else begin
      for (k = 0; k < 8; k = k + 1) begin
        if (write_strobe && (k < 4 ? hit_eb_peak_lo : hit_eb_peak_hi))
          eb_peak[5*k +: 5] <= 5'd0;
        else if (lane_up[k] && eb_level[5*k +: 5] > eb_peak[5*k +: 5])
          eb_peak[5*k +: 5] <= eb_level[5*k +: 5];
      end
    end
  end

  always @(posedge clk) begin : invalid_counters
    integer k;
    if (!rst_n) begin
      invalid_count <= 256'd0;
    end else begin
      for (k = 0; k < 8; k = k + 1) begin
        if (write_strobe && hit_invalid && lane_select == k[2:0])
          invalid_count[32*k +: 32] <= 32'd0;
        else if (word_valid && word_flag[k] && !(&invalid_count[32*k +: 32]))
          invalid_count[32*k +: 32] <= invalid_count[32*k +: 32] + 32'd1;
      end
    end
  end

endmodule
