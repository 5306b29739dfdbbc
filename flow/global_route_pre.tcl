# The stage ends with incremental routes, which stop on any overflow that the
# first route leaves for detailed routing, so they allow it too.
rename global_route global_route_stock
proc global_route {args} {
  if {[lsearch -exact $args -end_incremental] >= 0 && [lsearch -exact $args -allow_congestion] < 0} {
    lappend args -allow_congestion
  }
  global_route_stock {*}$args
}
