source [file join [file dirname [info script]] common.tcl]

# the slices are timed by their view of each corner, where the settings
# name only the slow one, which placement reads alone
rename corner_libraries platform_libraries
proc corner_libraries {corner} {
  set tag [dict get {slow ss typical tt fast ff} $corner]
  return [string map [list _ss.lib _$tag.lib] [platform_libraries $corner]]
}

# clock arrival at the slices' pins and at the top's own registers, slow
# corner, in ps; a slice's pin should lead the registers by the slice's
# own insertion delay
proc report_slice_clocks {file} {
  set own {}
  foreach pin [all_registers -clock_pins] {
    if {![string match u_slice* [get_full_name $pin]]} {
      lappend own [get_property $pin arrival_max_rise]
    }
  }
  set own [lsort -real $own]
  set mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
  set report [open $file w]
  puts $report [format "top registers %d: min %.1f mean %.1f max %.1f" [llength $own] \
    [lindex $own 0] $mean [lindex $own end]]
  foreach pin [get_pins u_slice*/clk] {
    puts $report [format "%s %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  close $report
  set handle [open $file]
  puts [read $handle]
  close $handle
}
