// Slice register access and command issue.
// An access waits until the table clear has finished. A write to CMD hands one maintenance operation to the
// pipeline and is acknowledged when its status and results are latched at the end of P1, while every other
// access is acknowledged at once.
module oct_slice_config (
  input  logic        clk,
  input  logic        reset,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic        capture,
  output logic        open,
  output logic        acknowledge,
  output logic [31:0] read_data,
  input  logic        clear_done,
  input  logic        traffic_busy,
  output logic        command_request,
  output logic [1:0]  command_opcode,
  output logic [5:0]  command_domain,
  output logic [6:0]  command_slot,
  output logic [15:0] command_argument,
  input  logic        command_take,
  input  logic        command_complete,
  input  logic [1:0]  command_status,
  input  logic [31:0] result0,
  input  logic [31:0] result1,
  input  logic [31:0] result2,
  input  logic [23:0] result3,
  input  logic [31:0] accepted_count,
  input  logic [31:0] released_count,
  input  logic [31:0] malformed_count,
  input  logic [31:0] tag_mismatch_count,
  input  logic [31:0] out_of_window_count,
  input  logic [31:0] duplicate_count,
  input  logic [31:0] overrun_count
);

  localparam logic [7:0] SLICE_STATUS = 8'h00;
  localparam logic [7:0] CMD_ARG = 8'h01;
  localparam logic [7:0] CMD = 8'h02;
  localparam logic [7:0] CMD_STATUS = 8'h03;
  localparam logic [7:0] RESULT0 = 8'h04;
  localparam logic [7:0] RESULT1 = 8'h05;
  localparam logic [7:0] RESULT2 = 8'h06;
  localparam logic [7:0] RESULT3 = 8'h07;
  localparam logic [7:0] ACCEPTED = 8'h08;
  localparam logic [7:0] RELEASED = 8'h09;
  localparam logic [7:0] DROP_MALFORMED = 8'h0A;
  localparam logic [7:0] DROP_TAG_MISMATCH = 8'h0B;
  localparam logic [7:0] DROP_OUT_OF_WINDOW = 8'h0C;
  localparam logic [7:0] DROP_DUPLICATE = 8'h0D;
  localparam logic [7:0] DROP_OVERRUN = 8'h0E;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] HOLD = 2'd1;
  localparam logic [1:0] ISSUE = 2'd2;
  localparam logic [1:0] WAIT = 2'd3;

  logic [1:0]  state;
  logic [31:0] command_word;
  logic [15:0] argument;
  logic [1:0]  status;
  logic [31:0] result_word0;
  logic [31:0] result_word1;
  logic [31:0] result_word2;
  logic [23:0] result_word3;
  logic        command_write;
  logic        serve;

  assign capture = (state == IDLE) && !request;
  assign open = state != IDLE;
  assign command_write = write && (address == CMD);
  assign serve = (state == HOLD) && clear_done;
  assign acknowledge = (serve && !command_write) || ((state == WAIT) && command_complete);

  // Access sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      command_word <= 32'd0;
      argument <= 16'd0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (serve && command_write) begin
            command_word <= write_data;
            state <= ISSUE;
          end else if (serve) begin
            if (write && (address == CMD_ARG)) begin
              argument <= write_data[15:0];
            end
            state <= IDLE;
          end
        end
        ISSUE: begin
          if (command_take) begin
            state <= WAIT;
          end
        end
        default: begin
          if (command_complete) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Command results
  always_ff @(posedge clk) begin
    if (reset) begin
      status <= 2'd0;
      result_word0 <= 32'd0;
      result_word1 <= 32'd0;
      result_word2 <= 32'd0;
      result_word3 <= 24'd0;
    end else if ((state == WAIT) && command_complete) begin
      status <= command_status;
      result_word0 <= result0;
      result_word1 <= result1;
      result_word2 <= result2;
      result_word3 <= result3;
    end
  end

  assign command_request = state == ISSUE;
  assign command_opcode = command_word[1:0];
  assign command_domain = command_word[13:8];
  assign command_slot = command_word[22:16];
  assign command_argument = argument;

  // Read data
  always_comb begin
    case (address)
      SLICE_STATUS:       read_data = {30'd0, traffic_busy, clear_done};
      CMD_ARG:            read_data = {16'd0, argument};
      CMD:                read_data = command_word;
      CMD_STATUS:         read_data = {30'd0, status};
      RESULT0:            read_data = result_word0;
      RESULT1:            read_data = result_word1;
      RESULT2:            read_data = result_word2;
      RESULT3:            read_data = {8'd0, result_word3};
      ACCEPTED:           read_data = accepted_count;
      RELEASED:           read_data = released_count;
      DROP_MALFORMED:     read_data = malformed_count;
      DROP_TAG_MISMATCH:  read_data = tag_mismatch_count;
      DROP_OUT_OF_WINDOW: read_data = out_of_window_count;
      DROP_DUPLICATE:     read_data = duplicate_count;
      DROP_OVERRUN:       read_data = overrun_count;
      default:            read_data = 32'd0;
    endcase
  end

endmodule
