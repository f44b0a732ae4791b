module rxmd_rbuf (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        stop_n,
  input  wire        in_valid,
  input  wire [95:0] in_data,
  input  wire [7:0]  in_flag,
  output reg         drop,
  output reg         ll_valid,
  output reg  [95:0] ll_data,
  output reg  [7:0]  ll_flag,
  input  wire        ll_ready
);

  reg  [6:0]   write_pointer;
  reg  [6:0]   read_pointer;
  reg  [7:0]   count;
  reg          ram_valid;
  reg          prefetch_valid;
  reg  [103:0] prefetch;
  wire [103:0] ram_word;

  wire full       = count[7];
  wire write      = in_valid && !full;
  wire out_load   = !ll_valid || ll_ready;

  // the memory output is a stage of its own and holds until the next read,
  // so a read is issued only when its word will surely move on
  wire read       = (count != 8'd0) && (!ram_valid || !prefetch_valid);
  wire ram_to_out = out_load && !prefetch_valid && ram_valid;
  wire ram_to_pf  = ram_valid && (prefetch_valid ? out_load : !out_load);
  wire ram_taken  = ram_to_out || ram_to_pf;

  rxmd_rbuf_ram u_ram (
    .clk           (clk),
    .write_enable  (write),
    .write_address (write_pointer),
    .write_data    ({in_flag, in_data}),
    .read_enable   (read),
    .read_address  (read_pointer),
    .read_data     (ram_word)
  );

  // pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_pointer  <= 7'd0;
      count         <= 8'd0;
      drop          <= 1'b0;
    end else begin
      drop <= in_valid && full;
      if (write)
        write_pointer <= write_pointer + 7'd1;
      if (read)
        read_pointer <= read_pointer + 7'd1;
      if (write && !read)
        count <= count + 8'd1;
      else if (read && !write)
        count <= count - 8'd1;
    end
  end

  // memory stage, prefetch and output
  always @(posedge clk) begin
    if (!rst_n) begin
      ram_valid      <= 1'b0;
      prefetch_valid <= 1'b0;
      prefetch       <= 104'd0;
      ll_valid       <= 1'b0;
      ll_data        <= 96'd0;
      ll_flag        <= 8'd0;
    end else begin
      ram_valid <= read || (ram_valid && !ram_taken);

      if (ram_to_pf)
        prefetch <= ram_word;
      if (out_load)
        prefetch_valid <= ram_to_pf;
      else if (ram_to_pf)
        prefetch_valid <= 1'b1;

      if (!stop_n)
        ll_valid <= 1'b0;
      else if (out_load)
        ll_valid <= prefetch_valid || ram_valid;
      if (out_load) begin
        if (prefetch_valid) begin
          ll_data <= prefetch[95:0];
          ll_flag <= prefetch[103:96];
        end else if (ram_valid) begin
          ll_data <= ram_word[95:0];
          ll_flag <= ram_word[103:96];
        end
      end
    end
  end

endmodule
