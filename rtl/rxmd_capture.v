module rxmd_capture (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [111:0] sample,
  output reg  [111:0] captured
);

  // falling edge of the balanced tree lies inside the front end's window,
  // so the samples need neither an early clock branch nor hold buffers
  reg [111:0] falling;

  always @(negedge clk)
    falling <= sample;

  always @(posedge clk) begin
    if (!rst_n)
      captured <= 112'd0;
    else
      captured <= falling;
  end

endmodule
