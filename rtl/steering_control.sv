// Steering control and table access queue

module steering_control
  import rossano_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic [31:0]                                   pdm_data,
  input  logic                                          pdm_strobe,
  input  logic                                          queue_push,
  input  logic                                          queue_steer,
  input  logic                                          queue_write,
  input  logic [1:0]                                    queue_partition,
  input  logic [1:0]                                    queue_target,
  input  logic [7:0]                                    queue_word,
  input  logic                                          queue_half,
  input  logic [31:0]                                   queue_data,
  output logic                                          queue_full,
  input  logic                                          read_return,
  input  logic                                          grid_half,
  input  logic                                          clear_overrun,
  input  logic                                          clear_delay_error,
  output logic [PARTITIONS-1:0][BROADCAST_WIDTH-1:0]    broadcast,
  output logic                                          sample_start,
  output logic [LOBES-1:0]                              sample_apply,
  output logic                                          ready,
  output logic                                          clearing,
  output logic [7:0]                                    clear_address,
  output logic                                          overrun,
  output logic [15:0]                                   overrun_count,
  output logic                                          delay_error,
  output logic [LOBES-1:0]                              pending,
  output logic [31:0]                                   sample_count
);

  localparam int READY_CYCLES = CLEAR_CYCLES + 16;
  localparam int BUSY_CYCLES = SCAN_CYCLES + 32;
  localparam int QUEUE_DEPTH = 8;

  typedef struct packed {
    logic        steer;
    logic        write;
    logic [1:0]  partition;
    logic [1:0]  target;
    logic [7:0]  word;
    logic        half;
    logic [31:0] data;
  } entry_t;

  logic [31:0] pdm_held;
  logic        strobe_held;
  logic [5:0]  strobe_count;
  logic [8:0]  ready_count;
  logic [11:0] since_start;
  logic        sample_strobe;
  logic        accept;
  logic        scan_busy;

  entry_t      queue [QUEUE_DEPTH];
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [3:0]  queue_count;
  logic [3:0]  count_up;
  logic [3:0]  count_down;
  entry_t      head_entry;
  entry_t      push_entry;
  logic        push_clamped;
  logic        head_waits;
  logic        pop;
  logic        read_outstanding;
  logic [31:0] issue_data;

  // Capture the PDM bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pdm_held <= '0;
      strobe_held <= 1'b0;
    end else begin
      strobe_held <= pdm_strobe;
      if (pdm_strobe) begin
        pdm_held <= pdm_data;
      end
    end
  end

  // Count strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_count <= '0;
    end else if (strobe_held) begin
      strobe_count <= strobe_count + 6'd1;
    end
  end

  // Clear the SRAMs, then report ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_count <= '0;
      ready <= 1'b0;
    end else if (!ready) begin
      ready_count <= ready_count + 9'd1;
      ready <= (ready_count == 9'(READY_CYCLES - 1));
    end
  end

  assign clearing = ~ready_count[8];
  assign clear_address = ready_count[7:0];

  // Accept sample starts
  assign sample_strobe = strobe_held && (strobe_count == 6'd63);
  assign accept = sample_strobe && ready && (since_start >= 12'(PERIOD_MIN_CYCLES));
  assign scan_busy = since_start < 12'(BUSY_CYCLES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= 12'(PERIOD_MIN_CYCLES);
    end else if (accept) begin
      since_start <= 12'd1;
    end else if (since_start < 12'(PERIOD_MIN_CYCLES)) begin
      since_start <= since_start + 12'd1;
    end
  end

  // Record overruns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
      overrun_count <= '0;
    end else if (sample_strobe && !accept) begin
      overrun <= 1'b1;
      if (overrun_count != 16'hFFFF) begin
        overrun_count <= overrun_count + 16'd1;
      end
    end else if (clear_overrun) begin
      overrun <= 1'b0;
    end
  end

  // Count accepted starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (accept) begin
      sample_count <= sample_count + 32'd1;
    end
  end

  // Flag long delays on the way in
  always_comb begin
    push_entry.steer = queue_steer;
    push_entry.write = queue_write;
    push_entry.partition = queue_partition;
    push_entry.target = queue_target;
    push_entry.half = queue_half;
    push_entry.data = queue_data;
    case (queue_target)
      TARGET_COEFFICIENT: push_entry.word = {2'b00, queue_word[5:0]};
      TARGET_LOBE_DELAY:  push_entry.word = {3'b000, queue_word[4:0]};
      default:            push_entry.word = queue_word;
    endcase
    push_clamped = queue_write && !queue_steer && (
                     (queue_target == TARGET_GRID && (too_long(queue_data[15:5]) || too_long(queue_data[31:21])))
                     || (queue_target == TARGET_LOBE_DELAY && !queue_half && too_long(queue_data[15:5])));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_error <= 1'b0;
    end else if (queue_push && push_clamped) begin
      delay_error <= 1'b1;
    end else if (clear_delay_error) begin
      delay_error <= 1'b0;
    end
  end

  // Issue the head entry in the idle window
  assign head_entry = queue[head];
  assign queue_full = queue_count[3];
  assign head_waits = head_entry.write && !head_entry.steer
                      && head_entry.target == TARGET_LOBE_DELAY
                      && pending[head_entry.word[4:3]];
  assign pop = (queue_count != 4'd0) && ready && !scan_busy && (strobe_count != 6'd63)
               && !read_outstanding && !head_waits;

  // Write the free tail slot in every cycle, and count from registers, so that
  // the late register-port decode only selects.
  assign count_up = queue_count + 4'd1;
  assign count_down = queue_count - 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue[i] <= '0;
      end
      head <= '0;
      tail <= '0;
      queue_count <= '0;
    end else begin
      if (!queue_full) begin
        queue[tail] <= push_entry;
      end
      if (queue_push) begin
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      if (queue_push && !pop) begin
        queue_count <= count_up;
      end else if (pop && !queue_push) begin
        queue_count <= count_down;
      end
    end
  end

  // Track the read in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_outstanding <= 1'b0;
    end else if (pop && !head_entry.steer && !head_entry.write) begin
      read_outstanding <= 1'b1;
    end else if (read_return) begin
      read_outstanding <= 1'b0;
    end
  end

  // Mark steered lobes until the next start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (accept) begin
      pending <= '0;
    end else if (pop && head_entry.steer) begin
      pending <= pending | head_entry.data[LOBES-1:0];
    end
  end

  // Clamp long delays as they leave the queue. The sticky error was already set
  // on entry, and clamping here keeps the register inputs short.
  always_comb begin
    issue_data = head_entry.data;
    if (head_entry.write && (head_entry.target == TARGET_GRID
                             || (head_entry.target == TARGET_LOBE_DELAY && !head_entry.half))) begin
      issue_data[15:0] = clamp_delay(head_entry.data[15:0]);
    end
    if (head_entry.write && head_entry.target == TARGET_GRID) begin
      issue_data[31:16] = clamp_delay(head_entry.data[31:16]);
    end
  end

  // Launch the four broadcast words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast <= '0;
      sample_start <= 1'b0;
      sample_apply <= '0;
    end else begin
      sample_start <= accept;
      sample_apply <= accept ? pending : '0;
      for (int p = 0; p < PARTITIONS; p++) begin
        broadcast[p] <= '0;
        broadcast[p][BC_PDM_LSB +: MICS] <= pdm_held[MICS * p +: MICS];
        broadcast[p][BC_PDM_VALID] <= strobe_held;
        broadcast[p][BC_SAMPLE_START] <= accept;
        broadcast[p][BC_APPLY_LSB +: LOBES] <= accept ? pending : '0;
        broadcast[p][BC_GRID_HALF] <= accept && grid_half;
        if (pop && !head_entry.steer && head_entry.partition == 2'(p)) begin
          broadcast[p][BC_TABLE_VALID] <= 1'b1;
          broadcast[p][BC_TABLE_WRITE] <= head_entry.write;
          broadcast[p][BC_TARGET_LSB +: 2] <= head_entry.target;
          broadcast[p][BC_ADDRESS_LSB +: 8] <= head_entry.word;
          broadcast[p][BC_HALF] <= head_entry.half;
          broadcast[p][BC_DATA_LSB +: 32] <= issue_data;
        end
      end
    end
  end

  function automatic logic too_long(input logic [10:0] integer_part);
    return integer_part > 11'(MAX_DELAY);
  endfunction

  function automatic logic [15:0] clamp_delay(input logic [15:0] delay);
    if (too_long(delay[15:5])) begin
      return {4'b0000, 7'(MAX_DELAY), delay[4:0]};
    end else begin
      return delay;
    end
  endfunction

endmodule
