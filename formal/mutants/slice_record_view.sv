// Slice as the spine's return station sees it, which takes the record only in a cycle with out_valid
module slice_record_view (
  input  logic         core_clk,
  input  logic         rst_n,
  output logic         busy,
  input  logic         in_valid,
  input  logic [124:0] in_desc,
  output logic         in_credit,
  output logic         out_valid,
  output logic [92:0]  out_rec_taken,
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

  logic [92:0] out_rec;

  oct_slice u_slice (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .busy       (busy),
    .in_valid   (in_valid),
    .in_desc    (in_desc),
    .in_credit  (in_credit),
    .out_valid  (out_valid),
    .out_rec    (out_rec),
    .out_credit (out_credit),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  assign out_rec_taken = out_valid ? out_rec : 93'd0;

endmodule
