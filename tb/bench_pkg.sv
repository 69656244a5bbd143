// Top testbench common definitions

package bench_pkg;

  // register operation codes
  localparam logic [3:0] OP_WRITE = 4'd0;
  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_MASK = 4'd2;
  localparam logic [3:0] OP_WAIT = 4'd3;
  localparam logic [3:0] OP_DEADLINE = 4'd4;
  localparam logic [3:0] OP_END = 4'd15;

  // register operation flags
  localparam int FLAG_PLAIN = 0;
  localparam int FLAG_CUT = 1;

  // lobe word flags
  localparam int WORD_OPTIONAL = 28;
  localparam int WORD_MARKER = 29;
  localparam int WORD_END = 31;

  // drop counter preset: the register that shows it and the cycle of the deposit
  localparam logic [15:0] DROP_COUNT_ADDRESS = 16'h0004;
  localparam int DROP_PRESET_CYCLE = 100;

  // strobe list end
  localparam logic [31:0] NO_CYCLE = 32'h7fff_ffff;

  // shortest strobe interval of this build
  localparam int STROBE_MIN_CYCLES = (rossano_pkg::PERIOD_MIN_CYCLES + rossano_pkg::STROBES_PER_SAMPLE - 1)
                                     / rossano_pkg::STROBES_PER_SAMPLE;

  // Find a file of the selected case: +cases=DIR, else tests/cases/top_TEST.
  function automatic string case_file(string name);
    string directory;
    string test;
    if (!$value$plusargs("cases=%s", directory)) begin
      test = "workload";
      void'($value$plusargs("test=%s", test));
      directory = {"tests/cases/top_", test};
    end
    return {directory, "/", name};
  endfunction

endpackage
