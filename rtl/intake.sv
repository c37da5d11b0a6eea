`default_nettype none
//! Sample intake: takes the valid/ready beat stream, frames it into blocks, keeps four blocks in
//! u_intake_buf (512x32, four slots of 128 words) and streams one block to the forward transform
//! in each data slot.
//!
//! Write side. Framing is by count: a header beat, then 128 sample beats. The header is kept in
//! flops per slot (tau and the segment-start flag, which lane_seq takes at the data slot start);
//! the sample beats go to slot memory through port 0, whose address, data and select are the
//! port flops themselves, so s_data meets nothing but a flop in its 7.5 ns. Two header forms are
//! valid:
//!   ordinary        [31:17] = 0, [16] start of segment, [15:0] tau
//!   segment start   [31:24] = 0x80, [23:17] = 0, [16] = 1, [15:0] tau
//! Anything else at a header position is a framing error: it is reported, the block is dropped and
//! the intake discards beats until a segment-start header, the state it also starts in after
//! reset. The resynchronising block then carries [16] = 1, which clears the unwrap reference, so a
//! dropped block needs no flag of its own.
//! History: the architecture's format took any header with [31:17] = 0 and [16] = 1 as the
//! marker. A sample beat whose second sample is Q = 0 and I = 0 or 1 reads the same, so a
//! discarding intake could lock onto the middle of a block. The marker now carries 0x80 (-128) in
//! [31:24]; the distributor limits samples to -127..127, so no sample beat can imitate it.
//!
//! s_ready is a flop, computed from the state after this cycle's beat, since the spine needs it
//! 5.0 ns before the edge. It is low while the lane is disabled or in reset, and on a block's last
//! beat in two cases. The first is while the block before it waits for or is in its data slot
//! (the architecture's rule 3). It keeps a saturated input from queuing three complete blocks: a
//! complete block waits at most one slot for its data slot, which keeps the latency from last
//! sample to first soft decision at 1,083 cycles instead of about 2,490. The second is while
//! lane_seq raises hold_last, from 511 cycles after the previous block's data slot until its error
//! slot has started. A block completed in that window would take the error slot's place, and the
//! previous block's latency would reach 1,339 cycles.
//! History: rule 3 alone was first believed to bound the latency. It does so for a saturated
//! input only: lane_seq_tb found blocks paced at most intervals from 536 to 1,000 cycles over
//! 1,100. With hold_last every block is within 1,084 cycles, and a saturated input never meets it.
//!
//! Read side. rd_start from lane_seq opens a 256-cycle data slot on rd_slot. Port 1 reads one beat
//! every second cycle; the beat's two samples leave on smp_re/smp_im in consecutive cycles, the
//! upper sample from a 16-bit holding flop rather than a second macro read. Position n of the block
//! leaves in cycle S + 4 + n (S the cycle of rd_start): address flop in S + 1 + 2j, read data in the
//! wrapper's flop in S + 3 + 2j, output flop in S + 4 + 2j. Each 8-bit component becomes the
//! IQ_W-bit value s8 * 2^(IQ_W-8). smp_re/smp_im are zero outside the slot, because the top ORs
//! them with the derotator's error stream. The slot is free for writing from S + 256.
module intake #(
    parameter int IQ_W = 10
) (
    //! clk_lane root and the lane reset
    input  wire clk,
    input  wire rst_n,
    //! sample input: a beat is taken when s_valid and s_ready are both high
    input  wire        s_valid,
    output logic       s_ready,
    input  wire [31:0] s_data,
    //! CTRL.enable: low stops taking beats (the block in progress waits)
    input  wire        enable,
    //! u_intake_buf port 0, write only
    output logic       ib0_csb,
    output logic [8:0] ib0_addr,
    output logic [31:0] ib0_din,
    //! u_intake_buf port 1, read only; dout is the wrapper's flop, two cycles after the address
    output logic       ib1_csb,
    output logic [8:0] ib1_addr,
    input  wire [31:0] ib1_dout,
    //! to lane_seq: slots holding a complete block (cleared when its data slot ends) and headers
    output logic [3:0]       slot_ready,
    output logic [3:0][15:0] slot_tau,
    output logic [3:0]       slot_seg,
    //! one cycle per framing error, counted in lane_regs
    output logic             framing_err,
    //! from lane_seq: data slot start, one cycle, and the slot to read
    input  wire       rd_start,
    input  wire [1:0] rd_slot,
    //! from lane_seq, registered: take no last beat in the next cycle
    input  wire       hold_last,
    //! sample stream to the forward transform, zero outside a data slot
    output logic signed [IQ_W-1:0] smp_re,
    output logic signed [IQ_W-1:0] smp_im
);

  localparam int PAD = IQ_W - 8;

  // ------------------------------------------------------------------ state
  logic       framed;         // 0: discarding until a segment-start header
  logic       in_block;       // header taken, sample beats follow
  logic [6:0] beat;           // next sample beat of the block
  logic [1:0] wr_slot;
  logic [3:0] slot_full;

  logic       rd_active;
  logic [7:0] rd_k;           // cycle within the data slot
  logic [1:0] rd_slot_q;
  logic       rd_v1;          // a read's address cycle + 1
  logic       rd_v2;          // + 2: its data in the wrapper's flop
  logic       hi_v;
  logic [15:0] hi_hold;

  // ------------------------------------------------------------------ header decode
  logic take;
  logic hdr_marker;
  logic hdr_plain;

  assign take       = s_valid & s_ready;
  assign hdr_marker = (s_data[31:24] == 8'h80) & (s_data[23:17] == 7'd0) & s_data[16];
  assign hdr_plain  = (s_data[31:17] == 15'd0);

  // ------------------------------------------------------------------ framing
  logic       framed_next;
  logic       in_block_next;
  logic [6:0] beat_next;
  logic [1:0] wr_slot_next;
  logic       hdr_take;
  logic       smp_take;
  logic       block_full;
  logic       bad_header;

  always_comb begin
    framed_next   = framed;
    in_block_next = in_block;
    beat_next     = beat;
    wr_slot_next  = wr_slot;
    hdr_take      = 1'b0;
    smp_take      = 1'b0;
    block_full    = 1'b0;
    bad_header    = 1'b0;
    if (take) begin
      if (!framed) begin
        if (hdr_marker) begin
          framed_next   = 1'b1;
          in_block_next = 1'b1;
          hdr_take      = 1'b1;
        end
      end else if (!in_block) begin
        if (hdr_marker | hdr_plain) begin
          in_block_next = 1'b1;
          hdr_take      = 1'b1;
        end else begin
          framed_next = 1'b0;
          bad_header  = 1'b1;
        end
      end else begin
        smp_take  = 1'b1;
        beat_next = beat + 7'd1;
        if (beat == 7'd127) begin
          in_block_next = 1'b0;
          block_full    = 1'b1;
          wr_slot_next  = wr_slot + 2'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------ read slot timing
  logic       rd_busy;
  logic [7:0] rd_k_now;
  logic [1:0] rd_slot_now;
  logic       rd_issue;
  logic       rd_end;

  assign rd_busy     = rd_start | rd_active;
  assign rd_k_now    = rd_start ? 8'd0 : rd_k;
  assign rd_slot_now = rd_start ? rd_slot : rd_slot_q;
  assign rd_issue    = rd_busy & ~rd_k_now[0];
  assign rd_end      = rd_busy & (rd_k_now == 8'd255);

  // ------------------------------------------------------------------ slot occupancy and s_ready
  logic [3:0] slot_full_next;
  logic       last_beat_next;
  logic       ready_next;

  always_comb begin
    slot_full_next = slot_full;
    if (block_full) begin
      slot_full_next[wr_slot] = 1'b1;
    end
    if (rd_end) begin
      slot_full_next[rd_slot_now] = 1'b0;
    end
  end

  // Rule 3: the last beat waits until the previous slot's data slot has ended. It also keeps the
  // slot being written free without a check of its own: that slot's previous block is four back,
  // and its data slot ended before the data slot of the block two back, which this block's
  // predecessor waited for. hold_last applies to any last beat: the one that it matters for is
  // the block after the last data-slotted one, and any later block is held by rule 3 anyway.
  assign last_beat_next = framed_next & in_block_next & (beat_next == 7'd127);
  assign ready_next = enable &
                      ~(last_beat_next & (slot_full_next[wr_slot_next - 2'd1] | hold_last));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed        <= 1'b0;
      in_block      <= 1'b0;
      beat          <= 7'd0;
      wr_slot       <= 2'd0;
      slot_full     <= 4'd0;
      s_ready       <= 1'b0;
      framing_err   <= 1'b0;
    end else begin
      framed    <= framed_next;
      in_block  <= in_block_next;
      beat      <= beat_next;
      wr_slot   <= wr_slot_next;
      slot_full <= slot_full_next;
      s_ready   <= ready_next;
      framing_err <= bad_header;
    end
  end

  assign slot_ready = slot_full;

  // ------------------------------------------------------------------ headers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_tau <= '0;
      slot_seg <= 4'd0;
    end else if (hdr_take) begin
      slot_tau[wr_slot] <= s_data[15:0];
      slot_seg[wr_slot] <= s_data[16];
    end
  end

  // ------------------------------------------------------------------ port 0: sample beats into the slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ib0_csb <= 1'b1;
    end else begin
      ib0_csb <= ~smp_take;
    end
  end

  always_ff @(posedge clk) begin
    if (smp_take) begin
      ib0_addr <= {wr_slot, beat};
      ib0_din  <= s_data;
    end
  end

  // ------------------------------------------------------------------ port 1: the data slot's reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_active <= 1'b0;
      rd_k      <= 8'd0;
      rd_slot_q <= 2'd0;
      ib1_csb   <= 1'b1;
      rd_v1     <= 1'b0;
      rd_v2     <= 1'b0;
      hi_v      <= 1'b0;
    end else begin
      rd_active <= rd_busy & ~rd_end;
      rd_k      <= rd_busy ? rd_k_now + 8'd1 : 8'd0;
      rd_slot_q <= rd_slot_now;
      ib1_csb   <= ~rd_issue;
      rd_v1     <= ~ib1_csb;
      rd_v2     <= rd_v1;
      hi_v      <= rd_v2;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_issue) begin
      ib1_addr <= {rd_slot_now, rd_k_now[7:1]};
    end
    if (rd_v2) begin
      hi_hold <= ib1_dout[31:16];
    end
  end

  // ------------------------------------------------------------------ sample stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_re <= '0;
      smp_im <= '0;
    end else if (rd_v2) begin
      smp_re <= {ib1_dout[7:0], {PAD{1'b0}}};
      smp_im <= {ib1_dout[15:8], {PAD{1'b0}}};
    end else if (hi_v) begin
      smp_re <= {hi_hold[7:0], {PAD{1'b0}}};
      smp_im <= {hi_hold[15:8], {PAD{1'b0}}};
    end else begin
      smp_re <= '0;
      smp_im <= '0;
    end
  end

endmodule
`default_nettype wire
