// Descriptor steering, slice arbitration and input credits
//
// Each lane's skid head is steered by domain[2:0] to its slice. Where both
// heads want one slice, a per-slice round robin passes one and the other waits,
// and a head is passed only while the slice's credit counter is above zero.
// The passed descriptors are registered per lane on their way up the spine to
// the slice stations. A slice counts as cleared once it has returned its
// eight initial credits.
module oct_desc_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lane0_valid,
  input  logic [127:0] lane0_data,
  output logic         lane0_pop,
  input  logic         lane1_valid,
  input  logic [127:0] lane1_data,
  output logic         lane1_pop,
  input  logic [7:0]   credit_return,
  output logic [7:0]   flight0_target,
  output logic [124:0] flight0_desc,
  output logic [7:0]   flight1_target,
  output logic [124:0] flight1_desc,
  output logic         all_cleared,
  output logic         holding
);

  localparam logic [3:0] CREDITS = 4'd8;

  logic [3:0] credit [8];
  logic [7:0] cleared;
  logic [7:0] lane1_first;
  logic [7:0] request0;
  logic [7:0] request1;
  logic [7:0] has_credit;
  logic [7:0] full;
  logic [7:0] grant0;
  logic [7:0] grant1;

  // Requests by target slice
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      request0[s] = lane0_valid & (lane0_data[2:0] == 3'(s));
      request1[s] = lane1_valid & (lane1_data[2:0] == 3'(s));
      has_credit[s] = credit[s] != 4'd0;
      full[s] = credit[s] == CREDITS;
    end
  end

  // Per-slice round robin
  assign grant0 = request0 & has_credit & (~request1 | ~lane1_first);
  assign grant1 = request1 & has_credit & (~request0 | lane1_first);
  assign lane0_pop = |grant0;
  assign lane1_pop = |grant1;

  // Credit counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        credit[s] <= 4'd0;
      end
      cleared <= 8'd0;
      lane1_first <= 8'd0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        credit[s] <= credit[s] + 4'(credit_return[s]) - 4'(grant0[s] | grant1[s]);
      end
      cleared <= cleared | full;
      lane1_first <= lane1_first ^ (request0 & request1 & has_credit);
    end
  end

  assign all_cleared = &cleared;

  // Flight registers. The target is kept one-hot, so each station selects
  // straight from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight0_target <= 8'd0;
      flight1_target <= 8'd0;
    end else begin
      flight0_target <= grant0;
      flight1_target <= grant1;
    end
  end

  always_ff @(posedge clk) begin
    flight0_desc <= lane0_data[127:3];
    flight1_desc <= lane1_data[127:3];
  end

  assign holding = (|flight0_target) | (|flight1_target) | ~(&full);

endmodule
