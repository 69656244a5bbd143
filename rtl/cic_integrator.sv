// CIC integrator chain

module cic_integrator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pdm_bit,
  input  logic [3:0]  step,
  output logic [20:0] integrated
);

  logic [20:0] stage1;
  logic [20:0] stage2;
  logic [20:0] stage3;
  logic [20:0] target;
  logic [20:0] addend;
  logic [20:0] sum;

  // Update one stage a cycle after the strobe through one adder. Each stage
  // adds the value that the stage before it took in the previous cycle,
  // which equals the single-cycle cascade.
  always_comb begin
    target = integrated;
    addend = stage3;
    if (step[0]) begin
      target = stage1;
      addend = {20'd0, pdm_bit};
    end else if (step[1]) begin
      target = stage2;
      addend = stage1;
    end else if (step[2]) begin
      target = stage3;
      addend = stage2;
    end
  end

  assign sum = target + addend;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
      integrated <= '0;
    end else begin
      if (step[0]) begin
        stage1 <= sum;
      end
      if (step[1]) begin
        stage2 <= sum;
      end
      if (step[2]) begin
        stage3 <= sum;
      end
      if (step[3]) begin
        integrated <= sum;
      end
    end
  end

endmodule
