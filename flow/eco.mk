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
