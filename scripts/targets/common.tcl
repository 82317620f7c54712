# Target check procedures

set ::failures 0

# Print a judged figure and count a miss
proc judge {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Stop at once on an input that is missing or can't be read
proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# Read a setting from the environment, stopping where it is missing
proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "setting $name is missing"
  }
  return $::env($name)
}

# Return the files of a setting, stopping where one can't be read
proc input_files {name} {
  set files [setting $name]
  foreach file $files {
    if {![file readable $file]} {
      stop "input $file ($name) is missing"
    }
  }
  return $files
}

# Read the technology, cell and block LEFs and a DEF, and return the block
proc read_layout {lef_settings def_setting} {
  foreach name $lef_settings {
    foreach lef [input_files $name] {
      read_lef $lef
    }
  }
  set def [input_files $def_setting]
  puts "Reading $def"
  read_def $def
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    stop "no design in $def"
  }
  return $block
}

# End with the verdict line of a target
proc finish {target} {
  if {$::failures} {
    puts "$target TARGET FAIL"
    exit 1
  }
  puts "$target TARGET PASS"
  exit 0
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
