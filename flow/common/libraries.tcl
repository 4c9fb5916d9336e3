# Technology, cells and timing corners of the kit
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# A session may name one corner alone in library_corners, as the timing views need
if {![info exists library_corners]} { set library_corners {slow SS fast FF} }
define_corners {*}[dict keys $library_corners]
foreach {corner kit_corner} $library_corners {
  foreach vt {RVT LVT SLVT} {
    foreach {group release suffix} {INVBUF 220122 .gz AO 211120 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
      set file $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_${release}.lib$suffix
      read_liberty -corner $corner $file
      lappend library_files($corner) $file
    }
  }
}
