`timescale 1ns/1ps
`default_nettype none
module fft_inv_tb;

  parameter int IQ_W = 10;

  localparam string BENCH = "fft_inv_tb";
  localparam string UNIT = "inv";

  `include "fft_bench.svh"

  // both clock inputs on one clock, as the top feeds them from one root
  fft_inv #(
      .IQ_W(IQ_W)
  ) dut (
      .clk_b       (clk),
      .clk_c       (clk),
      .rst_n       (rst_n),
      .y_valid     (in_valid),
      .y_first     (in_first),
      .y_kind      (in_kind),
      .y_blk       (in_blk),
      .y_idx       (in_idx),
      .y_re        (in_re),
      .y_im        (in_im),
      .iv_valid    (out_valid),
      .iv_first    (out_first),
      .iv_kind     (out_kind),
      .iv_blk      (out_blk),
      .iv_idx      (out_idx),
      .iv_re       (out_re),
      .iv_im       (out_im),
      .ffi128_csb0 (dl128_csb0),
      .ffi128_web0 (dl128_web0),
      .ffi128_addr0(dl128_addr0),
      .ffi128_din0 (dl128_din0),
      .ffi128_csb1 (dl128_csb1),
      .ffi128_addr1(dl128_addr1),
      .ffi128_dout1(dl128_dout1),
      .ffi64_csb0  (dl64_csb0),
      .ffi64_web0  (dl64_web0),
      .ffi64_addr0 (dl64_addr0),
      .ffi64_din0  (dl64_din0),
      .ffi64_csb1  (dl64_csb1),
      .ffi64_addr1 (dl64_addr1),
      .ffi64_dout1 (dl64_dout1)
  );

endmodule
`default_nettype wire
