// ---------------------------------------------------------------------------
// lane_pair.sv : lane beside its copy with one gate open
// ---------------------------------------------------------------------------

// A mutant proof gives the second copy the mutated lane
`ifndef OPEN_LANE
  `define OPEN_LANE lane
`endif

module lane_pair
  import sqm_cfg_pkg::*;
  import sqm_regs_pkg::*;
#(
  parameter int    LANE      = 0,
  // Path of the gate held open, which selects the relations of its proof
  parameter string OPEN_GATE = ""
) (
  // Solver step, the global clock of the formal model
  (* gclk *)
  input  logic                   step,

  input  logic                   clk,
  input  logic                   rst_pad_n,
  input  logic                   engine_reset,

  // Engine control inputs
  input  logic                   pop,
  input  logic [7:0]             pop_i,
  input  logic [7:0]             pop_q,
  input  logic [1:0]             pop_tag,
  input  logic                   pop_mark,
  input  logic [1:0]             pop_offset,
  input  logic                   pop_accum,
  input  logic                   keep_open,
  input  logic [NUM_LANES-2:0]   other_busy,
  input  logic                   ext_en,
  input  logic                   ext_rd_en,
  input  logic [HIST_ADDR_W-1:0] ext_rd_addr,
  input  logic                   ext_wr_en,
  input  logic [HIST_ADDR_W-1:0] ext_wr_addr,

  // Register file inputs of the lane
  input  logic                   sh_we,
  input  logic [1:0]             sh_ch,
  input  logic [2:0]             sh_sel,
  input  logic [31:0]            sh_wdata,
  input  logic [3:0]             load_now,
  input  logic [3:0]             load_steps,
  input  logic [3:0]             load_epoch_arm,
  input  logic [3:0]             load_cancel,
  input  logic [1:0]             dump_sel
);

  // ---------------------------------------------------------------------------
  // Resets, as sqm_core derives them
  // ---------------------------------------------------------------------------

  logic rst_clk_n;
  logic engine_rst_in_n;
  logic rst_engine_n;
  logic rst_ram_n;

  reset_sync u_rst_clk (
    .clk       (clk),
    .rst_n_in  (rst_pad_n),
    .test_mode (1'b0),
    .rst_n_out (rst_clk_n)
  );

  assign engine_rst_in_n = rst_clk_n && !engine_reset;

  reset_sync u_rst_engine (
    .clk       (clk),
    .rst_n_in  (engine_rst_in_n),
    .test_mode (1'b0),
    .rst_n_out (rst_engine_n)
  );

  reset_sync #(
    .FALLING_EDGE (1'b1)
  ) u_rst_ram (
    .clk       (clk),
    .rst_n_in  (engine_rst_in_n),
    .test_mode (1'b0),
    .rst_n_out (rst_ram_n)
  );

  // ---------------------------------------------------------------------------
  // Engine control, shared by both copies
  // ---------------------------------------------------------------------------

  // The lane gate's enable, the slot and the samples follow the engine
  // control's own rules (engine_env.sv). The other lanes' busy flags are free,
  // and the copy with the design's gate drives this lane's flag.
  logic [1:0]             slot;
  logic                   smp_valid;
  logic [7:0]             smp_i;
  logic [7:0]             smp_q;
  logic [1:0]             smp_tag;
  logic                   smp_mark;
  logic [1:0]             smp_offset;
  logic                   smp_accum;
  logic                   lane_clk_en;
  logic [1:0]             tail_count;
  logic [NUM_LANES-1:0]   lane_busy;

  engine_env u_engine (
    .clk         (clk),
    .rst_n       (rst_engine_n),
    .pop         (pop),
    .pop_i       (pop_i),
    .pop_q       (pop_q),
    .pop_tag     (pop_tag),
    .pop_mark    (pop_mark),
    .pop_offset  (pop_offset),
    .pop_accum   (pop_accum),
    .keep_open   (keep_open),
    .lane_busy   (lane_busy),
    .slot        (slot),
    .smp_valid   (smp_valid),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_tag     (smp_tag),
    .smp_mark    (smp_mark),
    .smp_offset  (smp_offset),
    .smp_accum   (smp_accum),
    .lane_clk_en (lane_clk_en),
    .tail_count  (tail_count)
  );

  // ---------------------------------------------------------------------------
  // Both copies
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] now_carr_phase;
    logic [31:0] now_code_phase;
    logic [31:0] now_code_state;
    logic [31:0] sh_rdata;
    logic [3:0]  armed;
    logic        busy;
    logic [31:0] gather_i;
    logic [31:0] gather_q;
    logic        gather_valid;
    logic [3:0]  dump_pulse;
    logic [31:0] dump_i;
    logic [31:0] dump_q;
    logic [3:0]  sat_pulse;
  } unit_outputs_t;

  unit_outputs_t design_out;
  unit_outputs_t open_out;

  lane #(
    .LANE (LANE)
  ) u_design (
    .clk            (clk),
    .rst_n          (rst_engine_n),
    .cfg_rst_n      (rst_clk_n),
    .ram_rst_n      (rst_ram_n),
    .scan_en        (1'b0),
    .lane_clk_en    (lane_clk_en),
    .slot           (slot),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_tag        (smp_tag),
    .smp_mark       (smp_mark),
    .smp_offset     (smp_offset),
    .smp_accum      (smp_accum),
    .sh_we          (sh_we),
    .sh_ch          (sh_ch),
    .sh_sel         (sh_sel),
    .sh_wdata       (sh_wdata),
    .load_now       (load_now),
    .load_steps     (load_steps),
    .load_epoch_arm (load_epoch_arm),
    .load_cancel    (load_cancel),
    .ext_en         (ext_en),
    .ext_rd_en      (ext_rd_en),
    .ext_rd_addr    (ext_rd_addr),
    .ext_wr_en      (ext_wr_en),
    .ext_wr_addr    (ext_wr_addr),
    .dump_sel       (dump_sel),
    .now_carr_phase (design_out.now_carr_phase),
    .now_code_phase (design_out.now_code_phase),
    .now_code_state (design_out.now_code_state),
    .sh_rdata       (design_out.sh_rdata),
    .armed          (design_out.armed),
    .busy           (design_out.busy),
    .gather_i       (design_out.gather_i),
    .gather_q       (design_out.gather_q),
    .gather_valid   (design_out.gather_valid),
    .dump_pulse     (design_out.dump_pulse),
    .dump_i         (design_out.dump_i),
    .dump_q         (design_out.dump_q),
    .sat_pulse      (design_out.sat_pulse)
  );

  `OPEN_LANE #(
    .LANE (LANE)
  ) u_open (
    .clk            (clk),
    .rst_n          (rst_engine_n),
    .cfg_rst_n      (rst_clk_n),
    .ram_rst_n      (rst_ram_n),
    .scan_en        (1'b0),
    .lane_clk_en    (lane_clk_en),
    .slot           (slot),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_tag        (smp_tag),
    .smp_mark       (smp_mark),
    .smp_offset     (smp_offset),
    .smp_accum      (smp_accum),
    .sh_we          (sh_we),
    .sh_ch          (sh_ch),
    .sh_sel         (sh_sel),
    .sh_wdata       (sh_wdata),
    .load_now       (load_now),
    .load_steps     (load_steps),
    .load_epoch_arm (load_epoch_arm),
    .load_cancel    (load_cancel),
    .ext_en         (ext_en),
    .ext_rd_en      (ext_rd_en),
    .ext_rd_addr    (ext_rd_addr),
    .ext_wr_en      (ext_wr_en),
    .ext_wr_addr    (ext_wr_addr),
    .dump_sel       (dump_sel),
    .now_carr_phase (open_out.now_carr_phase),
    .now_code_phase (open_out.now_code_phase),
    .now_code_state (open_out.now_code_state),
    .sh_rdata       (open_out.sh_rdata),
    .armed          (open_out.armed),
    .busy           (open_out.busy),
    .gather_i       (open_out.gather_i),
    .gather_q       (open_out.gather_q),
    .gather_valid   (open_out.gather_valid),
    .dump_pulse     (open_out.dump_pulse),
    .dump_i         (open_out.dump_i),
    .dump_q         (open_out.dump_q),
    .sat_pulse      (open_out.sat_pulse)
  );

  assign lane_busy = {other_busy, design_out.busy};

  // ---------------------------------------------------------------------------
  // SRAM inputs
  // ---------------------------------------------------------------------------

  // The SRAMs are cut out, and the job gives both copies the same free read
  // data. An SRAM acts at a rising edge of its clock with its enable set,
  // and its clock is the lane clock. At a step with clk low the latch of the
  // lane gate holds what the next rising edge passes, so each copy's access
  // at that edge is known from that step.
  typedef struct packed {
    logic                   rd_en;
    logic [HIST_ADDR_W-1:0] rd_addr;
    logic                   wr_en;
    logic [HIST_ADDR_W-1:0] wr_addr;
    logic [31:0]            wr_data_i;
    logic [31:0]            wr_data_q;
  } ram_access_t;

  ram_access_t design_ram;
  ram_access_t open_ram;

  function automatic ram_access_t access(logic passed, logic rd_en, logic [HIST_ADDR_W-1:0] rd_addr,
                                         logic wr_en, logic [HIST_ADDR_W-1:0] wr_addr,
                                         logic [31:0] wr_data_i, logic [31:0] wr_data_q);
    access           = '0;
    access.rd_en     = passed && rd_en;
    access.wr_en     = passed && wr_en;
    if (access.rd_en) begin
      access.rd_addr = rd_addr;
    end
    if (access.wr_en) begin
      access.wr_addr   = wr_addr;
      access.wr_data_i = wr_data_i;
      access.wr_data_q = wr_data_q;
    end
  endfunction

  assign design_ram = access(u_design.u_cg.u_cell.enable_latched, u_design.rd_en, u_design.rd_addr,
                             u_design.wr_en, u_design.wr_addr, u_design.wr_data_i, u_design.wr_data_q);
  assign open_ram   = access(u_open.u_cg.u_cell.enable_latched, u_open.rd_en, u_open.rd_addr,
                             u_open.wr_en, u_open.wr_addr, u_open.wr_data_i, u_open.wr_data_q);

  // ---------------------------------------------------------------------------
  // Reset and claim
  // ---------------------------------------------------------------------------

  // One solver step is half a clk period, so clk changes in every step, and
  // every register of the unit runs on clk or a gated copy of it (section
  // 6). Both copies are in functional mode, with scan_en at 0 (section 6.1).
  // Every register and gate latch starts at any value. The pad reset is low
  // in the first step and free after it, and the engine reset of the
  // register file is free. The negative-edge SRAM input registers have no
  // reset, so the claim starts at the first falling edge of clk. The engine
  // sets ext_en only while lane_clk_en is 1, which engine_proof.sby proves.
  logic started = 1'b0;
  logic fallen  = 1'b0;
  logic clk_before;

  always_ff @(posedge step) begin
    started    <= 1'b1;
    clk_before <= clk;
    if (started && clk_before && !clk) begin
      fallen <= 1'b1;
    end
  end

  // The readout takes a gather word only with gather_valid (section 6.1), so
  // the word is compared while the flag is 1, and every other output in
  // every cycle.
  unit_outputs_t design_seen;
  unit_outputs_t open_seen;

  always_comb begin
    design_seen = design_out;
    open_seen   = open_out;
    if (!design_out.gather_valid) begin
      design_seen.gather_i = '0;
      design_seen.gather_q = '0;
      open_seen.gather_i   = '0;
      open_seen.gather_q   = '0;
    end
  end

  // Relations of a gate's proof, 1 where it has none
  logic relations_hold;

  always_comb begin
    if (!started) begin
      assume (!rst_pad_n);
    end
    if (started) begin
      assume (clk != clk_before);
    end
    if (ext_en) begin
      assume (lane_clk_en);
    end
    if (fallen) begin
      assert ((design_seen == open_seen) && (clk || (design_ram == open_ram)) && relations_hold);
    end
  end

  // ---------------------------------------------------------------------------
  // Relations of the lane gate
  // ---------------------------------------------------------------------------

  // The output claim alone is not inductive for the lane's own gate, and pdr
  // had not closed it after twenty minutes. Held open, the lane's stages
  // keep loading while the enable is 0, but every valid and dump flag then
  // loads 0 (section 6.1), and a stage's data is read only with its flag.
  // The relations below say so, and they are proved with the claim.
  if (OPEN_GATE == "u_cg") begin : g_lane_gate
    // A memory read of the readout returns as gather_valid three lane clock
    // edges after the cycle that brings it, so the gate must not close in
    // the three cycles after a read. readout_proof.sby proves this on
    // engine_ctrl and readout together, and the job assumes it here.
    logic [2:0] recent_read;

    always_ff @(posedge clk or negedge rst_engine_n) begin
      if (!rst_engine_n) begin
        recent_read <= '0;
      end else begin
        recent_read <= {recent_read[1:0], ext_en && ext_rd_en};
      end
    end

    always_comb begin
      if (!lane_clk_en) begin
        assume (recent_read == '0);
      end
    end

    always_comb begin
      relations_hold = 1'b1;
      // Nothing in flight while the enable is 0. The engine closes the gate
      // only at the end of a slot period with no pop in it and no tail left.
      if (!lane_clk_en) begin
        relations_hold &= (tail_count == '0) && !smp_valid && !u_design.in_valid;
        relations_hold &= (!u_design.s1_valid && !u_design.s2_update);
        relations_hold &= (!u_design.u_hist.access_update && !u_design.u_hist.capture_update);
        relations_hold &= (!u_design.u_hist.access_ext && !u_design.u_hist.capture_ext);
        relations_hold &= (!u_design.u_prompt.dump_late && !u_design.u_prompt.restart_s1);
        relations_hold &= (!u_design.u_prompt.restart_s2);
        relations_hold &= !u_design.u_hist.sum_update && !u_design.gather_valid;
        relations_hold &= (u_design.dump_pulse == '0) && (u_design.sat_pulse == '0);
        relations_hold &= (u_design.s2_prompt_i == '0) && (u_design.s2_prompt_q == '0);
      end

      // Registers on clk and the state entries agree in every cycle
      relations_hold &= (u_design.in_valid == u_open.in_valid);
      relations_hold &= (u_design.in_slot == u_open.in_slot);
      relations_hold &= (u_design.in_i == u_open.in_i);
      relations_hold &= (u_design.in_q == u_open.in_q);
      relations_hold &= (u_design.in_mark == u_open.in_mark);
      relations_hold &= (u_design.in_accum == u_open.in_accum);
      relations_hold &= (u_design.in_load_now == u_open.in_load_now);
      relations_hold &= (u_design.in_load_steps == u_open.in_load_steps);
      relations_hold &= (u_design.in_load_epoch_arm == u_open.in_load_epoch_arm);
      relations_hold &= (u_design.in_sh_we == u_open.in_sh_we);
      relations_hold &= (u_design.in_sh_ch == u_open.in_sh_ch);
      relations_hold &= (u_design.in_sh_sel == u_open.in_sh_sel);
      relations_hold &= (u_design.in_sh_wdata == u_open.in_sh_wdata);
      relations_hold &= (u_design.ahead_slot == u_open.ahead_slot);
      relations_hold &= (u_design.u_state.entry == u_open.u_state.entry);
      relations_hold &= (u_design.u_state.shadow == u_open.u_state.shadow);
      relations_hold &= (u_design.u_state.carr_phase_used == u_open.u_state.carr_phase_used);
      relations_hold &= (u_design.u_state.carr_step_used == u_open.u_state.carr_step_used);
      relations_hold &= (u_design.u_state.code_phase_used == u_open.u_state.code_phase_used);
      relations_hold &= (u_design.u_state.code_step_used == u_open.u_state.code_step_used);
      relations_hold &= (u_design.u_state.now_request == u_open.u_state.now_request);
      relations_hold &= (u_design.u_state.steps_request == u_open.u_state.steps_request);
      relations_hold &= (u_design.u_state.step_count == u_open.u_state.step_count);
      relations_hold &= (u_design.rd_en == u_open.rd_en);
      relations_hold &= (u_design.wr_en == u_open.wr_en);
      relations_hold &= (u_design.wr_addr == u_open.wr_addr);
      relations_hold &= (u_design.wr_data_i == u_open.wr_data_i);
      relations_hold &= (u_design.wr_data_q == u_open.wr_data_q);

      // Flags agree in every cycle
      relations_hold &= (u_design.s1_valid == u_open.s1_valid);
      relations_hold &= (u_design.s2_update == u_open.s2_update);
      relations_hold &= (u_design.s2_prompt_i == u_open.s2_prompt_i);
      relations_hold &= (u_design.s2_prompt_q == u_open.s2_prompt_q);
      relations_hold &= (u_design.u_prompt.dump_late == u_open.u_prompt.dump_late);
      relations_hold &= (u_design.u_prompt.restart_s1 == u_open.u_prompt.restart_s1);
      relations_hold &= (u_design.u_prompt.restart_s2 == u_open.u_prompt.restart_s2);
      relations_hold &= (u_design.u_hist.access_update == u_open.u_hist.access_update);
      relations_hold &= (u_design.u_hist.access_ext == u_open.u_hist.access_ext);
      relations_hold &= (u_design.u_hist.capture_update == u_open.u_hist.capture_update);
      relations_hold &= (u_design.u_hist.capture_ext == u_open.u_hist.capture_ext);
      relations_hold &= (u_design.u_hist.sum_update == u_open.u_hist.sum_update);
      relations_hold &= (u_design.u_hist.sum_addr == u_open.u_hist.sum_addr);
      relations_hold &= (u_design.u_hist.sum_i == u_open.u_hist.sum_i);
      relations_hold &= (u_design.u_hist.sum_q == u_open.u_hist.sum_q);
      relations_hold &= (u_design.u_prompt.sum_i == u_open.u_prompt.sum_i);
      relations_hold &= (u_design.u_prompt.sum_q == u_open.u_prompt.sum_q);
      relations_hold &= (u_design.u_prompt.held_i == u_open.u_prompt.held_i);
      relations_hold &= (u_design.u_prompt.held_q == u_open.u_prompt.held_q);

      // Data agree where their flag is set
      if (u_design.s1_valid) begin
        relations_hold &= (u_design.s1_accum == u_open.s1_accum);
        relations_hold &= (u_design.s1_slot == u_open.s1_slot);
        relations_hold &= (u_design.s1_i == u_open.s1_i);
        relations_hold &= (u_design.s1_q == u_open.s1_q);
        relations_hold &= (u_design.u_state.view_carrier == u_open.u_state.view_carrier);
        relations_hold &= (u_design.u_state.view_fraction == u_open.u_state.view_fraction);
        relations_hold &= (u_design.u_state.view_window == u_open.u_state.view_window);
        relations_hold &= (u_design.u_state.view_sign == u_open.u_state.view_sign);
      end
      if (u_design.s2_update) begin
        relations_hold &= (u_design.s2_addr == u_open.s2_addr);
        relations_hold &= (u_design.s2_slot == u_open.s2_slot);
        relations_hold &= (u_design.s2_hist_negate == u_open.s2_hist_negate);
        relations_hold &= (u_design.s2_wiped_i == u_open.s2_wiped_i);
        relations_hold &= (u_design.s2_wiped_q == u_open.s2_wiped_q);
      end
      if (u_design.u_prompt.dump_late) begin
        relations_hold &= (u_design.u_prompt.dump_slot == u_open.u_prompt.dump_slot);
      end
      if (u_design.u_hist.access_update) begin
        relations_hold &= (u_design.u_hist.access_addr == u_open.u_hist.access_addr);
        relations_hold &= (u_design.u_hist.access_slot == u_open.u_hist.access_slot);
        relations_hold &= (u_design.u_hist.access_addend_i == u_open.u_hist.access_addend_i);
        relations_hold &= (u_design.u_hist.access_addend_q == u_open.u_hist.access_addend_q);
      end
      if (u_design.u_hist.capture_update) begin
        relations_hold &= (u_design.u_hist.capture_addr == u_open.u_hist.capture_addr);
        relations_hold &= (u_design.u_hist.capture_slot == u_open.u_hist.capture_slot);
        relations_hold &= (u_design.u_hist.capture_addend_i == u_open.u_hist.capture_addend_i);
        relations_hold &= (u_design.u_hist.capture_addend_q == u_open.u_hist.capture_addend_q);
      end
      if (u_design.u_hist.capture_update || u_design.u_hist.capture_ext) begin
        relations_hold &= (u_design.u_hist.capture_i == u_open.u_hist.capture_i);
        relations_hold &= (u_design.u_hist.capture_q == u_open.u_hist.capture_q);
      end
    end
  end else if (OPEN_GATE == "u_gate_wdata") begin : g_wdata_gate
    // Held open, the shadow write data keeps loading, and the shadows take
    // it only with in_sh_we. The shadows and state entries then agree.
    always_comb begin
      relations_hold = (!u_design.in_sh_we || (u_design.in_sh_wdata == u_open.in_sh_wdata))
                    && (u_design.u_state.shadow == u_open.u_state.shadow)
                    && (u_design.u_state.entry == u_open.u_state.entry);
    end
  end else begin : g_no_relations
    assign relations_hold = 1'b1;
  end

endmodule
