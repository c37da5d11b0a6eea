`timescale 1ns/1ps
`default_nettype none
module fft_fwd_tb;

  parameter int IQ_W = 10;

  localparam string BENCH = "fft_fwd_tb";
  localparam string UNIT = "fwd";

  `include "fft_bench.svh"

  // both clock inputs on one clock, as the top feeds them from one root
  fft_fwd #(
      .IQ_W(IQ_W)
  ) dut (
      .clk_b       (clk),
      .clk_c       (clk),
      .rst_n       (rst_n),
      .fin_valid   (in_valid),
      .fin_first   (in_first),
      .fin_kind    (in_kind),
      .fin_blk     (in_blk),
      .fin_idx     (in_idx),
      .fin_re      (in_re),
      .fin_im      (in_im),
      .fo_valid    (out_valid),
      .fo_first    (out_first),
      .fo_kind     (out_kind),
      .fo_blk      (out_blk),
      .fo_idx      (out_idx),
      .fo_re       (out_re),
      .fo_im       (out_im),
      .ffw128_csb0 (dl128_csb0),
      .ffw128_web0 (dl128_web0),
      .ffw128_addr0(dl128_addr0),
      .ffw128_din0 (dl128_din0),
      .ffw128_csb1 (dl128_csb1),
      .ffw128_addr1(dl128_addr1),
      .ffw128_dout1(dl128_dout1),
      .ffw64_csb0  (dl64_csb0),
      .ffw64_web0  (dl64_web0),
      .ffw64_addr0 (dl64_addr0),
      .ffw64_din0  (dl64_din0),
      .ffw64_csb1  (dl64_csb1),
      .ffw64_addr1 (dl64_addr1),
      .ffw64_dout1 (dl64_dout1)
  );

endmodule
`default_nettype wire
