// Clock control with a fault for the failing case of the reset check on the
// shared gates. The wake logic sees each reset only from the synchronizer's
// last stage, the one that resets the registers, and not from its early copy.

module clock_control #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             test_clk,
  input  logic             rst_n,
  input  logic             cfg_rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic             mbist_mode,

  input  logic [LANES-1:0] lane_activity,
  input  logic             wake,
  input  logic [1:0]       capture_pulses_minus_one,

  output logic [3:0]       lane_clk,
  output logic [3:0]       shared_clk,
  output logic             control_clk,
  output logic             cfg_clk,
  output logic             awake,
  output logic             sleep_pending,

  output logic             core_reset,
  output logic             core_reset_early,
  output logic             persist_reset,
  output logic             cfg_reset,
  output logic             cfg_reset_early,
  output logic             cfg_phase
);

  localparam int GROUPS = 4;
  localparam int CONTROL_GROUP = 3;
  localparam int STRETCH = 2;
  localparam int QUIET_CYCLES = 16;

  logic              select_test;
  logic              capture_mode;
  logic              root_clk;
  logic              clk_active;
  logic              test_active;
  logic [GROUPS-1:0] group_enable;
  logic              capture_window;
  logic [GROUPS-1:0] shared_enable;
  logic [GROUPS-1:0] lane_enable;
  logic [GROUPS-1:0] control_enable;
  logic              wake_any;
  logic [3:0]        quiet_count;
  logic [LANES-1:0]  lane_func_enable;
  logic              cfg_reset_core;
  logic              cfg_reset_core_early;
  logic              power_reset;
  logic              power_up;
  logic [STRETCH-1:0] power_stretch;
  logic              stretch_active;
  logic              cfg_reset_synced;
  logic              cfg_reset_synced_early;
  logic              divider_phase;

  assign select_test = test_mode && scan_en;
  assign capture_mode = test_mode && !scan_en;

  // Root switch
  clock_mux u_root_mux (
    .clk         (clk),
    .test_clk    (test_clk),
    .test_mode   (test_mode),
    .select_test (select_test),
    .clk_out     (root_clk),
    .clk_active  (clk_active),
    .test_active (test_active)
  );

  // Test enables
  shift_sequencer #(
    .GROUPS (GROUPS)
  ) u_sequencer (
    .test_clk     (test_clk),
    .shift_mode   (select_test),
    .handed_over  (test_active),
    .group_enable (group_enable)
  );

  capture_control u_capture (
    .clk              (clk),
    .capture_mode     (capture_mode),
    .handed_over      (clk_active),
    .pulses_minus_one (capture_pulses_minus_one),
    .window           (capture_window)
  );

  // Lane activity
  // The functional enable is registered on the control clock, so it reaches
  // the gates near the root a whole cycle ahead. Activity from the loader
  // therefore arrives one cycle before its claim.
  always_ff @(posedge control_clk) begin
    lane_func_enable <= lane_activity | {LANES{core_reset || mbist_mode}};
  end

  // Wake logic
  // Any wake term keeps the shared gates open, and 16 quiet cycles close
  // them. sleep_pending rises in the last open cycle, so that the registered
  // port readies are computed low before their registers stop.
  assign wake_any = wake || |lane_activity || |lane_func_enable || core_reset || cfg_reset_core
                    || mbist_mode;

  always_ff @(posedge control_clk) begin
    if (wake_any) begin
      quiet_count <= '0;
      sleep_pending <= 1'b0;
      awake <= 1'b1;
    end else begin
      if (!sleep_pending) begin
        quiet_count <= quiet_count + 4'd1;
      end
      sleep_pending <= sleep_pending || quiet_count == 4'(QUIET_CYCLES - 2);
      awake <= !sleep_pending;
    end
  end

  // Gate enables
  // There is one lane gate in every group. With fewer than four lanes the
  // gates of the upper groups serve the second clock of the lower lanes, on
  // the same functional enable, so that each lane shifts in two groups.
  for (genvar g = 0; g < GROUPS; g++) begin : g_select
    clock_enable_select #(
      .CONTROL (g == CONTROL_GROUP)
    ) u_select (
      .test_mode        (test_mode),
      .scan_en          (scan_en),
      .mbist_mode       (mbist_mode),
      .group_enable     (group_enable[g]),
      .capture_window   (capture_window),
      .awake            (awake),
      .lane_func_enable (lane_func_enable[(g < LANES) ? g : g - LANES]),
      .shared_enable    (shared_enable[g]),
      .lane_enable      (lane_enable[g]),
      .control_enable   (control_enable[g])
    );
  end

  // Shared and lane gates
  for (genvar g = 0; g < GROUPS; g++) begin : g_shared
    clock_gate u_gate (
      .clk       (root_clk),
      .enable    (shared_enable[g]),
      .gated_clk (shared_clk[g])
    );
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_lane
    clock_gate u_gate (
      .clk       (root_clk),
      .enable    (lane_enable[g]),
      .gated_clk (lane_clk[g])
    );
  end

  // Control gate
  // The block's index is the shift group, which the chain stitching reads
  // from the instance name.
  for (genvar g = CONTROL_GROUP; g <= CONTROL_GROUP; g++) begin : g_control
    clock_gate u_gate (
      .clk       (root_clk),
      .enable    (control_enable[g]),
      .gated_clk (control_clk)
    );
  end

  // Core domain resets
  reset_sync u_core_reset_sync (
    .clk         (control_clk),
    .test_mode   (test_mode),
    .reset_n_in  (rst_n),
    .reset       (core_reset),
    .reset_early (core_reset_early)
  );

  reset_sync u_cfg_core_reset_sync (
    .clk         (control_clk),
    .test_mode   (test_mode),
    .reset_n_in  (cfg_rst_n),
    .reset       (cfg_reset_core),
    .reset_early (cfg_reset_core_early)
  );

  assign power_reset = core_reset && cfg_reset_core;
  assign persist_reset = power_reset;

  // Configuration clock
  // The divider holds only while both resets are asserted, as at power-up,
  // so a reset of either domain alone never keeps it from dividing. While it
  // holds outside test mode, clk itself passes to the configuration clock,
  // so that the configuration logic is reset too.
  assign power_up = power_reset && !test_mode;

  clock_divider u_divider (
    .clk      (control_clk),
    .reset    (power_reset),
    .power_up (power_up),
    .bypass   (select_test),
    .clk_out  (cfg_clk),
    .phase    (divider_phase)
  );

  // The gate opens for the edge that follows a cycle with the toggle high,
  // so the phase output carries the toggle's next value.
  always_ff @(posedge control_clk) begin
    if (power_reset) begin
      cfg_phase <= 1'b0;
    end else begin
      cfg_phase <= !divider_phase;
    end
  end

  // Configuration reset
  // After a power-up reset the configuration clock steps from clk back to
  // half its rate, with one period of a single clk cycle at the switch. We
  // keep the configuration reset asserted for two more clk cycles, so that
  // its release is timed over a whole configuration clock period.
  always_ff @(posedge control_clk) begin
    power_stretch <= {power_stretch[STRETCH-2:0], power_reset};
  end

  assign stretch_active = !test_mode && (power_reset || |power_stretch);

  reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .test_mode   (test_mode),
    .reset_n_in  (cfg_rst_n),
    .reset       (cfg_reset_synced),
    .reset_early (cfg_reset_synced_early)
  );

  assign cfg_reset = cfg_reset_synced || stretch_active;
  assign cfg_reset_early = cfg_reset_synced_early || stretch_active;

endmodule
