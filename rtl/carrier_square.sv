`default_nettype none
module carrier_square #(
    parameter int IN_W  = 12,
    parameter int OUT_W = 12
) (
    input  wire                    clk,
    input  wire signed [IN_W-1:0]  in_re,
    input  wire signed [IN_W-1:0]  in_im,
    output logic signed [OUT_W-1:0] out_re,
    output logic signed [OUT_W-1:0] out_im,
    output logic [2:0]              out_shift // 0 to 4
);

  localparam int SW = 2 * IN_W + 1;

  logic signed [IN_W:0]    sum;
  logic signed [IN_W:0]    diff;
  logic signed [SW-1:0]    prod_re;
  logic signed [SW-1:0]    prod_ri;
  logic signed [SW-1:0]    sq_re;
  logic signed [SW-1:0]    sq_im;
  logic [3:0]              differ;
  logic [2:0]              shift;
  logic signed [OUT_W-1:0] sel_re;
  logic signed [OUT_W-1:0] sel_im;

  // products
  // a^2 - b^2 as (a + b)(a - b), to save a multiplier and keep the wide subtraction out
  // of the second stage
  assign sum  = (IN_W+1)'(in_re) + (IN_W+1)'(in_im);
  assign diff = (IN_W+1)'(in_re) - (IN_W+1)'(in_im);

  always_ff @(posedge clk) begin
    prod_re <= SW'(sum * diff);
    prod_ri <= SW'(in_re * in_im);
  end

  // shift count and select
  // a normalised input leaves at most four redundant sign bits, so a five-way select
  // replaces a barrel shifter
  always_comb begin
    sq_re = prod_re;
    sq_im = prod_ri <<< 1;
    for (int k = 0; k < 4; k++) begin
      differ[k] = (sq_re[SW-2-k] ^ sq_re[SW-1-k]) | (sq_im[SW-2-k] ^ sq_im[SW-1-k]);
    end
    if (differ[0]) begin
      shift = 3'd0;
    end else if (differ[1]) begin
      shift = 3'd1;
    end else if (differ[2]) begin
      shift = 3'd2;
    end else if (differ[3]) begin
      shift = 3'd3;
    end else begin
      shift = 3'd4;
    end
    case (shift)
      3'd0: begin
        sel_re = sq_re[SW-1 -: OUT_W];
        sel_im = sq_im[SW-1 -: OUT_W];
      end
      3'd1: begin
        sel_re = sq_re[SW-2 -: OUT_W];
        sel_im = sq_im[SW-2 -: OUT_W];
      end
      3'd2: begin
        sel_re = sq_re[SW-3 -: OUT_W];
        sel_im = sq_im[SW-3 -: OUT_W];
      end
      3'd3: begin
        sel_re = sq_re[SW-4 -: OUT_W];
        sel_im = sq_im[SW-4 -: OUT_W];
      end
      default: begin
        sel_re = sq_re[SW-5 -: OUT_W];
        sel_im = sq_im[SW-5 -: OUT_W];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    out_re    <= sel_re;
    out_im    <= sel_im;
    out_shift <= shift;
  end

endmodule
`default_nettype wire
