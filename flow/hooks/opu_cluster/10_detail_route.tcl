# the top's detailed route is most of its run (top-4: 66, 87, 44 and 28 min for its first four iterations
# at eight threads), and nothing else of the top runs beside it, so it gets fourteen of the fifteen cores;
# the count stays pinned so that the run repeats
proc hook_start {} {
  set_thread_count 14
}
