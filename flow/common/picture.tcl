# Picture of a placed or routed layout from its DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The grid's straps and pins would hide the cells, and display controls need the GUI, so the
# supply wiring is taken out of this session before the picture is drawn.
foreach net {VDD VSS} {
  set supply [[ord::get_db_block] findNet $net]
  foreach wire [$supply getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$supply getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# Cells under about one pixel are not drawn, so the picture is drawn at 0.25 um a pixel and scaled
# down afterwards.
save_image -resolution 0.25 $::env(PICTURE_PNG)
