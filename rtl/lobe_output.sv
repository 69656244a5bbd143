// Lobe output FIFO

module lobe_output
  import rossano_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    set_valid,
  input  logic [LOBES-1:0][23:0]  set_data,
  input  logic                    pair_valid,
  input  logic [1:0][23:0]        pair_data,
  output logic                    lobe_valid,
  input  logic                    lobe_ready,
  output logic [23:0]             lobe_data,
  output logic [2:0]              lobe_tag,
  output logic [15:0]             set_drops,
  output logic [15:0]             pair_drops
);

  localparam int DEPTH = 8;
  localparam logic [2:0] TAG_PEAK_DIRECTION = 3'd4;

  logic [DEPTH-1:0][26:0] entry;
  logic [DEPTH:0][26:0]   appended;
  logic [DEPTH-1:0][26:0] entry_next;
  logic [3:0]             count;
  logic [3:0]             pair_base;
  logic [3:0]             count_next;
  logic                   pop;
  logic                   take_set;
  logic                   take_pair;

  // Take whole groups only
  assign take_set = set_valid && count <= 4'(DEPTH - 4);
  assign pair_base = count + (take_set ? 4'd4 : 4'd0);
  assign take_pair = pair_valid && pair_base <= 4'(DEPTH - 2);
  assign pop = lobe_valid && lobe_ready;
  assign count_next = pair_base + (take_pair ? 4'd2 : 4'd0) - {3'd0, pop};

  // Append behind the stored words
  always_comb begin
    for (int i = 0; i <= DEPTH; i++) begin
      logic [3:0] set_offset;
      logic [3:0] pair_offset;
      set_offset = 4'(i) - count;
      pair_offset = 4'(i) - pair_base;
      appended[i] = (i < DEPTH) ? entry[i % DEPTH] : '0;
      if (take_set && set_offset < 4'd4) begin
        appended[i] = {set_offset[2:0], set_data[set_offset[1:0]]};
      end
      if (take_pair && pair_offset < 4'd2) begin
        appended[i] = {TAG_PEAK_DIRECTION + {2'b00, pair_offset[0]}, pair_data[pair_offset[0]]};
      end
    end
  end

  // Shift out at the head as the last step, so that the ready input only drives a select.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_next[i] = pop ? appended[i + 1] : appended[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
      count <= '0;
      lobe_valid <= 1'b0;
    end else begin
      entry <= entry_next;
      count <= count_next;
      lobe_valid <= count_next != 4'd0;
    end
  end

  assign lobe_data = entry[0][23:0];
  assign lobe_tag = entry[0][26:24];

  // Count dropped groups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_drops <= '0;
      pair_drops <= '0;
    end else begin
      if (set_valid && !take_set && set_drops != 16'hFFFF) begin
        set_drops <= set_drops + 16'd1;
      end
      if (pair_valid && !take_pair && pair_drops != 16'hFFFF) begin
        pair_drops <= pair_drops + 16'd1;
      end
    end
  end

endmodule
