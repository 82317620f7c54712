# Chain list after an ECO's renames

set usage "usage: tclsh eco_chains.tcl CELLS_FILE CHAINS_IN CHAINS_OUT"
if {[llength $argv] != 3} {
  puts "ECO CHAINS FAIL: $usage"
  exit 1
}
lassign $argv cells_file chains_in chains_out

# Follow each base name through the renames to the name it ends with
set current [dict create]
set handle [open $cells_file]
foreach line [split [read $handle] \n] {
  if {[lindex $line 1] ne "renamed"} continue
  lassign $line pass kind old new
  set original $old
  dict for {name base} $current {
    if {$name eq $old} {
      set original $base
      dict unset current $name
      break
    }
  }
  dict set current $new $original
}
close $handle

proc escaped {name} {
  return [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
}

# Write the chain list with each renamed stage under its new name, escaped as the list escapes brackets
set map [dict create]
dict for {name base} $current {
  if {$name ne $base} {
    dict set map [escaped $base] [escaped $name]
  }
}
set handle [open $chains_in]
set lines [split [read $handle] \n]
close $handle
set renamed 0
set out [open $chains_out w]
foreach line $lines {
  set stage [string trim $line]
  if {[string is space [string index $line 0]] && [dict exists $map $stage]} {
    set line "[string range $line 0 [expr {[string first $stage $line] - 1}]][dict get $map $stage]"
    incr renamed
  }
  puts $out $line
}
close $out
if {$renamed != [dict size $map]} {
  puts "ECO CHAINS FAIL: [dict size $map] renamed cells, $renamed found in $chains_in"
  exit 1
}
puts "ECO chains: $renamed stages renamed in $chains_out"
