# Bad input for scripts/check_views.tcl: a spare cell list with spare_0_5 one site east of its place
# and the last tie cell of island 1 left out
# Parts: spares
# Expected: MISS: spares: spare_0_5 is sg13g2_[a-z0-9_]* in island 0 at .* in the list, .* in the database
# Expected: MISS: spares: spare_1_tie_[0-9]* of the database is not listed
lassign $argv source_dir target_dir
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "glacier_demod"}]
set file $design.spares
set channel [open $source_dir/$file]
set lines [split [read $channel] \n]
close $channel

# One site is 0.48 um
set moved [lsearch -regexp $lines {^spare_0_5\s}]
if {$moved < 0} {
  error "$source_dir/$file has no line for spare_0_5"
}
set fields [regexp -all -inline {\S+} [lindex $lines $moved]]
lset fields 3 [format %.3f [expr {[lindex $fields 3] + 0.48}]]
lset lines $moved [join $fields " "]
set ties [lsearch -all -regexp $lines {^spare_1_tie_\d+\s}]
if {![llength $ties]} {
  error "$source_dir/$file has no tie cell in island 1"
}
set lines [lreplace $lines [lindex $ties end] [lindex $ties end]]

file delete $target_dir/$file
set channel [open $target_dir/$file w]
puts -nonewline $channel [join $lines \n]
close $channel
