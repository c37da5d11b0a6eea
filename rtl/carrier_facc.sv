`default_nettype none
//! Block floating-point accumulator for the carrier's power sums (two register stages).
//!
//! A term is t 2^-e; the sum is acc 2^-emin, emin the smallest exponent so far in the block.
//! Each new term first sets emin' = min(emin, e), then acc' = (acc >>> (emin - emin')) +
//! (t >>> (e - emin')), floor shifts. The first term of a block loads acc = t and emin = e.
//!
//! The exponent compare and the term's shift depend only on the exponents and the term, so they
//! sit in the align stage ahead of the loop; the loop itself is one shift of the sum (five select
//! levels) and one ACC_W-bit add, about 6 ns at the slow corner. Shift counts are clamped where
//! a larger one would leave the same sign fill, so they stay 4 and 5 bits wide.
module carrier_facc #(
    parameter int TERM_W = 12,   //! term mantissa width (signed)
    parameter int ACC_W  = 20,   //! sum width (signed)
    parameter int EXP_W  = 7     //! exponent width (unsigned)
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     in_valid,
    input  wire                     in_first,   //! first term of a block
    input  wire                     in_last,    //! last term of a block
    input  wire signed [TERM_W-1:0] in_re,
    input  wire signed [TERM_W-1:0] in_im,
    input  wire [EXP_W-1:0]         in_exp,
    output logic signed [ACC_W-1:0] acc_re,     //! two cycles after the term
    output logic signed [ACC_W-1:0] acc_im,
    output logic                    acc_done    //! one cycle, with the sum of the last term
);

  logic [EXP_W-1:0] emin;
  logic [EXP_W-1:0] emin_next;
  logic [EXP_W-1:0] acc_gap;
  logic [EXP_W-1:0] term_gap;
  logic [3:0]       term_shift;
  logic [4:0]       acc_shift_next;
  logic [4:0]       acc_shift;
  logic signed [ACC_W-1:0] term_re;
  logic signed [ACC_W-1:0] term_im;
  logic             align_valid;
  logic             align_first;
  logic             align_last;

  // ------------------------------------------------------------------ align
  always_comb begin
    if (in_first || in_exp < emin) begin
      emin_next = in_exp;
    end else begin
      emin_next = emin;
    end
    acc_gap  = emin - emin_next;
    term_gap = in_exp - emin_next;
    if (8'(term_gap) > 8'd15) begin
      term_shift = 4'd15;
    end else begin
      term_shift = term_gap[3:0];
    end
    if (8'(acc_gap) > 8'd31) begin
      acc_shift_next = 5'd31;
    end else begin
      acc_shift_next = acc_gap[4:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emin        <= '0;
      align_valid <= 1'b0;
      align_first <= 1'b0;
      align_last  <= 1'b0;
    end else begin
      if (in_valid) begin
        emin <= emin_next;
      end
      align_valid <= in_valid;
      align_first <= in_valid && in_first;
      align_last  <= in_valid && in_last;
    end
  end

  always_ff @(posedge clk) begin
    term_re   <= ACC_W'(in_re) >>> term_shift;
    term_im   <= ACC_W'(in_im) >>> term_shift;
    acc_shift <= acc_shift_next;
  end

  // ------------------------------------------------------------------ accumulate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= align_last;
    end
  end

  always_ff @(posedge clk) begin
    if (align_first) begin
      acc_re <= term_re;
      acc_im <= term_im;
    end else if (align_valid) begin
      acc_re <= (acc_re >>> acc_shift) + term_re;
      acc_im <= (acc_im >>> acc_shift) + term_im;
    end
  end

endmodule
`default_nettype wire
