set mode full
source flow/sdc/common.tcl
