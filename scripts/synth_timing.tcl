# setup timing of a synthesized netlist, ideal clocks and no wires
foreach lib $env(TIMING_LIBS) {
    read_liberty $lib
}
read_verilog $env(TIMING_NETLIST)
link_design $env(TIMING_TOP)
read_sdc $env(TIMING_SDC)

set out $env(TIMING_OUT)
set mode $env(SIGNOFF_MODE)
set deep_levels 15

report_checks -path_delay max -group_path_count 10 -digits 1 > $out/${mode}_paths.txt
report_worst_slack -max -digits 1 > $out/${mode}_summary.txt
report_tns -digits 1 >> $out/${mode}_summary.txt

# unit of a pin: the first level of its flattened name
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return port
    }
    set first [lindex [split $name ./] 0]
    if {[string match u_* $first]} {
        return $first
    }
    return top
}

# gate levels of a path: the cell outputs on it, less the launching flop's
proc levels_of {path} {
    set pins [$path pins]
    set count 0
    foreach pin $pins {
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
            incr count
        }
    }
    if {![[lindex $pins 0] is_top_level_port]} {
        incr count -1
    }
    return $count
}

# worst endpoint of each unit; recovery at asynchronous clears waits for
# the reset tree of layout, so those endpoints are only counted
set worst {}
set counts {}
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set path [$end path]
    set unit [unit_of [$path pin]]
    set slack [$end slack]
    if {[$end check_role] eq "recovery"} {
        if {$slack < 0} {
            dict incr counts $unit,recovery
        }
        continue
    }
    set levels [levels_of $path]
    if {$slack < 0} {
        dict incr counts $unit,failing
    }
    if {$levels > $deep_levels} {
        dict incr counts $unit,deep
    }
    if {![dict exists $worst $unit]} {
        set start [[$path start_path] pin]
        dict set worst $unit [list $slack [unit_of $start] [get_full_name $start] [get_full_name [$path pin]] $levels]
    }
}

proc count_of {unit kind} {
    global counts
    if {[dict exists $counts $unit,$kind]} {
        return [dict get $counts $unit,$kind]
    }
    return 0
}

set table [open $out/${mode}_units.txt w]
puts $table "worst setup path by unit; deep: endpoints behind more than $deep_levels gate levels"
puts $table [format "%-16s %9s %8s %6s %9s %-16s %6s  %s" unit "slack ps" failing deep recovery from levels "start -> end"]
dict for {unit row} $worst {
    lassign $row slack from start pin levels
    puts $table [format "%-16s %9.1f %8d %6d %9d %-16s %6d  %s -> %s" $unit [sta::time_sta_ui $slack] \
        [count_of $unit failing] [count_of $unit deep] [count_of $unit recovery] $from $levels $start $pin]
}
close $table

set detail [open $out/${mode}_unit_paths.txt w]
close $detail
dict for {unit row} $worst {
    report_checks -path_delay max -to [lindex $row 3] -digits 1 >> $out/${mode}_unit_paths.txt
}
