module rxmd_ffe #(
  parameter FFE_TAPS = 2
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire [119:0]            decoupled,
  input  wire [3:0]              common_in,
  input  wire [30*FFE_TAPS-1:0]  taps,
  output reg  [131:0]            equalized,
  output reg  [3:0]              common_out
);

  reg [119:0]             current;
  reg [119:0]             previous;
  reg [144*FFE_TAPS-1:0]  product;
  reg [3:0]               common_current;
  reg [3:0]               common_product;

  wire [144*FFE_TAPS-1:0] product_next;
  wire [131:0]            equalized_next;

  genvar t;
  genvar s;
  genvar i;
  generate

    // stage 6 products
    for (t = 0; t < FFE_TAPS; t = t + 1) begin : g_tap
      for (s = 0; s < 4; s = s + 1) begin : g_sample
        // positions 0 to 3 are the word before, 4 to 7 the word in stage 5, 8 the next word's first
        localparam POSITION = 4 + s + ((t == 0) ? 1 : (t == 1) ? -3 : -4);
        for (i = 0; i < 3; i = i + 1) begin : g_mode
          wire signed [9:0]  coefficient = taps[10*(FFE_TAPS*i+t) +: 10];
          wire signed [9:0]  source;
          wire [7:0]         unused_fraction;
          if (POSITION < 4) begin : g_previous
            assign source = previous[10*(3*POSITION+i) +: 10];
          end else if (POSITION < 8) begin : g_current
            assign source = current[10*(3*(POSITION-4)+i) +: 10];
          end else begin : g_next
            assign source = decoupled[10*i +: 10];
          end
          assign {product_next[12*(12*t+3*s+i) +: 12], unused_fraction} = coefficient * source;
        end
      end
    end

    // stage 7 sums
    for (s = 0; s < 4; s = s + 1) begin : g_sum_sample
      for (i = 0; i < 3; i = i + 1) begin : g_sum_mode
        // previous has moved on by one word, so it holds the main cursor of the word in stage 6
        wire signed [12:0] partial [0:FFE_TAPS];
        assign partial[0] = {{3{previous[10*(3*s+i)+9]}}, previous[10*(3*s+i) +: 10]};
        for (t = 0; t < FFE_TAPS; t = t + 1) begin : g_add
          wire [11:0] term = product[12*(12*t+3*s+i) +: 12];
          assign partial[t+1] = partial[t] + {term[11], term};
        end
        wire signed [12:0] sum = partial[FFE_TAPS];
        wire               in_range = (sum[12:10] == {3{sum[10]}});
        assign equalized_next[11*(3*s+i) +: 11] = in_range ? sum[10:0] : {sum[12], {10{~sum[12]}}};
      end
    end

  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      current <= 120'd0;
      previous <= 120'd0;
      product <= {144*FFE_TAPS{1'b0}};
      equalized <= 132'd0;
      common_current <= 4'd0;
      common_product <= 4'd0;
      common_out <= 4'd0;
    end else begin
      current <= decoupled;
      previous <= current;
      product <= product_next;
      equalized <= equalized_next;
      common_current <= common_in;
      common_product <= common_current;
      common_out <= common_product;
    end
  end

endmodule
