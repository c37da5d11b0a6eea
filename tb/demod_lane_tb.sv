`timescale 1ns/1ps
`default_nettype none
module demod_lane_tb;

  // formats and limits of the specification
  localparam int BEATS = 129;                  // header and 128 sample beats a block
  localparam int SOFT = 48;                    // soft beats a block
  localparam int SLOT = 256;                   // lane cycles a slot
  localparam real FEC_NS = 11.111;
  localparam real PCLK_NS = 40.0;
  localparam real SCAN_NS = 50.0;              // scan_clk, 20 MHz

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_LLR = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_BLOCKS = 12'h010;
  localparam logic [11:0] REG_COEF = 12'h400;

  // values and offsets the bench takes from the specification
  logic [31:0] id_value;                       // read at the first bring-up; constant after
  localparam int RELEASE_OFFSET = 0;           // s_ready rises this many cycles after D_n + 256
  // A slot's position 0 leaves the intake 4 cycles after the slot starts and the forward
  // transform 269 cycles later; u_coef port 1 reads a bin in that cycle, and the update writes
  // it back 7 cycles after its read.
  localparam int COEF_READ_OFFSET = 4 + 269;                 // first coefficient read of a data slot
  localparam int COEF_WRITE_OFFSET = 4 + 269 + 255 + 7;      // last coefficient write of an error slot
  localparam real RST_N_MIN_NS = 200.0;
  localparam real PRESETN_MIN_NS = 80.0;
  // A block completed at an idle lane starts its data slot 2 cycles later, and its first soft
  // word enters the FIFO at D + 827 (OQPSK). The word is at m_valid 4 to 5 clk_fec periods after
  // its write, and taken one period later with m_ready high.
  localparam int IDLE_TO_DATA_SLOT = 2;
  localparam int DATA_SLOT_TO_FIRST_SOFT = 827;
  localparam real TAKEN_MIN_NS = 5.0 * FEC_NS;
  localparam real TAKEN_MAX_NS = 6.0 * FEC_NS;
  // APB transfer lengths in pclk cycles, from the start of the setup phase to the end of the
  // cycle with PREADY (Registers, APB transfer)
  localparam int REG_CYCLES = 8;               // register access, refused address or write
  localparam int COEF_IDLE_MIN = 9;            // coefficient access with no block in flight
  localparam int COEF_IDLE_MAX = 11;
  localparam int REFUSED_CYCLES = 2;           // lane half in reset
  localparam int PRESETN_READY_EDGES = 11;     // PREADY of a waiting transfer, in edges after
                                               // the first edge that sees presetn high
  localparam int WATCHDOG_CYCLES = 120000;     // lane cycles, 1.5 ms at 12.5 ns

  // bench sizes
  localparam int IN_MAX = 16384;
  localparam int EXP_MAX = 4096;
  localparam int BLK_MAX = 96;
  localparam int CFG_MAX = 1024;

  // run description words written by the generator
  localparam logic [31:0] CFG_MAGIC = 32'hBE4C_0001;
  localparam int C_MAGIC = 0;
  localparam int C_NIN = 1;
  localparam int C_NPHASE = 2;
  localparam int C_RUN = 8;                    // 8..31: words of the run's own
  localparam int C_PHASE = 32;                 // per phase: beats, blocks, first and end input
  localparam int C_PSTRIDE = 8;                // beat, mode, adapt, mu, LLR scale

  // ports

  logic        pin_clk_lane;
  logic        pin_clk_fec;
  logic        pin_pclk;
  logic        scan_clk;
  logic        rst_n;
  logic        presetn;
  logic        s_valid;
  wire         s_ready;
  logic [31:0] s_data;
  wire         m_valid;
  logic        m_ready;
  wire  [31:0] m_data;
  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  demod_lane dut (
      .clk_lane (pin_clk_lane),
      .rst_n    (rst_n),
      .s_valid  (s_valid),
      .s_ready  (s_ready),
      .s_data   (s_data),
      .m_valid  (m_valid),
      .m_ready  (m_ready),
      .m_data   (m_data),
      .clk_fec  (pin_clk_fec),
      .paddr    (paddr),
      .psel     (psel),
      .penable  (penable),
      .pwrite   (pwrite),
      .pwdata   (pwdata),
      .prdata   (prdata),
      .pready   (pready),
      .pslverr  (pslverr),
      .presetn  (presetn),
      .pclk     (pin_pclk),
      .test_mode(test_mode),
      .scan_en  (scan_en),
      .scan_clk (scan_clk),
      .scan_in  (scan_in),
      .scan_out (scan_out)
  );

  // run state

  string       test_name;
  string       case_dir;
  real         lane_ns;
  int          errors;
  bit          finished;
  bit          judging;                   // outputs are judged once a reset has acted
  int          error_limit;               // +error_limit=N, 8 by default
  bit          verbose;                   // +verbose: per-block timing
  logic [31:0] cfg [CFG_MAX];
  logic [31:0] coef_seed [256];
  bit          sweep_err;                 // outcome of an access left running in a fork
  bit          sweep_aborted;

  // clocks: clk_lane from +period_ns, the others at their own periods, all unrelated. The run
  // test_mode sets test_mode from time 0, before any clock edge, and runs scan_clk: every domain
  // then runs on scan_clk, and so does the bench. The functional clocks keep running unused.

  function automatic bit scan_test();
    return $test$plusargs("test=test_mode");
  endfunction

  bit          scan_run = scan_test();     // the run in test mode, known before time 0
  real         pin_lane_ns;
  real         pclk_ns;                    // the period of the clock the APB half runs on

  function automatic real lane_period();
    real period;
    if (scan_test()) return SCAN_NS;
    if (!$value$plusargs("period_ns=%f", period)) period = 12.5;
    return period;
  endfunction

  wire clk_lane = scan_run ? scan_clk : pin_clk_lane;
  wire clk_fec = scan_run ? scan_clk : pin_clk_fec;
  wire pclk = scan_run ? scan_clk : pin_pclk;

  initial begin
    lane_ns = lane_period();
    pclk_ns = scan_run ? SCAN_NS : PCLK_NS;
    test_mode = scan_run;
    scan_en = 1'b0;
    scan_in = 16'h0;
    scan_clk = 1'b0;
    if (scan_run) begin
      #0.9;
      forever #(SCAN_NS / 2.0) scan_clk = ~scan_clk;
    end
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", pin_lane_ns)) pin_lane_ns = 12.5;
    pin_clk_lane = 1'b0;
    forever #(pin_lane_ns / 2.0) pin_clk_lane = ~pin_clk_lane;
  end

  initial begin
    pin_clk_fec = 1'b0;
    #1.7;
    forever #(FEC_NS / 2.0) pin_clk_fec = ~pin_clk_fec;
  end

  initial begin
    pin_pclk = 1'b0;
    #3.1;
    forever #(PCLK_NS / 2.0) pin_pclk = ~pin_pclk;
  end

  // verdict

  task automatic finish_pass();
    if (finished) return;
    if (errors != 0) begin
      finish_fail($sformatf("%0d error(s)", errors));
      return;
    end
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic finish_fail(input string why);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL: %s: %s", test_name, why);
      $finish;
    end
  endtask

  task automatic error(input string what);
    if (finished) return;
    errors++;
    $display("ERROR %.1f ns: %s", $realtime, what);
    if (errors >= error_limit) begin
      finish_fail($sformatf("%0d errors, the last: %s", errors, what));
    end
  endtask

  task automatic note(input string what);
    $display("%.1f ns: %s", $realtime, what);
  endtask

  // cycles of clk_lane between two times
  function automatic real cycles(input real from_t, input real to_t);
    return (to_t - from_t) / lane_ns;
  endfunction

  // sample input driver

  localparam int PACE_SATURATED = 0;
  localparam int PACE_BURSTY = 1;         // in_param: percent of cycles left idle between beats
  localparam int PACE_PACED = 2;          // in_param: lane cycles per block

  logic [31:0] in_mem [IN_MAX];
  real         in_acc_t [IN_MAX];         // edge at which each beat was taken
  real         in_off_t [IN_MAX];         // first edge at which it was offered
  int          in_n;
  int          in_idx;                    // next beat to offer
  int          in_stop;                   // offer only beats below this index
  bit          in_run;
  int          in_kind;
  int          in_param;
  real         in_t0;                     // paced: time of the first block's header
  int          in_t0_block;
  bit          in_blocked;                // the lane must take no beat now
  bit          in_offered;
  bit          in_withdraw;               // withdraw a beat that was not taken
  int          in_last_offer;
  logic [31:0] in_rng;

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  function automatic bit in_may_offer(input int index);
    case (in_kind)
      PACE_BURSTY: return (in_rng % 100) >= in_param;
      PACE_PACED: return $realtime >= in_t0 + real'(index / BEATS - in_t0_block) * real'(in_param) * lane_ns - 0.001
                         || (index % BEATS) != 0;
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge clk_lane) begin
    in_rng = xorshift(in_rng);
    if (s_valid && s_ready && judging) begin
      if (in_blocked || !rst_n) begin
        error($sformatf("input beat %0d taken while the lane is in reset or disabled", in_idx));
      end
      in_acc_t[in_idx] = $realtime;
      in_idx = in_idx + 1;
      in_offered = 1'b0;
    end
    if (!in_run) begin
      s_valid <= 1'b0;
      s_data <= in_rng;
      in_offered = 1'b0;
    end else if (!in_offered) begin
      if (in_idx < in_stop && in_idx < in_n && in_may_offer(in_idx)) begin
        s_valid <= 1'b1;
        s_data <= in_mem[in_idx];
        if (in_idx != in_last_offer) in_off_t[in_idx] = $realtime + lane_ns;
        in_last_offer = in_idx;
        in_offered = 1'b1;
      end else begin
        s_valid <= 1'b0;
        s_data <= in_rng;
      end
    end else if (in_withdraw) begin
      // not taken: withdrawn for a cycle with other data in its place, then offered again
      s_valid <= 1'b0;
      s_data <= in_rng;
      in_offered = 1'b0;
    end
  end

  // soft output monitor

  localparam int READY_DRAIN = 0;
  localparam int READY_RANDOM = 1;        // out_param: percent of cycles with m_ready low

  logic [31:0] exp_mem [EXP_MAX];
  int          blk_last [BLK_MAX];        // input index of the last beat of each expected block
  int          exp_n;
  int          out_idx;
  bit          out_open;
  int          out_kind;
  int          out_param;
  bit          out_hold;
  int          out_release;               // take this many beats even while holding
  bit          out_after_reset;
  real         out_first_t [BLK_MAX];
  logic [31:0] out_rng;
  logic        m_valid_q;
  logic        fec_rst_q;                 // rst_n at the previous edge of each clock
  logic        lane_rst_q;
  logic        m_ready_q;
  logic [31:0] m_data_q;
  int          mismatches;
  int          blk_mismatches [BLK_MAX];

  function automatic string llr_text(input logic [14:0] sym);
    return $sformatf("(%0d %0d %0d)", $signed(sym[4:0]), $signed(sym[9:5]), $signed(sym[14:10]));
  endfunction

  task automatic check_soft(input logic [31:0] got);
    logic [31:0] want;
    if (!out_open) begin
      error($sformatf("soft beat %h with no stream expected", got));
    end else if (out_idx >= exp_n) begin
      error($sformatf("soft beat %h beyond the %0d expected", got, exp_n));
    end else begin
      want = exp_mem[out_idx];
      if (got !== want) begin
        mismatches++;
        blk_mismatches[out_idx / SOFT]++;
        if (mismatches <= 8) error($sformatf("block %0d beat %0d: got %h %s %s first=%0d 8psk=%0d, want %h %s %s first=%0d 8psk=%0d",
                        out_idx / SOFT, out_idx % SOFT, got, llr_text(got[14:0]), llr_text(got[29:15]), got[31], got[30],
                        want, llr_text(want[14:0]), llr_text(want[29:15]), want[31], want[30]));
      end
      if (out_idx % SOFT == 0) begin
        out_first_t[out_idx / SOFT] = $realtime;
      end
      out_idx++;
    end
  endtask

  always @(posedge clk_fec) begin
    out_rng = xorshift(out_rng);
    if (m_valid && m_ready && judging) begin
      check_soft(m_data);
      if (out_release > 0) out_release--;
    end
    if (!rst_n && !fec_rst_q && m_valid && judging) begin
      error("m_valid high while rst_n is low");
    end
    fec_rst_q = rst_n;
    // an offered beat stands until taken, unless a reset came in between
    if (judging && m_valid_q && !m_ready_q && !out_after_reset && rst_n && (!m_valid || m_data !== m_data_q)) begin
      error($sformatf("soft beat %h withdrawn or changed to %h before it was taken", m_data_q, m_data));
    end
    out_after_reset = !rst_n;
    m_valid_q <= m_valid;
    m_ready_q <= m_ready;
    m_data_q <= m_data;
    if (out_release > 0) begin
      m_ready <= 1'b1;
    end else if (out_hold) begin
      m_ready <= 1'b0;
    end else if (out_kind == READY_RANDOM) begin
      m_ready <= (out_rng % 100) >= out_param;
    end else begin
      m_ready <= 1'b1;
    end
  end

  // steady checks: scan_out is constant in func, and no port takes a transfer in reset

  always @(posedge clk_lane) begin
    if (judging && !scan_run && scan_out !== 16'h0) begin
      error($sformatf("scan_out %h in func mode", scan_out));
    end
    if (!rst_n && !lane_rst_q && s_ready && judging) begin
      error("s_ready high while rst_n is low");
    end
    lane_rst_q = rst_n;
  end

  // the APB outputs: all 0 while presetn is low, and PSLVERR and PRDATA 0 outside PREADY's cycle
  always @(posedge pclk) begin
    if (judging && !presetn && (pready || pslverr || prdata != 32'h0)) begin
      error($sformatf("PREADY %0d, PSLVERR %0d, PRDATA %h while presetn is low", pready, pslverr, prdata));
    end
    if (judging && presetn && !pready && (pslverr || prdata != 32'h0)) begin
      error($sformatf("PSLVERR %0d, PRDATA %h without PREADY", pslverr, prdata));
    end
  end

  // APB master

  localparam int APB_WAIT_MAX = 400;      // pclk cycles before an access counts as hung

  bit apb_busy;
  int apb_waits;                          // wait states of the last access
  int apb_cycles;                         // its length: setup, access and wait cycles
  real apb_setup_t;                       // edge at which the last access's setup phase was seen
  real apb_done_t;                        // edge at which it completed
  real apb_start_t;                       // start of its setup phase
  real reset_edge_t;                      // last edge of rst_n or presetn
  real presetn_high_t;                    // first pclk edge that saw presetn high after it rose
  bit  presetn_high_seen;
  bit  apb_exact;                         // hold every steady register access to REG_CYCLES

  always @(negedge rst_n or posedge rst_n or negedge presetn or posedge presetn) begin
    reset_edge_t = $realtime;
    if (!presetn) presetn_high_seen = 1'b0;
  end

  always @(posedge pclk) begin
    if (presetn && !presetn_high_seen) begin
      presetn_high_seen = 1'b1;
      presetn_high_t = $realtime;
    end
  end

  // Register accesses take REG_CYCLES once the resets have been high for 12 pclk cycles, which
  // covers the crossing's settling after either reset; the first accesses after a reset and
  // the accesses refused in reset are held to their own lengths where a run makes them.
  task automatic check_apb_length(input bit write, input logic [11:0] addr, input bit aborted);
    string kind;
    if (!apb_exact || scan_run || aborted) return;
    if (apb_start_t < reset_edge_t + 12.0 * pclk_ns || !rst_n || !presetn) return;
    if (addr >= REG_COEF && addr < 12'h800) return;
    kind = write ? "write" : "read";
    if (apb_cycles != REG_CYCLES) begin
      error($sformatf("APB %s of register %h took %0d pclk cycles, not %0d", kind, addr, apb_cycles, REG_CYCLES));
    end
  endtask

  // The first transfer after presetn: a transfer that waits from the first cycles after the
  // reset ends with PREADY at a fixed edge counted from the first edge that sees presetn high.
  task automatic check_after_presetn(input string what);
    real edges;
    edges = (apb_done_t - presetn_high_t) / pclk_ns;
    if (!presetn_high_seen || edges < real'(PRESETN_READY_EDGES) - 0.01 || edges > real'(PRESETN_READY_EDGES) + 0.01) begin
      error($sformatf("%s: PREADY came %.2f pclk edges after the first edge with presetn high, not %0d",
                      what, edges, PRESETN_READY_EDGES));
    end
  endtask

  // A transfer whose setup phase is seen at one of the first two pclk edges after rst_n rises
  // is refused at once: PSLVERR in its first access cycle.
  task automatic check_refused(input bit err, input string what);
    if (!err || apb_cycles != REFUSED_CYCLES) begin
      error($sformatf("%s: PSLVERR %0d after %0d pclk cycles, want PSLVERR after %0d", what, err,
                      apb_cycles, REFUSED_CYCLES));
    end
  endtask

  // One access. aborted: presetn fell before PREADY, and the master dropped the access as a
  // bridge in reset does.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err, output bit aborted);
    if (apb_busy) begin
      finish_fail("bench: two APB accesses at once");
    end
    apb_busy = 1'b1;
    aborted = 1'b0;
    rdata = 32'h0;
    err = 1'b0;
    @(posedge pclk);
    // a master in reset starts nothing, and drops its access at any edge that sees presetn low
    aborted = !presetn;
    psel <= !aborted;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= addr;
    pwdata <= write ? wdata : 32'h0;
    apb_start_t = $realtime;
    apb_setup_t = $realtime + pclk_ns;
    if (!aborted) begin
      @(posedge pclk);
      aborted = !presetn;
    end
    penable <= !aborted;
    apb_waits = 0;
    while (!aborted) begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (pready) begin
        break;
      end
      apb_waits++;
      if (apb_waits > APB_WAIT_MAX) begin
        finish_fail($sformatf("APB %s of %h: no PREADY after %0d pclk cycles", write ? "write" : "read", addr, apb_waits));
      end
    end
    rdata = prdata;
    err = pslverr;
    apb_done_t = $realtime;
    apb_cycles = apb_waits + 2;
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
    apb_busy = 1'b0;
    check_apb_length(write, addr, aborted);
  endtask

  // access right away, with the setup phase in the current pclk cycle (the edge just passed)
  task automatic apb_access_now(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit err, output bit aborted);
    apb_busy = 1'b1;
    aborted = 1'b0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = write ? wdata : 32'h0;
    apb_start_t = $realtime;
    @(posedge pclk);
    apb_setup_t = $realtime;
    aborted = !presetn;
    penable <= !aborted;
    apb_waits = 0;
    while (!aborted) begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (pready) begin
        break;
      end
      apb_waits++;
      if (apb_waits > APB_WAIT_MAX) begin
        finish_fail($sformatf("APB access of %h: no PREADY after %0d pclk cycles", addr, apb_waits));
      end
    end
    rdata = prdata;
    err = pslverr;
    apb_done_t = $realtime;
    apb_cycles = apb_waits + 2;
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
    apb_busy = 1'b0;
    check_apb_length(write, addr, aborted);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    bit aborted;
    apb_access(1'b1, addr, data, rdata, err, aborted);
    if (err || aborted) begin
      error($sformatf("APB write %h <- %h: %s", addr, data, aborted ? "aborted" : "PSLVERR"));
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit err;
    bit aborted;
    apb_access(1'b0, addr, 32'h0, data, err, aborted);
    if (err || aborted) begin
      error($sformatf("APB read %h: %s", addr, aborted ? "aborted" : "PSLVERR"));
    end
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask, input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (want & mask)) begin
      error($sformatf("%s: register %h reads %h, want %h (mask %h)", what, addr, data, want, mask));
    end
  endtask

  // registers

  // CTRL fields as in the Registers section: enable, mode, adapt, mu
  function automatic logic [31:0] ctrl_word(input bit enable, input bit mode, input bit adapt, input logic [4:0] mu);
    logic [31:0] word;
    word = 32'h0;
    word[0] = enable;
    word[1] = mode;
    word[2] = adapt;
    word[7:3] = mu;
    return word;
  endfunction

  localparam logic [31:0] CTRL_RESET = 32'h28;          // mu 5, all else 0 (Registers, register map, at IQ_W 9)
  localparam logic [31:0] CTRL_MASK = 32'h0000_00FF;
  localparam logic [31:0] LLR_RESET = 32'd8;             // the reset value at IQ_W 9 (algorithm, constants)
  localparam logic [31:0] LLR_MASK = 32'h0000_00FF;
  localparam logic [31:0] FRAMING_MASK = 32'h0000_FFFF;

  function automatic logic [11:0] coef_addr(input int k);
    return REG_COEF + 12'(k * 4);
  endfunction

  // With no block in flight a coefficient access is carried out at once.
  task automatic check_coef_idle_length(input int k);
    if (!scan_run && (apb_cycles < COEF_IDLE_MIN || apb_cycles > COEF_IDLE_MAX)) begin
      error($sformatf("coefficient %0d with no block in flight: %0d pclk cycles, not %0d to %0d", k,
                      apb_cycles, COEF_IDLE_MIN, COEF_IDLE_MAX));
    end
  endtask

  // coefficients written with no block in flight (the lane disabled, or drained)
  task automatic write_coefficients(input logic [31:0] words [256]);
    for (int k = 0; k < 256; k++) begin
      apb_write(coef_addr(k), words[k]);
      check_coef_idle_length(k);
    end
  endtask

  task automatic seed_coefficients(input bit read_back);
    logic [31:0] data;
    write_coefficients(coef_seed);
    if (read_back) begin
      for (int k = 0; k < 256; k++) begin
        apb_read(coef_addr(k), data);
        check_coef_idle_length(k);
        if (data !== coef_seed[k]) begin
          error($sformatf("coefficient %0d reads %h, written %h", k, data, coef_seed[k]));
        end
      end
    end
  endtask

  task automatic configure(input bit mode, input bit adapt, input int mu, input int llr);
    apb_write(REG_LLR, 32'(llr));
    apb_write(REG_CTRL, ctrl_word(1'b1, mode, adapt, 5'(mu)));
  endtask

  // resets

  task automatic reset_both(input real length_ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    judging = 1'b1;
    #(length_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // run files

  task automatic load_folder(input string folder);
    case_dir = folder;
    for (int i = 0; i < CFG_MAX; i++) cfg[i] = 32'h0;
    $readmemh({case_dir, "/cfg.hex"}, cfg);
    if (cfg[C_MAGIC] !== CFG_MAGIC) begin
      finish_fail($sformatf("%s/cfg.hex is missing or of another format (first word %h)", case_dir, cfg[C_MAGIC]));
    end
    in_n = int'(cfg[C_NIN]);
    if (in_n > IN_MAX) finish_fail("bench: input longer than IN_MAX");
    for (int i = 0; i < IN_MAX; i++) in_mem[i] = 32'h0;
    if (in_n > 0) $readmemh({case_dir, "/in.hex"}, in_mem, 0, in_n - 1);
    for (int i = 0; i < 256; i++) coef_seed[i] = 32'h0;
    $readmemh({case_dir, "/coef.hex"}, coef_seed);
  endtask

  function automatic int phase_word(input int phase, input int word);
    return int'(cfg[C_PHASE + C_PSTRIDE * phase + word]);
  endfunction

  // expect the soft beats of one phase from now on
  task automatic open_phase(input int phase);
    int n_blocks;
    exp_n = phase_word(phase, 0);
    n_blocks = phase_word(phase, 1);
    if (exp_n > EXP_MAX || n_blocks > BLK_MAX || exp_n != n_blocks * SOFT) begin
      finish_fail($sformatf("bench: phase %0d of %0d beats in %0d blocks does not fit", phase, exp_n, n_blocks));
    end
    for (int i = 0; i < EXP_MAX; i++) exp_mem[i] = 32'h0;
    for (int i = 0; i < BLK_MAX; i++) begin
      blk_last[i] = 0;
      out_first_t[i] = 0.0;
      blk_mismatches[i] = 0;
    end
    if (exp_n > 0) begin
      $readmemh($sformatf("%s/exp%0d.hex", case_dir, phase), exp_mem, 0, exp_n - 1);
      $readmemh($sformatf("%s/blk%0d.hex", case_dir, phase), blk_last, 0, n_blocks - 1);
    end
    out_idx = 0;
    mismatches = 0;
    out_open = 1'b1;
    note($sformatf("phase %0d: expecting %0d soft beats in %0d blocks", phase, exp_n, n_blocks));
  endtask

  // waits with their own time limits

  task automatic wait_lane(input int n);
    repeat (n) @(posedge clk_lane);
  endtask

  task automatic wait_soft(input int n, input int limit_cycles, input string what);
    int waited;
    waited = 0;
    while (out_idx < n) begin
      @(posedge clk_lane);
      waited++;
      if (waited > limit_cycles) begin
        finish_fail($sformatf("%s: %0d of %0d soft beats after %0d cycles", what, out_idx, n, waited));
      end
    end
  endtask

  task automatic wait_taken(input int n, input int limit_cycles, input string what);
    int waited;
    waited = 0;
    while (in_idx < n) begin
      @(posedge clk_lane);
      waited++;
      if (waited > limit_cycles) begin
        finish_fail($sformatf("%s: %0d of %0d input beats taken after %0d cycles", what, in_idx, n, waited));
      end
    end
  endtask

  task automatic report_mismatches(input string what);
    string list;
    if (mismatches == 0) return;
    list = "";
    for (int b = 0; b < exp_n / SOFT; b++) begin
      if (blk_mismatches[b] != 0) list = {list, $sformatf(" %0d:%0d", b, blk_mismatches[b])};
    end
    error($sformatf("%s: %0d soft beats differ from the model (block:beats%s)", what, mismatches, list));
    mismatches = 0;
  endtask

  // A reset discards the blocks in flight: the beats out so far were checked as a prefix.
  task automatic close_phase(input string what);
    out_open = 1'b0;
    report_mismatches(what);
    note($sformatf("%s: %0d of %0d soft beats out; the rest were in flight and are discarded by the reset",
                   what, out_idx, exp_n));
  endtask

  // all expected beats in, then nothing more for a while
  task automatic finish_phase(input int limit_cycles, input string what);
    bit exact;
    wait_soft(exp_n, limit_cycles, what);
    wait_lane(2 * SLOT * 4);
    exact = mismatches == 0;
    report_mismatches(what);
    if (out_idx != exp_n) begin
      error($sformatf("%s: %0d soft beats, %0d expected", what, out_idx, exp_n));
    end
    if (exact && out_idx == exp_n) note($sformatf("%s: %0d soft beats, all as the model gives", what, exp_n));
  endtask

  // figures

  // mean cycles between the first soft beats of blocks first..last
  function automatic real block_interval(input int first, input int last);
    return cycles(out_first_t[first], out_first_t[last]) / real'(last - first);
  endfunction

  // worst cycles from a block's last taken input beat to its first soft beat at the port
  function automatic int worst_latency(input int first, input int last, output int worst_block);
    int worst;
    int lat;
    worst = 0;
    worst_block = first;
    for (int b = first; b <= last; b++) begin
      lat = int'($ceil(cycles(in_acc_t[blk_last[b]], out_first_t[b]) - 0.001));
      if (lat > worst) begin
        worst = lat;
        worst_block = b;
      end
    end
    return worst;
  endfunction

  // The data slot start D_n, seen at the ports: with the input saturated, block n+1's last beat
  // is held until data slot n has ended (rule 3). Zero where that beat was not held.
  function automatic real slot_start(input int n);
    int beat;
    beat = blk_last[n + 1];
    if (in_acc_t[beat] - in_off_t[beat] < 0.5 * lane_ns) return 0.0;
    return in_acc_t[beat] - real'(SLOT + RELEASE_OFFSET) * lane_ns;
  endfunction

  // Cycles from block n's last coefficient write to block n+3's first coefficient read. The
  // error slot E_n is the first odd slot at or after D_n + 768 with the credit granted: it is
  // D_n + 768 + 512 m, and m follows from the block's first soft beat, which leaves less than
  // 512 cycles after E_n.
  function automatic int update_lead(input int n, output bit known);
    real d_n;
    real d_n3;
    real e_n;
    int m;
    known = 1'b0;
    d_n = slot_start(n);
    d_n3 = slot_start(n + 3);
    if (d_n == 0.0 || d_n3 == 0.0) return 0;
    m = int'($floor(cycles(d_n + 3.0 * SLOT * lane_ns, out_first_t[n]) / (2.0 * SLOT)));
    if (m < 0) return 0;
    e_n = d_n + real'(3 * SLOT + 2 * SLOT * m) * lane_ns;
    known = 1'b1;
    return int'(cycles(e_n, d_n3)) + COEF_READ_OFFSET - COEF_WRITE_OFFSET;
  endfunction

  // Data slots fall on even slots of one grid: consecutive known starts differ by multiples of 512.
  task automatic check_slot_grid(input int first, input int last);
    real d_prev;
    real d;
    int prev;
    int off;
    d_prev = 0.0;
    prev = 0;
    for (int n = first; n <= last; n++) begin
      d = slot_start(n);
      if (d == 0.0) continue;
      if (d_prev != 0.0) begin
        off = int'(cycles(d_prev, d));
        if (off % (2 * SLOT) != 0) begin
          error($sformatf("data slot %0d starts %0d cycles after data slot %0d, not a multiple of 512", n, off, prev));
        end
      end
      d_prev = d;
      prev = n;
    end
  endtask

  task automatic print_figures(input int n_blocks, input bit interval, input bit latency, input bit lead);
    int worst_block;
    int lat;
    int least;
    int value;
    bit known;
    int counted;
    real mean;
    if (interval) begin
      if (n_blocks < 13) finish_fail("bench: the interval needs at least 13 blocks");
      mean = block_interval(0, n_blocks - 1);
      note($sformatf("block interval %.3f cycles, mean over %0d intervals", mean, n_blocks - 1));
      $display("FIGURE block_interval_cycles %0d", int'(mean));
    end
    if (verbose) begin
      for (int b = 0; b < n_blocks; b++) begin
        note($sformatf("block %0d: last beat taken at %.1f ns%s, first soft beat at %.1f ns, latency %.1f cycles, D %.1f ns",
                       b, in_acc_t[blk_last[b]], (in_acc_t[blk_last[b]] - in_off_t[blk_last[b]] > 0.5 * lane_ns) ? " (held)" : "",
                       out_first_t[b], cycles(in_acc_t[blk_last[b]], out_first_t[b]), b + 1 < n_blocks ? slot_start(b) : 0.0));
      end
    end
    if (latency) begin
      lat = worst_latency(0, n_blocks - 1, worst_block);
      note($sformatf("worst latency %0d cycles, block %0d", lat, worst_block));
      $display("FIGURE llr_latency_cycles %0d", lat);
    end
    if (lead) begin
      least = 1 << 30;
      counted = 0;
      for (int n = 0; n + 4 < n_blocks; n++) begin
        value = update_lead(n, known);
        if (known) begin
          counted++;
          if (value < least) least = value;
        end
      end
      if (counted == 0) begin
        error("no block's update lead could be derived at the ports");
      end else begin
        note($sformatf("least update lead %0d cycles over %0d blocks", least, counted));
        $display("FIGURE update_lead_cycles %0d", least);
      end
      check_slot_grid(0, n_blocks - 2);
    end
  endtask

  // bring-up shared by the runs: both resets, identity, seeding with the lane disabled

  task automatic bring_up(input bit read_back = 1'b0);
    #1.0;
    reset_both(scan_run ? 20.0 * lane_ns : RST_N_MIN_NS * 2.0);
    wait_lane(8);
    apb_read(REG_ID, id_value);
    if (!scan_run) check_after_presetn("first access after both resets");
    note($sformatf("identity %h", id_value));
    apb_expect(REG_CTRL, CTRL_RESET, CTRL_MASK, "CTRL after reset");
    seed_coefficients(read_back);
  endtask

  task automatic start_input(input int kind, input int param);
    in_kind = kind;
    in_param = param;
    in_t0 = $realtime + lane_ns;
    in_t0_block = in_idx / BEATS;
    in_stop = in_n;
    in_run = 1'b1;
  endtask

  // runs

  // the run's own words in cfg.hex, as model/vectors.py names them
  localparam int W_PAUSE_AT = C_RUN + 0;            // stalls
  localparam int W_PAUSE_CYCLES = C_RUN + 1;
  localparam int W_HOLD_AFTER_SOFT = C_RUN + 2;
  localparam int W_HOLD_CYCLES = C_RUN + 3;
  localparam int W_LAST_HOLD_CYCLES = C_RUN + 4;
  localparam int W_RESET_AFTER_SOFT = C_RUN + 0;    // reset_lane
  localparam int W_RESUME_LIMIT = C_RUN + 1;
  localparam int W_COEF_BIN = C_RUN + 0;            // reset_apb
  localparam int W_FRAMING_ERRORS = C_RUN + 0;      // framing
  localparam int W_BLOCKS_DONE = C_RUN + 1;
  localparam int W_FRAMING_ERRORS_END = C_RUN + 2;
  localparam int W_ACCESSES_1 = C_RUN + 0;          // coef_apb
  localparam int W_ACCESSES_2 = C_RUN + 1;
  localparam int W_CHANGE_AFTER = C_RUN + 0;        // mode_change
  localparam int W_NEW_MODE = C_RUN + 1;
  localparam int W_IDLE_MODE = C_RUN + 2;
  localparam int W_IDLE_AT = C_RUN + 3;
  localparam int W_SEGMENTS = C_RUN + 0;            // resets_min
  localparam int W_FIFO_POINTS = C_RUN + 1;
  localparam int W_PRESETN_BLOCKS = C_RUN + 2;
  localparam int W_FS_PAUSE_AT = C_RUN + 0;         // full_scale
  localparam int W_FS_BLOCKS = C_RUN + 1;
  localparam int W_TM_IDLE_AT = C_RUN + 0;          // test_mode
  localparam int W_TM_BLOCKS = C_RUN + 1;

  // phase words
  function automatic int p_first(input int p); return phase_word(p, 2); endfunction
  function automatic int p_end(input int p); return phase_word(p, 3); endfunction

  task automatic configure_phase(input int p);
    configure(phase_word(p, 4) != 0, phase_word(p, 5) != 0, phase_word(p, 6), phase_word(p, 7));
  endtask

  // input of phase p from its first beat, stopping at its end
  task automatic start_phase_input(input int p, input int kind, input int param);
    in_idx = p_first(p);
    in_offered = 1'b0;
    start_input(kind, param);
    in_stop = p_end(p);
  endtask

  // the lane drains and the last update lands
  task automatic drain(input int p, input string what);
    finish_phase(phase_word(p, 1) * 4 * SLOT + 16 * SLOT, what);
    wait_taken(p_end(p), 4 * SLOT, what);
  endtask

  // Every run that streams one configuration from a saturated input and drains the output.
  task automatic run_stream(input bit figures_interval, input bit figures_lead);
    int n_blocks;
    bring_up();
    configure_phase(0);
    open_phase(0);
    n_blocks = phase_word(0, 1);
    out_kind = READY_DRAIN;
    start_phase_input(0, PACE_SATURATED, 0);
    drain(0, "stream");
    apb_expect(REG_BLOCKS, 32'(n_blocks), 32'hFFFF_FFFF, "blocks done");
    print_figures(n_blocks, figures_interval, 1'b1, figures_lead);
    if (figures_interval) begin
      // the steady stretch, every engine busy: the window for power
      $display("FIGURE workload_from_ns %0d", int'(out_first_t[1]));
      $display("FIGURE workload_to_ns %0d", int'(out_first_t[n_blocks - 1]));
    end
  endtask

  // Bursty input and a stalled output, adaptation off: every beat exact whatever the timing.
  task automatic run_stalls();
    int last_idx;
    int stuck;
    bring_up();
    configure_phase(0);
    open_phase(0);
    out_kind = READY_RANDOM;
    out_param = 30;
    in_withdraw = 1'b1;
    start_phase_input(0, PACE_BURSTY, 25);
    in_stop = int'(cfg[W_PAUSE_AT]);

    // hold the output until the FIFO is full and the input has stopped
    wait_soft(int'(cfg[W_HOLD_AFTER_SOFT]), 8 * 4 * SLOT, "stalls: first blocks");
    out_hold = 1'b1;
    stuck = 0;
    last_idx = in_idx;
    for (int c = 0; c < int'(cfg[W_HOLD_CYCLES]); c++) begin
      @(posedge clk_lane);
      stuck = (in_idx == last_idx && !s_ready) ? stuck + 1 : 0;
      last_idx = in_idx;
    end
    if (stuck < 1000 && in_idx < in_stop) begin
      error($sformatf("stalls: with m_ready held low for %0d cycles the input never stopped", int'(cfg[W_HOLD_CYCLES])));
    end
    note($sformatf("stalls: output held %0d cycles, input stopped for the last %0d", int'(cfg[W_HOLD_CYCLES]), stuck));
    credit_edge();
    out_hold = 1'b0;

    // the first segment's last block: no successor, the output held while the input pauses
    wait_taken(in_stop, 12 * 4 * SLOT, "stalls: end of the first segment");
    out_hold = 1'b1;
    wait_lane(int'(cfg[W_LAST_HOLD_CYCLES]));
    out_hold = 1'b0;
    wait_lane(int'(cfg[W_PAUSE_CYCLES]));
    in_stop = p_end(0);
    drain(0, "stalls");

    hold_window(1);
  endtask

  // the last-beat hold (stalls, phase 1)

  // Blocks paced at 680 cycles: a block's last beat often comes 511 to 768 cycles after the data
  // slot of the block before has started, and the intake must hold it until that block's error
  // slot has started (the slot schedule's rule 3, last-beat hold). 8 of the 23 are held.
  localparam int HOLD_PACE = 680;
  localparam int HOLD_FROM = 511;                // D + 511 to E = D + 768: no last beat taken
  localparam int HOLD_TO = 768;
  localparam int FIRST_SOFT_8PSK = 826;          // D to the first soft word's write, 8PSK
  localparam int LATENCY_BOUND = 1084;           // last beat to the first soft word's write, any block

  task automatic hold_window(input int p);
    int n_blocks;
    int held;
    int beat;
    int off;
    int take;
    real d_prev;
    real lat;
    n_blocks = phase_word(p, 1);
    open_phase(p);
    out_kind = READY_DRAIN;
    in_withdraw = 1'b0;
    start_phase_input(p, PACE_PACED, HOLD_PACE);
    drain(p, "stalls: paced blocks");

    // D of the block before from its first soft beat, which is written at D + 826 and taken
    // 5 to 6 clk_fec periods later; the window is narrower than a lane cycle
    held = 0;
    for (int b = 1; b < n_blocks; b++) begin
      beat = blk_last[b];
      d_prev = out_first_t[b - 1] - real'(FIRST_SOFT_8PSK) * lane_ns - (TAKEN_MIN_NS + TAKEN_MAX_NS) / 2.0;
      d_prev = in_acc_t[beat] - real'($rtoi($floor((in_acc_t[beat] - d_prev) / lane_ns + 0.5))) * lane_ns;
      off = int'(cycles(d_prev, in_off_t[beat]));
      take = int'(cycles(d_prev, in_acc_t[beat]));
      if (take < SLOT || (take >= HOLD_FROM && take <= HOLD_TO)) begin
        error($sformatf("stalls: block %0d's last beat taken %0d cycles after the data slot before it started", b, take));
      end
      if (off >= HOLD_FROM && off <= HOLD_TO) begin
        held++;
        if (take != HOLD_TO + 1) error($sformatf("stalls: block %0d's last beat, held from cycle %0d, taken at %0d, not %0d",
                                                b, off, take, HOLD_TO + 1));
      end
      if (verbose) note($sformatf("block %0d: last beat offered at D + %0d, taken at D + %0d", b, off, take));
    end
    for (int b = 0; b < n_blocks; b++) begin
      lat = cycles(in_acc_t[blk_last[b]], out_first_t[b]);
      if (lat > real'(LATENCY_BOUND) + TAKEN_MAX_NS / lane_ns + 0.01) begin
        error($sformatf("stalls: block %0d took %.1f cycles from its last beat to its first soft beat", b, lat));
      end
    end
    note($sformatf("stalls: %0d of %0d last beats held in the last-beat hold", held, n_blocks - 1));
    if (held == 0) error("stalls: the paced input never met the last-beat hold");
    print_figures(n_blocks, 1'b0, 1'b1, 1'b0);
  endtask

  // The FIFO full and the lane stalled on a block's credit, with the output held. The FIFO holds
  // 64 words and the output register one more, and a block's error slot needs 48 free words in
  // the FIFO. Every block writes 48 words, so the words held are the multiple of 48 written less
  // those taken, 18 to 65 while the lane waits. Drained to 47 free words the lane must stay
  // stalled; at 48 it must go on.
  task automatic release_beats(input int count);
    int waited;
    out_release = count;
    waited = 0;
    while (out_release > 0) begin
      @(posedge clk_lane);
      waited++;
      if (waited > 100 * count + 100) finish_fail("stalls: the output gave no beat while released");
    end
  endtask

  task automatic credit_edge();
    int written;
    int held;
    int taken_before;
    if (!m_valid) finish_fail("stalls: no soft beat on offer with the lane stalled");
    written = ((out_idx + 18 + SOFT - 1) / SOFT) * SOFT;
    held = written - out_idx;
    release_beats(held - 18);
    taken_before = in_idx;
    note($sformatf("stalls: %0d soft beats written, %0d taken; 47 words free", written, out_idx));
    wait_lane(3 * SLOT * 2);
    if (in_idx != taken_before) begin
      error($sformatf("stalls: with 47 free words in the FIFO the lane took %0d more input beats", in_idx - taken_before));
    end
    release_beats(1);
    wait_taken(taken_before + 1, 4 * SLOT + 64, "stalls: 48 free words in the FIFO");
  endtask

  // Test mode: one segment paced at one block per 1024 cycles (lag 1), the lane drains, then a
  // segment with the input saturated.
  task automatic run_test_mode();
    bring_up();
    configure_phase(0);
    open_phase(0);
    out_kind = READY_DRAIN;
    in_withdraw = 1'b1;
    start_phase_input(0, PACE_PACED, 1024);
    in_stop = int'(cfg[W_TM_IDLE_AT]);
    wait_taken(in_stop, 12 * 4 * SLOT, "test_mode: the paced segment");
    wait_soft(int'(cfg[W_TM_BLOCKS]) * SOFT, 8 * 4 * SLOT, "test_mode: the paced segment's soft beats");
    wait_lane(4 * SLOT);
    in_kind = PACE_SATURATED;
    in_stop = p_end(0);
    drain(0, "test_mode");
    apb_expect(REG_BLOCKS, 32'(phase_word(0, 1)), 32'hFFFF_FFFF, "blocks done");
  endtask

  // Full-scale and degenerate blocks; the coefficients are rewritten with the lane drained.
  task automatic run_full_scale();
    logic [31:0] gains [256];
    for (int k = 0; k < 256; k++) gains[k] = 32'h0;
    $readmemh({case_dir, "/coef2.hex"}, gains);
    bring_up();
    configure_phase(0);
    open_phase(0);
    out_kind = READY_DRAIN;
    start_phase_input(0, PACE_SATURATED, 0);
    in_stop = int'(cfg[W_FS_PAUSE_AT]);
    wait_taken(in_stop, 40 * 4 * SLOT, "full_scale: the blocks at coefficient 1.0");
    wait_soft(int'(cfg[W_FS_BLOCKS]) * SOFT, 8 * 4 * SLOT, "full_scale: their soft beats");
    wait_lane(4 * SLOT);
    write_coefficients(gains);
    in_stop = p_end(0);
    drain(0, "full_scale");
    apb_expect(REG_BLOCKS, 32'(phase_word(0, 1)), 32'hFFFF_FFFF, "blocks done");
    print_figures(phase_word(0, 1), 1'b0, 1'b1, 1'b0);
  endtask

  // rst_n alone in mid-traffic with an APB write in flight, then an access in the first cycle.
  // In every even cycle of a data slot, D + 2i, the intake issues a read and selects port 1 of
  // its buffer until the next edge, so rst_n falls 3 ns after such an edge. A draining output
  // sends block n's last soft beat before data slot n + 2 starts at D_n + 1024, so the output is
  // held while block n's beats leave. That slot waits for block n + 1's credit, decided at
  // D_n + 1023 with 48 free words needed, so only 12 words stay held until 100 ns before the
  // fall, and they are leaving when it falls.
  localparam int RESET_READ_CYCLE = 2;
  localparam int RESET_HELD_WORDS = 12;

  task automatic run_reset_lane();
    logic [31:0] data;
    bit err;
    bit aborted;
    int kept;
    int n;
    real d_n;
    real fall_t;
    bring_up();
    configure_phase(0);
    open_phase(0);
    out_kind = READY_DRAIN;
    start_phase_input(0, PACE_SATURATED, 0);
    wait_soft(int'(cfg[W_RESET_AFTER_SOFT]), 8 * 4 * SLOT, "reset_lane: traffic before the reset");

    // the fall in a read cycle of data slot n + 2, from the slot grid seen at the ports
    n = out_idx / SOFT;
    d_n = slot_start(n);
    if (d_n == 0.0) finish_fail($sformatf("reset_lane: block %0d's last beat was not held, no slot grid", n + 1));
    fall_t = d_n + real'(4 * SLOT + RESET_READ_CYCLE) * lane_ns + 3.0;

    // block n's words held, all but the last few released before the credit decision
    out_hold = 1'b1;
    while ($realtime < d_n + real'(4 * SLOT - 32) * lane_ns) @(posedge clk_lane);
    out_release = (n + 1) * SOFT - RESET_HELD_WORDS - out_idx;

    // soft beats leaving and an LLR-scale write in flight; rst_n falls in its access phase
    while ($realtime < fall_t - 2.5 * PCLK_NS) @(posedge clk_lane);
    if (out_release != 0) finish_fail($sformatf("bench: %0d of block %0d's released soft beats still held before the credit decision", out_release, n));
    out_hold = 1'b0;
    fork
      begin
        logic [31:0] unused;
        apb_access(1'b1, REG_LLR, 32'h5A, unused, sweep_err, sweep_aborted);
      end
    join_none
    wait (psel && penable);
    if ($realtime >= fall_t) finish_fail("bench: the LLR-scale write reached its access phase after the reset's aim");
    #(fall_t - $realtime);
    if (pready) finish_fail("bench: the LLR-scale write was done before the reset's aim");
    if (out_idx >= (n + 1) * SOFT) finish_fail($sformatf("bench: block %0d's soft beats had all left before the reset", n));
    rst_n = 1'b0;
    kept = out_idx;
    in_blocked = 1'b1;
    note($sformatf("rst_n falls 3.0 ns after edge D_%0d + %0d, in a read of the intake buffer, with %0d of block %0d's soft beats out",
                   n + 2, RESET_READ_CYCLE, kept - n * SOFT, n));
    close_phase("reset_lane: rst_n in mid-traffic");
    wait (!apb_busy);
    note($sformatf("the write in flight completed after %0d wait states, PSLVERR %0d", apb_waits, sweep_err));
    if (apb_waits > 8) error("the write in flight did not complete at once while the lane was in reset");
    #(RST_N_MIN_NS * 4.0);
    if (in_idx >= int'(cfg[W_RESUME_LIMIT])) finish_fail("bench: the input reached the second segment before the reset");

    // release just after a pclk edge, and access in that very cycle
    @(posedge pclk);
    #1.0;
    rst_n = 1'b1;
    apb_access_now(1'b0, REG_CTRL, 32'h0, data, err, aborted);
    note($sformatf("first access after rst_n: CTRL read, PSLVERR %0d, data %h", err, data));
    check_refused(err, "first access after rst_n");
    if (!err && (data & CTRL_MASK) !== CTRL_RESET) error($sformatf("CTRL reads %h after rst_n: a write was replayed", data));
    apb_expect(REG_CTRL, CTRL_RESET, CTRL_MASK, "CTRL after rst_n");
    apb_expect(REG_LLR, LLR_RESET, LLR_MASK, "LLR scale after rst_n (the write in flight must not be replayed)");
    repeat (200) @(posedge pclk);
    apb_expect(REG_CTRL, CTRL_RESET, CTRL_MASK, "CTRL 200 pclk cycles after rst_n");
    apb_expect(REG_LLR, LLR_RESET, LLR_MASK, "LLR scale 200 pclk cycles after rst_n");
    if (out_idx != kept) error("soft beats came out after the reset");

    // the coefficients are kept; the input resumes where it stopped
    apb_write(REG_LLR, 32'(phase_word(1, 7)));
    in_blocked = 1'b0;
    apb_write(REG_CTRL, ctrl_word(1'b1, phase_word(1, 4) != 0, phase_word(1, 5) != 0, 5'(phase_word(1, 6))));
    open_phase(1);
    in_stop = p_end(1);
    drain(1, "reset_lane: after the reset");
    print_figures(phase_word(1, 1), 1'b0, 1'b1, 1'b0);
  endtask

  // presetn alone in mid-access, several times in traffic; then PSLVERR with the lane in reset.
  task automatic run_reset_apb();
    logic [31:0] data;
    logic [31:0] ctrl_value;
    logic [31:0] llr_value;
    logic [31:0] coef_value;
    logic [11:0] target;
    bit err;
    bit aborted;
    int bin;
    bring_up();
    configure_phase(0);
    open_phase(0);
    out_kind = READY_DRAIN;
    start_phase_input(0, PACE_SATURATED, 0);
    bin = int'(cfg[W_COEF_BIN]);
    ctrl_value = ctrl_word(1'b1, phase_word(0, 4) != 0, phase_word(0, 5) != 0, 5'(phase_word(0, 6)));
    llr_value = 32'(phase_word(0, 7));
    coef_value = coef_seed[bin];

    for (int trial = 0; trial < 6; trial++) begin
      wait_soft((trial + 1) * SOFT + 7, 8 * 4 * SLOT, "reset_apb: traffic");
      fork
        begin
          logic [31:0] unused;
          bit err_w;
          bit aborted_w;
          case (trial % 3)
            0: apb_access(1'b0, REG_CTRL, 32'h0, unused, err_w, aborted_w);
            1: apb_access(1'b1, coef_addr(bin), coef_value, unused, err_w, aborted_w);
            default: apb_access(1'b1, REG_LLR, llr_value, unused, err_w, aborted_w);
          endcase
        end
      join_none
      wait (psel && penable);
      #(real'(trial) * 3.0 * lane_ns + 2.0);
      presetn = 1'b0;
      wait (!apb_busy);
      #(PRESETN_MIN_NS * 2.0);
      @(posedge pclk);
      #1.0;
      presetn = 1'b1;
      // first cycle: a read whose data differs from the interrupted access's
      apb_access_now(1'b0, REG_LLR, 32'h0, data, err, aborted);
      check_after_presetn($sformatf("trial %0d: the first access after presetn", trial));
      if (err || aborted || (data & LLR_MASK) !== llr_value) begin
        error($sformatf("trial %0d: the first access after presetn gave %h, PSLVERR %0d (LLR scale is %h)", trial, data, err, llr_value));
      end
      apb_write(REG_LLR, llr_value);
      apb_expect(REG_LLR, llr_value, LLR_MASK, "LLR scale after presetn");
      apb_expect(REG_CTRL, ctrl_value, CTRL_MASK, "CTRL after presetn");
      apb_expect(coef_addr(bin), coef_value, 32'hFFFF_FFFF, "coefficient after presetn");
      apb_expect(coef_addr(0), coef_seed[0], 32'hFFFF_FFFF, "coefficient 0 after presetn (no made-up access)");
    end
    drain(0, "reset_apb: traffic through the APB resets");

    // the lane half in reset: every access completes at once with PSLVERR and no effect
    rst_n = 1'b0;
    in_blocked = 1'b1;
    out_open = 1'b0;
    repeat (6) @(posedge pclk);
    for (int a = 0; a < 3; a++) begin
      case (a)
        0: apb_access(1'b1, REG_LLR, llr_value ^ 32'h11, data, err, aborted);
        1: apb_access(1'b1, coef_addr(bin), coef_value ^ 32'h0001_0001, data, err, aborted);
        default: apb_access(1'b0, REG_CTRL, 32'h0, data, err, aborted);
      endcase
      if (aborted) error($sformatf("access %0d with the lane in reset was aborted", a));
      check_refused(err, $sformatf("access %0d with the lane in reset", a));
    end
    #(RST_N_MIN_NS);
    rst_n = 1'b1;
    repeat (20) @(posedge pclk);
    apb_expect(coef_addr(bin), coef_value, 32'hFFFF_FFFF, "coefficient written while the lane was in reset");
    apb_expect(REG_LLR, LLR_RESET, LLR_MASK, "LLR scale written while the lane was in reset");
    apb_expect(REG_CTRL, CTRL_RESET, CTRL_MASK, "CTRL after rst_n");
  endtask

  // A corrupted header, then a mid-block reset: resynchronisation only on a segment start.
  task automatic run_framing();
    logic [31:0] data;
    bring_up();
    configure_phase(0);
    open_phase(0);
    out_kind = READY_DRAIN;
    start_phase_input(0, PACE_SATURATED, 0);
    drain(0, "framing: up to the mid-block stop");
    apb_read(REG_STATUS, data);
    if ((data & FRAMING_MASK) !== (cfg[W_FRAMING_ERRORS] & FRAMING_MASK)) begin
      error($sformatf("framing errors %0d, the model counts %0d", data & FRAMING_MASK, cfg[W_FRAMING_ERRORS]));
    end
    apb_expect(REG_BLOCKS, cfg[W_BLOCKS_DONE], 32'hFFFF_FFFF, "blocks done before the reset");
    print_figures(phase_word(0, 1), 1'b0, 1'b1, 1'b0);

    // rst_n with half a block in the intake
    rst_n = 1'b0;
    #(RST_N_MIN_NS * 2.0);
    rst_n = 1'b1;
    wait_lane(8);
    configure_phase(1);
    open_phase(1);
    in_stop = p_end(1);
    drain(1, "framing: after the reset");
    apb_read(REG_STATUS, data);
    if ((data & FRAMING_MASK) !== (cfg[W_FRAMING_ERRORS_END] & FRAMING_MASK)) begin
      error($sformatf("framing errors %0d after the reset, the model counts %0d", data & FRAMING_MASK, cfg[W_FRAMING_ERRORS_END]));
    end
  endtask

  // Mode changed over APB between two blocks, timed from the slot grid; then again while idle.
  task automatic run_mode_change();
    int n;
    real d_n;
    bring_up();
    configure_phase(0);
    open_phase(0);
    out_kind = READY_DRAIN;
    start_phase_input(0, PACE_SATURATED, 0);
    in_stop = int'(cfg[W_IDLE_AT]);
    n = int'(cfg[W_CHANGE_AFTER]);

    // D_n is seen when block n+1's held last beat is taken; the write must land before D_n + 512
    wait_taken(blk_last[n + 1] + 1, 12 * 4 * SLOT, "mode_change: block before the change");
    d_n = slot_start(n);
    if (d_n == 0.0) finish_fail("mode_change: the last beat of the block after the change was not held");
    while ($realtime < d_n + 300.0 * lane_ns) @(posedge clk_lane);
    apb_write(REG_CTRL, ctrl_word(1'b1, cfg[W_NEW_MODE][0], phase_word(0, 5) != 0, 5'(phase_word(0, 6))));
    if (apb_done_t > d_n + 480.0 * lane_ns) finish_fail("mode_change: the mode write completed too late to be timed");
    note($sformatf("mode written between cycles %0d and %0d after D_%0d", int'(cycles(d_n, apb_setup_t)), int'(cycles(d_n, apb_done_t)), n));

    // idle, then the mode back
    wait_taken(in_stop, 16 * 4 * SLOT, "mode_change: input before the idle change");
    n = 0;
    while (n < phase_word(0, 1) && blk_last[n] < in_stop) n++;
    wait_soft(n * SOFT, 8 * 4 * SLOT, "mode_change: blocks before the idle change");
    wait_lane(4 * SLOT);
    apb_write(REG_CTRL, ctrl_word(1'b1, cfg[W_IDLE_MODE][0], phase_word(0, 5) != 0, 5'(phase_word(0, 6))));
    in_stop = p_end(0);
    drain(0, "mode_change");
    print_figures(phase_word(0, 1), 1'b0, 1'b1, 1'b0);
  endtask

  // Coefficients over APB: with the lane idle, then against the update in traffic. Each timed
  // access has, in cycles after D_m, the time it should land and the bounds inside which the
  // model's order holds; it must be seen to land inside them (from its setup edge plus the
  // crossing's least delay to its PREADY), or the run fails as a fault of the bench.
  localparam int APB_BEFORE = 1;
  localparam int APB_AFTER = 2;
  localparam int APB_RACE = 3;
  localparam int APB_READ = 4;
  localparam int APB_LAND_CYCLES = 12;               // setup edge to the word reaching port 0, about
  localparam int APB_LAND_MIN = 3;                   // and at least

  logic [31:0] apb_list [7 * 64];

  task automatic timed_accesses(input int p, input int count);
    int kind;
    int bin;
    int m;
    int target;
    int lo;
    int hi;
    logic [31:0] value;
    logic [31:0] data;
    real d_m;
    $readmemh($sformatf("%s/apb%0d.hex", case_dir, p), apb_list, 0, 7 * count - 1);
    for (int a = 0; a < count; a++) begin
      kind = int'(apb_list[7 * a]);
      bin = int'(apb_list[7 * a + 1]);
      value = apb_list[7 * a + 2];
      m = int'(apb_list[7 * a + 3]);
      target = int'(apb_list[7 * a + 4]);
      lo = int'(apb_list[7 * a + 5]);
      hi = int'(apb_list[7 * a + 6]);
      // a race write is spread over the read-to-write-back window, whatever the crossing's delay
      if (kind == APB_RACE) target = target + (a * 5) % 13 - 4;
      wait_taken(blk_last[m + 1] + 1, 12 * 4 * SLOT, "coef_apb: block before an access");
      d_m = slot_start(m);
      if (d_m == 0.0) finish_fail($sformatf("coef_apb: block %0d's successor was not held, no slot grid", m));
      while ($realtime < d_m + real'(target - APB_LAND_CYCLES) * lane_ns) @(posedge clk_lane);
      if (kind == APB_READ) begin
        apb_read(coef_addr(bin), data);
        if (data !== value) error($sformatf("coefficient %0d reads %h after block %0d's update, the model has %h", bin, data, m, value));
      end else begin
        apb_write(coef_addr(bin), value);
      end
      if (apb_setup_t + real'(APB_LAND_MIN) * lane_ns < d_m + real'(lo) * lane_ns || apb_done_t > d_m + real'(hi) * lane_ns) begin
        finish_fail($sformatf("bench: access %0d to coefficient %0d (block %0d) ran from cycle %0d to %0d after D_m, outside %0d to %0d",
                              a, bin, m, int'(cycles(d_m, apb_setup_t)), int'(cycles(d_m, apb_done_t)), lo, hi));
      end
      if (verbose) note($sformatf("access %0d kind %0d to coefficient %0d: cycles %0d to %0d after D_%0d, bounds %0d to %0d",
                                  a, kind, bin, int'(cycles(d_m, apb_setup_t)), int'(cycles(d_m, apb_done_t)), m, lo, hi));
    end
  endtask

  task automatic compare_coefficients(input string file, input string what);
    logic [31:0] want [256];
    logic [31:0] data;
    int wrong;
    for (int k = 0; k < 256; k++) want[k] = 32'h0;
    $readmemh({case_dir, "/", file}, want);
    wrong = 0;
    for (int k = 0; k < 256; k++) begin
      apb_read(coef_addr(k), data);
      if (data !== want[k]) begin
        wrong++;
        if (wrong <= 4) error($sformatf("coefficient %0d %s reads %h, the model has %h", k, what, data, want[k]));
      end
    end
    if (wrong > 4) error($sformatf("%0d coefficients %s differ from the model", wrong, what));
  endtask

  task automatic run_coef_apb();
    // phase 0: the lane idle; every coefficient read back, every register written and read
    bring_up(1'b1);
    register_sweep();

    // phase 1: mu 31, writes on the update of their own bin
    configure_phase(1);
    open_phase(1);
    out_kind = READY_DRAIN;
    start_phase_input(1, PACE_SATURATED, 0);
    timed_accesses(1, int'(cfg[W_ACCESSES_1]));
    drain(1, "coef_apb: writes on the update");
    // every step was zero: each coefficient is its seed or the word last written to it
    compare_coefficients("coef_mid.hex", "after adaptation at mu 31");

    // phase 2: the usual mu, writes and reads between the accesses to their bin
    configure_phase(2);
    open_phase(2);
    start_phase_input(2, PACE_SATURATED, 0);
    timed_accesses(2, int'(cfg[W_ACCESSES_2]));
    drain(2, "coef_apb: timed writes and reads");

    // the whole history: every coefficient as the model leaves it
    compare_coefficients("coef_end.hex", "at the end");
    apb_expect(REG_BLOCKS, 32'(phase_word(1, 1) + phase_word(2, 1)), 32'hFFFF_FFFF, "blocks done");
  endtask

  // Every register read after reset, written and read back, with the lane disabled.
  task automatic register_sweep();
    logic [31:0] data;
    bit err;
    bit aborted;
    apb_expect(REG_ID, id_value, 32'hFFFF_FFFF, "identity");
    apb_expect(REG_CTRL, CTRL_RESET, CTRL_MASK, "CTRL reset value");
    apb_expect(REG_LLR, LLR_RESET, LLR_MASK, "LLR scale reset value");
    apb_expect(REG_STATUS, 32'h0, FRAMING_MASK, "status reset value");
    apb_expect(REG_BLOCKS, 32'h0, 32'hFFFF_FFFF, "blocks done reset value");
    apb_write(REG_CTRL, ctrl_word(1'b0, 1'b1, 1'b1, 5'd21));
    apb_expect(REG_CTRL, ctrl_word(1'b0, 1'b1, 1'b1, 5'd21), CTRL_MASK, "CTRL written");
    apb_write(REG_CTRL, ctrl_word(1'b0, 1'b0, 1'b0, 5'd10));
    apb_expect(REG_CTRL, ctrl_word(1'b0, 1'b0, 1'b0, 5'd10), CTRL_MASK, "CTRL written");
    apb_write(REG_LLR, 32'hA5);
    apb_expect(REG_LLR, 32'hA5, LLR_MASK, "LLR scale written");
    apb_write(REG_LLR, 32'h5A);
    apb_expect(REG_LLR, 32'h5A, LLR_MASK, "LLR scale written");
    // read-only registers: a write may be refused with PSLVERR, and changes nothing
    apb_access(1'b1, REG_ID, ~id_value, data, err, aborted);
    note($sformatf("write to the identity: PSLVERR %0d", err));
    apb_expect(REG_ID, id_value, 32'hFFFF_FFFF, "identity after a write");
    apb_access(1'b1, REG_BLOCKS, 32'h1234, data, err, aborted);
    note($sformatf("write to blocks done: PSLVERR %0d", err));
    apb_expect(REG_BLOCKS, 32'h0, 32'hFFFF_FFFF, "blocks done after a write");
    apb_access(1'b1, REG_STATUS, 32'hFFFF_FFFF, data, err, aborted);
    note($sformatf("write to status: PSLVERR %0d", err));
    apb_expect(REG_STATUS, 32'h0, FRAMING_MASK, "status after a write");
    // addresses outside the map: refused after the round trip, PRDATA 0
    apb_access(1'b0, 12'h014, 32'h0, data, err, aborted);
    if (!err || data !== 32'h0) error($sformatf("read of 014: PSLVERR %0d, PRDATA %h", err, data));
    apb_access(1'b1, 12'h800, 32'h1234_5678, data, err, aborted);
    if (!err) error("write to 800 was not refused");
    apb_access(1'b0, 12'hFFC, 32'h0, data, err, aborted);
    if (!err || data !== 32'h0) error($sformatf("read of FFC: PSLVERR %0d, PRDATA %h", err, data));
    apb_expect(coef_addr(0), coef_seed[0], 32'hFFFF_FFFF, "coefficient 0 after the refused accesses");
  endtask

  // Resets at the specification's minimum length: assert, hold, release.
  task automatic min_reset(input bit lane, input bit apb);
    real length;
    length = (lane && apb) ? ((RST_N_MIN_NS > PRESETN_MIN_NS) ? RST_N_MIN_NS : PRESETN_MIN_NS)
                           : (lane ? RST_N_MIN_NS : PRESETN_MIN_NS);
    if (lane) rst_n = 1'b0;
    if (apb) presetn = 1'b0;
    if (lane) begin
      out_open = 1'b0;
      in_blocked = 1'b1;
    end
    #(length);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // An access whose setup phase is the first pclk cycle after a reset ends. While PSLVERR says
  // the lane half is still in reset it has no effect, and it is repeated.
  localparam int AFTER_ANY = 0;
  localparam int AFTER_PRESETN = 1;       // exact length after presetn
  localparam int AFTER_RST_N = 2;         // refused at once after rst_n alone

  task automatic first_access_read(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask, input string what,
                                   input int exact = AFTER_ANY);
    logic [31:0] data;
    bit err;
    bit aborted;
    apb_access(1'b0, addr, 32'h0, data, err, aborted);
    if (aborted) error({what, ": the first access after the reset was aborted"});
    if (exact == AFTER_PRESETN) check_after_presetn({what, ": the first access"});
    if (exact == AFTER_RST_N) check_refused(err, {what, ": the first access"});
    if (!err && (data & mask) !== (want & mask)) error($sformatf("%s: the first access reads %h, want %h", what, data, want));
    if (err) apb_expect(addr, want, mask, what);
  endtask

  task automatic traffic_phase(input int p, input string what);
    apb_write(REG_LLR, 32'(phase_word(p, 7)));
    in_blocked = 1'b0;
    apb_write(REG_CTRL, ctrl_word(1'b1, phase_word(p, 4) != 0, phase_word(p, 5) != 0, 5'(phase_word(p, 6))));
    open_phase(p);
    start_phase_input(p, PACE_SATURATED, 0);
    drain(p, what);
  endtask

  task automatic run_resets_min();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] prior;
    logic [31:0] llr_now;
    int bin;
    string what;
    // the run starts from a random state with both resets high
    wait_lane(6);
    judging = 1'b1;
    min_reset(1'b1, 1'b1);
    first_access_read(REG_ID, 32'h0, 32'h0, "both resets from a random start", AFTER_PRESETN);
    apb_read(REG_ID, id_value);
    register_values_after_reset("both resets from a random start");
    seed_coefficients(1'b0);
    if ($test$plusargs("sweeps_only")) begin
      sweep_handshake();
      sweep_crossing(int'(cfg[W_SEGMENTS]));
      return;
    end
    traffic_phase(0, "resets_min: after both resets");

    // rst_n alone
    min_reset(1'b1, 1'b0);
    first_access_read(REG_CTRL, CTRL_RESET, CTRL_MASK, "rst_n alone", AFTER_RST_N);
    register_values_after_reset("rst_n alone");
    traffic_phase(1, "resets_min: after rst_n alone");

    // presetn alone: the lane keeps its registers
    min_reset(1'b0, 1'b1);
    first_access_read(REG_CTRL, ctrl_word(1'b1, phase_word(1, 4) != 0, phase_word(1, 5) != 0, 5'(phase_word(1, 6))),
                      CTRL_MASK, "presetn alone", AFTER_PRESETN);
    traffic_phase(2, "resets_min: after presetn alone");

    // each reset, and both, swept over every lane cycle of a coefficient write
    bin = 77;
    prior = coef_seed[bin];
    llr_now = 32'(phase_word(2, 7));
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 32; offset++) begin
        value = {16'(offset * 3 + kind + 1), 16'(kind * 1000 + offset + 1)};
        what = $sformatf("%s at cycle %0d of a write", kind == 0 ? "rst_n" : (kind == 1 ? "presetn" : "both resets"), offset);
        fork
          begin
            logic [31:0] unused;
            automatic logic [31:0] word = value;
            apb_access(1'b1, coef_addr(bin), word, unused, sweep_err, sweep_aborted);
          end
        join_none
        wait (psel);
        @(posedge clk_lane);
        #(real'(offset) * lane_ns + 1.0);
        min_reset(kind != 1, kind != 0);
        if (kind != 1) llr_now = LLR_RESET;
        if (apb_busy) wait (!apb_busy);
        first_access_read(REG_LLR, llr_now, LLR_MASK, what);
        apb_read(coef_addr(bin), data);
        // an access that the reset met in flight may have been taken; one completed without
        // PSLVERR must have been
        if ((sweep_aborted || sweep_err) ? (data !== prior && data !== value) : data !== value) begin
          error($sformatf("%s: coefficient %0d reads %h, was %h, written %h (PSLVERR %0d, aborted %0d)",
                          what, bin, data, prior, value, sweep_err, sweep_aborted));
        end
        prior = data;
        apb_expect(coef_addr(bin + 1), coef_seed[bin + 1], 32'hFFFF_FFFF, {what, ": the next coefficient"});
        apb_expect(coef_addr(0), coef_seed[0], 32'hFFFF_FFFF, {what, ": coefficient 0"});
      end
    end
    apb_write(coef_addr(bin), coef_seed[bin]);
    register_values_after_reset("after the sweep");
    traffic_phase(3, "resets_min: after the sweep");

    // rst_n at the minimum length at a different point of a soft beat's crossing each time;
    // each such phase keeps only what left before its reset, and the last must come out whole
    for (int p = 4; p < int'(cfg[W_SEGMENTS]) - 1; p++) begin
      apb_write(REG_LLR, 32'(phase_word(p, 7)));
      in_blocked = 1'b0;
      apb_write(REG_CTRL, ctrl_word(1'b1, phase_word(p, 4) != 0, phase_word(p, 5) != 0, 5'(phase_word(p, 6))));
      open_phase(p);
      start_phase_input(p, PACE_SATURATED, 0);
      wait_soft(SOFT + 3, 8 * 4 * SLOT, "resets_min: traffic before a reset in mid-output");
      @(posedge clk_fec iff (m_valid && m_ready));
      #(real'(p - 4) * (lane_ns + 1.37) + 0.3);
      in_run = 1'b0;
      close_phase($sformatf("resets_min: rst_n %.1f ns after a soft beat", real'(p - 4) * (lane_ns + 1.37) + 0.3));
      min_reset(1'b1, 1'b0);
      first_access_read(REG_CTRL, CTRL_RESET, CTRL_MASK, "rst_n in mid-output", AFTER_RST_N);
      wait_lane(3 * SLOT);
    end
    traffic_phase(int'(cfg[W_SEGMENTS]) - 1, "resets_min: after the resets in mid-output");

    sweep_handshake();
    sweep_crossing(int'(cfg[W_SEGMENTS]));
  endtask

  // reset sweeps over the two crossings (resets_min)

  localparam int SWEEP_RST_N = 0;
  localparam int SWEEP_PRESETN = 1;
  localparam int SWEEP_BOTH = 2;                 // fall together, presetn rises first
  localparam int SWEEP_BOTH_LATE = 3;            // presetn falls later and rises last
  localparam real BOTH_LATE_NS = 150.0;          // rst_n to presetn in SWEEP_BOTH_LATE
  // The pclk half sees rst_n within 131 ns and ends a transfer in flight at the next edge
  // (Registers, Resets): the master has PREADY within five pclk edges.
  localparam real IN_FLIGHT_END_NS = 5.0 * PCLK_NS;

  real sweep_fall_t;

  function automatic string sweep_name(input int kind);
    case (kind)
      SWEEP_RST_N: return "rst_n";
      SWEEP_PRESETN: return "presetn";
      SWEEP_BOTH: return "both resets";
      default: return "both resets, presetn last";
    endcase
  endfunction

  function automatic string target_name(input bit coef);
    if (coef) return "coefficient";
    return "register";
  endfunction

  // each pin low for exactly its minimum; returns as the last pin rises
  task automatic sweep_reset(input int kind);
    sweep_fall_t = $realtime;
    if (kind != SWEEP_PRESETN) begin
      out_open = 1'b0;
      in_blocked = 1'b1;
    end
    case (kind)
      SWEEP_RST_N: begin
        rst_n = 1'b0;
        #(RST_N_MIN_NS);
        rst_n = 1'b1;
      end
      SWEEP_PRESETN: begin
        presetn = 1'b0;
        #(PRESETN_MIN_NS);
        presetn = 1'b1;
      end
      SWEEP_BOTH: begin
        rst_n = 1'b0;
        presetn = 1'b0;
        #(PRESETN_MIN_NS);
        presetn = 1'b1;
        #(RST_N_MIN_NS - PRESETN_MIN_NS);
        rst_n = 1'b1;
      end
      default: begin
        rst_n = 1'b0;
        #(BOTH_LATE_NS);
        presetn = 1'b0;
        #(RST_N_MIN_NS - BOTH_LATE_NS);
        rst_n = 1'b1;
        #(BOTH_LATE_NS + PRESETN_MIN_NS - RST_N_MIN_NS);
        presetn = 1'b1;
      end
    endcase
  endtask

  // One point of the handshake sweep: a write of value to addr, the reset falling offset_ns after
  // psel rises, then a write of next in the first pclk cycle after the reset ends.
  task automatic handshake_point(input logic [11:0] addr, input int kind, input real offset_ns,
                                 input logic [31:0] value, input logic [31:0] next,
                                 inout logic [31:0] prior, inout logic [31:0] ctrl_now);
    logic [31:0] mask;
    logic [31:0] data;
    logic [31:0] again;
    logic [31:0] want;
    logic [31:0] reset_value;
    bit coef;
    bit lane_reset;
    bit err;
    bit aborted;
    bit swept_err;
    bit swept_aborted;
    bit in_flight;
    bit may_old;
    real swept_done_t;
    string what;
    coef = addr >= REG_COEF;
    lane_reset = kind != SWEEP_PRESETN;
    mask = coef ? 32'hFFFF_FFFF : LLR_MASK;
    reset_value = LLR_RESET;
    what = $sformatf("%s %.1f ns after psel rose for a %s write", sweep_name(kind), offset_ns, target_name(coef));

    @(posedge pclk);
    fork
      begin
        logic [31:0] unused;
        automatic logic [11:0] target = addr;
        automatic logic [31:0] word = value;
        apb_access(1'b1, target, word, unused, sweep_err, sweep_aborted);
      end
    join_none
    #(pclk_ns + offset_ns);
    sweep_reset(kind);
    if (apb_busy) error({what, ": the write was still waiting when the reset ended"});
    wait (!apb_busy);
    swept_done_t = apb_done_t;
    swept_err = sweep_err;
    swept_aborted = sweep_aborted;
    in_flight = swept_done_t > sweep_fall_t;

    // the write met by the reset: dropped, refused soon, or completed normally before it
    if (in_flight && !swept_aborted && swept_done_t > sweep_fall_t + IN_FLIGHT_END_NS) begin
      error($sformatf("%s: the write ended %.1f ns after the reset fell", what, swept_done_t - sweep_fall_t));
    end
    if (swept_err && (!in_flight || !lane_reset)) error({what, ": PSLVERR without the lane half in reset"});

    // a write in the first cycle after the reset ends
    apb_access_now(1'b1, addr, next, data, err, aborted);
    if (aborted) error({what, ": the first access after the reset was aborted"});
    if (kind == SWEEP_RST_N) check_refused(err, {what, ": the first access after the reset"});
    if (kind == SWEEP_PRESETN && err) error({what, ": the first access after presetn got PSLVERR"});
    if (kind == SWEEP_PRESETN && !coef) check_after_presetn({what, ": the first access"});

    // what the register holds: the first access if it was carried out, else the reset value or
    // either side of the swept write, which counts as done once completed without PSLVERR
    may_old = 1'b0;
    if (!err) begin
      want = next;
    end else if (lane_reset && !coef) begin
      want = reset_value;
    end else begin
      want = value;
      may_old = swept_aborted || swept_err;
    end
    apb_read(addr, data);
    if ((data & mask) !== (want & mask) && !(may_old && (data & mask) === (prior & mask))) begin
      error($sformatf("%s: reads %h, want %h, or %h if the write was dropped or refused (write dropped %0d, refused %0d, first access refused %0d)",
                      what, data & mask, want & mask, prior & mask, swept_aborted, swept_err, err));
    end

    // nothing else changed, and nothing is carried out late
    if (lane_reset) ctrl_now = CTRL_RESET;
    apb_expect(REG_CTRL, ctrl_now, CTRL_MASK, {what, ": CTRL"});
    apb_expect(coef ? addr + 12'd4 : REG_COEF, coef ? coef_seed[(addr - REG_COEF) / 4 + 1] : coef_seed[0], 32'hFFFF_FFFF,
               {what, ": a coefficient not written"});
    apb_read(addr, again);
    if ((again & mask) !== (data & mask)) error($sformatf("%s: reads %h, then %h", what, data & mask, again & mask));
    prior = data;
  endtask

  // Each reset, and both in either order, at every lane cycle of a register write and of a
  // coefficient write, from two cycles before psel rises to two after PREADY.
  task automatic sweep_handshake();
    logic [31:0] prior;
    logic [31:0] ctrl_now;
    logic [31:0] value;
    logic [11:0] addr;
    int bin;
    int span;
    int points;
    bin = 140;
    points = 0;
    apb_read(REG_CTRL, ctrl_now);
    for (int target = 0; target < 2; target++) begin
      addr = target == 0 ? REG_LLR : coef_addr(bin);
      apb_read(addr, prior);
      value = target == 0 ? 32'h33 : coef_seed[bin] ^ 32'h0101_0101;
      apb_write(addr, value);
      span = int'($ceil((apb_done_t - apb_start_t) / lane_ns));
      prior = value;
      for (int kind = SWEEP_RST_N; kind <= SWEEP_BOTH_LATE; kind++) begin
        for (int k = -2; k <= span + 2; k++) begin
          if (target == 0) begin
            handshake_point(addr, kind, real'(k) * lane_ns + 0.7 + 2.9 * real'(kind),
                            32'(8'h40 + k + 2), 32'(8'h90 + k + 2), prior, ctrl_now);
          end else begin
            handshake_point(addr, kind, real'(k) * lane_ns + 0.7 + 2.9 * real'(kind),
                            {16'(16'h1000 + kind * 256 + k + 2), 16'(16'h2000 + k)},
                            {16'(16'h3000 + kind * 256 + k + 2), 16'(16'h4000 + k)}, prior, ctrl_now);
          end
          points++;
        end
      end
      note($sformatf("handshake sweep of the %s write: %0d lane cycles from psel to PREADY", target_name(target == 1), span));
    end
    apb_write(coef_addr(bin), coef_seed[bin]);
    note($sformatf("handshake sweep: %0d resets", points));
  endtask

  // One point of the crossing sweep: a one-block segment from an idle lane, and the reset
  // offset_ns after its first soft word is written into the FIFO. Input is offered again from
  // the first cycle after the reset ends, with an access in that cycle.
  task automatic crossing_point(input int p, input int kind, input real offset_ns, input bit full);
    logic [31:0] data;
    bit err;
    bit aborted;
    real t_write;
    real taken;
    string what;
    what = $sformatf("%s %.1f ns after the first soft word's write", sweep_name(kind), offset_ns);
    if (full) what = {what, ", the FIFO full"};
    // the beats offered since the last reset stop before the lane is enabled, and start again
    in_run = 1'b0;
    apb_write(REG_LLR, 32'(phase_word(p, 7)));
    in_blocked = 1'b0;
    apb_write(REG_CTRL, ctrl_word(1'b1, phase_word(p, 4) != 0, phase_word(p, 5) != 0, 5'(phase_word(p, 6))));
    open_phase(p);
    out_hold = full;
    start_phase_input(p, PACE_SATURATED, 0);
    wait_taken(p_end(p), 4 * SLOT, what);
    t_write = in_acc_t[blk_last[0]] + real'(IDLE_TO_DATA_SLOT + DATA_SLOT_TO_FIRST_SOFT) * lane_ns;
    if (t_write + offset_ns <= $realtime) finish_fail({"bench: ", what, " is already past"});
    #(t_write + offset_ns - $realtime);
    sweep_reset(kind);
    close_phase(what);

    // input offered and an access made in the first cycle after the reset ends
    if (p + 1 < int'(cfg[C_NPHASE])) begin
      in_idx = p_first(p + 1);
      in_offered = 1'b0;
      in_stop = p_end(p + 1);
      in_run = 1'b1;
    end
    apb_access_now(1'b0, REG_CTRL, 32'h0, data, err, aborted);
    if (kind == SWEEP_RST_N) check_refused(err, {what, ": the first access after the reset"});
    if (!err && (data & CTRL_MASK) !== CTRL_RESET) error({what, ": CTRL is not at its reset value"});
    out_hold = 1'b0;

    // the word left 5 to 6 clk_fec periods after its write, if it left before the reset
    if (out_idx > 0) begin
      taken = out_first_t[0] - t_write;
      if (full || taken < TAKEN_MIN_NS - 0.01 || taken > TAKEN_MAX_NS + 0.01 || taken > offset_ns) begin
        error($sformatf("%s: the first soft beat was taken %.1f ns after its write", what, taken));
      end
    end else if (!full && offset_ns > TAKEN_MAX_NS + 0.01) begin
      error({what, ": the first soft beat had not left"});
    end
    wait_lane(64);
  endtask

  // presetn alone at the same points of the first word's crossing of each block in traffic
  task automatic crossing_presetn(input int p, input int points, input real first_ns, input real step_ns);
    logic [31:0] data;
    bit err;
    bit aborted;
    real d_n;
    real t_write;
    real offset_ns;
    real taken;
    real write_t [BLK_MAX];
    string what;
    in_run = 1'b0;
    apb_write(REG_LLR, 32'(phase_word(p, 7)));
    in_blocked = 1'b0;
    apb_write(REG_CTRL, ctrl_word(1'b1, phase_word(p, 4) != 0, phase_word(p, 5) != 0, 5'(phase_word(p, 6))));
    open_phase(p);
    start_phase_input(p, PACE_SATURATED, 0);
    for (int n = 0; n < points; n++) begin
      offset_ns = first_ns + real'(n) * step_ns;
      what = $sformatf("presetn %.1f ns after block %0d's first soft word's write", offset_ns, n);
      wait_taken(blk_last[n + 1] + 1, 8 * SLOT, what);
      // block 0 starts at an idle lane; each later block's successor is held until its data slot ends
      d_n = n == 0 ? in_acc_t[blk_last[0]] + real'(IDLE_TO_DATA_SLOT) * lane_ns : slot_start(n);
      if (d_n == 0.0) finish_fail({"bench: ", what, ": the next block's last beat was not held"});
      t_write = d_n + real'(DATA_SLOT_TO_FIRST_SOFT) * lane_ns;
      write_t[n] = t_write;
      if (t_write + offset_ns <= $realtime) finish_fail({"bench: ", what, " is already past"});
      #(t_write + offset_ns - $realtime);
      sweep_reset(SWEEP_PRESETN);
      apb_access_now(1'b0, REG_LLR, 32'h0, data, err, aborted);
      check_after_presetn({what, ": the first access"});
      if (err || aborted || (data & LLR_MASK) !== 32'(phase_word(p, 7))) begin
        error($sformatf("%s: the first access gave %h, PSLVERR %0d", what, data, err));
      end
    end
    drain(p, "resets_min: presetn over the crossing");
    for (int n = 0; n < points; n++) begin
      taken = out_first_t[n] - write_t[n];
      if (taken < TAKEN_MIN_NS - 0.01 || taken > TAKEN_MAX_NS + 0.01) begin
        error($sformatf("block %0d's first soft beat was taken %.1f ns after its write", n, taken));
      end
    end
  endtask

  // The soft FIFO's crossing: rst_n alone and both resets at points 7.9 ns apart, from a lane
  // cycle before the word's write to the clk_fec edge at which it is taken, so that every lane
  // and every clk_fec cycle of the crossing has one; then each with the FIFO full; then presetn
  // alone over the same points, in traffic.
  task automatic sweep_crossing(input int first);
    int p;
    int points;
    real step_ns;
    p = first;
    points = (int'(cfg[W_FIFO_POINTS]) - 2) / 2;
    step_ns = (TAKEN_MAX_NS + lane_ns) / real'(points - 1);
    for (int kind = 0; kind < 2; kind++) begin
      for (int j = 0; j < points; j++) begin
        crossing_point(p, kind == 0 ? SWEEP_RST_N : SWEEP_BOTH, -lane_ns + 0.3 + real'(j) * step_ns, 1'b0);
        p++;
      end
    end
    crossing_point(p, SWEEP_RST_N, 300.0 * lane_ns + 0.3, 1'b1);
    crossing_point(p + 1, SWEEP_BOTH, 300.0 * lane_ns + 0.3, 1'b1);
    crossing_presetn(p + 2, int'(cfg[W_PRESETN_BLOCKS]) - 1, -lane_ns + 0.3, step_ns * real'(points - 1) / real'(int'(cfg[W_PRESETN_BLOCKS]) - 2));
  endtask

  task automatic register_values_after_reset(input string what);
    apb_expect(REG_CTRL, CTRL_RESET, CTRL_MASK, {what, ": CTRL"});
    apb_expect(REG_LLR, LLR_RESET, LLR_MASK, {what, ": LLR scale"});
    apb_expect(REG_STATUS, 32'h0, FRAMING_MASK, {what, ": framing errors"});
    apb_expect(REG_BLOCKS, 32'h0, 32'hFFFF_FFFF, {what, ": blocks done"});
  endtask

  task automatic run_smoke();
    logic [31:0] data;
    #1.0;
    reset_both(RST_N_MIN_NS * 2.0);
    wait_lane(8);
    for (int i = 0; i < 5; i++) begin
      apb_read(12'(4 * i), data);
      note($sformatf("register %h reads %h", 12'(4 * i), data));
    end
    apb_write(coef_addr(5), 32'h1234_5678);
    apb_read(coef_addr(5), data);
    note($sformatf("coefficient 5 reads %h", data));
    wait_lane(100);
  endtask

`include "collision_phases.svh"

  // main

  real watchdog_ns;

  initial begin
    errors = 0;
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 8;
    verbose = $test$plusargs("verbose");
    finished = 1'b0;
    // both resets start high and fall in the first reset, so that their edges reach every
    // asynchronous reset whatever state the run starts in; nothing is judged before that
    judging = 1'b0;
    mismatches = 0;
    rst_n = 1'b1;
    presetn = 1'b1;
    s_valid = 1'b0;
    s_data = 32'h0;
    m_ready = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'h0;
    pwdata = 32'h0;
    apb_busy = 1'b0;
    in_n = 0;
    in_idx = 0;
    in_stop = 0;
    in_run = 1'b0;
    in_kind = PACE_SATURATED;
    in_param = 0;
    in_blocked = 1'b0;
    in_offered = 1'b0;
    in_withdraw = 1'b0;
    in_last_offer = -1;
    in_t0 = 0.0;
    in_t0_block = 0;
    in_rng = 32'h1234_5679;
    out_rng = 32'h8765_4323;
    exp_n = 0;
    out_idx = 0;
    out_open = 1'b0;
    out_kind = READY_DRAIN;
    out_param = 0;
    out_hold = 1'b0;
    out_release = 0;
    out_after_reset = 1'b1;
    apb_exact = 1'b1;
    presetn_high_seen = 1'b0;
    presetn_high_t = 0.0;
    reset_edge_t = 0.0;
    m_valid_q = 1'b0;
    fec_rst_q = 1'b0;
    lane_rst_q = 1'b0;
    m_ready_q = 1'b0;
    m_data_q = 32'h0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) begin
        in_rng = 32'(seed) * 32'h9E37_79B9 | 32'h1;
        out_rng = 32'(seed) * 32'h85EB_CA6B | 32'h1;
      end
    end
    note($sformatf("run %s, clk_lane %.3f ns", test_name, lane_ns));
    case (test_name)
      "smoke": run_smoke();
      default: begin
        load_folder({"tests/cases/bench/", test_name});
        case (test_name)
          "workload": run_stream(1'b1, 1'b1);
          "8psk_tau", "oqpsk_phase": run_stream(1'b0, 1'b1);
          "stalls": run_stalls();
          "full_scale": run_full_scale();
          "test_mode": run_test_mode();
          "reset_lane": run_reset_lane();
          "reset_apb": run_reset_apb();
          "framing": run_framing();
          "coef_apb": run_coef_apb();
          "mode_change": run_mode_change();
          "resets_min": run_resets_min();
          default: finish_fail($sformatf("no run named %s", test_name));
        endcase
        collision_phases();
      end
    endcase
    finish_pass();
  end

  // watchdog: no run may take longer than this in simulated time
  initial begin
    if ($value$plusargs("watchdog_us=%f", watchdog_ns)) begin
      watchdog_ns = watchdog_ns * 1000.0;
    end else begin
      watchdog_ns = real'(WATCHDOG_CYCLES) * lane_period();
      // the reset sweeps make this run about three times as long as the others
      if ($test$plusargs("test=resets_min")) watchdog_ns = 3.0 * watchdog_ns;
    end
    #(watchdog_ns);
    finish_fail($sformatf("watchdog: still running after %.0f us", watchdog_ns / 1000.0));
  end

endmodule
`default_nettype wire
