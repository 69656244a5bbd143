// Decimated sample store

module sample_store
  import rossano_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_active,
  input  logic [7:0]  clear_address,
  input  logic        scan_busy,
  input  logic        sample_valid,
  input  logic [15:0] sample_value,
  input  logic        bank_a_read,
  input  logic [7:0]  bank_a_address,
  input  logic        bank_b_read,
  input  logic [7:0]  bank_b_address,
  output logic [6:0]  write_position,
  output logic [63:0] bank_a_data,
  output logic [63:0] bank_b_data
);

  // Two whole samples of the eight microphones can wait, because at short
  // strobe intervals a second sample completes before a scan ends.
  localparam int DEPTH = 2 * MICS;

  logic [DEPTH-1:0][15:0] pending;
  logic [3:0]             push_index;
  logic [3:0]             pop_index;
  logic [4:0]             pending_count;
  logic                   pop;

  logic        a_enable;
  logic        a_write;
  logic [7:0]  a_address;
  logic        b_enable;
  logic        b_write;
  logic [7:0]  b_address;
  logic [15:0] port_data;
  logic [3:0]  port_mask;
  logic [63:0] a_macro_data;
  logic [63:0] b_macro_data;

  // write a waiting sample only while no scan runs
  assign pop = (pending_count != 0) && !scan_busy && !clear_active;

  // queue samples in microphone order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      push_index <= '0;
      pop_index <= '0;
      pending_count <= '0;
    end else begin
      if (sample_valid) begin
        pending[push_index] <= sample_value;
        push_index <= push_index + 4'd1;
      end
      if (pop) begin
        pop_index <= pop_index + 4'd1;
      end
      pending_count <= pending_count + {4'd0, sample_valid} - {4'd0, pop};
    end
  end

  // advance the circular position after microphone 7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_position <= '0;
    end else if (pop && (pop_index[2:0] == 3'd7)) begin
      write_position <= write_position + 7'd1;
    end
  end

  // load the bank ports: clear, sample write or lane read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_enable <= 1'b0;
      a_write <= 1'b0;
      a_address <= '0;
      b_enable <= 1'b0;
      b_write <= 1'b0;
      b_address <= '0;
      port_data <= '0;
      port_mask <= '0;
    end else if (clear_active) begin
      a_enable <= 1'b1;
      a_write <= 1'b1;
      a_address <= clear_address;
      b_enable <= 1'b1;
      b_write <= 1'b1;
      b_address <= clear_address;
      port_data <= '0;
      port_mask <= 4'b1111;
    end else if (pop) begin
      a_enable <= 1'b1;
      a_write <= 1'b1;
      a_address <= {pop_index[2:0], write_position[6:2]};
      b_enable <= 1'b1;
      b_write <= 1'b1;
      b_address <= {pop_index[2:0], write_position[6:2]};
      port_data <= pending[pop_index];
      port_mask <= 4'b0001 << write_position[1:0];
    end else begin
      a_enable <= bank_a_read;
      a_write <= 1'b0;
      a_address <= bank_a_address;
      b_enable <= bank_b_read;
      b_write <= 1'b0;
      b_address <= bank_b_address;
    end
  end

  // bank A serves lanes 0 and 1
  sram_256x64 u_bank_a (
    .clk(clk),
    .enable(a_enable),
    .write(a_write),
    .address(a_address),
    .write_data({4{port_data}}),
    .write_mask({{16{port_mask[3]}}, {16{port_mask[2]}}, {16{port_mask[1]}}, {16{port_mask[0]}}}),
    .read_data(a_macro_data)
  );

  // bank B serves the other lanes
  sram_256x64 u_bank_b (
    .clk(clk),
    .enable(b_enable),
    .write(b_write),
    .address(b_address),
    .write_data({4{port_data}}),
    .write_mask({{16{port_mask[3]}}, {16{port_mask[2]}}, {16{port_mask[1]}}, {16{port_mask[0]}}}),
    .read_data(b_macro_data)
  );

  // capture both outputs beside the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_a_data <= '0;
      bank_b_data <= '0;
    end else begin
      bank_a_data <= a_macro_data;
      bank_b_data <= b_macro_data;
    end
  end

  // Strobes at least 25 cycles apart let no third sample pile up.
  assert property (@(posedge clk) disable iff (!rst_n) (pending_count <= 5'(DEPTH)));

endmodule
