`default_nettype none
module carrier #(
    parameter int IQ_W = 10
) (
    // clock gated off between blocks
    input  wire clk,
    input  wire rst_n,
    // inverse transform output
    input  wire                   iv_valid,
    input  wire                   iv_first,
    input  wire [1:0]             iv_kind,
    input  wire [1:0]             iv_blk,
    input  wire [7:0]             iv_idx,
    input  wire signed [IQ_W-1:0] iv_re,
    input  wire signed [IQ_W-1:0] iv_im,
    // block metadata
    input  wire [3:0] meta_mode, // 0 oqpsk, 1 8psk
    input  wire [3:0] meta_noref,
    // u_sym port 0, write only
    output logic        sym0_csb_car,
    output logic        sym0_web_car,
    output logic [7:0]  sym0_addr_car,
    output logic [31:0] sym0_din_car,
    // block phase in 16-bit turns
    output logic        phi_valid,
    output logic [1:0]  phi_blk,
    output logic [15:0] phi
);

  localparam int MANT_W    = 12;
  localparam int EXP_W     = 7;    // up to 8 (W - 1) + 28
  localparam int ACC_W     = 20;   // 192 terms of up to 2^11
  localparam int T_MANT_W  = 10;
  localparam int T_ACC_W   = 18;
  localparam int CORDIC_DROP = 4;  // sum bits below the cordic input
  localparam int CORDIC_ITER = 10;
  localparam int T_CORDIC_ITER = 6;
  localparam logic [15:0] QUARTER_TURN = 16'h4000;

  // block
  logic [1:0] blk_q;
  logic       mode_q;
  logic       noref_q;
  logic       ref_valid;

  // normalised sample
  logic                   in_take;
  logic [7:0]             in_j;
  logic [IQ_W-2:0]        in_differ;
  logic [3:0]             in_shift;
  logic signed [IQ_W-1:0] norm_re;
  logic signed [IQ_W-1:0] norm_im;
  logic [3:0]             norm_shift;
  logic [3:0]             norm_tag;

  // squares and their tags
  logic signed [MANT_W-1:0] sq1_re;
  logic signed [MANT_W-1:0] sq1_im;
  logic [2:0]               sq1_shift;
  logic [3:0]               sq1_shift_d;
  logic [3:0]               sq1_shift_dd;
  logic [3:0]               sq1_tag_d;
  logic [3:0]               sq1_tag;
  logic [4:0]               sq1_exp;
  logic signed [MANT_W-1:0] sq2_re;
  logic signed [MANT_W-1:0] sq2_im;
  logic [2:0]               sq2_shift;
  logic [4:0]               sq2_exp_d;
  logic [4:0]               sq2_exp_dd;
  logic [2:0]               sq2_tag_d;
  logic [2:0]               sq2_tag;
  logic [5:0]               sq2_exp;
  logic signed [MANT_W-1:0] sq3_re;
  logic signed [MANT_W-1:0] sq3_im;
  logic [2:0]               sq3_shift;
  logic [5:0]               sq3_exp_d;
  logic [5:0]               sq3_exp_dd;
  logic [2:0]               sq3_tag_d;
  logic [2:0]               sq3_tag;
  logic [6:0]               sq3_exp;

  // sums
  logic signed [T_MANT_W:0]   t_term_re;
  logic signed [T_MANT_W:0]   t_term_im;
  logic signed [T_ACC_W-1:0]  t_acc_re;
  logic signed [T_ACC_W-1:0]  t_acc_im;
  logic                       t_done;
  logic                       s_valid;
  logic                       s_first;
  logic                       s_last;
  logic signed [MANT_W-1:0]   s_term_re;
  logic signed [MANT_W-1:0]   s_term_im;
  logic [EXP_W-1:0]           s_term_exp;
  logic                       s_done;

  // close
  logic        s_angle_done;
  logic [15:0] phi_hat;
  logic        keep_hat;
  logic [15:0] phi_ref;
  logic [15:0] phi_new;
  // partly unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [ACC_W-1:0] s_acc_re;
  logic signed [ACC_W-1:0] s_acc_im;
  logic [17:0]             s_angle;
  logic [17:0]             t_angle;
  logic                    t_angle_done;
  logic [15:0]             stagger;
  logic [15:0]             step;
  /* verilator lint_on UNUSEDSIGNAL */

  // block metadata
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_q   <= '0;
      mode_q  <= 1'b0;
      noref_q <= 1'b1;
    end else if (iv_valid && iv_first && iv_kind == 2'd1) begin
      blk_q   <= iv_blk;
      mode_q  <= meta_mode[iv_blk];
      noref_q <= meta_noref[iv_blk];
    end
  end

  // take, normalise, store
  // 8psk keeps only the symbol instants (j even), the only samples that derot_slice reads
  always_comb begin
    in_j = iv_idx - 8'd64;
    in_take = iv_valid && iv_kind == 2'd1 && iv_idx[7:6] != 2'b00 && (!mode_q || !in_j[0]);
    for (int k = 0; k < IQ_W - 1; k++) begin
      in_differ[k] = (iv_re[IQ_W-2-k] ^ iv_re[IQ_W-1-k]) | (iv_im[IQ_W-2-k] ^ iv_im[IQ_W-1-k]);
    end
    in_shift = 4'(IQ_W - 1);
    for (int k = IQ_W - 2; k >= 0; k--) begin
      if (in_differ[k]) begin
        in_shift = 4'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    norm_re    <= iv_re <<< in_shift;
    norm_im    <= iv_im <<< in_shift;
    norm_shift <= in_shift;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_tag      <= '0;
      sym0_csb_car  <= 1'b1;
      sym0_addr_car <= '0;
      sym0_din_car  <= '0;
    end else begin
      norm_tag      <= {in_take, in_j == 8'd0, in_j == {7'd95, !mode_q}, in_j[0]};
      sym0_csb_car  <= !in_take;
      sym0_addr_car <= in_take ? in_j : 8'd0;
      sym0_din_car  <= in_take ? {16'(iv_im), 16'(iv_re)} : 32'd0;
    end
  end

  assign sym0_web_car = 1'b0;

  // powers
  carrier_square #(
      .IN_W (IQ_W),
      .OUT_W(MANT_W)
  ) u_square1 (
      .clk      (clk),
      .in_re    (norm_re),
      .in_im    (norm_im),
      .out_re   (sq1_re),
      .out_im   (sq1_im),
      .out_shift(sq1_shift)
  );

  carrier_square #(
      .IN_W (MANT_W),
      .OUT_W(MANT_W)
  ) u_square2 (
      .clk      (clk),
      .in_re    (sq1_re),
      .in_im    (sq1_im),
      .out_re   (sq2_re),
      .out_im   (sq2_im),
      .out_shift(sq2_shift)
  );

  carrier_square #(
      .IN_W (MANT_W),
      .OUT_W(MANT_W)
  ) u_square3 (
      .clk      (clk),
      .in_re    (sq2_re),
      .in_im    (sq2_im),
      .out_re   (sq3_re),
      .out_im   (sq3_im),
      .out_shift(sq3_shift)
  );

  // exponents and tags
  assign sq1_exp = 5'(sq1_shift) + {sq1_shift_dd, 1'b0};
  assign sq2_exp = 6'(sq2_shift) + {sq2_exp_dd, 1'b0};
  assign sq3_exp = 7'(sq3_shift) + {sq3_exp_dd, 1'b0};

  always_ff @(posedge clk) begin
    sq1_shift_d  <= norm_shift;
    sq1_shift_dd <= sq1_shift_d;
    sq2_exp_d    <= sq1_exp;
    sq2_exp_dd   <= sq2_exp_d;
    sq3_exp_d    <= sq2_exp;
    sq3_exp_dd   <= sq3_exp_d;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sq1_tag_d <= '0;
      sq1_tag   <= '0;
      sq2_tag_d <= '0;
      sq2_tag   <= '0;
      sq3_tag_d <= '0;
      sq3_tag   <= '0;
    end else begin
      sq1_tag_d <= norm_tag;
      sq1_tag   <= sq1_tag_d;
      sq2_tag_d <= sq1_tag[3:1];
      sq2_tag   <= sq2_tag_d;
      sq3_tag_d <= sq2_tag;
      sq3_tag   <= sq3_tag_d;
    end
  end

  // stagger statistic
  assign t_term_re = sq1_tag[0] ? -((T_MANT_W+1)'(sq1_re >>> (MANT_W - T_MANT_W)))
                                :   (T_MANT_W+1)'(sq1_re >>> (MANT_W - T_MANT_W));
  assign t_term_im = sq1_tag[0] ? -((T_MANT_W+1)'(sq1_im >>> (MANT_W - T_MANT_W)))
                                :   (T_MANT_W+1)'(sq1_im >>> (MANT_W - T_MANT_W));

  // the terms are summed without their exponents, so each weighs about 1 / |y|^2 and the
  // large squares of transition samples cannot swamp the statistic
  always_ff @(posedge clk) begin
    if (sq1_tag[3]) begin
      if (sq1_tag[2]) begin
        t_acc_re <= T_ACC_W'(t_term_re);
        t_acc_im <= T_ACC_W'(t_term_im);
      end else begin
        t_acc_re <= t_acc_re + T_ACC_W'(t_term_re);
        t_acc_im <= t_acc_im + T_ACC_W'(t_term_im);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_done <= 1'b0;
    end else begin
      t_done <= sq1_tag[3] && sq1_tag[1];
    end
  end

  // power sum
  always_comb begin
    if (mode_q) begin
      s_valid    = sq3_tag[2];
      s_first    = sq3_tag[1];
      s_last     = sq3_tag[0];
      s_term_re  = sq3_re;
      s_term_im  = sq3_im;
      s_term_exp = sq3_exp;
    end else begin
      s_valid    = sq2_tag[2];
      s_first    = sq2_tag[1];
      s_last     = sq2_tag[0];
      s_term_re  = sq2_re;
      s_term_im  = sq2_im;
      s_term_exp = 7'(sq2_exp);
    end
  end

  carrier_facc #(
      .TERM_W(MANT_W),
      .ACC_W (ACC_W),
      .EXP_W (EXP_W)
  ) u_s_sum (
      .clk     (clk),
      .rst_n   (rst_n),
      .in_valid(s_valid),
      .in_first(s_first),
      .in_last (s_last),
      .in_re   (s_term_re),
      .in_im   (s_term_im),
      .in_exp  (s_term_exp),
      .acc_re  (s_acc_re),
      .acc_im  (s_acc_im),
      .acc_done(s_done)
  );

  // angles
  cordic_atan2 #(
      .IN_W  (ACC_W - CORDIC_DROP),
      .NITER (CORDIC_ITER),
      .NEGATE(1'b1)
  ) u_s_angle (
      .clk  (clk),
      .rst_n(rst_n),
      .start(s_done),
      .x_in (s_acc_re[ACC_W-1:CORDIC_DROP]),
      .y_in (s_acc_im[ACC_W-1:CORDIC_DROP]),
      .angle(s_angle),
      .done (s_angle_done)
  );

  cordic_atan2 #(
      .IN_W  (T_ACC_W),
      .NITER (T_CORDIC_ITER),
      .NEGATE(1'b0)
  ) u_t_angle (
      .clk  (clk),
      .rst_n(rst_n),
      .start(t_done),
      .x_in (t_acc_re),
      .y_in (t_acc_im),
      .angle(t_angle),
      .done (t_angle_done)
  );

  // divide, unwrap, resolve
  // without a reference, oqpsk picks between phi_hat and phi_hat plus a quarter turn by
  // the stagger statistic, because the fourth power cannot tell them apart
  always_comb begin
    if (mode_q) begin
      phi_hat = {{3{s_angle[17]}}, s_angle[17:5]};
    end else begin
      phi_hat = {{2{s_angle[17]}}, s_angle[17:4]};
    end
    stagger  = t_angle[17:2] - {phi_hat[14:0], 1'b0};
    keep_hat = (stagger[15] == stagger[14]);
    step = phi_hat - phi;
    if (mode_q) begin
      phi_ref = phi + {{3{step[12]}}, step[12:0]};
    end else begin
      phi_ref = phi + {{2{step[13]}}, step[13:0]};
    end
    if (ref_valid && !noref_q) begin
      phi_new = phi_ref;
    end else if (!mode_q && !keep_hat) begin
      phi_new = phi_hat + QUARTER_TURN;
    end else begin
      phi_new = phi_hat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phi       <= '0;
      phi_blk   <= '0;
      phi_valid <= 1'b0;
      ref_valid <= 1'b0;
    end else begin
      phi_valid <= s_angle_done;
      if (s_angle_done) begin
        phi       <= phi_new;
        phi_blk   <= blk_q;
        ref_valid <= 1'b1;
      end
    end
  end

endmodule
`default_nettype wire
