set mode flow
source constraints/common.tcl
