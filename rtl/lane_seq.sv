`default_nettype none
//! Lane sequencer: the slot schedule, each block's metadata, the soft-FIFO credit and the engine
//! clock enables.
//!
//! The forward transform takes one sample a cycle and a block needs one pass of each kind, so time
//! is cut into 256-cycle slots: 512 cycles a block at full rate. Slots follow one another on a
//! grid, because the transforms' delay-feedback stages need each block to start a multiple of 256
//! cycles after the one before while that one is still inside them. Counted from block n's data
//! slot D_n:
//!   - block n's FIFO credit (48 words, its 48 soft beats) is requested from D_n + 512, whether or
//!     not block n+1 exists, and granted when fifo_free - outstanding >= 48 (seen a cycle
//!     earlier);
//!   - data slot n+1 starts at the first grid slot at or after D_n + 512 with block n+1 complete in
//!     the intake buffer, block n's credit granted and CTRL.enable set; or in any cycle once no
//!     slot has started for RESTART cycles (525), when the transforms hold nothing that an off-grid
//!     start could spoil, and the grid then restarts from that slot;
//!   - error slot n starts at the first grid slot at or after D_n + 768 with block n's credit
//!     granted that data slot n+1 does not take. A data slot goes first when both could start,
//!     because the block behind it would otherwise wait up to 512 cycles; the error slot then
//!     takes the next slot;
//!   - hold_last tells intake not to take a block's last beat from D_n + 511 until error slot n
//!     has started (beats from E_n + 1 are taken). A block complete in that window would be
//!     decided before error slot n and take its slot, moving it 256 cycles later.
//! At full rate that gives D_n+1 = D_n + 512 and E_n = D_n + 768. Block n's error slot always
//! comes before data slot n+2 (which needs block n+1's credit, requested at D_n+1 + 512), and when
//! data slot n+1 comes first, E_n = D_n+1 + 256 exactly. So at most two blocks wait for an error
//! slot: the one whose data slot came last (record a) and, for one slot, the one before it
//! (record p). A block moved to p already holds its credit (the data slot that moved it needed
//! it), and its error slot is the next slot, which data can't take (it is D_n+1 + 256). With
//! hold_last, data slot n+1 comes first only when its block was complete by D_n + 510 and the
//! slot waited past D_n + 512 for the credit or for CTRL.enable; record p is kept for that case.
//! History: the credit was first taken together with data slot n+1, so the last block of a
//! segment had no credit of its own and its derotation could meet a full FIFO in mid-slot. The
//! credit is now requested from D_n + 512 on its own, and the error slot waits for it.
//! History: the grid first ran freely from reset, data slots on even slots and error slots on odd
//! ones. A block completed while the lane was idle, or under paced input, then waited up to 513
//! cycles for an even slot: the top-level bench's mode_change run measured 1,193 cycles from a
//! block's last beat to its first soft beat, against the 1,100 of the requirements, and 1,340 was
//! possible. The restart and the free choice of slot bound that wait by 257 cycles.
//! History: with the restart alone, a block whose last beat came between D_n + 511 and D_n + 766
//! still took the slot due to error slot n and moved it to D_n + 1,024, and block n's latency
//! reached 1,339 cycles (lane_seq_tb, blocks paced at most intervals from 536 to 1,000 cycles). No
//! slot rule avoids it: with error slot n-1 at D_n + 256 and block n+1's last beat at D_n + 511,
//! either error slot n or data slot n+1 waits until D_n + 1,024 or later, and that block gets at
//! least 1,339 or 1,340 cycles. hold_last moves the wait into the intake instead: the late
//! block's last beat waits for error slot n, its data slot follows within 255 cycles of that beat,
//! and no error slot moves while the FIFO drains and CTRL.enable stays set. Every block then gets
//! its first soft beat within 257 + 827 = 1,084 cycles of its last beat.
//!
//! RESTART. A block start off the grid reloads every stage's position counter in both transforms,
//! and is harmless once the block before has left them: 255 cycles of input and 255 + FWD_LAT of
//! latency after its start, plus the cycle of the reload, 525 at FWD_LAT = INV_LAT = 14. The
//! inverse transform sees the same starts 277 cycles later. A simulation of each transform with
//! two blocks at every spacing from 500 to 535 cycles found the forward one exact from 522 on and
//! the inverse one from 513, so 525 leaves 3 cycles. perbin and the engines after it take their
//! phase from the stream tags or from err_start, not from the grid.
//!
//! Decisions on the grid are made in the last cycle of a slot and registered, so rd_start,
//! err_start and the slot's kind come out of flops in the slot's first cycle S; a restart decides
//! in whatever cycle the block is complete and clears the slot counter, so that its cycle S is
//! the first of a new grid. The forward transform's input tags fin_* carry position n in cycle
//! S + 4 + n, where intake's samples and derot_slice's errors arrive; fin_idx runs on the grid in
//! every cycle, idle slots included, so the engines keep their phase while the pipelines flush
//! with zeros.
//!
//! Credit. soft_fifo reports fifo_free, its free words as the write side sees them; outstanding
//! counts the granted words not yet written (up 48 at a grant, down 1 at each fifo_wr). A block's
//! derotation therefore never meets a full FIFO, and no unit stalls in mid-slot: backpressure goes
//! upstream at block boundaries only.
//!
//! Metadata. blk is the block number mod 4, taken at the data slot start, where all of the block's
//! fields are captured: tau and the segment flag from its header, mode, LLR scale, mu and adapt
//! from CTRL. A register write therefore applies from the next block whose data slot starts, in
//! every field alike, and a block in flight keeps its own. The reference is cleared (meta_noref)
//! by a segment start and by a mode change; reset and dropped blocks clear it through the
//! segment-start header on which the intake resynchronises.
//!
//! Clock enables. Each engine's enable is on from the start of a slot that feeds it until its
//! pipeline has passed the block's last element and one idle element (so that every output flop
//! holds zero or idle when the clock stops): a down-counter per engine, reloaded at each slot start
//! with the larger of its remainder and the engine's span. The spans are sums of the engines'
//! latencies, given as parameters. coef_update's clock is also on while coef_busy, so an APB
//! coefficient access completes with the lane idle (the design review's finding DR-8).
//! The enables reset to 1: every gate is open while reset is asserted and closes in the first
//! cycle after it, unless a slot starts. First they reset to 0, and a simulation from a random
//! state with rst_n low from time zero left every engine behind a closed gate with its random
//! state: its flops saw neither a clock edge nor a falling reset, so their asynchronous reset
//! never acted, and a random coefficient-update state hung the first APB access. The latch in the
//! gate makes the change glitch-free, and in silicon it only clocks the engines during reset.
module lane_seq #(
    parameter int FWD_LAT    = 14,   //! fft_fwd latency beyond the 255-cycle fill
    parameter int PERBIN_LAT = 4,    //! perbin, input to y and ue output
    parameter int INV_LAT    = 14,   //! fft_inv latency beyond the 255-cycle fill
    parameter int CAR_LAT    = 16,   //! carrier, last valid sample to phi and its last u_sym write
    parameter int UPD_LAT    = 8,    //! coef_update, ue input to coefficient write-back
    parameter int DS_SPAN    = 264   //! derot_slice, err_start to its last FIFO write and es output
) (
    //! clk_lane root and the lane reset
    input  wire clk,
    input  wire rst_n,
    //! CTRL and LLR scale from lane_regs (clk_lane flops)
    input  wire       enable,
    input  wire       ctrl_mode,
    input  wire       ctrl_adapt,
    input  wire [4:0] ctrl_mu,
    input  wire [7:0] ctrl_llr_scale,
    //! intake: complete blocks by slot, and their headers
    input  wire [3:0]       slot_ready,
    input  wire [3:0][15:0] slot_tau,
    input  wire [3:0]       slot_seg,
    //! data slot start to intake, one cycle
    output logic       rd_start,
    output logic [1:0] rd_slot,
    //! to intake, registered: a block's last beat must not be taken in the next cycle
    output logic       hold_last,
    //! error slot start to derot_slice, one cycle
    output logic       err_start,
    output logic [1:0] err_blk,
    //! forward transform input tags, position n in cycle S + 4 + n
    output logic       fin_valid,
    output logic       fin_first,
    output logic [1:0] fin_kind,      //! 0 idle, 1 data, 2 error
    output logic [1:0] fin_blk,
    output logic [7:0] fin_idx,
    //! block metadata by blk
    output logic [3:0][15:0] meta_tau,
    output logic [3:0]       meta_mode,
    output logic [3:0]       meta_noref,
    output logic [3:0][7:0]  meta_llr_scale,
    output logic [3:0][4:0]  meta_mu,
    output logic [3:0]       meta_adapt,
    //! soft_fifo write side
    input  wire [6:0] fifo_free,
    input  wire       fifo_wr,
    //! coef_update has an APB access pending
    input  wire       coef_busy,
    //! clock gate enables, registered
    output logic en_ffw,
    output logic en_ffi,
    output logic en_perbin,
    output logic en_update,
    output logic en_carrier,
    output logic en_derot,
    //! one cycle when a block's 48th soft beat enters the FIFO
    output logic        block_done
);

  localparam int CW = 11;
  // cycles after S to the block's last element leaving each engine, plus margin for one idle element
  localparam int SPAN_FFW    = 4 + 510 + FWD_LAT + 3;
  localparam int SPAN_PERBIN = SPAN_FFW + PERBIN_LAT;
  localparam int SPAN_UPDATE = SPAN_PERBIN + UPD_LAT;
  localparam int SPAN_FFI    = 4 + 765 + FWD_LAT + PERBIN_LAT + INV_LAT + 3;
  localparam int SPAN_CAR    = SPAN_FFI + CAR_LAT;
  // an off-grid start needs RESTART cycles since the last start: in the decision cycle, two slot
  // boundaries passed and at least IDLE_CYC cycles into the third slot
  localparam int RESTART     = 256 + 255 + ((FWD_LAT > INV_LAT) ? FWD_LAT : INV_LAT);
  localparam int IDLE_CYC    = RESTART - 1 - 512;

  // ------------------------------------------------------------------ state
  logic [7:0]    cyc;             // cycle in slot, 0 at every slot start
  logic [1:0]    since;           // slot boundaries since the last slot start, saturating at 3
  logic [1:0]    blk_ctr;         // blk of the next data slot
  logic [1:0]    rd_ptr;          // intake slot of the next data slot

  logic          a_valid;         // last data-slotted block, error slot not started
  logic [1:0]    a_blk;
  logic [1:0]    a_slots;         // slot boundaries since its data slot, saturating at 3
  logic          a_credit;
  logic          p_valid;         // previous block, credit held, error slot at the next slot
  logic [1:0]    p_blk;

  logic [6:0]    outstanding;     // granted FIFO words not yet written, at most 96
  logic          room;            // fifo_free - outstanding >= 48, one cycle old
  logic [5:0]    wr_count;        // soft beats of the current block
  logic          last_mode;

  logic [1:0]    slot_kind;       // kind and blk of the current slot, cycles S .. S+255
  logic [1:0]    slot_blk;
  logic [3:0][5:0] tag_pipe;      // {valid, first, kind, blk}, S+1 .. S+4

  logic [CW-1:0] cnt_ffw;
  logic [CW-1:0] cnt_perbin;
  logic [CW-1:0] cnt_update;
  logic [CW-1:0] cnt_ffi;
  logic [CW-1:0] cnt_carrier;
  logic [CW-1:0] cnt_derot;

  // ------------------------------------------------------------------ credit
  logic       dec;
  logic       idle;
  logic       req;
  logic [7:0] avail;
  logic       grant;
  logic       credit_ok;
  logic       room_next;

  assign dec  = (cyc == 8'd255);
  assign idle = (since == 2'd3) | ((since == 2'd2) & (cyc >= 8'(IDLE_CYC)));

  // The room test is registered to keep the subtractor off the slot decision. A one-cycle-old
  // answer is safe: between grants fifo_free - outstanding only grows (reads raise fifo_free,
  // and a write lowers both), and a grant sets a_credit, which stops further grants for the block.
  assign req       = a_valid & ~a_credit & ((a_slots >= 2'd2) | ((a_slots == 2'd1) & dec));
  assign avail     = {1'b0, fifo_free} - {1'b0, outstanding};
  assign room_next = ~avail[7] & (avail >= 8'd48);
  assign grant     = req & room;
  assign credit_ok = a_credit | grant;

  // ------------------------------------------------------------------ slot decisions
  logic       start_data;
  logic       start_err_p;
  logic       start_err_a;
  logic       start_err;
  logic [1:0] err_blk_next;

  // A data slot needs block a's credit, which is requested from D_a + 511, so D_a + 512 comes
  // without a term of its own, and the slot at D_a + 256 stays free for p's error slot.
  assign start_data   = (dec | idle) & enable & slot_ready[rd_ptr] & (~a_valid | credit_ok);
  assign start_err_p  = dec & p_valid;
  assign start_err_a  = dec & ~p_valid & a_valid & (a_slots >= 2'd2) & credit_ok & ~start_data;
  assign start_err    = start_err_p | start_err_a;
  assign err_blk_next = p_valid ? p_blk : a_blk;

  // ------------------------------------------------------------------ last-beat hold
  // High in cycles D_a + 510 to E_a - 1, so intake takes no last beat from D_a + 511 to E_a. A beat
  // taken at D_a + 510 is seen in D_a + 511, the decision of D_a + 512; one taken later would be
  // seen first at a later decision and would take error slot a's slot (data goes first). Beats at
  // E_a - 1 and E_a would be harmless, but start_err_a is known only in E_a - 1; the block's data
  // slot is E_a + 256 either way. Block p needs no hold: rule 3 keeps the next last beat until
  // D_a + 256, which is p's error slot.
  logic hold_next;

  assign hold_next = a_valid & ~start_data & ~start_err_a &
                     ((a_slots >= 2'd2) | ((a_slots == 2'd1) & (cyc >= 8'd253)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cyc         <= 8'd0;
      since       <= 2'd3;
      blk_ctr     <= 2'd0;
      rd_ptr      <= 2'd0;
      a_valid     <= 1'b0;
      a_blk       <= 2'd0;
      a_slots     <= 2'd0;
      a_credit    <= 1'b0;
      p_valid     <= 1'b0;
      p_blk       <= 2'd0;
      outstanding <= 7'd0;
      room        <= 1'b0;
      rd_start    <= 1'b0;
      rd_slot     <= 2'd0;
      hold_last   <= 1'b0;
      err_start   <= 1'b0;
      err_blk     <= 2'd0;
      slot_kind   <= 2'd0;
      slot_blk    <= 2'd0;
    end else begin
      cyc         <= start_data ? 8'd0 : cyc + 8'd1;
      outstanding <= outstanding + (grant ? 7'd48 : 7'd0) - {6'd0, fifo_wr};
      room        <= room_next;
      rd_start    <= start_data;
      rd_slot     <= rd_ptr;
      hold_last   <= hold_next;
      err_start   <= start_err;
      err_blk     <= err_blk_next;

      if (start_data | start_err) begin
        since <= 2'd0;
      end else if (dec && since != 2'd3) begin
        since <= since + 2'd1;
      end

      if (dec | start_data) begin
        slot_kind <= start_data ? 2'd1 : (start_err ? 2'd2 : 2'd0);
        slot_blk  <= start_data ? blk_ctr : err_blk_next;
      end

      if (start_data) begin
        blk_ctr  <= blk_ctr + 2'd1;
        rd_ptr   <= rd_ptr + 2'd1;
        a_valid  <= 1'b1;
        a_blk    <= blk_ctr;
        a_slots  <= 2'd0;
        a_credit <= 1'b0;
        p_valid  <= a_valid;
        p_blk    <= a_blk;
      end else begin
        if (dec && a_slots != 2'd3) begin
          a_slots <= a_slots + 2'd1;
        end
        if (grant) begin
          a_credit <= 1'b1;
        end
        if (start_err_a) begin
          a_valid <= 1'b0;
        end
        if (start_err_p) begin
          p_valid <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------ forward transform input tags
  logic slot_first;

  assign slot_first = (cyc == 8'd0) & (slot_kind != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_pipe <= '0;
      fin_idx  <= 8'd0;
    end else begin
      tag_pipe <= {tag_pipe[2:0], {slot_kind != 2'd0, slot_first, slot_kind, slot_blk}};
      fin_idx  <= cyc - 8'd3;
    end
  end

  assign fin_valid = tag_pipe[3][5];
  assign fin_first = tag_pipe[3][4];
  assign fin_kind  = tag_pipe[3][3:2];
  assign fin_blk   = tag_pipe[3][1:0];

  // ------------------------------------------------------------------ block metadata
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_tau       <= '0;
      meta_mode      <= 4'd0;
      meta_noref     <= 4'd0;
      meta_llr_scale <= '0;
      meta_mu        <= '0;
      meta_adapt     <= 4'd0;
      last_mode      <= 1'b0;
    end else begin
      if (start_data) begin
        meta_tau[blk_ctr]       <= slot_tau[rd_ptr];
        meta_mode[blk_ctr]      <= ctrl_mode;
        meta_noref[blk_ctr]     <= slot_seg[rd_ptr] | (ctrl_mode != last_mode);
        meta_llr_scale[blk_ctr] <= ctrl_llr_scale;
        meta_mu[blk_ctr]        <= ctrl_mu;
        meta_adapt[blk_ctr]     <= ctrl_adapt;
        last_mode               <= ctrl_mode;
      end
    end
  end

  // ------------------------------------------------------------------ engine clock enables
  function automatic logic [CW-1:0] span_next(input logic [CW-1:0] count, input logic load,
                                              input logic [CW-1:0] span);
    logic [CW-1:0] rest;
    rest = (count == '0) ? '0 : count - 1'b1;
    if (load && span > rest) begin
      return span;
    end
    return rest;
  endfunction

  logic [CW-1:0] cnt_ffw_next;
  logic [CW-1:0] cnt_perbin_next;
  logic [CW-1:0] cnt_update_next;
  logic [CW-1:0] cnt_ffi_next;
  logic [CW-1:0] cnt_carrier_next;
  logic [CW-1:0] cnt_derot_d;
  logic [CW-1:0] cnt_derot_next;

  assign cnt_ffw_next     = span_next(cnt_ffw, start_data | start_err, CW'(SPAN_FFW));
  assign cnt_perbin_next  = span_next(cnt_perbin, start_data | start_err, CW'(SPAN_PERBIN));
  assign cnt_update_next  = span_next(cnt_update, start_err, CW'(SPAN_UPDATE));
  assign cnt_ffi_next     = span_next(cnt_ffi, start_data, CW'(SPAN_FFI));
  assign cnt_carrier_next = span_next(cnt_carrier, start_data, CW'(SPAN_CAR));
  // derot_slice's gate also clocks u_sym, which the carrier writes during the data slot's span
  assign cnt_derot_d      = span_next(cnt_derot, start_data, CW'(SPAN_CAR));
  assign cnt_derot_next   = (start_err && CW'(DS_SPAN) > cnt_derot_d) ? CW'(DS_SPAN) : cnt_derot_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_ffw     <= '0;
      cnt_perbin  <= '0;
      cnt_update  <= '0;
      cnt_ffi     <= '0;
      cnt_carrier <= '0;
      cnt_derot   <= '0;
      en_ffw      <= 1'b1;
      en_perbin   <= 1'b1;
      en_update   <= 1'b1;
      en_ffi      <= 1'b1;
      en_carrier  <= 1'b1;
      en_derot    <= 1'b1;
    end else begin
      cnt_ffw     <= cnt_ffw_next;
      cnt_perbin  <= cnt_perbin_next;
      cnt_update  <= cnt_update_next;
      cnt_ffi     <= cnt_ffi_next;
      cnt_carrier <= cnt_carrier_next;
      cnt_derot   <= cnt_derot_next;
      en_ffw      <= (cnt_ffw_next != '0);
      en_perbin   <= (cnt_perbin_next != '0);
      en_update   <= (cnt_update_next != '0) | coef_busy;
      en_ffi      <= (cnt_ffi_next != '0);
      en_carrier  <= (cnt_carrier_next != '0);
      en_derot    <= (cnt_derot_next != '0);
    end
  end

  // ------------------------------------------------------------------ status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_count   <= 6'd0;
      block_done <= 1'b0;
    end else begin
      block_done <= fifo_wr & (wr_count == 6'd47);
      if (fifo_wr) begin
        wr_count <= (wr_count == 6'd47) ? 6'd0 : wr_count + 6'd1;
      end
    end
  end

endmodule
`default_nettype wire
