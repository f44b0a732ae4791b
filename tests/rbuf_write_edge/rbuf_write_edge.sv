// the read buffer against a copy whose low memory is written on the falling edge,
// for the stream bits FIRST to FIRST + 7 of {ll_flag, ll_data}
module rbuf_write_edge #(
  parameter FIRST = 0
) (
  input wire        clk,
  input wire        rst_n,
  input wire        stop_n,
  input wire        in_valid,
  input wire [95:0] in_data,
  input wire [7:0]  in_flag,
  input wire        ll_ready
);

  wire        gold_drop;
  wire        gold_valid;
  wire [95:0] gold_data;
  wire [7:0]  gold_flag;
  wire        gate_drop;
  wire        gate_valid;
  wire [95:0] gate_data;
  wire [7:0]  gate_flag;

  rxmd_rbuf u_gold (
    .clk      (clk),
    .rst_n    (rst_n),
    .stop_n   (stop_n),
    .in_valid (in_valid),
    .in_data  (in_data),
    .in_flag  (in_flag),
    .drop     (gold_drop),
    .ll_valid (gold_valid),
    .ll_data  (gold_data),
    .ll_flag  (gold_flag),
    .ll_ready (ll_ready)
  );

  rxmd_rbuf_gate u_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .stop_n   (stop_n),
    .in_valid (in_valid),
    .in_data  (in_data),
    .in_flag  (in_flag),
    .drop     (gate_drop),
    .ll_valid (gate_valid),
    .ll_data  (gate_data),
    .ll_flag  (gate_flag),
    .ll_ready (ll_ready)
  );

  // both copies start from the same memory contents, whatever they are
  reg first = 1'b1;

  always @(negedge clk)
    first <= 1'b0;

  // control, and the invariants that make the proof inductive
  always @(*) begin
    assert (gate_drop == gold_drop);
    assert (gate_valid == gold_valid);
    assert (u_gate.write_pointer == u_gold.write_pointer);
    assert (u_gate.read_pointer == u_gold.read_pointer);
    assert (u_gate.count == u_gold.count);
    assert (u_gate.ram_valid == u_gold.ram_valid);
    assert (u_gate.prefetch_valid == u_gold.prefetch_valid);
    assert (u_gold.count <= 8'd128);
    assert (u_gold.count[6:0] == u_gold.write_pointer - u_gold.read_pointer);
  end

  wire [103:0] gold_word = {gold_flag, gold_data};
  wire [103:0] gate_word = {gate_flag, gate_data};
  wire [103:0] gold_ram_word = {u_gold.u_ram.high_read[39:0], u_gold.u_ram.low_read};
  wire [103:0] gate_ram_word = {u_gate.u_ram.high_read[39:0], u_gate.u_ram.low_read};
  wire [103:0] in_word = {in_flag, in_data};

  for (genvar column = FIRST; column < FIRST + 8; column++) begin : g_column
    always @(*) begin
      assert (gate_word[column] == gold_word[column]);
      assert (u_gate.prefetch[column] == u_gold.prefetch[column]);
      assert (gate_ram_word[column] == gold_ram_word[column]);
    end

    for (genvar entry = 0; entry < 128; entry++) begin : g_entry
      if (column < 64) begin : g_low
        always @(*) begin
          if (first)
            assume (u_gate.u_ram.u_rbuf_lo.mem[entry][column] == u_gold.u_ram.u_rbuf_lo.mem[entry][column]);
          // while the clock is low the falling-edge memory already holds the
          // bit that the rising edge will write
          if (clk || !(u_gold.write && u_gold.write_pointer == entry))
            assert (u_gate.u_ram.u_rbuf_lo.mem[entry][column] == u_gold.u_ram.u_rbuf_lo.mem[entry][column]);
          else
            assert (u_gate.u_ram.u_rbuf_lo.mem[entry][column] == in_word[column]);
        end
      end else begin : g_high
        always @(*) begin
          if (first)
            assume (u_gate.u_ram.u_rbuf_hi.mem[entry][column - 64] == u_gold.u_ram.u_rbuf_hi.mem[entry][column - 64]);
          assert (u_gate.u_ram.u_rbuf_hi.mem[entry][column - 64] == u_gold.u_ram.u_rbuf_hi.mem[entry][column - 64]);
        end
      end
    end
  end

endmodule
