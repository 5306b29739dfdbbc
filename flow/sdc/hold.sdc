set mode hold
source flow/sdc/common.tcl
