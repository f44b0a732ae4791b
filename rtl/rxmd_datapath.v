module rxmd_datapath #(
  parameter FFE_TAPS = 2
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [111:0] sample,
  input  wire [239:0] shadow,
  input  wire [6:0]   cfg,
  input  wire         freeze,
  output wire [11:0]  data,
  output wire [3:0]   invalid,
  output wire [239:0] live
);

  wire [111:0]            captured;
  wire [107:0]            mode;
  wire [3:0]              mode_common;
  wire [119:0]            decoupled;
  wire [3:0]              decoupled_common;
  wire [131:0]            equalized;
  wire [3:0]              equalized_common;
  wire [11:0]             error;
  wire                    primed;
  wire [59:0]             matrix;
  wire [30*FFE_TAPS-1:0]  taps;
  wire [719:0]            thresholds;

  rxmd_capture u_capture (
    .clk      (clk),
    .rst_n    (rst_n),
    .sample   (sample),
    .captured (captured)
  );

  rxmd_hadamard u_hadamard (
    .clk      (clk),
    .rst_n    (rst_n),
    .captured (captured),
    .mode     (mode),
    .common   (mode_common)
  );

  rxmd_decouple u_decouple (
    .clk        (clk),
    .rst_n      (rst_n),
    .mode       (mode),
    .common_in  (mode_common),
    .matrix     (matrix),
    .decoupled  (decoupled),
    .common_out (decoupled_common)
  );

  rxmd_ffe #(
    .FFE_TAPS (FFE_TAPS)
  ) u_ffe (
    .clk        (clk),
    .rst_n      (rst_n),
    .decoupled  (decoupled),
    .common_in  (decoupled_common),
    .taps       (taps),
    .equalized  (equalized),
    .common_out (equalized_common)
  );

  rxmd_dfe u_dfe (
    .clk        (clk),
    .rst_n      (rst_n),
    .equalized  (equalized),
    .common_in  (equalized_common),
    .thresholds (thresholds),
    .decision   (data),
    .error      (error),
    .invalid    (invalid),
    .primed     (primed)
  );

  rxmd_adapt #(
    .FFE_TAPS (FFE_TAPS)
  ) u_adapt (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .decision   (data),
    .error      (error),
    .primed     (primed),
    .shadow     (shadow),
    .cfg        (cfg),
    .freeze     (freeze),
    .matrix     (matrix),
    .taps       (taps),
    .thresholds (thresholds),
    .live       (live)
  );

endmodule
