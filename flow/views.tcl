# Hand-off views of the routed block, one corner and one mode in each session
source flow/common.tcl
set ::clock_tree_built 1
set out_dir $build_dir/views
file mkdir $out_dir
set part [expr {[info exists ::env(VIEW_PART)] ? $::env(VIEW_PART) : ""}]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "typ"}]
set source_odb $build_dir/final/$design.odb
set revision [expr {[catch {exec git describe --always --dirty} found] ? "unknown" : $found}]

dict set corner_libs typ $corner_libs_typ
# Sign-off extracts once with the kit's rules and scales the capacitance by 1.12 at the slow
# corner and 0.88 at the fast one. Resistance stays nominal.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
if {![dict exists $corner_libs $corner] || ($mode ne "" && ![dict exists $mode_sdcs $mode])} {
  fail "views: unknown corner '$corner' or mode '$mode'"
}
if {$part ni {layout slews} && $mode eq ""} {
  fail "views: VIEW_PART must be layout or slews, or VIEW_MODE must name a mode"
}

proc text_of {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# A header in the file's own comment syntax, ahead of the tool's text
proc with_header {file opening closing lines} {
  set text [text_of $file]
  set channel [open $file w]
  foreach line $lines {
    puts $channel [string trimright "$opening $line $closing"]
  }
  puts -nonewline $channel $text
  close $channel
}

# With several corners loaded, a model takes the slow corner's clock-to-output at the fast corner too
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $source_odb

# Parasitics, abstract, netlist and scan files (VIEW_PART=layout)
if {$part eq "layout"} {
  set block [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      incr routed
    }
  }

  # The cut resistances go back to the technology LEF's values, which the platform's
  # set_layer_rc changed in the database. The extraction takes its vias from the rules file, and
  # its SPEF came out the same with either value on the release database of 7623291.
  set tech [ord::get_db_tech]
  set layer ""
  foreach line [split [text_of $tech_lef] \n] {
    if {[regexp {^LAYER\s+(\w+)} $line - layer]} {
      set type ""
    }
    if {[regexp {^END\s+(\w+)} $line - ended] && $ended eq $layer} {
      set layer ""
    }
    regexp {^\s+TYPE\s+(\w+)} $line - type
    if {$layer ne "" && $type eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)} $line - ohms]} {
      [$tech findLayer $layer] setResistance $ohms
      puts "Cut resistance: $layer $ohms ohm"
    }
  }

  # A database without detailed routing gives views only with VIEW_PARASITICS=estimate, for
  # trying the views out before the block is routed. Every view then says so.
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $out_dir/nominal.spef
    set parasitics "extracted with the kit's rules from $routed routed nets"
  } elseif {[info exists ::env(VIEW_PARASITICS)] && $::env(VIEW_PARASITICS) eq "estimate"} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement -spef_file $out_dir/nominal.spef
    set parasitics "ESTIMATED from placement, since the database has no routed wires; not for hand-off"
  } else {
    fail "views: $source_odb has no routed signal net"
  }

  foreach {spef_corner scale} $capacitance_scale {
    set text [text_of $out_dir/nominal.spef]
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
      fail "views: $out_dir/nominal.spef has no *C_UNIT 1 PF line"
    }
    set channel [open $out_dir/${design}_$spef_corner.spef w]
    puts $channel "// $design parasitics for the $spef_corner corner, every mode"
    puts $channel "// Capacitance $scale times the nominal extraction, as sign-off takes it, by *C_UNIT"
    puts $channel "// Parasitics $parasitics"
    puts $channel "// Written by flow/views.tcl from $source_odb at $revision"
    puts -nonewline $channel $text
    close $channel
  }
  file delete $out_dir/nominal.spef

  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  with_header $out_dir/$design.lef # "" [list \
    "$design abstract, every corner and mode" \
    "Written by flow/views.tcl from $source_odb at $revision"]

  file copy -force $build_dir/final/$design.v $out_dir/$design.v
  with_header $out_dir/$design.v // "" [list \
    "$design netlist of the routed block without fill cells, every corner and mode" \
    "Copied by flow/views.tcl from $build_dir/final/$design.v at $revision"]
  foreach file [list $design.chains $design.scandef] {
    file copy -force $build_dir/scan/$file $out_dir
    with_header $out_dir/$file # "" [list \
      "$design scan chains for the shift mode, every corner" \
      "Copied by flow/views.tcl from $build_dir/scan/$file at $revision"]
  }

  # Spare cells, island by island
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set digits [expr {int(ceil(log10($dbu)))}]
  set spare_cells {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(tie_)?(\d+)$} [$inst getName] - island tie index]} {
      continue
    }
    set master [$inst getMaster]
    set kind [expr {$tie ne "" ? "tie" : ([$master isSequential] ? "flop" : "gate")}]
    set box [$inst getBBox]
    lappend spare_cells [list $island [expr {$tie eq "" ? 0 : 1}] $index [$inst getName] [$master getName] \
      [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
      [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}] [$inst getOrient] $kind]
  }
  set spare_cells [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $spare_cells]]]
  set islands {}
  foreach cell $spare_cells {
    lassign $cell island - - - - x0 y0 x1 y1 - kind
    if {![dict exists $islands $island]} {
      dict set islands $island [dict create box [list $x0 $y0 $x1 $y1] gate 0 flop 0 tie 0]
    }
    dict with islands $island {
      set box [list [expr {min([lindex $box 0], $x0)}] [expr {min([lindex $box 1], $y0)}] \
        [expr {max([lindex $box 2], $x1)}] [expr {max([lindex $box 3], $y1)}]]
      incr $kind
    }
  }
  set um "%.${digits}f"
  set channel [open $out_dir/$design.spares w]
  puts $channel "# $design spare cells for metal-only ECOs, every corner and mode, written by flow/views.tcl from $source_odb at $revision"
  if {![llength $spare_cells]} {
    puts $channel "no spare cells in $design"
  } else {
    puts $channel "# Positions in um from the die's lower-left corner to each cell's lower-left corner. R0 is N in DEF and MX is FS."
    set counts [lmap kind {gate flop tie} {llength [lsearch -all -exact -index 10 $spare_cells $kind]}]
    puts $channel [format "# %d islands, %d gates, %d flops and %d tie cells" [dict size $islands] {*}$counts]
    puts $channel ""
    puts $channel "# island        x0        y0         x1        y1  gates flops ties"
    dict for {island found} $islands {
      puts $channel [format "island %3d %10s %9s %10s %9s  %5d %5d %4d" $island \
        {*}[lmap value [dict get $found box] {format $um [expr {$value / double($dbu)}]}] \
        [dict get $found gate] [dict get $found flop] [dict get $found tie]]
    }
    puts $channel ""
    puts $channel "# instance        master             island          x         y  orientation  kind"
    foreach cell $spare_cells {
      lassign $cell island - - name master x0 y0 - - orient kind
      puts $channel [format "%-17s %-18s %4d %10s %9s  %-11s  %s" $name $master $island \
        [format $um [expr {$x0 / double($dbu)}]] [format $um [expr {$y0 / double($dbu)}]] $orient $kind]
    }
  }
  close $channel

  # What each view is for, beside the views
  set channel [open $out_dir/README.txt w]
  puts $channel "$design hand-off views
Written by flow/views.tcl from $source_odb at $revision.
Parasitics $parasitics.

View                              Corner  Mode     Use
$design.gds                 every   every    layout
$design.lef                 every   every    abstract for placing and routing the block
$design.v                   every   every    netlist, without fill cells
${design}_CORNER.spef       CORNER  every    parasitics for flat timing, slow, typ and fast
${design}_MODE.sdc          every   MODE     constraints for flat timing, func, shift and capture
${design}_MODE_CORNER.lib   CORNER  MODE     timing model, one for each mode and corner
$design.chains              every   shift    scan chains, scan_in\[k\] to scan_out\[k\], one flop a line
$design.scandef             every   shift    the same chains as a DEF SCANCHAINS section
$design.spares              every   every    spare cells for metal-only ECOs, island by island

The slow corner is 1.08 V and 125 C with maximum RC, typ 1.2 V and 25 C with nominal RC, and
fast 1.32 V and -40 C (the SRAMs' -55 C) with minimum RC. The SPEF of each corner scales the
extracted capacitance by its *C_UNIT (1.12, 1.0 and 0.88), as sign-off does.

Each timing model holds the case analysis of its mode, so the top loads the model of the mode that
it times. In func, scan_mode and scan_en are 0. In shift, scan_mode is 1, every register runs on
clk_scan through both clock controllers, and every port is timed against clk_scan. In capture,
scan_mode is 1 and scan_en 0, and the registers run on clk_core and clk_smp.

The models start from the ports with the slews of the SDC's drivers and without the drivers
themselves, which the top times as its own cells. Setup and hold values include the 5% on-chip
variation of the SDC, and the top derates the clock-to-output arcs with its own derates. An output
arc has one delay table for each edge, used for both setup and hold.

Bounds under set_max_delay -ignore_clock_latency cannot be held by a model. In every mode they
cover rst_core_n, rst_smp_n, scan_trig_core and scan_trig_smp, in func and capture scan_in and
scan_out, and in shift scan_en into the controllers' synchronizers. The models give those ports an
ordinary setup arc that counts the clock's latency. Time them on the netlist with the SPEF and the
mode's SDC.

The spare cell list gives each island's box and cell counts, then every spare and tie cell with its
master, island, lower-left corner in um from the die's lower-left corner, orientation and kind (gate,
flop or tie). Without spares the list holds its title and the line \"no spare cells in $design\".

scripts/check_views.tcl reads every view back and compares the port slack of each model with the
flat block, in $build_dir/check_views/check_views.rpt."
  close $channel
  exit
}

# Constraints of one mode, as the tools read them (VIEW_MODE)
if {$mode ne "" && ![info exists ::env(VIEW_CORNER)]} {
  read_spef $out_dir/${design}_typ.spef
  read_checked_sdc [dict get $mode_sdcs $mode]
  write_sdc -no_timestamp $out_dir/${design}_$mode.sdc.new
  with_header $out_dir/${design}_$mode.sdc.new # "" [list \
    "$design constraints for the $mode mode, every corner" \
    "Read from [dict get $mode_sdcs $mode] at the typ corner, which picked each -reference_pin register" \
    "Written by flow/views.tcl from $source_odb at $revision"]
  file rename -force $out_dir/${design}_$mode.sdc.new $out_dir/${design}_$mode.sdc
  exit
}

# Port slews of one corner (VIEW_PART=slews): what the SDC's drivers give at each input, clocks
# included. The drivers and port loads are the same in every mode's SDC.
if {$part eq "slews"} {
  read_spef $out_dir/${design}_$corner.spef
  read_checked_sdc [dict get $mode_sdcs func]
  set channel [open $out_dir/port_slews_$corner.tcl.new w]
  puts $channel "# Slews of the SDC's drivers at the $corner corner, written by flow/views.tcl"
  foreach port [all_inputs] {
    foreach limit {max min} {
      foreach edge {rise fall} {
        puts $channel [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" $edge $limit \
          [get_property $port slew_${limit}_$edge] [get_full_name $port]]
      }
    }
  }
  close $channel
  file rename -force $out_dir/port_slews_$corner.tcl.new $out_dir/port_slews_$corner.tcl
  exit
}

# Timing model of one mode at one corner (VIEW_MODE and VIEW_CORNER)
# The model must not hold the neighbour's drivers, or the top counts each driver twice, the
# clock's into every arc. set_input_transition leaves a driving cell in place, so the SDC's
# set_driving_cell commands are skipped, and each port gets its driver's slew instead.
read_spef $out_dir/${design}_$corner.spef
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {
  puts "Skipped for the model: set_driving_cell [lrange $args 0 end-1] on [llength [lindex $args end]] ports"
}
# The writer sets port delays aside, but one with a -reference_pin still moved its clock-to-output
# arcs about 30 ps later. So the SDC is read before the clocks are propagated, and at_mean_arrival
# then gives no reference pin.
set ::clock_tree_built 0
read_checked_sdc [dict get $mode_sdcs $mode]
rename set_driving_cell ""
rename set_driving_cell_skipped set_driving_cell
set_propagated_clock [all_clocks]
source $out_dir/port_slews_$corner.tcl

set model $out_dir/${design}_${mode}_$corner.lib
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $model.raw

# Setup and hold values with on-chip variation
# write_timing_model sets the SDC's derates aside, so its setup and hold values hold none, and a
# top cannot derate a check's value. Each input's values are measured again here, end by end as
# the writer does: the data delay from the port less the capture clock's delay plus the check's
# own margin, or the reverse for hold. Ends under set_max_delay keep the writer's value.
proc margins {} {
  set found {}
  foreach port [all_inputs -no_clocks] {
    foreach limit {max min} {
      foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_from $port -path_delay $limit -group_path_count 1000000 -endpoint_path_count 1] {
          if {![$end is_check]} {
            continue
          }
          set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
          set latency [$end target_clk_delay]
          set margin [expr {1e9 * ($limit eq "max" ? $data - $latency + [$end margin] : $latency - $data + [$end margin])}]
          set clock_pin [get_full_name [lindex [get_property [$end target_clk] sources] 0]]
          set check [expr {$limit eq "max" ? "setup" : "hold"}]_[expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
          set key [list [get_full_name $port] $clock_pin $check $edge]
          if {![dict exists $found $key] || $margin > [dict get $found $key]} {
            dict set found $key $margin
          }
        }
      }
    }
  }
  return $found
}
set derated [margins]

# The same measure without derates must give the writer's own values, or it measures something else
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set nominal [margins]

# Liberty text: pin, related pin, timing type and constraint edge for every scalar value
set lines [split [text_of $model.raw] \n]
set pin ""
set clock_pin ""
set check ""
set replaced 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  regexp {^\s*pin\("([^"]+)"\)} $line - pin
  regexp {^\s*related_pin : "([^"]+)";} $line - clock_pin
  regexp {^\s*timing_type : (\w+);} $line - check
  if {![regexp {^\s*(rise|fall)_constraint\(scalar\)} $line - edge]} {
    continue
  }
  incr index
  if {![regexp {^(\s*values\(")([^"]+)("\);)$} [lindex $lines $index] - opening value closing]} {
    fail "views: $model.raw line [expr {$index + 1}] unparsed"
  }
  set key [list $pin $clock_pin $check $edge]
  if {![dict exists $nominal $key]} {
    puts "Kept: $key $value, set_max_delay ends only"
    continue
  }
  if {abs([dict get $nominal $key] - $value) > 0.001} {
    fail "views: $key is $value in the model and [format %.5f [dict get $nominal $key]] measured without derates"
  }
  lset lines $index "$opening[format %.5f [dict get $derated $key]]$closing"
  incr replaced
}
if {$replaced != [dict size $nominal]} {
  fail "views: [dict size $nominal] setup and hold values measured, $replaced found in $model.raw"
}
set channel [open $model.raw w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "Derated setup and hold values: $replaced"

with_header $model.raw /* */ [list \
  "$design timing model for the $mode mode at the $corner corner" \
  "Constraints [dict get $mode_sdcs $mode] with the drivers' slews in place of the drivers" \
  "Setup and hold values derated as that SDC derates, parasitics ${design}_$corner.spef" \
  "Written by flow/views.tcl from $source_odb at $revision"]
file rename -force $model.raw $model
