# SYNTHESIS
# Synthesis sees 100 ps more setup uncertainty on the core clock than the layout does.
# Placed runs lost 80 to 140 ps against synthesis's estimate (scan flops, full adders driving
# placed wire, the distance between the mixers and the clipper), and without a margin synthesis
# spends all the slack it sees on area. The constraints themselves stay as written.
# in ps
SYNTH_SETUP_MARGIN = 100
