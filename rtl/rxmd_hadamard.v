module rxmd_hadamard (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [111:0] captured,
  output reg  [107:0] mode,
  output reg  [3:0]   common
);

  wire [107:0] mode_next;
  wire [3:0]   common_next;

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_sample
      wire signed [8:0] x0 = {{2{captured[28*s+6]}}, captured[28*s +: 7]};
      wire signed [8:0] x1 = {{2{captured[28*s+13]}}, captured[28*s+7 +: 7]};
      wire signed [8:0] x2 = {{2{captured[28*s+20]}}, captured[28*s+14 +: 7]};
      wire signed [8:0] x3 = {{2{captured[28*s+27]}}, captured[28*s+21 +: 7]};

      wire signed [8:0] m0 = x0 - x1 + x2 - x3;
      wire signed [8:0] m1 = x0 + x1 - x2 - x3;
      wire signed [8:0] m2 = x0 - x1 - x2 + x3;
      wire signed [8:0] sum = x0 + x1 + x2 + x3;

      assign mode_next[27*s +: 27] = {m2, m1, m0};
      assign common_next[s] = (sum > 9'sd47) | (sum < -9'sd48);
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      mode <= 108'd0;
      common <= 4'd0;
    end else begin
      mode <= mode_next;
      common <= common_next;
    end
  end

endmodule
