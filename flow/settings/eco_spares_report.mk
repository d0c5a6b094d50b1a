# REACH
# Manhattan distance from a cell's outline to the nearest cell of an island
SPARE_REPORT_REACH_UM = 25

# Spares that every unit's region reaches, a metal-only fix of one unit
SPARE_REPORT_UNIT_FLOPS = 8
SPARE_REPORT_UNIT_GATES = 40

# ISLAND MIX
# Least count of each kind in every island. The kit has no multiplexer cell, so the multiplexer's
# AO22 or AOI22 stand-in is known by its kind in the instance name (spare_<island>_mux_<n>).
SPARE_REPORT_MIX = nand2:4 nor2:4 inv:4 xor2:2 xnor2:2 aoi22:2 mux2:2 buffer:2 delay:2 flop:2 tiehi:1 tielo:1

# The RTL's own clock gates, which the spare clock gates stand apart from
SPARE_REPORT_RTL_CLOCK_GATES = 153

# POWER
# Leakage of every spare cell and the spare clock gates' clock pins, in mW over sign-off's busy span
SPARE_REPORT_POWER_MW = 0.25

# CLOCK ARRIVAL
# A spare flop is held to the flops of the same clock whose centres lie within the radius of its
# own, the flops that a change within the island's reach would talk to.
SPARE_REPORT_RADIUS_UM = 25

# The block's local skew in the timing budget, in ps at SS
SPARE_REPORT_SKEW_PS = 30

# TIE NETS
# Highest metal of the islands' tie nets, below the layers that a metal-only change keeps
SPARE_REPORT_TIE_TOP_LAYER = M5
