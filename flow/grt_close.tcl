# Close the incremental global route after the repairs at global route (sourced by flow/post_grt.tcl)
#
# The incremental router routes again only the nets whose pins the repairs moved, so it cannot move other nets
# out of a GCell that the repairs filled: on run Y it closed with six GCells each one track over capacity
# (GRT-0116), and the full route of every net that the stage then ran cleared them but lost 34 ps of setup and
# 25 ps of hold (runs/route-y.rst). Marking more nets for the incremental router does not help: it keeps a net
# whose pins stand where they stood (a trial on the kit's gcd design, run Z's record). So an overflow of at
# most one track on each edge, and at most `max_total` tracks in all, is left to the detailed router, whose
# guides are not hard limits and which clears such a GCell by a detour in a neighbouring one; any larger
# overflow routes every net again as before. The router's own overflow table (Max H / Max V / Total
# Overflow) decides, and a close whose table cannot be read stops the stage.

# Overflow of the last congestion table in a router log: {max_h max_v total}
proc dpe_overflow_of {log} {
  set found {}
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> max_h max_v total]} {
      set found [list $max_h $max_v $total]
    }
  }
  if {$found eq {}} {
    error "DPE: the router printed no overflow table"
  }
  return $found
}

# Close the incremental route. Returns "clean" with no overflow, "left" for an overflow within the bounds,
# which the detailed router is to clear, and "over" for a larger one. The route is closed with congestion
# allowed and the table read after it: a close that ends in GRT-0116 leaves the router with no routes, and the
# stage of e5c642f then stopped on the next parasitic estimate (EST-0005, run Z's first start). Any error stops
# the stage.
proc dpe_close_incremental {report max_edge max_total} {
  utl::teeStringBegin
  set failed [catch {global_route -end_incremental -allow_congestion -verbose -congestion_report_file $report} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  lassign [dpe_overflow_of $log] max_h max_v total
  if {$total == 0} {
    return clean
  }
  puts "DPE incremental route closed with congestion: $total tracks over in all, at most $max_h on a horizontal\
    and $max_v on a vertical edge"
  if {$max_h <= $max_edge && $max_v <= $max_edge && $total <= $max_total} {
    puts "DPE overflow left to the detailed router (bounds: $max_edge on an edge, $max_total in all)"
    return left
  }
  return over
}
