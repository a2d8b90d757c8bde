# Probe of the clk_core feed in two steps on a routed database (openroad, from the project root)
#
# Takes a routed release database whose clk_core feed has three steps (clk_core_feed_0 beside the
# mux, _1 and _2 on the way, _3 at the middle of the strip), removes clk_core_feed_2, puts
# clk_core_feed_1 halfway, routes the changed nets and the trunk again incrementally and extracts
# the result. The arrivals are then read with the slow corner's Liberty, the func SDC and the
# extraction with its capacitance times 1.12, as make check_clock_tree reads them.
#
#   BUILD_DIR=DIR PROBE_OUT=DIR PROBE_ODB=build/final/glacier_demod.odb THREADS=8 \
#     openroad -no_init -exit scripts/feed_probe.tcl
#
# It changes no stage's database. It served to judge the feed rule of flow/cts.tcl on the
# release run of fc2a8fe before a full run.
source flow/common.tcl
set out $::env(PROBE_OUT)
file mkdir $out
read_libraries
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
remove_fillers
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set f0 [$block findInst clk_core_feed_0]
set f1 [$block findInst clk_core_feed_1]
set f2 [$block findInst clk_core_feed_2]
set f3 [$block findInst clk_core_feed_3]
if {"NULL" in [list $f0 $f1 $f2 $f3] || [$block findInst clk_core_feed_4] ne "NULL"} {
  fail "$::env(PROBE_ODB) has no clk_core feed of three steps"
}
set net1 [[$f1 findITerm X] getNet]
set net2 [[$f2 findITerm X] getNet]
lassign [$f0 getLocation] x0 y0
lassign [$f3 getLocation] x3 y3
[$f3 findITerm A] disconnect
odb::dbInst_destroy $f2
odb::dbNet_destroy $net2
[$f3 findITerm A] connect $net1
set x [expr {round(($x0 + ($x3 - $x0) / 2.0) / ($site_width * 1000)) * int(round($site_width * 1000))}]
lassign [$f1 getLocation] - y1
$f1 setLocation $x $y1
puts "feed_1 moved to x [expr {$x / 1000.0}] um"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ne $f1} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
lassign [$f1 getLocation] x y
puts "feed_1 legal at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
set touched [list [[$f0 findITerm X] getNet] $net1]
foreach net [nondefault_rule_nets] { lappend touched $net }
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
check_router_wires
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
write_db $out/probe.odb
extract_nominal $out/probe.odb $out/nominal.spef

# Arrivals at the slow corner, func mode, in a session of their own
set spef [open $out/nominal.spef]
set text [read $spef]
close $spef
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT 1.12 PF" text]} {
  fail "$out/nominal.spef: no capacitance unit of 1 PF to scale"
}
set spef [open $out/slow.spef w]
puts -nonewline $spef $text
close $spef
set script [open $out/arrivals.tcl w]
puts $script "source flow/settings.tcl"
puts $script "foreach lib {[dict get $corner_libs slow]} { read_liberty \$lib }"
puts $script "read_db $out/probe.odb"
puts $script "set ::clock_tree_built 1"
puts $script "read_sdc [dict get $mode_sdcs func]"
puts $script "read_spef $out/slow.spef"
puts $script "report_clock_latency -clock clk_core -digits 3"
close $script
exec openroad -no_init -exit $out/arrivals.tcl >& $out/arrivals.log
puts "Arrivals in $out/arrivals.log"
