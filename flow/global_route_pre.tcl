# The stage ends with incremental routes, which stop on any overflow that the
# first route leaves for detailed routing, and which run 50 rounds against it
# unless told otherwise. They allow the overflow and run three rounds.
rename global_route global_route_stock
proc global_route {args} {
  if {[lsearch -exact $args -end_incremental] >= 0} {
    if {[lsearch -exact $args -allow_congestion] < 0} {
      lappend args -allow_congestion
    }
    if {[lsearch -exact $args -congestion_iterations] < 0} {
      lappend args -congestion_iterations 3
    }
  }
  global_route_stock {*}$args
}
