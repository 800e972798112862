set mode shift
source constraints/common.tcl
