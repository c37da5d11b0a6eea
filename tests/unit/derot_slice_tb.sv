`timescale 1ns/1ps
`default_nettype none
module derot_slice_tb;

  parameter int IQ_W = 10;
  parameter int T_DS = 47;

  localparam int MAX_BLOCKS = 64;
  localparam int WORDS_PER_BLOCK = 2 + 192 + 256 + 48;
  localparam int PERIOD = 512;
  localparam string BENCH = "derot_slice_tb";

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic             err_start = 1'b0;
  logic [1:0]       err_blk = '0;
  logic             phi_valid = 1'b0;
  logic [1:0]       phi_blk = '0;
  logic [15:0]      phi = '0;
  logic [3:0]       meta_mode = '0;
  logic [3:0][7:0]  meta_llr_scale = '0;
  logic             sym1_csb;
  logic [7:0]       sym1_addr;
  logic [31:0]      sym1_dout;
  logic             sym0_csb_der;
  logic             sym0_web_der;
  logic [7:0]       sym0_addr_der;
  logic [31:0]      sym0_din_der;
  logic [31:0]      sym0_dout;
  logic signed [IQ_W-1:0] es_re;
  logic signed [IQ_W-1:0] es_im;
  logic             fifo_wr;
  logic [31:0]      fifo_wdata;

  // the carrier's share of port 0, driven by the bench
  logic             car_csb = 1'b1;
  logic [7:0]       car_addr = '0;
  logic [31:0]      car_din = '0;

  `include "block_vectors.svh"

  // monitor state
  int start_cycle [0:MAX_BLOCKS-1];
  int started = 0;
  int beats_seen [0:MAX_BLOCKS-1];
  int first_beat [0:1];
  int first_error [0:1];

  always #6.25 clk = ~clk;

  derot_slice #(
      .IQ_W(IQ_W),
      .T_DS(T_DS)
  ) dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .err_start     (err_start),
      .err_blk       (err_blk),
      .phi_valid     (phi_valid),
      .phi_blk       (phi_blk),
      .phi           (phi),
      .meta_mode     (meta_mode),
      .meta_llr_scale(meta_llr_scale),
      .sym1_csb      (sym1_csb),
      .sym1_addr     (sym1_addr),
      .sym1_dout     (sym1_dout),
      .sym0_csb_der  (sym0_csb_der),
      .sym0_web_der  (sym0_web_der),
      .sym0_addr_der (sym0_addr_der),
      .sym0_din_der  (sym0_din_der),
      .sym0_dout     (sym0_dout),
      .es_re         (es_re),
      .es_im         (es_im),
      .fifo_wr       (fifo_wr),
      .fifo_wdata    (fifo_wdata)
  );

  sram_256x32 u_sym (
      .clk0   (clk),
      .csb0   (car_csb & sym0_csb_der),
      .web0   (sym0_web_der),
      .addr0  (car_addr | sym0_addr_der),
      .din0   (car_din | sym0_din_der),
      .dout0  (sym0_dout),
      .clk1   (clk),
      .csb1   (sym1_csb),
      .addr1  (sym1_addr),
      .dout1  (sym1_dout),
      .scan_en(1'b0)
  );

  function automatic int base_of(int b);
    return 1 + b * WORDS_PER_BLOCK;
  endfunction

  // monitor
  always @(posedge clk) begin
    int b;
    int n;
    int mode;
    logic [31:0] expect_word;
    logic signed [IQ_W-1:0] want_re;
    logic signed [IQ_W-1:0] want_im;
    cycle <= cycle + 1;
    if (rst_n) begin
      if (err_start) begin
        start_cycle[started] = cycle;
        beats_seen[started] = 0;
        started++;
      end

      // ports
      if (!sym0_csb_der && !sym1_csb) begin
        check(sym0_addr_der != sym1_addr, $sformatf("ports 0 and 1 both at address %0d", sym1_addr));
      end
      if (sym0_csb_der) begin
        check(sym0_addr_der == 0 && sym0_din_der == 0 && !sym0_web_der, "idle port 0 not zero");
      end
      if (sym1_csb) begin
        check(sym1_addr == 0, "idle port 1 address not zero");
      end
      check(car_csb || sym0_csb_der, "derot_slice used port 0 during the carrier's writes");

      // error stream: the block whose S + 4 + n is this cycle
      want_re = '0;
      want_im = '0;
      for (int k = 0; k < started; k++) begin
        n = cycle - start_cycle[k] - 4;
        if (n >= 0 && n < 256) begin
          expect_word = vec[base_of(k) + 2 + 192 + n];
          want_re = expect_word[IQ_W-1:0];
          want_im = expect_word[16+IQ_W-1:16];
          if (n == 64) begin
            first_error[int'(vec[base_of(k)][0])] = cycle - start_cycle[k];
          end
        end
      end
      check(es_re == want_re && es_im == want_im,
            $sformatf("es %0d,%0d expected %0d,%0d", es_re, es_im, want_re, want_im));

      // soft beats belong to the latest started block
      if (fifo_wr) begin
        b = started - 1;
        if (b < 0 || beats_seen[b] >= 48) begin
          check(1'b0, "fifo_wr without a pending beat");
        end else begin
          mode = int'(vec[base_of(b)][0]);
          expect_word = vec[base_of(b) + 2 + 192 + 256 + beats_seen[b]];
          check(fifo_wdata == expect_word, $sformatf("block %0d beat %0d: %08h, model %08h", b,
                                                     beats_seen[b], fifo_wdata, expect_word));
          if (beats_seen[b] == 0) begin
            first_beat[mode] = cycle - start_cycle[b];
          end
          beats_seen[b]++;
        end
      end
    end
  end

  // driver
  initial begin
    string path;
    int base;
    int mode;
    int s_cycle;
    read_blocks($sformatf("tests/cases/carrier/derot_w%0d.hex", IQ_W), path);
    $display("derot_slice_tb: IQ_W %0d, T_DS %0d, %0d blocks from %s", IQ_W, T_DS, blocks, path);
    first_beat[0] = -1;
    first_beat[1] = -1;
    first_error[0] = -1;
    first_error[1] = -1;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (40) @(posedge clk);
    for (int b = 0; b < blocks; b++) begin
      base = base_of(b);
      mode = int'(vec[base][0]);
      // the carrier's sample writes, 250 cycles before S
      for (int j = 0; j < 192; j++) begin
        if (mode == 0 || j % 2 == 0) begin
          car_csb  <= 1'b0;
          car_addr <= 8'(j);
          car_din  <= sext_word(vec[base + 2 + j]);
        end else begin
          car_csb  <= 1'b1;
          car_addr <= '0;
          car_din  <= '0;
        end
        @(posedge clk);
      end
      car_csb  <= 1'b1;
      car_addr <= '0;
      car_din  <= '0;
      meta_mode[b % 4] <= mode[0];
      meta_llr_scale[b % 4] <= vec[base][15:8];
      phi <= 16'($urandom);
      repeat (58) @(posedge clk);
      // cycle S
      err_start <= 1'b1;
      err_blk   <= 2'(b % 4);
      @(posedge clk);
      err_start <= 1'b0;
      err_blk   <= 2'($urandom);
      // another block's metadata may change once the slot has started
      meta_mode[b % 4] <= ~mode[0];
      meta_llr_scale[b % 4] <= 8'($urandom);
      repeat (T_DS - 1) @(posedge clk);
      phi <= vec[base + 1][15:0];
      @(posedge clk);
      phi <= 16'($urandom);
      repeat (PERIOD - 192 - 58 - T_DS - 1) @(posedge clk);
    end
    repeat (300) @(posedge clk);
    for (int b = 0; b < blocks; b++) begin
      check(beats_seen[b] == 48, $sformatf("block %0d: %0d soft beats", b, beats_seen[b]));
    end
    check(started == blocks, "err_start count");
    if (first_error[0] >= 0) $display("FIGURE derot_first_error_cycles_oqpsk %0d", first_error[0]);
    if (first_error[1] >= 0) $display("FIGURE derot_first_error_cycles_8psk %0d", first_error[1]);
    if (first_beat[0] >= 0) $display("FIGURE derot_first_beat_cycles_oqpsk %0d", first_beat[0]);
    if (first_beat[1] >= 0) $display("FIGURE derot_first_beat_cycles_8psk %0d", first_beat[1]);
    report();
  end

endmodule
`default_nettype wire
