`timescale 1ns / 1ps
`default_nettype none
module apb_tb;

  localparam real PCLK_HALF = 20.0;
  localparam real LANE_HALF = 6.25;
  localparam real RST_N_MIN_NS = 200.0;
  localparam real PRESETN_MIN_NS = 80.0;
  localparam logic [31:0] ID_VALUE = 32'h534E_0100;

  localparam int ST_OK = 0;
  localparam int ST_ERR = 1;
  localparam int ST_ABORTED = 2;

  localparam string BENCH = "apb_tb";
  localparam string WORD = "APB_TB";

  `include "common.svh"

  // clocks and resets

  logic pclk = 1'b0;
  logic clk_lane = 1'b0;
  logic rst_n_pin = 1'b1;
  logic presetn_pin = 1'b1;
  wire rst_lane_n;
  wire rst_apb_n;
  real lane_phase;

  // each half sees the other's reset through a wire delayed up to the crossing bound of 11.1 ns
  // while the toggles arrive at once, which is the case the four-stage synchronisers exist for
  real lane_skew;
  real apb_skew;
  logic rst_lane_level = 1'b0;
  logic rst_apb_level = 1'b0;

  initial begin
    read_plusargs(32'h7654_3211);
    lane_phase = real'(rnd() % 12500) / 1000.0;
    lane_skew = real'(rnd() % 11000) / 1000.0;
    apb_skew = real'(rnd() % 11000) / 1000.0;
    fork
      forever #(PCLK_HALF) pclk = ~pclk;
      begin
        #(lane_phase);
        forever #(LANE_HALF) clk_lane = ~clk_lane;
      end
    join_none
  end

  reset_sync u_rs_lane (
      .clk      (clk_lane),
      .rst_in_n (rst_n_pin),
      .test_mode(1'b0),
      .rst_out_n(rst_lane_n)
  );

  reset_sync u_rs_apb (
      .clk      (pclk),
      .rst_in_n (presetn_pin),
      .test_mode(1'b0),
      .rst_out_n(rst_apb_n)
  );

  always @(rst_lane_n) rst_lane_level <= #(lane_skew) rst_lane_n;
  always @(rst_apb_n) rst_apb_level <= #(apb_skew) rst_apb_n;

  // devices under test

  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;

  wire req_toggle;
  wire [9:0] req_addr;
  wire req_write;
  wire [31:0] req_wdata;
  wire ack_toggle;
  wire [31:0] ack_rdata;
  wire ack_error;

  wire coef_req;
  wire coef_we;
  wire [7:0] coef_addr;
  wire [31:0] coef_wdata;
  logic coef_ack = 1'b0;
  logic [31:0] coef_rdata = '0;

  wire ctrl_enable;
  wire ctrl_mode;
  wire ctrl_adapt;
  wire [4:0] ctrl_mu;
  wire [7:0] llr_scale;
  logic framing_drive = 1'b0;
  logic block_drive = 1'b0;
  wire framing_err;
  wire block_done;

  apb_if u_apb (
      .pclk_root (pclk),
      .rst_apb_n (rst_apb_n),
      .paddr     (paddr),
      .psel      (psel),
      .penable   (penable),
      .pwrite    (pwrite),
      .pwdata    (pwdata),
      .prdata    (prdata),
      .pready    (pready),
      .pslverr   (pslverr),
      .req_toggle(req_toggle),
      .req_addr  (req_addr),
      .req_write (req_write),
      .req_wdata (req_wdata),
      .ack_toggle(ack_toggle),
      .ack_rdata (ack_rdata),
      .ack_error (ack_error),
      .rst_lane_n(rst_lane_level)
  );

  lane_regs u_regs (
      .clk_lane_root(clk_lane),
      .rst_lane_n   (rst_lane_n),
      .req_toggle   (req_toggle),
      .req_addr     (req_addr),
      .req_write    (req_write),
      .req_wdata    (req_wdata),
      .rst_apb_n    (rst_apb_level),
      .ack_toggle   (ack_toggle),
      .ack_rdata    (ack_rdata),
      .ack_error    (ack_error),
      .coef_req     (coef_req),
      .coef_we      (coef_we),
      .coef_addr    (coef_addr),
      .coef_wdata   (coef_wdata),
      .coef_ack     (coef_ack),
      .coef_rdata   (coef_rdata),
      .ctrl_enable  (ctrl_enable),
      .ctrl_mode    (ctrl_mode),
      .ctrl_adapt   (ctrl_adapt),
      .ctrl_mu      (ctrl_mu),
      .llr_scale    (llr_scale),
      .framing_err  (framing_err),
      .block_done   (block_done)
  );

  // collisions need the lane half's decode cycle, which no port shows
  bit collide_clear = 1'b0;
  bit collide_read = 1'b0;
  bit collide_status = 1'b0;
  assign framing_err = framing_drive | (collide_clear & u_regs.clear_framing)
                     | (collide_status & u_regs.decode & (u_regs.cap_addr == 10'd3));
  assign block_done = block_drive
                    | (collide_read & u_regs.decode & (u_regs.cap_addr == 10'd4));

  // scoreboard state

  typedef struct packed {
    int id;
    logic we;
    logic [7:0] addr;
    logic [31:0] data;
    logic optional;
  } coef_entry_t;

  typedef struct packed {
    int id;
    logic [2:0] index;
    logic [7:0] data;
    logic optional;
  } reg_entry_t;

  coef_entry_t coef_pending[$];
  reg_entry_t reg_pending[$];
  bit consumed[int];
  logic [31:0] coef_read_value[int];

  logic [31:0] coef_model[256];
  bit coef_known[256];
  logic [7:0] ctrl_model;
  logic [7:0] scale_model;
  int framing_model;
  int blocks_model;

  int next_id = 1;
  realtime last_end = -1.0;
  bit access_active = 1'b0;
  bit lane_reset_during = 1'b0;
  bit abort_flag = 1'b0;
  int lane_recent = 0;
  int lane_low_edges = 0;
  int count_ok = 0;
  int count_err = 0;
  int count_aborted = 0;
  int count_coef = 0;

  // reset values at IQ_W 9, mu 5 and llr scale 8
  localparam logic [7:0] CTRL_RESET = 8'h28;
  localparam logic [7:0] SCALE_RESET = 8'd8;

  task automatic reset_models();
    ctrl_model = CTRL_RESET;
    scale_model = SCALE_RESET;
    framing_model = 0;
    blocks_model = 0;
  endtask

  // a read taken just before a clk_lane reset may still complete with the old value
  logic [31:0] before_reset[5];

  always @(negedge rst_lane_n) begin
    for (int i = 0; i < 5; i++) before_reset[i] = reg_expect(3'(i));
    coef_pending.delete();
    reg_pending.delete();
    reset_models();
    if (access_active) lane_reset_during = 1'b1;
  end

  // a bus master is reset by presetn
  always @(negedge presetn_pin) begin
    psel = 1'b0;
    penable = 1'b0;
    if (access_active) abort_flag = 1'b1;
  end

  int apb_high_edges = 0;

  always @(posedge pclk) begin
    if (!rst_lane_n) begin
      lane_recent = 0;
      lane_low_edges++;
    end else begin
      lane_recent++;
      lane_low_edges = 0;
    end
    apb_high_edges = rst_apb_n ? apb_high_edges + 1 : 0;
  end

  // coef_update stand-in

  logic [31:0] stand_mem[256];
  int stand_state = 0;
  int stand_wait = 0;
  int long_wait_pct = 0;
  logic stand_we;
  logic [7:0] stand_addr;
  logic [31:0] stand_wdata;

  task automatic consume_coef(input logic we, input logic [7:0] addr, input logic [31:0] data,
                              input logic [31:0] value);
    while (coef_pending.size() > 0 && coef_pending[0].optional
           && !(coef_pending[0].we == we && coef_pending[0].addr == addr
                && (!we || coef_pending[0].data == data))) begin
      void'(coef_pending.pop_front());
    end
    if (coef_pending.size() == 0) begin
      fail($sformatf("coefficient %s of %0d not issued: phantom or replay", we ? "write" : "read", addr));
    end else if (coef_pending[0].we != we || coef_pending[0].addr != addr
                 || (we && coef_pending[0].data != data)) begin
      fail($sformatf("coefficient access %0d/%0d/%08h, expected %0d/%0d/%08h", we, addr, data,
                     coef_pending[0].we, coef_pending[0].addr, coef_pending[0].data));
    end else begin
      consumed[coef_pending[0].id] = 1'b1;
      coef_read_value[coef_pending[0].id] = value;
      void'(coef_pending.pop_front());
      count_coef++;
    end
  endtask

  always @(posedge clk_lane or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      coef_ack <= 1'b0;
      stand_state = 0;
    end else begin
      coef_ack <= 1'b0;
      case (stand_state)
        0: begin
          if (coef_req) begin
            stand_we = coef_we;
            stand_addr = coef_addr;
            stand_wdata = coef_wdata;
            stand_wait = ((rnd() % 100) < long_wait_pct) ? 50 + int'(rnd() % 300) : int'(rnd() % 6);
            stand_state = 1;
          end
        end
        1: begin
          if (!coef_req) fail("coef_req fell before coef_ack");
          if (coef_we !== stand_we || coef_addr !== stand_addr || coef_wdata !== stand_wdata) begin
            fail("coefficient request changed while waiting");
          end
          if (stand_wait > 0) begin
            stand_wait--;
          end else begin
            if (stand_we) begin
              stand_mem[stand_addr] = stand_wdata;
              coef_model[stand_addr] = stand_wdata;
              coef_known[stand_addr] = 1'b1;
            end else begin
              coef_rdata <= stand_mem[stand_addr];
            end
            consume_coef(stand_we, stand_addr, stand_wdata, stand_mem[stand_addr]);
            coef_ack <= 1'b1;
            stand_state = 2;
          end
        end
        2: begin
          if (!coef_req) fail("coef_req low in the cycle of coef_ack");
          stand_state = 3;
        end
        default: begin
          if (coef_req) fail("coef_req still high the cycle after coef_ack");
          stand_state = 0;
        end
      endcase
    end
  end

  // control outputs, each change an issued write or the reset

  logic [7:0] ctrl_prev = 8'd0;
  logic [7:0] scale_prev = 8'd8;
  int lane_edges = 0;

  task automatic consume_reg(input logic [2:0] index, input logic [7:0] data);
    while (reg_pending.size() > 0 && reg_pending[0].optional
           && !(reg_pending[0].index == index && reg_pending[0].data == data)) begin
      void'(reg_pending.pop_front());
    end
    if (reg_pending.size() == 0 || reg_pending[0].index != index || reg_pending[0].data != data) begin
      fail($sformatf("register %0d became %02h with no such write issued: phantom or replay", index, data));
    end else begin
      consumed[reg_pending[0].id] = 1'b1;
      void'(reg_pending.pop_front());
      if (index == 3'd1) ctrl_model = data;
      else scale_model = data;
    end
  endtask

  always @(posedge clk_lane) begin
    logic [7:0] ctrl_now;
    ctrl_now = {ctrl_mu, ctrl_adapt, ctrl_mode, ctrl_enable};
    // the simulator applies a reset that is low from the start at the first edge
    if (lane_edges > 0) begin
      if (!rst_lane_n) begin
        if (ctrl_now !== CTRL_RESET || llr_scale !== SCALE_RESET) fail("control outputs not at reset values");
        ctrl_prev = CTRL_RESET;
        scale_prev = SCALE_RESET;
      end else begin
        if (ctrl_now !== ctrl_prev) consume_reg(3'd1, ctrl_now);
        if (llr_scale !== scale_prev) consume_reg(3'd2, llr_scale);
        ctrl_prev = ctrl_now;
        scale_prev = llr_scale;
      end
    end
    lane_edges++;
  end

  // event pulses and their counts

  int framing_pct = 0;
  int block_pct = 0;
  bit framing_hold = 1'b0;

  always @(posedge clk_lane) begin
    bit f;
    bit b;
    f = framing_hold || ((rnd() % 100) < framing_pct);
    b = (rnd() % 100) < block_pct;
    if (!rst_lane_n) begin
      f = 1'b0;
      b = 1'b0;
    end
    framing_drive <= f;
    block_drive <= b;
    if (f && framing_model < 65535) framing_model++;
    if (b) blocks_model++;
  end

  // APB protocol monitor

  int pclk_edges = 0;

  always @(posedge pclk) begin
    if (pclk_edges > 0 && rst_apb_n) begin
      if (pready && !(psel && penable)) fail($sformatf("pready outside an access phase (psel %b penable %b)", psel, penable));
      if (pslverr && !pready) fail("pslverr without pready");
      if (!(pready && !pwrite && !pslverr) && prdata !== 32'd0) fail("prdata not 0 outside a read's last cycle");
    end
    pclk_edges++;
  end

  // APB master

  // the bench's reading of the map, 0 coefficient, 1 register, 2 error expected
  function automatic int kind_of(input bit write, input logic [11:0] addr);
    if (addr[11:10] == 2'b01) return 0;
    if (addr[11:5] == '0 && addr[4:2] <= 3'd4) begin
      if (write && (addr[4:2] == 3'd0 || addr[4:2] == 3'd4)) return 2;
      return 1;
    end
    return 2;
  endfunction

  function automatic logic [31:0] reg_expect(input logic [2:0] index);
    case (index)
      3'd0: return ID_VALUE + 32'(break_expect);
      3'd1: return {24'd0, ctrl_model};
      3'd2: return {24'd0, scale_model};
      3'd3: return 32'(framing_model);
      default: return 32'(blocks_model);
    endcase
  endfunction

  // the master is one process, so that its code exists once however often it is called
  bit bfm_busy = 1'b0;
  bit bfm_write;
  logic [11:0] bfm_addr;
  logic [31:0] bfm_data;
  int bfm_status;
  logic [31:0] bfm_rdata;
  int bfm_waits;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output int status, output logic [31:0] rdata, output int waits);
    bfm_write = write;
    bfm_addr = addr;
    bfm_data = data;
    bfm_busy = 1'b1;
    wait (!bfm_busy);
    status = bfm_status;
    rdata = bfm_rdata;
    waits = bfm_waits;
  endtask

  initial forever begin : master
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    int status;
    logic [31:0] rdata;
    int waits;
    int id;
    int kind;
    int recent_at_issue;
    int low_at_issue;
    int apb_at_issue;
    bit visible;
    logic [2:0] index;

    wait (bfm_busy);
    write = bfm_write;
    addr = bfm_addr;
    data = bfm_data;

    // a call in the time step that the last transfer ended follows it back to back, and the
    // master drives 1 ns after the edge
    if ($realtime != last_end) begin
      @(posedge pclk);
      #1;
    end
    while (!presetn_pin) begin
      @(posedge pclk);
      #1;
    end
    id = next_id++;
    kind = kind_of(write, addr);
    index = addr[4:2];
    visible = 1'b0;
    if (kind == 0) begin
      coef_pending.push_back('{id: id, we: write, addr: addr[9:2], data: data, optional: 1'b0});
    end else if (kind == 1 && write && (index == 3'd1 || index == 3'd2)) begin
      if (data[7:0] != (index == 3'd1 ? ctrl_model : scale_model)) begin
        visible = 1'b1;
        reg_pending.push_back('{id: id, index: index, data: data[7:0], optional: 1'b0});
      end
    end
    access_active = 1'b1;
    lane_reset_during = 1'b0;
    abort_flag = 1'b0;
    recent_at_issue = lane_recent;
    low_at_issue = lane_low_edges;
    apb_at_issue = apb_high_edges;

    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    status = ST_ABORTED;
    rdata = '0;
    waits = 0;
    @(posedge pclk);
    #1;
    if (!abort_flag && presetn_pin) begin
      penable = 1'b1;
      forever begin
        @(posedge pclk);
        if (abort_flag || !presetn_pin) break;
        if (pready) begin
          status = pslverr ? ST_ERR : ST_OK;
          rdata = prdata;
          break;
        end
        waits++;
        if (waits > 3000) begin
          fail($sformatf("PREADY never rose (address %03h)", addr));
          status = ST_ERR;
          break;
        end
      end
    end
    #1;
    psel = 1'b0;
    penable = 1'b0;
    access_active = 1'b0;
    last_end = $realtime;

    if (verbose != 0) begin
      $display("%t: %s %03h %08h -> status %0d data %08h after %0d waits", $realtime,
               write ? "write" : "read ", addr, data, status, rdata, waits);
    end

    // judge the outcome
    if (status == ST_OK) begin
      count_ok++;
      if (kind == 2) fail($sformatf("access to %03h (write %0d) not refused", addr, write));
      if (write && rdata !== 32'd0) fail("prdata not 0 after a write");
      if (kind == 0) begin
        if (!consumed.exists(id)) begin
          fail($sformatf("PREADY before coefficient %0d was taken", addr[9:2]));
        end else if (!write && rdata !== coef_read_value[id]) begin
          fail($sformatf("coefficient %0d read %08h, stand-in gave %08h", addr[9:2], rdata, coef_read_value[id]));
        end
      end else if (kind == 1) begin
        if (visible && !consumed.exists(id)) fail($sformatf("PREADY before register %0d was written", index));
        if (write && index == 3'd3) framing_model = 0;
        if (!write && rdata !== reg_expect(index) && !(lane_reset_during && rdata === before_reset[index])) begin
          fail($sformatf("register %0d read %08h, expected %08h", index, rdata, reg_expect(index)));
        end
      end
    end else if (status == ST_ERR) begin
      count_err++;
      if (rdata !== 32'd0) fail("prdata not 0 with pslverr");
      if (kind != 2) begin
        if (recent_at_issue > 3 && !lane_reset_during) begin
          fail($sformatf("pslverr for %03h with the lane half up", addr));
        end
        if (consumed.exists(id) && !lane_reset_during) fail("an access that took effect ended with pslverr");
        if (low_at_issue >= 4 && apb_at_issue >= 3 && !lane_reset_during && waits != 0) begin
          fail($sformatf("pslverr in the lane half's reset took %0d wait cycles", waits));
        end
        foreach (coef_pending[i]) if (coef_pending[i].id == id) coef_pending.delete(i);
        foreach (reg_pending[i]) if (reg_pending[i].id == id) reg_pending.delete(i);
      end
    end else begin
      count_aborted++;
      foreach (coef_pending[i]) if (coef_pending[i].id == id) coef_pending[i].optional = 1'b1;
      foreach (reg_pending[i]) if (reg_pending[i].id == id) reg_pending[i].optional = 1'b1;
    end
    bfm_status = status;
    bfm_rdata = rdata;
    bfm_waits = waits;
    bfm_busy = 1'b0;
  end

  // sequences

  int status;
  logic [31:0] rdata;
  int waits;
  real length;
  real delay_a;
  real delay_b;
  logic [11:0] refused[8] = '{12'h014, 12'h018, 12'h01C, 12'h020, 12'h3FC, 12'h800, 12'hBFC, 12'hFFC};

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input int expect_status);
    apb_access(1'b1, addr, data, status, rdata, waits);
    if (status != expect_status) begin
      fail($sformatf("write %03h ended with status %0d, expected %0d", addr, status, expect_status));
    end
  endtask

  task automatic read_reg(input logic [11:0] addr, input int expect_status);
    apb_access(1'b0, addr, 32'd0, status, rdata, waits);
    if (status != expect_status) begin
      fail($sformatf("read %03h ended with status %0d, expected %0d", addr, status, expect_status));
    end
  endtask

  task automatic pclk_cycles(input int n);
    repeat (n) @(posedge pclk);
  endtask

  // a random access of the kinds that a reset may cut, without status writes, because a status
  // clear cut by presetn leaves the count unknown
  task automatic random_access(input bit allow_idle = 1'b1);
    int pick;
    logic [7:0] k;
    if (allow_idle && rnd() % 4 == 0) pclk_cycles(int'(rnd() % 4));
    pick = int'(rnd() % 5);
    k = 8'(rnd());
    case (pick)
      0: apb_access(1'b1, 12'h004, {24'(rnd()), ctrl_model ^ (8'(rnd()) | 8'h01)}, status, rdata, waits);
      1: apb_access(1'b1, 12'h008, {24'(rnd()), scale_model ^ (8'(rnd()) | 8'h01)}, status, rdata, waits);
      2: apb_access(1'b1, {2'b01, k, 2'b00}, rnd(), status, rdata, waits);
      3: apb_access(1'b0, {2'b01, k, 2'b00}, 32'd0, status, rdata, waits);
      default: apb_access(1'b0, {7'd0, 3'(rnd() % 5), 2'b00}, 32'd0, status, rdata, waits);
    endcase
  endtask

  // one process per reset pin, so that a pulse runs beside an access without a fork
  event lane_go;
  event apb_go;
  real lane_pulse_delay;
  real lane_pulse_length;
  real apb_pulse_delay;
  real apb_pulse_length;
  bit lane_pulse_busy = 1'b0;
  bit apb_pulse_busy = 1'b0;

  initial forever begin
    @(lane_go);
    #(lane_pulse_delay);
    if (verbose != 0) $display("%t:   rst_n low for %0.1f ns", $realtime, lane_pulse_length);
    rst_n_pin = 1'b0;
    #(lane_pulse_length);
    rst_n_pin = 1'b1;
    lane_pulse_busy = 1'b0;
  end

  initial forever begin
    @(apb_go);
    #(apb_pulse_delay);
    if (verbose != 0) $display("%t:   presetn low for %0.1f ns", $realtime, apb_pulse_length);
    presetn_pin = 1'b0;
    #(apb_pulse_length);
    presetn_pin = 1'b1;
    apb_pulse_busy = 1'b0;
  end

  task automatic start_pulse(input bit which_lane, input real delay_ns, input real length_ns);
    if (which_lane) begin
      lane_pulse_delay = delay_ns;
      lane_pulse_length = length_ns;
      lane_pulse_busy = 1'b1;
      -> lane_go;
    end else begin
      apb_pulse_delay = delay_ns;
      apb_pulse_length = length_ns;
      apb_pulse_busy = 1'b1;
      -> apb_go;
    end
  endtask

  task automatic wait_pulses();
    wait (!lane_pulse_busy && !apb_pulse_busy);
  endtask

  task automatic settle();
    // lets in-flight work finish: a long coefficient wait, the synchronisers
    pclk_cycles(120);
  endtask

  task automatic retry_until_ok(input int limit);
    int tries;
    tries = 0;
    do begin
      random_access();
      tries++;
    end while (status != ST_OK && tries < limit);
    if (status != ST_OK) fail($sformatf("no access succeeded in %0d tries after a reset", limit));
  endtask

  task automatic check_all_registers();
    for (int i = 0; i < 5; i++) read_reg(12'(4 * i), ST_OK);
  endtask

  task automatic test_registers();
    // reset values and the identity
    check_all_registers();
    $display("reset values read");

    // registers, with reserved bits and the two ignored address bits
    for (int i = 0; i < 20; i++) begin
      write_reg(12'h004 | 12'(rnd() % 4), {24'(rnd()), ctrl_model ^ (8'(rnd()) | 8'h01)}, ST_OK);
      read_reg(12'h004 | 12'(rnd() % 4), ST_OK);
      write_reg(12'h008, {24'(rnd()), scale_model ^ (8'(rnd()) | 8'h01)}, ST_OK);
      read_reg(12'h008, ST_OK);
    end
    write_reg(12'h004, 32'hFFFF_FFFF, ST_OK);
    read_reg(12'h004, ST_OK);

    // refused addresses and read-only registers: pslverr, prdata 0, no effect
    write_reg(12'h000, 32'h1234_5678, ST_ERR);
    write_reg(12'h010, 32'h1234_5678, ST_ERR);
    foreach (refused[i]) begin
      write_reg(refused[i], rnd(), ST_ERR);
      read_reg(refused[i], ST_ERR);
    end
    check_all_registers();
    $display("registers: writes, reads, refused addresses done");
  endtask

  task automatic test_counters();
    framing_pct = 30;
    block_pct = 20;
    pclk_cycles(200);
    framing_pct = 0;
    block_pct = 0;
    pclk_cycles(2);
    read_reg(12'h00C, ST_OK);
    read_reg(12'h010, ST_OK);
    write_reg(12'h00C, rnd(), ST_OK);
    read_reg(12'h00C, ST_OK);

    // a clear and an event in one cycle
    collide_clear = 1'b1;
    write_reg(12'h00C, rnd(), ST_OK);
    collide_clear = 1'b0;
    framing_model = 1;
    read_reg(12'h00C, ST_OK);

    // a read and an event in one cycle: the read gives the count before the event
    collide_status = 1'b1;
    read_reg(12'h00C, ST_OK);
    collide_status = 1'b0;
    framing_model++;
    read_reg(12'h00C, ST_OK);
    collide_read = 1'b1;
    read_reg(12'h010, ST_OK);
    collide_read = 1'b0;
    blocks_model++;
    read_reg(12'h010, ST_OK);

    // saturation
    framing_hold = 1'b1;
    repeat (66000) @(posedge clk_lane);
    framing_hold = 1'b0;
    pclk_cycles(2);
    read_reg(12'h00C, ST_OK);
    if (rdata !== 32'h0000_FFFF) fail($sformatf("framing count %08h, expected saturation at 0000FFFF", rdata));
    write_reg(12'h00C, 32'd0, ST_OK);
    read_reg(12'h00C, ST_OK);
    $display("counters: counting, clear, clear with an event, read with an event, saturation done");
  endtask

  task automatic test_coefficients();
    for (int i = 0; i < 256; i++) write_reg({2'b01, 8'(i), 2'b00}, rnd(), ST_OK);
    for (int i = 0; i < 256; i++) begin
      read_reg({2'b01, 8'(i), 2'b00}, ST_OK);
      if (rdata !== coef_model[i]) fail($sformatf("coefficient %0d read %08h, written %08h", i, rdata, coef_model[i]));
    end
    for (int i = 0; i < 200; i++) random_access();
    $display("coefficients: 256 written, 256 read back, 200 mixed accesses done");
  endtask

  task automatic test_rst_n();
    long_wait_pct = 20;
    for (int k = 0; k < 40; k++) begin
      length = (k % 2 == 0) ? RST_N_MIN_NS : RST_N_MIN_NS + real'(rnd() % 40000) / 100.0;
      delay_a = real'(rnd() % 60000) / 100.0;
      start_pulse(1'b1, delay_a, length);
      random_access();
      wait_pulses();
      if (k % 4 == 0) begin
        // the first cycle after rst_n ends: the lane half is not yet seen up
        random_access(1'b0);
        if (status != ST_ERR || waits != 0) fail("access in the first cycle after rst_n not refused at once");
      end
      retry_until_ok(6);
      settle();
      if (k % 8 == 1) check_all_registers();
    end

    // accesses while the lane half is held in reset
    start_pulse(1'b1, 0.0, 1500.0);
    pclk_cycles(6);
    for (int i = 0; i < 5; i++) begin
      random_access();
      if (status != ST_ERR || waits != 0) fail("access in the lane half's reset not refused at once");
    end
    wait_pulses();
    retry_until_ok(6);
    check_all_registers();
    $display("rst_n alone: 40 in mid-access and 5 accesses during a long reset done");
  endtask

  task automatic test_presetn();
    for (int k = 0; k < 40; k++) begin
      length = (k % 2 == 0) ? PRESETN_MIN_NS : PRESETN_MIN_NS + real'(rnd() % 30000) / 100.0;
      delay_a = real'(rnd() % 60000) / 100.0;
      start_pulse(1'b0, delay_a, length);
      random_access();
      wait_pulses();
      // the first cycle after presetn ends: the access waits for the pclk half, then succeeds
      random_access(1'b0);
      if (status != ST_OK) fail("access in the first cycle after presetn did not succeed");
      settle();
      if (k % 8 == 1) check_all_registers();
    end
    $display("presetn alone: 40 in mid-access, each followed by an access in the first cycle");
  endtask

  task automatic test_both();
    for (int k = 0; k < 30; k++) begin
      delay_a = real'(rnd() % 40000) / 100.0;
      delay_b = delay_a + real'(rnd() % 40000) / 100.0 - 100.0;
      if (delay_b < 0.0) delay_b = 0.0;
      start_pulse(1'b1, delay_a, RST_N_MIN_NS);
      start_pulse(1'b0, delay_b, PRESETN_MIN_NS);
      random_access();
      wait_pulses();
      random_access(1'b0);
      retry_until_ok(6);
      settle();
      check_all_registers();
    end
    $display("both resets at minimum length: 30 at random offsets done");
  endtask

  task automatic test_final();
    long_wait_pct = 0;
    for (int i = 0; i < 256; i++) begin
      read_reg({2'b01, 8'(i), 2'b00}, ST_OK);
      if (coef_known[i] && rdata !== coef_model[i]) begin
        fail($sformatf("coefficient %0d read %08h, last written %08h", i, rdata, coef_model[i]));
      end
    end
    check_all_registers();
  endtask

  initial begin : main
    errors = 0;
    reset_models();
    for (int i = 0; i < 256; i++) coef_known[i] = 1'b0;

    // power-up: both resets from a random state
    #1;
    rst_n_pin = 1'b0;
    presetn_pin = 1'b0;
    #(RST_N_MIN_NS * 2.0);
    rst_n_pin = 1'b1;
    presetn_pin = 1'b1;
    pclk_cycles(8);

    test_registers();
    test_counters();
    test_coefficients();
    test_rst_n();
    test_presetn();
    test_both();
    test_final();

    $display("transfers: %0d ok, %0d with pslverr, %0d cut by presetn; %0d coefficient accesses",
             count_ok, count_err, count_aborted, count_coef);
    report();
  end

  initial watchdog(30_000_000);

endmodule
`default_nettype wire
