// ---------------------------------------------------------------------------
// lane_settings.sv : lane 1, with the relations of the lane gate's proof
// ---------------------------------------------------------------------------
module lane_settings;
  defparam lane_pair.LANE      = 1;
  defparam lane_pair.OPEN_GATE = "u_cg";
endmodule
