include = "signoff/cfr.limits.toml"
design = "$change/source/design.json"

# A metal-only change on release 1.3: its patched sources and their synthesis, and its layout,
# stand in its own folder. A real change sets change to its folder with -D.
[vars]
change = "build/rehearsal"
base = "build/cfr_eco/results"

[files]
synth = "$change/results/metal_synth.v"
def = "$change/results/6_final.def"
gds = "$change/results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cfr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfr_shift.sdc"]

# The specification budgets the scan ports in shift mode only. In functional mode they
# keep the same half period of their own clock.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous reset pins, each synchronised in its own clock before any register reads it"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.request$*", "u_registers.acknowledge$*", "u_registers.core_reset$*"]
reason = "four-phase handshake of the APB access, and the core reset as the APB side sees it"

[[crossing]]
scheme = "qualified"
from = ["u_registers.hold_address*", "u_registers.hold_data*", "u_registers.hold_write$*"]
reason = "held by the APB side while the request is high, and captured once the synchronised request starts the access"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_data*", "u_registers.response_error$*"]
reason = "held by the core while the acknowledge is high, and captured once the synchronised acknowledge ends the access"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "every access is a whole word, so the byte address bits are ignored"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers after the floorplan, and the chains are stitched after global placement"

# FROZEN
# Only the metal and via layers up to M5 may change: the same cells in the same places, fill,
# taps and decaps included, and the wires and vias of M6 to M9 and the vias from M5 up as in the
# base release's final layout. The bound on rerouted nets is the change's own, set before it is
# routed, and its settings file repeats it.
[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8

# POWER
# Standard-cell power over the sustained workload's busy span, from its first input beat to the
# last output beat of window 2, at most 85% of release 1.1's 85.42 mW over the same span
# (Specification, Power).
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 72.6

[power]
from_ns = 2204.517
to_ns = 12299.937
