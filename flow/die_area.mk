# The outline frozen with the RTL: 249.48 x 124.74 um, twice as wide as high, with a 2.16 um margin (40 sites and
# 8 rows) on every side of the core. Its derivation (46% starting utilization of the netlist of edf66ba, cell area
# after scan replacement and the eight macros over the core) is in doc/specification.rst, Floorplan, and
# scripts/check_utilization.tcl reports the starting utilization of the present netlist on it.
export DIE_AREA = 0 0 249.480 124.740
export CORE_AREA = 2.160 2.160 247.320 122.580
