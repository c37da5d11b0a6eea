`default_nettype none
module intake #(
    parameter int IQ_W = 10
) (
    // clock and reset
    input  wire clk,
    input  wire rst_n,
    // sample input
    input  wire        s_valid,
    output logic       s_ready,
    input  wire [31:0] s_data,
    // ctrl enable
    input  wire        enable,
    // u_intake_buf port 0
    output logic       ib0_csb,
    output logic [8:0] ib0_addr,
    output logic [31:0] ib0_din,
    // u_intake_buf port 1
    output logic       ib1_csb,
    output logic [8:0] ib1_addr,
    input  wire [31:0] ib1_dout,
    // complete slots and headers
    output logic [3:0]       slot_ready,
    output logic [3:0][15:0] slot_tau,
    output logic [3:0]       slot_seg,
    // framing error pulse
    output logic             framing_err,
    // data slot start from lane_seq
    input  wire       rd_start,
    input  wire [1:0] rd_slot,
    // last-beat hold from lane_seq
    input  wire       hold_last,
    // sample stream
    output logic signed [IQ_W-1:0] smp_re,
    output logic signed [IQ_W-1:0] smp_im
);

  localparam int PAD = IQ_W - 8;

  // state
  logic       framed;         // low while discarding up to a segment-start header
  logic       in_block;
  logic [6:0] beat;
  logic [1:0] wr_slot;
  logic [3:0] slot_full;

  logic       rd_active;
  logic [7:0] rd_k;
  logic [1:0] rd_slot_q;
  logic       rd_v1;          // address cycle + 1
  logic       rd_v2;          // address cycle + 2
  logic       hi_v;
  logic [15:0] hi_hold;

  // header decode
  // the segment-start marker carries 0x80 in [31:24], which no sample beat can, because
  // samples are limited to -127..127
  logic take;
  logic hdr_marker;
  logic hdr_plain;

  assign take       = s_valid & s_ready;
  assign hdr_marker = (s_data[31:24] == 8'h80) & (s_data[23:17] == 7'd0) & s_data[16];
  assign hdr_plain  = (s_data[31:17] == 15'd0);

  // framing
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

  // read slot timing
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

  // slot occupancy and s_ready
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

  // the last beat of a block waits until the previous block's data slot has ended, and also
  // while hold_last is high, because a block completed then would take the error slot's place.
  // s_ready is registered from the next state, because the spine needs it 5.0 ns before the
  // edge.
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

  // headers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_tau <= '0;
      slot_seg <= 4'd0;
    end else if (hdr_take) begin
      slot_tau[wr_slot] <= s_data[15:0];
      slot_seg[wr_slot] <= s_data[16];
    end
  end

  // port 0 writes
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

  // port 1 reads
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

  // sample stream
  // the stream is zero outside the slot, because the top ors it with the error stream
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
