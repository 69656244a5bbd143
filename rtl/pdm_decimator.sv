// PDM decimator

module pdm_decimator
  import rossano_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [MICS-1:0] pdm_bits,
  input  logic            pdm_valid,
  output logic            sample_valid,
  output logic [15:0]     sample_value
);

  localparam int GROUPS = 2;
  localparam int GROUP_MICS = MICS / GROUPS;

  logic [5:0]                 strobe_count;
  logic [3:1]                 step_delay;
  logic [3:0]                 step;
  logic [3:0]                 decimate_delay;
  logic                       x_odd;
  logic [MICS-1:0][20:0]      integrated;
  logic [GROUPS-1:0]          group_valid;
  logic [GROUPS-1:0][1:0]     group_channel;
  logic [GROUPS-1:0][15:0]    group_value;
  logic [GROUPS-1:0]          group_done;
  logic [MICS-1:0]            x_valid;
  logic [MICS-1:0][15:0]      x_value;

  // count strobes from reset and delay the integrator steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_count <= '0;
      step_delay <= '0;
      decimate_delay <= '0;
      x_odd <= 1'b0;
    end else begin
      step_delay <= step[2:0];
      decimate_delay <= {decimate_delay[2:0], pdm_valid && (strobe_count[4:0] == 5'd31)};
      if (pdm_valid) begin
        strobe_count <= strobe_count + 6'd1;
      end
      if (pdm_valid && (strobe_count[4:0] == 5'd31)) begin
        x_odd <= strobe_count[5];
      end
    end
  end

  assign step = {step_delay, pdm_valid};

  // integrate each microphone at the strobe rate
  for (genvar m = 0; m < MICS; m++) begin : g_integrator
    cic_integrator u_integrator (
      .clk(clk),
      .rst_n(rst_n),
      .pdm_bit(pdm_bits[m]),
      .step(step),
      .integrated(integrated[m])
    );
  end

  // Run the combs of four microphones on each engine, so that every
  // integrator is read within 25 cycles of the decimating strobe.
  for (genvar g = 0; g < GROUPS; g++) begin : g_comb
    cic_comb #(
      .CHANNELS(GROUP_MICS)
    ) u_comb (
      .clk(clk),
      .rst_n(rst_n),
      .start(decimate_delay[3]),
      .integrated(integrated[g * GROUP_MICS +: GROUP_MICS]),
      .x_valid(group_valid[g]),
      .x_channel(group_channel[g]),
      .x_value(group_value[g]),
      .done(group_done[g])
    );
  end

  // route comb outputs to their microphones
  always_comb begin
    for (int m = 0; m < MICS; m++) begin
      x_valid[m] = group_valid[m / GROUP_MICS] && (group_channel[m / GROUP_MICS] == 2'(m % GROUP_MICS));
      x_value[m] = group_value[m / GROUP_MICS];
    end
  end

  // filter after every odd CIC output
  halfband_filter u_halfband (
    .clk(clk),
    .rst_n(rst_n),
    .x_valid(x_valid),
    .x_value(x_value),
    .x_odd(x_odd),
    .start((&group_done) && x_odd),
    .y_valid(sample_valid),
    .y_value(sample_value)
  );

endmodule
