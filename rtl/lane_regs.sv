`default_nettype none
module lane_regs #(
    parameter int IQ_W = 9
) (
    input  wire         clk_lane_root,
    input  wire         rst_lane_n,

    // held word from apb_if
    input  wire         req_toggle,
    input  wire  [ 9:0] req_addr,
    input  wire         req_write,
    input  wire  [31:0] req_wdata,
    input  wire         rst_apb_n,

    // acknowledge to apb_if
    output logic        ack_toggle,
    output logic [31:0] ack_rdata,
    output logic        ack_error,

    // coefficient access to coef_update
    output logic        coef_req,
    output logic        coef_we,
    output logic [ 7:0] coef_addr,
    output logic [31:0] coef_wdata,
    input  wire         coef_ack,
    input  wire  [31:0] coef_rdata,

    // control fields to lane_seq
    output logic        ctrl_enable,
    output logic        ctrl_mode,
    output logic        ctrl_adapt,
    output logic [ 4:0] ctrl_mu,
    output logic [ 7:0] llr_scale,

    // event pulses
    input  wire         framing_err,
    input  wire         block_done
);

  localparam logic [31:0] ID_VALUE = 32'h534E_0100;
  // reset values per width
  localparam logic [7:0] LLR_SCALE_RESET = 8'(8 >> (IQ_W - 9));
  localparam logic [7:0] CTRL_RESET = {5'(2 * IQ_W - 13), 3'b000};

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] DECODE = 2'd1;
  localparam logic [1:0] COEF = 2'd2;

  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_CTRL = 3'd1;
  localparam logic [2:0] REG_SCALE = 3'd2;
  localparam logic [2:0] REG_STATUS = 3'd3;
  localparam logic [2:0] REG_BLOCKS = 3'd4;

  logic apb_up;
  logic req_seen;
  logic [1:0] state;
  logic orphan;
  logic [9:0] cap_addr;
  logic cap_write;
  logic [31:0] cap_wdata;
  logic [7:0] ctrl;
  logic [15:0] framing_count;
  logic [31:0] blocks_count;

  logic take;
  logic decode;
  logic is_coef;
  logic is_reg;
  logic bad;
  logic complete;
  logic write_ctrl;
  logic write_scale;
  logic clear_framing;
  logic [31:0] reg_value;

  // crossing synchronisers
  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) u_apb_up (
      .clk  (clk_lane_root),
      .rst_n(rst_lane_n),
      .d    (rst_apb_n),
      .q    (apb_up)
  );

  // four stages, so that a request flip caused by presetn is never seen before the apb
  // reset level
  sync_bit #(.STAGES(4), .RESET_VALUE(1'b0)) u_req (
      .clk  (clk_lane_root),
      .rst_n(rst_lane_n),
      .d    (req_toggle),
      .q    (req_seen)
  );

  // take, decode, complete
  assign take = apb_up & (req_seen != ack_toggle) & (state == IDLE);
  assign decode = state == DECODE;

  assign is_coef = cap_addr[9:8] == 2'b01;
  assign is_reg = (cap_addr[9:3] == '0) & (cap_addr[2:0] <= REG_BLOCKS);
  assign bad = ~(is_coef | is_reg)
             | (is_reg & cap_write & ((cap_addr[2:0] == REG_ID) | (cap_addr[2:0] == REG_BLOCKS)));
  assign complete = (decode & ~is_coef) | ((state == COEF) & coef_ack);

  always_ff @(posedge clk_lane_root or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      state <= IDLE;
      orphan <= 1'b0;
      ack_toggle <= 1'b0;
      coef_req <= 1'b0;
      cap_addr <= '0;
      cap_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (is_coef) begin
            state <= COEF;
            coef_req <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          if (coef_ack) begin
            state <= IDLE;
            coef_req <= 1'b0;
          end
        end
      endcase

      // an access taken before the apb reset completes without an acknowledge, which would
      // otherwise complete a later access with the wrong data
      if (state == IDLE) begin
        orphan <= 1'b0;
      end else if (!apb_up) begin
        orphan <= 1'b1;
      end

      if (!apb_up) begin
        ack_toggle <= 1'b0;
      end else if (complete & ~orphan) begin
        ack_toggle <= ~ack_toggle;
      end

      if (take) begin
        cap_addr <= req_addr;
        cap_write <= req_write;
      end
    end
  end

  always_ff @(posedge clk_lane_root) begin
    if (take) begin
      cap_wdata <= req_wdata;
    end
  end

  assign coef_we = cap_write;
  assign coef_addr = cap_addr[7:0];
  assign coef_wdata = cap_wdata;

  // registers
  assign write_ctrl = decode & is_reg & cap_write & (cap_addr[2:0] == REG_CTRL);
  assign write_scale = decode & is_reg & cap_write & (cap_addr[2:0] == REG_SCALE);
  assign clear_framing = decode & is_reg & cap_write & (cap_addr[2:0] == REG_STATUS);

  always_comb begin
    case (cap_addr[2:0])
      REG_ID: reg_value = ID_VALUE;
      REG_CTRL: reg_value = {24'd0, ctrl};
      REG_SCALE: reg_value = {24'd0, llr_scale};
      REG_STATUS: reg_value = {16'd0, framing_count};
      default: reg_value = blocks_count;
    endcase
  end

  always_ff @(posedge clk_lane_root or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      ctrl <= CTRL_RESET;
      llr_scale <= LLR_SCALE_RESET;
      framing_count <= '0;
      blocks_count <= '0;
    end else begin
      if (write_ctrl) begin
        ctrl <= cap_wdata[7:0];
      end

      if (write_scale) begin
        llr_scale <= cap_wdata[7:0];
      end

      // a clear and an error in one cycle leave a count of 1, so no error goes uncounted
      if (clear_framing) begin
        framing_count <= {15'd0, framing_err};
      end else if (framing_err & ~&framing_count) begin
        framing_count <= framing_count + 1'b1;
      end

      if (block_done) begin
        blocks_count <= blocks_count + 1'b1;
      end
    end
  end

  assign ctrl_enable = ctrl[0];
  assign ctrl_mode = ctrl[1];
  assign ctrl_adapt = ctrl[2];
  assign ctrl_mu = ctrl[7:3];

  // acknowledge data
  // no reset, because apb_if may be capturing these in the cycle that rst_lane_n falls
  always_ff @(posedge clk_lane_root) begin
    if (complete) begin
      ack_error <= decode & bad;
      if (decode) begin
        ack_rdata <= (cap_write | bad) ? 32'd0 : reg_value;
      end else begin
        ack_rdata <= cap_write ? 32'd0 : coef_rdata;
      end
    end
  end

endmodule
`default_nettype wire
