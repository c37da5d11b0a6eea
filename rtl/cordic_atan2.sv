`default_nettype none
module cordic_atan2 #(
    parameter int IN_W   = 16,
    parameter int NITER  = 10, // even, at most 16
    parameter bit NEGATE = 1'b0 // angle of -(x, y)
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   start,
    input  wire signed [IN_W-1:0] x_in,
    input  wire signed [IN_W-1:0] y_in,
    output logic [17:0]           angle, // 2^18 per turn
    output logic                  done
);

  localparam int CW = IN_W + 2; // gain 1.65 on a vector up to sqrt(2) 2^(IN_W-1)
  localparam int NPAIR = NITER / 2;
  localparam int PAIR_W = $clog2(NPAIR + 1);
  localparam logic [17:0] HALF_TURN = 18'h20000;
  localparam logic [15:0][17:0] ATAN = {
      18'd1, 18'd3, 18'd5, 18'd10, 18'd20, 18'd41, 18'd81, 18'd163,
      18'd326, 18'd652, 18'd1303, 18'd2604, 18'd5188, 18'd10221, 18'd19344, 18'd32768
  };

  logic signed [CW-1:0] x_q;
  logic signed [CW-1:0] y_q;
  logic [PAIR_W-1:0]    pair;
  logic                 busy;

  logic signed [CW-1:0] x0;
  logic signed [CW-1:0] y0;
  logic [17:0]          a0;
  logic [PAIR_W-1:0]    pair_now;
  logic signed [CW-1:0] x0_shift;
  logic signed [CW-1:0] y0_shift;
  logic [17:0]          step0;
  logic signed [CW-1:0] x1;
  logic signed [CW-1:0] y1;
  logic [17:0]          a1;
  logic signed [CW-1:0] x1_shift;
  logic signed [CW-1:0] y1_shift;
  logic [17:0]          step1;
  logic signed [CW-1:0] x2;
  logic signed [CW-1:0] y2;
  logic [17:0]          a2;

  // half plane or registers
  // x < 0 is inverted bit by bit, which gives -v - (1 + j) and matches the specification's
  // arithmetic without an adder
  always_comb begin
    if (start) begin
      if (x_in[IN_W-1]) begin
        x0 = CW'(~x_in);
        y0 = CW'(~y_in);
        a0 = NEGATE ? 18'd0 : HALF_TURN;
      end else begin
        x0 = CW'(x_in);
        y0 = CW'(y_in);
        a0 = NEGATE ? HALF_TURN : 18'd0;
      end
      pair_now = '0;
    end else begin
      x0 = x_q;
      y0 = y_q;
      a0 = angle;
      pair_now = pair;
    end
  end

  // two micro-rotations
  // two a cycle, because three chained adds do not fit a cycle at the slow corner
  always_comb begin
    x0_shift = x0;
    y0_shift = y0;
    step0 = ATAN[0];
    for (int p = 0; p < NPAIR; p++) begin
      if (pair_now == PAIR_W'(p)) begin
        x0_shift = x0 >>> (2 * p);
        y0_shift = y0 >>> (2 * p);
        step0 = ATAN[2 * p];
      end
    end
    if (y0[CW-1]) begin
      x1 = x0 - y0_shift;
      y1 = y0 + x0_shift;
      a1 = a0 - step0;
    end else begin
      x1 = x0 + y0_shift;
      y1 = y0 - x0_shift;
      a1 = a0 + step0;
    end
    x1_shift = x1;
    y1_shift = y1;
    step1 = ATAN[1];
    for (int p = 0; p < NPAIR; p++) begin
      if (pair_now == PAIR_W'(p)) begin
        x1_shift = x1 >>> (2 * p + 1);
        y1_shift = y1 >>> (2 * p + 1);
        step1 = ATAN[2 * p + 1];
      end
    end
    if (y1[CW-1]) begin
      x2 = x1 - y1_shift;
      y2 = y1 + x1_shift;
      a2 = a1 - step1;
    end else begin
      x2 = x1 + y1_shift;
      y2 = y1 - x1_shift;
      a2 = a1 + step1;
    end
  end

  // state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start || busy) begin
        pair <= pair_now + PAIR_W'(1);
        busy <= (pair_now != PAIR_W'(NPAIR - 1));
      end
      done <= (start || busy) && (pair_now == PAIR_W'(NPAIR - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (start || busy) begin
      x_q   <= x2;
      y_q   <= y2;
      angle <= a2;
    end
  end

endmodule
`default_nettype wire
