// Register port, register clock side
//
// We hold the host's request and its fields in reg_clk registers and pass
// the request to the core side as a level, which the core side answers with
// an acknowledge level. A new request is forwarded only while the core side
// reports idle through its own synchronized level, so an access cut off by a
// register reset is finished by the core side before the next one starts, and
// its late acknowledge never answers the new request.
module oct_reg_host (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request_level,
  output logic        held_we,
  output logic [11:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        core_ack_level,
  input  logic        core_idle_level,
  input  logic [31:0] core_rdata
);

  logic ack_held;
  logic ack_sync;
  logic idle_sync;
  logic forward;
  logic answer;
  logic release_request;

  // Core side levels. The stages clear from the reset pin, like the reset
  // synchronizer's own stages.
  oct_sync_2ff #(
    .WIDTH (2)
  ) u_core_level_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     ({core_ack_level, core_idle_level}),
    .q     ({ack_sync, idle_sync})
  );

  // The idle level clears to zero, so right after a register reset the core
  // side counts as busy until its real state has been sampled.
  assign forward = reg_req & ~request_level & idle_sync & ~ack_sync;
  assign answer = request_level & ~ack_held & ack_sync;
  assign release_request = ack_held & ~reg_req;

  // Handshake state
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      request_level <= 1'b0;
      ack_held <= 1'b0;
    end else begin
      if (forward) begin
        request_level <= 1'b1;
      end else if (release_request) begin
        request_level <= 1'b0;
      end
      if (answer) begin
        ack_held <= 1'b1;
      end else if (release_request) begin
        ack_held <= 1'b0;
      end
    end
  end

  // Fields held across the crossing
  always_ff @(posedge reg_clk) begin
    if (forward) begin
      held_we <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
    if (answer) begin
      reg_rdata <= core_rdata;
    end
  end

  // The reset level masks the acknowledge as soon as the reset is asserted.
  assign reg_ack = ack_held & rst_n;

endmodule
