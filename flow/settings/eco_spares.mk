# SPARE ISLANDS
# Reach from every function cell to an island's nearest cell, and the reach that the plan gives
# each island's centre, in um. The difference leaves room for the island's own spread.
export SPARE_REACH = 25
export SPARE_PLAN_REACH = 24
export SPARE_SPREAD = 4
# Cells of the function per island, above which an area gets further islands
export SPARE_CELLS_PER_ISLAND = 1900
# Islands that each unit reaches within SPARE_REACH: 8 spare flops at two an island
export SPARE_UNIT_ISLANDS = 4

# KEEP-OUTS
# The macros' halo, as the tap cells keep it, in um. The ports' register regions are read from
# the layout. A channel island has macros closer than the channel width on both of its sides.
export SPARE_HALO = 1.08
export SPARE_CHANNEL_WIDTH = 16

# ISLAND MIX
# kind:master:count. Two of the inverters give the multiplexers' inverted select, since the kit
# has no two-input multiplexer and AO22 stands in for it.
export SPARE_MIX = flop:SDFHx1_ASAP7_75t_R:2 \
  xor2:XOR2x1_ASAP7_75t_R:2 \
  xnor2:XNOR2x1_ASAP7_75t_R:2 \
  aoi22:AOI22x1_ASAP7_75t_R:2 \
  mux:AO22x1_ASAP7_75t_R:2 \
  nand2:NAND2x1_ASAP7_75t_R:4 \
  nor2:NOR2x1_ASAP7_75t_R:4 \
  inv:INVx1_ASAP7_75t_R:6 \
  buf:BUFx2_ASAP7_75t_R:2 \
  delay:HB1xp67_ASAP7_75t_R:1 \
  delay:HB4xp67_ASAP7_75t_R:1 \
  tiehi:TIEHIx1_ASAP7_75t_R:1 \
  tielo:TIELOx1_ASAP7_75t_R:1

# CLOCKS
# Each spare gate serves up to this many neighbouring islands within the span, and stands by the
# buffer of its leaf of the clk tree. The spare flops land within the skew bound of the start
# registers around their island, in ps at SS. The gate's delay, in ps at SS, and its parts for each
# spare flop and each um of gated clock wire, choose the leaf, with a weight in ps per um of
# distance. Each leaf takes a few gates.
export SPARE_GATE_MASTER = ICGx1_ASAP7_75t_R
export SPARE_GATE_ISLANDS = 2
export SPARE_GATE_SPAN = 45
export SPARE_GATE_DELAY = 14
export SPARE_GATE_LOAD = 6.5
export SPARE_GATE_WIRE = 1.4
export SPARE_SKEW = 30
export SPARE_LEAF_REACH = 80
export SPARE_LEAF_WEIGHT = 0.2
export SPARE_LEAF_GATES = 4
export SPARE_NEIGHBOUR_REACH = 10
export SPARE_LIB_FILES = $(SLOW_LIB_FILES) $(MACRO_LIB_FILES)
export SPARE_SDC_FILE = constraints/cfr_func.sdc
export SPARE_RC_TCL = flow/settings/rc_fit.tcl

# SCAN
# A link longer than the span leaves its flop through a buffer of its own
export SPARE_LINK_MASTER = BUFx2_ASAP7_75t_R
export SPARE_LINK_SPAN = 20
