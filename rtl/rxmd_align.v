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

  // the drain passes the sequencer's and the lane's boundary registers, so
  // every lane's cleared level and overrun are seen here four cycles after
  // the request. a lane still waiting for its writer reads empty from then on
  localparam [1:0] DRAIN_CYCLES = 2'd3;

  localparam SEARCH  = 2'd0;
  localparam VERIFY  = 2'd1;
  localparam LOCKED  = 2'd2;
  localparam CONFIRM = 2'd3;

  // a lane that passed its marker fewer places ago than this keeps a hold
  // from starting, because it cannot return that marker
  localparam [15:0] RECENT_PLACES = 16'd8;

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
  reg  [1:0]   drain_timer;
  reg          marker_pending;

  reg  [15:0]  lane_state;
  reg  [95:0]  previous;
  reg  [7:0]   previous_valid;
  reg  [47:0]  ignore;
  reg  [15:0]  candidate;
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
  wire [7:0]   recent;
  wire [7:0]   hold_open;
  wire [7:0]   rephase;
  wire         all_up = &lane_up;
  wire         all_have = &have;
  wire         overrun_hit = |(overrun & lane_up);
  wire         idle_expired = (idle_timer == 4'd12);
  wire [7:0]   crowded;
  wire         align_fail = (|tag_fail) || overrun_hit || !all_up || idle_expired || (|crowded);
  wire         marker_complete = &(held | marker_back);
  wire         hold_expired = (state == DESKEW) && (|stopped) && !(&stopped) && (hold_timer == 3'd7);
  wire         lane_lost = !all_up || !(&lane_locked) || (|tag_fail);
  wire         deskew_fail = overrun_hit || (|crowded) || hold_expired || ((|stopped) && lane_lost);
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

      // deskew holds start only at a marker that no other lane has passed
      assign recent[lane]    = tag_1[lane] || (position[16*lane +: 16] < RECENT_PLACES);
      assign hold_open[lane] = (|stopped) || !(|(recent & ~(8'd1 << lane)));

      // search window of the last two words, offset 0 is the previous word
      wire found_0 = (window[11:0] == MARKER);
      wire found_1 = (window[14:3] == MARKER);
      wire found_2 = (window[17:6] == MARKER);
      wire found_3 = (window[20:9] == MARKER);

      wire [1:0] found_offset = found_1 ? 2'd1 : found_2 ? 2'd2 : 2'd3;
      wire       found_other  = found_1 || found_2 || found_3;
      wire [1:0] offset       = candidate[2*lane +: 2];
      wire       confirmed    = (offset == 2'd1) ? found_1 : (offset == 2'd2) ? found_2 : found_3;
      wire       looking      = arrive[lane] && (ignore[6*lane +: 6] == 6'd0) && previous_valid[lane];

      // a candidate's own check may be requested in this cycle, and its tag
      // cannot be dropped before it is registered, so the find waits
      wire       found_marker = found_0 && !((mode == CONFIRM) && at_marker_1);

      // the marker was the previous word and this word is place 1, so the
      // requests in flight take the next places
      wire [2:0] entry_place = 3'd2 + {2'd0, eb_pop[lane]} + {2'd0, pop_2[lane]} + {2'd0, pop_3[lane]};

      // a rotation that wraps past 3 puts the marker in this word, not the
      // previous one, so this word is place 0
      wire [2:0] rotation_sum = {1'b0, sym_rot[2*lane +: 2]} + {1'b0, offset};
      wire [2:0] confirm_place = entry_place - {2'd0, rotation_sum[2]};

      // a new marker place drops the marker requests still in flight
      wire check = (mode == CONFIRM) && marker_due[lane];
      assign rephase[lane] = ((mode == SEARCH) || (mode == CONFIRM)) &&
                             ((check && confirmed) || (looking && (found_marker || ((mode == SEARCH) && found_other))));

      always @(posedge clk) begin
        if (!rst_n) begin
          lane_state[2*lane +: 2] <= SEARCH;
          sym_rot[2*lane +: 2]    <= 2'd0;
          previous[12*lane +: 12] <= 12'd0;
          previous_valid[lane]    <= 1'b0;
          ignore[6*lane +: 6]     <= 6'd0;
          candidate[2*lane +: 2]  <= 2'd0;
          position[16*lane +: 16] <= 16'd0;
        end else if (!lane_up[lane] || restart) begin
          lane_state[2*lane +: 2] <= SEARCH;
          previous_valid[lane]    <= 1'b0;
          ignore[6*lane +: 6]     <= 6'd0;
        end else begin
          if (arrive[lane])
            previous[12*lane +: 12] <= word;

          if (arrive[lane] && (ignore[6*lane +: 6] != 6'd0))
            ignore[6*lane +: 6] <= ignore[6*lane +: 6] - 6'd1;

          // a marker request restarts the count at place 1
          if (tag_1[lane])
            position[16*lane +: 16] <= 16'd1;
          else if (eb_pop[lane])
            position[16*lane +: 16] <= position_next;

          // at the right rotation the only find at offset 0 is the marker
          // itself, once a period, so a failed check or a second find at
          // offset 0 within a period steps the rotation
          case (mode)
            SEARCH, CONFIRM: begin
              if (check && confirmed) begin
                sym_rot[2*lane +: 2]    <= rotation_sum[1:0];
                ignore[6*lane +: 6]     <= 6'd32;
                previous_valid[lane]    <= 1'b0;
                lane_state[2*lane +: 2] <= VERIFY;
                position[16*lane +: 16] <= {13'd0, confirm_place};
              end else if (looking && found_marker) begin
                lane_state[2*lane +: 2] <= VERIFY;
                position[16*lane +: 16] <= {13'd0, entry_place};
              end else if (check) begin
                sym_rot[2*lane +: 2]    <= sym_rot[2*lane +: 2] + 2'd1;
                ignore[6*lane +: 6]     <= 6'd32;
                previous_valid[lane]    <= 1'b0;
                lane_state[2*lane +: 2] <= SEARCH;
              end else if (arrive[lane] && (ignore[6*lane +: 6] == 6'd0) && !previous_valid[lane]) begin
                previous_valid[lane] <= 1'b1;
              end else if (looking && found_other && (mode == SEARCH)) begin
                // this word stands for the marker, so that the check falls
                // on the word that completes the window one period on
                candidate[2*lane +: 2]  <= found_offset;
                lane_state[2*lane +: 2] <= CONFIRM;
                position[16*lane +: 16] <= {13'd0, entry_place - 3'd1};
              end
            end
            VERIFY: begin
              if (marker_due[lane] && is_marker[lane]) begin
                lane_state[2*lane +: 2] <= LOCKED;
              end else if ((marker_due[lane] || (looking && found_0)) && (ignore[6*lane +: 6] == 6'd0)) begin
                sym_rot[2*lane +: 2]    <= sym_rot[2*lane +: 2] + 2'd1;
                ignore[6*lane +: 6]     <= 6'd32;
                previous_valid[lane]    <= 1'b0;
                lane_state[2*lane +: 2] <= SEARCH;
              end else if (marker_due[lane]) begin
                // the rotation may not have reached the lane yet
                lane_state[2*lane +: 2] <= SEARCH;
              end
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
      tag_2   <= tag_1 & ~rephase;
      tag_3   <= tag_2 & ~rephase;
      tag_4   <= tag_3 & ~rephase;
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
      drain_timer    <= 2'd0;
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
            if (marker_request[k] && hold_open[k])
              stopped[k] <= 1'b1;
            if (marker_back[k] && stopped[k]) begin
              held[k]      <= 1'b1;
              held_flag[k] <= flag_q[k];
            end
          end
          hold_timer <= (|stopped) ? hold_timer + 3'd1 : 3'd0;
          // a held lane cannot be released without the words that it
          // gathered, so a hold that fails drains every lane
          if (deskew_fail) begin
            drain       <= 1'b1;
            drain_timer <= DRAIN_CYCLES;
            state       <= DRAIN;
          end else if (lane_lost) begin
            state <= ACQUIRE;
          end else if (&stopped) begin
            marker_pending <= 1'b1;
            idle_timer     <= 4'd0;
            state          <= ALIGNED;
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
          drain_timer    <= drain_timer - 2'd1;
          if (drain_timer == 2'd0)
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
