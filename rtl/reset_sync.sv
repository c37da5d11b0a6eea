`default_nettype none
module reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // bypassed in test mode, so that the tester drives the domain reset
  assign rst_out_n = test_mode ? rst_in_n : stage[1];

endmodule
`default_nettype wire
