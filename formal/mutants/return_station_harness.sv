// Two return stations fed the same transfers, whose record inputs differ only in cycles without out_valid
module return_station_harness (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slice_out_valid,
  input  logic [92:0] record_a,
  input  logic [92:0] record_b,
  input  logic        pop
);

  logic        credit_a;
  logic        credit_b;
  logic        valid_a;
  logic        valid_b;
  logic        deep_a;
  logic        deep_b;
  logic [92:0] head_a;
  logic [92:0] head_b;
  logic        holding_a;
  logic        holding_b;

  oct_return_station u_station_a (
    .clk              (clk),
    .rst_n            (rst_n),
    .slice_out_valid  (slice_out_valid),
    .slice_out_rec    (record_a),
    .slice_out_credit (credit_a),
    .head_valid       (valid_a),
    .head_deep        (deep_a),
    .head_rec         (head_a),
    .pop              (pop),
    .holding          (holding_a)
  );

  oct_return_station u_station_b (
    .clk              (clk),
    .rst_n            (rst_n),
    .slice_out_valid  (slice_out_valid),
    .slice_out_rec    (record_b),
    .slice_out_credit (credit_b),
    .head_valid       (valid_b),
    .head_deep        (deep_b),
    .head_rec         (head_b),
    .pop              (pop),
    .holding          (holding_b)
  );

  always_comb begin
    assume (!slice_out_valid || record_a == record_b);
  end

  always_comb begin
    same_station: assert (credit_a == credit_b && valid_a == valid_b && deep_a == deep_b && head_a == head_b &&
                          holding_a == holding_b);
  end

endmodule
