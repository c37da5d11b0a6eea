`timescale 1ns / 1ps
`default_nettype none
module soft_fifo_tb;

  localparam real LANE_HALF = 6.25;
  localparam real FEC_HALF = 5.5555;
  localparam real RESET_MIN_NS = 100.0;
  localparam int CAPACITY = 65;  // 64 words and the output register

  localparam string BENCH = "soft_fifo_tb";
  localparam string WORD = "SOFT_FIFO_TB";

  `include "common.svh"

  // clocks and resets

  logic clk_lane = 1'b0;
  logic clk_fec = 1'b0;
  logic rst_lane_pin = 1'b1;
  logic rst_fec_pin = 1'b1;
  wire rst_lane_n;
  wire rst_fec_n;
  real fec_phase;

  initial begin
    read_plusargs(32'h1234_5677);
    fec_phase = real'(rnd() % 11000) / 1000.0;
    fork
      forever #(LANE_HALF) clk_lane = ~clk_lane;
      begin
        #(fec_phase);
        forever #(FEC_HALF) clk_fec = ~clk_fec;
      end
    join_none
  end

  reset_sync u_rs_lane (
      .clk      (clk_lane),
      .rst_in_n (rst_lane_pin),
      .test_mode(1'b0),
      .rst_out_n(rst_lane_n)
  );

  reset_sync u_rs_fec (
      .clk      (clk_fec),
      .rst_in_n (rst_fec_pin),
      .test_mode(1'b0),
      .rst_out_n(rst_fec_n)
  );

  // device under test

  logic fifo_wr = 1'b0;
  logic [31:0] fifo_wdata = '0;
  wire [6:0] fifo_free;
  wire m_valid;
  logic m_ready = 1'b0;
  wire [31:0] m_data;

  soft_fifo dut (
      .clk_lane_root(clk_lane),
      .rst_lane_n   (rst_lane_n),
      .fifo_wr      (fifo_wr),
      .fifo_wdata   (fifo_wdata),
      .fifo_free    (fifo_free),
      .test_enable  (1'b0),
      .clk_fec_root (clk_fec),
      .rst_fec_n    (rst_fec_n),
      .m_valid      (m_valid),
      .m_ready      (m_ready),
      .m_data       (m_data)
  );

  // scoreboard

  logic [31:0] expect_word[$];
  bit expect_lossable[$];
  int written;
  int received;
  int dead_words;
  bit window_open;

  function automatic logic [31:0] word_of(input int unsigned n);
    return n * 32'h9E37_79B1 + 32'h0F0F_1234;
  endfunction

  always @(negedge rst_fec_pin) begin
    expect_word.delete();
    expect_lossable.delete();
    window_open = 1'b1;
  end

  always @(negedge rst_lane_pin) begin
    foreach (expect_lossable[i]) expect_lossable[i] = 1'b1;
    window_open = 1'b1;
  end

  // writer

  bit writer_on = 1'b0;
  int wr_pct = 50;
  bit force_write = 1'b0;
  int unsigned seq = 0;
  int fec_low_edges = 0;
  int lane_edges = 0;
  int fec_edges = 0;

  always @(posedge clk_lane) begin
    bit go;

    // reset window: closes at the first fifo_free above 0 once both sides are out of reset
    if (window_open && rst_lane_n && rst_fec_n && fifo_free != 0) begin
      window_open = 1'b0;
    end

    if (!rst_fec_n) begin
      fec_low_edges++;
    end else begin
      fec_low_edges = 0;
    end
    // the simulator applies a reset that is low from the start at the first edge, so the
    // checks start at the second
    if (lane_edges > 0) begin
      if (fifo_free > 7'd64) fail($sformatf("fifo_free %0d above 64", fifo_free));
      if (!rst_lane_n && fifo_free != 0) fail("fifo_free not 0 in clk_lane reset");
      if (fec_low_edges >= 5 && fifo_free != 0) fail("fifo_free not 0 in clk_fec reset");
    end
    lane_edges++;

    go = 1'b0;
    if (rst_lane_n && writer_on && (int'(fifo_free) - int'(fifo_wr)) >= 1 && (rnd() % 100) < wr_pct) begin
      go = 1'b1;
    end

    if (force_write) begin
      // a write into a full FIFO: it must be dropped, so it is not expected
      force_write = 1'b0;
      fifo_wr <= 1'b1;
      fifo_wdata <= 32'hDEAD_0001;
    end else begin
      fifo_wr <= go;
      if (go) begin
        fifo_wdata <= word_of(seq);
        if (window_open) begin
          dead_words++;
        end else begin
          expect_word.push_back(word_of(seq));
          expect_lossable.push_back(1'b0);
        end
        seq++;
        written++;
      end
    end
  end

  // reader

  int rd_pct = 50;
  bit hold_check = 1'b0;
  logic [31:0] hold_data;
  bit fec_reset_fell = 1'b0;

  always @(negedge rst_fec_n) fec_reset_fell = 1'b1;

  task automatic take_word(input logic [31:0] w);
    while (expect_word.size() > 0 && expect_word[0] !== w) begin
      if (!expect_lossable[0]) begin
        fail($sformatf("word %08h lost (next received %08h)", expect_word[0], w));
      end
      void'(expect_word.pop_front());
      void'(expect_lossable.pop_front());
    end
    if (expect_word.size() == 0) begin
      fail($sformatf("word %08h not expected: phantom or replay", w));
    end else begin
      void'(expect_word.pop_front());
      void'(expect_lossable.pop_front());
      received++;
    end
  endtask

  always @(posedge clk_fec) begin
    if (fec_edges++ == 0) begin
      // reset not yet applied by the simulator
    end else if (!rst_fec_n) begin
      if (m_valid !== 1'b0) fail("m_valid high in clk_fec reset");
      hold_check = 1'b0;
    end else begin
      if (hold_check && !fec_reset_fell) begin
        if (m_valid !== 1'b1) fail("m_valid fell without m_ready");
        else if (m_data !== hold_data) fail("m_data changed without m_ready");
      end
      fec_reset_fell = 1'b0;
      if (m_valid === 1'bx) fail("m_valid unknown");
      if (m_valid && m_ready) take_word(m_data);
      hold_check = m_valid && !m_ready;
      hold_data = m_data;
    end
    m_ready <= (rnd() % 100) < rd_pct;
  end

  // sequences

  task automatic lane_cycles(input int n);
    repeat (n) @(posedge clk_lane);
  endtask

  task automatic drain();
    int quiet;
    writer_on = 1'b0;
    rd_pct = 100;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk_fec);
      quiet = m_valid ? 0 : quiet + 1;
    end
  endtask

  task automatic traffic(input int words);
    int target;
    target = written + words;
    writer_on = 1'b1;
    while (written < target) begin
      wr_pct = 10 + int'(rnd() % 91);
      rd_pct = (rnd() % 4 == 0) ? 0 : 10 + int'(rnd() % 91);
      lane_cycles(20 + int'(rnd() % 200));
    end
  endtask

  task automatic pulse_reset(input int kind, input real length_ns);
    // kind 0: clk_lane side, 1: clk_fec side, 2: both
    #(real'(rnd() % 1000) / 100.0);
    if (kind != 1) rst_lane_pin = 1'b0;
    if (kind != 0) rst_fec_pin = 1'b0;
    if (verbose != 0) $display("%t: reset kind %0d for %0.1f ns", $realtime, kind, length_ns);
    #(length_ns);
    rst_lane_pin = 1'b1;
    rst_fec_pin = 1'b1;
  endtask

  task automatic full_test();
    int start_count;
    int in_fifo;
    drain();
    rd_pct = 0;
    lane_cycles(20);
    start_count = written;
    writer_on = 1'b1;
    wr_pct = 100;
    begin
      int zero_run;
      zero_run = 0;
      while (zero_run < 40) begin
        @(posedge clk_lane);
        zero_run = (fifo_free == 0 && !fifo_wr) ? zero_run + 1 : 0;
      end
    end
    writer_on = 1'b0;
    in_fifo = written - start_count;
    if (in_fifo != CAPACITY + break_expect) begin
      fail($sformatf("full FIFO took %0d words, expected %0d", in_fifo, CAPACITY + break_expect));
    end
    if (!m_valid) fail("m_valid low with the FIFO full");
    force_write = 1'b1;
    lane_cycles(10);
    drain();
    lane_cycles(100);
    if (m_valid) fail("m_valid high with the FIFO empty");
    if (fifo_free != 7'd64) fail($sformatf("fifo_free %0d with the FIFO empty", fifo_free));
    if (expect_word.size() != 0) fail("words left after draining the full FIFO");
    $display("full test: %0d words in a full FIFO, overflow word dropped, empty again", in_fifo);
  endtask

  // one word into the empty FIFO: m_valid 4 to 5 clk_fec periods after its clk_lane edge
  task automatic latency_test();
    realtime written_at;
    realtime latency;
    drain();
    lane_cycles(20);
    wr_pct = 100;
    writer_on = 1'b1;
    @(posedge clk_lane iff fifo_wr);
    written_at = $realtime;
    writer_on = 1'b0;
    wait (m_valid);
    latency = $realtime - written_at;
    if (latency < 4.0 * 2.0 * FEC_HALF || latency > 5.0 * 2.0 * FEC_HALF + 0.01) begin
      fail($sformatf("m_valid %0.1f ns after the write, outside 4 to 5 clk_fec periods", latency));
    end
    $display("latency: m_valid %0.1f ns after the clk_lane edge that wrote the word", latency);
    drain();
  endtask

  initial begin : main
    errors = 0;
    written = 0;
    received = 0;
    dead_words = 0;
    window_open = 1'b0;
    // a falling edge, so that the reset acts on a random start state at once
    #1;
    rst_lane_pin = 1'b0;
    rst_fec_pin = 1'b0;
    #(RESET_MIN_NS * 2.0);
    rst_lane_pin = 1'b1;
    rst_fec_pin = 1'b1;
    lane_cycles(10);
    if (m_valid !== 1'b0) fail("m_valid after reset");
    if (fifo_free != 7'd64) fail($sformatf("fifo_free %0d after reset", fifo_free));

    // random traffic with stalls
    traffic(4000);
    drain();
    if (expect_word.size() != 0) fail("words left after random traffic");
    $display("random traffic: %0d words written, %0d received", written, received);

    full_test();
    latency_test();

    // resets of each side alone, and both, in mid-traffic
    for (int k = 0; k < 24; k++) begin
      real length;
      writer_on = 1'b1;
      wr_pct = 20 + int'(rnd() % 81);
      rd_pct = 10 + int'(rnd() % 91);
      lane_cycles(30 + int'(rnd() % 300));
      length = (k % 2 == 0) ? RESET_MIN_NS : RESET_MIN_NS + real'(rnd() % 30000) / 100.0;
      pulse_reset(k % 3, length);
      traffic(100 + int'(rnd() % 200));
    end
    drain();
    foreach (expect_lossable[i]) begin
      if (!expect_lossable[i]) fail($sformatf("word %08h never delivered", expect_word[i]));
    end
    $display("resets: 24 in mid-traffic, %0d words written, %0d received, %0d dropped as specified",
             written, received, dead_words);

    full_test();

    report();
  end

  initial watchdog(20_000_000);

endmodule
`default_nettype wire
