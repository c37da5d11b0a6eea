`default_nettype none
module apb_if (
    // apb slave
    input  wire         pclk_root,
    input  wire         rst_apb_n,
    input  wire  [11:0] paddr,
    input  wire         psel,
    input  wire         penable,
    input  wire         pwrite,
    input  wire  [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    // held word to lane_regs
    output logic        req_toggle,
    output logic [ 9:0] req_addr,
    output logic        req_write,
    output logic [31:0] req_wdata,

    // acknowledge from lane_regs
    input  wire         ack_toggle,
    input  wire  [31:0] ack_rdata,
    input  wire         ack_error,
    input  wire         rst_lane_n
);

  logic lane_up;
  logic ack_seen;
  logic [1:0] settle;
  logic busy;
  logic opening;
  logic start;
  logic refuse;
  logic arrived;
  logic lost;

  // crossing synchronisers
  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) u_lane_up (
      .clk  (pclk_root),
      .rst_n(rst_apb_n),
      .d    (rst_lane_n),
      .q    (lane_up)
  );

  // four stages, so that an acknowledge flip caused by a lane reset never arrives ahead of
  // the reset level, which may lag by the crossing skew and one metastable edge
  sync_bit #(.STAGES(4), .RESET_VALUE(1'b0)) u_ack (
      .clk  (pclk_root),
      .rst_n(rst_apb_n),
      .d    (ack_toggle),
      .q    (ack_seen)
  );

  // transfer control
  // a transfer opens on psel in any idle cycle, not only in a setup phase, because the
  // first setup phase after presetn can be lost to the reset release
  assign opening = psel & ~busy & ~pready & settle[1];
  assign start = opening & lane_up;
  assign refuse = opening & ~lane_up;
  assign arrived = busy & lane_up & (ack_seen == req_toggle);
  assign lost = busy & ~lane_up;

  always_ff @(posedge pclk_root or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      settle <= 2'b00;
      req_toggle <= 1'b0;
      busy <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      settle <= {settle[0], 1'b1};

      if (!lane_up) begin
        req_toggle <= 1'b0;
      end else if (start) begin
        req_toggle <= ~req_toggle;
      end

      if (start) begin
        busy <= 1'b1;
      end else if (arrived | lost) begin
        busy <= 1'b0;
      end

      pready <= refuse | arrived | lost;

      if (arrived) begin
        pslverr <= ack_error;
        prdata <= ack_rdata;
      end else begin
        pslverr <= refuse | lost;
        prdata <= '0;
      end
    end
  end

  // the held word has no reset, because the lane half may be taking it in the cycle that
  // presetn falls
  always_ff @(posedge pclk_root) begin
    if (start) begin
      req_addr <= paddr[11:2];
      req_write <= pwrite;
      req_wdata <= pwdata;
    end
  end

endmodule
`default_nettype wire
