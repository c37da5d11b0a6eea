`default_nettype none
module lane_seq #(
    parameter int FWD_LAT    = 14,   // latency beyond the 255-cycle fill
    parameter int PERBIN_LAT = 4,
    parameter int INV_LAT    = 14,   // latency beyond the 255-cycle fill
    parameter int CAR_LAT    = 16,   // last valid sample to phi
    parameter int UPD_LAT    = 8,    // error input to write-back
    parameter int DS_SPAN    = 264
) (
    // clock and reset
    input  wire clk,
    input  wire rst_n,
    // control from lane_regs
    input  wire       enable,
    input  wire       ctrl_mode,
    input  wire       ctrl_adapt,
    input  wire [4:0] ctrl_mu,
    input  wire [7:0] ctrl_llr_scale,
    // complete blocks and headers
    input  wire [3:0]       slot_ready,
    input  wire [3:0][15:0] slot_tau,
    input  wire [3:0]       slot_seg,
    // data slot start
    output logic       rd_start,
    output logic [1:0] rd_slot,
    // last-beat hold
    output logic       hold_last,
    // error slot start
    output logic       err_start,
    output logic [1:0] err_blk,
    // forward transform input tags
    output logic       fin_valid,
    output logic       fin_first,
    output logic [1:0] fin_kind,      // 0 idle, 1 data, 2 error
    output logic [1:0] fin_blk,
    output logic [7:0] fin_idx,
    // block metadata by blk
    output logic [3:0][15:0] meta_tau,
    output logic [3:0]       meta_mode,
    output logic [3:0]       meta_noref,
    output logic [3:0][7:0]  meta_llr_scale,
    output logic [3:0][4:0]  meta_mu,
    output logic [3:0]       meta_adapt,
    // soft fifo write side
    input  wire [6:0] fifo_free,
    input  wire       fifo_wr,
    // pending apb coefficient access
    input  wire       coef_busy,
    // clock gate enables
    output logic en_ffw,
    output logic en_ffi,
    output logic en_perbin,
    output logic en_update,
    output logic en_carrier,
    output logic en_derot,
    // block done pulse
    output logic        block_done
);

  localparam int CW = 11;
  // engine spans
  localparam int SPAN_FFW    = 4 + 510 + FWD_LAT + 3;
  localparam int SPAN_PERBIN = SPAN_FFW + PERBIN_LAT;
  localparam int SPAN_UPDATE = SPAN_PERBIN + UPD_LAT;
  localparam int SPAN_FFI    = 4 + 765 + FWD_LAT + PERBIN_LAT + INV_LAT + 3;
  localparam int SPAN_CAR    = SPAN_FFI + CAR_LAT;
  // an off-grid start waits until both transforms have emptied of the block before, which
  // takes RESTART cycles (525) since the last start
  localparam int RESTART     = 256 + 255 + ((FWD_LAT > INV_LAT) ? FWD_LAT : INV_LAT);
  localparam int IDLE_CYC    = RESTART - 1 - 512;

  // state
  logic [7:0]    cyc;             // 0 at every slot start
  logic [1:0]    since;           // saturates at 3
  logic [1:0]    blk_ctr;
  logic [1:0]    rd_ptr;

  logic          a_valid;         // error slot not yet started
  logic [1:0]    a_blk;
  logic [1:0]    a_slots;         // saturates at 3
  logic          a_credit;
  logic          p_valid;         // credit held, error slot next
  logic [1:0]    p_blk;

  logic [6:0]    outstanding;     // at most 96
  logic          room;            // one cycle old
  logic [5:0]    wr_count;
  logic          last_mode;

  logic [1:0]    slot_kind;
  logic [1:0]    slot_blk;
  logic [3:0][5:0] tag_pipe;      // {valid, first, kind, blk}

  logic [CW-1:0] cnt_ffw;
  logic [CW-1:0] cnt_perbin;
  logic [CW-1:0] cnt_update;
  logic [CW-1:0] cnt_ffi;
  logic [CW-1:0] cnt_carrier;
  logic [CW-1:0] cnt_derot;

  // credit
  logic       dec;
  logic       idle;
  logic       req;
  logic [7:0] avail;
  logic       grant;
  logic       credit_ok;
  logic       room_next;

  assign dec  = (cyc == 8'd255);
  assign idle = (since == 2'd3) | ((since == 2'd2) & (cyc >= 8'(IDLE_CYC)));

  // the room test is registered to keep the subtractor off the slot decision, which is safe
  // because the free count only grows between grants
  assign req       = a_valid & ~a_credit & ((a_slots >= 2'd2) | ((a_slots == 2'd1) & dec));
  assign avail     = {1'b0, fifo_free} - {1'b0, outstanding};
  assign room_next = ~avail[7] & (avail >= 8'd48);
  assign grant     = req & room;
  assign credit_ok = a_credit | grant;

  // slot decisions
  logic       start_data;
  logic       start_err_p;
  logic       start_err_a;
  logic       start_err;
  logic [1:0] err_blk_next;

  // the data slot goes first when both could start, because the block behind it would
  // otherwise wait up to 512 cycles
  assign start_data   = (dec | idle) & enable & slot_ready[rd_ptr] & (~a_valid | credit_ok);
  assign start_err_p  = dec & p_valid;
  assign start_err_a  = dec & ~p_valid & a_valid & (a_slots >= 2'd2) & credit_ok & ~start_data;
  assign start_err    = start_err_p | start_err_a;
  assign err_blk_next = p_valid ? p_blk : a_blk;

  // last-beat hold
  // a last beat taken between the data slot's end and the error slot start would take the
  // error slot's place, so intake holds it until the error slot has started
  logic hold_next;

  assign hold_next = a_valid & ~start_data & ~start_err_a &
                     ((a_slots >= 2'd2) | ((a_slots == 2'd1) & (cyc >= 8'd253)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cyc         <= 8'd0;
      since       <= 2'd3;
      blk_ctr     <= 2'd0;
      rd_ptr      <= 2'd0;
      a_valid     <= 1'b0;
      a_blk       <= 2'd0;
      a_slots     <= 2'd0;
      a_credit    <= 1'b0;
      p_valid     <= 1'b0;
      p_blk       <= 2'd0;
      outstanding <= 7'd0;
      room        <= 1'b0;
      rd_start    <= 1'b0;
      rd_slot     <= 2'd0;
      hold_last   <= 1'b0;
      err_start   <= 1'b0;
      err_blk     <= 2'd0;
      slot_kind   <= 2'd0;
      slot_blk    <= 2'd0;
    end else begin
      cyc         <= start_data ? 8'd0 : cyc + 8'd1;
      outstanding <= outstanding + (grant ? 7'd48 : 7'd0) - {6'd0, fifo_wr};
      room        <= room_next;
      rd_start    <= start_data;
      rd_slot     <= rd_ptr;
      hold_last   <= hold_next;
      err_start   <= start_err;
      err_blk     <= err_blk_next;

      if (start_data | start_err) begin
        since <= 2'd0;
      end else if (dec && since != 2'd3) begin
        since <= since + 2'd1;
      end

      if (dec | start_data) begin
        slot_kind <= start_data ? 2'd1 : (start_err ? 2'd2 : 2'd0);
        slot_blk  <= start_data ? blk_ctr : err_blk_next;
      end

      if (start_data) begin
        blk_ctr  <= blk_ctr + 2'd1;
        rd_ptr   <= rd_ptr + 2'd1;
        a_valid  <= 1'b1;
        a_blk    <= blk_ctr;
        a_slots  <= 2'd0;
        a_credit <= 1'b0;
        p_valid  <= a_valid;
        p_blk    <= a_blk;
      end else begin
        if (dec && a_slots != 2'd3) begin
          a_slots <= a_slots + 2'd1;
        end
        if (grant) begin
          a_credit <= 1'b1;
        end
        if (start_err_a) begin
          a_valid <= 1'b0;
        end
        if (start_err_p) begin
          p_valid <= 1'b0;
        end
      end
    end
  end

  // forward transform input tags
  logic slot_first;

  assign slot_first = (cyc == 8'd0) & (slot_kind != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_pipe <= '0;
      fin_idx  <= 8'd0;
    end else begin
      tag_pipe <= {tag_pipe[2:0], {slot_kind != 2'd0, slot_first, slot_kind, slot_blk}};
      fin_idx  <= cyc - 8'd3;
    end
  end

  assign fin_valid = tag_pipe[3][5];
  assign fin_first = tag_pipe[3][4];
  assign fin_kind  = tag_pipe[3][3:2];
  assign fin_blk   = tag_pipe[3][1:0];

  // block metadata
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_tau       <= '0;
      meta_mode      <= 4'd0;
      meta_noref     <= 4'd0;
      meta_llr_scale <= '0;
      meta_mu        <= '0;
      meta_adapt     <= 4'd0;
      last_mode      <= 1'b0;
    end else begin
      if (start_data) begin
        meta_tau[blk_ctr]       <= slot_tau[rd_ptr];
        meta_mode[blk_ctr]      <= ctrl_mode;
        meta_noref[blk_ctr]     <= slot_seg[rd_ptr] | (ctrl_mode != last_mode);
        meta_llr_scale[blk_ctr] <= ctrl_llr_scale;
        meta_mu[blk_ctr]        <= ctrl_mu;
        meta_adapt[blk_ctr]     <= ctrl_adapt;
        last_mode               <= ctrl_mode;
      end
    end
  end

  // engine clock enables
  function automatic logic [CW-1:0] span_next(input logic [CW-1:0] count, input logic load,
                                              input logic [CW-1:0] span);
    logic [CW-1:0] rest;
    rest = (count == '0) ? '0 : count - 1'b1;
    if (load && span > rest) begin
      return span;
    end
    return rest;
  endfunction

  logic [CW-1:0] cnt_ffw_next;
  logic [CW-1:0] cnt_perbin_next;
  logic [CW-1:0] cnt_update_next;
  logic [CW-1:0] cnt_ffi_next;
  logic [CW-1:0] cnt_carrier_next;
  logic [CW-1:0] cnt_derot_d;
  logic [CW-1:0] cnt_derot_next;

  assign cnt_ffw_next     = span_next(cnt_ffw, start_data | start_err, CW'(SPAN_FFW));
  assign cnt_perbin_next  = span_next(cnt_perbin, start_data | start_err, CW'(SPAN_PERBIN));
  assign cnt_update_next  = span_next(cnt_update, start_err, CW'(SPAN_UPDATE));
  assign cnt_ffi_next     = span_next(cnt_ffi, start_data, CW'(SPAN_FFI));
  assign cnt_carrier_next = span_next(cnt_carrier, start_data, CW'(SPAN_CAR));
  // the derotation gate also clocks u_sym, which the carrier writes during the data span
  assign cnt_derot_d      = span_next(cnt_derot, start_data, CW'(SPAN_CAR));
  assign cnt_derot_next   = (start_err && CW'(DS_SPAN) > cnt_derot_d) ? CW'(DS_SPAN) : cnt_derot_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_ffw     <= '0;
      cnt_perbin  <= '0;
      cnt_update  <= '0;
      cnt_ffi     <= '0;
      cnt_carrier <= '0;
      cnt_derot   <= '0;
      // the enables reset to 1, so that every engine sees its asynchronous reset with a running
      // clock, even from a random start state, and the gates close after reset
      en_ffw      <= 1'b1;
      en_perbin   <= 1'b1;
      en_update   <= 1'b1;
      en_ffi      <= 1'b1;
      en_carrier  <= 1'b1;
      en_derot    <= 1'b1;
    end else begin
      cnt_ffw     <= cnt_ffw_next;
      cnt_perbin  <= cnt_perbin_next;
      cnt_update  <= cnt_update_next;
      cnt_ffi     <= cnt_ffi_next;
      cnt_carrier <= cnt_carrier_next;
      cnt_derot   <= cnt_derot_next;
      en_ffw      <= (cnt_ffw_next != '0);
      en_perbin   <= (cnt_perbin_next != '0);
      en_update   <= (cnt_update_next != '0) | coef_busy;
      en_ffi      <= (cnt_ffi_next != '0);
      en_carrier  <= (cnt_carrier_next != '0);
      en_derot    <= (cnt_derot_next != '0);
    end
  end

  // enables fall in the first cycle after reset unless a slot starts
  a_enables_fall_after_reset :
  assert property (@(posedge clk) disable iff (!rst_n)
                   $past(rst_n) && !$past(rst_n, 2) && !$past(start_data) && !$past(start_err)
                   |-> !(en_ffw | en_perbin | en_ffi | en_carrier | en_derot) && (!en_update || $past(coef_busy)))
  else $error("engine clock enabled in the first cycle after reset without a slot start");

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_count   <= 6'd0;
      block_done <= 1'b0;
    end else begin
      block_done <= fifo_wr & (wr_count == 6'd47);
      if (fifo_wr) begin
        wr_count <= (wr_count == 6'd47) ? 6'd0 : wr_count + 6'd1;
      end
    end
  end

endmodule
`default_nettype wire
