// Clear view with the slice's clear state written as a function of the reference clear
module slice_clear_phase_view (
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
  output logic [3:0]   scan_out,
  output logic [11:0]  settled_state
);

  slice_clear_view u_view (
    .core_clk              (core_clk),
    .rst_n                 (rst_n),
    .busy_after_clear      (busy_after_clear),
    .in_valid              (in_valid),
    .in_desc               (in_desc),
    .in_credit_after_clear (in_credit_after_clear),
    .clear_credits         (clear_credits),
    .out_valid             (out_valid),
    .out_rec               (out_rec),
    .out_credit            (out_credit),
    .cfg_req               (cfg_req),
    .cfg_we                (cfg_we),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_ack               (cfg_ack),
    .cfg_rdata             (cfg_rdata),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // Reference clear
  logic       quiet;
  logic       reference_reset_n;
  logic       reference_clearing;
  logic [6:0] reference_address;
  logic [3:0] reference_credits;
  logic       clearing_seen;

  assign quiet = u_view.quiet;
  assign reference_reset_n = u_view.reference_reset_n;
  assign reference_clearing = u_view.reference_clearing;
  assign reference_address = u_view.reference_address;
  assign reference_credits = u_view.reference_credits;
  assign clearing_seen = u_view.clearing_seen;

  // Registers that the mutation changes
  logic       clear_done;
  logic [3:0] initial_credits;
  logic       issue_enable;
  logic       in_credit;
  logic       busy;
  logic [3:0] window_credits;

  assign clear_done = u_view.u_slice.clear_done;
  assign initial_credits = u_view.u_slice.u_in_queue.initial_credits;
  assign issue_enable = u_view.u_slice.issue_enable;
  assign in_credit = u_view.u_slice.in_credit;
  assign busy = u_view.u_slice.busy;
  assign window_credits = u_view.window_credits;

  // The two slices must agree on these registers outside the window, so they are compared there as outputs.
  assign settled_state = quiet ? 12'd0 :
                         {clear_done, initial_credits, issue_enable, in_credit, busy, window_credits};

  // Reference in step with the slice's own clear
  (* keep *) logic reference_in_step;

  assign reference_in_step = reference_reset_n == u_view.u_slice.reset_n_pin &&
                             reference_clearing == u_view.u_slice.clearing &&
                             reference_address == u_view.u_slice.clear_address &&
                             (!reference_clearing || reference_credits == 4'd8) &&
                             reference_credits <= 4'd8 &&
                             (clearing_seen || (!reference_clearing && reference_credits == 4'd0));

  // Clear state of the slice as written in the window
  // The clear is done when the reference clear is, and the initial credits follow the reference count. Each
  // credit pulse comes a cycle after its count, and the window count a cycle after the pulse. The slice is idle
  // in the window, so the issue enable follows clear_done a cycle later. The window count is reset a cycle ahead
  // of the slice, so it reads 0 while the slice's pin register still holds the reset.
  logic       gold_pulse;
  logic [3:0] gold_counted;

  assign gold_pulse = !reference_clearing && reference_credits != 4'd8 && clearing_seen;
  assign gold_counted = (reference_clearing || reference_credits == 4'd8) ? 4'd0 :
                        4'd8 - reference_credits - 4'(gold_pulse);

  (* keep *) logic gold_window;

  assign gold_window = !quiet || (clear_done == !reference_clearing &&
                                  initial_credits == reference_credits &&
                                  issue_enable == (!reference_clearing && reference_credits != 4'd8) &&
                                  in_credit == gold_pulse &&
                                  window_credits == (reference_reset_n ? gold_counted : 4'd0));

  // Clear state of the mutated slice in the window
  // The mutated clear reports done once its first address is written, so the eight credits leave at addresses
  // 1 to 8 and their pulses follow at addresses 2 to 9.
  logic       mutant_early;
  logic [3:0] mutant_credits;
  logic       mutant_pulse;
  logic [3:0] mutant_counted;

  assign mutant_early = reference_clearing && reference_address <= 7'd1;
  assign mutant_credits = !reference_clearing ? 4'd0 :
                          mutant_early ? 4'd8 :
                          reference_address <= 7'd9 ? 4'(7'd9 - reference_address) : 4'd0;
  assign mutant_pulse = reference_clearing && reference_address >= 7'd2 && reference_address <= 7'd9;
  assign mutant_counted = !reference_clearing ? 4'd8 :
                          reference_address <= 7'd2 ? 4'd0 :
                          reference_address <= 7'd10 ? 4'(reference_address - 7'd2) : 4'd8;

  (* keep *) logic mutant_window;

  assign mutant_window = !quiet || (clear_done == !(reference_clearing && reference_address == 7'd0) &&
                                    initial_credits == mutant_credits &&
                                    issue_enable == !mutant_early &&
                                    in_credit == mutant_pulse &&
                                    window_credits == (reference_reset_n ? mutant_counted : 4'd0));

endmodule
