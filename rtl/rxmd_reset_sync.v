module rxmd_reset_sync #(
  parameter STAGES = 2
) (
  input  wire clk,
  input  wire clear_n,
  input  wire test_mode,
  output wire rst_n
);

  // the clear is held off in test mode so that shifting never clears a stage
  wire clear_active_n = clear_n | test_mode;

  reg [STAGES-1:0] stage;

  always @(posedge clk or negedge clear_active_n) begin
    if (!clear_active_n)
      stage <= {STAGES{1'b0}};
    else
      stage <= {stage[STAGES-2:0], 1'b1};
  end

  assign rst_n = stage[STAGES-1];

endmodule
