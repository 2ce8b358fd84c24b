# Top hook before global routing: let every global route allow congestion
#
# GLOBAL_ROUTE_ARGS carries -allow_congestion for the flow's main global
# route, but each call of global_route sets the router's flag afresh from
# its own arguments, and the flow's incremental route after its power
# recovery (global_route -end_incremental) passes none. In the top's sixth
# run the main route ended with 147 overflowing gcells and then that
# incremental route stopped the stage (GRT-0116). Every call made after
# this hook therefore gets -allow_congestion; the overflow is left to the
# detailed router and stays in the stage's log.
if {[info commands ::global_route_without_overflow_check] eq ""} {
  rename ::global_route ::global_route_without_overflow_check
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::global_route_without_overflow_check {*}$args]
  }
}

# Route the clock nets on M5 to M7
# The tree was built and its timing repaired with M5's resistance (hook
# before the clock tree), so its wires must not fall to the thin layers.
set_routing_layers -clock M5-M7
