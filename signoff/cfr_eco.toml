include = "signoff/cfr.limits.toml"
design = "build/eco/source/design.json"

[files]
synth = "build/cfr_eco/results/eco_synth.v"
def = "build/cfr_eco/results/6_final.def"
gds = "build/cfr_eco/results/6_final.gds"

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
# The release is the spares ECO on the base layout's routed database, which make rebuilds from
# these sources.
[frozen]
start = "build/cfr/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "spare_*",
  "u_registers._03648_", "u_registers._03655_", "u_registers._03656_", "u_registers._03657_",
  "u_registers._03658_", "u_registers._03813_", "u_registers._04756_", "u_registers._04757_",
  "u_registers._04890_", "u_registers._05447_", "u_registers._05466_",
]
reason = "the spare clock gates (spare_gate_*) are the clk tree's only new sinks, and the spare flops behind them its only new registers; the eleven u_registers cells were the fan-in of the read word's bits 7:0 (read_misc[7:0]), which the ECO rebuilds from the changed RTL, and are removed once nothing reads them (Specification, Spare cells and metal-only changes)"

# Bounds derived from the change's size (Specification, ECO targets of release 1.3)
[[goal]]
figure = "cells_added"
max = 3000

[[goal]]
figure = "cells_removed"
max = 12

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1200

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
