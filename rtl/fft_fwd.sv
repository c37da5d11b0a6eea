`default_nettype none
module fft_fwd #(
    parameter int IQ_W = 10,
    // the mask keeps a noise-like block near full scale instead of losing a bit per stage
    parameter logic [7:0] HALVE = 8'b1101_0101  // bit k halves the stage of delay 2^k
) (
    // clocks and reset
    input  wire                   clk_b,
    input  wire                   clk_c,
    input  wire                   rst_n,
    // input stream, which must come from registers because it feeds the first butterfly
    input  wire                   fin_valid,
    input  wire                   fin_first,
    input  wire [1:0]             fin_kind,
    input  wire [1:0]             fin_blk,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]             fin_idx,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire signed [IQ_W-1:0] fin_re,
    input  wire signed [IQ_W-1:0] fin_im,
    // output stream in bit-reversed order
    output logic                  fo_valid,
    output logic                  fo_first,
    output logic [1:0]            fo_kind,
    output logic [1:0]            fo_blk,
    output logic [7:0]            fo_idx,
    output logic signed [IQ_W-1:0] fo_re,
    output logic signed [IQ_W-1:0] fo_im,
    // u_ffw_dl128 on clk_b
    output logic                  ffw128_csb0,
    output logic                  ffw128_web0,
    output logic [7:0]            ffw128_addr0,
    output logic [31:0]           ffw128_din0,
    output logic                  ffw128_csb1,
    output logic [7:0]            ffw128_addr1,
    input  wire  [31:0]           ffw128_dout1,
    // u_ffw_dl64 on clk_c
    output logic                  ffw64_csb0,
    output logic                  ffw64_web0,
    output logic [7:0]            ffw64_addr0,
    output logic [31:0]           ffw64_din0,
    output logic                  ffw64_csb1,
    output logic [7:0]            ffw64_addr1,
    input  wire  [31:0]           ffw64_dout1
);

  // stage offsets
  localparam int OFF_S128 = 0;
  localparam int OFF_S64 = OFF_S128 + 128 + 1;
  localparam int OFF_T0 = OFF_S64 + 64 + 1;
  localparam int OFF_S32 = OFF_T0 + 2;
  localparam int OFF_S16 = OFF_S32 + 32 + 1;
  localparam int OFF_T1 = OFF_S16 + 16 + 1;
  localparam int OFF_S8 = OFF_T1 + 2;
  localparam int OFF_S4 = OFF_S8 + 8 + 1;
  localparam int OFF_T2 = OFF_S4 + 4 + 1;
  localparam int OFF_S2 = OFF_T2 + 2;
  localparam int OFF_S1 = OFF_S2 + 2 + 1;
  localparam int LATENCY = OFF_S1 + 1 + 1;

  logic                   sync;
  logic signed [IQ_W-1:0] s128_re;
  logic signed [IQ_W-1:0] s128_im;
  logic signed [IQ_W-1:0] s64_re;
  logic signed [IQ_W-1:0] s64_im;
  logic signed [IQ_W-1:0] t0_re;
  logic signed [IQ_W-1:0] t0_im;
  logic signed [IQ_W-1:0] s32_re;
  logic signed [IQ_W-1:0] s32_im;
  logic signed [IQ_W-1:0] s16_re;
  logic signed [IQ_W-1:0] s16_im;
  logic signed [IQ_W-1:0] t1_re;
  logic signed [IQ_W-1:0] t1_im;
  logic signed [IQ_W-1:0] s8_re;
  logic signed [IQ_W-1:0] s8_im;
  logic signed [IQ_W-1:0] s4_re;
  logic signed [IQ_W-1:0] s4_im;
  logic signed [IQ_W-1:0] t2_re;
  logic signed [IQ_W-1:0] t2_im;
  logic signed [IQ_W-1:0] s2_re;
  logic signed [IQ_W-1:0] s2_im;

  // a block off the 256-cycle grid is taken whole only after 269 idle cycles, and the clock
  // must run from a block's first input to its last output
  assign sync = fin_valid & fin_first;

  // pair 1, delays 128 and 64
  fft_sdf_sram #(
      .IQ_W  (IQ_W),
      .LOG2D (7),
      .HALVE (HALVE[7]),
      .SECOND(1'b0),
      .INV   (1'b0),
      .OFFSET(OFF_S128)
  ) u_s128 (
      .clk  (clk_b),
      .rst_n(rst_n),
      .sync (sync),
      .x_re (fin_re),
      .x_im (fin_im),
      .y_re (s128_re),
      .y_im (s128_im),
      .csb0 (ffw128_csb0),
      .web0 (ffw128_web0),
      .addr0(ffw128_addr0),
      .din0 (ffw128_din0),
      .csb1 (ffw128_csb1),
      .addr1(ffw128_addr1),
      .dout1(ffw128_dout1)
  );

  fft_sdf_sram #(
      .IQ_W  (IQ_W),
      .LOG2D (6),
      .HALVE (HALVE[6]),
      .SECOND(1'b1),
      .INV   (1'b0),
      .OFFSET(OFF_S64)
  ) u_s64 (
      .clk  (clk_c),
      .rst_n(rst_n),
      .sync (sync),
      .x_re (s128_re),
      .x_im (s128_im),
      .y_re (s64_re),
      .y_im (s64_im),
      .csb0 (ffw64_csb0),
      .web0 (ffw64_web0),
      .addr0(ffw64_addr0),
      .din0 (ffw64_din0),
      .csb1 (ffw64_csb1),
      .addr1(ffw64_addr1),
      .dout1(ffw64_dout1)
  );

  fft_twiddle #(
      .IQ_W  (IQ_W),
      .PASS  (0),
      .INV   (1'b0),
      .OFFSET(OFF_T0)
  ) u_t0 (
      .clk  (clk_c),
      .rst_n(rst_n),
      .sync (sync),
      .x_re (s64_re),
      .x_im (s64_im),
      .y_re (t0_re),
      .y_im (t0_im)
  );

  // pair 2, delays 32 and 16
  fft_sdf_flop #(
      .IQ_W  (IQ_W),
      .LOG2D (5),
      .HALVE (HALVE[5]),
      .SECOND(1'b0),
      .INV   (1'b0),
      .OFFSET(OFF_S32)
  ) u_s32 (
      .clk  (clk_c),
      .rst_n(rst_n),
      .sync (sync),
      .x_re (t0_re),
      .x_im (t0_im),
      .y_re (s32_re),
      .y_im (s32_im)
  );

  fft_sdf_flop #(
      .IQ_W  (IQ_W),
      .LOG2D (4),
      .HALVE (HALVE[4]),
      .SECOND(1'b1),
      .INV   (1'b0),
      .OFFSET(OFF_S16)
  ) u_s16 (
      .clk  (clk_c),
      .rst_n(rst_n),
      .sync (sync),
      .x_re (s32_re),
      .x_im (s32_im),
      .y_re (s16_re),
      .y_im (s16_im)
  );

  fft_twiddle #(
      .IQ_W  (IQ_W),
      .PASS  (1),
      .INV   (1'b0),
      .OFFSET(OFF_T1)
  ) u_t1 (
      .clk  (clk_c),
      .rst_n(rst_n),
      .sync (sync),
      .x_re (s16_re),
      .x_im (s16_im),
      .y_re (t1_re),
      .y_im (t1_im)
  );

  // pair 3, delays 8 and 4
  fft_sdf_flop #(
      .IQ_W  (IQ_W),
      .LOG2D (3),
      .HALVE (HALVE[3]),
      .SECOND(1'b0),
      .INV   (1'b0),
      .OFFSET(OFF_S8)
  ) u_s8 (
      .clk  (clk_c),
      .rst_n(rst_n),
      .sync (sync),
      .x_re (t1_re),
      .x_im (t1_im),
      .y_re (s8_re),
      .y_im (s8_im)
  );

  fft_sdf_flop #(
      .IQ_W  (IQ_W),
      .LOG2D (2),
      .HALVE (HALVE[2]),
      .SECOND(1'b1),
      .INV   (1'b0),
      .OFFSET(OFF_S4)
  ) u_s4 (
      .clk  (clk_c),
      .rst_n(rst_n),
      .sync (sync),
      .x_re (s8_re),
      .x_im (s8_im),
      .y_re (s4_re),
      .y_im (s4_im)
  );

  fft_twiddle #(
      .IQ_W  (IQ_W),
      .PASS  (2),
      .INV   (1'b0),
      .OFFSET(OFF_T2)
  ) u_t2 (
      .clk  (clk_c),
      .rst_n(rst_n),
      .sync (sync),
      .x_re (s4_re),
      .x_im (s4_im),
      .y_re (t2_re),
      .y_im (t2_im)
  );

  // pair 4, delays 2 and 1
  fft_sdf_flop #(
      .IQ_W  (IQ_W),
      .LOG2D (1),
      .HALVE (HALVE[1]),
      .SECOND(1'b0),
      .INV   (1'b0),
      .OFFSET(OFF_S2)
  ) u_s2 (
      .clk  (clk_c),
      .rst_n(rst_n),
      .sync (sync),
      .x_re (t2_re),
      .x_im (t2_im),
      .y_re (s2_re),
      .y_im (s2_im)
  );

  fft_sdf_flop #(
      .IQ_W  (IQ_W),
      .LOG2D (0),
      .HALVE (HALVE[0]),
      .SECOND(1'b1),
      .INV   (1'b0),
      .OFFSET(OFF_S1)
  ) u_s1 (
      .clk  (clk_c),
      .rst_n(rst_n),
      .sync (sync),
      .x_re (s2_re),
      .x_im (s2_im),
      .y_re (fo_re),
      .y_im (fo_im)
  );

  // tags
  fft_tags #(
      .EXTRA(LATENCY - 256)
  ) u_tags (
      .clk      (clk_c),
      .rst_n    (rst_n),
      .in_valid (fin_valid),
      .in_first (fin_first),
      .in_kind  (fin_kind),
      .in_blk   (fin_blk),
      .out_valid(fo_valid),
      .out_first(fo_first),
      .out_kind (fo_kind),
      .out_blk  (fo_blk),
      .out_idx  (fo_idx)
  );

endmodule
`default_nettype wire
