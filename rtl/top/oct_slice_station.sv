// Spine registers beside one slice's pins
module oct_slice_station #(
  parameter logic [2:0] INDEX = 3'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   flight0_target,
  input  logic [124:0] flight0_desc,
  input  logic [7:0]   flight1_target,
  input  logic [124:0] flight1_desc,
  input  logic         cfg_start,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic         credit_return,
  output logic         busy,
  output logic         demand,
  output logic         holding,
  output logic         slice_rst_n,
  output logic         slice_in_valid,
  output logic [124:0] slice_in_desc,
  input  logic         slice_in_credit,
  input  logic         slice_busy,
  output logic         slice_cfg_req,
  output logic         slice_cfg_we,
  output logic [7:0]   slice_cfg_addr,
  output logic [31:0]  slice_cfg_wdata,
  input  logic         slice_cfg_ack,
  input  logic [31:0]  slice_cfg_rdata
);

  logic select0;
  logic select1;

  assign select0 = flight0_target[INDEX];
  assign select1 = flight1_target[INDEX];

  // Slice reset
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  // Transfer valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_in_valid <= 1'b0;
      slice_cfg_req <= 1'b0;
      credit_return <= 1'b0;
      cfg_ack <= 1'b0;
      busy <= 1'b0;
    end else begin
      slice_in_valid <= select0 | select1;
      slice_cfg_req <= cfg_start;
      credit_return <= slice_in_credit;
      cfg_ack <= slice_cfg_ack;
      busy <= slice_busy;
    end
  end

  // Transfer data
  always_ff @(posedge clk) begin
    slice_in_desc <= select1 ? flight1_desc : flight0_desc;
    slice_cfg_we <= cfg_we;
    slice_cfg_addr <= cfg_addr;
    slice_cfg_wdata <= cfg_wdata;
    cfg_rdata <= slice_cfg_rdata;
  end

  // Gate demand, raised while a transfer to the slice is on its way
  assign demand = ~slice_rst_n | select0 | select1 | slice_in_valid | slice_cfg_req | busy;

  assign holding = slice_in_valid | slice_cfg_req | credit_return | cfg_ack | busy;

endmodule
