# Setup margin in ps of each stage at SS. A stage's worst slack, less its margin, may not be above the
# extracted sign-off slack. The values are r03's gaps to its sign-off slack of +6.2 ps, rounded up to 5 ps,
# and a stage that read below sign-off gets no margin.
set stage_margins [dict create]

# PLACEMENT
dict set stage_margins placed margin 45
dict set stage_margins placed reason "Clocks are ideal and nets are Steiner estimates, and r03 read +50.4 ps here, 44.2 ps above sign-off."

# CLOCK TREE
# The worst path is the det_rst_n max-delay path to llr_valid. Its port budget counts from a reference
# register whose estimated clock arrival came out 12 ps later than in the clock tree session itself.
dict set stage_margins cts margin 0
dict set stage_margins cts reason "The propagated tree on Steiner estimates read -7.6 ps in r03, 13.8 ps below sign-off."

# GLOBAL ROUTE
dict set stage_margins global_routed margin 0
dict set stage_margins global_routed reason "Global-route estimates read +0.3 ps in r03 with the kit's layer RC and -1.0 ps with the fitted table, both below sign-off."

# DETAILED ROUTE
dict set stage_margins routed margin 0
dict set stage_margins routed reason "The routed database is timed with the OpenRCX rules of sign-off, and r03 matched sign-off to 1 fs."
