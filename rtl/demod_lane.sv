`default_nettype none
module demod_lane #(
    parameter int IQ_W = 9
) (
    // clk_lane group
    input  wire        clk_lane,
    input  wire        rst_n,
    // sample input
    input  wire        s_valid,
    output wire        s_ready,
    input  wire [31:0] s_data,
    // soft output
    output wire        m_valid,
    input  wire        m_ready,
    output wire [31:0] m_data,
    // clk_fec group
    input  wire        clk_fec,
    // apb
    input  wire [11:0] paddr,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [31:0] pwdata,
    output wire [31:0] prdata,
    output wire        pready,
    output wire        pslverr,
    input  wire        presetn,
    // pclk group
    input  wire        pclk,
    // test
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        scan_clk,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

  // clocks and resets
  logic clk_lane_root;
  logic clk_fec_root;
  logic pclk_root;
  logic gclk_ffw_b;
  logic gclk_ffw_c;
  logic gclk_ffi_b;
  logic gclk_ffi_c;
  logic gclk_perbin;
  logic gclk_update;
  logic gclk_carrier;
  logic gclk_derot;
  logic test_enable;
  logic rst_lane_n;
  logic rst_fec_n;
  logic rst_apb_n;

  // control between units
  logic en_ffw;
  logic en_ffi;
  logic en_perbin;
  logic en_update;
  logic en_carrier;
  logic en_derot;

  logic             ctrl_enable;
  logic             ctrl_mode;
  logic             ctrl_adapt;
  logic [4:0]       ctrl_mu;
  logic [7:0]       ctrl_llr_scale;

  logic [3:0]       slot_ready;
  logic [3:0][15:0] slot_tau;
  logic [3:0]       slot_seg;
  logic             rd_start;
  logic [1:0]       rd_slot;
  logic             hold_last;
  logic             err_start;
  logic [1:0]       err_blk;

  logic [3:0][15:0] meta_tau;
  logic [3:0]       meta_mode;
  logic [3:0]       meta_noref;
  logic [3:0][7:0]  meta_llr_scale;
  logic [3:0][4:0]  meta_mu;
  logic [3:0]       meta_adapt;

  logic             framing_err;
  logic             block_done;

  logic [6:0]       fifo_free;
  logic             fifo_wr;
  logic [31:0]      fifo_wdata;

  logic             coef_req;
  logic             coef_we;
  logic [7:0]       coef_addr;
  logic [31:0]      coef_wdata;
  logic             coef_ack;
  logic [31:0]      coef_rdata;
  logic             coef_busy;

  logic             phi_valid;
  logic [1:0]       phi_blk;
  logic [15:0]      phi;

  // streams
  logic signed [IQ_W-1:0] smp_re;
  logic signed [IQ_W-1:0] smp_im;
  logic signed [IQ_W-1:0] es_re;
  logic signed [IQ_W-1:0] es_im;

  logic                   fin_valid;
  logic                   fin_first;
  logic [1:0]             fin_kind;
  logic [1:0]             fin_blk;
  logic [7:0]             fin_idx;
  logic signed [IQ_W-1:0] fin_re;
  logic signed [IQ_W-1:0] fin_im;

  logic                   fo_valid;
  logic                   fo_first;
  logic [1:0]             fo_kind;
  logic [1:0]             fo_blk;
  logic [7:0]             fo_idx;
  logic signed [IQ_W-1:0] fo_re;
  logic signed [IQ_W-1:0] fo_im;

  logic                   y_valid;
  logic                   y_first;
  logic [1:0]             y_kind;
  logic [1:0]             y_blk;
  logic [7:0]             y_idx;
  logic signed [IQ_W-1:0] y_re;
  logic signed [IQ_W-1:0] y_im;

  logic                   iv_valid;
  logic                   iv_first;
  logic [1:0]             iv_kind;
  logic [1:0]             iv_blk;
  logic [7:0]             iv_idx;
  logic signed [IQ_W-1:0] iv_re;
  logic signed [IQ_W-1:0] iv_im;

  logic                   ue_valid;
  logic [7:0]             ue_idx;
  logic [1:0]             ue_blk;
  logic signed [IQ_W-1:0] ue_re;
  logic signed [IQ_W-1:0] ue_im;
  logic [31:0]            ue_w;

  // macro ports
  logic        ib0_csb;
  logic [8:0]  ib0_addr;
  logic [31:0] ib0_din;
  logic        ib1_csb;
  logic [8:0]  ib1_addr;
  logic [31:0] ib1_dout;

  logic        ffw128_csb0;
  logic        ffw128_web0;
  logic [7:0]  ffw128_addr0;
  logic [31:0] ffw128_din0;
  logic        ffw128_csb1;
  logic [7:0]  ffw128_addr1;
  logic [31:0] ffw128_dout1;
  logic        ffw64_csb0;
  logic        ffw64_web0;
  logic [7:0]  ffw64_addr0;
  logic [31:0] ffw64_din0;
  logic        ffw64_csb1;
  logic [7:0]  ffw64_addr1;
  logic [31:0] ffw64_dout1;

  logic        ffi128_csb0;
  logic        ffi128_web0;
  logic [7:0]  ffi128_addr0;
  logic [31:0] ffi128_din0;
  logic        ffi128_csb1;
  logic [7:0]  ffi128_addr1;
  logic [31:0] ffi128_dout1;
  logic        ffi64_csb0;
  logic        ffi64_web0;
  logic [7:0]  ffi64_addr0;
  logic [31:0] ffi64_din0;
  logic        ffi64_csb1;
  logic [7:0]  ffi64_addr1;
  logic [31:0] ffi64_dout1;

  logic        coef0_csb;
  logic        coef0_web;
  logic [7:0]  coef0_addr;
  logic [31:0] coef0_din;
  logic [31:0] coef0_dout;
  logic        coef1_csb;
  logic [7:0]  coef1_addr;
  logic [31:0] coef1_dout;

  logic        spec0_csb;
  logic        spec0_web;
  logic [8:0]  spec0_addr;
  logic [31:0] spec0_din;
  logic        spec1_csb;
  logic [8:0]  spec1_addr;
  logic [31:0] spec1_dout;

  logic        sym0_csb_car;
  logic        sym0_web_car;
  logic [7:0]  sym0_addr_car;
  logic [31:0] sym0_din_car;
  logic        sym0_csb_der;
  logic        sym0_web_der;
  logic [7:0]  sym0_addr_der;
  logic [31:0] sym0_din_der;
  logic        sym0_csb;
  logic        sym0_web;
  logic [7:0]  sym0_addr;
  logic [31:0] sym0_din;
  logic [31:0] sym0_dout;
  logic        sym1_csb;
  logic [7:0]  sym1_addr;
  logic [31:0] sym1_dout;

  // shared ports
  // every idle user drives csb high and all else low, so the merge needs no select
  assign fin_re = smp_re | es_re;
  assign fin_im = smp_im | es_im;

  assign sym0_csb  = sym0_csb_car & sym0_csb_der;
  assign sym0_web  = sym0_web_car | sym0_web_der;
  assign sym0_addr = sym0_addr_car | sym0_addr_der;
  assign sym0_din  = sym0_din_car | sym0_din_der;

  // the scan chains are stitched after synthesis and replace this tie-off
  assign scan_out = 16'h0000;

  // clocks, gates, reset synchronisers
  clk_rst u_clk_rst (
      .clk_lane     (clk_lane),
      .clk_fec      (clk_fec),
      .pclk         (pclk),
      .scan_clk     (scan_clk),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .rst_n        (rst_n),
      .presetn      (presetn),
      .en_ffw       (en_ffw),
      .en_ffi       (en_ffi),
      .en_perbin    (en_perbin),
      .en_update    (en_update),
      .en_carrier   (en_carrier),
      .en_derot     (en_derot),
      .clk_lane_root(clk_lane_root),
      .clk_fec_root (clk_fec_root),
      .pclk_root    (pclk_root),
      .gclk_ffw_b   (gclk_ffw_b),
      .gclk_ffw_c   (gclk_ffw_c),
      .gclk_ffi_b   (gclk_ffi_b),
      .gclk_ffi_c   (gclk_ffi_c),
      .gclk_perbin  (gclk_perbin),
      .gclk_update  (gclk_update),
      .gclk_carrier (gclk_carrier),
      .gclk_derot   (gclk_derot),
      .test_enable  (test_enable),
      .rst_lane_n   (rst_lane_n),
      .rst_fec_n    (rst_fec_n),
      .rst_apb_n    (rst_apb_n)
  );

  // intake and its buffer
  intake #(
      .IQ_W(IQ_W)
  ) u_intake (
      .clk        (clk_lane_root),
      .rst_n      (rst_lane_n),
      .s_valid    (s_valid),
      .s_ready    (s_ready),
      .s_data     (s_data),
      .enable     (ctrl_enable),
      .ib0_csb    (ib0_csb),
      .ib0_addr   (ib0_addr),
      .ib0_din    (ib0_din),
      .ib1_csb    (ib1_csb),
      .ib1_addr   (ib1_addr),
      .ib1_dout   (ib1_dout),
      .slot_ready (slot_ready),
      .slot_tau   (slot_tau),
      .slot_seg   (slot_seg),
      .framing_err(framing_err),
      .rd_start   (rd_start),
      .rd_slot    (rd_slot),
      .hold_last  (hold_last),
      .smp_re     (smp_re),
      .smp_im     (smp_im)
  );

  // the intake buffer stays on the lane root, because samples arrive at any time
  sram_512x32 #(
      .GATE_PORT0(1'b1),
      .GATE_PORT1(1'b1)
  ) u_intake_buf (
      .clk0   (clk_lane_root),
      .csb0   (ib0_csb),
      .web0   (1'b0),
      .addr0  (ib0_addr),
      .din0   (ib0_din),
      .dout0  (),
      .clk1   (clk_lane_root),
      .csb1   (ib1_csb),
      .addr1  (ib1_addr),
      .dout1  (ib1_dout),
      .scan_en    (scan_en),
      .test_enable(test_enable),
      .rst_n      (rst_lane_n)
  );

  // slot schedule and clock gates
  lane_seq u_lane_seq (
      .clk           (clk_lane_root),
      .rst_n         (rst_lane_n),
      .enable        (ctrl_enable),
      .ctrl_mode     (ctrl_mode),
      .ctrl_adapt    (ctrl_adapt),
      .ctrl_mu       (ctrl_mu),
      .ctrl_llr_scale(ctrl_llr_scale),
      .slot_ready    (slot_ready),
      .slot_tau      (slot_tau),
      .slot_seg      (slot_seg),
      .rd_start      (rd_start),
      .rd_slot       (rd_slot),
      .hold_last     (hold_last),
      .err_start     (err_start),
      .err_blk       (err_blk),
      .fin_valid     (fin_valid),
      .fin_first     (fin_first),
      .fin_kind      (fin_kind),
      .fin_blk       (fin_blk),
      .fin_idx       (fin_idx),
      .meta_tau      (meta_tau),
      .meta_mode     (meta_mode),
      .meta_noref    (meta_noref),
      .meta_llr_scale(meta_llr_scale),
      .meta_mu       (meta_mu),
      .meta_adapt    (meta_adapt),
      .fifo_free     (fifo_free),
      .fifo_wr       (fifo_wr),
      .coef_busy     (coef_busy),
      .en_ffw        (en_ffw),
      .en_ffi        (en_ffi),
      .en_perbin     (en_perbin),
      .en_update     (en_update),
      .en_carrier    (en_carrier),
      .en_derot      (en_derot),
      .block_done    (block_done)
  );

  // forward transform
  fft_fwd #(
      .IQ_W(IQ_W)
  ) u_fft_fwd (
      .clk_b        (gclk_ffw_b),
      .clk_c        (gclk_ffw_c),
      .rst_n        (rst_lane_n),
      .fin_valid    (fin_valid),
      .fin_first    (fin_first),
      .fin_kind     (fin_kind),
      .fin_blk      (fin_blk),
      .fin_idx      (fin_idx),
      .fin_re       (fin_re),
      .fin_im       (fin_im),
      .fo_valid     (fo_valid),
      .fo_first     (fo_first),
      .fo_kind      (fo_kind),
      .fo_blk       (fo_blk),
      .fo_idx       (fo_idx),
      .fo_re        (fo_re),
      .fo_im        (fo_im),
      .ffw128_csb0 (ffw128_csb0),
      .ffw128_web0 (ffw128_web0),
      .ffw128_addr0(ffw128_addr0),
      .ffw128_din0 (ffw128_din0),
      .ffw128_csb1 (ffw128_csb1),
      .ffw128_addr1(ffw128_addr1),
      .ffw128_dout1(ffw128_dout1),
      .ffw64_csb0  (ffw64_csb0),
      .ffw64_web0  (ffw64_web0),
      .ffw64_addr0 (ffw64_addr0),
      .ffw64_din0  (ffw64_din0),
      .ffw64_csb1  (ffw64_csb1),
      .ffw64_addr1 (ffw64_addr1),
      .ffw64_dout1 (ffw64_dout1)
  );

  sram_256x32 u_ffw_dl128 (
      .clk0   (gclk_ffw_b),
      .csb0   (ffw128_csb0),
      .web0   (ffw128_web0),
      .addr0  (ffw128_addr0),
      .din0   (ffw128_din0),
      .dout0  (),
      .clk1   (gclk_ffw_b),
      .csb1   (ffw128_csb1),
      .addr1  (ffw128_addr1),
      .dout1  (ffw128_dout1),
      .scan_en    (scan_en),
      .test_enable(test_enable),
      .rst_n      (rst_lane_n)
  );

  sram_256x32 u_ffw_dl64 (
      .clk0   (gclk_ffw_c),
      .csb0   (ffw64_csb0),
      .web0   (ffw64_web0),
      .addr0  (ffw64_addr0),
      .din0   (ffw64_din0),
      .dout0  (),
      .clk1   (gclk_ffw_c),
      .csb1   (ffw64_csb1),
      .addr1  (ffw64_addr1),
      .dout1  (ffw64_dout1),
      .scan_en    (scan_en),
      .test_enable(test_enable),
      .rst_n      (rst_lane_n)
  );

  // per-bin ramp and coefficient
  perbin #(
      .IQ_W(IQ_W)
  ) u_perbin (
      .clk       (gclk_perbin),
      .rst_n     (rst_lane_n),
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

  // coefficient update
  coef_update #(
      .IQ_W(IQ_W)
  ) u_coef_update (
      .clk       (gclk_update),
      .rst_n     (rst_lane_n),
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

  // coefficient memory
  sram_256x32 #(
      .GATE_PORT0(1'b1)
  ) u_coef (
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
      .scan_en    (scan_en),
      .test_enable(test_enable),
      .rst_n      (rst_lane_n)
  );

  // spectrum memory
  sram_512x32 #(
      .GATE_PORT0(1'b1),
      .GATE_PORT1(1'b1)
  ) u_spec (
      .clk0   (gclk_perbin),
      .csb0   (spec0_csb),
      .web0   (spec0_web),
      .addr0  (spec0_addr),
      .din0   (spec0_din),
      .dout0  (),
      .clk1   (gclk_update),
      .csb1   (spec1_csb),
      .addr1  (spec1_addr),
      .dout1  (spec1_dout),
      .scan_en    (scan_en),
      .test_enable(test_enable),
      .rst_n      (rst_lane_n)
  );

  // inverse transform
  fft_inv #(
      .IQ_W(IQ_W)
  ) u_fft_inv (
      .clk_b        (gclk_ffi_b),
      .clk_c        (gclk_ffi_c),
      .rst_n        (rst_lane_n),
      .y_valid      (y_valid),
      .y_first      (y_first),
      .y_kind       (y_kind),
      .y_blk        (y_blk),
      .y_idx        (y_idx),
      .y_re         (y_re),
      .y_im         (y_im),
      .iv_valid     (iv_valid),
      .iv_first     (iv_first),
      .iv_kind      (iv_kind),
      .iv_blk       (iv_blk),
      .iv_idx       (iv_idx),
      .iv_re        (iv_re),
      .iv_im        (iv_im),
      .ffi128_csb0 (ffi128_csb0),
      .ffi128_web0 (ffi128_web0),
      .ffi128_addr0(ffi128_addr0),
      .ffi128_din0 (ffi128_din0),
      .ffi128_csb1 (ffi128_csb1),
      .ffi128_addr1(ffi128_addr1),
      .ffi128_dout1(ffi128_dout1),
      .ffi64_csb0  (ffi64_csb0),
      .ffi64_web0  (ffi64_web0),
      .ffi64_addr0 (ffi64_addr0),
      .ffi64_din0  (ffi64_din0),
      .ffi64_csb1  (ffi64_csb1),
      .ffi64_addr1 (ffi64_addr1),
      .ffi64_dout1 (ffi64_dout1)
  );

  sram_256x32 u_ffi_dl128 (
      .clk0   (gclk_ffi_b),
      .csb0   (ffi128_csb0),
      .web0   (ffi128_web0),
      .addr0  (ffi128_addr0),
      .din0   (ffi128_din0),
      .dout0  (),
      .clk1   (gclk_ffi_b),
      .csb1   (ffi128_csb1),
      .addr1  (ffi128_addr1),
      .dout1  (ffi128_dout1),
      .scan_en    (scan_en),
      .test_enable(test_enable),
      .rst_n      (rst_lane_n)
  );

  sram_256x32 u_ffi_dl64 (
      .clk0   (gclk_ffi_c),
      .csb0   (ffi64_csb0),
      .web0   (ffi64_web0),
      .addr0  (ffi64_addr0),
      .din0   (ffi64_din0),
      .dout0  (),
      .clk1   (gclk_ffi_c),
      .csb1   (ffi64_csb1),
      .addr1  (ffi64_addr1),
      .dout1  (ffi64_dout1),
      .scan_en    (scan_en),
      .test_enable(test_enable),
      .rst_n      (rst_lane_n)
  );

  // carrier estimate
  carrier #(
      .IQ_W(IQ_W)
  ) u_carrier (
      .clk          (gclk_carrier),
      .rst_n        (rst_lane_n),
      .iv_valid     (iv_valid),
      .iv_first     (iv_first),
      .iv_kind      (iv_kind),
      .iv_blk       (iv_blk),
      .iv_idx       (iv_idx),
      .iv_re        (iv_re),
      .iv_im        (iv_im),
      .meta_mode    (meta_mode),
      .meta_noref   (meta_noref),
      .sym0_csb_car (sym0_csb_car),
      .sym0_web_car (sym0_web_car),
      .sym0_addr_car(sym0_addr_car),
      .sym0_din_car (sym0_din_car),
      .phi_valid    (phi_valid),
      .phi_blk      (phi_blk),
      .phi          (phi)
  );

  // derotation and slicer
  derot_slice #(
      .IQ_W(IQ_W)
  ) u_derot_slice (
      .clk           (gclk_derot),
      .rst_n         (rst_lane_n),
      .err_start     (err_start),
      .err_blk       (err_blk),
      .phi_valid     (phi_valid),
      .phi_blk       (phi_blk),
      .phi           (phi),
      .meta_mode     (meta_mode),
      .meta_llr_scale(meta_llr_scale),
      .sym1_csb      (sym1_csb),
      .sym1_addr     (sym1_addr),
      .sym1_dout     (sym1_dout),
      .sym0_csb_der  (sym0_csb_der),
      .sym0_web_der  (sym0_web_der),
      .sym0_addr_der (sym0_addr_der),
      .sym0_din_der  (sym0_din_der),
      .sym0_dout     (sym0_dout),
      .es_re         (es_re),
      .es_im         (es_im),
      .fifo_wr       (fifo_wr),
      .fifo_wdata    (fifo_wdata)
  );

  // both ports run on the derotation clock, which lane_seq keeps on through the carrier's writes
  sram_256x32 #(
      .GATE_PORT0(1'b1),
      .GATE_PORT1(1'b1)
  ) u_sym (
      .clk0   (gclk_derot),
      .csb0   (sym0_csb),
      .web0   (sym0_web),
      .addr0  (sym0_addr),
      .din0   (sym0_din),
      .dout0  (sym0_dout),
      .clk1   (gclk_derot),
      .csb1   (sym1_csb),
      .addr1  (sym1_addr),
      .dout1  (sym1_dout),
      .scan_en    (scan_en),
      .test_enable(test_enable),
      .rst_n      (rst_lane_n)
  );

  // soft-decision fifo
  soft_fifo u_soft_fifo (
      .clk_lane_root(clk_lane_root),
      .rst_lane_n   (rst_lane_n),
      .fifo_wr      (fifo_wr),
      .fifo_wdata   (fifo_wdata),
      .fifo_free    (fifo_free),
      .test_enable  (test_enable),
      .clk_fec_root (clk_fec_root),
      .rst_fec_n    (rst_fec_n),
      .m_valid      (m_valid),
      .m_ready      (m_ready),
      .m_data       (m_data)
  );

  // apb slave and lane registers
  logic        req_toggle;
  logic [9:0]  req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        ack_error;

  apb_if u_apb_if (
      .pclk_root (pclk_root),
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
      .rst_lane_n(rst_lane_n)
  );

  lane_regs #(
      .IQ_W(IQ_W)
  ) u_lane_regs (
      .clk_lane_root(clk_lane_root),
      .rst_lane_n   (rst_lane_n),
      .req_toggle   (req_toggle),
      .req_addr     (req_addr),
      .req_write    (req_write),
      .req_wdata    (req_wdata),
      .rst_apb_n    (rst_apb_n),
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
      .llr_scale    (ctrl_llr_scale),
      .framing_err  (framing_err),
      .block_done   (block_done)
  );

endmodule
`default_nettype wire
