// ---------------------------------------------------------------------------
// sample_port.sv : ADC capture, drop tag and epoch mark
// ---------------------------------------------------------------------------
module sample_port
  import sqm_cfg_pkg::*;
(
  // adc_clk side
  input  logic                   adc_clk,
  input  logic                   adc_rst_n,
  input  logic [7:0]             adc_i,
  input  logic [7:0]             adc_q,
  input  logic                   epoch,

  // clk side
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   sample_reset,
  input  logic                   pop,
  output logic [FIFO_WORD_W-1:0] sample,
  output logic                   empty
);

  logic                   epoch_sync;
  logic                   epoch_previous;
  logic                   epoch_rise;

  logic                   capture_valid;
  logic [7:0]             capture_i;
  logic [7:0]             capture_q;
  logic                   capture_mark;

  logic [1:0]             drop_tag;
  logic                   mark_pending;
  logic [1:0]             mark_offset;
  logic                   full;
  logic                   store;
  logic [FIFO_WORD_W-1:0] store_word;

  // -------------------------------------------------------------------------
  // Epoch detect
  // -------------------------------------------------------------------------

  // The synchronizer and the edge detector reset to 1, so that an epoch level
  // that is already high when the reset ends is not taken as an edge.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_sync_epoch (
    .clk   (adc_clk),
    .rst_n (adc_rst_n),
    .d     (epoch),
    .q     (epoch_sync)
  );

  assign epoch_rise = epoch_sync && !epoch_previous;

  // -------------------------------------------------------------------------
  // Capture register
  // -------------------------------------------------------------------------
  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      epoch_previous <= 1'b1;
      capture_valid  <= 1'b0;
      capture_i      <= '0;
      capture_q      <= '0;
      capture_mark   <= 1'b0;
    end else begin
      epoch_previous <= epoch_sync;
      capture_valid  <= 1'b1;
      capture_i      <= adc_i;
      capture_q      <= adc_q;
      capture_mark   <= epoch_rise;
    end
  end

  // -------------------------------------------------------------------------
  // Drop tag and pending mark
  // -------------------------------------------------------------------------

  // A mark that moves on past dropped samples counts them in its offset, so
  // that the stored sample still refers to the epoch's own sample. Drops
  // ahead of the marked sample stay in the tag alone.
  assign store      = capture_valid && !full;
  assign store_word = {mark_offset, capture_mark || mark_pending, drop_tag, capture_q, capture_i};

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      drop_tag     <= '0;
      mark_pending <= 1'b0;
      mark_offset  <= '0;
    end else if (store) begin
      drop_tag     <= '0;
      mark_pending <= 1'b0;
      mark_offset  <= '0;
    end else if (capture_valid) begin
      drop_tag     <= (drop_tag == 2'd3) ? 2'd3 : drop_tag + 1'b1;
      mark_pending <= mark_pending || capture_mark;
      if (mark_pending || capture_mark) begin
        mark_offset <= (mark_offset == 2'd3) ? 2'd3 : mark_offset + 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // FIFO
  // -------------------------------------------------------------------------
  sample_fifo u_fifo (
    .write_clk   (adc_clk),
    .write_rst_n (adc_rst_n),
    .write_en    (capture_valid),
    .write_data  (store_word),
    .full        (full),
    .read_clk    (clk),
    .read_rst_n  (rst_n),
    .read_clear  (sample_reset),
    .pop         (pop),
    .read_data   (sample),
    .empty       (empty)
  );

endmodule
