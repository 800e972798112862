# Setup margin in ps of each stage at SS. A stage's worst slack, less its margin, may not be above the
# extracted sign-off slack. The clock-tree, global-route and ECO margins are also what the repair of those
# stages aims at (the Makefile passes them as SETUP_SLACK_MARGIN and ECO_SETUP_MARGIN), so that a stage that
# meets its margin leaves no setup miss at sign-off. Each margin is the largest gap from the stage to sign-off
# in the runs named, rounded up to 5 ps.
#
# Hold margins at FF follow the same rule against the sign-off hold slack, rounded up to 1 ps. Hold is repaired
# at the clock tree to HOLD_SLACK_MARGIN, at global route to route_hold below, and on the routed database by the
# ECO wherever it has fallen below the hold that the block keeps for the chip (chip_hold below).
set stage_margins [dict create]

# PLACEMENT
# Placement repairs slew and capacitance only, so this margin is a check and no repair aims at it.
dict set stage_margins placed margin 45
dict set stage_margins placed reason "Clocks are ideal and nets are Steiner estimates: r03 read +50.4 ps here, 44.2 ps above its sign-off."
dict set stage_margins placed hold_margin 0
dict set stage_margins placed hold_reason "Hold is not repaired before the clock tree, so the stage reads below sign-off (r14: -7.8 ps against +5.3)."

# CLOCK TREE
dict set stage_margins cts margin 25
dict set stage_margins cts reason "The propagated tree on placement estimates read 2.4 ps above sign-off in r04 (+0.9 against -1.5) and 20.2 ps above it in r05 (-5.1 against -25.3), both on the restart fanout of u_bmu.e3_sos."
dict set stage_margins cts hold_margin 0
dict set stage_margins cts hold_reason "The scan hops that the tree stage leaves are repaired at global route, so the stage reads below sign-off (r14: -30.7 ps against +5.3)."

# GLOBAL ROUTE
dict set stage_margins global_routed margin 25
dict set stage_margins global_routed reason "Global-route parasitics read 1.5 ps above sign-off in r04 (+0.02 against -1.5) and 24.6 ps above it in r05 (-0.7 against -25.3), both on the restart fanout of u_bmu.e3_sos."
dict set stage_margins global_routed hold_margin 9
dict set stage_margins global_routed hold_reason "Global route repairs hold to route_hold (15 ps) and sign-off must keep chip_hold (6 ps), so the stage may read 9 ps above sign-off. Detailed routing took up to 7.3 ps from a single endpoint in r15 (u_input.count_cut, +10.8 against +3.5 before the ECO)."

# DETAILED ROUTE
dict set stage_margins routed margin 0
dict set stage_margins routed reason "The routed database is timed with the OpenRCX rules of sign-off, and r03 matched sign-off to 1 fs."
dict set stage_margins routed hold_margin 0
dict set stage_margins routed hold_reason "OpenRCX as at sign-off, and r14 matched sign-off's hold to 1 fs. The ECO only adds hold after this stage."

# ECO
dict set stage_margins eco margin 0
dict set stage_margins eco reason "The ECO repairs and reports on the final report's OpenRCX extraction, read into each corner as at sign-off, the timing that matched sign-off to 1 fs at the routed stage in r03."
dict set stage_margins eco hold_margin 0
dict set stage_margins eco hold_reason "The stage reads each corner in a session of its own from the flow SDC, as sign-off does, and on r20's final database that read +7.7766 ps at FF on smp_data1 bit 1 to u_input.e0_data bit 7, sign-off's figure to 1 fs. With both corners in one session the port budgets counted from another reference register, 0.24 ps later at FF."

# HOLD KEPT FOR THE CHIP
# Hold inside an ASAP7 block of this size has read 4 to 6 ps worse in a chip's flat timing than in the block
# alone, so the final database keeps 6 ps at FF on top of the 8 ps hold uncertainty. The ECO repairs to it.
set chip_hold 6

# HOLD REPAIRED AT GLOBAL ROUTE
# Detailed routing took up to 7.3 ps of FF hold from single endpoints of r15's global route, so global route repairs
# to 15 ps. The routed database then keeps the 6 ps for the chip without the ECO, which would otherwise add buffers
# and move fill after routing, and those changes follow each rebuild's detailed route.
set route_hold 15

# SETUP REPAIRED AT GLOBAL ROUTE
# Detailed routing took 21.3 ps of SS setup from r20's worst path across the ACS to REX interface (+26.8 ps at global
# route, +5.5 ps routed) and 12.7 ps from r15's (+32.3 against +19.6), where the dense bus wires couple more than the
# global-route estimate allows. Global route therefore repairs setup to 40 ps, which a trial on r20's globally routed
# database reached with 174 resized cells and 19 buffers. The stage margin above stays the check.
set route_setup 40
