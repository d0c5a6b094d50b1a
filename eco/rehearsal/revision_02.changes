# REVISION 0x01 to 0x02 (ID 0x4346_5202), rehearsed on release 1.3
# Written by flow/metal/rehearsal_changes.py from build/rehearsal/base/6_final.def (SHA-256 2a07162594847259)

# Bit 0 from revision_tie_0 (tie-high) to the tie-low beside it
disconnect eco_25/C1
connect eco_25/C1 driver revision_spare_tie_0/L

# Bit 1 from revision_tie_1 (tie-low) to island 75's tie-high, 31.3 um from eco_21, through two of its buffers
disconnect spare_75_buf_0/A
connect spare_75_buf_0/A driver spare_75_tiehi/H
disconnect spare_75_buf_1/A
connect spare_75_buf_1/A driver spare_75_buf_0/Y
disconnect eco_21/C2
connect eco_21/C2 driver spare_75_buf_1/Y
