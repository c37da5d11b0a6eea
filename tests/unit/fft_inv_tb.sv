`timescale 1ns/1ps
`default_nettype none
// Unit bench of fft_inv with its two delay-line macros (the SRAM wrappers and the kit macro's
// simulation model), against the model's vectors in tests/cases/fft/inv_w<IQ_W>.hex.
//
// Every cycle drives one stimulus line and compares the outputs with the same line's expected
// word: valid always, and first, kind, blk, position and data where valid is expected. The
// vectors put each block's output exactly 269 cycles after its first input, so the latency is
// checked too. Prints one PASS or FAIL line and ends with a non-zero status on any mismatch.
//
// Run: tests/unit/run_fft.sh (plusarg +vectors=FILE, parameter IQ_W).
module fft_inv_tb;

  parameter int IQ_W = 10;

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

  logic                   y_valid;
  logic                   y_first;
  logic [1:0]             y_kind;
  logic [1:0]             y_blk;
  logic [7:0]             y_idx;
  logic signed [IQ_W-1:0] y_re;
  logic signed [IQ_W-1:0] y_im;
  logic                   iv_valid;
  logic                   iv_first;
  logic [1:0]             iv_kind;
  logic [1:0]             iv_blk;
  logic [7:0]             iv_idx;
  logic signed [IQ_W-1:0] iv_re;
  logic signed [IQ_W-1:0] iv_im;

  logic        ffi128_csb0;
  logic        ffi128_web0;
  logic [7:0]  ffi128_addr0;
  logic [31:0] ffi128_din0;
  logic        ffi128_csb1;
  logic [7:0]  ffi128_addr1;
  logic [31:0] ffi128_dout1;
  logic [31:0] ffi128_dout0;
  logic        ffi64_csb0;
  logic        ffi64_web0;
  logic [7:0]  ffi64_addr0;
  logic [31:0] ffi64_din0;
  logic        ffi64_csb1;
  logic [7:0]  ffi64_addr1;
  logic [31:0] ffi64_dout1;
  logic [31:0] ffi64_dout0;

  // both clock inputs on one clock: the top feeds them from one root
  fft_inv #(
      .IQ_W(IQ_W)
  ) dut (
      .clk_b       (clk),
      .clk_c       (clk),
      .rst_n       (rst_n),
      .y_valid   (y_valid),
      .y_first   (y_first),
      .y_kind    (y_kind),
      .y_blk     (y_blk),
      .y_idx     (y_idx),
      .y_re      (y_re),
      .y_im      (y_im),
      .iv_valid    (iv_valid),
      .iv_first    (iv_first),
      .iv_kind     (iv_kind),
      .iv_blk      (iv_blk),
      .iv_idx      (iv_idx),
      .iv_re       (iv_re),
      .iv_im       (iv_im),
      .ffi128_csb0 (ffi128_csb0),
      .ffi128_web0 (ffi128_web0),
      .ffi128_addr0(ffi128_addr0),
      .ffi128_din0 (ffi128_din0),
      .ffi128_csb1 (ffi128_csb1),
      .ffi128_addr1(ffi128_addr1),
      .ffi128_dout1(ffi128_dout1),
      .ffi64_csb0  (ffi64_csb0),
      .ffi64_web0  (ffi64_web0),
      .ffi64_addr0 (ffi64_addr0),
      .ffi64_din0  (ffi64_din0),
      .ffi64_csb1  (ffi64_csb1),
      .ffi64_addr1 (ffi64_addr1),
      .ffi64_dout1 (ffi64_dout1)
  );

  sram_256x32 u_ffi_dl128 (
      .clk0   (clk),
      .csb0   (ffi128_csb0),
      .web0   (ffi128_web0),
      .addr0  (ffi128_addr0),
      .din0   (ffi128_din0),
      .dout0  (ffi128_dout0),
      .clk1   (clk),
      .csb1   (ffi128_csb1),
      .addr1  (ffi128_addr1),
      .dout1  (ffi128_dout1),
      .scan_en(1'b0)
  );

  sram_256x32 u_ffi_dl64 (
      .clk0   (clk),
      .csb0   (ffi64_csb0),
      .web0   (ffi64_web0),
      .addr0  (ffi64_addr0),
      .din0   (ffi64_din0),
      .dout0  (ffi64_dout0),
      .clk1   (clk),
      .csb1   (ffi64_csb1),
      .addr1  (ffi64_addr1),
      .dout1  (ffi64_dout1),
      .scan_en(1'b0)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // fields of a 56-bit half: valid, first, kind, blk (a nibble each), position, re, im
  function automatic logic field_valid(input logic [55:0] w);
    return w[52];
  endfunction

  task automatic check(input int cycle, input logic [55:0] want);
    logic [55:0] got;
    got = {4'(iv_valid), 4'(iv_first), 4'(iv_kind), 4'(iv_blk), iv_idx, 16'(iv_re), 16'(iv_im)};
    if (iv_valid !== field_valid(want)) begin
      errors++;
      if (errors <= MAX_SHOWN) begin
        $display("cycle %0d: valid %0b, expected %0b", cycle, iv_valid, field_valid(want));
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

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = $sformatf("tests/cases/fft/inv_w%0d.hex", IQ_W);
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
      $display("fft_inv_tb IQ_W=%0d: FAIL, no vectors read from %s", IQ_W, path);
      $fatal(1);
    end

    errors = 0;
    checked = 0;
    first_in = -1;
    first_out = -1;
    rst_n = 1'b0;
    {y_valid, y_first, y_kind, y_blk, y_idx, y_re, y_im} = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int c = 0; c < lines; c++) begin
      @(negedge clk);
      check(c, vectors[c][55:0]);
      if (iv_valid && iv_first && first_out < 0) begin
        first_out = c;
      end
      y_valid = vectors[c][108];
      y_first = vectors[c][104];
      y_kind = vectors[c][101:100];
      y_blk = vectors[c][97:96];
      y_idx = vectors[c][95:88];
      y_re = IQ_W'(vectors[c][87:72]);
      y_im = IQ_W'(vectors[c][71:56]);
      if (y_valid && y_first && first_in < 0) begin
        first_in = c;
      end
    end

    $display("fft_inv_tb IQ_W=%0d: latency %0d cycles (fill 255 + %0d)", IQ_W, first_out - first_in,
             first_out - first_in - 255);
    if (errors == 0 && checked > 0) begin
      $display("fft_inv_tb IQ_W=%0d: PASS, %0d cycles, %0d outputs compared", IQ_W, lines, checked);
      $finish;
    end else begin
      $display("fft_inv_tb IQ_W=%0d: FAIL, %0d mismatches, %0d outputs compared", IQ_W, errors, checked);
      $fatal(1);
    end
  end

endmodule
`default_nettype wire
