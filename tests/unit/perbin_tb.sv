`timescale 1ns/1ps
`default_nettype none
module perbin_tb;

  parameter int IQ_W = 10;
  parameter string CASES = "tests/cases/perbin";

  localparam string BENCH = "perbin_tb";

  `include "slot_stream.svh"

  // device and macros
  logic             load_csb = 1'b1;
  logic [7:0]       load_addr = 8'd0;
  logic [31:0]      load_data = 32'd0;
  logic [31:0]      coef0_dout;
  logic [31:0]      spec1_dout;

  perbin #(
      .IQ_W(IQ_W)
  ) dut (
      .clk       (clk),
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

  sram_256x32 u_coef (
      .clk0   (clk),
      .csb0   (load_csb),
      .web0   (1'b0),
      .addr0  (load_addr),
      .din0   (load_data),
      .dout0  (coef0_dout),
      .clk1   (clk),
      .csb1   (coef1_csb),
      .addr1  (coef1_addr),
      .dout1  (coef1_dout),
      .scan_en(1'b0)
  );

  sram_512x32 u_spec (
      .clk0   (clk),
      .csb0   (spec0_csb),
      .web0   (spec0_web),
      .addr0  (spec0_addr),
      .din0   (spec0_din),
      .dout0  (spec0_dout),
      .clk1   (clk),
      .csb1   (1'b1),
      .addr1  (9'd0),
      .dout1  (spec1_dout),
      .scan_en(1'b0)
  );

  logic [9:0]         rom_angle = 10'd0;
  logic signed [15:0] rom_cos;
  logic signed [15:0] rom_sin;

  sincos_rom u_rom (
      .clk  (clk),
      .angle(rom_angle),
      .cos_q(rom_cos),
      .sin_q(rom_sin)
  );

  // vectors
  logic [31:0] coef_words [0:N-1];
  logic [31:0] table_words [0:1023];

  task automatic build_stream();
    load_stream("perbin", 8);
    $readmemh({CASES, "/perbin_w", $sformatf("%0d", IQ_W), "_coef.hex"}, coef_words);
    $readmemh({CASES, "/sincos.hex"}, table_words);
  endtask

  task automatic set_meta(input int s);
    int base;
    base = 1 + s * SLOT_WORDS;
    if (slot_words[base+1][1:0] == 2'd1) begin
      meta_tau[slot_words[base+2][1:0]] = slot_words[base+3][15:0];
    end
  endtask

  // checks of one stream cycle
  task automatic check_cycle(input int n);
    int m;
    logic data;
    // port 1 address, this cycle
    data = drv_valid[n] & (drv_kind[n] == 2'd1 | drv_kind[n] == 2'd2);
    expect_eq("coef1_csb", n, 32'(coef1_csb), {31'd0, ~data});
    if (data) begin
      expect_eq("coef1_addr", n, 32'(coef1_addr), 32'(bitrev8(drv_idx[n])));
    end
    // ue_valid and the element, one cycle
    m = n - 1;
    if (m >= 0) begin
      data = drv_valid[m] & (drv_kind[m] == 2'd2);
      expect_eq("ue_valid", m, 32'(ue_valid), 32'(data));
      if (data) begin
        expect_eq("ue_idx/blk", m, {22'd0, ue_blk, ue_idx}, {22'd0, drv_blk[m], drv_idx[m]});
        expect_eq("ue_re", m, 32'(unsigned'(ue_re)), 32'(part(drv_x[m], 0)));
        expect_eq("ue_im", m, 32'(unsigned'(ue_im)), 32'(part(drv_x[m], 1)));
      end
    end
    // spectrum write and the coefficient read back, two cycles
    m = n - 2;
    if (m >= 0) begin
      data = drv_valid[m] & (drv_kind[m] == 2'd1);
      expect_eq("spec0_csb", m, 32'(spec0_csb), {31'd0, ~data});
      if (data) begin
        expect_eq("spec0_web", m, 32'(spec0_web), 32'd0);
        expect_eq("spec0_addr", m, 32'(spec0_addr), {23'd0, drv_blk[m][0], drv_idx[m]});
        expect_eq("spec0_din", m, spec0_din, exp_z[m]);
      end
      if (drv_valid[m] & (drv_kind[m] == 2'd1 | drv_kind[m] == 2'd2)) begin
        expect_eq("ue_w (coefficient read)", m, ue_w, exp_w[m]);
      end
    end
    // y, four cycles
    m = n - 4;
    if (m >= 0) begin
      expect_eq("y_valid", m, 32'(y_valid), 32'(drv_valid[m]));
      if (drv_valid[m]) begin
        expect_eq("y tags", m, {24'd0, y_first, y_kind, y_blk, 3'd0},
                  {24'd0, drv_idx[m] == 8'd0, drv_kind[m], drv_blk[m], 3'd0});
        expect_eq("y_idx", m, 32'(y_idx), 32'(drv_idx[m]));
      end
      // y is zero for error and idle elements, and free while y_valid is low
      if (drv_valid[m] & (drv_kind[m] == 2'd1)) begin
        expect_eq("y", m, {16'(y_im), 16'(y_re)}, exp_y[m]);
      end else if (drv_valid[m]) begin
        expect_eq("y (zero outside data)", m, {16'(y_im), 16'(y_re)}, 32'd0);
      end
    end
  endtask

  // run
  initial begin
    build_stream();

    // coefficient load, then the angle sweep
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (int k = 0; k < N; k++) begin
      @(posedge clk);
      #1;
      load_csb  = 1'b0;
      load_addr = 8'(k);
      load_data = coef_words[k];
    end
    @(posedge clk);
    #1;
    load_csb = 1'b1;
    for (int a = 0; a <= 1024; a++) begin
      if (a > 0) begin
        expect_eq("sincos_rom", a - 1, {16'(rom_sin), 16'(rom_cos)}, table_words[a-1]);
      end
      rom_angle = 10'(a);
      @(posedge clk);
      #1;
    end

    set_meta(0);
    for (int n = 0; n < cycles; n++) begin
      @(posedge clk);
      #1;
      drive_element(n);
      if (meta_slot[n] >= 0) begin
        set_meta(meta_slot[n]);
      end
      #1;
      check_cycle(n);
    end

    if (errors == 0) begin
      $display("perbin_tb IQ_W=%0d: %0d slots, %0d cycles, %0d checks: PASS", IQ_W, slots, cycles, checks);
      $finish;
    end else begin
      $display("perbin_tb IQ_W=%0d: %0d of %0d checks failed: FAIL", IQ_W, errors, checks);
      $fatal(1, "perbin_tb failed");
    end
  end

  initial begin
    #(PERIOD * (MAX_CYCLES + 4000));
    $fatal(1, "perbin_tb: watchdog");
  end

endmodule
`default_nettype wire