  // needs IQ_W, CASES and BENCH declared ahead of the include

  localparam int N = 256;
  localparam int MAX_SLOTS = 16;
  localparam int SLOT_WORDS = 6 + N;
  localparam int MAX_CYCLES = MAX_SLOTS * (N + 32) + 64;
  localparam realtime PERIOD = 12.5ns;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // forward transform output as driven
  logic                   fo_valid = 1'b0;
  logic                   fo_first = 1'b0;
  logic [1:0]             fo_kind = 2'd0;
  logic [1:0]             fo_blk = 2'd0;
  logic [7:0]             fo_idx = 8'd0;
  logic signed [IQ_W-1:0] fo_re = '0;
  logic signed [IQ_W-1:0] fo_im = '0;
  logic [3:0][15:0]       meta_tau = '0;

  // perbin outputs
  logic                   y_valid;
  logic                   y_first;
  logic [1:0]             y_kind;
  logic [1:0]             y_blk;
  logic [7:0]             y_idx;
  logic signed [IQ_W-1:0] y_re;
  logic signed [IQ_W-1:0] y_im;
  logic                   coef1_csb;
  logic [7:0]             coef1_addr;
  logic [31:0]            coef1_dout;
  logic                   spec0_csb;
  logic                   spec0_web;
  logic [8:0]             spec0_addr;
  logic [31:0]            spec0_din;
  logic [31:0]            spec0_dout;
  logic                   ue_valid;
  logic [7:0]             ue_idx;
  logic [1:0]             ue_blk;
  logic signed [IQ_W-1:0] ue_re;
  logic signed [IQ_W-1:0] ue_im;
  logic [31:0]            ue_w;

  // slot vectors
  logic [31:0] slot_words [0:1+MAX_SLOTS*SLOT_WORDS-1];
  logic [31:0] expect_words [0:MAX_SLOTS*3*N-1];

  // per stream cycle, what is driven and what must come back
  logic        drv_valid [0:MAX_CYCLES-1];
  logic [1:0]  drv_kind  [0:MAX_CYCLES-1];
  logic [1:0]  drv_blk   [0:MAX_CYCLES-1];
  logic [7:0]  drv_idx   [0:MAX_CYCLES-1];
  logic [31:0] drv_x     [0:MAX_CYCLES-1];
  logic [31:0] exp_y     [0:MAX_CYCLES-1];
  logic [31:0] exp_z     [0:MAX_CYCLES-1];
  logic [31:0] exp_w     [0:MAX_CYCLES-1];
  int          meta_slot [0:MAX_CYCLES-1];   // slot whose metadata is set in this cycle, or -1
  int          cycles;
  int          slots;

  int errors = 0;
  int checks = 0;

  function automatic logic [7:0] bitrev8(input logic [7:0] value);
    for (int b = 0; b < 8; b++) begin
      bitrev8[b] = value[7 - b];
    end
  endfunction

  function automatic logic [IQ_W-1:0] part(input logic [31:0] word, input int upper);
    return upper != 0 ? word[16+IQ_W-1:16] : word[IQ_W-1:0];
  endfunction

  task automatic fail(input string what, input int cycle, input logic [31:0] got, input logic [31:0] want);
    errors++;
    if (errors <= 12) begin
      $display("MISMATCH %s at cycle %0d: got %08h, expected %08h", what, cycle, got, want);
    end
  endtask

  task automatic expect_eq(input string what, input int cycle, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      fail(what, cycle, got, want);
    end
  endtask

  // the slots of one vector set, a cycle per element and gap, then idle cycles to drain
  task automatic load_stream(input string set, input int drain);
    int n;
    int base;
    $readmemh({CASES, "/", set, "_w", $sformatf("%0d", IQ_W), "_slots.hex"}, slot_words);
    $readmemh({CASES, "/", set, "_w", $sformatf("%0d", IQ_W), "_expect.hex"}, expect_words);
    slots = int'(slot_words[0]);
    if (slots < 1 || slots > MAX_SLOTS) begin
      $fatal(1, "%s: unreadable slot file (%0d slots)", BENCH, slots);
    end
    n = 0;
    for (int s = 0; s < slots; s++) begin
      base = 1 + s * SLOT_WORDS;
      for (int g = 0; g < int'(slot_words[base]); g++) begin
        drv_valid[n] = 1'b0;
        drv_kind[n]  = 2'd0;
        drv_blk[n]   = 2'd0;
        drv_idx[n]   = 8'd0;
        drv_x[n]     = 32'd0;
        meta_slot[n] = (g == 0 && s + 1 < slots) ? s + 1 : -1;
        n++;
      end
      for (int p = 0; p < N; p++) begin
        drv_valid[n] = 1'b1;
        drv_kind[n]  = slot_words[base+1][1:0];
        drv_blk[n]   = slot_words[base+2][1:0];
        drv_idx[n]   = 8'(p);
        drv_x[n]     = slot_words[base+6+p];
        exp_y[n]     = expect_words[s*3*N + p];
        exp_z[n]     = expect_words[s*3*N + N + p];
        exp_w[n]     = expect_words[s*3*N + 2*N + p];
        meta_slot[n] = (p == 0 && slot_words[base] == 0 && s + 1 < slots) ? s + 1 : -1;
        n++;
      end
    end
    for (int t = 0; t < drain; t++) begin
      drv_valid[n] = 1'b0;
      drv_kind[n]  = 2'd0;
      drv_blk[n]   = 2'd0;
      drv_idx[n]   = 8'd0;
      drv_x[n]     = 32'd0;
      meta_slot[n] = -1;
      n++;
    end
    cycles = n;
  endtask

  task automatic drive_element(input int n);
    fo_valid = drv_valid[n];
    fo_first = drv_valid[n] & (drv_idx[n] == 8'd0);
    fo_kind  = drv_kind[n];
    fo_blk   = drv_blk[n];
    fo_idx   = drv_idx[n];
    fo_re    = part(drv_x[n], 0);
    fo_im    = part(drv_x[n], 1);
  endtask
