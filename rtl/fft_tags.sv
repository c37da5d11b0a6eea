`default_nettype none
module fft_tags #(
    parameter int EXTRA = 13    // latency beyond 256 cycles, 3 to 255
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire        in_first,
    input  wire [1:0]  in_kind,
    input  wire [1:0]  in_blk,
    output logic       out_valid,
    output logic       out_first,
    output logic [1:0] out_kind,
    output logic [1:0] out_blk,
    output logic [7:0] out_idx
);

  logic             sync;
  logic [7:0]       count;          // input position
  logic             boundary;
  logic             open_valid;
  logic [1:0]       open_kind;
  logic [1:0]       open_blk;
  logic             done_valid;
  logic [1:0]       done_kind;
  logic [1:0]       done_blk;
  logic [EXTRA-2:0] strobe;

  // input grid
  assign sync = in_valid & in_first;
  assign boundary = sync | (count == 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (sync) begin
      count <= 8'd1;
    end else begin
      count <= count + 8'd1;
    end
  end

  // block tags in flight
  // a block's tags are constant, so they move as one word per block instead of a delay line
  // of LATENCY words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_kind <= '0;
      open_blk <= '0;
      done_valid <= 1'b0;
      done_kind <= '0;
      done_blk <= '0;
    end else if (boundary) begin
      open_valid <= sync;
      open_kind <= sync ? in_kind : 2'd0;
      open_blk <= sync ? in_blk : 2'd0;
      done_valid <= open_valid;
      done_kind <= open_kind;
      done_blk <= open_blk;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= '0;
    end else begin
      strobe <= {strobe[EXTRA-3:0], boundary};
    end
  end

  // output tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_kind <= '0;
      out_blk <= '0;
      out_idx <= '0;
    end else if (strobe[EXTRA-2]) begin
      out_valid <= done_valid;
      out_first <= done_valid;
      out_kind <= done_kind;
      out_blk <= done_blk;
      out_idx <= '0;
    end else begin
      out_first <= 1'b0;
      out_idx <= out_idx + 8'd1;
    end
  end

endmodule
`default_nettype wire
