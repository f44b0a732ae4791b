module rxmd_eb (
  input  wire        wr_clk,
  input  wire        wr_rst_n,
  input  wire [12:0] wr_word,
  input  wire        rd_clk,
  input  wire        rd_rst_n,
  input  wire        rd_drain_n,
  input  wire        rd_pop,
  output reg         rd_valid,
  output reg  [12:0] rd_word,
  output reg  [4:0]  rd_level,
  output reg         rd_overrun
);

  reg  [207:0] entries;
  reg  [3:0]   wr_addr;
  reg  [4:0]   wr_gray_reg;
  reg          wr_overrun;
  reg          wr_held;
  reg  [3:0]   rd_addr;
  reg  [4:0]   rd_gray_reg;
  reg          rd_drain;
  reg          rd_running;
  integer      index;

  wire [4:0]   wr_gray_seen;
  wire [4:0]   rd_gray_seen;
  wire         wr_overrun_seen;
  wire         wr_held_seen;
  wire         rd_drain_seen;

  // crossings
  rxmd_sync #(.WIDTH(5)) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray_reg),
    .q   (wr_gray_seen)
  );

  rxmd_sync #(.WIDTH(5)) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray_reg),
    .q   (rd_gray_seen)
  );

  rxmd_sync u_overrun_sync (
    .clk (rd_clk),
    .d   (wr_overrun),
    .q   (wr_overrun_seen)
  );

  // drain handshake, request into rclk and acknowledge back
  rxmd_sync u_rd_drain_sync (
    .clk (wr_clk),
    .d   (rd_drain),
    .q   (rd_drain_seen)
  );

  rxmd_sync u_wr_held_sync (
    .clk (rd_clk),
    .d   (wr_held),
    .q   (wr_held_seen)
  );

  // write side
  // the binary msb is read from the gray register, because a flop of its own
  // would be merged with the gray msb and leave that bit under another name
  wire [4:0] wr_bin       = {wr_gray_reg[4], wr_addr};
  wire       wr_hold      = !wr_rst_n || rd_drain_seen;
  wire       wr_full      = wr_gray_reg == {~rd_gray_seen[4:3], rd_gray_seen[2:0]};
  wire       wr_push      = !wr_hold && !wr_full;
  wire [4:0] wr_bin_next  = wr_bin + 5'd1;
  wire [4:0] wr_gray_next = wr_bin_next ^ {1'b0, wr_bin_next[4:1]};

  always @(posedge wr_clk) begin
    if (wr_hold) begin
      wr_addr     <= 4'd0;
      wr_gray_reg <= 5'd0;
      wr_overrun  <= 1'b0;
    end else if (wr_full) begin
      wr_overrun  <= 1'b1;
    end else begin
      wr_addr     <= wr_bin_next[3:0];
      wr_gray_reg <= wr_gray_next;
    end
  end

  // the acknowledge rises on the edge that clears the pointer and the overrun
  always @(posedge wr_clk) begin
    if (!wr_rst_n)
      wr_held <= 1'b0;
    else
      wr_held <= rd_drain_seen;
  end

  always @(posedge wr_clk) begin
    for (index = 0; index < 16; index = index + 1) begin
      if (!wr_rst_n)
        entries[13*index +: 13] <= 13'd0;
      else if (wr_push && wr_addr == index[3:0])
        entries[13*index +: 13] <= wr_word;
    end
  end

  // drain state
  // A new request waits until the acknowledge of the last one has fallen,
  // because a writer that is just leaving its hold still shows it. The read
  // side leaves only when the acknowledge, the cleared pointer and the
  // cleared overrun have all passed their own synchronizers.
  wire rd_settled = wr_held_seen && wr_gray_seen == 5'd0 && !wr_overrun_seen;
  wire rd_active  = rd_rst_n && rd_running && rd_drain_n;

  always @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_running <= 1'b0;
      rd_drain   <= 1'b0;
    end else if (rd_running) begin
      if (!rd_drain_n)
        rd_running <= 1'b0;
    end else if (!rd_drain) begin
      if (!wr_held_seen)
        rd_drain <= 1'b1;
    end else if (rd_drain_n && rd_settled) begin
      rd_drain   <= 1'b0;
      rd_running <= 1'b1;
    end
  end

  // read side
  wire [4:0] wr_bin_seen  = {wr_gray_seen[4], ^wr_gray_seen[4:3], ^wr_gray_seen[4:2],
                             ^wr_gray_seen[4:1], ^wr_gray_seen[4:0]};
  wire [4:0] rd_bin       = {rd_gray_reg[4], rd_addr};
  wire       rd_empty     = wr_gray_seen == rd_gray_reg;
  wire       rd_take      = rd_pop & ~rd_empty;
  wire [4:0] rd_bin_next  = rd_bin + {4'd0, rd_take};
  wire [4:0] rd_gray_next = rd_bin_next ^ {1'b0, rd_bin_next[4:1]};

  always @(posedge rd_clk) begin
    if (!rd_active) begin
      rd_addr     <= 4'd0;
      rd_gray_reg <= 5'd0;
      rd_level    <= 5'd0;
      rd_valid    <= 1'b0;
      rd_word     <= 13'd0;
      rd_overrun  <= 1'b0;
    end else begin
      rd_addr     <= rd_bin_next[3:0];
      rd_gray_reg <= rd_gray_next;
      rd_level    <= wr_bin_seen - rd_bin_next;
      rd_valid    <= rd_take;
      rd_overrun  <= wr_overrun_seen;
      if (rd_take)
        rd_word <= entries[13*rd_addr +: 13];
    end
  end

endmodule
