module rxmd_rbuf_ram (
  input  wire         clk,
  input  wire         write_enable,
  input  wire [6:0]   write_address,
  input  wire [103:0] write_data,
  input  wire         read_enable,
  input  wire [6:0]   read_address,
  output wire [103:0] read_data
);

  wire [63:0] low_read;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] high_read;
  /* verilator lint_on UNUSEDSIGNAL */

  fakeregfile_128x64 u_rbuf_lo (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (low_read),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}})
  );

  // bits 63:40 of the high macro are not used and never written
  fakeregfile_128x64 u_rbuf_hi (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (high_read),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({24'd0, write_data[103:64]}),
    .wmask_in  ({24'd0, {40{1'b1}}})
  );

  assign read_data = {high_read[39:0], low_read};

endmodule
