# Metal-only ECO summary

set directory [lindex $argv 0]

proc read_lines {file} {
  if {![file readable $file]} {
    puts "ECO SUMMARY FAIL: cannot read $file"
    exit 1
  }
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  return $lines
}

# Count the cells by their part in the change, under their names in the base
set used [dict create]
set retired [dict create]
set renamed {}
foreach line [read_lines $directory/eco_cells.txt] {
  if {$line eq ""} continue
  lassign $line pass kind name original
  switch $kind {
    used {dict set used $original $pass}
    retired {dict set retired $original $pass}
    renamed {lappend renamed "$name -> $original"}
  }
}
set spares [lsort [lmap name [dict keys $used] {if {![string match spare_* $name]} continue; set name}]]
set hold [lsort [lmap name $spares {if {![string match hold* [dict get $used $name]]} continue; set name}]]
set others [lsort [lmap name [dict keys $used] {if {[string match spare_* $name]} continue; set name}]]
set nets [lsort -unique [read_lines $directory/eco_nets.txt]]

puts "Spare cells used: [llength $spares], of them [llength $hold] hold buffers"
foreach name $spares {
  puts "  $name"
}
puts "Cells taken out of use, inputs tied: [dict size $retired]"
foreach name [lsort [dict keys $retired]] {
  puts "  $name"
}
puts "Other cells with a pin moved: [llength $others]"
foreach name $others {
  puts "  $name"
}
puts "Renamed: [llength $renamed]"
foreach line $renamed {
  puts "  $line"
}
puts "Nets routed again: [llength $nets]"
foreach line [read_lines $directory/eco_times.txt] {
  lassign $line label seconds
  puts "Time $label: $seconds s"
}
