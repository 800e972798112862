# Setup margin in ps of each stage at SS. A stage's worst slack, less its margin, may not be above the
# extracted sign-off slack. The clock-tree, global-route and ECO margins are also what the repair of those
# stages aims at (the Makefile passes them as SETUP_SLACK_MARGIN and ECO_SETUP_MARGIN), so that a stage that
# meets its margin leaves no setup miss at sign-off. Each margin is the largest gap from the stage to sign-off
# in the runs named, rounded up to 5 ps.
set stage_margins [dict create]

# PLACEMENT
# Placement repairs slew and capacitance only, so this margin is a check and no repair aims at it.
dict set stage_margins placed margin 45
dict set stage_margins placed reason "Clocks are ideal and nets are Steiner estimates: r03 read +50.4 ps here, 44.2 ps above its sign-off."

# CLOCK TREE
dict set stage_margins cts margin 25
dict set stage_margins cts reason "The propagated tree on placement estimates read 2.4 ps above sign-off in r04 (+0.9 against -1.5) and 20.2 ps above it in r05 (-5.1 against -25.3), both on the restart fanout of u_bmu.e3_sos."

# GLOBAL ROUTE
dict set stage_margins global_routed margin 25
dict set stage_margins global_routed reason "Global-route parasitics read 1.5 ps above sign-off in r04 (+0.02 against -1.5) and 24.6 ps above it in r05 (-0.7 against -25.3), both on the restart fanout of u_bmu.e3_sos."

# DETAILED ROUTE
dict set stage_margins routed margin 0
dict set stage_margins routed reason "The routed database is timed with the OpenRCX rules of sign-off, and r03 matched sign-off to 1 fs."

# ECO
dict set stage_margins eco margin 0
dict set stage_margins eco reason "The ECO repairs and reports on the final report's OpenRCX extraction, read into each corner as at sign-off, the timing that matched sign-off to 1 fs at the routed stage in r03."
