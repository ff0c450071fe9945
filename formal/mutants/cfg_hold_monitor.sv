// Configuration fields of one slice as the spine holds them across an access
module cfg_hold_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_ack,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        pending,
  output logic        held_we,
  output logic [7:0]  held_addr,
  output logic [31:0] held_wdata
);

  // An access is open from its request until the slice's acknowledge, or until the slice takes a reset, which
  // reaches it one cycle after rst_n through its pin register.
  logic reset_pin_n;

  always_ff @(posedge clk) begin
    reset_pin_n <= rst_n;
    if (!reset_pin_n) begin
      pending <= 1'b0;
    end else if (cfg_req) begin
      pending <= 1'b1;
    end else if (cfg_ack) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req && !pending) begin
      held_we <= cfg_we;
      held_addr <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
  end

endmodule
