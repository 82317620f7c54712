# Slow and fast corners

# Read each corner's Liberty, SRAM views last
#   Setup is repaired and reported at the slow corner and hold at the fast one, in one session.
#   The SRAM views are typical only, so both corners read the same file.
define_corners ss ff
foreach corner {ss ff} {
  set libs [concat $::env([string toupper $corner]_LIB_FILES) $::env(SRAM_LIBS)]
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
