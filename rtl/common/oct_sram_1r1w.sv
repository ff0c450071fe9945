// One-read one-write SRAM wrapper
module oct_sram_1r1w #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 64,
  parameter int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  read_enable,
  input  logic [ADDR_WIDTH-1:0] read_address,
  output logic [WIDTH-1:0]      read_data,
  input  logic                  write_enable,
  input  logic [ADDR_WIDTH-1:0] write_address,
  input  logic [WIDTH-1:0]      write_data
);

  // A read of the address written on the same edge returns the old word.
  // The slice pipeline bypasses that case itself.
  generate
    if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
      fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({WIDTH{1'b1}})
      );
    end else begin : g_64x64
      fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({WIDTH{1'b1}})
      );
    end
  endgenerate

endmodule
