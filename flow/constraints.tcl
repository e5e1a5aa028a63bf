# Constraints, wire models and cell choice, after the design is loaded

read_sdc_strict $::env(SDC_FILE)

source $platform/setRC.tcl
# The kit gives M8 and M9 no resistance, which the grid's drop analysis needs.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03

# Same cell set as synthesis: scan twins only, no latches, no tiny drives
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* ICGx*}
