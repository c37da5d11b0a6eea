`timescale 1ns/1ps
`default_nettype none
module coef_update_tb;

  parameter int IQ_W = 10;
  parameter string CASES = "tests/cases/perbin";

  localparam string BENCH = "coef_update_tb";
  localparam int MAX_ACCESS = 32;
  localparam int ACCESS_TIMEOUT = 600;

  `include "slot_stream.svh"

  // clocks as lane_seq gates them
  logic perbin_on = 1'b0;
  logic update_on = 1'b0;
  logic en_perbin;
  logic en_update;
  logic gclk_perbin;
  logic gclk_update;
  logic coef_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_perbin <= 1'b0;
      en_update <= 1'b0;
    end else begin
      en_perbin <= perbin_on;
      en_update <= update_on | coef_busy;
    end
  end

  clock_gate u_gate_perbin (
      .clk        (clk),
      .enable     (en_perbin),
      .test_enable(1'b0),
      .gclk       (gclk_perbin)
  );

  clock_gate u_gate_update (
      .clk        (clk),
      .enable     (en_update),
      .test_enable(1'b0),
      .gclk       (gclk_update)
  );

  // device and macros
  logic [3:0][4:0]        meta_mu = '0;
  logic [3:0]             meta_adapt = '0;

  logic                   spec1_csb;
  logic [8:0]             spec1_addr;
  logic [31:0]            spec1_dout;
  logic                   coef0_csb;
  logic                   coef0_web;
  logic [7:0]             coef0_addr;
  logic [31:0]            coef0_din;
  logic [31:0]            coef0_dout;

  logic                   coef_req = 1'b0;
  logic                   coef_we = 1'b0;
  logic [7:0]             coef_addr = 8'd0;
  logic [31:0]            coef_wdata = 32'd0;
  logic                   coef_ack;
  logic [31:0]            coef_rdata;

  perbin #(
      .IQ_W(IQ_W)
  ) u_perbin (
      .clk       (gclk_perbin),
      .rst_n     (rst_n),
      .fo_valid  (fo_valid),
      .fo_first  (fo_first),
      .fo_kind   (fo_kind),
      .fo_blk    (fo_blk),
      .fo_idx    (fo_idx),
      .fo_re     (fo_re),
      .fo_im     (fo_im),
      .meta_tau  (meta_tau),
      .y_valid   (y_valid),
      .y_first   (y_first),
      .y_kind    (y_kind),
      .y_blk     (y_blk),
      .y_idx     (y_idx),
      .y_re      (y_re),
      .y_im      (y_im),
      .coef1_csb (coef1_csb),
      .coef1_addr(coef1_addr),
      .coef1_dout(coef1_dout),
      .spec0_csb (spec0_csb),
      .spec0_web (spec0_web),
      .spec0_addr(spec0_addr),
      .spec0_din (spec0_din),
      .ue_valid  (ue_valid),
      .ue_idx    (ue_idx),
      .ue_blk    (ue_blk),
      .ue_re     (ue_re),
      .ue_im     (ue_im),
      .ue_w      (ue_w)
  );

  coef_update #(
      .IQ_W(IQ_W)
  ) u_update (
      .clk       (gclk_update),
      .rst_n     (rst_n),
      .ue_valid  (ue_valid),
      .ue_idx    (ue_idx),
      .ue_blk    (ue_blk),
      .ue_re     (ue_re),
      .ue_im     (ue_im),
      .ue_w      (ue_w),
      .meta_mu   (meta_mu),
      .meta_adapt(meta_adapt),
      .coef1_csb (coef1_csb),
      .coef1_addr(coef1_addr),
      .spec1_csb (spec1_csb),
      .spec1_addr(spec1_addr),
      .spec1_dout(spec1_dout),
      .coef0_csb (coef0_csb),
      .coef0_web (coef0_web),
      .coef0_addr(coef0_addr),
      .coef0_din (coef0_din),
      .coef0_dout(coef0_dout),
      .coef_req  (coef_req),
      .coef_we   (coef_we),
      .coef_addr (coef_addr),
      .coef_wdata(coef_wdata),
      .coef_ack  (coef_ack),
      .coef_rdata(coef_rdata),
      .coef_busy (coef_busy)
  );

  sram_256x32 u_coef (
      .clk0   (gclk_update),
      .csb0   (coef0_csb),
      .web0   (coef0_web),
      .addr0  (coef0_addr),
      .din0   (coef0_din),
      .dout0  (coef0_dout),
      .clk1   (gclk_perbin),
      .csb1   (coef1_csb),
      .addr1  (coef1_addr),
      .dout1  (coef1_dout),
      .scan_en(1'b0)
  );

  sram_512x32 u_spec (
      .clk0   (gclk_perbin),
      .csb0   (spec0_csb),
      .web0   (spec0_web),
      .addr0  (spec0_addr),
      .din0   (spec0_din),
      .dout0  (spec0_dout),
      .clk1   (gclk_update),
      .csb1   (spec1_csb),
      .addr1  (spec1_addr),
      .dout1  (spec1_dout),
      .scan_en(1'b0)
  );

  // vectors
  logic [31:0] seed_words [0:N-1];
  logic [31:0] final_words [0:N-1];
  logic [31:0] apb_words [0:1+MAX_ACCESS*5-1];
  logic        drv_update_on [0:MAX_CYCLES-1];
  int          kills_seen = 0;

  // coefficient port as lane_regs drives it
  typedef struct {
    int          cycle;      // request cycle, or -1 for as soon as the port is free
    logic        we;
    logic [7:0]  addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic        check;
    logic        kill;
  } access_t;

  access_t queue [$];
  access_t current;
  logic    access_open = 1'b0;
  logic    ack_seen = 1'b0;
  logic    killed = 1'b0;
  int      access_start = 0;
  int      accesses_done = 0;

  task automatic access_step(input int n);
    // coef_req falls the cycle after coef_ack and stays low for at least that cycle
    if (ack_seen) begin
      coef_req = 1'b0;
      access_open = 1'b0;
      ack_seen = 1'b0;
      accesses_done++;
    end else if (!access_open && queue.size() > 0 && (queue[0].cycle < 0 || queue[0].cycle <= n)) begin
      current = queue.pop_front();
      if (current.cycle >= 0 && current.cycle != n) begin
        fail("access started late (previous access still open)", n, 32'(n), 32'(current.cycle));
      end
      coef_req = 1'b1;
      coef_we = current.we;
      coef_addr = current.addr;
      coef_wdata = current.wdata;
      access_open = 1'b1;
      killed = 1'b0;
      access_start = n;
    end
  endtask

  task automatic access_check(input int n);
    if (access_open && u_update.kill) begin
      killed = 1'b1;
      kills_seen++;
    end
    if (access_open && coef_ack) begin
      ack_seen = 1'b1;
      if (current.check) begin
        expect_eq($sformatf("coefficient read of bin %0d", current.addr), n, coef_rdata, current.rdata);
      end
      if (current.kill) begin
        expect_eq($sformatf("same-cycle collision held off, bin %0d", current.addr), n, 32'(killed), 32'd1);
      end
    end
    if (!access_open && coef_ack) begin
      fail("coef_ack without a request", n, 32'(coef_ack), 32'd0);
    end
    if (access_open && !ack_seen && n - access_start > ACCESS_TIMEOUT) begin
      fail("coefficient access never acknowledged", n, 32'(n - access_start), 32'd0);
      access_open = 1'b0;
      coef_req = 1'b0;
    end
  endtask

  task automatic port_checks(input int n);
    checks++;
    if (!coef0_csb && !coef1_csb && coef0_addr == coef1_addr) begin
      fail("u_coef ports on one address", n, 32'(coef0_addr), 32'(coef1_addr));
    end
    if (!spec0_csb && !spec1_csb && spec0_addr == spec1_addr) begin
      fail("u_spec ports on one address", n, 32'(spec0_addr), 32'(spec1_addr));
    end
  endtask

  // idle cycle with accesses only
  task automatic idle_cycle(inout int n);
    @(posedge clk);
    #1;
    access_step(n);
    #1;
    access_check(n);
    port_checks(n);
    n++;
  endtask

  task automatic drain_accesses(inout int n);
    while (queue.size() > 0 || access_open) begin
      idle_cycle(n);
    end
  endtask

  // stream
  task automatic build_stream();
    int count;
    load_stream("update", 16);
    $readmemh({CASES, "/update_w", $sformatf("%0d", IQ_W), "_coef.hex"}, seed_words);
    $readmemh({CASES, "/update_w", $sformatf("%0d", IQ_W), "_final.hex"}, final_words);
    $readmemh({CASES, "/update_w", $sformatf("%0d", IQ_W), "_apb.hex"}, apb_words);
    count = int'(apb_words[0]);
    if (count < 1 || count > MAX_ACCESS) begin
      $fatal(1, "coef_update_tb: unreadable vectors (%0d slots, %0d accesses)", slots, count);
    end
    // the update's clock runs through each error slot and 16 cycles after it
    for (int c = 0; c < cycles; c++) begin
      drv_update_on[c] = 1'b0;
      for (int d = 0; d <= 16; d++) begin
        if (c - d >= 0 && drv_valid[c-d] && drv_kind[c-d] == 2'd2) begin
          drv_update_on[c] = 1'b1;
        end
      end
    end
  endtask

  task automatic set_meta(input int s);
    int base;
    base = 1 + s * SLOT_WORDS;
    if (slot_words[base+1][1:0] == 2'd1) begin
      meta_tau[slot_words[base+2][1:0]] = slot_words[base+3][15:0];
    end
    if (slot_words[base+1][1:0] == 2'd2) begin
      meta_adapt[slot_words[base+2][1:0]] = slot_words[base+4][0];
      meta_mu[slot_words[base+2][1:0]] = slot_words[base+5][4:0];
    end
  endtask

  task automatic stream_checks(input int n);
    int m;
    logic hit;
    hit = drv_valid[n] & (drv_kind[n] == 2'd1 | drv_kind[n] == 2'd2);
    expect_eq("coef1_csb", n, 32'(coef1_csb), {31'd0, ~hit});
    if (hit) begin
      expect_eq("coef1_addr", n, 32'(coef1_addr), 32'(bitrev8(drv_idx[n])));
    end
    m = n - 1;
    if (m >= 0) begin
      hit = drv_valid[m] & (drv_kind[m] == 2'd2);
      expect_eq("ue_valid", m, 32'(ue_valid), 32'(hit));
      if (hit) begin
        expect_eq("ue_idx/blk", m, {22'd0, ue_blk, ue_idx}, {22'd0, drv_blk[m], drv_idx[m]});
        expect_eq("ue_re", m, 32'(unsigned'(ue_re)), 32'(part(drv_x[m], 0)));
        expect_eq("ue_im", m, 32'(unsigned'(ue_im)), 32'(part(drv_x[m], 1)));
      end
    end
    m = n - 2;
    if (m >= 0) begin
      hit = drv_valid[m] & (drv_kind[m] == 2'd1);
      expect_eq("spec0_csb", m, 32'(spec0_csb), {31'd0, ~hit});
      if (hit) begin
        expect_eq("spec0_addr", m, 32'(spec0_addr), {23'd0, drv_blk[m][0], drv_idx[m]});
        expect_eq("spec0_din", m, spec0_din, exp_z[m]);
      end
      if (drv_valid[m] & (drv_kind[m] == 2'd1 | drv_kind[m] == 2'd2)) begin
        expect_eq($sformatf("coefficient of bin %0d read on port 1", bitrev8(drv_idx[m])), m, ue_w, exp_w[m]);
      end
    end
    m = n - 4;
    if (m >= 0) begin
      expect_eq("y_valid", m, 32'(y_valid), 32'(drv_valid[m]));
      if (drv_valid[m] & (drv_kind[m] == 2'd1)) begin
        expect_eq("y", m, {16'(y_im), 16'(y_re)}, exp_y[m]);
      end
    end
  endtask

  // run
  int n;
  int edges;
  access_t a;

  always @(posedge gclk_update) begin
    edges++;
  end

  // with the lane idle and the accesses done, the update clock must stop
  task automatic settle(inout int n);
    drain_accesses(n);
    repeat (4) idle_cycle(n);
    edges = 0;
    repeat (8) idle_cycle(n);
    expect_eq("update clock edges while idle", n, 32'(edges), 32'd0);
  endtask

  initial begin
    build_stream();
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    n = 0;

    // seeding with the lane idle, four read back
    for (int k = 0; k < N; k++) begin
      a = '{cycle: -1, we: 1'b1, addr: 8'(k), wdata: seed_words[k], rdata: 32'd0, check: 1'b0, kill: 1'b0};
      queue.push_back(a);
    end
    for (int k = 0; k < 4; k++) begin
      a = '{cycle: -1, we: 1'b0, addr: 8'(k * 85), wdata: 32'd0, rdata: seed_words[k * 85], check: 1'b1,
            kill: 1'b0};
      queue.push_back(a);
    end
    settle(n);
    $display("seeded %0d coefficients with the lane idle in %0d cycles", N, n);

    // the schedule, with accesses placed against it
    for (int e = 0; e < int'(apb_words[0]); e++) begin
      a.cycle = int'(apb_words[1 + 5*e]);
      a.we    = apb_words[2 + 5*e][8];
      a.addr  = apb_words[2 + 5*e][7:0];
      a.wdata = apb_words[3 + 5*e];
      a.rdata = apb_words[4 + 5*e];
      a.check = apb_words[5 + 5*e][0];
      a.kill  = apb_words[5 + 5*e][1];
      queue.push_back(a);
    end
    set_meta(0);
    perbin_on = 1'b1;
    repeat (2) @(posedge clk);
    for (int c = 0; c < cycles; c++) begin
      @(posedge clk);
      #1;
      drive_element(c);
      update_on = drv_update_on[c];
      if (meta_slot[c] >= 0) begin
        set_meta(meta_slot[c]);
      end
      access_step(c);
      #1;
      access_check(c);
      port_checks(c);
      stream_checks(c);
    end
    perbin_on = 1'b0;
    update_on = 1'b0;
    n = cycles;
    drain_accesses(n);
    if (accesses_done != N + 4 + int'(apb_words[0])) begin
      fail("accesses completed", n, 32'(accesses_done), 32'(N + 4 + int'(apb_words[0])));
    end

    // every coefficient against the model, lane idle
    for (int k = 0; k < N; k++) begin
      a = '{cycle: -1, we: 1'b0, addr: 8'(k), wdata: 32'd0, rdata: final_words[k], check: 1'b1, kill: 1'b0};
      queue.push_back(a);
    end
    settle(n);

    if (errors == 0) begin
      $display("coef_update_tb IQ_W=%0d: %0d slots, %0d accesses (%0d held off by a same-cycle read), %0d checks: PASS",
               IQ_W, slots, accesses_done, kills_seen, checks);
      $finish;
    end else begin
      $display("coef_update_tb IQ_W=%0d: %0d of %0d checks failed: FAIL", IQ_W, errors, checks);
      $fatal(1, "coef_update_tb failed");
    end
  end

  initial begin
    #(PERIOD * (MAX_CYCLES + 20 * N * 8));
    $fatal(1, "coef_update_tb: watchdog");
  end

endmodule
`default_nettype wire