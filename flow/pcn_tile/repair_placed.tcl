# ORFS repairs only design rules at placement. Setup is repaired here too,
# before legalization, mainly for the scan_en tree to every SE and ICG pin.
# The margin covers what legalization takes back.
repair_timing_helper -setup -setup_margin 20
global_connect
