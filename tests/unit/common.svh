  // needs BENCH and WORD, the bench's name and the word of its PASS and FAIL lines, declared
  // ahead of the include

  int unsigned rng;
  int unsigned seed;
  int break_expect;
  int verbose;
  int errors;

  // xorshift, so that a seed gives the same run in every simulator
  function automatic int unsigned rnd();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  // plusargs +seed=N, +break=1 and +verbose=1, then the generator seeded with the bench's offset
  task automatic read_plusargs(input int unsigned offset);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("break=%d", break_expect)) break_expect = 0;
    if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
    $timeformat(-9, 1, " ns", 0);
    rng = seed * 32'h9E37_79B9 + offset;
  endtask

  task automatic fail(input string what);
    errors++;
    $display("FAIL at %t: %s", $realtime, what);
    if (errors >= 10) begin
      $display("%s FAIL (%0d errors, seed %0d)", WORD, errors, seed);
      $fatal(1, "%s: too many errors", BENCH);
    end
  endtask

  task automatic report();
    if (errors == 0) begin
      $display("%s PASS (seed %0d)", WORD, seed);
      $finish;
    end else begin
      $display("%s FAIL (%0d errors, seed %0d)", WORD, errors, seed);
      $fatal(1, "%s failed", BENCH);
    end
  endtask

  task automatic watchdog(input realtime limit);
    #(limit);
    $display("%s FAIL (watchdog, seed %0d)", WORD, seed);
    $fatal(1, "%s watchdog", BENCH);
  endtask
