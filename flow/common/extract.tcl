# Extraction from the DEF

source $::env(FLOW_COMMON)/setup.tcl
read_def $::env(DEF_FILE)

# Give the via layers the kit's cut resistance
#   The extractor reads a cut's resistance from the technology, where the kit's LEF has none, while the
#   platform's RC file gives it in kilohms for the placement estimate.
set tech [[ord::get_db] getTech]
set handle [open $::env(SET_RC_TCL)]
set vias 0
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    set layer [$tech findLayer $via]
    if {$layer eq "NULL"} {
      error "via layer $via of $::env(SET_RC_TCL) is not in the technology"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr vias
  }
}
close $handle
if {$vias == 0} {
  error "no via resistance in $::env(SET_RC_TCL)"
}

# Extract and write the parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
puts "Extracted $::env(DEF_FILE) with $vias via resistances into $::env(SPEF_FILE)"
