set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] $level.cfg.tcl]

puts $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $cell_flavors {
  puts $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
  puts $platform/lef/$master.lef
}
foreach lef $extra_lefs {
  puts $lef
}
