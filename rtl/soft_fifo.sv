`default_nettype none
//! Soft-decision FIFO: 64 words of 32 bits from clk_lane to clk_fec, in flops.
//!
//! derot_slice writes one soft beat (two symbols) per fifo_wr; the decoders read them on m_*
//! in clk_fec. lane_seq takes a 48-word credit per block from fifo_free before a block's
//! derotation starts, so a write never finds the FIFO full and derotation never stalls.
//! 64 words is the first power of two that holds one block's 48 beats whole.
//!
//! Pointers are 7-bit binary counters with a Gray copy, which is the only part that crosses.
//! The read side loads a word into the m_data register only when the synchronised write
//! pointer shows it written, at least 44 ns after the write, so the word has been still for
//! 33 ns beyond the 11.1 ns bound on the crossing's delay. A 256x32 macro would waste three
//! quarters of itself and need a 40 um channel on every side; the 2,048 flops and their read
//! multiplexer come to about 0.074 mm2 in synthesis at the slow corner.
//!
//! Each side is cleared asynchronously by its own reset only. The other side's reset comes
//! in as a level through a 2-stage synchroniser and clears this side synchronously, so a
//! reset of either side empties the FIFO. Pointer synchronisers have 4 stages: a reset
//! clears its side's pointer and drops its level in the same instant, and the level may
//! lag by the crossing's skew (under 11.1 ns, less than one period of either clock) plus
//! one metastable edge, which is two edges at most. With 4 stages against 2, a cleared
//! pointer is never seen before the reset that cleared it; with 2, the read side could load
//! a word against a half-cleared pointer in the cycle before the reset level arrives.
//!
//! A word reaches m_valid 4 to 5 clk_fec periods (44 to 56 ns) after the clk_lane edge that
//! writes it. fifo_free lags reads by about 6 clk_lane cycles, which can only delay a
//! credit, never overfill the FIFO.
module soft_fifo (
    //! clk_lane side. fifo_wr may be high in a cycle only if fifo_free in that cycle is above
    //! 0; fifo_free counts every write up to the cycle before. A write into a full FIFO is
    //! dropped. fifo_free is 0 while the clk_fec side is in reset, as seen in clk_lane.
    input  wire         clk_lane_root,
    input  wire         rst_lane_n,
    input  wire         fifo_wr,
    input  wire  [31:0] fifo_wdata,
    output logic [ 6:0] fifo_free,

    //! clk_fec side. Valid/ready stream; m_valid and m_data come from registers and hold
    //! until m_ready, except that rst_fec_n clears m_valid.
    input  wire         clk_fec_root,
    input  wire         rst_fec_n,
    output logic        m_valid,
    input  wire         m_ready,
    output logic [31:0] m_data
);

  localparam int DEPTH = 64;
  localparam int PTR_W = 7;

  // write side
  logic [31:0] words[DEPTH];
  logic [PTR_W-1:0] wr_bin;
  logic [PTR_W-2:0] wr_gray_low;  // Gray bit 6 equals binary bit 6
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] rd_gray_seen;
  logic [PTR_W-1:0] rd_bin_seen;
  logic fec_up;
  logic full;
  logic write;
  logic [PTR_W-1:0] wr_bin_next;

  // read side
  logic [PTR_W-1:0] rd_bin;
  logic [PTR_W-2:0] rd_gray_low;
  logic [PTR_W-1:0] rd_gray;
  logic [PTR_W-1:0] wr_gray_seen;
  logic lane_up;
  logic empty;
  logic load;
  logic [PTR_W-1:0] rd_bin_next;

  assign wr_gray = {wr_bin[PTR_W-1], wr_gray_low};
  assign rd_gray = {rd_bin[PTR_W-1], rd_gray_low};

  // ---------------------------------------------------------------------------------------
  // crossing synchronisers
  // ---------------------------------------------------------------------------------------

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) u_fec_up (
      .clk  (clk_lane_root),
      .rst_n(rst_lane_n),
      .d    (rst_fec_n),
      .q    (fec_up)
  );

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) u_lane_up (
      .clk  (clk_fec_root),
      .rst_n(rst_fec_n),
      .d    (rst_lane_n),
      .q    (lane_up)
  );

  for (genvar i = 0; i < PTR_W; i++) begin : g_ptr_sync
    sync_bit #(.STAGES(4), .RESET_VALUE(1'b0)) u_rd (
        .clk  (clk_lane_root),
        .rst_n(rst_lane_n),
        .d    (rd_gray[i]),
        .q    (rd_gray_seen[i])
    );

    sync_bit #(.STAGES(4), .RESET_VALUE(1'b0)) u_wr (
        .clk  (clk_fec_root),
        .rst_n(rst_fec_n),
        .d    (wr_gray[i]),
        .q    (wr_gray_seen[i])
    );
  end

  // ---------------------------------------------------------------------------------------
  // write side
  // ---------------------------------------------------------------------------------------

  always_comb begin
    rd_bin_seen[PTR_W-1] = rd_gray_seen[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      rd_bin_seen[i] = rd_bin_seen[i+1] ^ rd_gray_seen[i];
    end
  end

  assign full = (wr_bin - rd_bin_seen) == PTR_W'(DEPTH);
  assign write = fifo_wr & ~full;
  assign wr_bin_next = wr_bin + PTR_W'(write);

  always_ff @(posedge clk_lane_root or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      wr_bin <= '0;
      wr_gray_low <= '0;
      fifo_free <= '0;
    end else if (!fec_up) begin
      wr_bin <= '0;
      wr_gray_low <= '0;
      fifo_free <= '0;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray_low <= wr_bin_next[PTR_W-2:0] ^ wr_bin_next[PTR_W-1:1];
      fifo_free <= PTR_W'(DEPTH) - (wr_bin_next - rd_bin_seen);
    end
  end

  // Words have no reset: the read side never loads one that the pointer has not passed.
  // Writes while fec_up is low land at the cleared pointer and are written over before use.
  always_ff @(posedge clk_lane_root) begin
    if (write) begin
      words[wr_bin[PTR_W-2:0]] <= fifo_wdata;
    end
  end

  // ---------------------------------------------------------------------------------------
  // read side
  // ---------------------------------------------------------------------------------------

  // While the write side is down the pointer stays at 0, and the word in m_data is still
  // offered: it was whole when loaded, and withdrawing it would break the stream's rule.
  assign empty = rd_gray == wr_gray_seen;
  assign load = lane_up & ~empty & (~m_valid | m_ready);
  assign rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge clk_fec_root or negedge rst_fec_n) begin
    if (!rst_fec_n) begin
      rd_bin <= '0;
      rd_gray_low <= '0;
      m_valid <= 1'b0;
      m_data <= '0;
    end else begin
      if (!lane_up) begin
        rd_bin <= '0;
        rd_gray_low <= '0;
      end else if (load) begin
        rd_bin <= rd_bin_next;
        rd_gray_low <= rd_bin_next[PTR_W-2:0] ^ rd_bin_next[PTR_W-1:1];
      end

      if (load) begin
        m_valid <= 1'b1;
        m_data <= words[rd_bin[PTR_W-2:0]];
      end else if (m_ready) begin
        m_valid <= 1'b0;
      end
    end
  end

endmodule
`default_nettype wire
