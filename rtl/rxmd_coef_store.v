module rxmd_coef_store (
  input  wire         clk,
  input  wire         rst_n,
  output reg          ready,
  input  wire [7:0]   lane_up,

  // loads from the reset sequencer
  input  wire [7:0]   load_request,
  input  wire [23:0]  load_set,
  output reg  [7:0]   load_done,

  // saves
  input  wire [7:0]   save_start,
  input  wire [7:0]   save_cancel,
  input  wire [23:0]  save_set,
  output wire [7:0]   save_busy,
  output wire [7:0]   save_locked,
  output wire [7:0]   freeze_force,
  input  wire [7:0]   freeze_sent,

  // lane coefficient ports
  input  wire [7:0]   adapt_frozen,
  output reg  [7:0]   frozen,
  input  wire [63:0]  coef_rdata,
  output reg  [39:0]  coef_addr,
  output reg  [7:0]   coef_we,
  output reg  [7:0]   coef_wdata,

  // word access from the register file
  input  wire         access_request,
  input  wire         access_write,
  input  wire [7:0]   access_address,
  input  wire [63:0]  access_data,
  output reg          access_done,
  output reg  [63:0]  access_rdata
);

  localparam FILL         = 3'd0;
  localparam IDLE         = 3'd1;
  localparam LOAD_WAIT    = 3'd2;
  localparam LOAD_BYTES   = 3'd3;
  localparam SAVE_WRITE   = 3'd4;
  localparam READ_WAIT    = 3'd5;
  localparam READ_CAPTURE = 3'd6;

  localparam SAVE_IDLE  = 2'd0;
  localparam SAVE_WAIT  = 2'd1;
  localparam SAVE_READY = 2'd2;
  localparam SAVE_BUSY  = 2'd3;

  // word 3 of the default set, r_i = 64 at bits 210, 220 and 230 of the set
  localparam [63:0] DEFAULT_WORD3 = 64'h0000_1004_0100_0000;

  reg  [2:0]   mem_state;
  reg  [7:0]   step;
  reg  [2:0]   load_lane;
  reg  [2:0]   load_set_q;
  reg  [2:0]   save_set_q;
  reg          capture;

  reg          ram_enable;
  reg          ram_write;
  reg  [7:0]   ram_address;
  reg  [63:0]  ram_wdata;
  wire [63:0]  ram_rdata;

  reg  [15:0]  save_state;
  reg  [7:0]   stale;
  reg          gather_active;
  reg  [2:0]   gather_lane;
  reg  [5:0]   gather_issue;
  reg  [3:0]   gather_pipe;
  reg  [4:0]   gather_count;
  reg          save_full;
  reg  [255:0] save_buffer;
  reg  [63:0]  rdata_q;

  reg  [2:0]   load_pick;
  reg  [2:0]   ready_pick;
  wire [7:0]   load_pending = load_request & ~load_done;
  wire [7:0]   save_ready;
  wire         gather_start = !gather_active && !save_full && (|save_ready);
  wire         gather_issuing = gather_active && !gather_issue[5];
  wire         save_finish = (mem_state == SAVE_WRITE) && (step[1:0] == 2'd3);
  wire         load_write = (mem_state == LOAD_BYTES);

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      wire [1:0] current = save_state[2*lane +: 2];
      assign save_busy[lane]    = (current != SAVE_IDLE);
      assign save_locked[lane]  = current[1];
      assign freeze_force[lane] = (current != SAVE_IDLE) && !stale[lane];
      assign save_ready[lane]   = (current == SAVE_READY);
    end
  endgenerate

  // lowest lane first
  always @(*) begin : load_choice
    integer k;
    load_pick = 3'd0;
    for (k = 7; k >= 0; k = k - 1) begin
      if (load_pending[k])
        load_pick = k[2:0];
    end
  end

  always @(*) begin : save_choice
    integer k;
    ready_pick = 3'd0;
    for (k = 7; k >= 0; k = k - 1) begin
      if (save_ready[k])
        ready_pick = k[2:0];
    end
  end

  rxmd_coef_ram u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_wdata),
    .read_data  (ram_rdata)
  );

  // memory sequence, loads before saves before register accesses
  always @(posedge clk) begin
    if (!rst_n) begin
      mem_state    <= FILL;
      step         <= 8'd0;
      ready        <= 1'b0;
      load_lane    <= 3'd0;
      load_set_q   <= 3'd0;
      save_set_q   <= 3'd0;
      capture      <= 1'b0;
      load_done    <= 8'd0;
      access_done  <= 1'b0;
      access_rdata <= 64'd0;
      ram_enable   <= 1'b0;
      ram_write    <= 1'b0;
      ram_address  <= 8'd0;
      ram_wdata    <= 64'd0;
    end else begin
      ram_enable  <= 1'b0;
      ram_write   <= 1'b0;
      load_done   <= 8'd0;
      access_done <= 1'b0;
      capture     <= (mem_state == READ_WAIT);
      if (capture)
        access_rdata <= ram_rdata;
      case (mem_state)
        FILL: begin
          ram_enable  <= 1'b1;
          ram_write   <= 1'b1;
          ram_address <= step;
          ram_wdata   <= (step[1:0] == 2'd3) ? DEFAULT_WORD3 : 64'd0;
          step        <= step + 8'd1;
          if (step == 8'd255) begin
            ready     <= 1'b1;
            mem_state <= IDLE;
          end
        end
        IDLE: begin
          step <= 8'd0;
          if (|load_pending) begin
            load_lane   <= load_pick;
            load_set_q  <= load_set[3*load_pick +: 3];
            ram_enable  <= 1'b1;
            ram_address <= {load_pick, load_set[3*load_pick +: 3], 2'd0};
            mem_state   <= LOAD_WAIT;
          end else if (save_full) begin
            save_set_q <= save_set[3*gather_lane +: 3];
            mem_state  <= SAVE_WRITE;
          end else if (access_request && !access_done) begin
            ram_enable  <= 1'b1;
            ram_write   <= access_write;
            ram_address <= access_address;
            ram_wdata   <= access_data;
            if (access_write)
              access_done <= 1'b1;
            else
              mem_state <= READ_WAIT;
          end
        end
        LOAD_WAIT: begin
          mem_state <= LOAD_BYTES;
        end
        LOAD_BYTES: begin
          step <= step + 8'd1;
          if (step[2:0] == 3'd7) begin
            if (step[4:3] == 2'd3) begin
              load_done[load_lane] <= 1'b1;
              mem_state            <= IDLE;
            end else begin
              ram_enable  <= 1'b1;
              ram_address <= {load_lane, load_set_q, step[4:3] + 2'd1};
              mem_state   <= LOAD_WAIT;
            end
          end
        end
        SAVE_WRITE: begin
          ram_enable  <= 1'b1;
          ram_write   <= 1'b1;
          ram_address <= {gather_lane, save_set_q, step[1:0]};
          ram_wdata   <= save_buffer[63:0];
          step        <= step + 8'd1;
          if (step[1:0] == 2'd3)
            mem_state <= IDLE;
        end
        READ_WAIT: begin
          mem_state <= READ_CAPTURE;
        end
        default: begin
          access_done <= 1'b1;
          mem_state   <= IDLE;
        end
      endcase
    end
  end

  // shadow writes of a load and reads of a save, never on the same lane
  always @(posedge clk) begin : shadow_access
    integer k;
    if (!rst_n) begin
      coef_addr  <= 40'd0;
      coef_we    <= 8'd0;
      coef_wdata <= 8'd0;
      rdata_q    <= 64'd0;
      frozen     <= 8'd0;
    end else begin
      rdata_q <= coef_rdata;
      frozen  <= adapt_frozen;
      coef_we <= 8'd0;

      // one constant slice per lane, because yosys turns a variable slice on
      // the left into a negative shift that verilator misreads on its netlist
      for (k = 0; k < 8; k = k + 1) begin
        if (gather_issuing && gather_lane == k[2:0])
          coef_addr[5*k +: 5] <= gather_issue[4:0];
        if (load_write && load_lane == k[2:0])
          coef_addr[5*k +: 5] <= step[4:0];
      end
      if (load_write) begin
        coef_we[load_lane] <= 1'b1;
        coef_wdata         <= ram_rdata[8*step[2:0] +: 8];
      end
    end
  end

  // per-lane save requests
  // A save that starts while the acknowledge is high and no freeze is sent
  // marks it stale and holds its own freeze back until it has fallen,
  // because it is left from an earlier freeze that the lane may have lifted.
  always @(posedge clk) begin : save_requests
    integer k;
    if (!rst_n) begin
      save_state <= {8{SAVE_IDLE}};
      stale      <= 8'd0;
    end else begin
      for (k = 0; k < 8; k = k + 1) begin
        if (!frozen[k])
          stale[k] <= 1'b0;
        case (save_state[2*k +: 2])
          SAVE_IDLE: begin
            if (save_start[k] && !save_cancel[k]) begin
              save_state[2*k +: 2] <= SAVE_WAIT;
              stale[k]             <= frozen[k] && !freeze_sent[k];
            end
          end
          SAVE_WAIT: begin
            if (save_cancel[k])
              save_state[2*k +: 2] <= SAVE_IDLE;
            else if (frozen[k] && lane_up[k] && !stale[k])
              save_state[2*k +: 2] <= SAVE_READY;
          end
          SAVE_READY: begin
            if (gather_start && ready_pick == k[2:0])
              save_state[2*k +: 2] <= SAVE_BUSY;
          end
          default: begin
            if (save_finish && gather_lane == k[2:0])
              save_state[2*k +: 2] <= SAVE_IDLE;
          end
        endcase
      end
    end
  end

  // live bytes of one frozen lane into the save buffer, byte 0 ends at the bottom
  always @(posedge clk) begin
    if (!rst_n) begin
      gather_active <= 1'b0;
      gather_lane   <= 3'd0;
      gather_issue  <= 6'd0;
      gather_pipe   <= 4'd0;
      gather_count  <= 5'd0;
      save_full     <= 1'b0;
      save_buffer   <= 256'd0;
    end else begin
      gather_pipe <= {gather_pipe[2:0], gather_issuing};
      if (gather_start) begin
        gather_active <= 1'b1;
        gather_lane   <= ready_pick;
        gather_issue  <= 6'd0;
        gather_count  <= 5'd0;
      end
      if (gather_issuing)
        gather_issue <= gather_issue + 6'd1;
      if (gather_pipe[3]) begin
        save_buffer  <= {rdata_q[8*gather_lane +: 8], save_buffer[255:8]};
        gather_count <= gather_count + 5'd1;
        if (gather_count == 5'd31) begin
          gather_active <= 1'b0;
          save_full     <= 1'b1;
        end
      end
      if (mem_state == SAVE_WRITE) begin
        save_buffer <= {64'd0, save_buffer[255:64]};
        if (save_finish)
          save_full <= 1'b0;
      end
    end
  end

endmodule
