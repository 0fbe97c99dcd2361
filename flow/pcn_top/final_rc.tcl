# M8 AND M9
# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# FILL SUPPLIES
# The fill cells come after the last placement hook, and the flow's own
# global_connect would put those in the strips on VDD. They are renamed and
# connected to VDD_PRB here, ahead of it.
source [file join [file dirname [info script]] connect_supplies.tcl]
