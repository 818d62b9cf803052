# the top's detailed route is most of its run (top-4: 66, 87, 44 and 28 min for its first four iterations
# at eight threads), and nothing else of the top runs beside it, so it gets fourteen of the fifteen cores;
# the count stays pinned so that the run repeats
proc hook_start {} {
  set_thread_count 14
}

# the top's route ends after ten iterations in place of the platform's 64: top-4's iterations 4 to 9 left the
# same 1,141 markers each (7 to 12 min each at eight threads), so further iterations on a stalled route cost
# hours and change nothing; the ECO stage's route starts again from the markers that are left, and markers
# that both leave stay in the stage's DRC report and in the sign-off's DRC check
if {![llength [info commands router_detailed_route]]} {
  rename detailed_route router_detailed_route
  proc detailed_route {args} {
    set index [lsearch -exact $args -droute_end_iter]
    if {$index >= 0} { set args [lreplace $args $index [expr {$index + 1}]] }
    router_detailed_route -droute_end_iter 10 {*}$args
  }
}
