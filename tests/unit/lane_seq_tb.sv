`timescale 1ns/1ps
`default_nettype none
module lane_seq_tb;

  localparam int FWD_LAT = 14;
  localparam int PERBIN_LAT = 4;
  localparam int INV_LAT = 14;
  localparam int CAR_LAT = 16;
  localparam int UPD_LAT = 8;
  localparam int DS_SPAN = 264;
  localparam int SPAN_FFW = 4 + 510 + FWD_LAT + 3;
  localparam int SPAN_PERBIN = SPAN_FFW + PERBIN_LAT;
  localparam int SPAN_UPDATE = SPAN_PERBIN + UPD_LAT;
  localparam int SPAN_FFI = 4 + 765 + FWD_LAT + PERBIN_LAT + INV_LAT + 3;
  localparam int SPAN_CAR = SPAN_FFI + CAR_LAT;
  localparam int RESTART = 256 + 255 + FWD_LAT;
  localparam int MAXB = 32768;
  localparam int SOFT = 59;         // first soft beat in the FIFO, cycles after the error slot start
  localparam int LAT_MAX = 257 + 768 + SOFT;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic enable = 1'b0;
  logic ctrl_mode = 1'b0;
  logic ctrl_adapt = 1'b1;
  logic [4:0] ctrl_mu = 5'd7;
  logic [7:0] ctrl_llr_scale = 8'd16;
  logic [3:0] slot_ready = '0;
  logic [3:0][15:0] slot_tau = '0;
  logic [3:0] slot_seg = '0;
  logic rd_start;
  logic [1:0] rd_slot;
  logic hold_last;
  logic err_start;
  logic [1:0] err_blk;
  logic fin_valid;
  logic fin_first;
  logic [1:0] fin_kind;
  logic [1:0] fin_blk;
  logic [7:0] fin_idx;
  logic [3:0][15:0] meta_tau;
  logic [3:0] meta_mode;
  logic [3:0] meta_noref;
  logic [3:0][7:0] meta_llr_scale;
  logic [3:0][4:0] meta_mu;
  logic [3:0] meta_adapt;
  logic [6:0] fifo_free = 7'd64;
  logic fifo_wr = 1'b0;
  logic coef_busy = 1'b0;
  logic en_ffw;
  logic en_ffi;
  logic en_perbin;
  logic en_update;
  logic en_carrier;
  logic en_derot;
  logic block_done;

  always #6.25 clk = ~clk;

  lane_seq #(
      .FWD_LAT(FWD_LAT), .PERBIN_LAT(PERBIN_LAT), .INV_LAT(INV_LAT), .CAR_LAT(CAR_LAT),
      .UPD_LAT(UPD_LAT), .DS_SPAN(DS_SPAN)
  ) dut (
      .clk(clk), .rst_n(rst_n), .enable(enable), .ctrl_mode(ctrl_mode), .ctrl_adapt(ctrl_adapt),
      .ctrl_mu(ctrl_mu), .ctrl_llr_scale(ctrl_llr_scale),
      .slot_ready(slot_ready), .slot_tau(slot_tau), .slot_seg(slot_seg),
      .rd_start(rd_start), .rd_slot(rd_slot), .hold_last(hold_last),
      .err_start(err_start), .err_blk(err_blk),
      .fin_valid(fin_valid), .fin_first(fin_first), .fin_kind(fin_kind), .fin_blk(fin_blk),
      .fin_idx(fin_idx),
      .meta_tau(meta_tau), .meta_mode(meta_mode), .meta_noref(meta_noref),
      .meta_llr_scale(meta_llr_scale), .meta_mu(meta_mu), .meta_adapt(meta_adapt),
      .fifo_free(fifo_free), .fifo_wr(fifo_wr), .coef_busy(coef_busy),
      .en_ffw(en_ffw), .en_ffi(en_ffi), .en_perbin(en_perbin), .en_update(en_update),
      .en_carrier(en_carrier), .en_derot(en_derot), .block_done(block_done));

  // bookkeeping
  int cyc = 0;
  int t0 = -1;
  int errors = 0;
  int brk = 0;

  // per block: header, cycle made complete, data slot, credit grant, error slot (-1: not yet)
  logic [15:0] b_tau[MAXB];
  logic        b_seg[MAXB];
  int R[MAXB];
  int D[MAXB];
  int G[MAXB];
  int E[MAXB];
  int arrived = 0;      // blocks made complete in the intake model
  int started = 0;      // data slots seen
  int errored = 0;      // error slots seen
  int done_pulses = 0;

  // stimulus controls
  bit supply = 1'b0;    // keep the intake model full
  bit drain = 1'b1;     // FIFO read side running
  int drain_floor = 0;  // the read side stops at this many words
  bit fec_reset = 1'b0; // FIFO read side in reset: emptied, fifo_free 0
  bit seg_next = 1'b1;  // segment flag of the next block
  bit obey_hold = 1'b1; // the intake model takes no last beat in a cycle after hold_last
  int ready_at[$];      // when not empty: cycles at which the next blocks are made complete

  task automatic fail(input string msg);
    errors++;
    if (errors < 20) $display("FAIL cycle %0d: %s", cyc, msg);
  endtask

  // intake, derotator and FIFO models
  int occ = 0;
  int wr_left = 0;
  int wr_next = 0;
  int wr_total = 0;
  int slot_free_at[4] = '{0, 0, 0, 0};
  bit hold_d = 1'b0;    // hold_last in the cycle before
  int held = 0;         // cycles in which a due last beat waited for hold_last alone

  always @(posedge clk) begin
    int occ_next;
    if (rst_n) begin
      // a block's last beat is taken when its slot is free again, or from the cycle given for it
      if (arrived < MAXB && (supply || (ready_at.size() > 0 && cyc >= ready_at[0]))) begin
        if (ready_at.size() > 0 && cyc == ready_at[0] &&
            (slot_ready[arrived % 4] || cyc < slot_free_at[arrived % 4])) begin
          fail($sformatf("bench: block %0d due at %0d but its intake slot is busy", arrived, cyc));
        end
        if (obey_hold && hold_d && !slot_ready[arrived % 4] && cyc >= slot_free_at[arrived % 4]) begin
          held++;
        end else if (!slot_ready[arrived % 4] && cyc >= slot_free_at[arrived % 4]) begin
          if (!supply) void'(ready_at.pop_front());
          b_tau[arrived] = 16'($urandom);
          b_seg[arrived] = seg_next;
          seg_next = 1'b0;
          R[arrived] = cyc;
          slot_ready[arrived % 4] <= 1'b1;
          slot_tau[arrived % 4] <= b_tau[arrived];
          slot_seg[arrived % 4] <= b_seg[arrived];
          arrived++;
        end
      end
      if (rd_start) begin
        slot_free_at[rd_slot] = cyc + 256;
        slot_ready[rd_slot] <= 1'b0;
      end

      // derot_slice: 48 writes, one every four cycles from E + 20
      if (err_start) begin
        wr_left = 48;
        wr_next = cyc + 20;
      end
      occ_next = occ;
      if (fifo_wr) begin
        if (occ >= 64) fail("write into a full FIFO");
        occ_next++;
        wr_total++;
      end
      if (drain && occ > drain_floor && cyc % 2 == 0) occ_next--;
      if (fec_reset) occ_next = 0;
      occ = occ_next;
      fifo_free <= fec_reset ? 7'd0 : 7'(64 - occ);
      hold_d = hold_last;
      if (wr_left > 0 && cyc + 1 == wr_next) begin
        fifo_wr <= 1'b1;
        wr_left--;
        wr_next += 4;
      end else begin
        fifo_wr <= 1'b0;
      end
    end
  end

  // reference model
  int out_ref = 0;
  bit room_next_ref;
  bit room_ref = 1'b0;
  int slot_at;          // the cycle in which a slot decided now would start
  int last_start = -1;  // the last slot start (-1: none since reset)
  bit boundary;
  bit idle;
  bit hold_exp;
  bit prev_mode = 1'b0;
  bit exp_rd;
  bit exp_err;
  int exp_err_n;
  int sched_kind[$];    // slots started: kind, block, start cycle
  int sched_n[$];
  int sched_s[$];
  bit en_exp[6];
  int last_s_data = -100000;
  int last_s_err = -100000;
  int last_s_any = -100000;
  bit exp_rd_d = 1'b0;
  bit exp_err_d = 1'b0;

  // the schedule's invariants, at each slot start s
  task automatic check_start(input int s, input int kind, input int n);
    if (last_start >= 0) begin
      if (s - last_start < 256) fail($sformatf("slot at %0d only %0d cycles after the last", s, s - last_start));
      if ((s - last_start) % 256 != 0 && s - last_start < RESTART)
        fail($sformatf("slot at %0d off the grid %0d cycles after the last, before the transforms are empty", s, s - last_start));
    end
    if (kind == 1 && n > 0) begin
      if (s < D[n-1] + 512) fail($sformatf("data slot %0d at D[%0d] + %0d", n, n - 1, s - D[n-1]));
      if (n > 1 && E[n-2] < 0) fail($sformatf("data slot %0d before error slot %0d", n, n - 2));
    end
    if (kind == 2) begin
      if (s < D[n] + 768) fail($sformatf("error slot %0d at D + %0d", n, s - D[n]));
      if (D[n+1] >= 0 && s != D[n+1] + 256)
        fail($sformatf("error slot %0d at D[%0d] + %0d, not one slot after it", n, n + 1, s - D[n+1]));
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && t0 < 0) t0 = cyc;
    if (t0 >= 0) begin
      // compare the slot starts of the previous decision
      if (rd_start) begin
        if (!exp_rd_d) fail("unexpected rd_start");
        if (rd_slot != 2'(started % 4)) fail($sformatf("rd_slot %0d for block %0d", rd_slot, started));
        check_start(cyc, 1, started);
        last_start = cyc;
        D[started] = cyc;
        sched_kind.push_back(1);
        sched_n.push_back(started);
        sched_s.push_back(cyc);
        last_s_data = cyc;
        last_s_any = cyc;
        started++;
      end else if (exp_rd_d) begin
        fail($sformatf("missing rd_start for block %0d", started));
      end
      if (err_start) begin
        if (!exp_err_d) begin
          fail("unexpected err_start");
        end else begin
          if (err_blk != 2'(errored % 4)) fail($sformatf("err_blk %0d for block %0d", err_blk, errored));
          check_start(cyc, 2, errored);
          last_start = cyc;
          E[errored] = cyc;
          sched_kind.push_back(2);
          sched_n.push_back(errored);
          sched_s.push_back(cyc);
          last_s_err = cyc;
          last_s_any = cyc;
          errored++;
        end
      end else if (exp_err_d) begin
        fail($sformatf("missing err_start for block %0d", errored));
      end

      // hold_last: from D + 510 of the last data-slotted block until its error slot starts
      hold_exp = started > 0 && cyc >= D[started-1] + 510 && E[started-1] < 0;
      if (hold_last !== hold_exp) fail($sformatf("hold_last %b, want %b", hold_last, hold_exp));

      // the grid runs from the last slot start, or from reset before the first
      slot_at = cyc + 1;
      boundary = ((slot_at - (last_start >= 0 ? last_start : t0)) % 256) == 0;
      idle = last_start < 0 || slot_at - last_start >= RESTART;

      // credit: the block whose data slot came last, from D + 511, when the FIFO had room in
      // the cycle before
      room_next_ref = (int'(fifo_free) - out_ref >= 48);
      if (started > 0 && G[started-1] < 0 && cyc >= D[started-1] + 511 && room_ref) begin
        G[started-1] = cyc;
        out_ref += 48;
      end
      if (fifo_wr) out_ref--;
      room_ref = room_next_ref;

      // slot decisions: data first, then the oldest block waiting for its error slot
      exp_rd = 1'b0;
      exp_err = 1'b0;
      if ((boundary || idle) && enable && slot_ready[started % 4] &&
          (started == 0 || slot_at >= D[started-1] + 512) &&
          (started == 0 || E[started-1] >= 0 || G[started-1] >= 0)) begin
        exp_rd = 1'b1;
      end
      if (!exp_rd && boundary && errored < started && G[errored] >= 0 && slot_at >= D[errored] + 768) begin
        exp_err = 1'b1;
        exp_err_n = errored;
      end
      exp_rd_d = exp_rd;
      exp_err_d = exp_err;
    end
  end

  // metadata, one cycle after each slot start, against the controls of its decision cycle
  bit [1:0] kind_d1 = 0;
  int dstarted = 0;
  int derrored = 0;
  int n_d1;
  bit mode_at_dec;
  bit [4:0] mu_at_dec;
  bit adapt_at_dec;
  bit [7:0] llr_at_dec;
  bit mode_prev_cycle = 1'b0;
  bit [4:0] mu_prev_cycle = '0;
  bit adapt_prev_cycle = 1'b0;
  bit [7:0] llr_prev_cycle = '0;

  always @(posedge clk) begin
    if (t0 >= 0) begin
      if (kind_d1 == 1) begin
        if (meta_tau[n_d1 % 4] !== b_tau[n_d1]) fail($sformatf("meta_tau of block %0d", n_d1));
        if (meta_mode[n_d1 % 4] !== mode_at_dec) fail($sformatf("meta_mode of block %0d", n_d1));
        if (meta_llr_scale[n_d1 % 4] !== llr_at_dec) fail($sformatf("meta_llr_scale of block %0d", n_d1));
        if (meta_noref[n_d1 % 4] !== (b_seg[n_d1] | (mode_at_dec != prev_mode)))
          fail($sformatf("meta_noref of block %0d: %b", n_d1, meta_noref[n_d1 % 4]));
        if (meta_mu[n_d1 % 4] !== mu_at_dec) fail($sformatf("meta_mu of block %0d", n_d1));
        if (meta_adapt[n_d1 % 4] !== adapt_at_dec) fail($sformatf("meta_adapt of block %0d", n_d1));
        prev_mode = mode_at_dec;
      end
      kind_d1 = rd_start ? 1 : (err_start ? 2 : 0);
      n_d1 = rd_start ? dstarted : derrored;
      if (rd_start) dstarted++;
      if (err_start) derrored++;
      mode_at_dec = mode_prev_cycle;
      mu_at_dec = mu_prev_cycle;
      adapt_at_dec = adapt_prev_cycle;
      llr_at_dec = llr_prev_cycle;
      mode_prev_cycle = ctrl_mode;
      mu_prev_cycle = ctrl_mu;
      adapt_prev_cycle = ctrl_adapt;
      llr_prev_cycle = ctrl_llr_scale;
    end
  end

  // input tags and clock enables
  bit coef_busy_d = 1'b0;
  bit done_due = 1'b0;
  int wr_seen = 0;

  always @(posedge clk) begin
    int k;
    bit in_slot;
    int s_kind;
    int s_n;
    bit first;
    int ref_cycle;
    if (t0 >= 0) begin
      // fin_idx follows the grid of the latest slot start, from the cycle after it
      ref_cycle = t0;
      for (k = sched_s.size() - 1; k >= 0 && k >= sched_s.size() - 3; k--) begin
        if (sched_s[k] <= cyc - 1 && sched_s[k] > ref_cycle) ref_cycle = sched_s[k];
      end
      if (fin_idx !== 8'((cyc - ref_cycle - 4) % 256 + 256)) fail($sformatf("fin_idx %0d", fin_idx));
      in_slot = 1'b0;
      first = 1'b0;
      s_kind = 0;
      s_n = 0;
      for (k = sched_s.size() - 1; k >= 0 && k >= sched_s.size() - 3; k--) begin
        if (cyc - 4 >= sched_s[k] && cyc - 4 <= sched_s[k] + 255) begin
          in_slot = 1'b1;
          s_kind = sched_kind[k];
          s_n = sched_n[k];
          first = (cyc - 4 == sched_s[k]);
        end
      end
      if (fin_valid !== in_slot) fail($sformatf("fin_valid %b", fin_valid));
      if (in_slot && (fin_kind != 2'(s_kind) || fin_blk != 2'(s_n % 4)))
        fail($sformatf("fin_kind %0d fin_blk %0d, want %0d %0d", fin_kind, fin_blk, s_kind, s_n % 4));
      if (!in_slot && fin_kind != 2'd0) fail("fin_kind not idle");
      if (fin_first !== first) fail("fin_first");

      en_exp[0] = (cyc - last_s_any) < SPAN_FFW;
      en_exp[1] = (cyc - last_s_any) < SPAN_PERBIN;
      en_exp[2] = (cyc - last_s_err) < SPAN_UPDATE || coef_busy_d;
      en_exp[3] = (cyc - last_s_data) < SPAN_FFI;
      en_exp[4] = (cyc - last_s_data) < SPAN_CAR;
      en_exp[5] = (cyc - last_s_data) < SPAN_CAR || (cyc - last_s_err) < DS_SPAN;
      // the gates stay open from reset into the first cycle after it
      if (cyc == t0) begin
        for (k = 0; k < 6; k++) en_exp[k] = 1'b1;
      end
      // a start in this very cycle is seen on rd_start/err_start now
      if (rd_start || err_start) begin
        en_exp[0] = 1'b1;
        en_exp[1] = 1'b1;
      end
      if (err_start) begin
        en_exp[2] = 1'b1;
        en_exp[5] = 1'b1;
      end
      if (rd_start) begin
        en_exp[3] = 1'b1;
        en_exp[4] = 1'b1;
        en_exp[5] = 1'b1;
      end
      if ({en_ffw, en_perbin, en_update, en_ffi, en_carrier, en_derot} !==
          {en_exp[0], en_exp[1], en_exp[2], en_exp[3], en_exp[4], en_exp[5]})
        fail($sformatf("enables %b%b%b%b%b%b, want %b%b%b%b%b%b", en_ffw, en_perbin, en_update,
                       en_ffi, en_carrier, en_derot, en_exp[0], en_exp[1], en_exp[2], en_exp[3],
                       en_exp[4], en_exp[5]));
      coef_busy_d = coef_busy;
      if (block_done) done_pulses++;
      if (block_done !== done_due) fail("block_done not in the cycle after a block's 48th write");
      done_due = 1'b0;
      if (fifo_wr) begin
        wr_seen++;
        done_due = (wr_seen % 48 == 0);
      end
    end
  end

  // scenario
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  int n0;
  int n1;
  int waited;

  // sweep figures
  int worst_wait = 0;
  int worst_kept = 0;
  int worst_moved = 0;
  int moved = 0;

  task automatic wait_started(input int count);
    waited = 0;
    while (started < count && waited < 5000) begin
      wait_cycles(1);
      waited++;
    end
    if (started < count) begin
      $display("lane_seq_tb FAIL: data slot %0d never started", count - 1);
      $fatal(1);
    end
  endtask

  task automatic wait_idle();
    waited = 0;
    while ((errored < arrived || ready_at.size() > 0) && waited < 20000) begin
      wait_cycles(1);
      waited++;
    end
    if (errored < arrived) fail("bench: blocks still waiting for their error slots");
    wait_cycles(RESTART + 100);
  endtask

  // with the hold obeyed, the fifo draining and ctrl enable set, no error slot moves and every
  // block is within LAT_MAX
  task automatic block_figures(input int n);
    int wait_d;
    int lat;
    wait_d = D[n] - (R[n] + 1);
    lat = E[n] + SOFT - R[n];
    if (wait_d > 256) fail($sformatf("block %0d waited %0d cycles from completion to its data slot", n, wait_d));
    if (wait_d > worst_wait) worst_wait = wait_d;
    if (E[n] == D[n] + 768) begin
      if (lat > worst_kept) worst_kept = lat;
    end else begin
      moved++;
      if (lat > worst_moved) worst_moved = lat;
      if (obey_hold) fail($sformatf("block %0d: error slot moved to D + %0d", n, E[n] - D[n]));
    end
    if (obey_hold && lat > LAT_MAX) fail($sformatf("block %0d: %0d cycles from last beat to first soft beat", n, lat));
  endtask

  task automatic print_sweep(input string what);
    string how;
    how = obey_hold ? "obeyed" : "ignored";
    $display("sweep after %s, hold %s: wait %0d, last beat to first soft beat %0d (error slot kept), %0d (moved, %0d blocks)",
             what, how, worst_wait, worst_kept, worst_moved, moved);
    worst_wait = 0;
    worst_kept = 0;
    worst_moved = 0;
    moved = 0;
  endtask

  // block c is due at D_B + off, after b follows a in the saturated rhythm (steady) or starts at
  // an idle lane
  task automatic trial(input bit steady, input int off);
    int na;
    int nb;
    int nc;
    na = arrived;
    ready_at.push_back(cyc + 5);
    wait_started(na + 1);
    nb = na;
    if (steady) begin
      nb = na + 1;
      ready_at.push_back(D[na] + 256);
      wait_started(nb + 1);
    end
    nc = nb + 1;
    ready_at.push_back(D[nb] + off);
    wait_idle();
    for (int n = na; n <= nc; n++) block_figures(n);
    if (off <= 510 && (D[nc] != D[nb] + 512 || E[nb] != D[nb] + 768))
      fail($sformatf("due at D + %0d: data slot at D + %0d, error slot before it at D + %0d, want 512 and 768",
                     off, D[nc] - D[nb], E[nb] - D[nb]));
    if (obey_hold && off >= 511 && off <= 768 &&
        (R[nc] != D[nb] + 769 || D[nc] != D[nb] + 1024 || E[nb] != D[nb] + 768))
      fail($sformatf("due at D + %0d: last beat at D + %0d, data slot at D + %0d, error slot before it at D + %0d, want 769, 1024, 768",
                     off, R[nc] - D[nb], D[nc] - D[nb], E[nb] - D[nb]));
    if (obey_hold && off > 768 && R[nc] != D[nb] + off)
      fail($sformatf("due at D + %0d: last beat held to D + %0d", off, R[nc] - D[nb]));
    if (!obey_hold && steady && off >= 511 && off <= 766 && (D[nc] != D[nb] + 768 || E[nb] != D[nb] + 1024))
      fail($sformatf("hold ignored, complete at D + %0d: data slot at D + %0d, error slot before it at D + %0d, want 768 and 1024",
                     off, D[nc] - D[nb], E[nb] - D[nb]));
    if (!obey_hold && !steady && off >= 523 && off <= 766 && (D[nc] != R[nc] + 2 || E[nb] != D[nc] + 256))
      fail($sformatf("hold ignored, complete at D + %0d of a lone block: data slot at D + %0d, error slot at D + %0d",
                     off, D[nc] - D[nb], E[nb] - D[nb]));
  endtask

  // paced blocks after a prefix in the saturated rhythm, returning the longest time from a last
  // beat to its block's first soft beat
  bit pacing = 1'b0;

  task automatic paced_run(input int period, input int count, input int prefix, input int phase,
                           output int worst, output int off_rate);
    int first;
    first = arrived;
    pacing = 1'b1;
    fork
      begin
        int due;
        int base;
        base = cyc + 10;
        for (int k = 0; k < prefix + count; k++) begin
          if (k > 0) begin
            while (D[first + k - 1] < 0) wait_cycles(1);
          end
          if (k == prefix && prefix > 0) base = R[first + k - 1] + 129 + phase;
          due = (k < prefix) ? cyc + 1 : base + (k - prefix) * period;
          if (k > 0 && R[first + k - 1] + 129 > due) due = R[first + k - 1] + 129;
          if (k > 0 && D[first + k - 1] + 256 > due) due = D[first + k - 1] + 256;
          if (due <= cyc) due = cyc + 1;
          ready_at.push_back(due);
          while (arrived <= first + k) wait_cycles(1);
        end
        pacing = 1'b0;
      end
    join_none
    waited = 0;
    while (pacing && waited < (prefix + count) * (period + 1024)) begin
      wait_cycles(1);
      waited++;
    end
    if (pacing) fail($sformatf("bench: blocks paced at %0d cycles did not all arrive", period));
    wait_idle();
    worst = 0;
    off_rate = 0;
    for (int n = first; n < first + prefix + count; n++) begin
      block_figures(n);
      if (E[n] + SOFT - R[n] > worst) worst = E[n] + SOFT - R[n];
      if (n >= first + prefix + 2 && D[n] - D[n-1] != 512) off_rate++;
    end
  endtask

  initial begin
    if ($test$plusargs("break")) brk = 1;
    for (int i = 0; i < MAXB; i++) begin
      R[i] = -1;
      D[i] = -1;
      G[i] = -1;
      E[i] = -1;
    end
    wait_cycles(4);
    rst_n <= 1'b1;
    enable <= 1'b1;

    // full rate: ten blocks, then the segment ends
    supply = 1'b1;
    while (arrived < 10) wait_cycles(1);
    supply = 1'b0;
    waited = 0;
    while (errored < 10 && waited < 8000) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(600);
    if (arrived != started || errored != started) fail("full rate: blocks left over");
    for (int n = 0; n < started; n++) begin
      if (n > 0 && D[n] - D[n-1] != 512) fail($sformatf("full rate: D[%0d] - D[%0d] = %0d", n, n - 1, D[n] - D[n-1]));
      if (E[n] - D[n] != 768 - brk) fail($sformatf("full rate: E[%0d] - D[%0d] = %0d", n, n, E[n] - D[n]));
    end
    if (G[started-1] != D[started-1] + 511)
      fail($sformatf("last block of the segment: credit at D + %0d", G[started-1] - D[started-1]));
    if (done_pulses != started) fail($sformatf("%0d block_done pulses for %0d blocks", done_pulses, started));
    if (en_ffw || en_perbin || en_update || en_ffi || en_carrier || en_derot) fail("engines still on when idle");

    // credit withheld: the FIFO stops draining, so the credit waits and so do both slots
    n0 = started;
    seg_next = 1'b1;
    drain = 1'b0;
    supply = 1'b1;
    wait_cycles(4000);
    n1 = started;
    if (n1 - n0 > 2) fail($sformatf("credit withheld: %0d data slots started", n1 - n0));
    if (errored != n1 - 1) fail("credit withheld: the waiting block got its error slot");
    if (G[n1-1] >= 0) fail("credit withheld: credit granted without room");
    // 47 free words are not enough, 48 are
    drain_floor = 17;
    drain = 1'b1;
    wait_cycles(3000);
    if (started != n1 || errored != n1 - 1) fail("credit granted with 47 free words");
    drain_floor = 0;
    while (started < n1 + 4) wait_cycles(1);
    waited = E[n1-1] - D[n1-1];
    if (waited <= 768) fail($sformatf("credit withheld: error slot at D + %0d", waited));
    if (D[n1] - D[n1-1] <= 512) fail("credit withheld: next data slot did not wait");

    // ctrl enable low stops data slots, but the last block still gets its error slot
    wait_cycles(100);
    enable <= 1'b0;
    n0 = started;
    wait_cycles(3000);
    if (started > n0 + 1) fail("data slots while disabled");
    if (errored != started) fail("disabled: a started block lost its error slot");
    enable <= 1'b1;
    ctrl_mode <= 1'b1;
    ctrl_mu <= 5'd3;
    ctrl_llr_scale <= 8'd40;
    while (started < n0 + 4) wait_cycles(1);
    ctrl_adapt <= 1'b0;
    ctrl_mode <= 1'b0;
    while (started < n0 + 8) wait_cycles(1);
    supply = 1'b0;
    wait_idle();

    // room that vanishes before the credit request at D + 512 does not count, and once room
    // returns data slot n+1 starts at once with error slot n after it
    supply = 1'b1;
    n0 = started;
    while (started == n0) wait_cycles(1);
    wait_cycles(470);
    fec_reset = 1'b1;
    wait_cycles(230);
    fec_reset = 1'b0;
    while (errored <= n0) wait_cycles(1);
    supply = 1'b0;
    if (D[n0+1] < D[n0] + 700 || D[n0+1] > G[n0] + 1)
      fail($sformatf("read side reset: next data slot at D + %0d, credit at D + %0d", D[n0+1] - D[n0], G[n0] - D[n0]));
    if (E[n0] != D[n0+1] + 256)
      fail($sformatf("read side reset: error slot at D + %0d, data slot n+1 at D + %0d", E[n0] - D[n0], D[n0+1] - D[n0]));
    wait_idle();

    // a block at an idle lane starts at once: complete in cycle R + 1, decided then, slot at R + 2
    n0 = arrived;
    ready_at.push_back(cyc + 37);
    wait_idle();
    if (D[n0] != R[n0] + 2) fail($sformatf("idle lane: data slot %0d cycles after the block was made complete", D[n0] - R[n0]));

    // completion times swept over the grid, after a saturated pair and after a lone block, with
    // the hold obeyed as intake does and then ignored, which shows the slot that it protects
    for (int pass = 0; pass < 2; pass++) begin
      obey_hold = (pass == 0);
      for (int off = 256; off <= 1400; off += 3) trial(1'b1, off);
      for (int off = 505; off <= 530; off++) trial(1'b1, off);
      for (int off = 762; off <= 772; off++) trial(1'b1, off);
      print_sweep("a saturated pair");
      for (int off = 256; off <= 1400; off += 3) trial(1'b0, off);
      for (int off = 505; off <= 530; off++) trial(1'b0, off);
      for (int off = 762; off <= 772; off++) trial(1'b0, off);
      print_sweep("a lone block");
    end
    obey_hold = 1'b1;
    if (held == 0) fail("the hold never delayed a block");

    // credit withheld with a block due in the hold's window: the block waits for the error slot
    // that the credit lets start, and its data slot follows one slot later
    n0 = arrived;
    drain = 1'b0;
    ready_at.push_back(cyc + 5);
    wait_started(n0 + 1);
    ready_at.push_back(D[n0] + 300);
    wait_started(n0 + 2);
    ready_at.push_back(D[n0+1] + 600);
    wait_cycles(2500);
    if (arrived != n0 + 2 || E[n0+1] >= 0)
      fail($sformatf("credit withheld: %0d blocks taken, error slot at %0d", arrived - n0, E[n0+1]));
    drain = 1'b1;
    wait_idle();
    if (E[n0+1] < D[n0+1] + 2500 || R[n0+2] != E[n0+1] + 1 || D[n0+2] != E[n0+1] + 256)
      fail($sformatf("credit withheld: error slot at D + %0d, the next last beat at E + %0d, its data slot at E + %0d",
                     E[n0+1] - D[n0+1], R[n0+2] - E[n0+1], D[n0+2] - E[n0+1]));

    // paced input: every interval from 130 to 1,500 cycles in steps of 2, after no prefix, a lone
    // block or a saturated pair, at a phase that varies with the interval
    begin
      int worst;
      int most;
      int off_rate;
      int slow;
      most = 0;
      slow = 0;
      for (int period = 130; period <= 1500; period += 2) begin
        paced_run(period, 10, (period / 2) % 3, (period * 101) % 1024, worst, off_rate);
        if (worst > most) most = worst;
        if (period <= 512 && off_rate > 0) begin
          slow++;
          fail($sformatf("paced at %0d cycles: %0d data slot intervals other than 512", period, off_rate));
        end
      end
      $display("paced input, intervals 130 to 1500 in steps of 2: last beat to first soft beat at most %0d, %0d intervals up to 512 with data slots not 512 apart",
               most, slow);
    end

    // an APB coefficient access keeps the update clock on with the lane idle
    coef_busy <= 1'b1;
    wait_cycles(20);
    coef_busy <= 1'b0;
    wait_cycles(20);

    if (wr_total != 48 * errored) fail("FIFO writes do not match the error slots");
    if (errors == 0) begin
      $display("lane_seq_tb PASS (%0d blocks, %0d cycles)", started, cyc);
      $finish;
    end else begin
      $display("lane_seq_tb FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

  always @(posedge clk) cyc <= cyc + 1;

  // every gate is open during reset, so that gated engines are clocked while it is asserted
  always @(posedge clk) begin
    if (!rst_n && cyc >= 2 && {en_ffw, en_perbin, en_update, en_ffi, en_carrier, en_derot} !== 6'b111111)
      fail("clock enables not all on during reset");
  end

  initial begin
    #1s;
    $display("lane_seq_tb FAIL: watchdog");
    $fatal(1);
  end

endmodule
`default_nettype wire
