module rxmd_align (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [7:0]   lane_up,
  input  wire [15:0]  marker_period,

  // lane buffer ports
  input  wire [39:0]  eb_level,
  input  wire [7:0]   eb_valid,
  input  wire [95:0]  eb_data,
  input  wire [7:0]   eb_flag,
  input  wire [7:0]   eb_overrun,
  output reg  [7:0]   eb_pop,
  output reg  [15:0]  sym_rot,

  output reg          drain,
  output reg          out_valid,
  output reg  [95:0]  out_data,
  output reg  [7:0]   out_flag,

  output wire [7:0]   lane_locked,
  output wire         aligned,
  output reg          align_drop,
  output reg  [7:0]   overrun
);

  localparam [11:0] MARKER = 12'h547;

  localparam ACQUIRE = 2'd0;
  localparam DESKEW  = 2'd1;
  localparam ALIGNED = 2'd2;
  localparam DRAIN   = 2'd3;

  // the 16-cycle drain pulse plus the time for a lane's overrun flag to clear
  localparam [4:0] DRAIN_CYCLES = 5'd23;

  localparam SEARCH = 2'd0;
  localparam VERIFY = 2'd1;
  localparam LOCKED = 2'd2;

  // returned words, one cycle behind the lane pins
  reg  [7:0]   valid_q;
  reg  [95:0]  data_q;
  reg  [7:0]   flag_q;

  // requests of the last cycles and the marker requests among them
  reg  [7:0]   pop_2;
  reg  [7:0]   pop_3;
  reg  [7:0]   tag_1;
  reg  [7:0]   tag_2;
  reg  [7:0]   tag_3;
  reg  [7:0]   tag_4;

  reg  [1:0]   state;
  reg  [15:0]  period;
  reg  [2:0]   hold_timer;
  reg  [3:0]   idle_timer;
  reg  [4:0]   drain_timer;
  reg          marker_pending;

  reg  [15:0]  lane_state;
  reg  [95:0]  previous;
  reg  [7:0]   previous_valid;
  reg  [47:0]  ignore;
  reg  [127:0] position;
  reg  [7:0]   stopped;
  reg  [7:0]   held;
  reg  [7:0]   held_flag;

  wire [7:0]   have;
  wire [7:0]   request;
  wire [7:0]   marker_request;
  wire [7:0]   arrive;
  wire [7:0]   marker_due;
  wire [7:0]   is_marker;
  wire [7:0]   tag_fail;
  wire [7:0]   marker_back;
  wire [7:0]   searching;
  wire         all_up = &lane_up;
  wire         all_have = &have;
  wire         overrun_hit = |(overrun & lane_up);
  wire         idle_expired = (idle_timer == 4'd12);
  wire [7:0]   crowded;
  wire         align_fail = (|tag_fail) || overrun_hit || !all_up || idle_expired || (|crowded);
  wire         marker_complete = &(held | marker_back);
  wire         release_holds = (state == DESKEW) && (|stopped) && !(&stopped) && (hold_timer == 3'd7);
  wire         restart = (state == DRAIN);

  assign aligned = (state == ALIGNED);

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      wire [4:0]  level  = eb_level[5*lane +: 5];
      wire [1:0]  mode   = lane_state[2*lane +: 2];
      wire [11:0] word   = data_q[12*lane +: 12];
      wire [11:0] prior  = previous[12*lane +: 12];
      wire [20:0] window = {word[8:0], prior};

      // eb_level is used straight from the lane pins, which register it, so
      // that it misses only the requests now at the pin and the one before
      wire level_1 = |level;
      wire level_2 = |level[4:1];
      wire level_3 = (|level[4:2]) | (&level[1:0]);
      assign have[lane] = (eb_pop[lane] & pop_2[lane]) ? level_3 :
                          (eb_pop[lane] | pop_2[lane]) ? level_2 : level_1;

      // a lane this full while aligned means another lane has stopped, and
      // waiting for the idle timer would overrun it
      assign crowded[lane] = (level >= 5'd11);

      assign request[lane] = (state == ACQUIRE) ? (lane_up[lane] & have[lane]) :
                             (state == DESKEW)  ? (lane_up[lane] & have[lane] & !stopped[lane]) :
                             (state == ALIGNED) ? all_have : 1'b0;

      // position counts places from the last marker up to the request of the
      // cycle before, which is added here, so the late request only selects.
      // the compare is by magnitude so that a shorter period cannot be missed
      wire [15:0] position_next = position[16*lane +: 16] + 16'd1;
      wire        at_marker_0   = (position[16*lane +: 16] >= period);
      wire        at_marker_1   = (position_next >= period);
      wire        at_marker     = !tag_1[lane] && (eb_pop[lane] ? at_marker_1 : at_marker_0);
      assign marker_request[lane] = request[lane] && (mode != SEARCH) && at_marker;

      assign arrive[lane]      = valid_q[lane];
      assign is_marker[lane]   = (word == MARKER);
      assign marker_due[lane]  = arrive[lane] & tag_4[lane];
      assign tag_fail[lane]    = marker_due[lane] & !is_marker[lane];
      assign marker_back[lane] = marker_due[lane] & is_marker[lane];
      assign lane_locked[lane] = (mode == LOCKED);
      assign searching[lane]   = (mode == SEARCH);

      // search window of the last two words, offset 0 is the previous word
      wire found_0 = (window[11:0] == MARKER);
      wire found_1 = (window[14:3] == MARKER);
      wire found_2 = (window[17:6] == MARKER);
      wire found_3 = (window[20:9] == MARKER);

      // the marker was the previous word and this word is place 1, so the
      // requests in flight take the next places
      wire [2:0] entry_place = 3'd2 + {2'd0, eb_pop[lane]} + {2'd0, pop_2[lane]} + {2'd0, pop_3[lane]};

      always @(posedge clk) begin
        if (!rst_n) begin
          lane_state[2*lane +: 2] <= SEARCH;
          sym_rot[2*lane +: 2]    <= 2'd0;
          previous[12*lane +: 12] <= 12'd0;
          previous_valid[lane]    <= 1'b0;
          ignore[6*lane +: 6]     <= 6'd0;
          position[16*lane +: 16] <= 16'd0;
        end else if (!lane_up[lane] || restart) begin
          lane_state[2*lane +: 2] <= SEARCH;
          previous_valid[lane]    <= 1'b0;
          ignore[6*lane +: 6]     <= 6'd0;
        end else begin
          if (arrive[lane])
            previous[12*lane +: 12] <= word;

          // a marker request restarts the count at place 1
          if (tag_1[lane])
            position[16*lane +: 16] <= 16'd1;
          else if (eb_pop[lane])
            position[16*lane +: 16] <= position_next;

          case (mode)
            SEARCH: begin
              if (arrive[lane]) begin
                if (ignore[6*lane +: 6] != 6'd0) begin
                  ignore[6*lane +: 6] <= ignore[6*lane +: 6] - 6'd1;
                end else if (!previous_valid[lane]) begin
                  previous_valid[lane] <= 1'b1;
                end else if (found_0) begin
                  lane_state[2*lane +: 2]  <= VERIFY;
                  position[16*lane +: 16]  <= {13'd0, entry_place};
                end else if (found_1 || found_2 || found_3) begin
                  sym_rot[2*lane +: 2] <= sym_rot[2*lane +: 2] + (found_1 ? 2'd1 : found_2 ? 2'd2 : 2'd3);
                  ignore[6*lane +: 6]  <= 6'd32;
                  previous_valid[lane] <= 1'b0;
                end
              end
            end
            VERIFY: begin
              if (marker_due[lane])
                lane_state[2*lane +: 2] <= is_marker[lane] ? LOCKED : SEARCH;
            end
            default: begin
              if (tag_fail[lane])
                lane_state[2*lane +: 2] <= SEARCH;
            end
          endcase
        end
      end
    end
  endgenerate

  // lane pins in, requests out
  always @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 8'd0;
      data_q  <= 96'd0;
      flag_q  <= 8'd0;
      overrun <= 8'd0;
      eb_pop  <= 8'd0;
      pop_2   <= 8'd0;
      pop_3   <= 8'd0;
      tag_1   <= 8'd0;
      tag_2   <= 8'd0;
      tag_3   <= 8'd0;
      tag_4   <= 8'd0;
    end else begin
      valid_q <= eb_valid;
      data_q  <= eb_data;
      flag_q  <= eb_flag;
      overrun <= eb_overrun;
      eb_pop  <= request;
      pop_2   <= eb_pop;
      pop_3   <= pop_2;
      tag_1   <= marker_request;
      tag_2   <= tag_1;
      tag_3   <= tag_2;
      tag_4   <= tag_3;
    end
  end

  // alignment over all lanes
  always @(posedge clk) begin : alignment
    integer k;
    if (!rst_n) begin
      state          <= ACQUIRE;
      period         <= 16'd64;
      hold_timer     <= 3'd0;
      idle_timer     <= 4'd0;
      drain_timer    <= 5'd0;
      marker_pending <= 1'b0;
      stopped        <= 8'd0;
      held           <= 8'd0;
      held_flag      <= 8'd0;
      drain          <= 1'b0;
      align_drop     <= 1'b0;
    end else begin
      drain      <= 1'b0;
      align_drop <= 1'b0;

      // the programmed period is taken while any lane searches
      if (|searching)
        period <= marker_period;

      case (state)
        ACQUIRE: begin
          if (overrun_hit) begin
            drain       <= 1'b1;
            drain_timer <= DRAIN_CYCLES;
            state       <= DRAIN;
          end else if (all_up && (&lane_locked)) begin
            stopped    <= 8'd0;
            held       <= 8'd0;
            hold_timer <= 3'd0;
            state      <= DESKEW;
          end
        end
        DESKEW: begin
          for (k = 0; k < 8; k = k + 1) begin
            if (marker_request[k])
              stopped[k] <= 1'b1;
            if (marker_back[k] && stopped[k]) begin
              held[k]      <= 1'b1;
              held_flag[k] <= flag_q[k];
            end
          end
          hold_timer <= (|stopped) ? hold_timer + 3'd1 : 3'd0;
          if (overrun_hit) begin
            drain       <= 1'b1;
            drain_timer <= DRAIN_CYCLES;
            state       <= DRAIN;
          end else if (!all_up || !(&lane_locked) || (|tag_fail)) begin
            state <= ACQUIRE;
          end else if (&stopped) begin
            marker_pending <= 1'b1;
            idle_timer     <= 4'd0;
            state          <= ALIGNED;
          end else if (release_holds) begin
            // the held markers are dropped and the next ones are held
            stopped    <= 8'd0;
            held       <= 8'd0;
            hold_timer <= 3'd0;
          end
        end
        ALIGNED: begin
          if (marker_pending) begin
            for (k = 0; k < 8; k = k + 1) begin
              if (marker_back[k]) begin
                held[k]      <= 1'b1;
                held_flag[k] <= flag_q[k];
              end
            end
            if (marker_complete) begin
              marker_pending <= 1'b0;
              held           <= 8'd0;
            end
          end
          if (all_have)
            idle_timer <= 4'd0;
          else if (!idle_expired)
            idle_timer <= idle_timer + 4'd1;
          if (align_fail) begin
            align_drop  <= 1'b1;
            drain       <= 1'b1;
            drain_timer <= DRAIN_CYCLES;
            state       <= DRAIN;
          end
        end
        default: begin
          stopped        <= 8'd0;
          held           <= 8'd0;
          marker_pending <= 1'b0;
          drain_timer    <= drain_timer - 5'd1;
          if (drain_timer == 5'd0)
            state <= ACQUIRE;
        end
      endcase
    end
  end

  // aligned words to the receive buffer
  always @(posedge clk) begin : word_out
    integer k;
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= 96'd0;
      out_flag  <= 8'd0;
    end else begin
      out_valid <= (state == ALIGNED) && !align_fail && (marker_pending ? marker_complete : (&arrive));
      for (k = 0; k < 8; k = k + 1) begin
        out_data[12*k +: 12] <= (marker_pending && held[k]) ? MARKER : data_q[12*k +: 12];
        out_flag[k]          <= (marker_pending && held[k]) ? held_flag[k] : flag_q[k];
      end
    end
  end

endmodule
