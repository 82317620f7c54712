# Modes and corners

# Read each corner's Liberty, the PLL and partition views last
#   Setup is repaired and reported at the slow corner and hold at the fast one, in one session.
define_corners ss ff
foreach corner {ss ff} {
  set name [string toupper $corner]
  foreach lib [concat $::env(${name}_LIB_FILES) $::env(${name}_BLOCK_LIBS)] {
    read_liberty -corner $corner $lib
  }
}

# Name the functional mode, which the constraints read first belong to
set_mode func

# Add mode shift beside mode func, with a slow and a fast scene of its own
#   The scan clock reaches the same trees through the test clock muxes, so once the trees are built
#   repair covers both modes. Commands go back to mode func after.
proc read_shift_mode {} {
  set_mode shift
  define_scene shift_ff -mode shift -liberty [concat $::env(FF_LIB_FILES) $::env(FF_BLOCK_LIBS)]
  define_scene shift_ss -mode shift -liberty [concat $::env(SS_LIB_FILES) $::env(SS_BLOCK_LIBS)]
  read_sdc $::env(SHIFT_SDC_FILE)
  set_mode func
}
