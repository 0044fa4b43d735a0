# SPEED GRADE 83 MHZ
# Read after flow/settings.tcl for the grade's builds (FLOW_SETTINGS). The outline, pins, macro
# places and grid follow from the base values above and stay as they are; what changes here is
# placement and the clock tree, each with the run that justifies it.
