module rxmd_reset_seq (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       store_ready,
  input  wire [7:0] retrain_start,
  output wire [7:0] retrain_busy,
  input  wire [7:0] save_locked,
  output wire [7:0] save_cancel,
  output wire [7:0] load_request,
  input  wire [7:0] load_done,
  input  wire [7:0] rclk_rst_ack,
  input  wire       drain,
  output reg  [7:0] rclk_rst_req_n,
  output reg  [7:0] eb_rd_rst_n,
  output wire [7:0] lane_up
);

  localparam RESET   = 2'd0;
  localparam LOAD    = 2'd1;
  localparam RELEASE = 2'd2;
  localparam UP      = 2'd3;

  reg  [7:0]  ack;
  reg  [15:0] state;
  reg  [7:0]  retrain_pending;
  reg  [7:0]  retrain_active;
  reg  [15:0] state_next;
  wire [7:0]  retrain_go;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      wire [1:0] current = state[2*lane +: 2];
      // a save that already has its freeze acknowledge finishes first
      assign retrain_go[lane]   = retrain_pending[lane] && (current == UP || current == RELEASE) && !save_locked[lane];
      assign load_request[lane] = (current == LOAD);
      assign lane_up[lane]      = (current == UP);
    end
  endgenerate

  assign save_cancel  = retrain_go;
  assign retrain_busy = retrain_pending | retrain_active;

  always @(*) begin : next_state
    integer k;
    state_next = state;
    for (k = 0; k < 8; k = k + 1) begin
      case (state[2*k +: 2])
        RESET: begin
          if (store_ready && !ack[k])
            state_next[2*k +: 2] = LOAD;
        end
        LOAD: begin
          if (load_done[k])
            state_next[2*k +: 2] = RELEASE;
        end
        RELEASE: begin
          if (retrain_go[k])
            state_next[2*k +: 2] = RESET;
          else if (ack[k])
            state_next[2*k +: 2] = UP;
        end
        default: begin
          if (retrain_go[k])
            state_next[2*k +: 2] = RESET;
        end
      endcase
    end
  end

  always @(posedge clk) begin : lane_sequence
    integer k;
    if (!rst_n) begin
      ack             <= 8'd0;
      state           <= {8{RESET}};
      retrain_pending <= 8'd0;
      retrain_active  <= 8'd0;
      rclk_rst_req_n  <= 8'd0;
      eb_rd_rst_n     <= 8'd0;
    end else begin
      ack             <= rclk_rst_ack;
      state           <= state_next;
      retrain_pending <= (retrain_pending | retrain_start) & ~retrain_go;
      for (k = 0; k < 8; k = k + 1) begin
        if (retrain_go[k])
          retrain_active[k] <= 1'b1;
        else if (state_next[2*k +: 2] == UP)
          retrain_active[k] <= 1'b0;
        rclk_rst_req_n[k] <= (state_next[2*k +: 2] == RELEASE) || (state_next[2*k +: 2] == UP);
        // one low cycle is a drain, the lane holds its read side until the writer acknowledges
        eb_rd_rst_n[k]    <= (state_next[2*k +: 2] == UP) && !drain;
      end
    end
  end

endmodule
