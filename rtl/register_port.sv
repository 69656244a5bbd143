// Register port

module register_port
  import rossano_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [15:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,
  output logic              run,
  output logic [10:0]       frame_length,
  output logic [15:0]       freeze_length,
  output logic [7:0]        step_size,
  output logic              clear_overrun,
  output logic              clear_delay_error,
  input  logic              ready,
  input  logic              overrun,
  input  logic              delay_error,
  input  logic [15:0]       overrun_count,
  input  logic [15:0]       set_drops,
  input  logic [15:0]       pair_drops,
  input  logic [LOBES-1:0]  pending,
  input  logic [11:0]       peak,
  input  logic [31:0]       peak_power,
  input  logic [31:0]       sample_count,
  input  logic [31:0]       frame_count,
  output logic              queue_push,
  output logic              queue_steer,
  output logic              queue_write,
  output logic [1:0]        queue_partition,
  output logic [1:0]        queue_target,
  output logic [7:0]        queue_word,
  output logic              queue_half,
  output logic [31:0]       queue_data,
  input  logic              queue_full,
  input  logic              read_valid,
  input  logic [63:0]       read_data,
  output logic              power_request,
  output logic [6:0]        power_direction,
  input  logic              power_valid,
  input  logic [31:0]       power_data
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_OVERRUN_COUNT = 16'h0003;
  localparam logic [15:0] ADDRESS_DROP_COUNT = 16'h0004;
  localparam logic [15:0] ADDRESS_FRAME_LENGTH = 16'h0005;
  localparam logic [15:0] ADDRESS_FREEZE_LENGTH = 16'h0006;
  localparam logic [15:0] ADDRESS_STEP_SIZE = 16'h0007;
  localparam logic [15:0] ADDRESS_STEER = 16'h0008;
  localparam logic [15:0] ADDRESS_PEAK = 16'h0009;
  localparam logic [15:0] ADDRESS_PEAK_POWER = 16'h000A;
  localparam logic [15:0] ADDRESS_SAMPLE_COUNT = 16'h000B;
  localparam logic [15:0] ADDRESS_FRAME_COUNT = 16'h000C;
  localparam logic [31:0] ID_VALUE = {16'h5242, 8'h01, 8'(LANES)};

  logic        table_wait;
  logic        power_wait;
  logic        request;
  logic        is_table;
  logic        is_power;
  logic        is_steer;
  logic        is_queued;
  logic        is_table_read;
  logic [31:0] plain_value;

  // Decode a new request. Table target 3 holds nothing, so it is answered here
  // and never queued.
  assign request = reg_req && !reg_ack && !table_wait && !power_wait;
  assign is_table = reg_addr[15:14] == 2'b01 && reg_addr[11:10] != 2'b11;
  assign is_power = reg_addr[15:7] == 9'h002;
  assign is_steer = reg_addr == ADDRESS_STEER && reg_write;
  assign is_queued = is_table || is_steer;
  assign is_table_read = is_table && !reg_write;

  // Fill a queue entry from the request
  assign queue_push = request && is_queued && !queue_full;
  assign queue_steer = is_steer;
  assign queue_write = reg_write;
  assign queue_partition = reg_addr[13:12];
  assign queue_target = reg_addr[11:10];
  assign queue_word = reg_addr[8:1];
  assign queue_half = reg_addr[0];
  assign queue_data = reg_wdata;

  // Clear sticky status bits
  assign clear_overrun = request && reg_write && reg_addr == ADDRESS_STATUS && reg_wdata[1];
  assign clear_delay_error = request && reg_write && reg_addr == ADDRESS_STATUS && reg_wdata[2];

  // Select a plain register
  always_comb begin
    case (reg_addr)
      ADDRESS_ID:            plain_value = ID_VALUE;
      ADDRESS_CONTROL:       plain_value = {31'd0, run};
      ADDRESS_STATUS:        plain_value = {29'd0, delay_error, overrun, ready};
      ADDRESS_OVERRUN_COUNT: plain_value = {16'd0, overrun_count};
      ADDRESS_DROP_COUNT:    plain_value = {pair_drops, set_drops};
      ADDRESS_FRAME_LENGTH:  plain_value = {21'd0, frame_length};
      ADDRESS_FREEZE_LENGTH: plain_value = {16'd0, freeze_length};
      ADDRESS_STEP_SIZE:     plain_value = {24'd0, step_size};
      ADDRESS_STEER:         plain_value = {28'd0, pending};
      ADDRESS_PEAK:          plain_value = {20'd0, peak};
      ADDRESS_PEAK_POWER:    plain_value = peak_power;
      ADDRESS_SAMPLE_COUNT:  plain_value = sample_count;
      ADDRESS_FRAME_COUNT:   plain_value = frame_count;
      default:               plain_value = 32'd0;
    endcase
  end

  // Write the control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      frame_length <= 11'd480;
      freeze_length <= 16'd32;
      step_size <= 8'd32;
    end else if (request && reg_write) begin
      case (reg_addr)
        ADDRESS_CONTROL:       run <= reg_wdata[0];
        ADDRESS_FRAME_LENGTH:  frame_length <= reg_wdata[10:0];
        ADDRESS_FREEZE_LENGTH: freeze_length <= reg_wdata[15:0];
        ADDRESS_STEP_SIZE:     step_size <= reg_wdata[7:0];
        default:               ;
      endcase
    end
  end

  // Acknowledge each request once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      table_wait <= 1'b0;
      power_wait <= 1'b0;
      power_direction <= '0;
    end else begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      if (table_wait) begin
        if (read_valid) begin
          table_wait <= 1'b0;
          reg_ack <= 1'b1;
          reg_rdata <= reg_addr[0] ? read_data[63:32] : read_data[31:0];
        end
      end else if (power_wait) begin
        if (power_valid) begin
          power_wait <= 1'b0;
          reg_ack <= 1'b1;
          reg_rdata <= power_data;
        end
      end else if (request) begin
        if (is_queued) begin
          if (!queue_full) begin
            table_wait <= is_table_read;
            reg_ack <= !is_table_read;
          end
        end else if (is_power && !reg_write) begin
          power_wait <= 1'b1;
          power_direction <= reg_addr[6:0];
        end else begin
          reg_ack <= 1'b1;
          reg_rdata <= reg_write ? 32'd0 : plain_value;
        end
      end
    end
  end

  assign power_request = power_wait;

endmodule
