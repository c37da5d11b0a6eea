`default_nettype none
module carrier_facc #(
    parameter int TERM_W = 12,
    parameter int ACC_W  = 20,
    parameter int EXP_W  = 7
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     in_valid,
    input  wire                     in_first,
    input  wire                     in_last,
    input  wire signed [TERM_W-1:0] in_re,
    input  wire signed [TERM_W-1:0] in_im,
    input  wire [EXP_W-1:0]         in_exp,
    output logic signed [ACC_W-1:0] acc_re,
    output logic signed [ACC_W-1:0] acc_im,
    output logic                    acc_done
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

  // align
  // shift counts are clamped where a larger one gives the same sign fill, so they stay 4
  // and 5 bits wide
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

  // accumulate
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
