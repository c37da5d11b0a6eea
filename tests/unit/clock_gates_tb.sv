`timescale 1ns / 1ps
`default_nettype none
module clock_gates_tb;

  localparam string BENCH = "clock_gates_tb";
  localparam string WORD = "CLOCK_GATES_TB";

  localparam real LANE_NS = 12.5;
  localparam real FEC_NS = 11.111;
  localparam real PCLK_NS = 40.0;
  localparam int BEATS = 129;
  localparam int SOFT = 48;
  localparam int IN_MAX = 2322;
  localparam string CASE_DIR = "tests/cases/bench/workload";

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_LLR = 12'h008;
  localparam logic [11:0] REG_COEF = 12'h400;

  // enable spans in cycles from the slot start
  localparam int SPAN_FFW = 531;
  localparam int SPAN_PERBIN = 535;
  localparam int SPAN_UPDATE = 543;
  localparam int SPAN_FFI = 804;
  localparam int SPAN_CARRIER = 820;
  localparam int SPAN_DEROT_DATA = 820;
  localparam int SPAN_DEROT_ERROR = 264;

  `include "common.svh"

  // clocks

  logic clk_lane = 1'b0;
  logic clk_fec = 1'b0;
  logic pclk = 1'b0;

  initial begin
    fork
      forever #(LANE_NS / 2.0) clk_lane = ~clk_lane;
      begin
        #3.7;
        forever #(FEC_NS / 2.0) clk_fec = ~clk_fec;
      end
      begin
        #9.1;
        forever #(PCLK_NS / 2.0) pclk = ~pclk;
      end
    join_none
  end

  // two copies of the lane: u_lane as built, u_free with every clock gate held open. Each copy
  // has its own APB master, because an idle coefficient access ends one pclk later behind a gate.

  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic s_valid = 1'b0;
  logic [31:0] s_data = '0;
  logic m_ready = 1'b0;
  logic [1:0] psel = '0;
  logic [1:0] penable = '0;
  logic [1:0] pwrite = '0;
  logic [11:0] paddr[2] = '{default: '0};
  logic [31:0] pwdata[2] = '{default: '0};

  wire [1:0] s_ready;
  wire [1:0] m_valid;
  wire [31:0] m_data[2];
  wire [31:0] prdata[2];
  wire [1:0] pready;
  wire [1:0] pslverr;
  wire [15:0] scan_out[2];

  demod_lane u_lane (
      .clk_lane (clk_lane),
      .rst_n    (rst_n),
      .s_valid  (s_valid),
      .s_ready  (s_ready[0]),
      .s_data   (s_data),
      .m_valid  (m_valid[0]),
      .m_ready  (m_ready),
      .m_data   (m_data[0]),
      .clk_fec  (clk_fec),
      .paddr    (paddr[0]),
      .psel     (psel[0]),
      .penable  (penable[0]),
      .pwrite   (pwrite[0]),
      .pwdata   (pwdata[0]),
      .prdata   (prdata[0]),
      .pready   (pready[0]),
      .pslverr  (pslverr[0]),
      .presetn  (presetn),
      .pclk     (pclk),
      .test_mode(1'b0),
      .scan_en  (1'b0),
      .scan_clk (1'b0),
      .scan_in  (16'h0000),
      .scan_out (scan_out[0])
  );

  demod_lane u_free (
      .clk_lane (clk_lane),
      .rst_n    (rst_n),
      .s_valid  (s_valid),
      .s_ready  (s_ready[1]),
      .s_data   (s_data),
      .m_valid  (m_valid[1]),
      .m_ready  (m_ready),
      .m_data   (m_data[1]),
      .clk_fec  (clk_fec),
      .paddr    (paddr[1]),
      .psel     (psel[1]),
      .penable  (penable[1]),
      .pwrite   (pwrite[1]),
      .pwdata   (pwdata[1]),
      .prdata   (prdata[1]),
      .pready   (pready[1]),
      .pslverr  (pslverr[1]),
      .presetn  (presetn),
      .pclk     (pclk),
      .test_mode(1'b0),
      .scan_en  (1'b0),
      .scan_clk (1'b0),
      .scan_in  (16'h0000),
      .scan_out (scan_out[1])
  );

  initial force u_free.u_clk_rst.test_enable = 1'b1;

  // gated clocks, read just after each lane edge: 1 when the gate let the edge through

  localparam int ENGINES = 8;
  localparam int PORTS = 16;
  localparam int WORDS = 64;
  localparam logic [PORTS-1:0] PORT_GATED = 16'b1101_1100_0000_0011;
  // the transform delay lines hold both chip selects low and stop with their engine, which is
  // safe because their two ports never meet on one word
  localparam logic [PORTS-1:0] PORT_SELECTED = 16'b1111_1100_0000_0011;

  localparam string ENGINE_NAME[ENGINES] = '{
      "u_clk_rst.u_gate_ffw_b", "u_clk_rst.u_gate_ffw_c", "u_clk_rst.u_gate_ffi_b",
      "u_clk_rst.u_gate_ffi_c", "u_clk_rst.u_gate_perbin", "u_clk_rst.u_gate_update",
      "u_clk_rst.u_gate_carrier", "u_clk_rst.u_gate_derot"};
  localparam string MACRO_NAME[PORTS/2] = '{
      "u_intake_buf", "u_ffw_dl128", "u_ffw_dl64", "u_ffi_dl128", "u_ffi_dl64", "u_spec", "u_coef",
      "u_sym"};

  wire [ENGINES-1:0] engine_clk = {
      u_lane.gclk_derot, u_lane.gclk_carrier, u_lane.gclk_update, u_lane.gclk_perbin,
      u_lane.gclk_ffi_c, u_lane.gclk_ffi_b, u_lane.gclk_ffw_c, u_lane.gclk_ffw_b};
  wire [ENGINES-1:0] free_engine_clk = {
      u_free.gclk_derot, u_free.gclk_carrier, u_free.gclk_update, u_free.gclk_perbin,
      u_free.gclk_ffi_c, u_free.gclk_ffi_b, u_free.gclk_ffw_c, u_free.gclk_ffw_b};

  // macro ports in MACRO_NAME order, port 0 then port 1 of each
  wire [PORTS-1:0] port_clk = {
      u_lane.u_sym.mem_clk1, u_lane.u_sym.mem_clk0, u_lane.u_coef.mem_clk1,
      u_lane.u_coef.mem_clk0, u_lane.u_spec.mem_clk1, u_lane.u_spec.mem_clk0,
      u_lane.u_ffi_dl64.mem_clk1, u_lane.u_ffi_dl64.mem_clk0, u_lane.u_ffi_dl128.mem_clk1,
      u_lane.u_ffi_dl128.mem_clk0, u_lane.u_ffw_dl64.mem_clk1, u_lane.u_ffw_dl64.mem_clk0,
      u_lane.u_ffw_dl128.mem_clk1, u_lane.u_ffw_dl128.mem_clk0, u_lane.u_intake_buf.mem_clk1,
      u_lane.u_intake_buf.mem_clk0};
  wire [PORTS-1:0] free_port_clk = {
      u_free.u_sym.mem_clk1, u_free.u_sym.mem_clk0, u_free.u_coef.mem_clk1,
      u_free.u_coef.mem_clk0, u_free.u_spec.mem_clk1, u_free.u_spec.mem_clk0,
      u_free.u_ffi_dl64.mem_clk1, u_free.u_ffi_dl64.mem_clk0, u_free.u_ffi_dl128.mem_clk1,
      u_free.u_ffi_dl128.mem_clk0, u_free.u_ffw_dl64.mem_clk1, u_free.u_ffw_dl64.mem_clk0,
      u_free.u_ffw_dl128.mem_clk1, u_free.u_ffw_dl128.mem_clk0, u_free.u_intake_buf.mem_clk1,
      u_free.u_intake_buf.mem_clk0};
  wire [PORTS-1:0] port_csb = {
      u_lane.u_sym.csb1, u_lane.u_sym.csb0, u_lane.u_coef.csb1, u_lane.u_coef.csb0,
      u_lane.u_spec.csb1, u_lane.u_spec.csb0, u_lane.u_ffi_dl64.csb1, u_lane.u_ffi_dl64.csb0,
      u_lane.u_ffi_dl128.csb1, u_lane.u_ffi_dl128.csb0, u_lane.u_ffw_dl64.csb1,
      u_lane.u_ffw_dl64.csb0, u_lane.u_ffw_dl128.csb1, u_lane.u_ffw_dl128.csb0,
      u_lane.u_intake_buf.csb1, u_lane.u_intake_buf.csb0};
  wire [PORTS-1:0] port_csb_held = {
      u_lane.u_sym.u_mem.csb1_q, u_lane.u_sym.u_mem.csb0_q, u_lane.u_coef.u_mem.csb1_q,
      u_lane.u_coef.u_mem.csb0_q, u_lane.u_spec.u_mem.csb1_q, u_lane.u_spec.u_mem.csb0_q,
      u_lane.u_ffi_dl64.u_mem.csb1_q, u_lane.u_ffi_dl64.u_mem.csb0_q,
      u_lane.u_ffi_dl128.u_mem.csb1_q, u_lane.u_ffi_dl128.u_mem.csb0_q,
      u_lane.u_ffw_dl64.u_mem.csb1_q, u_lane.u_ffw_dl64.u_mem.csb0_q,
      u_lane.u_ffw_dl128.u_mem.csb1_q, u_lane.u_ffw_dl128.u_mem.csb0_q,
      u_lane.u_intake_buf.u_mem.csb1_q, u_lane.u_intake_buf.u_mem.csb0_q};

  wire [WORDS-1:0] word_clk;
  wire [WORDS-1:0] free_word_clk;

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    assign word_clk[w] = u_lane.u_soft_fifo.g_word[w].word_clk;
    assign free_word_clk[w] = u_free.u_soft_fifo.g_word[w].word_clk;
  end

  function automatic string port_name(input int p);
    if (PORT_GATED[p]) return $sformatf("%s.g_gate%0d", MACRO_NAME[p/2], p % 2);
    return $sformatf("%s port %0d", MACRO_NAME[p/2], p % 2);
  endfunction

  // values of the cycle before each edge

  bit judging = 1'b0;
  bit apb_active = 1'b0;
  logic cycle_rst_n;
  logic cycle_rst_n_before = 1'b0;
  logic cycle_data_start;
  logic cycle_error_start;
  logic cycle_coef_busy;
  logic cycle_coef_busy_before = 1'b0;
  logic cycle_test_enable;
  logic cycle_fifo_wr;
  logic [31:0] cycle_fifo_wdata;
  logic [PORTS-1:0] cycle_csb;
  logic [PORTS-1:0] cycle_csb_before = '1;

  int cycle = 0;
  int remain_ffw = 0;
  int remain_perbin = 0;
  int remain_update = 0;
  int remain_ffi = 0;
  int remain_carrier = 0;
  int remain_derot = 0;
  int word_pointer = 0;
  logic [31:0] word_shadow[WORDS];
  logic [WORDS-1:0] word_written = '0;
  logic [PORTS-1:0] port_settled = '0;

  int engine_open[ENGINES];
  int engine_closed[ENGINES];
  int port_open[PORTS];
  int port_closed[PORTS];
  int word_open[WORDS];
  int update_for_apb = 0;
  int port_release = 0;
  int compared[5];
  int apb_longer = 0;
  int inverse_error_held = 0;
  int inverse_error_first = 0;

  function automatic int reload(input int remain, input bit start, input int span);
    int rest;
    rest = remain > 0 ? remain - 1 : 0;
    return (start && span > rest) ? span : rest;
  endfunction

  // lock-step comparison
  // the copies must agree on the pins, on every valid element that passes between engines, and
  // on the memories that hold data across blocks. Registers inside an engine are not compared,
  // because the position counters and tags of the free copy run on while the gated copy's stop,
  // and the transform delay lines then hold different idle data.
  task automatic match(input int index, input string what, input bit active,
                       input logic [127:0] gated, input logic [127:0] free);
    if (!active) return;
    compared[index]++;
    if (gated !== free) begin
      fail($sformatf("cycle %0d: %s differs, gated %h, free %h", cycle, what, gated, free));
    end
  endtask

  task automatic compare_copies();
    match(0, "the pins", 1'b1, {s_ready[0], m_valid[0], m_data[0]},
          {s_ready[1], m_valid[1], m_data[1]});
    match(0, "the forward transform's input", 1'b1,
          {u_lane.fin_valid, u_lane.fin_first, u_lane.fin_kind, u_lane.fin_blk, u_lane.fin_idx,
           u_lane.fin_re, u_lane.fin_im},
          {u_free.fin_valid, u_free.fin_first, u_free.fin_kind, u_free.fin_blk, u_free.fin_idx,
           u_free.fin_re, u_free.fin_im});
    match(1, "the forward transform's output", u_lane.fo_valid || u_free.fo_valid,
          {u_lane.fo_valid, u_lane.fo_first, u_lane.fo_kind, u_lane.fo_blk, u_lane.fo_idx,
           u_lane.fo_re, u_lane.fo_im},
          {u_free.fo_valid, u_free.fo_first, u_free.fo_kind, u_free.fo_blk, u_free.fo_idx,
           u_free.fo_re ^ (break_expect == 4), u_free.fo_im});
    match(1, "perbin's output", u_lane.y_valid || u_free.y_valid,
          {u_lane.y_valid, u_lane.y_first, u_lane.y_kind, u_lane.y_blk, u_lane.y_idx, u_lane.y_re,
           u_lane.y_im},
          {u_free.y_valid, u_free.y_first, u_free.y_kind, u_free.y_blk, u_free.y_idx, u_free.y_re,
           u_free.y_im});
    match(1, "perbin's update stream", u_lane.ue_valid || u_free.ue_valid,
          {u_lane.ue_valid, u_lane.ue_idx, u_lane.ue_blk, u_lane.ue_re, u_lane.ue_im, u_lane.ue_w},
          {u_free.ue_valid, u_free.ue_idx, u_free.ue_blk, u_free.ue_re, u_free.ue_im, u_free.ue_w});
    // the carrier takes data blocks only
    match(1, "the inverse transform's data output",
          (u_lane.iv_valid && u_lane.iv_kind == 2'd1) ||
          (u_free.iv_valid && u_free.iv_kind == 2'd1),
          {u_lane.iv_valid, u_lane.iv_first, u_lane.iv_kind, u_lane.iv_blk, u_lane.iv_idx,
           u_lane.iv_re, u_lane.iv_im},
          {u_free.iv_valid, u_free.iv_first, u_free.iv_kind, u_free.iv_blk, u_free.iv_idx,
           u_free.iv_re, u_free.iv_im});
    match(1, "the carrier estimate", u_lane.phi_valid || u_free.phi_valid,
          {u_lane.phi_valid, u_lane.phi_blk, u_lane.phi},
          {u_free.phi_valid, u_free.phi_blk, u_free.phi});
    match(2, "the FIFO write", u_lane.fifo_wr || u_free.fifo_wr,
          {u_lane.fifo_wr, u_lane.fifo_wdata}, {u_free.fifo_wr, u_free.fifo_wdata});

    compared[3]++;
    if (u_lane.u_soft_fifo.words != u_free.u_soft_fifo.words) begin
      fail($sformatf("cycle %0d: FIFO words differ", cycle));
    end
    if (u_lane.u_intake_buf.u_mem.mem != u_free.u_intake_buf.u_mem.mem) begin
      fail($sformatf("cycle %0d: u_intake_buf contents differ", cycle));
    end
    if (u_lane.u_spec.u_mem.mem != u_free.u_spec.u_mem.mem) begin
      fail($sformatf("cycle %0d: u_spec contents differ", cycle));
    end
    if (u_lane.u_sym.u_mem.mem != u_free.u_sym.u_mem.mem) begin
      fail($sformatf("cycle %0d: u_sym contents differ", cycle));
    end
    // a coefficient access lands a cycle later in the gated copy
    if (!apb_active) begin
      compared[4]++;
      if (u_lane.u_coef.u_mem.mem != u_free.u_coef.u_mem.mem) begin
        fail($sformatf("cycle %0d: u_coef contents differ", cycle));
      end
    end
  endtask

  task automatic sample();
    cycle_rst_n = u_lane.rst_lane_n;
    cycle_data_start = u_lane.rd_start;
    cycle_error_start = u_lane.err_start;
    cycle_coef_busy = u_lane.coef_busy;
    cycle_test_enable = u_lane.test_enable;
    cycle_fifo_wr = u_lane.fifo_wr;
    cycle_fifo_wdata = u_lane.fifo_wdata;
    cycle_csb = port_csb;
    if (judging) compare_copies();
  endtask

  task automatic judge(input string gate, input bit open, input bit want, input string why_open,
                       input string why_closed);
    if (open && !want) fail($sformatf("cycle %0d: %s open %s", cycle, gate, why_open));
    if (!open && want) fail($sformatf("cycle %0d: %s closed %s", cycle, gate, why_closed));
  endtask

  task automatic stopped_idle(input int engine, input bit busy, input string unit);
    if (!engine_clk[engine] && busy) begin
      fail($sformatf("cycle %0d: %s stopped with a valid output", cycle, unit));
    end
  endtask

  task automatic evaluate();
    logic [ENGINES-1:0] engine_want;
    logic [WORDS-1:0] word_want;
    bit after_reset;
    int span_ffw;

    span_ffw = break_expect == 1 ? SPAN_FFW - 1 : SPAN_FFW;
    after_reset = !cycle_rst_n || !cycle_rst_n_before;
    if (!cycle_rst_n) begin
      remain_ffw = 0;
      remain_perbin = 0;
      remain_update = 0;
      remain_ffi = 0;
      remain_carrier = 0;
      remain_derot = 0;
      word_pointer = 0;
    end else begin
      remain_ffw = reload(remain_ffw, cycle_data_start | cycle_error_start, span_ffw);
      remain_perbin = reload(remain_perbin, cycle_data_start | cycle_error_start, SPAN_PERBIN);
      remain_update = reload(remain_update, cycle_error_start, SPAN_UPDATE);
      remain_ffi = reload(remain_ffi, cycle_data_start, SPAN_FFI);
      remain_carrier = reload(remain_carrier, cycle_data_start, SPAN_CARRIER);
      remain_derot = reload(remain_derot, cycle_data_start, SPAN_DEROT_DATA);
      remain_derot = reload(remain_derot + 1, cycle_error_start, SPAN_DEROT_ERROR);
    end

    // engine gates, open exactly in their spans
    engine_want[0] = after_reset || remain_ffw > 0;
    engine_want[1] = engine_want[0];
    engine_want[2] = after_reset || remain_ffi > 0;
    engine_want[3] = engine_want[2];
    engine_want[4] = after_reset || remain_perbin > 0;
    engine_want[5] = after_reset || remain_update > 0 || cycle_coef_busy_before;
    engine_want[6] = after_reset || remain_carrier > 0;
    engine_want[7] = after_reset || remain_derot > 0;
    if (!after_reset && remain_update == 0 && cycle_coef_busy_before && engine_clk[5]) begin
      update_for_apb++;
    end
    for (int e = 0; e < ENGINES; e++) begin
      judge(ENGINE_NAME[e], engine_clk[e], engine_want[e], "outside its enable span",
            "inside its enable span");
      if (engine_clk[e]) engine_open[e]++;
      else engine_closed[e]++;
    end

    // a stopped engine holds an idle output, or its last element would be taken again
    stopped_idle(0, u_lane.fo_valid, "fft_fwd");
    stopped_idle(4, u_lane.y_valid || u_lane.ue_valid, "perbin");
    stopped_idle(2, u_lane.iv_valid && u_lane.iv_kind == 2'd1, "fft_inv");
    stopped_idle(6, u_lane.phi_valid, "carrier");
    stopped_idle(7, u_lane.fifo_wr || u_lane.es_re != 0 || u_lane.es_im != 0, "derot_slice");
    if (!engine_clk[2] && u_lane.iv_valid && u_lane.iv_kind == 2'd2) begin
      if (inverse_error_held == 0) inverse_error_first = cycle;
      inverse_error_held++;
    end

    // macro ports: no access lost and none left enabled behind a stopped clock, and each port
    // gate open exactly in the cycles that select the port and the cycle after
    for (int p = 0; p < PORTS; p++) begin
      if (!PORT_SELECTED[p]) begin
        if (port_clk[p]) port_open[p]++;
        else port_closed[p]++;
        continue;
      end
      if (!port_clk[p] && !cycle_csb[p]) begin
        fail($sformatf("cycle %0d: %s selected with its clock stopped", cycle, port_name(p)));
      end
      // a port is judged once it has been clocked with its chip select off, in reset or after an
      // access
      if (!port_clk[p] && port_settled[p] && !port_csb_held[p]) begin
        fail($sformatf("cycle %0d: %s stopped with an access registered", cycle, port_name(p)));
      end
      if (port_clk[p] && port_csb_held[p]) port_settled[p] = 1'b1;
      if (PORT_GATED[p]) begin
        judge(port_name(p), port_clk[p],
              !cycle_csb[p] || ((!cycle_csb_before[p] || after_reset) && break_expect != 3),
              "with its chip select off in this and the previous cycle, out of reset",
              !cycle_csb[p] ? "with its chip select on" : "in the cycle after an access or a reset");
        if (port_clk[p] && cycle_csb[p]) port_release++;
      end
      if (port_clk[p]) port_open[p]++;
      else port_closed[p]++;
    end

    // FIFO word gates, open exactly in the cycles that write the word
    word_want = '0;
    if (cycle_rst_n && cycle_fifo_wr) begin
      word_want[(word_pointer + (break_expect == 2 ? 1 : 0)) % WORDS] = 1'b1;
      word_shadow[word_pointer] = cycle_fifo_wdata;
      word_written[word_pointer] = 1'b1;
      word_pointer = (word_pointer + 1) % WORDS;
    end
    for (int w = 0; w < WORDS; w++) begin
      judge($sformatf("u_soft_fifo.g_word[%0d].u_gate", w), word_clk[w], word_want[w],
            "without a write to its word", "in a cycle that writes its word");
      if (word_clk[w]) word_open[w]++;
      if (word_written[w] && u_lane.u_soft_fifo.words[w] !== word_shadow[w]) begin
        fail($sformatf("cycle %0d: FIFO word %0d holds %h, written %h", cycle, w,
                       u_lane.u_soft_fifo.words[w], word_shadow[w]));
      end
    end

    // the free copy and the test enable
    if (cycle_test_enable !== 1'b0) fail($sformatf("cycle %0d: test enable not low", cycle));
    if (free_engine_clk !== '1 || free_port_clk !== '1 || free_word_clk !== '1) begin
      fail($sformatf("cycle %0d: a gate of the free copy is closed", cycle));
    end
  endtask

  // the first two edges are left out, because a macro's chip select and a port's selected flop
  // start from zero and the lane reset reaches them only at an edge
  initial begin
    repeat (3) @(posedge clk_lane);
    judging = 1'b1;
    forever begin
      #(LANE_NS - 1.0);
      sample();
      @(posedge clk_lane);
      #1.0;
      evaluate();
      cycle_rst_n_before = cycle_rst_n;
      cycle_coef_busy_before = cycle_coef_busy;
      cycle_csb_before = cycle_csb;
      cycle++;
    end
  end

  // sample input, saturated up to in_stop

  logic [31:0] in_mem[IN_MAX];
  int in_index = 0;
  int in_stop = 0;

  always @(posedge clk_lane) begin
    if (s_valid && s_ready[0]) in_index = in_index + 1;
    if (in_index < in_stop) begin
      s_valid <= 1'b1;
      s_data <= in_mem[in_index];
    end else begin
      s_valid <= 1'b0;
      s_data <= '0;
    end
  end

  // soft output, drained unless stalled

  bit out_stall = 1'b0;
  int taken = 0;

  always @(posedge clk_fec) begin
    if (m_valid[0] && m_ready) taken++;
    m_ready <= !out_stall;
  end

  // apb

  task automatic apb_one(input int copy, input bit write, input logic [11:0] addr,
                         input logic [31:0] wdata, output logic [31:0] rdata, output int length);
    @(posedge pclk);
    psel[copy] <= 1'b1;
    penable[copy] <= 1'b0;
    pwrite[copy] <= write;
    paddr[copy] <= addr;
    pwdata[copy] <= wdata;
    @(posedge pclk);
    penable[copy] <= 1'b1;
    length = 2;
    do begin
      @(posedge pclk);
      length++;
    end while (!pready[copy] && length < 200);
    rdata = prdata[copy];
    if (!pready[copy] || pslverr[copy]) fail($sformatf("APB access of %h failed", addr));
    psel[copy] <= 1'b0;
    penable[copy] <= 1'b0;
    pwrite[copy] <= 1'b0;
  endtask

  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata);
    logic [31:0] free_rdata;
    int length;
    int free_length;
    apb_active = 1'b1;
    fork
      apb_one(0, write, addr, wdata, rdata, length);
      apb_one(1, write, addr, wdata, free_rdata, free_length);
    join
    if (rdata !== free_rdata) begin
      fail($sformatf("APB read of %h: gated %h, free %h", addr, rdata, free_rdata));
    end
    if (length != free_length && length != free_length + 1) begin
      fail($sformatf("APB access of %h: %0d pclk cycles gated, %0d free", addr, length,
                     free_length));
    end
    if (length != free_length) apb_longer++;
    repeat (4) @(posedge clk_lane);
    apb_active = 1'b0;
  endtask

  task automatic wait_lane(input int cycles);
    repeat (cycles) @(posedge clk_lane);
  endtask

  task automatic wait_taken(input int beats, input int limit);
    int waited;
    waited = 0;
    while (taken < beats && waited < limit) begin
      @(posedge clk_lane);
      waited++;
    end
    if (taken < beats) begin
      fail($sformatf("%0d soft beats after %0d cycles, %0d expected", taken, limit, beats));
    end
  endtask

  function automatic logic [31:0] ctrl(input bit mode);
    return {24'h0, 5'd5, 1'b1, mode, 1'b1};
  endfunction

  // run

  logic [31:0] coef[256];
  int resumed_from;

  initial begin
    logic [31:0] value;

    read_plusargs(32'h6a7e_0001);
    $readmemh({CASE_DIR, "/in.hex"}, in_mem);
    $readmemh({CASE_DIR, "/coef.hex"}, coef);
    if (in_mem[0][31:16] !== 16'h8001 || in_mem[IN_MAX-1] === 'x) fail({"cannot read ", CASE_DIR});
    fork
      watchdog(1ms);
    join_none

    // the seed goes straight into both coefficient macros, which saves 256 register writes
    for (int k = 0; k < 256; k++) begin
      u_lane.u_coef.u_mem.mem[k] = coef[k];
      u_free.u_coef.u_mem.mem[k] = coef[k];
    end
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #300.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_lane(8);

    // saturated oqpsk, with a long output stall that fills the fifo
    apb(1'b1, REG_LLR, 32'd8, value);
    apb(1'b1, REG_CTRL, ctrl(1'b0), value);
    in_stop = 6 * BEATS;
    wait_taken(2 * SOFT, 4000);
    out_stall = 1'b1;
    wait_lane(2500);
    out_stall = 1'b0;
    wait_taken(6 * SOFT, 6000);

    // coefficient accesses with the lane idle
    wait_lane(1200);
    apb(1'b0, REG_COEF + 12'd68, 32'h0, value);
    apb(1'b1, REG_COEF + 12'd68, value ^ 32'h0001_0001, value);
    wait_lane(100);

    // 8psk, blocks paced at 700 cycles, coefficient reads in traffic
    apb(1'b1, REG_CTRL, ctrl(1'b1), value);
    for (int b = 6; b < 10; b++) begin
      in_stop = (b + 1) * BEATS;
      if (b >= 7) apb(1'b0, REG_COEF + 12'(b * 36), 32'h0, value);
      wait_lane(700);
    end
    wait_taken(10 * SOFT, 6000);
    wait_lane(1200);

    // a lane reset in mid-traffic, then a new segment
    in_index = 0;
    in_stop = 3 * BEATS;
    wait_taken(10 * SOFT + SOFT / 2, 4000);
    rst_n = 1'b0;
    wait_lane(1);
    in_stop = in_index;
    #300.0;
    rst_n = 1'b1;
    wait_lane(8);
    apb(1'b1, REG_CTRL, ctrl(1'b1), value);
    resumed_from = taken;
    in_index = 0;
    in_stop = 2 * BEATS;
    wait_taken(resumed_from + 2 * SOFT, 4000);
    wait_lane(1200);

    // every gate must have been seen open and closed, and every word written
    $display("%-36s %8s %8s", "gate or port", "open", "closed");
    for (int e = 0; e < ENGINES; e++) begin
      $display("%-36s %8d %8d", ENGINE_NAME[e], engine_open[e], engine_closed[e]);
      if (engine_open[e] == 0 || engine_closed[e] == 0) fail({ENGINE_NAME[e], " never switched"});
    end
    for (int p = 0; p < PORTS; p++) begin
      $display("%-36s %8d %8d", port_name(p), port_open[p], port_closed[p]);
      if (port_open[p] == 0 || port_closed[p] == 0) fail({port_name(p), " never switched"});
    end
    for (int w = 0; w < WORDS; w++) begin
      if (word_open[w] == 0) fail($sformatf("FIFO word %0d never written", w));
    end
    $display("cycles %0d, soft beats %0d, FIFO word gate openings %0d", cycle, taken,
             word_open.sum());
    $display("update clock for an APB access alone %0d, port gate cycles after an access %0d",
             update_for_apb, port_release);
    $display("APB accesses one pclk longer behind the gates %0d", apb_longer);
    $display("compared %0d cycles, %0d valid stream elements, %0d FIFO writes, u_coef in %0d cycles",
             compared[3], compared[1], compared[2], compared[4]);
    if (inverse_error_held != 0) begin
      $display("NOTE fft_inv stopped with an error block's element at its output in %0d cycles, %s %0d",
               inverse_error_held, "first in cycle", inverse_error_first);
    end
    if (update_for_apb == 0) fail("no update clock cycle for an APB access alone");
    report();
  end

endmodule
`default_nettype wire
