# Functional constraints with a clock-path slew limit
source constraints/func.sdc

# Limit the slew on both clock trees
set_max_transition -clock_path 60 [get_clocks {core_clk fabric_clk}]
