# REVISION 0x01 TO 0x02
# Rehearsed on a scratch copy of release 1.3's layout, never released
METAL_BASE = build/rehearsal/base
METAL_BUILD = build/rehearsal
METAL_CHANGES = eco/rehearsal/revision_02.changes

# Bit 0 changes the nets of its two ties. Bit 1 changes the old tie's net, the island's tie-high
# and tie-low nets and the two buffers' new nets.
METAL_MAX_REROUTED_NETS = 8
METAL_SIGNOFF_CONFIG = signoff/cfr_metal.toml
