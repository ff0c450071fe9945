// Always-on clock branch
module oct_clock_buffer (
  input  logic clk,
  output logic buffered_clk
);

  // Stands beside the root gates so that the always-on registers get a
  // branch of the same depth. The layout resizes it to the gate's delay.
  BUFx4_ASAP7_75t_R u_buffer (
    .A (clk),
    .Y (buffered_clk)
  );

endmodule
