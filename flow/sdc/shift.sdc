set mode shift
source flow/sdc/common.tcl
