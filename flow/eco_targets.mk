# Slew targets of the post-route ECO (flow/eco.tcl), in ps at the slow corner
# Each lies 4 ps under the SDC's limit, 70 ps on data and 45 ps on clock paths, for the wires that
# the ECO routes again.
ECO_SLEW_TARGET := 66
ECO_CLOCK_SLEW_TARGET := 41
