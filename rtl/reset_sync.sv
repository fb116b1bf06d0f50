// ---------------------------------------------------------------------------
// reset_sync.sv : asynchronous assert, synchronized release
// ---------------------------------------------------------------------------
module reset_sync #(
  parameter bit FALLING_EDGE = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sync_first;
  logic sync_second;

  if (FALLING_EDGE) begin : g_falling
    always_ff @(negedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        sync_first  <= 1'b0;
        sync_second <= 1'b0;
      end else begin
        sync_first  <= 1'b1;
        sync_second <= sync_first;
      end
    end
  end else begin : g_rising
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        sync_first  <= 1'b0;
        sync_second <= 1'b0;
      end else begin
        sync_first  <= 1'b1;
        sync_second <= sync_first;
      end
    end
  end

  // Scan bypass, one cell so that the reset cannot glitch through it
  sg13g2_mux2_2 u_bypass (
    .A0 (sync_second),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
