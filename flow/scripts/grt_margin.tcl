# SETUP MARGIN
# The repair after global routing aims at the stage's own margin.
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)
