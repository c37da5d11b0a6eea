`default_nettype none
//! Level synchroniser: STAGES flops in a row on the destination clock.
//!
//! The only place where a signal from another clock domain, or an asynchronous input, may enter a
//! flop. Every stage but the last feeds only the next one, which is the structure the crossing check
//! looks for. Two stages give well over a year of MTBF at 80 MHz in this process; the APB handshake
//! uses four (see apb_if and lane_regs) so that the other side's reset always arrives first.
module sync_bit #(
    parameter int STAGES = 2,
    parameter bit RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst_n,   //! asynchronous, active low, of the destination domain
    input  wire d,       //! foreign signal
    output wire q
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= {STAGES{RESET_VALUE}};
    end else begin
      stage <= {stage[STAGES-2:0], d};
    end
  end

  assign q = stage[STAGES-1];

endmodule
`default_nettype wire
