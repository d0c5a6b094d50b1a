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
# Each island takes its own spare gate on a leaf of the clk tree. The spare flops land within the
# skew bound, in ps at SS, of the earliest and latest register of clk within the reach around
# them, in um, as read on the base layout's extracted parasitics. The gate's delay and its parts for
# each spare flop, for each um of gated clock wire and for each um of the leaf's stub, in ps at
# SS, predict the flops' arrival from the leaf buffer's. The first three were fitted on the 54
# gates of the first whole ECO run against its extraction (within 20 ps), and the delay was then
# raised by the 4 ps that the flops of single-island gates still came late. The stub's part was
# read on the gates that stood away from their buffers. A gate stands by its leaf's buffer unless
# its flops would come within the guard, in ps, of the window's edges. Each um of gated wire and
# of stub weighs in the choice as the weights give, in ps. Each leaf takes a few gates.
export SPARE_GATE_MASTER = ICGx1_ASAP7_75t_R
export SPARE_GATE_ISLANDS = 1
export SPARE_GATE_SPAN = 45
export SPARE_GATE_DELAY = 22
export SPARE_GATE_LOAD = 5.3
export SPARE_GATE_WIRE = 1.1
export SPARE_STUB_DELAY = 0.15
export SPARE_GATE_GUARD = 12
export SPARE_SKEW = 30
export SPARE_LEAF_REACH = 80
export SPARE_LEAF_WEIGHT = 0.5
export SPARE_STUB_WEIGHT = 1
export SPARE_LEAF_GATES = 2
export SPARE_NEIGHBOUR_REACH = 25
export SPARE_LIB_FILES = $(SLOW_LIB_FILES) $(MACRO_LIB_FILES)
export SPARE_SDC_FILE = constraints/cfr_func.sdc
export SPARE_BASE_SPEF = $(RESULTS)/6_final.spef

# CLOCK CORRECTION
# On the routed layout's extraction, a gate whose flops land outside their window, or within the
# guard of its edges, in ps, takes another leaf, or the net into a leaf's buffer, within the stub
# reach, in um. A leaf then takes up to the correction's own count of gates. A few rounds of
# routing and extraction settle it. A gate whose flops come late and that no leaf within reach
# brings nearer takes the cell's LVT variant, the clock tree's Vt, which has the same outline and
# pins, so its wires stand (13 to 20 ps less delay at SS on four gates of run release-1.4's layout).
export SPARE_CLOCK_GUARD = 3
export SPARE_GATE_FAST_MASTER = ICGx1_ASAP7_75t_L
export SPARE_CLOCK_ROUNDS = 8
export SPARE_CLOCK_LEAF_GATES = 3
export SPARE_STUB_REACH = 45

# SCAN
# Each island's run of spare flops leaves through a gate with the scan enable
export SPARE_LINK_MASTER = AND2x2_ASAP7_75t_R

# The run's first flop hangs on its predecessor's output, so the predecessor's setup slack at SS
# must hold the margin, in ps, plus the delay of the wire to the island, in ps per um. A 120 um
# link cost an SDFHx1 predecessor 156 ps on the first layout with the drain's overrun mend.
export SPARE_LINK_MARGIN = 25
export SPARE_LINK_DELAY = 1.5

# TIE NETS
# A metal-only change keeps the layers above M5 (flow/metal/metal.mk) and routes each net that it
# cuts again below them, so every island's tie net that the ECO's router laid on those layers is
# routed again on M2 to M5 after the repair.
export SPARE_TIE_NET_PATTERN = ^spare_[0-9]+_(low|high)$$
export SPARE_TIE_TOP_LAYER = M5
