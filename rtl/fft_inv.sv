`default_nettype none
module fft_inv #(
    parameter int IQ_W = 10,
    // the mask brings the level to full scale in the first pair and then holds it
    parameter logic [7:0] HALVE = 8'b0101_0100  // bit k halves the stage of delay 2^k
) (
    // clocks and reset
    input  wire                   clk_b,
    input  wire                   clk_c,
    input  wire                   rst_n,
    // input stream, which must come from registers because it feeds the first butterfly
    input  wire                   y_valid,
    input  wire                   y_first,
    input  wire [1:0]             y_kind,
    input  wire [1:0]             y_blk,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]             y_idx,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire signed [IQ_W-1:0] y_re,
    input  wire signed [IQ_W-1:0] y_im,
    // output stream in time order
    output logic                  iv_valid,
    output logic                  iv_first,
    output logic [1:0]            iv_kind,
    output logic [1:0]            iv_blk,
    output logic [7:0]            iv_idx,
    output logic signed [IQ_W-1:0] iv_re,
    output logic signed [IQ_W-1:0] iv_im,
    // u_ffi_dl64 on clk_c
    output logic                  ffi64_csb0,
    output logic                  ffi64_web0,
    output logic [7:0]            ffi64_addr0,
    output logic [31:0]           ffi64_din0,
    output logic                  ffi64_csb1,
    output logic [7:0]            ffi64_addr1,
    input  wire  [31:0]           ffi64_dout1,
    // u_ffi_dl128 on clk_b
    output logic                  ffi128_csb0,
    output logic                  ffi128_web0,
    output logic [7:0]            ffi128_addr0,
    output logic [31:0]           ffi128_din0,
    output logic                  ffi128_csb1,
    output logic [7:0]            ffi128_addr1,
    input  wire  [31:0]           ffi128_dout1
);

  // stage offsets
  localparam int OFF_S1 = 0;
  localparam int OFF_S2 = OFF_S1 + 1 + 1;
  localparam int OFF_T2 = OFF_S2 + 2 + 1;
  localparam int OFF_S4 = OFF_T2 + 2;
  localparam int OFF_S8 = OFF_S4 + 4 + 1;
  localparam int OFF_T1 = OFF_S8 + 8 + 1;
  localparam int OFF_S16 = OFF_T1 + 2;
  localparam int OFF_S32 = OFF_S16 + 16 + 1;
  localparam int OFF_T0 = OFF_S32 + 32 + 1;
  localparam int OFF_S64 = OFF_T0 + 2;
  localparam int OFF_S128 = OFF_S64 + 64 + 1;
  localparam int LATENCY = OFF_S128 + 128 + 1;

  logic                   sync;
  logic signed [IQ_W-1:0] s1_re;
  logic signed [IQ_W-1:0] s1_im;
  logic signed [IQ_W-1:0] s2_re;
  logic signed [IQ_W-1:0] s2_im;
  logic signed [IQ_W-1:0] t2_re;
  logic signed [IQ_W-1:0] t2_im;
  logic signed [IQ_W-1:0] s4_re;
  logic signed [IQ_W-1:0] s4_im;
  logic signed [IQ_W-1:0] s8_re;
  logic signed [IQ_W-1:0] s8_im;
  logic signed [IQ_W-1:0] t1_re;
  logic signed [IQ_W-1:0] t1_im;
  logic signed [IQ_W-1:0] s16_re;
  logic signed [IQ_W-1:0] s16_im;
  logic signed [IQ_W-1:0] s32_re;
  logic signed [IQ_W-1:0] s32_im;
  logic signed [IQ_W-1:0] t0_re;
  logic signed [IQ_W-1:0] t0_im;
  logic signed [IQ_W-1:0] s64_re;
  logic signed [IQ_W-1:0] s64_im;

  // a block off the 256-cycle grid is taken whole only after 269 idle cycles, and the clock
  // must run from a block's first input to its last output
  assign sync = y_valid & y_first;

  // pair 1, delays 1 and 2
  fft_sdf_flop #(
      .IQ_W  (IQ_W),
      .LOG2D (0),
      .HALVE (HALVE[0]),
      .SECOND(1'b1),
      .INV   (1'b1),
      .OFFSET(OFF_S1)
  ) u_s1 (
      .clk  (clk_c),
      .rst_n(rst_n),
      .sync (sync),
      .x_re (y_re),
      .x_im (y_im),
      .y_re (s1_re),
      .y_im (s1_im)
  );

  fft_sdf_flop #(
      .IQ_W  (IQ_W),
      .LOG2D (1),
      .HALVE (HALVE[1]),
      .SECOND(1'b0),
      .INV   (1'b1),
      .OFFSET(OFF_S2)
  ) u_s2 (
      .clk  (clk_c),
      .rst_n(rst_n),
      .sync (sync),
      .x_re (s1_re),
      .x_im (s1_im),
      .y_re (s2_re),
      .y_im (s2_im)
  );

  fft_twiddle #(
      .IQ_W  (IQ_W),
      .PASS  (2),
      .INV   (1'b1),
      .OFFSET(OFF_T2)
  ) u_t2 (
      .clk  (clk_c),
      .rst_n(rst_n),
      .sync (sync),
      .x_re (s2_re),
      .x_im (s2_im),
      .y_re (t2_re),
      .y_im (t2_im)
  );

  // pair 2, delays 4 and 8
  fft_sdf_flop #(
      .IQ_W  (IQ_W),
      .LOG2D (2),
      .HALVE (HALVE[2]),
      .SECOND(1'b1),
      .INV   (1'b1),
      .OFFSET(OFF_S4)
  ) u_s4 (
      .clk  (clk_c),
      .rst_n(rst_n),
      .sync (sync),
      .x_re (t2_re),
      .x_im (t2_im),
      .y_re (s4_re),
      .y_im (s4_im)
  );

  fft_sdf_flop #(
      .IQ_W  (IQ_W),
      .LOG2D (3),
      .HALVE (HALVE[3]),
      .SECOND(1'b0),
      .INV   (1'b1),
      .OFFSET(OFF_S8)
  ) u_s8 (
      .clk  (clk_c),
      .rst_n(rst_n),
      .sync (sync),
      .x_re (s4_re),
      .x_im (s4_im),
      .y_re (s8_re),
      .y_im (s8_im)
  );

  fft_twiddle #(
      .IQ_W  (IQ_W),
      .PASS  (1),
      .INV   (1'b1),
      .OFFSET(OFF_T1)
  ) u_t1 (
      .clk  (clk_c),
      .rst_n(rst_n),
      .sync (sync),
      .x_re (s8_re),
      .x_im (s8_im),
      .y_re (t1_re),
      .y_im (t1_im)
  );

  // pair 3, delays 16 and 32
  fft_sdf_flop #(
      .IQ_W  (IQ_W),
      .LOG2D (4),
      .HALVE (HALVE[4]),
      .SECOND(1'b1),
      .INV   (1'b1),
      .OFFSET(OFF_S16)
  ) u_s16 (
      .clk  (clk_c),
      .rst_n(rst_n),
      .sync (sync),
      .x_re (t1_re),
      .x_im (t1_im),
      .y_re (s16_re),
      .y_im (s16_im)
  );

  fft_sdf_flop #(
      .IQ_W  (IQ_W),
      .LOG2D (5),
      .HALVE (HALVE[5]),
      .SECOND(1'b0),
      .INV   (1'b1),
      .OFFSET(OFF_S32)
  ) u_s32 (
      .clk  (clk_c),
      .rst_n(rst_n),
      .sync (sync),
      .x_re (s16_re),
      .x_im (s16_im),
      .y_re (s32_re),
      .y_im (s32_im)
  );

  fft_twiddle #(
      .IQ_W  (IQ_W),
      .PASS  (0),
      .INV   (1'b1),
      .OFFSET(OFF_T0)
  ) u_t0 (
      .clk  (clk_c),
      .rst_n(rst_n),
      .sync (sync),
      .x_re (s32_re),
      .x_im (s32_im),
      .y_re (t0_re),
      .y_im (t0_im)
  );

  // pair 4, delays 64 and 128
  fft_sdf_sram #(
      .IQ_W  (IQ_W),
      .LOG2D (6),
      .HALVE (HALVE[6]),
      .SECOND(1'b1),
      .INV   (1'b1),
      .OFFSET(OFF_S64)
  ) u_s64 (
      .clk  (clk_c),
      .rst_n(rst_n),
      .sync (sync),
      .x_re (t0_re),
      .x_im (t0_im),
      .y_re (s64_re),
      .y_im (s64_im),
      .csb0 (ffi64_csb0),
      .web0 (ffi64_web0),
      .addr0(ffi64_addr0),
      .din0 (ffi64_din0),
      .csb1 (ffi64_csb1),
      .addr1(ffi64_addr1),
      .dout1(ffi64_dout1)
  );

  fft_sdf_sram #(
      .IQ_W  (IQ_W),
      .LOG2D (7),
      .HALVE (HALVE[7]),
      .SECOND(1'b0),
      .INV   (1'b1),
      .OFFSET(OFF_S128)
  ) u_s128 (
      .clk  (clk_b),
      .rst_n(rst_n),
      .sync (sync),
      .x_re (s64_re),
      .x_im (s64_im),
      .y_re (iv_re),
      .y_im (iv_im),
      .csb0 (ffi128_csb0),
      .web0 (ffi128_web0),
      .addr0(ffi128_addr0),
      .din0 (ffi128_din0),
      .csb1 (ffi128_csb1),
      .addr1(ffi128_addr1),
      .dout1(ffi128_dout1)
  );

  // tags
  fft_tags #(
      .EXTRA(LATENCY - 256)
  ) u_tags (
      .clk      (clk_b),
      .rst_n    (rst_n),
      .in_valid (y_valid),
      .in_first (y_first),
      .in_kind  (y_kind),
      .in_blk   (y_blk),
      .out_valid(iv_valid),
      .out_first(iv_first),
      .out_kind (iv_kind),
      .out_blk  (iv_blk),
      .out_idx  (iv_idx)
  );

endmodule
`default_nettype wire
