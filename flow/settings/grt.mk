# GLOBAL ROUTE
# Detailed routes and their extraction differ from the estimate on the global-route guides on a few paths.
GRT_SETUP_MARGIN = 20  # ps
