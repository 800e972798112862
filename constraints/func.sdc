set mode func
source constraints/common.tcl
