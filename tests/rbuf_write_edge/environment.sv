// clk toggles at every step and starts high. The aligner's word, valid and
// flag leave registers on the rising edge of the same clock, so they change
// only with a rising edge.
module environment (
  input wire        rst_n,
  input wire        stop_n,
  input wire        in_valid,
  input wire [95:0] in_data,
  input wire [7:0]  in_flag,
  input wire        ll_ready
);

  reg clk = 1'b1;

  always @($global_clock) begin
    clk <= !clk;
    if (!$rose(clk))
      assume ($stable(in_valid) && $stable(in_data) && $stable(in_flag));
  end

  rbuf_write_edge u_miter (
    .clk      (clk),
    .rst_n    (rst_n),
    .stop_n   (stop_n),
    .in_valid (in_valid),
    .in_data  (in_data),
    .in_flag  (in_flag),
    .ll_ready (ll_ready)
  );

endmodule
