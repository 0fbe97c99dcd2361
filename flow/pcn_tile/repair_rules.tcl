# A fanout bound for repair_design at placement, so that scan_en and the select
# lines get buffer trees rather than the chains that slew repair alone builds.
# The SDC has no fanout limit, and sign-off does not inherit this one.
set_max_fanout 16 [current_design]
