module rxmd_apb (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        core_rst_n,
  input  wire [9:0]  paddr,
  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  input  wire [31:0] pwdata,
  output reg  [31:0] prdata,
  output reg         pready,
  output reg         pslverr,
  output reg         request,
  output reg  [9:0]  address,
  output reg         write,
  output reg  [31:0] wdata,
  input  wire        acknowledge,
  input  wire [31:0] rdata,
  input  wire        error
);

  localparam IDLE = 2'd0;
  localparam BUSY = 2'd1;
  localparam DONE = 2'd2;

  wire acknowledge_seen;
  wire core_up;
  reg  [1:0] state;

  rxmd_sync u_ack_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  rxmd_sync u_core_reset_sync (
    .clk (clk),
    .d   (core_rst_n),
    .q   (core_up)
  );

  // An acknowledge is ignored while the core reset is seen, so the request
  // stays up through the reset and is served again after the release.
  // Address and data keep their value through presetn, because the core side
  // can still take them on a request that is in its synchronizer.
  always @(posedge clk) begin
    if (!rst_n) begin
      state   <= IDLE;
      request <= 1'b0;
      prdata  <= 32'd0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      case (state)
        IDLE: begin
          if (psel && !acknowledge_seen) begin
            request <= 1'b1;
            address <= paddr;
            write   <= pwrite;
            wdata   <= pwdata;
            state   <= BUSY;
          end
        end
        BUSY: begin
          if (acknowledge_seen && core_up && penable) begin
            request <= 1'b0;
            prdata  <= rdata;
            pslverr <= error;
            pready  <= 1'b1;
            state   <= DONE;
          end
        end
        default: begin
          if (!acknowledge_seen)
            state <= IDLE;
        end
      endcase
    end
  end

endmodule
