module rxmd_reset_sync #(
  parameter STAGES = 2
) (
  input  wire clk,
  input  wire clear_n,
  input  wire test_mode,
  input  wire scan_en,
  output wire rst_n
);

  // the clear is held off in test mode so that shifting never clears a stage
  wire clear_active_n = clear_n | test_mode;

  reg  [STAGES-1:0] stage;
  wire              first_d;

  // Only the first stage takes a scan mux, since the kit has no scan flop with a clear. The NAND is a
  // kit cell so that synthesis keeps it, and it reads the last stage until the chains are stitched.
  NAND2x1_ASAP7_75t_R u_scan_mux (
    .A (scan_en),
    .B (stage[STAGES-1]),
    .Y (first_d)
  );

  always @(posedge clk or negedge clear_active_n) begin
    if (!clear_active_n)
      stage <= {STAGES{1'b0}};
    else
      stage <= {stage[STAGES-2:0], first_d};
  end

  assign rst_n = stage[STAGES-1];

endmodule
