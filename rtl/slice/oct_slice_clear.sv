// Table clear after reset, one address a cycle
module oct_slice_clear (
  input  logic       clk,
  input  logic       reset,
  output logic       clearing,
  output logic       clear_done,
  output logic [6:0] address
);

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_done <= 1'b0;
      address <= 7'd0;
    end else if (clearing) begin
      address <= address + 7'd1;
      if (address == 7'd127) begin
        clearing <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

endmodule
