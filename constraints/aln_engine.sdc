# Base constraints of aln_engine in ps and fF, sourced by a mode file after its case analysis

if {![info exists constraint_mode]} {
  set constraint_mode func
}

# Clock network objects
set root_test_gate [get_cells u_clocks.u_root_mux.u_test_gate.u_icg]
set divider_gate [get_cells u_clocks.u_divider.u_gate.u_icg]
set clk_side_first [get_cells u_clocks.u_root_mux.clk_sync_first*]
set clk_side_second [get_cells u_clocks.u_root_mux.clk_sync_second*]
set test_side_first [get_cells u_clocks.u_root_mux.test_sync_first*]
set test_side_second [get_cells u_clocks.u_root_mux.test_sync_second*]
set sequencer_registers [get_cells u_clocks.u_sequencer.*]

# Root clock mux
# The mode pins reach each side's gate through a synchronizer, which case
# analysis can't cross. In the sign-off modes we hold the closed side's input
# of the output OR at 0, the clk side in shift and the test_clk side in every
# other mode, so that only the open side's clock passes. The flow cuts the
# test_clk side's gate arc instead, since its tree builder traces from clk.
if {$constraint_mode eq "flow"} {
  set_disable_timing -from CLK -to GCLK $root_test_gate
} elseif {$constraint_mode eq "shift"} {
  set_case_analysis 0 [get_pins u_clocks.u_root_mux.u_or/A]
} else {
  set_case_analysis 0 [get_pins u_clocks.u_root_mux.u_or/B]
}

# Core clock
set clk_period 833
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Configuration clock
# A gate below the control gate passes every other pulse of clk, so cfg_clk
# rises on every second clk edge and stays high for half a clk period. In
# shift the same gate passes every group 3 pulse and cfg_clk does not exist,
# since the group clock reaches those flops through it.
set cfg_period [expr {2 * $clk_period}]
if {$constraint_mode ne "shift"} {
  set divider_output [get_pins -of_objects $divider_gate -filter "direction == output"]
  create_generated_clock -name cfg_clk -source [get_ports clk] -master_clock clk -edges {1 2 5} $divider_output
  set_clock_uncertainty -setup 25 [get_clocks cfg_clk]
  set_clock_uncertainty -hold 8 [get_clocks cfg_clk]
}

# Test clock
set test_period 2500
create_clock -name test_clk -period $test_period [get_ports test_clk]
set_clock_uncertainty -setup 25 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Staggered shift group clocks
# In shift the sequencer opens the gates of one group for one test_clk
# pulse in four, group 0 first, so each group sees a 10 ns clock whose
# rising edge lies one test_clk period after the previous group's. Lane
# gate g and shared gate g form group g, and the control gate is in group 3.
# They are made here because the port delays below must see them.
if {$constraint_mode eq "shift"} {
  set gate_outputs [get_pins {u_clocks.g_*.u_gate.u_icg/GCLK}]
  foreach group {0 1 2 3} {
    set group_gates {}
    foreach pin $gate_outputs {
      if {[string match "*\\\[$group\\\].u_gate.u_icg/GCLK" [get_full_name $pin]]} {
        lappend group_gates $pin
      }
    }
    set first_edge [expr {2 * $group + 1}]
    set group_edges [list $first_edge [expr {$first_edge + 1}] [expr {$first_edge + 8}]]
    create_generated_clock -name shift_group_$group -source [get_ports test_clk] -master_clock test_clk -edges $group_edges $group_gates
    set_clock_uncertainty -setup 25 [get_clocks shift_group_$group]
    set_clock_uncertainty -hold 8 [get_clocks shift_group_$group]
  }
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so they take a wider derate.
set typical_only_macros [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only_macros
set_timing_derate -late -cell_delay 1.10 $typical_only_macros

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Design rules
set_max_transition 200 [current_design]

# Port groups
set west_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set west_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set north_inputs [get_ports {m_axi_arready m_axi_rdata* m_axi_rid* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set north_outputs [get_ports {m_axi_araddr* m_axi_arid* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arvalid m_axi_rready}]
set south_outputs [get_ports {cfg_phase mbist_done mbist_fail}]
set config_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set config_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set mode_inputs [get_ports {test_mode scan_en mbist_mode}]
set asynchronous_inputs [get_ports {rst_n cfg_rst_n mbist_start}]

source /opt/signoff/sdc.tcl

if {$constraint_mode ne "shift"} {

  # West streams on clk
  set core_arrival [at_mean_arrival clk]
  set_input_delay {*}$core_arrival -max [expr {0.45 * $clk_period}] $west_inputs
  set_input_delay {*}$core_arrival -min 0 $west_inputs
  set_output_delay {*}$core_arrival -max [expr {0.40 * $clk_period}] $west_outputs
  set_output_delay {*}$core_arrival -min 0 $west_outputs

  # North index read master on clk
  set_input_delay {*}$core_arrival -max [expr {0.35 * $clk_period}] $north_inputs
  set_input_delay {*}$core_arrival -min 0 $north_inputs
  set_output_delay {*}$core_arrival -max [expr {0.35 * $clk_period}] $north_outputs
  set_output_delay {*}$core_arrival -min 0 $north_outputs

  # South phase and BIST status on clk
  set_output_delay {*}$core_arrival -max [expr {0.50 * $clk_period}] $south_outputs
  set_output_delay {*}$core_arrival -min 0 $south_outputs

  # South scan ports on clk
  # Outside shift the chains hold functional flops on clk and the scan
  # ports are idle, so we time them against clk.
  set_input_delay {*}$core_arrival -max [expr {0.40 * $clk_period}] $scan_inputs
  set_input_delay {*}$core_arrival -min 0 $scan_inputs
  set_output_delay {*}$core_arrival -max [expr {0.40 * $clk_period}] $scan_outputs
  set_output_delay {*}$core_arrival -min 0 $scan_outputs

  # South configuration port on cfg_clk
  set config_arrival [at_mean_arrival cfg_clk]
  set_input_delay {*}$config_arrival -max [expr {0.50 * $cfg_period}] $config_inputs
  set_input_delay {*}$config_arrival -min 0 $config_inputs
  set_output_delay {*}$config_arrival -max [expr {0.50 * $cfg_period}] $config_outputs
  set_output_delay {*}$config_arrival -min 0 $config_outputs

} else {

  # Every port on test_clk
  # In shift the tester drives and strobes every pin on its own clock.
  set test_arrival [at_mean_arrival test_clk]
  set shift_inputs [concat $west_inputs $north_inputs $config_inputs $scan_inputs]
  set shift_outputs [concat $west_outputs $north_outputs $south_outputs $config_outputs $scan_outputs]
  set_input_delay {*}$test_arrival -max [expr {0.40 * $test_period}] $shift_inputs
  set_input_delay {*}$test_arrival -min 0 $shift_inputs
  set_output_delay {*}$test_arrival -max [expr {0.40 * $test_period}] $shift_outputs
  set_output_delay {*}$test_arrival -min 0 $shift_outputs
}

# Asynchronous inputs
# The resets and mbist_start have no timing relation to any clock. Each
# enters through a two-stage synchronizer, or in test mode is held still by
# the tester around the pulses, so we bound its delay to one core period and
# drop its hold check. The zero input delay only gives the bound a start.
set_input_delay -clock clk 0 $asynchronous_inputs
set_max_delay -ignore_clock_latency $clk_period -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# Mode pins in the flow
# The flow leaves the mode pins free, so that scan paths get hold repair
# and scan_en gets its buffer tree, while the signoff modes hold them by
# case analysis. They are static while any clock pulses, so we bound them
# like the asynchronous inputs and give them no hold repair.
if {$constraint_mode eq "flow"} {
  set_input_delay -clock clk 0 $mode_inputs
  set_max_delay -ignore_clock_latency $clk_period -from $mode_inputs
  set_false_path -hold -from $mode_inputs
}

# Root mux interlock between clk and test_clk
# Each side of the root mux reads the other side's enable through a
# two-stage synchronizer on its own falling edge. We bound each crossing to
# one core period and drop its hold check.
set_max_delay -ignore_clock_latency $clk_period -from $test_side_second -to $clk_side_first
set_false_path -hold -from $test_side_second -to $clk_side_first
set_max_delay -ignore_clock_latency $clk_period -from $clk_side_second -to $test_side_first
set_false_path -hold -from $clk_side_second -to $test_side_first

# Shift sequencer into the gates in the flow
# With the mode pins free, the flow sees the sequencer on test_clk drive the
# group gates that clk passes. In shift both sides are on test_clk, so here
# we only keep the path within one core period and drop its hold check.
if {$constraint_mode eq "flow"} {
  set_max_delay $clk_period -from $sequencer_registers -to [get_clocks clk]
  set_false_path -hold -from $sequencer_registers -to [get_clocks clk]
}

# Capture pulse count into the capture controller
# The count changes only by a register write or by shift. After a shift the
# controller loads it while it waits after the hand-over, when every group
# gate is shut, so cfg_clk has no edge in the core cycle before the load.
# From functional mode the count was written before test_mode rose, many
# cycles ahead of the hand-over. The path therefore has two core periods. A
# testbench checker asserts the missing edge at every load of the idle run.
set capture_count_registers [get_cells u_config.capture_pulses*]
set capture_counter [get_cells u_clocks.u_capture.remaining*]
set_multicycle_path -setup -end 2 -from $capture_count_registers -to $capture_counter
set_multicycle_path -hold -end 1 -from $capture_count_registers -to $capture_counter
