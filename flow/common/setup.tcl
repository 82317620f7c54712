# Libraries and stage files

# Return a list from the environment, empty where it is not set
proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# Read the physical views
read_lef $::env(TECH_LEF)
foreach lef [concat [env_list SC_LEF] [env_list MACRO_LEFS] [env_list BLOCK_LEFS]] {
  read_lef $lef
}

# Read the corner's Liberty, macros last
foreach lib [concat [env_list LIB_FILES] [env_list MACRO_LIBS] [env_list BLOCK_LIBS]] {
  read_liberty $lib
}

# Keep repair to cells with a scan twin or no state
set_dont_use $::env(DONT_USE_CELLS)

# Open the stage's input, a netlist for the first stage and a database after it
proc open_stage_input {} {
  set input $::env(STAGE_INPUT)
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_verilog $input
    link_design $::env(DESIGN_NAME)
  }
  puts "Opened $input"
}

# Read the constraints and the wire values
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
}

# Save a stage as a database, a DEF for the open tools and a netlist
proc save_stage {name} {
  set base $::env(RESULTS_DIR)/$name
  write_def $base.def
  write_verilog $base.v
  write_db $base.odb
  puts "Saved $base.odb"
}
