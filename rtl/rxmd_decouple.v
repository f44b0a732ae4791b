module rxmd_decouple (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [107:0] mode,
  input  wire [3:0]   common_in,
  input  wire [59:0]  matrix,
  output reg  [119:0] decoupled,
  output reg  [3:0]   common_out
);

  reg [263:0] product;
  reg [107:0] mode_held;
  reg [3:0]   common_held;

  wire [263:0] product_next;
  wire [119:0] decoupled_next;

  genvar s;
  genvar k;
  genvar i;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_sample

      // stage 3 products
      for (k = 0; k < 6; k = k + 1) begin : g_term
        // term k is c_ij of row k / 2, its two columns in rising order
        localparam ROW = k / 2;
        localparam COLUMN = (k % 2 == 0) ? ((ROW == 0) ? 1 : 0) : ((ROW == 2) ? 1 : 2);
        wire signed [9:0]  coefficient = matrix[10*k +: 10];
        wire signed [8:0]  source = mode[9*(3*s+COLUMN) +: 9];
        wire [7:0]         unused_fraction;
        assign {product_next[11*(6*s+k) +: 11], unused_fraction} = coefficient * source;
      end

      // stage 4 sums
      for (i = 0; i < 3; i = i + 1) begin : g_mode
        wire [8:0]         own = mode_held[9*(3*s+i) +: 9];
        wire [10:0]        first = product[11*(6*s+2*i) +: 11];
        wire [10:0]        second = product[11*(6*s+2*i+1) +: 11];
        wire signed [11:0] sum = {{3{own[8]}}, own} + {first[10], first} + {second[10], second};
        wire               in_range = (sum[11:9] == {3{sum[9]}});
        assign decoupled_next[10*(3*s+i) +: 10] = in_range ? sum[9:0] : {sum[11], {9{~sum[11]}}};
      end

    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      product <= 264'd0;
      mode_held <= 108'd0;
      common_held <= 4'd0;
      decoupled <= 120'd0;
      common_out <= 4'd0;
    end else begin
      product <= product_next;
      mode_held <= mode;
      common_held <= common_in;
      decoupled <= decoupled_next;
      common_out <= common_held;
    end
  end

endmodule
