module rxmd_adapt #(
  parameter FFE_TAPS = 2
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    scan_en,
  input  wire [11:0]             decision,
  input  wire [11:0]             error,
  input  wire                    primed,
  input  wire [239:0]            shadow,
  input  wire [6:0]              cfg,
  input  wire                    freeze,
  output reg  [59:0]             matrix,
  output reg  [30*FFE_TAPS-1:0]  taps,
  output reg  [719:0]            thresholds,
  output wire [239:0]            live
);

  // the deepest lag reaches this many samples into the word before
  localparam HISTORY = FFE_TAPS + 1;

  reg [3*HISTORY-1:0] decision_before;
  reg [2:0]           error_before;
  reg                 adapting_before;

  wire [30*FFE_TAPS-1:0] taps_next;
  wire [719:0]           thresholds_next;
  wire                   gated_clk;

  // previous word's decisions and last errors, and the windows they make with the word in stage 9
  wire [3*HISTORY+11:0] decisions = {decision, decision_before};
  wire [14:0]           errors = {error, error_before};

  always @(posedge clk) begin
    if (!rst_n) begin
      decision_before <= {3*HISTORY{1'b1}};
      error_before <= 3'b111;
    end else begin
      decision_before <= decision[11 -: 3*HISTORY];
      error_before <= error[11:9];
    end
  end

  // accumulators and stage 12 only need a clock while some group adapts, and one cycle after
  wire adapting = ~freeze & (|cfg[6:3]);

  always @(posedge clk) begin
    if (!rst_n)
      adapting_before <= 1'b0;
    else
      adapting_before <= adapting;
  end

  rxmd_clock_gate u_gate (
    .clk         (clk),
    .enable      (~rst_n | adapting | adapting_before),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  genvar i;
  genvar s;
  genvar k;
  genvar t;
  genvar o;
  generate

    for (k = 0; k < 24; k = k + 1) begin : g_coefficient
      localparam TAP = (k >= 6 && k < 15) ? (k - 6) % 3 : 0;
      localparam GROUP = (k < 6) ? 3 : (k < 15) ? 4 : (k < 21) ? 5 : 6;

      if (TAP < FFE_TAPS) begin : g_adapt
        // bit s is set when symbol s moves the coefficient up
        wire [3:0] rise;

        for (s = 0; s < 4; s = s + 1) begin : g_symbol
          if (k < 6) begin : g_matrix
            localparam ROW = k / 2;
            localparam COLUMN = (k % 2 == 0) ? ((ROW == 0) ? 1 : 0) : ((ROW == 2) ? 1 : 2);
            assign rise[s] = error[3*s+ROW] ^ decision[3*s+COLUMN];
          end else if (k < 15) begin : g_ffe
            localparam MODE = (k - 6) / 3;
            if (TAP == 0) begin : g_pre
              assign rise[s] = errors[3*s+MODE] ^ decisions[3*(HISTORY+s)+MODE];
            end else begin : g_post
              assign rise[s] = errors[3*(s+1)+MODE] ^ decisions[3*(HISTORY+s-TAP-2)+MODE];
            end
          end else if (k < 21) begin : g_dfe
            localparam MODE = (k - 15) / 2;
            localparam LAG = (k - 15) % 2 + 1;
            assign rise[s] = error[3*s+MODE] ~^ decisions[3*(HISTORY+s-LAG)+MODE];
          end else begin : g_level
            localparam MODE = k - 21;
            assign rise[s] = error[3*s+MODE] ~^ decision[3*s+MODE];
          end
        end

        // votes are even, so stage 10 keeps half the vote with the update sign folded in
        wire [2:0] count = {2'b00, rise[0]} + {2'b00, rise[1]} + {2'b00, rise[2]} + {2'b00, rise[3]};
        reg  [2:0] vote;

        always @(posedge clk) begin
          if (!rst_n || !primed)
            vote <= 3'd0;
          else
            vote <= count - 3'd2;
        end

        // stage 11
        reg  signed [15:0] acc;
        wire signed [16:0] unit = {{13{vote[2]}}, vote, 1'b0};
        wire signed [16:0] delta = unit <<< cfg[2:0];
        wire signed [16:0] sum = {acc[15], acc} + delta;
        wire               in_range = (sum[16] == sum[15]);

        always @(posedge gated_clk) begin
          if (!rst_n)
            acc <= {shadow[10*k +: 10], 6'd0};
          else if (~freeze & cfg[GROUP])
            acc <= in_range ? sum[15:0] : {sum[16], {15{~sum[16]}}};
        end

        assign live[10*k +: 10] = acc[15:6];
      end else begin : g_absent
        reg [9:0] kept;

        always @(posedge clk) begin
          if (!rst_n)
            kept <= shadow[10*k +: 10];
        end

        assign live[10*k +: 10] = kept;
      end
    end

    // stage 12 reads the accumulators alone, which hold the shadow after the
    // first cycle of reset, so the shadow's crossing ends at the accumulators
    // stage 12 taps in the order the equalizer takes them
    for (i = 0; i < 3; i = i + 1) begin : g_tap_mode
      for (t = 0; t < FFE_TAPS; t = t + 1) begin : g_tap
        assign taps_next[10*(FFE_TAPS*i+t) +: 10] = live[10*(6+3*i+t) +: 10];
      end
    end

    // stage 12 thresholds
    for (i = 0; i < 3; i = i + 1) begin : g_threshold_mode
      wire [9:0]         first_tap = live[10*(15+2*i) +: 10];
      wire [9:0]         second_tap = live[10*(16+2*i) +: 10];
      wire [9:0]         reference = live[10*(21+i) +: 10];
      wire signed [11:0] first = {{2{first_tap[9]}}, first_tap};
      wire signed [11:0] second = {{2{second_tap[9]}}, second_tap};
      wire signed [11:0] full = {{2{reference[9]}}, reference};
      wire signed [11:0] half = {{3{reference[9]}}, reference[9:1]};

      // outcome bit 0 is the sign of d[n-1], bit 1 the sign of d[n-2]
      wire signed [11:0] trail [0:3];
      assign trail[0] = -first - second;
      assign trail[1] = first - second;
      assign trail[2] = second - first;
      assign trail[3] = first + second;

      for (o = 0; o < 4; o = o + 1) begin : g_outcome
        assign thresholds_next[12*(20*i+5*o) +: 60] = {trail[o] - half, trail[o] + half,
                                                       trail[o] - full, trail[o] + full, trail[o]};
      end
    end

  endgenerate

  always @(posedge gated_clk) begin
    matrix <= live[59:0];
    taps <= taps_next;
    thresholds <= thresholds_next;
  end

endmodule
