// ---------------------------------------------------------------------------
// wipeoff.sv : carrier wipe-off with a 16-step phase table
// ---------------------------------------------------------------------------
module wipeoff (
  input  logic signed [7:0]  sample_i,
  input  logic signed [7:0]  sample_q,
  input  logic        [3:0]  phase,
  output logic signed [11:0] wiped_i,
  output logic signed [11:0] wiped_q
);

  // Table magnitudes 0, 3, 6, 7 and 8
  localparam logic [2:0] TIMES_0 = 3'd0;
  localparam logic [2:0] TIMES_3 = 3'd1;
  localparam logic [2:0] TIMES_6 = 3'd2;
  localparam logic [2:0] TIMES_7 = 3'd3;
  localparam logic [2:0] TIMES_8 = 3'd4;

  // ---------------------------------------------------------------------------
  // Cosine and sine table
  // ---------------------------------------------------------------------------

  logic [7:0] entry;
  logic [2:0] cos_magnitude;
  logic [2:0] sin_magnitude;
  logic       cos_negative;
  logic       sin_negative;

  // Columns: cosine sign and magnitude, sine sign and magnitude
  always_comb begin
    case (phase)
      4'd0:    entry = {1'b0, TIMES_8, 1'b0, TIMES_0};
      4'd1:    entry = {1'b0, TIMES_7, 1'b0, TIMES_3};
      4'd2:    entry = {1'b0, TIMES_6, 1'b0, TIMES_6};
      4'd3:    entry = {1'b0, TIMES_3, 1'b0, TIMES_7};
      4'd4:    entry = {1'b0, TIMES_0, 1'b0, TIMES_8};
      4'd5:    entry = {1'b1, TIMES_3, 1'b0, TIMES_7};
      4'd6:    entry = {1'b1, TIMES_6, 1'b0, TIMES_6};
      4'd7:    entry = {1'b1, TIMES_7, 1'b0, TIMES_3};
      4'd8:    entry = {1'b1, TIMES_8, 1'b0, TIMES_0};
      4'd9:    entry = {1'b1, TIMES_7, 1'b1, TIMES_3};
      4'd10:   entry = {1'b1, TIMES_6, 1'b1, TIMES_6};
      4'd11:   entry = {1'b1, TIMES_3, 1'b1, TIMES_7};
      4'd12:   entry = {1'b0, TIMES_0, 1'b1, TIMES_8};
      4'd13:   entry = {1'b0, TIMES_3, 1'b1, TIMES_7};
      4'd14:   entry = {1'b0, TIMES_6, 1'b1, TIMES_6};
      default: entry = {1'b0, TIMES_7, 1'b1, TIMES_3};
    endcase
  end

  assign {cos_negative, cos_magnitude, sin_negative, sin_magnitude} = entry;

  // ---------------------------------------------------------------------------
  // Sample multiples
  // ---------------------------------------------------------------------------

  logic signed [11:0] i_times_1;
  logic signed [11:0] i_times_3;
  logic signed [11:0] i_times_7;
  logic signed [11:0] i_times_8;
  logic signed [11:0] q_times_1;
  logic signed [11:0] q_times_3;
  logic signed [11:0] q_times_7;
  logic signed [11:0] q_times_8;

  assign i_times_1 = 12'(sample_i);
  assign i_times_3 = (i_times_1 <<< 1) + i_times_1;
  assign i_times_8 = i_times_1 <<< 3;
  assign i_times_7 = i_times_8 - i_times_1;
  assign q_times_1 = 12'(sample_q);
  assign q_times_3 = (q_times_1 <<< 1) + q_times_1;
  assign q_times_8 = q_times_1 <<< 3;
  assign q_times_7 = q_times_8 - q_times_1;

  function automatic logic signed [11:0] scaled(
    input logic [2:0]         magnitude,
    input logic signed [11:0] times_3,
    input logic signed [11:0] times_7,
    input logic signed [11:0] times_8
  );
    case (magnitude)
      TIMES_3: return times_3;
      TIMES_6: return times_3 <<< 1;
      TIMES_7: return times_7;
      TIMES_8: return times_8;
      default: return '0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Products and sums
  // ---------------------------------------------------------------------------

  logic signed [11:0] i_cos;
  logic signed [11:0] i_sin;
  logic signed [11:0] q_cos;
  logic signed [11:0] q_sin;

  assign i_cos   = scaled(cos_magnitude, i_times_3, i_times_7, i_times_8);
  assign i_sin   = scaled(sin_magnitude, i_times_3, i_times_7, i_times_8);
  assign q_cos   = scaled(cos_magnitude, q_times_3, q_times_7, q_times_8);
  assign q_sin   = scaled(sin_magnitude, q_times_3, q_times_7, q_times_8);

  // wi = I*C + Q*S and wq = Q*C - I*S, at most 1536 in magnitude
  assign wiped_i = (cos_negative ? -i_cos : i_cos) + (sin_negative ? -q_sin : q_sin);
  assign wiped_q = (cos_negative ? -q_cos : q_cos) - (sin_negative ? -i_sin : i_sin);

endmodule
