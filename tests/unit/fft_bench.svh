  // needs BENCH and UNIT declared ahead of the include

  localparam real PERIOD_NS = 12.5;
  localparam int MAX_LINES = 16384;
  localparam int MAX_SHOWN = 10;

  logic clk;
  logic rst_n;

  logic [111:0] vectors [MAX_LINES];
  string        path;
  int           lines;
  int           errors;
  int           checked;
  int           first_in;
  int           first_out;

  // unit stream ports
  logic                   in_valid;
  logic                   in_first;
  logic [1:0]             in_kind;
  logic [1:0]             in_blk;
  logic [7:0]             in_idx;
  logic signed [IQ_W-1:0] in_re;
  logic signed [IQ_W-1:0] in_im;
  logic                   out_valid;
  logic                   out_first;
  logic [1:0]             out_kind;
  logic [1:0]             out_blk;
  logic [7:0]             out_idx;
  logic signed [IQ_W-1:0] out_re;
  logic signed [IQ_W-1:0] out_im;

  // delay-line macros
  logic        dl128_csb0;
  logic        dl128_web0;
  logic [7:0]  dl128_addr0;
  logic [31:0] dl128_din0;
  logic        dl128_csb1;
  logic [7:0]  dl128_addr1;
  logic [31:0] dl128_dout1;
  logic [31:0] dl128_dout0;
  logic        dl64_csb0;
  logic        dl64_web0;
  logic [7:0]  dl64_addr0;
  logic [31:0] dl64_din0;
  logic        dl64_csb1;
  logic [7:0]  dl64_addr1;
  logic [31:0] dl64_dout1;
  logic [31:0] dl64_dout0;

  sram_256x32 u_dl128 (
      .clk0   (clk),
      .csb0   (dl128_csb0),
      .web0   (dl128_web0),
      .addr0  (dl128_addr0),
      .din0   (dl128_din0),
      .dout0  (dl128_dout0),
      .clk1   (clk),
      .csb1   (dl128_csb1),
      .addr1  (dl128_addr1),
      .dout1  (dl128_dout1),
      .scan_en(1'b0)
  );

  sram_256x32 u_dl64 (
      .clk0   (clk),
      .csb0   (dl64_csb0),
      .web0   (dl64_web0),
      .addr0  (dl64_addr0),
      .din0   (dl64_din0),
      .dout0  (dl64_dout0),
      .clk1   (clk),
      .csb1   (dl64_csb1),
      .addr1  (dl64_addr1),
      .dout1  (dl64_dout1),
      .scan_en(1'b0)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // vector halves of 56 bits: valid, first, kind, blk (a nibble each), position, re, im
  function automatic logic field_valid(input logic [55:0] w);
    return w[52];
  endfunction

  task automatic check(input int cycle, input logic [55:0] want);
    logic [55:0] got;
    got = {4'(out_valid), 4'(out_first), 4'(out_kind), 4'(out_blk), out_idx, 16'(out_re), 16'(out_im)};
    if (out_valid !== field_valid(want)) begin
      errors++;
      if (errors <= MAX_SHOWN) begin
        $display("cycle %0d: valid %0b, expected %0b", cycle, out_valid, field_valid(want));
      end
    end else if (field_valid(want)) begin
      checked++;
      if (got !== want) begin
        errors++;
        if (errors <= MAX_SHOWN) begin
          $display("cycle %0d: got %014h, expected %014h", cycle, got, want);
        end
      end
    end
  endtask

  // one stimulus line a cycle, the same line's expectation checked
  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = $sformatf("tests/cases/fft/%s_w%0d.hex", UNIT, IQ_W);
    end
    for (int i = 0; i < MAX_LINES; i++) begin
      vectors[i] = '1;
    end
    $readmemh(path, vectors);
    lines = 0;
    while (lines < MAX_LINES && vectors[lines] !== '1) begin
      lines++;
    end
    if (lines == 0 || lines == MAX_LINES) begin
      $display("%s IQ_W=%0d: FAIL, no vectors read from %s", BENCH, IQ_W, path);
      $fatal(1);
    end

    errors = 0;
    checked = 0;
    first_in = -1;
    first_out = -1;
    rst_n = 1'b0;
    {in_valid, in_first, in_kind, in_blk, in_idx, in_re, in_im} = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int c = 0; c < lines; c++) begin
      @(negedge clk);
      check(c, vectors[c][55:0]);
      if (out_valid && out_first && first_out < 0) begin
        first_out = c;
      end
      in_valid = vectors[c][108];
      in_first = vectors[c][104];
      in_kind = vectors[c][101:100];
      in_blk = vectors[c][97:96];
      in_idx = vectors[c][95:88];
      in_re = IQ_W'(vectors[c][87:72]);
      in_im = IQ_W'(vectors[c][71:56]);
      if (in_valid && in_first && first_in < 0) begin
        first_in = c;
      end
    end

    $display("%s IQ_W=%0d: latency %0d cycles (fill 255 + %0d)", BENCH, IQ_W, first_out - first_in,
             first_out - first_in - 255);
    if (errors == 0 && checked > 0) begin
      $display("%s IQ_W=%0d: PASS, %0d cycles, %0d outputs compared", BENCH, IQ_W, lines, checked);
      $finish;
    end else begin
      $display("%s IQ_W=%0d: FAIL, %0d mismatches, %0d outputs compared", BENCH, IQ_W, errors, checked);
      $fatal(1);
    end
  end
