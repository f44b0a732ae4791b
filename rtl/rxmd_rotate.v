module rxmd_rotate (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [1:0]  rotation,
  input  wire [11:0] data,
  input  wire [3:0]  invalid,
  output reg  [12:0] word
);

  reg [11:0] data_last;
  reg [3:0]  invalid_last;

  // symbols 0 to 3 come from the previous word, 4 to 7 from the current one
  wire [23:0] data_stream    = {data, data_last};
  wire [7:0]  invalid_stream = {invalid, invalid_last};

  wire [11:0] data_rotated    = data_stream[3*rotation +: 12];
  wire [3:0]  invalid_rotated = invalid_stream[{1'b0, rotation} +: 4];

  always @(posedge clk) begin
    if (!rst_n) begin
      data_last    <= 12'd0;
      invalid_last <= 4'd0;
      word         <= 13'd0;
    end else begin
      data_last    <= data;
      invalid_last <= invalid;
      word         <= {|invalid_rotated, data_rotated};
    end
  end

endmodule
