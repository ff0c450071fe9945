// Slice on the spine's configuration bus, which raises no request while an access is open and holds the fields
// of an open access as they were at its request
module slice_cfg_view (
  input  logic         core_clk,
  input  logic         rst_n,
  output logic         busy,
  input  logic         in_valid,
  input  logic [124:0] in_desc,
  output logic         in_credit,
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

  logic        pending;
  logic        held_we;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;

  cfg_hold_monitor u_monitor (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .cfg_req    (cfg_req),
    .cfg_ack    (cfg_ack),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .pending    (pending),
    .held_we    (held_we),
    .held_addr  (held_addr),
    .held_wdata (held_wdata)
  );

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
    .cfg_req    (cfg_req && !pending),
    .cfg_we     (pending ? held_we : cfg_we),
    .cfg_addr   (pending ? held_addr : cfg_addr),
    .cfg_wdata  (pending ? held_wdata : cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // The spine's half of the proof assumes that the slice acknowledges only an open access. The proof script
  // asserts this net, because the slice's own assertions are read without theirs.
  (* keep *) logic acknowledge_when_open;

  assign acknowledge_when_open = !cfg_ack || pending;

endmodule
