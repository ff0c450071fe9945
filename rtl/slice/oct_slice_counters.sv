// Slice event counters, 32 bits and wrapping
module oct_slice_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        count_accepted,
  input  logic        count_released,
  input  logic        count_malformed,
  input  logic        count_tag_mismatch,
  input  logic        count_out_of_window,
  input  logic        count_duplicate,
  input  logic        count_overrun,
  output logic [31:0] accepted,
  output logic [31:0] released,
  output logic [31:0] malformed,
  output logic [31:0] tag_mismatch,
  output logic [31:0] out_of_window,
  output logic [31:0] duplicate,
  output logic [31:0] overrun
);

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted <= 32'd0;
      released <= 32'd0;
      malformed <= 32'd0;
      tag_mismatch <= 32'd0;
      out_of_window <= 32'd0;
      duplicate <= 32'd0;
      overrun <= 32'd0;
    end else begin
      accepted <= accepted + {31'd0, count_accepted};
      released <= released + {31'd0, count_released};
      malformed <= malformed + {31'd0, count_malformed};
      tag_mismatch <= tag_mismatch + {31'd0, count_tag_mismatch};
      out_of_window <= out_of_window + {31'd0, count_out_of_window};
      duplicate <= duplicate + {31'd0, count_duplicate};
      overrun <= overrun + {31'd0, count_overrun};
    end
  end

endmodule
