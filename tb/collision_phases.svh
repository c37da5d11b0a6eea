  // edges as in Registers, Timing in clk_lane
  localparam int COLL_DATA_START = 1;          // last beat's edge to the data slot's first edge
  localparam int COLL_REG_EDGE = 6;            // a register changes at L6, and a read takes the value before it
  localparam int COLL_COEF_EDGE = 7;           // a coefficient access is first presented at L7
  localparam int COLL_COEF_EDGE_IDLE = 8;      // or at L8 when the update's clock was stopped
  localparam int COLL_READ_BIN = 273;          // a slot's port-1 read of position p, cycles after its start
  localparam int COLL_ERROR_SLOT = 768;        // error slot after data slot, idle lane
  localparam int COLL_LAST_WRITE = 262;        // the update's last write-back after its position 0
  localparam int COLL_BLOCK_COUNTED = 1017;    // BLOCKS changes at this edge after the data slot's start

  real         coll_pclk_ref;                  // one rising edge of pclk
  real         coll_lane_ref;                  // and one of clk_lane
  logic [31:0] coll_acc [32];

  function automatic real coll_mod(input real x, input real m);
    return x - m * $floor(x / m);
  endfunction

  // setup edge P1 whose nth clk_lane edge is at time target, 0.0 if none
  function automatic real coll_setup_for(input real target, input int nth);
    real l1;
    real gap;
    l1 = target - real'(nth - 1) * lane_ns;
    gap = coll_mod(l1 - coll_pclk_ref, pclk_ns);
    if (gap > 0.001 && gap < lane_ns - 0.001) return l1 - gap;
    return 0.0;
  endfunction

  function automatic real coll_lane_ref_after(input real t);
    return t + lane_ns - coll_mod(t - coll_lane_ref, lane_ns);
  endfunction

  // the nth clk_lane edge after a setup edge P1
  function automatic real coll_lane_edge(input real p1, input int nth);
    real first;
    first = coll_lane_ref_after(p1);
    return first + real'(nth - 1) * lane_ns;
  endfunction

  task automatic coll_refs();
    @(posedge pclk);
    coll_pclk_ref = $realtime;
    @(posedge clk_lane);
    coll_lane_ref = $realtime;
  endtask

  // edge x for a block's last beat, and setup edge p1, so that the data slot's start plus offset
  // cycles is the nth edge of p1. A second aim (nth2 not 0) made later in the same block must
  // also be reachable exactly, because only some lane edges have a pclk edge in the cycle before.
  task automatic coll_choose(input int offset, input int nth, input bit exact, output real x, output real p1,
                             input int offset2 = 0, input int nth2 = 0);
    real base;
    base = coll_lane_ref_after($realtime) + 160.0 * lane_ns;
    for (int i = 0; i < 64; i++) begin
      x = base + real'(i) * lane_ns;
      if (nth2 != 0 && coll_setup_for(x + real'(COLL_DATA_START + offset2) * lane_ns, nth2) == 0.0) continue;
      for (int slack = 0; slack < (exact ? 1 : 4); slack++) begin
        p1 = coll_setup_for(x + real'(COLL_DATA_START + offset - slack) * lane_ns, nth);
        if (p1 != 0.0) return;
      end
    end
    finish_fail("bench: no setup edge reaches the cycle aimed at");
  endtask

  // setup edge whose nth clk_lane edge is at time target, or a few cycles before it
  task automatic coll_setup_near(input real target, input int nth, input bit exact, output real p1);
    for (int slack = 0; slack < (exact ? 1 : 4); slack++) begin
      p1 = coll_setup_for(target - real'(slack) * lane_ns, nth);
      if (p1 != 0.0) return;
    end
    finish_fail($sformatf("bench: no setup edge puts lane edge %0d at %.2f ns", nth, target));
  endtask

  // wait so that an access started now has its setup phase seen at p1
  task automatic coll_wait_setup(input real p1, input string what);
    if ($realtime > p1 - 2.0 * pclk_ns) finish_fail($sformatf("bench: %s is due before the bench can start it", what));
    while ($realtime < p1 - 2.0 * pclk_ns + 1.0) @(posedge pclk or posedge clk_lane);
    #1.0;
  endtask

  // offer beats from first on and hold the one at last
  task automatic coll_offer(input int first, input int last);
    in_idx = first;
    in_offered = 1'b0;
    start_input(PACE_SATURATED, 0);
    in_stop = last;
  endtask

  // the beat at index last is taken at the lane edge x
  task automatic coll_release(input int last, input real x, input string what);
    wait_taken(last, 4 * SLOT, {what, ": beats before the held one"});
    if ($realtime > x - 3.0 * lane_ns) finish_fail($sformatf("bench: %s: the held beat is due too soon", what));
    while ($realtime < x - 3.0 * lane_ns + 1.0) @(posedge clk_lane);
    #1.0;
    in_stop = last + 1;
    wait_taken(last + 1, 4, what);
    if (in_acc_t[last] < x - 0.01 || in_acc_t[last] > x + 0.01) begin
      error($sformatf("%s: the held beat was taken at %.2f ns, not at %.2f ns", what, in_acc_t[last], x));
    end
  endtask

  function automatic real coll_at(input real d, input int cycles_after);
    return d + real'(cycles_after) * lane_ns;
  endfunction

  // block's beats out, then the lane idle again
  task automatic coll_block_out(input int blocks, input string what);
    wait_soft(blocks * SOFT, 8 * SLOT, what);
    wait_lane(3 * SLOT);
  endtask

  task automatic coll_read_table();
    for (int i = 0; i < 32; i++) coll_acc[i] = 32'h0;
    $readmemh({case_dir, "/acc.hex"}, coll_acc);
  endtask

  task automatic coll_compare_coefficients(input string what);
    compare_coefficients("coef_end.hex", what);
  endtask

  // an APB access whose PREADY must not come before lane edge `after`
  task automatic coll_not_before(input real after, input string what);
    if (apb_done_t < after) begin
      error($sformatf("%s: PREADY at %.1f ns, before the update's last write-back at %.1f ns", what, apb_done_t, after));
    end
  endtask

  // coefficient accesses against the data slot and the update

  task automatic collide_coef();
    real x;
    real p1;
    real d;
    real c0;
    real limit;
    logic [31:0] data;
    bit err;
    bit aborted;
    int bin;
    bring_up();
    coll_refs();
    coll_read_table();
    configure(1'b0, 1'b1, int'(cfg[C_RUN]), int'(LLR_RESET));
    open_phase(0);
    out_kind = READY_DRAIN;

    // segment 0: A1 on the data slot's read of its bin, A3 before the update's pass, A2 on the
    // update's read of its bin
    coll_offer(0, BEATS - 1);
    bin = int'(coll_acc[0]);
    coll_choose(COLL_READ_BIN + int'(coll_bitrev(8'(bin))), COLL_COEF_EDGE_IDLE, 1'b1, x, p1,
                COLL_ERROR_SLOT + COLL_READ_BIN + int'(coll_bitrev(8'(coll_acc[4]))), COLL_COEF_EDGE);
    d = x + real'(COLL_DATA_START) * lane_ns;
    c0 = coll_at(d, COLL_ERROR_SLOT + COLL_READ_BIN);
    fork
      coll_release(BEATS - 1, x, "collide_coef: segment 0");
      begin
        coll_wait_setup(p1, "A1");
        apb_write(coef_addr(bin), coll_acc[1]);
        if (apb_cycles > COEF_IDLE_MAX + 1) error($sformatf("A1: a write on a data slot's read took %0d pclk cycles", apb_cycles));
      end
    join
    bin = int'(coll_acc[2]);
    coll_setup_near(c0 - 10.0 * lane_ns, COLL_COEF_EDGE, 1'b0, p1);
    coll_wait_setup(p1, "A3");
    apb_write(coef_addr(bin), coll_acc[3]);
    if (apb_cycles > COEF_IDLE_MAX) error($sformatf("A3: a write ahead of the update's pass took %0d pclk cycles", apb_cycles));
    bin = int'(coll_acc[4]);
    coll_setup_near(c0 + real'(coll_bitrev(8'(bin))) * lane_ns, COLL_COEF_EDGE, 1'b1, p1);
    coll_wait_setup(p1, "A2");
    apb_write(coef_addr(bin), coll_acc[5]);
    coll_not_before(c0 + real'(COLL_LAST_WRITE + 1) * lane_ns, "A2");
    limit = coll_lane_edge(p1, COLL_COEF_EDGE) + 264.0 * lane_ns + 8.0 * pclk_ns;
    if (apb_done_t > limit) error($sformatf("A2: PREADY %.1f ns after the setup edge", apb_done_t - p1));
    coll_block_out(1, "collide_coef: segment 0");

    // segment 1: B1 read on the update's read of its bin returns the updated value
    coll_offer(BEATS, 2 * BEATS - 1);
    bin = int'(coll_acc[6]);
    coll_choose(COLL_ERROR_SLOT + COLL_READ_BIN + int'(coll_bitrev(8'(bin))), COLL_COEF_EDGE, 1'b1, x, p1);
    d = x + real'(COLL_DATA_START) * lane_ns;
    c0 = coll_at(d, COLL_ERROR_SLOT + COLL_READ_BIN);
    coll_release(2 * BEATS - 1, x, "collide_coef: segment 1");
    coll_wait_setup(p1, "B1");
    apb_read(coef_addr(bin), data);
    if (data !== coll_acc[7]) error($sformatf("B1: coefficient %0d reads %h on its update, the updated value is %h", bin, data, coll_acc[7]));
    coll_not_before(c0 + real'(COLL_LAST_WRITE + 1) * lane_ns, "B1");
    coll_block_out(2, "collide_coef: segment 1");

    // segment 2: C1 waits on the update's read of its bin, and presetn drops the transfer
    coll_offer(2 * BEATS, 3 * BEATS - 1);
    bin = int'(coll_acc[8]);
    coll_choose(COLL_ERROR_SLOT + COLL_READ_BIN + int'(coll_bitrev(8'(bin))), COLL_COEF_EDGE, 1'b1, x, p1);
    d = x + real'(COLL_DATA_START) * lane_ns;
    c0 = coll_at(d, COLL_ERROR_SLOT + COLL_READ_BIN);
    coll_release(3 * BEATS - 1, x, "collide_coef: segment 2");
    coll_wait_setup(p1, "C1");
    fork
      begin
        logic [31:0] unused;
        apb_access(1'b1, coef_addr(bin), coll_acc[9], unused, sweep_err, sweep_aborted);
      end
    join_none
    while ($realtime < c0 + 120.0 * lane_ns) @(posedge clk_lane);
    presetn = 1'b0;
    wait (!apb_busy);
    if (!sweep_aborted) error("C1: the write ended before presetn");
    #(PRESETN_MIN_NS * 2.0);
    @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    apb_access_now(1'b0, REG_CTRL, 32'h0, data, err, aborted);
    if (err || aborted || (data & CTRL_MASK) !== ctrl_word(1'b1, 1'b0, 1'b1, 5'(cfg[C_RUN]))) begin
      error($sformatf("C1: the first access after presetn: PSLVERR %0d, CTRL %h", err, data));
    end
    coll_not_before(c0 + real'(COLL_LAST_WRITE + 1) * lane_ns, "the first access after presetn, behind C1");
    coll_block_out(3, "collide_coef: segment 2");

    // segment 3, adaptation off: D1 and D2 wait a few cycles at most
    apb_write(REG_CTRL, ctrl_word(1'b1, 1'b0, 1'b0, 5'(cfg[C_RUN])));
    coll_offer(3 * BEATS, 4 * BEATS - 1);
    bin = int'(coll_acc[10]);
    coll_choose(COLL_ERROR_SLOT + COLL_READ_BIN + int'(coll_bitrev(8'(bin))), COLL_COEF_EDGE, 1'b1, x, p1,
                COLL_ERROR_SLOT + COLL_READ_BIN + int'(coll_bitrev(8'(coll_acc[12]))), COLL_COEF_EDGE);
    d = x + real'(COLL_DATA_START) * lane_ns;
    c0 = coll_at(d, COLL_ERROR_SLOT + COLL_READ_BIN);
    coll_release(4 * BEATS - 1, x, "collide_coef: segment 3");
    coll_wait_setup(p1, "D1");
    apb_write(coef_addr(bin), coll_acc[11]);
    if (apb_cycles > COEF_IDLE_MAX + 3) error($sformatf("D1: %0d pclk cycles with adaptation off", apb_cycles));
    bin = int'(coll_acc[12]);
    coll_setup_near(c0 + real'(coll_bitrev(8'(bin))) * lane_ns, COLL_COEF_EDGE, 1'b1, p1);
    coll_wait_setup(p1, "D2");
    apb_read(coef_addr(bin), data);
    if (apb_cycles > COEF_IDLE_MAX + 3) error($sformatf("D2: %0d pclk cycles with adaptation off", apb_cycles));
    if (data !== coll_acc[13]) error($sformatf("D2: coefficient %0d reads %h, unchanged it is %h", bin, data, coll_acc[13]));
    coll_block_out(4, "collide_coef: segment 3");

    finish_phase(4 * SLOT, "collide_coef");
    coll_compare_coefficients("at the end of collide_coef");
  endtask

  function automatic int coll_bitrev(input logic [7:0] value);
    logic [7:0] r;
    for (int b = 0; b < 8; b++) r[b] = value[7 - b];
    return int'(r);
  endfunction

  // register writes against data-slot starts, and CTRL in mid-segment

  task automatic collide_regs();
    real x;
    real p1;
    real d;
    int mu;
    int taken;
    logic [31:0] data;
    bring_up();
    coll_refs();
    coll_read_table();
    mu = int'(cfg[C_RUN]);
    configure(1'b0, 1'b1, mu, int'(coll_acc[0]));
    open_phase(0);
    out_kind = READY_DRAIN;

    // segment 0: the LLR scale takes effect in the data slot's first cycle, which is too late
    // segment 1: and in the cycle before, which is in time
    for (int s = 0; s < 2; s++) begin
      coll_offer(s * BEATS, (s + 1) * BEATS - 1);
      coll_choose(-s, COLL_REG_EDGE, 1'b1, x, p1);
      fork
        coll_release((s + 1) * BEATS - 1, x, $sformatf("collide_regs: segment %0d", s));
        begin
          coll_wait_setup(p1, "LLR scale");
          apb_write(REG_LLR, coll_acc[1 + s]);
        end
      join
      coll_block_out(s + 1, $sformatf("collide_regs: segment %0d", s));
    end

    // segment 2: adapt cleared and mu changed in the data slot; segment 3 then runs without
    coll_offer(2 * BEATS, 3 * BEATS - 1);
    coll_choose(100, COLL_REG_EDGE, 1'b0, x, p1);
    coll_release(3 * BEATS - 1, x, "collide_regs: segment 2");
    coll_wait_setup(p1, "CTRL in the data slot");
    apb_write(REG_CTRL, ctrl_word(1'b1, 1'b0, 1'b0, 5'd9));
    coll_block_out(3, "collide_regs: segment 2");
    in_stop = 4 * BEATS;
    coll_block_out(4, "collide_regs: segment 3");

    // segment 4: the mode to 8PSK and back between two data slots keeps the reference
    apb_write(REG_CTRL, ctrl_word(1'b1, 1'b0, 1'b1, 5'(mu)));
    in_stop = 6 * BEATS;
    wait_taken(5 * BEATS, 4 * SLOT, "collide_regs: segment 4, first block");
    d = in_acc_t[5 * BEATS - 1] + real'(COLL_DATA_START) * lane_ns;
    while ($realtime < d + 270.0 * lane_ns) @(posedge clk_lane);
    apb_write(REG_CTRL, ctrl_word(1'b1, 1'b1, 1'b1, 5'(mu)));
    apb_write(REG_CTRL, ctrl_word(1'b1, 1'b0, 1'b1, 5'(mu)));
    if (apb_done_t > d + 500.0 * lane_ns) finish_fail("bench: the mode writes ended too late");
    coll_block_out(6, "collide_regs: segment 4");

    // segment 5: enable cleared after the first data slot; its error slot still comes
    in_stop = 9 * BEATS;
    wait_taken(6 * BEATS + 1, 4 * SLOT, "collide_regs: segment 5, first block");
    wait_taken(7 * BEATS, 4 * SLOT, "collide_regs: segment 5, first block");
    d = in_acc_t[7 * BEATS - 1] + real'(COLL_DATA_START) * lane_ns;
    while ($realtime < d + 290.0 * lane_ns) @(posedge clk_lane);
    apb_write(REG_CTRL, ctrl_word(1'b0, 1'b0, 1'b1, 5'(mu)));
    if (s_ready) error("collide_regs: s_ready high at PREADY of the write that cleared CTRL.enable");
    taken = in_idx;
    while ($realtime < d + 2600.0 * lane_ns) @(posedge clk_lane);
    if (in_idx != taken) error($sformatf("collide_regs: %0d beats taken with the lane disabled", in_idx - taken));
    if (out_idx != 7 * SOFT) error($sformatf("collide_regs: %0d soft beats with the lane disabled, want %0d", out_idx, 7 * SOFT));
    apb_expect(REG_BLOCKS, 32'd7, 32'hFFFF_FFFF, "blocks done with the lane disabled");
    apb_expect(coef_addr(coll_bitrev(8'd10)), coll_acc[3], 32'hFFFF_FFFF, "a coefficient updated with the lane disabled");
    apb_expect(coef_addr(coll_bitrev(8'd130)), coll_acc[4], 32'hFFFF_FFFF, "a coefficient updated with the lane disabled");
    apb_write(REG_CTRL, ctrl_word(1'b1, 1'b0, 1'b1, 5'(mu)));
    finish_phase(12 * SLOT, "collide_regs");
    coll_compare_coefficients("at the end of collide_regs");
    apb_expect(REG_BLOCKS, 32'd9, 32'hFFFF_FFFF, "blocks done");
  endtask

  // STATUS and BLOCKS against their events, and the credit at its edge

  task automatic collide_count();
    real x;
    real p1;
    real d;
    real x_bad;
    int first;
    logic [31:0] data;
    bit err;
    bit aborted;
    bring_up();
    coll_refs();
    coll_read_table();
    configure(1'b0, 1'b0, 5, int'(LLR_RESET));
    open_phase(0);
    out_kind = READY_DRAIN;

    for (int s = 0; s < 3; s++) begin
      first = s * (BEATS + 1);
      coll_offer(first, first + BEATS - 1);
      // BLOCKS read in the cycle of the count (segment 0), written then (1), read a cycle later (2)
      coll_choose(COLL_BLOCK_COUNTED + (s == 2 ? 1 : 0), COLL_REG_EDGE, 1'b1, x, p1);
      coll_release(first + BEATS - 1, x, $sformatf("collide_count: segment %0d", s));
      coll_wait_setup(p1, "BLOCKS");
      if (s == 1) begin
        apb_access(1'b1, REG_BLOCKS, 32'hFFFF, data, err, aborted);
        if (!err) error("collide_count: a write of BLOCKS as a block is counted was not refused");
        apb_expect(REG_BLOCKS, 32'd2, 32'hFFFF_FFFF, "BLOCKS after a write in the cycle of a count");
      end else begin
        apb_read(REG_BLOCKS, data);
        if (data !== 32'(s + (s == 2 ? 1 : 0))) error($sformatf("collide_count: BLOCKS read %0d in the cycle of block %0d's count, want %0d",
                                                           data, s, s + (s == 2 ? 1 : 0)));
      end

      // the corrupted header after the block: in the read's cycle, the cycle before, the write's cycle
      wait_lane(16);
      coll_setup_near(coll_lane_ref_after($realtime) + 40.0 * lane_ns, COLL_REG_EDGE, 1'b0, p1);
      x_bad = coll_lane_edge(p1, COLL_REG_EDGE) - (s == 1 ? 2.0 : 1.0) * lane_ns;
      fork
        coll_release(first + BEATS, x_bad, "collide_count: corrupted header");
        begin
          coll_wait_setup(p1, "STATUS");
          apb_access(s == 2, REG_STATUS, 32'hFFFF_FFFF, data, err, aborted);
        end
      join
      if (err) error("collide_count: STATUS access refused");
      if (s == 0 && (data & FRAMING_MASK) !== 32'd0) error($sformatf("collide_count: STATUS read %0d in the cycle of the first error, want 0", data));
      if (s == 1 && (data & FRAMING_MASK) !== 32'd2) error($sformatf("collide_count: STATUS read %0d a cycle after the second error, want 2", data));
      if (s == 2) apb_expect(REG_STATUS, 32'd1, FRAMING_MASK, "STATUS cleared in the cycle of an error");
      if (s == 0) apb_expect(REG_STATUS, 32'd1, FRAMING_MASK, "STATUS after the first error");
      coll_block_out(s + 1, $sformatf("collide_count: segment %0d", s));
    end

    // the credit: 47 free words hold the next block, 48 let it go
    out_hold = 1'b1;
    first = 3 * (BEATS + 1);
    coll_offer(first, first + BEATS);
    wait_taken(first + BEATS, 4 * SLOT, "collide_count: segment 3");
    wait_lane(5 * SLOT);
    apb_expect(REG_BLOCKS, 32'd4, 32'hFFFF_FFFF, "blocks done with the output held");
    in_stop = first + 2 * BEATS;
    wait_taken(first + 2 * BEATS, 4 * SLOT, "collide_count: segment 4");
    wait_lane(8 * SLOT);
    release_beats(30);
    wait_lane(6 * SLOT);
    apb_expect(REG_BLOCKS, 32'd4, 32'hFFFF_FFFF, "blocks done with 47 free words");
    release_beats(1);
    d = $realtime;
    data = 32'd4;
    while (data == 32'd4 && $realtime < d + 800.0 * lane_ns) apb_read(REG_BLOCKS, data);
    if (data != 32'd5) error($sformatf("collide_count: with 48 free words BLOCKS is %0d after %0d cycles", data, int'(cycles(d, $realtime))));
    else note($sformatf("collide_count: the waiting block counted %0d cycles after the 48th free word", int'(cycles(d, apb_done_t))));
    out_hold = 1'b0;
    finish_phase(8 * SLOT, "collide_count");
    apb_expect(REG_STATUS, 32'd1, FRAMING_MASK, "STATUS at the end");
  endtask

  // APB accesses against each other and against the lane half's reset

  // two transfers back to back: the second setup phase in the cycle after the first PREADY
  task automatic coll_back_to_back(input bit write_a, input logic [11:0] addr_a, input logic [31:0] data_a,
                                   input bit write_b, input logic [11:0] addr_b, input logic [31:0] data_b,
                                   output logic [31:0] read_b, output int cycles_a, output int cycles_b);
    int waits;
    apb_busy = 1'b1;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write_a;
    paddr <= addr_a;
    pwdata <= data_a;
    @(posedge pclk);
    penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (!pready && waits < APB_WAIT_MAX);
    cycles_a = waits + 1;
    penable <= 1'b0;
    pwrite <= write_b;
    paddr <= addr_b;
    pwdata <= data_b;
    @(posedge pclk);
    penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (!pready && waits < APB_WAIT_MAX);
    cycles_b = waits + 1;
    read_b = prdata;
    if (pslverr) error($sformatf("back to back: the access to %h was refused", addr_b));
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic coll_refused(input bit write, input logic [11:0] addr, input int want_cycles, input string what);
    logic [31:0] data;
    bit err;
    bit aborted;
    apb_access(write, addr, 32'hA5A5_5A5A, data, err, aborted);
    if (!err || data !== 32'h0 || apb_cycles != want_cycles) begin
      error($sformatf("%s %s %h: PSLVERR %0d, PRDATA %h, %0d pclk cycles; want PSLVERR, 0, %0d", what,
                      write ? "write" : "read", addr, err, data, apb_cycles, want_cycles));
    end
  endtask

  task automatic collide_apb();
    logic [31:0] data;
    logic [31:0] word;
    bit err;
    bit aborted;
    int cycles_a;
    int cycles_b;
    real fall;
    bring_up();

    // back to back
    word = ctrl_word(1'b0, 1'b1, 1'b1, 5'd17);
    coll_back_to_back(1'b1, REG_CTRL, word, 1'b0, REG_CTRL, 32'h0, data, cycles_a, cycles_b);
    if ((data & CTRL_MASK) !== word || cycles_a != REG_CYCLES || cycles_b != REG_CYCLES) begin
      error($sformatf("write then read back to back: CTRL %h after %0d and %0d pclk cycles, want %h after 8 and 8", data, cycles_a, cycles_b, word));
    end
    coll_back_to_back(1'b1, coef_addr(9), 32'h1357_2468, 1'b0, coef_addr(9), 32'h0, data, cycles_a, cycles_b);
    if (data !== 32'h1357_2468) error($sformatf("coefficient write then read back to back: %h", data));
    coll_back_to_back(1'b1, REG_LLR, 32'h33, 1'b1, REG_LLR, 32'h44, data, cycles_a, cycles_b);
    apb_expect(REG_LLR, 32'h44, 32'hFFFF_FFFF, "two writes back to back");
    apb_write(coef_addr(9), coef_seed[9]);

    // byte address bits and bits outside the fields
    apb_write(12'h006, 32'hFFFF_FF00 | ctrl_word(1'b0, 1'b0, 1'b1, 5'd9));
    apb_expect(REG_CTRL, ctrl_word(1'b0, 1'b0, 1'b1, 5'd9), 32'hFFFF_FFFF, "CTRL written at 006");
    apb_expect(12'h007, ctrl_word(1'b0, 1'b0, 1'b1, 5'd9), 32'hFFFF_FFFF, "CTRL read at 007");
    apb_expect(12'h013, 32'h0, 32'hFFFF_FFFF, "BLOCKS read at 013");
    apb_write(12'h40E, 32'hCAFE_0123);
    apb_expect(12'h40C, 32'hCAFE_0123, 32'hFFFF_FFFF, "coefficient 3 written at 40E");
    apb_expect(12'h40D, 32'hCAFE_0123, 32'hFFFF_FFFF, "coefficient 3 read at 40D");
    apb_write(12'h40C, coef_seed[3]);

    // outside the map and read-only
    coll_refused(1'b0, 12'h014, REG_CYCLES, "next to the registers");
    coll_refused(1'b1, 12'h017, REG_CYCLES, "next to the registers");
    coll_refused(1'b1, 12'h3FC, REG_CYCLES, "below the coefficients");
    coll_refused(1'b1, 12'h800, REG_CYCLES, "above the coefficients");
    coll_refused(1'b0, 12'hFFF, REG_CYCLES, "the top of the map");
    coll_refused(1'b1, REG_ID, REG_CYCLES, "the identity");
    coll_refused(1'b1, REG_BLOCKS, REG_CYCLES, "blocks done");
    apb_access(1'b1, REG_STATUS, 32'h1234, data, err, aborted);
    if (err || apb_cycles != REG_CYCLES) error($sformatf("a STATUS write: PSLVERR %0d after %0d pclk cycles", err, apb_cycles));
    apb_expect(REG_CTRL, ctrl_word(1'b0, 1'b0, 1'b1, 5'd9), 32'hFFFF_FFFF, "CTRL after the refused accesses");
    apb_expect(REG_ID, id_value, 32'hFFFF_FFFF, "the identity after a write");
    apb_expect(coef_addr(0), coef_seed[0], 32'hFFFF_FFFF, "coefficient 0 after a write to 800");
    apb_expect(coef_addr(255), coef_seed[255], 32'hFFFF_FFFF, "coefficient 255 after a write to 3FC");

    // rst_n falls in a coefficient write's access phase, before L1: PSLVERR by the third pclk
    // edge after the fall, and the write never lands
    fork
      begin
        logic [31:0] unused;
        apb_access(1'b1, coef_addr(6), ~coef_seed[6], unused, sweep_err, sweep_aborted);
      end
    join_none
    wait (psel && penable);
    #(1.0);
    rst_n = 1'b0;
    in_blocked = 1'b1;
    fall = $realtime;
    wait (!apb_busy);
    if (!sweep_err || apb_done_t > fall + 4.0 * pclk_ns) begin
      error($sformatf("a write met by rst_n: PSLVERR %0d, PREADY sampled %.1f ns after the fall", sweep_err, apb_done_t - fall));
    end
    coll_refused(1'b1, coef_addr(5), REFUSED_CYCLES, "with the lane half in reset,");
    coll_refused(1'b0, REG_CTRL, REFUSED_CYCLES, "with the lane half in reset,");
    #(RST_N_MIN_NS);
    rst_n = 1'b1;
    repeat (12) @(posedge pclk);
    apb_expect(coef_addr(6), coef_seed[6], 32'hFFFF_FFFF, "coefficient 6 after a write met by rst_n before L1");
    apb_expect(coef_addr(5), coef_seed[5], 32'hFFFF_FFFF, "coefficient 5 written in reset");
  endtask

  // A collision phase follows its run's own checks. It starts from both resets, like a run,
  // and reads the files in its own folder inside the run's.
  task automatic collision_phase(input string name);
    in_run = 1'b0;
    out_open = 1'b0;
    wait_lane(4);
    in_idx = 0;
    in_stop = 0;
    in_offered = 1'b0;
    in_withdraw = 1'b0;
    in_blocked = 1'b0;
    in_last_offer = -1;
    out_kind = READY_DRAIN;
    out_hold = 1'b0;
    out_release = 0;
    exp_n = 0;
    out_idx = 0;
    mismatches = 0;
    note($sformatf("collision phase %s", name));
    load_folder({"tests/cases/bench/", test_name, "/", name});
    case (name)
      "collide_coef": collide_coef();
      "collide_regs": collide_regs();
      "collide_count": collide_count();
      "collide_apb": collide_apb();
      default: finish_fail($sformatf("bench: no collision phase named %s", name));
    endcase
  endtask

  // The phases are called from this one place, because the simulator copies a task's code into
  // every place that calls it.
  task automatic collision_phases();
    string names [$];
    case (test_name)
      "coef_apb": names = '{"collide_coef", "collide_apb"};
      "mode_change": names = '{"collide_regs"};
      "framing": names = '{"collide_count"};
      default: names = '{};
    endcase
    foreach (names[i]) collision_phase(names[i]);
  endtask
