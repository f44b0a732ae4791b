module rxmd_dfe (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [131:0] equalized,
  input  wire [3:0]   common_in,
  input  wire [719:0] thresholds,
  output reg  [11:0]  decision,
  output reg  [11:0]  error,
  output reg  [3:0]   invalid,
  output wire         primed
);

  reg [239:0] compare;
  reg [3:0]   common_held;
  reg [3:0]   fill;

  wire [239:0] compare_next;
  wire [11:0]  decision_next;
  wire [11:0]  error_next;
  wire [11:0]  dead;

  genvar s;
  genvar i;
  genvar j;
  generate

    // stage 8 compares, five per outcome: D, EP, EN, GP, GN
    for (s = 0; s < 4; s = s + 1) begin : g_sample
      for (i = 0; i < 3; i = i + 1) begin : g_mode
        wire signed [11:0] level = {equalized[11*(3*s+i)+10], equalized[11*(3*s+i) +: 11]};
        for (j = 0; j < 20; j = j + 1) begin : g_compare
          wire signed [11:0] threshold = thresholds[12*(20*i+j) +: 12];
          assign compare_next[20*(3*s+i)+j] = (level >= threshold);
        end
      end
    end

    // stage 9 resolves the outcomes along the word
    for (i = 0; i < 3; i = i + 1) begin : g_resolve
      // entries 0 and 1 are samples 2 and 3 of the word before
      wire [4:0] history = {decision_next[6+i], decision_next[3+i], decision_next[i], decision[9+i], decision[6+i]};
      for (s = 0; s < 4; s = s + 1) begin : g_sample
        wire [1:0]  outcome = {history[s], history[s+1]};
        wire [19:0] options = compare[20*(3*s+i) +: 20];
        wire [4:0]  chosen = options[5*outcome +: 5];
        assign decision_next[3*s+i] = chosen[0];
        assign error_next[3*s+i] = chosen[0] ? chosen[1] : chosen[2];
        assign dead[3*s+i] = ~chosen[3] & chosen[4];
      end
    end

  endgenerate

  // words since release, so that stage 9 keeps its reset value until the first word arrives
  always @(posedge clk) begin
    if (!rst_n)
      fill <= 4'd0;
    else if (!primed)
      fill <= fill + 4'd1;
  end

  assign primed = fill[3] & fill[0];

  always @(posedge clk) begin
    if (!rst_n) begin
      compare <= 240'd0;
      common_held <= 4'd0;
    end else begin
      compare <= compare_next;
      common_held <= common_in;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || !fill[3]) begin
      decision <= 12'hfff;
      error <= 12'hfff;
      invalid <= 4'd0;
    end else begin
      decision <= decision_next;
      error <= error_next;
      invalid <= common_held | {|dead[11:9], |dead[8:6], |dead[5:3], |dead[2:0]};
    end
  end

endmodule
