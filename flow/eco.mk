# Settings of the ECO stages on the routed design

# Inverter for the falling edge of the root switch's flops
export ROOT_CLOCK_INVERTER = INVx4_ASAP7_75t_R

# Hold margin (ps) with the flow's constraints, then setup margin (ps) and
# slew in the modes on the core clock, the functional one last, then hold in
# those modes, in up to three passes of setup
export ECO_HOLD_MARGIN = 8
export ECO_SETUP_MARGIN = 10
export ECO_SETUP_PASSES = 3
export ECO_SETUP_SDCS = $(addprefix $(dir $(FLOW_SDC)),mbist.sdc capture.sdc func.sdc)

# A synthesized gate whose enable still misses after the setup passes gets
# this buffer ahead of its clock pin, if its flops can give up this much (ps)
export ECO_GATE_DELAY_BUFFER = BUFx2_ASAP7_75t_R
export ECO_GATE_DELAY_PS = 25

# Shift hold in a session of its own. Inputs whose functional budget is a
# share of the core period stay out of it: a shift hold buffer there cost
# 58 ps of functional setup in a trial.
export ECO_SHIFT_SDC = $(dir $(FLOW_SDC))shift.sdc
export ECO_SHIFT_KEEP_PORTS = s_axis_* m_axi_* m_axis_*

# Clock skew at the leaves of the functional tree, at the slow corner.
# Registers are brought into a window this wide (ps) whose top lies this far
# above the register mean. An early leaf gets up to ECO_SKEW_MAX_PADS
# buffers of about ECO_SKEW_PAD_PS each, a late one gets the buffers of
# its branch sized up to ECO_SKEW_LARGE_BUFFER, as SRAM clock buffers are.
export ECO_SKEW_WINDOW = 42
export ECO_SKEW_ABOVE = 32
export ECO_SKEW_BUFFER = BUFx2_ASAP7_75t_R
export ECO_SKEW_PAD_PS = 18
export ECO_SKEW_MAX_PADS = 3
export ECO_SKEW_LARGE_BUFFER = BUFx12f_ASAP7_75t_R
export ECO_SKEW_ROUNDS = 3

# SRAM clocks aim this far (ps) before the register mean at the slow
# corner. The skew report counts them 50 ps early at both corners, while
# the tree's delays at the fast corner are about half of those at the slow
# one, so both corners judge them in the window only near this aim.
export ECO_SKEW_MACRO_EARLY = 50
export ECO_SKEW_MACRO_TOLERANCE = 8

# A late SRAM takes its clock from higher up its tree through a new
# ECO_SKEW_LARGE_BUFFER of about this delay (ps), in the second round only
export ECO_SKEW_TAP_PS = 20
export ECO_SKEW_TAPS_PER_NET = 2

# With the designed tree, a synthesized gate all of whose leaves come late
# takes its clock from higher up its group's tree first, through the same
# tap buffer (skew_lift_gates in eco_skew.tcl)
export ECO_SKEW_LIFT_GATES = $(if $(filter designed,$(CLOCK_TREE)),1,0)

# Launch slack (ps) that a padded leaf's flops must keep. The setup passes
# that follow mend what the buffers take beyond the ECO's margin.
export ECO_SKEW_SLACK_MARGIN = 0
