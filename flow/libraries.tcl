# Timing views

define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $cell_lib($corner)
  foreach lib $sram_lib($corner) {
    read_liberty -corner $corner $lib
  }
}
