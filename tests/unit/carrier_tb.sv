`timescale 1ns/1ps
`default_nettype none
module carrier_tb;

  parameter int IQ_W = 10;

  localparam int MAX_BLOCKS = 64;
  localparam int WORDS_PER_BLOCK = 2 + 256;
  localparam string BENCH = "carrier_tb";

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic                   iv_valid = 1'b0;
  logic                   iv_first = 1'b0;
  logic [1:0]             iv_kind = '0;
  logic [1:0]             iv_blk = '0;
  logic [7:0]             iv_idx = '0;
  logic signed [IQ_W-1:0] iv_re = '0;
  logic signed [IQ_W-1:0] iv_im = '0;
  logic [3:0]             meta_mode = '0;
  logic [3:0]             meta_noref = '1;
  logic                   sym0_csb_car;
  logic                   sym0_web_car;
  logic [7:0]             sym0_addr_car;
  logic [31:0]            sym0_din_car;
  logic                   phi_valid;
  logic [1:0]             phi_blk;
  logic [15:0]            phi;

  `include "block_vectors.svh"

  // expectations, filled by the driver
  int          phi_expected_count = 0;
  logic [15:0] phi_expect [0:MAX_BLOCKS-1];
  logic [1:0]  blk_expect [0:MAX_BLOCKS-1];
  int          mode_of [0:MAX_BLOCKS-1];
  int          last_cycle [0:MAX_BLOCKS-1];
  int          phi_seen = 0;
  int          last_seen = 0;
  int          close_cycles [0:1];
  logic [31:0] write_expect [$];
  logic [7:0]  waddr_expect [$];

  always #6.25 clk = ~clk;

  carrier #(
      .IQ_W(IQ_W)
  ) dut (
      .clk          (clk),
      .rst_n        (rst_n),
      .iv_valid     (iv_valid),
      .iv_first     (iv_first),
      .iv_kind      (iv_kind),
      .iv_blk       (iv_blk),
      .iv_idx       (iv_idx),
      .iv_re        (iv_re),
      .iv_im        (iv_im),
      .meta_mode    (meta_mode),
      .meta_noref   (meta_noref),
      .sym0_csb_car (sym0_csb_car),
      .sym0_web_car (sym0_web_car),
      .sym0_addr_car(sym0_addr_car),
      .sym0_din_car (sym0_din_car),
      .phi_valid    (phi_valid),
      .phi_blk      (phi_blk),
      .phi          (phi)
  );

  // monitor
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (iv_valid && iv_kind == 2'd1 && iv_idx == 8'd255) begin
        last_cycle[last_seen] = cycle;
        last_seen++;
      end
      check(sym0_web_car == 1'b0, "sym0_web_car not 0");
      if (!sym0_csb_car) begin
        if (waddr_expect.size() == 0) begin
          check(1'b0, $sformatf("unexpected u_sym write at %0d", sym0_addr_car));
        end else begin
          logic [7:0]  a;
          logic [31:0] d;
          a = waddr_expect.pop_front();
          d = write_expect.pop_front();
          check(sym0_addr_car == a && sym0_din_car == d,
                $sformatf("u_sym write %0d:%08h, expected %0d:%08h", sym0_addr_car, sym0_din_car, a, d));
        end
      end else begin
        check(sym0_addr_car == 8'd0 && sym0_din_car == 32'd0, "idle u_sym port not zero");
      end
      if (phi_valid) begin
        if (phi_seen >= phi_expected_count) begin
          check(1'b0, "phi_valid without a block");
        end else begin
          check(phi == phi_expect[phi_seen] && phi_blk == blk_expect[phi_seen],
                $sformatf("block %0d: phi %04h blk %0d, model %04h blk %0d", phi_seen, phi, phi_blk,
                          phi_expect[phi_seen], blk_expect[phi_seen]));
          close_cycles[mode_of[phi_seen]] = cycle - last_cycle[phi_seen];
          phi_seen++;
        end
      end
    end
  end

  // driver
  initial begin
    string path;
    int base;
    int mode;
    int noref;
    read_blocks($sformatf("tests/cases/carrier/carrier_w%0d.hex", IQ_W), path);
    $display("carrier_tb: IQ_W %0d, %0d blocks from %s", IQ_W, blocks, path);
    close_cycles[0] = -1;
    close_cycles[1] = -1;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    for (int b = 0; b < blocks; b++) begin
      base = 1 + b * WORDS_PER_BLOCK;
      mode = int'(vec[base][0]);
      noref = int'(vec[base][1]);
      meta_mode[b % 4] <= mode[0];
      meta_noref[b % 4] <= noref[0];
      mode_of[b] = mode;
      phi_expect[b] = vec[base + 1][15:0];
      blk_expect[b] = 2'(b % 4);
      phi_expected_count = b + 1;
      for (int n = 0; n < 256; n++) begin
        if (n >= 64 && (mode == 0 || n % 2 == 0)) begin
          waddr_expect.push_back(8'(n - 64));
          write_expect.push_back(sext_word(vec[base + 2 + n]));
        end
      end
      for (int n = 0; n < 256; n++) begin
        iv_valid <= 1'b1;
        iv_first <= (n == 0);
        iv_kind  <= 2'd1;
        iv_blk   <= 2'(b % 4);
        iv_idx   <= 8'(n);
        iv_re    <= vec[base + 2 + n][IQ_W-1:0];
        iv_im    <= vec[base + 2 + n][16+IQ_W-1:16];
        @(posedge clk);
      end
      // the metadata of this blk may change while the block closes: the carrier took it at n = 0
      meta_mode[b % 4] <= ~mode[0];
      meta_noref[b % 4] <= ~noref[0];
      for (int n = 0; n < 256; n++) begin
        iv_valid <= (n < 128);
        iv_first <= (n == 0);
        iv_kind  <= 2'd0;
        iv_idx   <= 8'(n);
        iv_re    <= IQ_W'($urandom);
        iv_im    <= IQ_W'($urandom);
        @(posedge clk);
      end
    end
    repeat (40) @(posedge clk);
    check(phi_seen == blocks, $sformatf("%0d phi_valid for %0d blocks", phi_seen, blocks));
    check(waddr_expect.size() == 0, $sformatf("%0d u_sym writes missing", waddr_expect.size()));
    if (close_cycles[0] >= 0) $display("FIGURE carrier_close_cycles_oqpsk %0d", close_cycles[0]);
    if (close_cycles[1] >= 0) $display("FIGURE carrier_close_cycles_8psk %0d", close_cycles[1]);
    report();
  end

endmodule
`default_nettype wire
