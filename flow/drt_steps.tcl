# Stepped detailed routing on a routed database (sourced by the resumed route and the ECO round).
#
# Started plainly on a database that is already routed, the router treats its first three passes as
# incremental: it routes only unrouted nets, yet still visits every window. On the held row crossings the
# first of those passes spent as much time a window as the route's first full pass, so three of them would
# have come before any repair (stepped route record). stepped_route sets the router up once
# (-single_step_dr) and steps it: one incremental pass, which routes what is unrouted and finds the
# violations, then the repair passes of the router's default schedule from its pass 3 on, which visit only
# windows with violations.
#
# The stepped router keeps its violations only in memory, so nothing is written between passes. It stops at
# a pass boundary when no violation is left, after pass DRT_END_ITERATION, when the stop file exists, or when
# the next pass (estimated as long as the last) would end more than deadline seconds after start (0: no
# deadline). It returns the reason; the caller writes the database.

# The router's default schedule from pass 3, with its default costs written out (route shape cost 8, marker
# cost 32): pass, window size in gcells, offset, maze iterations, DRC cost, marker cost, fixed-shape cost,
# marker decay, rip-up mode (0 nets at violations, 1 all nets of the window, 2 nets near violations). The
# router's own loop also widens the window by up to a few gcells while windows fail; the stepped one does not.
set ::drt_schedule {
  {3  7  0  8   8  32  16 0.95  0} {4  7 -1  8   8  32  16 0.95  0} {5  7 -2  8   8  32  16 0.95  0}
  {6  7 -3  8   8  32  16 0.95  0} {7  7 -4  8   8  32  16 0.95  0} {8  7 -5  8   8  32  16 0.95  0}
  {9  7 -6  8   8  32  16 0.95  0} {10 7  0  8  16  32  24 0.95  0} {11 7 -1  8  16  32  24 0.95  0}
  {12 7 -2  8  16  32  24 0.95  0} {13 7 -3  8  16  32  24 0.95  0} {14 7 -4  8  16  32  24 0.95  0}
  {15 7 -5  8  16  32  32 0.95  0} {16 7 -6  8  16  32  32 0.95  0} {17 7 -3  8   8  32  32 0.95  1}
  {18 7  0  8  32  32  32 0.95  0} {19 7 -1  8  32  32  32 0.95  0} {20 7 -2  8  32  32  80 0.95  0}
  {21 7 -3  8  32  32  80 0.95  0} {22 7 -4  8  32  32  80 0.95  0} {23 7 -5  8   8  32  80 0.95  2}
  {24 7 -6  8  32  32  80 0.95  0} {25 5 -2  8   8  32  80 0.95  1} {26 7  0  8  64  64  80 0.95  0}
  {27 7 -1  8  64  64  80 0.95  0} {28 7 -2  8  64  64  80 0.95  0} {29 7 -3  8  64  64  80 0.95  0}
  {30 7 -4  8   8  32 400 0.95  2} {31 7 -5  8  64  64 400 0.95  0} {32 7 -6  8  64  64 400 0.95  0}
  {33 3 -1  8   8  32 400 0.95  1} {34 7  0  8 128 128 400 0.95  0} {35 7 -1  8 128 128 400 0.95  0}
  {36 7 -2  8 128 128 400 0.95  0} {37 7 -3  8   8  32 400 0.95  2} {38 7 -4  8 128 128 400 0.95  0}
  {39 7 -5  8 128 128 400 0.95  0} {40 7 -6  8 128 128 800 0.99  0} {41 3 -2  8   8  32 800 0.99  1}
  {42 7  0 16 128 128 800 0.99  0} {43 7 -1 16 128 128 800 0.99  0} {44 7 -2 16   8  32 800 0.99  2}
  {45 7 -3 16 128 128 800 0.99  0} {46 7 -4 16 128 128 800 0.99  0} {47 7 -5 16 128 128 800 0.99  0}
  {48 7 -6 16 128 128 800 0.99  0} {49 3  0  8   8  32 800 0.99  1} {50 7  0 32 256 256 800 0.999 0}
  {51 7 -1 32   8  32 800 0.999 2} {52 7 -2 32 256 256 800 0.999 0} {53 7 -3 32 256 256 800 0.999 0}
  {54 7 -4 32 256 256 800 0.999 0} {55 7 -5 32 256 256 800 0.999 0} {56 7 -6 32 256 256 800 0.999 0}
  {57 3 -1  8   8  32 800 0.999 1} {58 7  0 64   8  32 800 0.999 2} {59 7 -1 64 512 512 800 0.999 0}
  {60 7 -2 64 512 512 800 0.999 0} {61 7 -3 64 512 512 800 0.999 0} {62 7 -4 64 512 512 800 0.999 0}
  {63 7 -5 64 512 512 800 0.999 0} {64 7 -6 64 512 512 800 0.999 0}
}

proc drt_stop_reason {pass last_seconds stop_file deadline start} {
  if {[detailed_route_num_drvs] == 0} {
    return "no violation left"
  }
  if {$pass >= $::env(DRT_END_ITERATION)} {
    return "pass $pass is DRT_END_ITERATION"
  }
  if {[file exists $stop_file]} {
    return "stop file $stop_file"
  }
  if {$deadline > 0 && [clock seconds] - $start + $last_seconds > $deadline} {
    return "the next pass would end after the deadline ($deadline s)"
  }
  return ""
}

# tag starts each log line (route, eco); drc_report is the router's violation report at the end
proc stepped_route {tag drc_report stop_file deadline start} {
  set_debug_level DRT autotuner 1
  detailed_route -single_step_dr -output_drc $drc_report -verbose 1
  puts "$tag: router set up after [expr {[clock seconds] - $start}] s"

  # Incremental pass: routes what is unrouted and finds the violations
  set step_start [clock seconds]
  drt::step_dr 7 0 3 8 0 8 0.95 3 1
  set last [expr {[clock seconds] - $step_start}]
  puts "$tag: stepped pass incremental, [detailed_route_num_drvs] violations, $last s"
  set reason [drt_stop_reason 2 $last $stop_file $deadline $start]

  foreach row $::drt_schedule {
    if {$reason ne ""} {
      break
    }
    lassign $row pass size offset maze drc_cost marker_cost fixed_cost decay mode
    set step_start [clock seconds]
    drt::step_dr $size $offset $maze $drc_cost $marker_cost $fixed_cost $decay $mode 0
    set last [expr {[clock seconds] - $step_start}]
    puts "$tag: stepped pass $pass, [detailed_route_num_drvs] violations, $last s"
    set reason [drt_stop_reason $pass $last $stop_file $deadline $start]
  }
  if {$reason eq ""} {
    set reason "end of the schedule"
  }
  puts "$tag: stepped router stops: $reason"
  drt::step_end
  puts "$tag: detailed route done after [expr {[clock seconds] - $start}] s, [detailed_route_num_drvs] violations"
  return $reason
}
