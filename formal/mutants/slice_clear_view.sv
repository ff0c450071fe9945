// Slice behind a spine that sends it nothing until every slice has cleared its tables after a reset
module slice_clear_view (
  input  logic         core_clk,
  input  logic         rst_n,
  output logic         busy_after_clear,
  input  logic         in_valid,
  input  logic [124:0] in_desc,
  output logic         in_credit_after_clear,
  output logic [3:0]   clear_credits,
  output logic         out_valid,
  output logic [92:0]  out_rec,
  input  logic         out_credit,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic busy;
  logic in_credit;
  logic reset_previous_n;
  logic slice_rst_n;

  // Every reset reaches the slice for two cycles at least, as the core reset does for sixteen
  always_ff @(posedge core_clk) begin
    reset_previous_n <= rst_n;
  end

  assign slice_rst_n = rst_n && reset_previous_n;

  // Clear of an unmutated slice
  // The spine raises all_cleared only after every slice has returned its eighth initial credit, and the seven
  // other slices are unmutated. This copy of their clear and credit count is reset through the same pin
  // register. The window closes two cycles after the last of those credits leaves the slice's pin, when the
  // busy flag has taken in the credit pulse. The spine's all_cleared follows that pulse by three cycles at the
  // earliest, and every transfer to the slice comes later still.
  logic       reference_reset_n;
  logic       reference_clearing;
  logic [6:0] reference_address;
  logic [3:0] reference_credits;
  logic       clearing_seen;
  logic       clearing_seen_previous;
  logic       quiet;

  always_ff @(posedge core_clk) begin
    reference_reset_n <= slice_rst_n;
    if (!reference_reset_n) begin
      reference_clearing <= 1'b1;
      reference_address <= 7'd0;
      reference_credits <= 4'd8;
    end else if (reference_clearing) begin
      reference_address <= reference_address + 7'd1;
      if (reference_address == 7'd127) begin
        reference_clearing <= 1'b0;
      end
    end else if (reference_credits != 4'd0) begin
      reference_credits <= reference_credits - 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    clearing_seen <= !reference_reset_n || reference_clearing || reference_credits != 4'd0;
    clearing_seen_previous <= clearing_seen;
  end

  assign quiet = clearing_seen || clearing_seen_previous;

  // Credits returned in the window
  logic [3:0] window_credits;

  always_ff @(posedge core_clk) begin
    if (!slice_rst_n) begin
      window_credits <= 4'd0;
    end else if (quiet) begin
      window_credits <= window_credits + 4'(in_credit);
    end
  end

  oct_slice u_slice (
    .core_clk   (core_clk),
    .rst_n      (slice_rst_n),
    .busy       (busy),
    .in_valid   (in_valid && !quiet),
    .in_desc    (in_desc),
    .in_credit  (in_credit),
    .out_valid  (out_valid),
    .out_rec    (out_rec),
    .out_credit (out_credit && !quiet),
    .cfg_req    (cfg_req && !quiet),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Window lemmas, proved on each copy alone
  // In the window the slice holds no traffic and no access, so nothing but the initial credits reads
  // clear_done. After it the clear is done, every initial credit has been returned and eight were counted.
  (* keep *) logic window_idle;
  (* keep *) logic window_settled;

  assign window_idle = !quiet || (!u_slice.in_valid_pin && !u_slice.queue_occupied && !u_slice.cfg_req_pin &&
                                  u_slice.u_config.state == 2'd0 && !u_slice.p0_valid && !u_slice.p1_valid &&
                                  !u_slice.p2_valid && u_slice.out_queue_count == 4'd0 && u_slice.credits_full &&
                                  !u_slice.out_credit_pin);
  assign window_settled = quiet || !slice_rst_n || !reference_reset_n ||
                          (u_slice.clear_done && !u_slice.clearing && !u_slice.credits_pending &&
                           window_credits == 4'd8);

  // In the window the credits are counted, and busy and the credit pulses are compared only after it. Nothing
  // reads busy in the window: register accesses wait for all_cleared, and the slice's clock gate opens on the
  // descriptor's target one cycle ahead of its in_valid.
  assign busy_after_clear = !quiet && busy;
  assign in_credit_after_clear = !quiet && in_credit;
  assign clear_credits = quiet ? 4'd0 : window_credits;

endmodule
