# A SPARE FLOP IN USE
# A trial of the metal-only change flow on a scratch copy of release 1.3's layout, never released
# and never signed off: island 40's first spare flop captures a register of the separator through
# the island's HB4 delay cell, and its spare gate's enable moves to the island's tie-high, so that
# the flop is clocked in the functional mode. It exercises what the revision rehearsal does not:
# a used spare flop, its gate's enable and a delay cell on the changed path.
METAL_BASE = build/rehearsal/base
METAL_BUILD = build/trial_spare_flop
METAL_CHANGES = eco/trial/spare_flop.changes

# The register's output net, the island's tie-low and tie-high nets, and the delay cell's output
METAL_MAX_REROUTED_NETS = 4
METAL_SIGNOFF_CONFIG =
