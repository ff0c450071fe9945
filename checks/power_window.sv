// The testbench with an activity dump of the nets of both levels over a span of its run
`timescale 1ns/1ps
module power_window;

  oct_top_tb bench ();

  // Two levels hold the top's nets and each slice copy's nets, and leave out the cells below the slices.
  string file;
  real   from_ns;
  real   until_ns;

  initial begin
    if ($value$plusargs("dump_file=%s", file) && $value$plusargs("dump_from_ns=%f", from_ns) &&
        $value$plusargs("dump_until_ns=%f", until_ns)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(2, bench.dut);
      #(until_ns - from_ns);
      $dumpflush;
      $finish;
    end
  end

endmodule
