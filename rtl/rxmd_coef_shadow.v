module rxmd_coef_shadow (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [4:0]   addr,
  input  wire         we,
  input  wire [7:0]   wdata,
  input  wire [239:0] live,
  output wire [239:0] shadow,
  output reg  [7:0]   rdata
);

  reg  [255:0] bytes;
  wire         gated_clk;

  // the clock also runs in reset so that the bytes clear
  rxmd_clock_gate u_gate (
    .clk         (clk),
    .enable      (we | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  integer index;

  always @(posedge gated_clk) begin
    for (index = 0; index < 32; index = index + 1) begin
      if (!rst_n)
        bytes[8*index +: 8] <= 8'd0;
      else if (addr == index[4:0])
        bytes[8*index +: 8] <= wdata;
    end
  end

  assign shadow = bytes[239:0];

  // bits 240 to 255 read back as loaded
  wire [255:0] readback = {bytes[255:240], live};

  always @(posedge clk) begin
    if (!rst_n)
      rdata <= 8'd0;
    else
      rdata <= readback[8*addr +: 8];
  end

endmodule
