// ---------------------------------------------------------------------------
// ring_stage.sv : 48-bit register ring stage and handshake
// ---------------------------------------------------------------------------
module ring_stage
  import sqm_regs_pkg::*;
(
  input  logic                       ring_clk,
  input  logic                       rst_n,
  input  logic                       ring_din,
  input  logic                       ring_load,
  output logic                       ring_dout,

  // Handshake with the register file
  output logic [RING_FRAME_BITS-1:0] command,
  output logic                       request,
  output logic                       holding,
  input  logic [RING_FRAME_BITS-1:0] response,
  input  logic                       acknowledge
);

  logic [RING_FRAME_BITS-1:0] stage;
  logic                       load_previous;
  logic                       waiting;
  logic                       acknowledge_sync;
  logic                       acknowledge_seen;
  logic                       acknowledge_edge;
  logic                       load_response;

  // -------------------------------------------------------------------------
  // Shift stage
  // -------------------------------------------------------------------------

  // Left without reset to keep a chip in reset a plain 48-bit delay
  always_ff @(posedge ring_clk) begin
    if (load_response) begin
      stage <= response;
    end else if (!ring_load) begin
      stage <= {stage[RING_FRAME_BITS-2:0], ring_din};
    end
  end

  assign ring_dout = stage[RING_FRAME_BITS-1];
  assign command   = stage;

  // -------------------------------------------------------------------------
  // Request and acknowledge
  // -------------------------------------------------------------------------
  sync_bit u_sync_acknowledge (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign acknowledge_edge = (acknowledge_sync != acknowledge_seen);
  assign load_response    = acknowledge_edge && waiting && ring_load;

  // The stage holds the requested command while waiting is set. waiting
  // falls at the edge that first finds ring_load low, the edge that moves the
  // stage, and the register file then drops a request not yet executed.
  assign holding          = waiting;

  // A new request is raised only when the previous one has been answered
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_previous    <= 1'b0;
      request          <= 1'b0;
      waiting          <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      load_previous    <= ring_load;
      acknowledge_seen <= acknowledge_sync;
      if (ring_load && !load_previous && (request == acknowledge_seen)) begin
        request <= !request;
        waiting <= 1'b1;
      end else if (acknowledge_edge || !ring_load) begin
        waiting <= 1'b0;
      end
    end
  end

endmodule
