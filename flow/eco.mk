# Settings of the ECO stages on the routed design

# Hold margin (ps) with the flow's constraints, then setup margin (ps) and
# slew in the modes on the core clock, the functional one last, then hold in
# those modes, in up to three passes of setup
export ECO_HOLD_MARGIN = 8
export ECO_SETUP_MARGIN = 10
export ECO_SETUP_PASSES = 3
export ECO_SETUP_SDCS = $(addprefix $(dir $(FLOW_SDC)),mbist.sdc capture.sdc func.sdc)

# Shift hold in a session of its own. Inputs whose functional budget is a
# share of the core period stay out of it: a shift hold buffer there cost
# 58 ps of functional setup in a trial.
export ECO_SHIFT_SDC = $(dir $(FLOW_SDC))shift.sdc
export ECO_SHIFT_KEEP_PORTS = s_axis_* m_axi_* m_axis_*
