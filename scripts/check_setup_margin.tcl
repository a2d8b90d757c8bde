# Setup margin at the slow corner in func and capture, read from sign-off's timing tables
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set timing_dir [expr {[info exists ::env(SETUP_TIMING_DIR)] ? $::env(SETUP_TIMING_DIR) : "$build_dir/signoff/full/timing"}]
# The specification's setup target (ECO stage, Setup margin)
set margin 0.10
set corner slow_1p08V_125C

set misses 0
proc miss {message} {
  puts "MISS: $message"
  incr ::misses
}

# Sign-off writes one table a mode and corner, whose line "worst max SLACK" is the session's worst
# setup slack and whose "slack max CHECK ..." lines give each endpoint's
foreach mode {func capture} {
  set file $timing_dir/$mode/$corner/sta.tsv
  if {![file readable $file]} {
    miss "$mode slow: $file is not readable"
    continue
  }
  set channel [open $file]
  set worst {}
  set endpoint ""
  set endpoint_slack ""
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "worst" && [lindex $fields 1] eq "max"} {
      lappend worst [lindex $fields 2]
    } elseif {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq "max" && [string is double -strict [lindex $fields 4]]
              && ($endpoint_slack eq "" || [lindex $fields 4] < $endpoint_slack)} {
      set endpoint_slack [lindex $fields 4]
      set endpoint "[lindex $fields 5] from [lindex $fields 6]"
    }
  }
  close $channel
  if {[llength $worst] != 1 || ![string is double -strict [lindex $worst 0]]} {
    miss "$mode slow: $file has [llength $worst] readable lines of worst setup slack, not one"
    continue
  }
  set slack [lindex $worst 0]
  set where [expr {$endpoint_slack ne "" && abs($endpoint_slack - $slack) < 1e-6 ? " at $endpoint" : ""}]
  set line [format "%-8s slow  setup %+.3f ns%s" $mode $slack $where]
  if {$slack < $margin} {
    miss "$line, under $margin ns"
  } else {
    puts "$line, pass"
  }
}

if {$misses} {
  puts "CHECK SETUP MARGIN FAIL: $misses misses"
  exit 1
}
puts "CHECK SETUP MARGIN PASS: setup at least $margin ns in func and capture at the slow corner"
