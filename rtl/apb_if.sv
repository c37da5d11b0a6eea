`default_nettype none
//! APB3 slave, pclk half of the register crossing.
//!
//! Every access goes to lane_regs in clk_lane, one word at a time, by a toggle handshake.
//! When a transfer opens, this half holds the word (address, direction, write data) and
//! flips req_toggle. lane_regs takes the word when the flip reaches it, carries out the
//! access, and flips ack_toggle back with the read data and the error bit beside it. PREADY
//! rises only when that flip has arrived, so a completed transfer is one that has taken
//! effect. A register transfer takes 8 pclk cycles (320 ns) at any phase between the clocks,
//! since the lane half's part is at most 75 ns, under two pclk periods; seeding all 256
//! coefficients takes about 100 us. A FIFO each way would buy nothing at the one outstanding
//! transfer that APB allows.
//!
//! Resets. This half is cleared asynchronously by rst_apb_n alone. The lane half's reset
//! arrives as a level through a 2-stage synchroniser (lane_up) and clears this half
//! synchronously. ack_toggle comes through 4 stages, so a flip that a lane reset causes is
//! never seen before the reset itself: the level can lag by the crossing's skew (under
//! 11.1 ns, well under 40 ns) and one metastable edge, two edges in all. The unit test
//! delays the level by up to 11 ns, and with 2-stage toggle synchronisers it fails.
//! While lane_up is low, every access completes in its first access cycle with PSLVERR and
//! no effect, and an access already waiting ends the same way. lane_up resets to 0 and
//! means nothing until it has sampled twice, so for two pclk cycles after rst_apb_n rises
//! an access waits instead.
//!
//! A transfer opens in any cycle with psel high while this half is idle, not only in a
//! setup phase. rst_apb_n rises two pclk edges after presetn, so a master that starts in the
//! first cycle after presetn has its setup phase swallowed by the reset; opening on the
//! access phase answers it a few cycles late instead of never.
//!
//! The held word has no reset, on purpose: the lane half may be taking it in the very cycle
//! that presetn falls, and a held word cleared under it could be taken half old, half new.
module apb_if (
    //! pclk side: APB3 slave. paddr[1:0] is ignored. prdata and pslverr are 0 outside the
    //! cycle in which pready is high, and prdata is 0 then too after a write or an error.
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

    //! To lane_regs: the held word, still from the flip of req_toggle to the next flip.
    output logic        req_toggle,
    output logic [ 9:0] req_addr,
    output logic        req_write,
    output logic [31:0] req_wdata,

    //! From lane_regs (clk_lane): the acknowledge, with the read data and error bit still
    //! from its flip to the next request; and the lane half's reset as a level.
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

  // ---------------------------------------------------------------------------------------
  // crossing synchronisers
  // ---------------------------------------------------------------------------------------

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) u_lane_up (
      .clk  (pclk_root),
      .rst_n(rst_apb_n),
      .d    (rst_lane_n),
      .q    (lane_up)
  );

  sync_bit #(.STAGES(4), .RESET_VALUE(1'b0)) u_ack (
      .clk  (pclk_root),
      .rst_n(rst_apb_n),
      .d    (ack_toggle),
      .q    (ack_seen)
  );

  // ---------------------------------------------------------------------------------------
  // transfer control
  // ---------------------------------------------------------------------------------------

  // pready high marks the last cycle of a transfer, in which psel is still high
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

  always_ff @(posedge pclk_root) begin
    if (start) begin
      req_addr <= paddr[11:2];
      req_write <= pwrite;
      req_wdata <= pwdata;
    end
  end

endmodule
`default_nettype wire
