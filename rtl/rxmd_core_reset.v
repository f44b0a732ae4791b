module rxmd_core_reset (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  input  wire scan_en,
  output wire core_rst_n,
  output wire core_stop_n
);

  wire       request_n;
  reg [39:0] delay;
  wire       clear_n;

  rxmd_sync u_request_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (request_n)
  );

  // no reset here, the line is part of the reset path itself
  always @(posedge clk) begin
    delay <= {delay[38:0], request_n};
  end

  // entry waits for the delay line, release does not
  assign clear_n = request_n | delay[39];

  // low from the clock edge before the core reset, for outputs that must
  // already be low in the first cycle of the reset
  assign core_stop_n = request_n | delay[38];

  rxmd_reset_sync #(
    .STAGES (2)
  ) u_reset_sync (
    .clk       (clk),
    .clear_n   (clear_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_n     (core_rst_n)
  );

endmodule
