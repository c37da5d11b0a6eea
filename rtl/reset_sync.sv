`default_nettype none
//! Reset synchroniser: asserts at once, releases on the second rising edge of the domain clock.
//!
//! In test mode the synchroniser is bypassed and the pin drives the domain's reset directly, so
//! that a scan tester controls it and the two flops become ordinary chain members
//! (the architecture, section 5).
module reset_sync (
    input  wire clk,
    input  wire rst_in_n,   //! asynchronous pin, active low
    input  wire test_mode,  //! static
    output wire rst_out_n   //! domain reset, active low
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst_out_n = test_mode ? rst_in_n : stage[1];

endmodule
`default_nettype wire
