# Clock pins of both fast domains behind their controllers (sta, with CHECK_NETLIST and CHECK_TOP)

set top [expr {[info exists env(DESIGN)] ? $env(DESIGN) : "glacier_demod"}]
set build_dir [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "build"}]
set netlist $build_dir/synth/$top.v
if {[info exists env(CHECK_NETLIST)]} {
  set netlist $env(CHECK_NETLIST)
}
if {[info exists env(CHECK_TOP)]} {
  set top $env(CHECK_TOP)
}
puts "check_clocking: $netlist, top $top"
if {![file readable $netlist]} {
  puts "CLOCKING FAIL: netlist $netlist not readable"
  exit 1
}

# Cells
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_verilog $netlist
if {[catch {link_design $top} message]} {
  puts "CLOCKING FAIL: link_design $top: $message"
  exit 1
}
if {[info exists env(CHECK_OVERRIDE)]} {
  puts "Override: $env(CHECK_OVERRIDE)"
  source $env(CHECK_OVERRIDE)
}

# Controllers and their functional clock ports
set controllers {u_clock_ctrl_core clk_core u_clock_ctrl_smp clk_smp}
set scan_clock clk_scan

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "OFFENDING $message"
}

proc find_instance {name} {
  foreach candidate [list $name [string map {. /} $name]] {
    set instance [get_cells -quiet $candidate]
    if {[llength $instance] == 1} {
      return $instance
    }
  }
  return ""
}

proc pin_of {instance name} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

# First driver through buffers and inverters
# The result is {port NAME}, {pin PIN} or {undriven NET}.
proc driver_of {pin} {
  for {set hops 0} {$hops < 200} {incr hops} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      return [list undriven [get_full_name $pin]]
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "input"} {
        return [list port [get_full_name $port]]
      }
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return [list undriven [get_full_name $net]]
    }
    set driver [lindex $drivers 0]
    set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $driver]]
    if {$cell in {"" NULL} || (![get_property $cell is_buffer] && ![get_property $cell is_inverter])} {
      return [list pin $driver]
    }
    set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
  return [list undriven "loop at [get_full_name $pin]"]
}

# Clock source, cached per net
# Before the clock tree one net has thousands of pins, and walking it again for each pin takes minutes.
proc clock_source {pin} {
  global source_of_net
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} {
    return [list undriven [get_full_name $pin]]
  }
  set net_name [get_full_name $net]
  if {![info exists source_of_net($net_name)]} {
    set source_of_net($net_name) [trace_clock $pin]
  }
  return $source_of_net($net_name)
}

# Walk back to a controller mux, a port or another cell
# Clock gates outside the controllers are looked through at their CLK pin.
proc trace_clock {pin} {
  global mux_owner
  for {set gates 0} {$gates < 20} {incr gates} {
    set driver [driver_of $pin]
    if {[lindex $driver 0] ne "pin"} {
      return $driver
    }
    set driver_pin [lindex $driver 1]
    set instance [get_cells -of_objects $driver_pin]
    set name [get_full_name $instance]
    set ref [get_property $instance ref_name]
    if {[info exists mux_owner($name)]} {
      return [list controller $mux_owner($name)]
    }
    if {[string match "sg13g2_*lgcp_*" $ref]} {
      set pin [pin_of $instance CLK]
      continue
    }
    if {[llength [get_pins -quiet -of_objects $instance -filter "direction == input"]] == 0} {
      return [list constant "[get_full_name $driver_pin] ($ref)"]
    }
    return [list cell "[get_full_name $driver_pin] ($ref)"]
  }
  return [list cell "more than 20 clock gates in series at [get_full_name $pin]"]
}

# Spare flops of the metal-only ECOs: every input on a net of a tie-low cell of the flop's own island and
# every output open. A spare that an ECO has put to use is clocked and checked like any other register.
proc spare_tied_off {instance} {
  if {![regexp {^spare_(\d+)_\d+$} [get_full_name $instance] - island]} {
    return 0
  }
  foreach pin [get_pins -of_objects $instance] {
    # An open pin's net reads NULL
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "NULL"} {
      set net {}
    }
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      if {[llength $net] && ([llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]])} {
        return 0
      }
      continue
    }
    if {$direction ne "input"} {
      continue
    }
    if {[llength $net] != 1 || [llength [get_ports -quiet -of_objects $net]]} {
      return 0
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return 0
    }
    set tie [get_cells -of_objects [lindex $drivers 0]]
    if {![regexp "^spare_${island}_tie_\\d+$" [get_full_name $tie]] || [get_property $tie ref_name] ne "sg13g2_tielo"} {
      return 0
    }
  }
  return 1
}

# Controller structure
# clk_func -> u_gate.u_cell (CLK to GCLK) -> u_mux.u_cell A0, clk_scan -> A1, output to the domain
foreach {controller port} $controllers {
  set mux [find_instance $controller.u_mux.u_cell]
  set gate [find_instance $controller.u_gate.u_cell]
  if {$mux eq "" || $gate eq ""} {
    fail "$controller: no u_mux.u_cell or u_gate.u_cell in the netlist"
    continue
  }
  set mux_owner([get_full_name $mux]) $controller
  set controller_clock($controller) $port
  set sinks($controller) 0
  set mux_a0 [driver_of [pin_of $mux A0]]
  set mux_a1 [driver_of [pin_of $mux A1]]
  set gate_clock [driver_of [pin_of $gate CLK]]
  if {[lindex $mux_a0 0] ne "pin" || [get_full_name [lindex $mux_a0 1]] ne "[get_full_name $gate]/GCLK"} {
    fail "$controller: mux input A0 is not driven by its gate"
  }
  if {$mux_a1 ne [list port $scan_clock]} {
    fail "$controller: mux input A1 is not driven by port $scan_clock"
  }
  if {$gate_clock ne [list port $port]} {
    fail "$controller: gate clock is not driven by port $port"
  }
  puts "controller $controller: $port -> [get_full_name $gate] -> [get_full_name $mux] A0, $scan_clock -> A1"
}

# Clock pins of every cell type in use
set clock_pins_of {}
set excepted 0
set spares 0
set checked 0
foreach instance [get_cells *] {
  if {[get_property $instance is_hierarchical]} {
    puts "CLOCKING FAIL: hierarchical instance [get_full_name $instance], the check needs a flat netlist"
    exit 1
  }
  set ref [get_property $instance ref_name]
  if {[get_lib_cells -quiet -of_objects $instance] in {"" NULL}} {
    fail "[get_full_name $instance] ($ref): no Liberty cell, so its clock pins are unknown"
    continue
  }
  if {![dict exists $clock_pins_of $ref]} {
    set names {}
    foreach lib_pin [get_lib_pins -quiet $ref/*] {
      if {[get_property $lib_pin direction] eq "input" && [get_property $lib_pin is_clock]} {
        lappend names [get_name $lib_pin]
      }
    }
    dict set clock_pins_of $ref $names
  }
  set name [get_full_name $instance]

  foreach pin [get_pins -of_objects $instance] {
    set pin_name [get_property $pin lib_pin_name]
    if {[lsearch -exact [dict get $clock_pins_of $ref] $pin_name] < 0} {
      continue
    }
    incr checked
    set source [clock_source $pin]
    set owner ""
    foreach {controller port} $controllers {
      if {[string first "$controller." $name] == 0 || [string first "$controller/" $name] == 0} {
        set owner $controller
      }
    }

    # Controller's own cells on the ungated functional clock
    if {$owner ne ""} {
      if {[info exists controller_clock($owner)] && $source eq [list port $controller_clock($owner)]} {
        incr excepted
        puts "EXCEPTED $name/$pin_name ($ref): controller's own cell on the ungated $controller_clock($owner), ahead of its gate and not scanned"
      } else {
        fail "$name/$pin_name ($ref): controller cell clocked from [lindex $source 0] [lindex $source 1]"
      }
      continue
    }

    # Spare flops have every input tied low and stay outside the chains until an ECO uses them
    if {[lindex $source 0] eq "constant" && [regexp {^spare_\d+_\d+$} $name]} {
      if {[spare_tied_off $instance]} {
        incr spares
        puts "UNCLOCKED $name/$pin_name ($ref): clock pin tied low by design, a metal-only ECO spare outside the scan chains"
      } else {
        fail "$name/$pin_name ($ref): spare flop with its clock tied, but an input not on its island's tie cells or an output in use"
      }
      continue
    }

    # SRAM BIST clocks are tied off in the wrappers
    if {[lindex $source 0] eq "constant" && [string match "RM_IHPSG13_*" $ref] && [string match "*BIST_CLK" $pin_name]} {
      incr excepted
      puts "EXCEPTED $name/$pin_name ($ref): SRAM BIST clock, tied off in the wrapper"
      continue
    }

    if {[lindex $source 0] eq "controller"} {
      incr sinks([lindex $source 1])
    } else {
      fail "$name/$pin_name ($ref): clock from [lindex $source 0] [lindex $source 1], not through a controller"
    }
  }
}

# Verdict
foreach {controller port} $controllers {
  if {[info exists sinks($controller)]} {
    puts "$controller: $sinks($controller) clock pins behind the controller"
    if {$sinks($controller) == 0} {
      fail "$controller: no clock pin behind the controller"
    }
  }
}
set unclocked [expr {$spares ? ", $spares spare flops unclocked" : ""}]
if {$failures > 0} {
  puts "CLOCKING FAIL: $failures offending of $checked clock pins, $excepted excepted$unclocked"
  exit 1
}
puts "CLOCKING PASS: $checked clock pins, $excepted excepted$unclocked, every other one behind its controller"
exit 0
