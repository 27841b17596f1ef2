# Picture of a layout from its DEF, cells and macros without the supply grid

set files $::env(IMAGE_ARGS)
set image [lindex $files end]
set def [lindex $files end-1]
foreach lef [lrange $files 0 end-2] {
  read_lef $lef
}
read_def $def

# The grid and its pins would hide the cells, and this session writes nothing
# back
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
save_image -resolution $::env(IMAGE_RESOLUTION) $image
