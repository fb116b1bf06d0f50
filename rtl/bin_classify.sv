// ---------------------------------------------------------------------------
// bin_classify.sv : transition type and bin from the chip window
// ---------------------------------------------------------------------------
module bin_classify (
  input  logic [4:0] chip_window,
  input  logic [3:0] fraction,
  output logic       hit,
  output logic [1:0] transition_type,
  output logic [5:0] bin,
  output logic       transition_chip
);

  localparam logic [1:0] TYPE_ISO = 2'd2;

  // Window, oldest chip in the top bit
  logic chip_before_last;
  logic chip_last;
  logic chip_current;
  logic chip_following;
  logic chip_after_next;

  assign chip_before_last = chip_window[4];
  assign chip_last        = chip_window[3];
  assign chip_current     = chip_window[2];
  assign chip_following   = chip_window[1];
  assign chip_after_next  = chip_window[0];

  // Transitions and isolated chips
  logic edge_last;
  logic edge_current;
  logic edge_following;
  logic edge_after_next;
  logic late_half;
  logic isolated_last;
  logic isolated_current;
  logic isolated_following;

  assign edge_last          = chip_last       ^ chip_before_last;
  assign edge_current       = chip_current    ^ chip_last;
  assign edge_following     = chip_following  ^ chip_current;
  assign edge_after_next    = chip_after_next ^ chip_following;
  assign late_half          = fraction[3];

  assign isolated_current   = edge_current   & edge_following;
  assign isolated_last      = edge_last      & edge_current;
  assign isolated_following = edge_following & edge_after_next;

  // ---------------------------------------------------------------------------
  // Rule order
  // ---------------------------------------------------------------------------

  // Position of the transition
  localparam logic [1:0] AT_FOLLOWING = 2'd0;
  localparam logic [1:0] AT_CURRENT   = 2'd1;
  localparam logic [1:0] AT_LAST      = 2'd2;

  logic       isolated;
  logic [1:0] offset;

  always_comb begin
    hit      = 1'b1;
    isolated = 1'b0;
    offset   = AT_CURRENT;
    if (isolated_current) begin
      isolated = 1'b1;
      offset   = AT_CURRENT;
    end else if (isolated_last) begin
      isolated = 1'b1;
      offset   = AT_LAST;
    end else if (isolated_following && late_half) begin
      isolated = 1'b1;
      offset   = AT_FOLLOWING;
    end else if (edge_following && late_half) begin
      offset   = AT_FOLLOWING;
    end else if (edge_current) begin
      offset   = AT_CURRENT;
    end else if (edge_last) begin
      offset   = AT_LAST;
    end else begin
      hit      = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Type and bin
  // ---------------------------------------------------------------------------

  always_comb begin
    case (offset)
      AT_FOLLOWING: transition_chip = chip_following;
      AT_LAST:      transition_chip = chip_last;
      default:      transition_chip = chip_current;
    endcase
  end

  // Rise when the chip after the transition is 0, fall when it is 1
  assign transition_type = isolated ? TYPE_ISO : {1'b0, transition_chip};

  // bin = 8 + 16*(n - m) + fraction, and the following chip only counts from
  // the late half, so its bins are 0 to 7
  always_comb begin
    case (offset)
      AT_FOLLOWING: bin = {3'b000, fraction[2:0]};
      AT_LAST:      bin = 6'd24 + {2'b00, fraction};
      default:      bin = 6'd8  + {2'b00, fraction};
    endcase
  end

endmodule
