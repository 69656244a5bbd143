// Sidelobe canceller of the four lobes

module sidelobe_canceller
  import rossano_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   clearing,
  input  logic [7:0]                             clear_address,
  input  logic                                   sample_start,
  input  logic [LOBES-1:0]                       sample_apply,
  input  logic                                   run,
  input  logic [7:0]                             step_size,
  input  logic [15:0]                            freeze_length,
  input  logic [LOBE_LANES-1:0]                  lobe_valid,
  input  logic [LOBE_LANES-1:0][1:0]             lobe_index,
  input  logic [LOBE_LANES-1:0][23:0]            lobe_fixed,
  input  logic [LOBE_LANES-1:0][2:0][15:0]       lobe_blocking,
  output logic                                   set_valid,
  output logic [LOBES-1:0][23:0]                 set_data
);

  localparam int CHANNELS = 3;
  localparam int CHANNEL_WORDS = 16;
  localparam int LOBE_WORDS = CHANNELS * CHANNEL_WORDS;
  localparam int PASS_STEPS = 2 * LOBE_WORDS;

  typedef enum logic [2:0] {
    IDLE,
    HISTORY,
    FILTER,
    FILTER_WAIT,
    UPDATE,
    UPDATE_WAIT
  } state_t;

  state_t                        state;
  state_t                        state_next;
  logic [1:0]                    lobe;
  logic [6:0]                    step;
  logic [5:0]                    write_count;
  logic [LOBES-1:0][4:0]         pointer;
  logic [LOBES-1:0][15:0]        freeze;
  logic [LOBES-1:0]              adapt;
  logic [7:0]                    step_latched;
  logic [15:0]                   freeze_reload;

  logic [LOBES-1:0]              arrived;
  logic [LOBES-1:0][23:0]        fixed;
  logic [LOBES-1:0][2:0][15:0]   blocking;

  logic                          datapath_enable;
  logic                          gated_clk;
  logic                          filter_start;
  logic                          filter_done;
  logic [23:0]                   error;
  logic                          update_valid;
  logic [47:0]                   update_word;

  logic                          read_issue;
  logic                          lobe_done;
  logic [5:0]                    word;
  logic [1:0]                    channel;
  logic [3:0]                    tap;
  logic [4:0]                    position;
  logic [7:0]                    lobe_base;

  logic                          token_a_valid;
  logic                          token_a_last;
  logic                          token_a_update;
  logic                          token_a_swap;
  logic                          token_b_valid;
  logic                          token_b_last;
  logic                          token_b_update;
  logic                          token_b_swap;
  logic                          token_c_valid;
  logic                          token_c_last;
  logic                          token_c_update;
  logic                          token_c_swap;

  logic                          coefficient_enable;
  logic                          coefficient_write;
  logic [7:0]                    coefficient_address;
  logic [47:0]                   coefficient_data;
  logic [47:0]                   coefficient_sram;
  logic [47:0]                   coefficient_q;
  logic                          history_enable;
  logic                          history_write;
  logic [7:0]                    history_address;
  logic [31:0]                   history_data;
  logic [31:0]                   history_mask;
  logic [31:0]                   history_sram;
  logic [31:0]                   history_q;

  // Hold each lobe's inputs until its turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= '0;
      fixed <= '0;
      blocking <= '0;
    end else begin
      if (state == IDLE && arrived[lobe]) begin
        arrived[lobe] <= 1'b0;
      end
      for (int j = 0; j < LOBE_LANES; j++) begin
        if (lobe_valid[j]) begin
          arrived[lobe_index[j]] <= 1'b1;
          fixed[lobe_index[j]] <= lobe_fixed[j];
          blocking[lobe_index[j]] <= lobe_blocking[j];
        end
      end
    end
  end

  // Freeze re-steered lobes and decide adaptation per sample
  assign freeze_reload = (freeze_length < 16'd32) ? 16'd31 : freeze_length - 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freeze <= '0;
      adapt <= '0;
      step_latched <= '0;
    end else if (sample_start) begin
      step_latched <= step_size;
      for (int l = 0; l < LOBES; l++) begin
        if (sample_apply[l]) begin
          freeze[l] <= freeze_reload;
          adapt[l] <= 1'b0;
        end else begin
          adapt[l] <= run && freeze[l] == '0;
          if (freeze[l] != '0) begin
            freeze[l] <= freeze[l] - 16'd1;
          end
        end
      end
    end
  end

  // Step through one lobe: history write, filter pass, update pass
  assign read_issue = (state == FILTER || state == UPDATE) && !step[0];
  assign lobe_done = (state == FILTER_WAIT && filter_done && !adapt[lobe])
                     || (state == UPDATE_WAIT && write_count == 6'(LOBE_WORDS));

  always_comb begin
    state_next = state;
    case (state)
      IDLE:        if (arrived[lobe]) state_next = HISTORY;
      HISTORY:     if (step == 7'(CHANNELS - 1)) state_next = FILTER;
      FILTER:      if (step == 7'(PASS_STEPS - 1)) state_next = FILTER_WAIT;
      FILTER_WAIT: if (filter_done) state_next = adapt[lobe] ? UPDATE : IDLE;
      UPDATE:      if (step == 7'(PASS_STEPS - 1)) state_next = UPDATE_WAIT;
      UPDATE_WAIT: if (lobe_done) state_next = IDLE;
      default:     state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      datapath_enable <= 1'b0;
      lobe <= '0;
      step <= '0;
      write_count <= '0;
      pointer <= '0;
      filter_start <= 1'b0;
    end else begin
      state <= state_next;
      datapath_enable <= state_next != IDLE;
      filter_start <= state == IDLE && arrived[lobe];
      if (state_next != state) begin
        step <= '0;
      end else if (state != IDLE) begin
        step <= step + 7'd1;
      end
      if (state == IDLE && arrived[lobe]) begin
        pointer[lobe] <= pointer[lobe] + 5'd1;
      end
      if (state == FILTER_WAIT) begin
        write_count <= '0;
      end else if (update_valid) begin
        write_count <= write_count + 6'd1;
      end
      if (lobe_done) begin
        lobe <= lobe + 2'd1;
      end
    end
  end

  // Collect the lobe set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
      set_data <= '0;
    end else begin
      set_valid <= state == FILTER_WAIT && filter_done && lobe == 2'(LOBES - 1);
      if (state == FILTER_WAIT && filter_done) begin
        set_data[lobe] <= error;
      end
    end
  end

  // Address the word of this step. History word k of a channel holds positions
  // k and k + 16, so taps k and k + 16 always share a word, and the half that
  // holds tap k is bit 4 of its position.
  assign word = step[6:1];
  assign channel = word[5:4];
  assign tap = word[3:0];
  assign position = pointer[lobe] - {1'b0, tap};
  assign lobe_base = 8'(int'(lobe) * LOBE_WORDS);

  // Drive the SRAM ports from registers. Reads go out on even steps, and the
  // update pipeline returns each word on an odd cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_enable <= 1'b0;
      coefficient_write <= 1'b0;
      coefficient_address <= '0;
      coefficient_data <= '0;
      history_enable <= 1'b0;
      history_write <= 1'b0;
      history_address <= '0;
      history_data <= '0;
      history_mask <= '0;
    end else begin
      coefficient_enable <= 1'b0;
      coefficient_write <= 1'b0;
      history_enable <= 1'b0;
      history_write <= 1'b0;
      if (clearing) begin
        coefficient_enable <= 1'b1;
        coefficient_write <= 1'b1;
        coefficient_address <= clear_address;
        coefficient_data <= '0;
        history_enable <= 1'b1;
        history_write <= 1'b1;
        history_address <= clear_address;
        history_data <= '0;
        history_mask <= '1;
      end else begin
        if (update_valid) begin
          coefficient_enable <= 1'b1;
          coefficient_write <= 1'b1;
          coefficient_address <= lobe_base + {2'b00, write_count};
          coefficient_data <= update_word;
        end else if (read_issue) begin
          coefficient_enable <= 1'b1;
          coefficient_address <= lobe_base + {2'b00, word};
        end
        if (state == HISTORY) begin
          history_enable <= 1'b1;
          history_write <= 1'b1;
          history_address <= lobe_base + {2'b00, step[1:0], pointer[lobe][3:0]};
          history_data <= {2{blocking[lobe][step[1:0]]}};
          history_mask <= pointer[lobe][4] ? 32'hFFFF0000 : 32'h0000FFFF;
        end else if (read_issue) begin
          history_enable <= 1'b1;
          history_address <= lobe_base + {2'b00, channel, position[3:0]};
        end
      end
    end
  end

  // Follow each read to its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_a_valid <= 1'b0;
      token_a_last <= 1'b0;
      token_a_update <= 1'b0;
      token_a_swap <= 1'b0;
      token_b_valid <= 1'b0;
      token_b_last <= 1'b0;
      token_b_update <= 1'b0;
      token_b_swap <= 1'b0;
      token_c_valid <= 1'b0;
      token_c_last <= 1'b0;
      token_c_update <= 1'b0;
      token_c_swap <= 1'b0;
    end else begin
      token_a_valid <= read_issue && !clearing;
      token_a_last <= word == 6'(LOBE_WORDS - 1);
      token_a_update <= state == UPDATE;
      token_a_swap <= position[4];
      token_b_valid <= token_a_valid;
      token_b_last <= token_a_last;
      token_b_update <= token_a_update;
      token_b_swap <= token_a_swap;
      token_c_valid <= token_b_valid;
      token_c_last <= token_b_last;
      token_c_update <= token_b_update;
      token_c_swap <= token_b_swap;
    end
  end

  // Register the SRAM outputs beside the macros
  always_ff @(posedge gated_clk) begin
    if (token_b_valid) begin
      coefficient_q <= coefficient_sram;
      history_q <= history_sram;
    end
  end

  // Stop the datapath clock between lobes
  clock_gate u_datapath_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  nlms_datapath u_datapath (
    .clk(clk),
    .gated_clk(gated_clk),
    .rst_n(rst_n),
    .filter_start(filter_start),
    .word_valid(token_c_valid),
    .word_last(token_c_last),
    .word_update(token_c_update),
    .word_swap(token_c_swap),
    .coefficient_word(coefficient_q),
    .history_word(history_q),
    .fixed(fixed[lobe]),
    .step(step_latched),
    .filter_done(filter_done),
    .error(error),
    .update_valid(update_valid),
    .update_word(update_word)
  );

  sram_256x48 u_coefficients (
    .clk(clk),
    .enable(coefficient_enable),
    .write(coefficient_write),
    .address(coefficient_address),
    .write_data(coefficient_data),
    .write_mask(48'hFFFFFFFFFFFF),
    .read_data(coefficient_sram)
  );

  sram_256x32 u_histories (
    .clk(clk),
    .enable(history_enable),
    .write(history_write),
    .address(history_address),
    .write_data(history_data),
    .write_mask(history_mask),
    .read_data(history_sram)
  );

endmodule
