# a Liberty file without its internal_power groups: source, target
lassign $argv source_file target_file

set input [open $source_file]
set lines [split [read $input] \n]
close $input

# drop each group from its header to the brace that closes it
set kept {}
set skipping 0
set depth 0
foreach line $lines {
  if {!$skipping && [regexp {^\s*internal_power\s*\(} $line]} {
    set skipping 1
    set depth 0
  }
  if {!$skipping} {
    lappend kept $line
    continue
  }
  set opened [regexp -all {\{} $line]
  incr depth [expr {$opened - [regexp -all {\}} $line]}]
  if {$depth <= 0 && ($opened || [string first "\}" $line] >= 0)} {
    set skipping 0
  }
}
if {$skipping} {
  error "$source_file ends inside an internal_power group"
}

set output [open $target_file w]
puts -nonewline $output [join $kept \n]
close $output
