`timescale 1ns/1ps
`default_nettype none
module intake_tb;

  localparam int IQ_W = 10;
  localparam int PAD  = IQ_W - 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_valid = 1'b0;
  logic s_ready;
  logic [31:0] s_data = '0;
  logic enable = 1'b0;
  logic ib0_csb;
  logic [8:0] ib0_addr;
  logic [31:0] ib0_din;
  logic ib1_csb;
  logic [8:0] ib1_addr;
  logic [31:0] ib1_dout;
  logic [3:0] slot_ready;
  logic [3:0][15:0] slot_tau;
  logic [3:0] slot_seg;
  logic framing_err;
  logic rd_start = 1'b0;
  logic [1:0] rd_slot = '0;
  logic hold_last = 1'b0;
  logic signed [IQ_W-1:0] smp_re;
  logic signed [IQ_W-1:0] smp_im;

  always #6.25 clk = ~clk;

  intake #(.IQ_W(IQ_W)) dut (
      .clk(clk), .rst_n(rst_n),
      .s_valid(s_valid), .s_ready(s_ready), .s_data(s_data), .enable(enable),
      .ib0_csb(ib0_csb), .ib0_addr(ib0_addr), .ib0_din(ib0_din),
      .ib1_csb(ib1_csb), .ib1_addr(ib1_addr), .ib1_dout(ib1_dout),
      .slot_ready(slot_ready), .slot_tau(slot_tau), .slot_seg(slot_seg), .framing_err(framing_err),
      .rd_start(rd_start), .rd_slot(rd_slot), .hold_last(hold_last),
      .smp_re(smp_re), .smp_im(smp_im));

  sram_512x32 #(.GATE_PORT0(1'b1), .GATE_PORT1(1'b1)) u_buf (
      .clk0(clk), .csb0(ib0_csb), .web0(1'b0), .addr0(ib0_addr), .din0(ib0_din), .dout0(),
      .clk1(clk), .csb1(ib1_csb), .addr1(ib1_addr), .dout1(ib1_dout), .scan_en(1'b0),
      .test_enable(1'b0), .rst_n(rst_n));

  // bookkeeping
  int cyc = 0;
  int errors = 0;
  int framing_pulses = 0;
  int brk = 0;

  typedef struct {
    logic [15:0] tau;
    logic        seg;
    logic [31:0] beat[128];
  } block_t;

  logic [31:0] tx_q[$];          // beats to send
  block_t      exp_q[$];         // blocks that must land, in order
  int          accept_cycle[$];  // cycle of each accepted beat
  int          stall_cycles = 0; // cycles with s_valid high and s_ready low

  task automatic fail(input string msg);
    errors++;
    $display("FAIL cycle %0d: %s", cyc, msg);
  endtask

  function automatic logic [31:0] rand_beat();
    logic [31:0] b;
    for (int k = 0; k < 4; k++) begin
      b[8*k +: 8] = 8'($urandom_range(0, 254) - 127);
    end
    return b;
  endfunction

  // header forms: marker, or ordinary with the segment flag in [16]
  function automatic logic [31:0] hdr_marker(input logic [15:0] tau);
    return {8'h80, 7'd0, 1'b1, tau};
  endfunction

  function automatic logic [31:0] hdr_plain(input logic [15:0] tau, input logic seg);
    return {15'd0, seg, tau};
  endfunction

  task automatic queue_block(input logic [31:0] header, input bit lands, input logic seg);
    block_t blk;
    blk.tau = header[15:0];
    blk.seg = seg;
    tx_q.push_back(header);
    for (int j = 0; j < 128; j++) begin
      blk.beat[j] = rand_beat();
      tx_q.push_back(blk.beat[j]);
    end
    if (lands) begin
      exp_q.push_back(blk);
    end
  endtask

  // driver and monitors
  always @(posedge clk) begin
    if (s_valid && s_ready) begin
      void'(tx_q.pop_front());
      accept_cycle.push_back(cyc);
    end
    if (s_valid && !s_ready) begin
      stall_cycles++;
    end
    if (framing_err) begin
      framing_pulses++;
    end
    cyc <= cyc + 1;
  end

  always @(posedge clk) begin
    #0.1;
    s_valid <= (tx_q.size() > 0);
    s_data  <= (tx_q.size() > 0) ? tx_q[0] : 32'h0;
  end

  // data slot reader: rd_start in cycle S, samples checked in S + 4 .. S + 259
  int rd_busy_until = -1;
  int rd_expect_first;
  int rd_s;
  block_t rd_blk;

  task automatic data_slot(input logic [1:0] slot);
    if (exp_q.size() == 0) begin
      fail("data slot with no block expected");
      return;
    end
    rd_blk = exp_q.pop_front();
    @(posedge clk);
    rd_start <= 1'b1;
    rd_slot  <= slot;
    @(posedge clk);
    rd_start <= 1'b0;
    @(posedge clk);
  endtask

  // the slot's start S is taken where the design sees rd_start
  always @(posedge clk) begin
    if (rd_start) begin
      rd_s = cyc;
      rd_expect_first = cyc + 4 + brk;
      rd_busy_until = cyc + 259 + brk;
      if (!slot_ready[rd_slot]) fail($sformatf("slot %0d not ready at its data slot", rd_slot));
      if (slot_tau[rd_slot] !== rd_blk.tau)
        fail($sformatf("slot %0d tau %h, want %h", rd_slot, slot_tau[rd_slot], rd_blk.tau));
      if (slot_seg[rd_slot] !== rd_blk.seg)
        fail($sformatf("slot %0d seg %b, want %b", rd_slot, slot_seg[rd_slot], rd_blk.seg));
    end
  end

  always @(posedge clk) begin
    logic [7:0] re8;
    logic [7:0] im8;
    int n;
    if (rd_busy_until >= 0 && cyc >= rd_expect_first && cyc <= rd_busy_until) begin
      n = cyc - rd_expect_first;
      re8 = rd_blk.beat[n / 2][16 * (n % 2) +: 8];
      im8 = rd_blk.beat[n / 2][16 * (n % 2) + 8 +: 8];
      if (smp_re !== {re8, {PAD{1'b0}}} || smp_im !== {im8, {PAD{1'b0}}}) begin
        fail($sformatf("sample %0d: %0d %0d, want %0d %0d", n, smp_re, smp_im,
                       $signed({re8, {PAD{1'b0}}}), $signed({im8, {PAD{1'b0}}})));
      end
    end else if (smp_re !== '0 || smp_im !== '0) begin
      fail("samples outside a data slot");
    end
  end

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_sent(input int limit);
    int t;
    t = 0;
    while (tx_q.size() > 0 && t < limit) begin
      @(posedge clk);
      t++;
    end
    if (tx_q.size() > 0) fail($sformatf("%0d beats not taken", tx_q.size()));
  endtask

  task automatic wait_slot_end();
    while (cyc <= rd_busy_until + 1) @(posedge clk);
  endtask

  // scenario
  int n_before;
  int last_accept;
  int slot_start;
  int hold_low;

  initial begin
    if ($test$plusargs("break")) brk = 1;

    // reset
    enable <= 1'b1;
    wait_cycles(5);
    if (s_ready !== 1'b0) fail("s_ready high in reset");
    rst_n <= 1'b1;

    // after reset: an ordinary header and a beat in the old marker form are discarded
    queue_block(hdr_plain(16'h0011, 1'b1), 1'b0, 1'b0);
    queue_block({15'd0, 1'b1, 16'h0022}, 1'b0, 1'b0);
    wait_sent(2000);
    wait_cycles(3);
    if (slot_ready !== 4'b0000) fail("a block landed before the segment-start marker");
    if (framing_pulses != 0) fail("framing error reported while discarding");

    // marker, then ordinary headers with segment flag 0 and 1
    queue_block(hdr_marker(16'h1234), 1'b1, 1'b1);
    wait_sent(2000);
    wait_cycles(3);
    if (slot_ready !== 4'b0001) fail($sformatf("after the marker block slot_ready %b", slot_ready));
    queue_block(hdr_plain(16'hfffb, 1'b0), 1'b1, 1'b0);
    wait_cycles(200);
    if (tx_q.size() != 1) fail($sformatf("rule 3: %0d beats left, want the last one held", tx_q.size()));
    data_slot(2'd0);
    wait_slot_end();
    wait_cycles(3);
    if (tx_q.size() != 0) fail("last beat still held after the data slot ended");
    if (slot_ready !== 4'b0010) fail($sformatf("slot_ready %b, want 0010", slot_ready));
    queue_block(hdr_plain(16'h7fff, 1'b1), 1'b1, 1'b1);
    data_slot(2'd1);
    wait_slot_end();
    wait_sent(1000);
    data_slot(2'd2);
    wait_slot_end();

    // a segment-start marker while framed is an ordinary block start, not an error
    queue_block(hdr_marker(16'h4321), 1'b1, 1'b1);
    wait_sent(1000);
    data_slot(2'd3);
    wait_slot_end();
    if (framing_pulses != 0) fail("marker while framed reported as a framing error");

    // framing error: counted once, block dropped, beats discarded until the marker
    queue_block(32'h0002_0005, 1'b0, 1'b0);
    queue_block({15'd0, 1'b1, 16'h0033}, 1'b0, 1'b0);
    queue_block(hdr_marker(16'h8000), 1'b1, 1'b1);
    wait_sent(2000);
    wait_cycles(3);
    if (framing_pulses != 1) fail($sformatf("%0d framing errors reported, want 1", framing_pulses));
    if (slot_ready !== 4'b0001) fail($sformatf("after resync slot_ready %b, want 0001", slot_ready));

    // saturated input, where the next block's last beat waits for slot 0's data slot
    queue_block(hdr_plain(16'h0100, 1'b0), 1'b1, 1'b0);
    queue_block(hdr_plain(16'h0101, 1'b0), 1'b1, 1'b0);
    wait_cycles(400);
    n_before = accept_cycle.size();
    data_slot(2'd0);
    slot_start = rd_s;
    wait_slot_end();
    wait_cycles(200);
    last_accept = accept_cycle[n_before];
    if (last_accept != slot_start + 256)
      fail($sformatf("held last beat taken %0d cycles after the data slot start, want 256",
                     last_accept - slot_start));
    if (tx_q.size() != 1) fail($sformatf("rule 3 on the second block: %0d beats left, want 1", tx_q.size()));
    data_slot(2'd1);
    wait_slot_end();
    wait_sent(100);
    data_slot(2'd2);
    wait_slot_end();

    // with ctrl enable low no beat is taken, and the block resumes where it stopped
    queue_block(hdr_plain(16'h0200, 1'b0), 1'b1, 1'b0);
    wait_cycles(40);
    enable <= 1'b0;
    wait_cycles(2);
    n_before = accept_cycle.size();
    wait_cycles(50);
    if (accept_cycle.size() != n_before) fail("beats taken while disabled");
    enable <= 1'b1;
    wait_sent(1000);
    data_slot(2'd3);
    wait_slot_end();

    // hold_last: with the buffer empty, only the last beat waits, and it is taken in the cycle
    // after the first cycle with hold_last low
    @(posedge clk);
    #0.1;
    hold_last = 1'b1;
    n_before = accept_cycle.size();
    queue_block(hdr_plain(16'h0250, 1'b0), 1'b1, 1'b0);
    wait_cycles(300);
    if (tx_q.size() != 1) fail($sformatf("hold_last: %0d beats left, want the last one held", tx_q.size()));
    if (accept_cycle.size() - n_before != 128) fail("hold_last: beats before the last one not all taken");
    else if (accept_cycle[n_before + 127] - accept_cycle[n_before] != 127)
      fail("hold_last: a beat before the last one waited");
    @(posedge clk);
    #0.1;
    hold_low = cyc;
    hold_last = 1'b0;
    wait_sent(20);
    if (accept_cycle[n_before + 128] != hold_low + 1)
      fail($sformatf("hold_last: last beat taken %0d cycles after hold_last fell, want 1",
                     accept_cycle[n_before + 128] - hold_low));
    data_slot(2'd0);
    wait_slot_end();

    // reset in mid-block: the rest of the block and the next ordinary block are discarded
    queue_block(hdr_plain(16'h0300, 1'b0), 1'b0, 1'b0);
    wait_cycles(60);
    rst_n <= 1'b0;
    wait_cycles(2);
    if (s_ready !== 1'b0) fail("s_ready high in reset");
    rst_n <= 1'b1;
    queue_block(hdr_plain(16'h0301, 1'b0), 1'b0, 1'b0);
    queue_block(hdr_marker(16'h0302), 1'b1, 1'b1);
    wait_sent(2000);
    wait_cycles(3);
    if (slot_ready !== 4'b0001) fail($sformatf("after reset slot_ready %b, want 0001", slot_ready));
    data_slot(2'd0);
    wait_slot_end();

    // reset in mid-read, once on a cycle that reads and once on one that does not
    for (int k = 0; k < 2; k++) begin
      rst_n <= 1'b0;
      wait_cycles(2);
      rst_n <= 1'b1;
      queue_block(hdr_marker(16'h0310 + 16'(k)), 1'b1, 1'b1);
      wait_sent(2000);
      wait_cycles(3);
      data_slot(2'd0);
      wait_cycles(100 + k);
      rst_n <= 1'b0;
      rd_busy_until = cyc;
      wait_cycles(2);
      rst_n <= 1'b1;
      wait_cycles(4);
    end

    if (exp_q.size() != 0) fail($sformatf("%0d blocks never read", exp_q.size()));
    if (errors == 0) begin
      $display("intake_tb PASS (%0d cycles, %0d stall cycles)", cyc, stall_cycles);
      $finish;
    end else begin
      $display("intake_tb FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

  initial begin
    #2ms;
    $display("intake_tb FAIL: watchdog");
    $fatal(1);
  end

endmodule
`default_nettype wire
