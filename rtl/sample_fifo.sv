// ---------------------------------------------------------------------------
// sample_fifo.sv : asynchronous sample FIFO, adc_clk to clk
// ---------------------------------------------------------------------------
module sample_fifo
  import sqm_cfg_pkg::*;
(
  // Write side, adc_clk
  input  logic                   write_clk,
  input  logic                   write_rst_n,
  input  logic                   write_en,
  input  logic [FIFO_WORD_W-1:0] write_data,
  output logic                   full,

  // Read side, clk
  input  logic                   read_clk,
  input  logic                   read_rst_n,
  input  logic                   read_clear,
  input  logic                   pop,
  output logic [FIFO_WORD_W-1:0] read_data,
  output logic                   empty
);

  localparam int INDEX_W = FIFO_PTR_W-1;

  logic [FIFO_WORD_W-1:0] storage [FIFO_DEPTH];

  logic [FIFO_PTR_W-1:0]  write_count;
  logic [FIFO_PTR_W-1:0]  write_next;
  logic [FIFO_PTR_W-1:0]  write_gray;
  logic [FIFO_PTR_W-1:0]  read_gray_sync;

  logic [FIFO_PTR_W-1:0]  read_count;
  logic [FIFO_PTR_W-1:0]  read_next;
  logic [FIFO_PTR_W-1:0]  read_gray;
  logic [FIFO_PTR_W-1:0]  write_gray_sync;

  // -------------------------------------------------------------------------
  // Write side
  // -------------------------------------------------------------------------
  assign write_next = write_count + 1'b1;
  assign full       = (write_gray == {~read_gray_sync[FIFO_PTR_W-1:FIFO_PTR_W-2],
                                       read_gray_sync[FIFO_PTR_W-3:0]});

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_count <= '0;
      write_gray  <= '0;
    end else if (write_en && !full) begin
      write_count <= write_next;
      write_gray  <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
        storage[entry] <= '0;
      end
    end else if (write_en && !full) begin
      storage[write_count[INDEX_W-1:0]] <= write_data;
    end
  end

  // Read pointer into adc_clk
  for (genvar index = 0; index < FIFO_PTR_W; index++) begin : g_read_sync
    sync_bit u_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[index]),
      .q     (read_gray_sync[index])
    );
  end

  // -------------------------------------------------------------------------
  // Read side
  // -------------------------------------------------------------------------

  // Write pointer into clk
  for (genvar index = 0; index < FIFO_PTR_W; index++) begin : g_write_sync
    sync_bit u_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[index]),
      .q     (write_gray_sync[index])
    );
  end

  // The synchronizers are not cleared by read_clear. The write side is held
  // in reset for the whole clear, so they settle to zero within two cycles.
  assign empty     = read_clear || (read_gray == write_gray_sync);
  assign read_next = read_count + 1'b1;
  assign read_data = storage[read_count[INDEX_W-1:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_count <= '0;
      read_gray  <= '0;
    end else if (read_clear) begin
      read_count <= '0;
      read_gray  <= '0;
    end else if (pop && !empty) begin
      read_count <= read_next;
      read_gray  <= read_next ^ (read_next >> 1);
    end
  end

endmodule
