module cost_lane_tb;

  localparam int LATENCY = 3;

  logic         clk = 1'b0;
  logic [215:0] reference;
  logic [215:0] current;
  logic [7:0]   cost;

  cost_lane dut (.clk(clk), .reference(reference), .current(current), .cost(cost));

  logic [7:0] expected [$];
  int passed = 0;
  int failed = 0;
  int seed = 1;
  int random_vectors = 20000;

  function automatic logic [7:0] popcount(input logic [215:0] bits);
    popcount = '0;
    for (int i = 0; i < 216; i++)
      popcount += 8'(bits[i]);
  endfunction

  function automatic logic [215:0] random_word();
    for (int i = 0; i < 7; i++)
      random_word[32*i +: 32] = $urandom;
  endfunction

  // one vector per clock, checked LATENCY edges later
  task automatic apply(input logic [215:0] difference);
    reference = random_word();
    current   = reference ^ difference;
    expected.push_back(popcount(difference));
    #1 clk = 1'b1;
    #1 clk = 1'b0;
    if (expected.size() >= LATENCY) begin
      logic [7:0] want = expected.pop_front();
      if (cost === want) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10)
          $display("mismatch: cost %0d, expected %0d", cost, want);
      end
    end
  endtask

  initial begin
    logic [215:0] mask;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("random=%d", random_vectors));

    // EXTREMES AND FILLS
    apply('0);
    apply('1);
    for (int n = 1; n <= 216; n++) begin
      mask = '1;
      apply(mask >> (216 - n));
      apply(mask << (216 - n));
    end

    // SINGLE BITS
    for (int i = 0; i < 216; i++) begin
      mask = '0;
      mask[i] = 1'b1;
      apply(mask);
      apply(~mask);
    end

    // EVERY PATTERN OF ONE 15-BIT GROUP AND OF THE LAST SIX BITS
    for (int pattern = 0; pattern < 1 << 15; pattern++) begin
      mask = '0;
      mask[14:0] = 15'(pattern);
      apply(mask);
    end
    // the event-driven run of the CCU2C models skips the second group to save time
    if (!$test$plusargs("short")) for (int pattern = 0; pattern < 1 << 15; pattern++) begin
      mask = '1;
      mask[209:195] = 15'(pattern);
      apply(mask);
    end
    for (int pattern = 0; pattern < 1 << 6; pattern++) begin
      mask = '1;
      mask[215:210] = 6'(pattern);
      apply(mask);
      apply({6'(pattern), 210'(0)});
    end

    // RANDOM
    for (int n = 0; n < random_vectors; n++) begin
      mask = random_word();
      case (n % 4)
        1: mask = mask & random_word();
        2: mask = mask | random_word();
        default: ;
      endcase
      apply(mask);
    end

    // DRAIN
    for (int n = 0; n < LATENCY; n++)
      apply('0);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule
