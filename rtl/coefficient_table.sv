// Fractional-delay coefficient table

module coefficient_table
  import rossano_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_active,
  input  logic [5:0]  clear_address,
  input  logic        table_valid,
  input  logic        table_write,
  input  logic [1:0]  table_target,
  input  logic [7:0]  table_address,
  input  logic        table_half,
  input  logic [31:0] table_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic        access;
  logic        port_enable;
  logic        port_write;
  logic [5:0]  port_address;
  logic [31:0] port_data;
  logic [1:0]  port_mask;
  logic [63:0] macro_data;

  assign access = table_valid && (table_target == TARGET_COEFFICIENT);

  // Drive the macro only from registers. The clear, table accesses and scan
  // reads never meet, so the order below only picks the active one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_address <= '0;
      port_data <= '0;
      port_mask <= '0;
    end else if (clear_active) begin
      port_enable <= 1'b1;
      port_write <= 1'b1;
      port_address <= clear_address;
      port_data <= '0;
      port_mask <= 2'b11;
    end else if (access) begin
      port_enable <= 1'b1;
      port_write <= table_write;
      port_address <= table_address[5:0];
      port_data <= table_data;
      port_mask <= table_half ? 2'b10 : 2'b01;
    end else begin
      port_enable <= read_enable;
      port_write <= 1'b0;
      port_address <= read_address;
    end
  end

  sram_64x64 u_sram (
    .clk(clk),
    .enable(port_enable),
    .write(port_write),
    .address(port_address),
    .write_data({port_data, port_data}),
    .write_mask({{32{port_mask[1]}}, {32{port_mask[0]}}}),
    .read_data(macro_data)
  );

  // capture the macro output beside its pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

endmodule
