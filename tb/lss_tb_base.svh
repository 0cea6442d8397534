  // run bookkeeping
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  bit finished = 1'b0;
  longint unsigned cycle = 0;
  longint unsigned cycle_limit = 300000;
  longint unsigned last_progress = 0;

  // clk edges in a row with rst_n low, up to the previous edge
  int core_reset_edges = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_reset_edges <= rst_n === 1'b1 ? 0 : core_reset_edges + 1;
  end

  // random streams, one a component, so that a change in one leaves the others alone
  localparam int RANDOM_TEST = 0;
  localparam int RANDOM_CSR = 1;
  localparam int RANDOM_NOC = 2;
  localparam int RANDOM_FEAT = 3;
  localparam int RANDOM_PROB = 4;
  localparam int RANDOM_NPU = 5;

  logic [63:0] random_state [6] = '{default: 64'h1};

  function automatic void seed_random(int unsigned value);
    for (int i = 0; i < 6; i++)
      random_state[i] = (64'h9E3779B97F4A7C15 * 64'(value + 1)) ^ (64'hD1B54A32D192ED03 * 64'(i + 1)) | 64'h1;
  endfunction

  function automatic int unsigned draw(int stream);
    logic [63:0] x;
    x = random_state[stream];
    x ^= x >> 12;
    x ^= x << 25;
    x ^= x >> 27;
    random_state[stream] = x;
    return 32'((x * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic bit chance(int stream, int percent);
    return (draw(stream) % 100) < percent;
  endfunction

  function automatic int pick(int stream, int low, int high);
    return low + int'(draw(stream) % (high - low + 1));
  endfunction

  function automatic logic [255:0] junk256(int stream);
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32 * i +: 32] = draw(stream);
    return value;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("BENCH ERROR at %0.3f ns (clk %0d): %s", $realtime, cycle, text);
    if (errors == 30) $display("further errors are counted only");
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns (clk %0d): %s", $realtime, cycle, text);
  endfunction
