`default_nettype none
module soft_fifo (
    // clk_lane side
    input  wire         clk_lane_root,
    input  wire         rst_lane_n,
    input  wire         fifo_wr,
    input  wire  [31:0] fifo_wdata,
    output logic [ 6:0] fifo_free,
    input  wire         test_enable,

    // clk_fec side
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
  logic [PTR_W-2:0] wr_gray_low;  // gray bit 6 equals binary bit 6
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

  // crossing synchronisers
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

  // four stages, so that a pointer cleared by a reset is never seen before the reset level,
  // which may lag by the crossing skew and one metastable edge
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

  // write side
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

  // the write side's free count never exceeds the depth
  a_free_within_depth :
  assert property (@(posedge clk_lane_root) disable iff (!rst_lane_n)
                   $past(rst_lane_n) |-> fifo_free <= PTR_W'(DEPTH))
  else $error("%0d words free, more than the depth of %0d", fifo_free, DEPTH);

  // word registers
  // each word is a register of its own, since one array written under 64 clocks is taken for a
  // memory. Each word has its own clock gate, open only in the cycle that writes it, because a word is
  // written about once in 680 cycles. The register keeps its enable, since the test enable holds
  // every gate open in test_mode. Words have no reset, because the read side never loads one that
  // the pointer has not passed.
  for (genvar w = 0; w < DEPTH; w++) begin : g_word
    logic word_write;
    logic word_clk;
    logic [31:0] word;

    assign word_write = write && wr_bin[PTR_W-2:0] == (PTR_W-1)'(w);

    clock_gate u_gate (
        .clk        (clk_lane_root),
        .enable     (word_write),
        .test_enable(test_enable),
        .gclk       (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (word_write) begin
        word <= fifo_wdata;
      end
    end

    assign words[w] = word;
  end

  // read side
  // while the write side is in reset the word in m_data stays offered, because it was whole
  // when loaded and withdrawing it would break the stream rule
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
