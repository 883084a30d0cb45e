# Detailed route schedule

# The router runs in single-step mode (DETAILED_ROUTE_ARGS in flow.mk), so each pass is called here. The
# passes that rip up every net use workers of 14 GCells instead of the router's 7. With 7, the first
# pass held 47.8 GB on run F and was stopped by the kernel at 48.9 GB on run N; with 14 it peaked at
# 27.8 GB on 10 threads (runs/route-memory.rst). The repair passes follow the router's own table, with its
# default shape cost of 8 and marker cost of 32.
#
# The router's table has three such passes; this schedule keeps two. The third (offset -10) took 8,796 to
# 7,901 violations in 40 min on run O and 8,088 to 7,716 in 75 min on run P, while the first marker pass
# after it took 7,901 to 247 in 23 min and 7,716 to 278 in 40 min (runs/route-o.rst, runs/route-p.rst).
set shape 8
set marker 32

# size offset maze_iterations drc_cost marker_cost fixed_shape_cost marker_decay ripup follow_guide
# ripup: 0 markers only, 1 every net, 2 nets near markers, 3 unrouted nets
set passes [list \
  [list 14   0 3 $shape 0 $shape 0.95 1 1] \
  [list 14  -5 3 $shape $shape $shape 0.95 1 1]]
foreach offset {0 -1 -2 -3 -4 -5 -6} {
  lappend passes [list 7 $offset 8 $shape $marker [expr {2 * $shape}] 0.95 0 0]
}
foreach offset {0 -1 -2 -3 -4 -5 -6} {
  lappend passes [list 7 $offset 8 [expr {2 * $shape}] $marker [expr {($offset > -5 ? 3 : 4) * $shape}] 0.95 0 0]
}
lappend passes [list 7 -3 8 $shape $marker [expr {4 * $shape}] 0.95 1 0]
foreach offset {0 -1 -2 -3 -4 -5 -6} {
  set ripup [expr {$offset == -5 ? 2 : 0}]
  set drc [expr {$ripup == 2 ? $shape : 4 * $shape}]
  lappend passes [list 7 $offset 8 $drc $marker [expr {($offset > -2 ? 4 : 10) * $shape}] 0.95 $ripup 0]
}
lappend passes [list 5 -2 8 $shape $marker [expr {10 * $shape}] 0.95 1 0]
foreach offset {0 -1 -2 -3 -4 -5 -6} {
  set ripup [expr {$offset == -4 ? 2 : 0}]
  set drc [expr {$ripup == 2 ? $shape : 8 * $shape}]
  set cost [expr {$ripup == 2 ? $marker : 2 * $marker}]
  lappend passes [list 7 $offset 8 $drc $cost [expr {($offset > -4 ? 10 : 50) * $shape}] 0.95 $ripup 0]
}
lappend passes [list 3 -1 8 $shape $marker [expr {50 * $shape}] 0.95 1 0]
foreach offset {0 -1 -2 -3 -4 -5 -6} {
  set ripup [expr {$offset == -3 ? 2 : 0}]
  set drc [expr {$ripup == 2 ? $shape : 16 * $shape}]
  set cost [expr {$ripup == 2 ? $marker : 4 * $marker}]
  set decay [expr {$offset == -6 ? 0.99 : 0.95}]
  lappend passes [list 7 $offset 8 $drc $cost [expr {($offset > -6 ? 50 : 100) * $shape}] $decay $ripup 0]
}
lappend passes [list 3 -2 8 $shape $marker [expr {100 * $shape}] 0.99 1 0]
foreach offset {0 -1 -2 -3 -4 -5 -6} {
  set ripup [expr {$offset == -2 ? 2 : 0}]
  set drc [expr {$ripup == 2 ? $shape : 16 * $shape}]
  set cost [expr {$ripup == 2 ? $marker : 4 * $marker}]
  lappend passes [list 7 $offset 16 $drc $cost [expr {100 * $shape}] 0.99 $ripup 0]
}
lappend passes [list 3 0 8 $shape $marker [expr {100 * $shape}] 0.99 1 0]

# A caller may rewrite the schedule: the ECO stage routes a routed database (flow/eco_route.tcl)
if {[llength [info procs ::dpe_route_schedule]] > 0} {
  set passes [::dpe_route_schedule $passes]
}

# Report memory after each pass
proc memory_gb {key} {
  set status [open /proc/self/status]
  set text [read $status]
  close $status
  if {![regexp "$key:\\s+(\\d+) kB" $text -> kb]} {
    error "route_steps: no $key in /proc/self/status"
  }
  return [format %.1f [expr {$kb / 1048576.0}]]
}

# Run passes until no violation is left
set started [clock seconds]
set pass 0
foreach arguments $passes {
  drt::detailed_route_step_drt {*}$arguments
  set violations [drt::detailed_route_num_drvs]
  puts [format "route_steps: pass %d (%s) violations %d, %d min, memory %s GB, peak %s GB" $pass $arguments \
    $violations [expr {([clock seconds] - $started) / 60}] [memory_gb VmRSS] [memory_gb VmHWM]]
  incr pass
  if {$violations == 0} break
}
drt::step_end
puts "route_steps: [llength $passes] passes planned, $pass run, $violations violations left, peak memory [memory_gb VmHWM] GB"
