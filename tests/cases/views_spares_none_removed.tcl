# Bad input for scripts/check_views.tcl: the spare cell list of a configuration without spares, with
# the line that says so left out
# Parts: spares
# Expected: MISS: spares: .* lists no spare cell and does not say that .* has none
lassign $argv source_dir target_dir
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "glacier_demod"}]
set file $design.spares
set channel [open $source_dir/$file]
set lines [split [read $channel] \n]
close $channel
set none [lsearch -exact $lines "no spare cells in $design"]
if {$none < 0} {
  error "$source_dir/$file does not say that $design has no spare cells"
}
set lines [lreplace $lines $none $none]
file delete $target_dir/$file
set channel [open $target_dir/$file w]
puts -nonewline $channel [join $lines \n]
close $channel
