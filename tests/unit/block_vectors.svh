  // needs IQ_W, BENCH, MAX_BLOCKS and WORDS_PER_BLOCK declared ahead of the include

  logic [31:0] vec [0:1 + MAX_BLOCKS * WORDS_PER_BLOCK];
  int blocks;
  int passed = 0;
  int failed = 0;
  int cycle = 0;

  function automatic logic [31:0] sext_word(logic [31:0] w);
    logic signed [IQ_W-1:0] re;
    logic signed [IQ_W-1:0] im;
    re = w[IQ_W-1:0];
    im = w[16+IQ_W-1:16];
    return {16'(im), 16'(re)};
  endfunction

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // the file named by +cases=PATH, or the given one
  task automatic read_blocks(input string default_path, output string path);
    if (!$value$plusargs("cases=%s", path)) begin
      path = default_path;
    end
    vec[0] = 'x;
    $readmemh(path, vec);
    blocks = int'(vec[0]);
    if ($isunknown(vec[0]) || blocks < 1 || blocks > MAX_BLOCKS) begin
      $display("FAIL: cannot read %s", path);
      $fatal(1);
    end
  endtask

  task automatic report();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("%s FAIL", BENCH);
      $fatal(1);
    end
    $display("%s PASS", BENCH);
    $finish;
  endtask

  initial begin
    #20ms;
    $display("FAIL: watchdog");
    $fatal(1);
  end
