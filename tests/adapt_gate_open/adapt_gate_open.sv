// the adaptation against a copy whose clock gate takes the inverted test enable
module adapt_gate_open (
  input wire         clk,
  input wire         rst_n,
  input wire         scan_en,
  input wire [11:0]  decision,
  input wire [11:0]  error,
  input wire         primed,
  input wire [239:0] shadow,
  input wire [6:0]   cfg,
  input wire         freeze
);

  wire [59:0]  gold_matrix;
  wire [29:0]  gold_taps;
  wire [719:0] gold_thresholds;
  wire [239:0] gold_live;
  wire [59:0]  gate_matrix;
  wire [29:0]  gate_taps;
  wire [719:0] gate_thresholds;
  wire [239:0] gate_live;

  rxmd_adapt #(.FFE_TAPS(1)) u_gold (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .decision   (decision),
    .error      (error),
    .primed     (primed),
    .shadow     (shadow),
    .cfg        (cfg),
    .freeze     (freeze),
    .matrix     (gold_matrix),
    .taps       (gold_taps),
    .thresholds (gold_thresholds),
    .live       (gold_live)
  );

  rxmd_adapt_gate #(.FFE_TAPS(1)) u_gate (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .decision   (decision),
    .error      (error),
    .primed     (primed),
    .shadow     (shadow),
    .cfg        (cfg),
    .freeze     (freeze),
    .matrix     (gate_matrix),
    .taps       (gate_taps),
    .thresholds (gate_thresholds),
    .live       (gate_live)
  );

  // what the last edges saw
  reg [1:0]   edges = 2'd0;
  reg         reset_1;
  reg         reset_2;
  reg [239:0] shadow_1;
  reg [239:0] shadow_2;
  reg [239:0] live_1;
  reg [59:0]  matrix_next;
  reg [29:0]  taps_next;
  reg [719:0] thresholds_next;

  always @(posedge clk) begin
    if (edges != 2'd3)
      edges <= edges + 2'd1;
    reset_1 <= rst_n;
    reset_2 <= reset_1;
    shadow_1 <= shadow;
    shadow_2 <= shadow_1;
    live_1 <= gold_live;
    matrix_next <= gold_live[59:0];
    taps_next <= u_gold.taps_next;
    thresholds_next <= u_gold.thresholds_next;
  end

  // a reset lasts two edges at least, and the shadow holds over the last two
  always @(*) begin
    if (edges < 2'd2)
      assume (!rst_n);
    else if (rst_n && !reset_1)
      assume (!reset_2 && shadow_1 == shadow_2);
  end

  always @(*) begin
    if (edges >= 2'd2) begin
      assert (gate_matrix == gold_matrix);
      assert (gate_taps == gold_taps);
      assert (gate_thresholds == gold_thresholds);
      assert (gate_live == gold_live);

      // stage 12 of either copy holds what the accumulators gave at the last edge
      assert (gold_matrix == matrix_next && gold_taps == taps_next && gold_thresholds == thresholds_next);
      assert (u_gate.adapting_before == u_gold.adapting_before);
      if (!reset_2)
        assert (live_1 == shadow_2);
      if (!reset_1)
        assert (gold_live == shadow_1 && !u_gold.adapting_before);
      if (reset_1 && !u_gold.adapting_before)
        assert (gold_live == live_1);
    end
  end

  // both copies hold the same state apart from stage 12
  always @(*)
    if (edges >= 2'd2) begin
      assert (u_gate.decision_before == u_gold.decision_before);
      assert (u_gate.error_before == u_gold.error_before);
    end

  for (genvar k = 0; k < 24; k++) begin : g_coefficient
    if (k < 6 || k >= 15 || (k - 6) % 3 == 0) begin : g_adapt
      always @(*)
        if (edges >= 2'd2) begin
          assert (u_gate.g_coefficient[k].g_adapt.acc == u_gold.g_coefficient[k].g_adapt.acc);
          assert (u_gate.g_coefficient[k].g_adapt.vote == u_gold.g_coefficient[k].g_adapt.vote);
        end
    end else begin : g_absent
      always @(*)
        if (edges >= 2'd2)
          assert (u_gate.g_coefficient[k].g_absent.kept == u_gold.g_coefficient[k].g_absent.kept);
    end
  end

endmodule
