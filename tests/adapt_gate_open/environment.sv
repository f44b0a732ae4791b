// clk toggles at every step
module environment (
  input wire         rst_n,
  input wire         scan_en,
  input wire [11:0]  decision,
  input wire [11:0]  error,
  input wire         primed,
  input wire [239:0] shadow,
  input wire [6:0]   cfg,
  input wire         freeze
);

  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  adapt_gate_open u_miter (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .decision (decision),
    .error    (error),
    .primed   (primed),
    .shadow   (shadow),
    .cfg      (cfg),
    .freeze   (freeze)
  );

endmodule
