// Lobe delay registers

module lobe_delays
  import rossano_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     sample_start,
  input  logic [LOBES-1:0]                         apply_mask,
  input  logic                                     table_valid,
  input  logic                                     table_write,
  input  logic [1:0]                               table_target,
  input  logic [7:0]                               table_address,
  input  logic                                     table_half,
  input  logic [31:0]                              table_data,
  output logic [LOBES-1:0][MICS-1:0][DELAY_BITS-1:0] active,
  output logic [DELAY_BITS-1:0]                    read_word
);

  localparam int ENTRIES = LOBES * MICS;

  // Stored delays have bits [15:12] zero, so only [11:0] are kept.
  logic [ENTRIES-1:0][DELAY_BITS-1:0] shadow;
  logic [4:0]               entry;
  logic                     access;
  logic [DELAY_BITS-1:0]    read_stage1;
  logic [DELAY_BITS-1:0]    read_stage2;

  assign entry = table_address[4:0];
  assign access = table_valid && (table_target == TARGET_LOBE_DELAY);

  // write the shadow copy, low half only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= '0;
    end else if (access && table_write && !table_half) begin
      shadow[entry] <= table_data[DELAY_BITS-1:0];
    end
  end

  // copy marked lobes at a sample start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
    end else if (sample_start) begin
      for (int lobe = 0; lobe < LOBES; lobe++) begin
        if (apply_mask[lobe]) begin
          for (int mic = 0; mic < MICS; mic++) begin
            active[lobe][mic] <= shadow[lobe * MICS + mic];
          end
        end
      end
    end
  end

  // Read the shadow when the request arrives and delay the word, so that
  // the answer lines up with the SRAM read answers and a later write to the
  // same entry does not change it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= '0;
      read_stage2 <= '0;
      read_word <= '0;
    end else begin
      if (access && !table_write) begin
        read_stage1 <= shadow[entry];
      end
      read_stage2 <= read_stage1;
      read_word <= read_stage2;
    end
  end

endmodule
