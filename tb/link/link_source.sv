// Drifting clock and half-word source shared by the link testbenches.
`timescale 1ps / 1ps

module drifting_clock #(
  parameter int HALF_PERIOD = 4167,   // ps
  parameter int SPREAD = 4            // ps either side
) (
  output logic clk
);

  int half_period = HALF_PERIOD;

  // The period wanders in a random walk, so two instances drift against each other.
  initial begin
    clk = 1'b0;
    forever begin
      #(half_period) clk = ~clk;
      if (clk && $urandom_range(15) == 0) half_period += $urandom_range(1) ? 1 : -1;
      if (half_period > HALF_PERIOD + SPREAD) half_period = HALF_PERIOD + SPREAD;
      if (half_period < HALF_PERIOD - SPREAD) half_period = HALF_PERIOD - SPREAD;
    end
  end

endmodule

module half_source (
  input  logic       clk,
  input  logic       enable,
  output logic [2:0] pair_rise,
  output logic [2:0] pair_fall,
  output int         cycle,        // halves sent
  output int         length        // halves in the stimulus file
);

  logic [5:0] halves [$];
  string      stimulus_file;

  initial begin
    int fd;
    int value;
    pair_rise = '0;
    pair_fall = '0;
    cycle = 0;
    if (!$value$plusargs("stimulus=%s", stimulus_file)) $fatal(1, "no +stimulus");
    fd = $fopen(stimulus_file, "r");
    if (fd == 0) $fatal(1, "cannot open %s", stimulus_file);
    while ($fscanf(fd, "%h", value) == 1) halves.push_back(6'(value));
    $fclose(fd);
    if (halves.size() < 2) $fatal(1, "%s holds no stimulus", stimulus_file);
    length = halves.size();
  end

  // Past the end the last two halves repeat, which the stimulus leaves as
  // idles. The rising-edge bit of each pair goes first.
  always @(posedge clk) begin
    logic [5:0] half;
    if (cycle < length) half = halves[cycle];
    else half = halves[length - 2 + ((cycle - length) % 2)];
    pair_rise <= {half[1], half[3], half[5]};
    pair_fall <= {half[0], half[2], half[4]};
    if (enable) cycle <= cycle + 1;
  end

endmodule
