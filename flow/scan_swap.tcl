source [file join [file dirname [info script]] common.tcl]

load_stage 2_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# each flop takes its scan twin of the same drive and flavour. A twin has
# only QN, so a flop with Q gets an inverter to drive its old output net.
set twins {
  {^DFFHQNx([123])_ASAP7_75t_(\w+)$} {SDFHx\1_ASAP7_75t_\2} {}
  {^DFFLQNx([123])_ASAP7_75t_(\w+)$} {SDFLx\1_ASAP7_75t_\2} {}
  {^DFFHQx4_ASAP7_75t_(\w+)$} {SDFHx4_ASAP7_75t_\1} {INVx3_ASAP7_75t_\1}
  {^DFFLQx4_ASAP7_75t_(\w+)$} {SDFLx4_ASAP7_75t_\1} {INVx3_ASAP7_75t_\1}
}

set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  set twin ""
  foreach {pattern scan_master inverter_master} $twins {
    if {[regexp $pattern $master_name]} {
      set twin [regsub $pattern $master_name $scan_master]
      set inverter [regsub $pattern $master_name $inverter_master]
      break
    }
  }
  if {$twin eq "" || $excluded} {
    lappend kept "$name ($master_name)"
    continue
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach pin {CLK D VDD VSS} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$inverter eq ""} {
    [$scan_flop findITerm QN] connect [dict get $nets QN]
  } else {
    set inverted_net [odb::dbNet_create $block ${name}_qn]
    [$scan_flop findITerm QN] connect $inverted_net
    set gate [odb::dbInst_create $block [$db findMaster $inverter] ${name}_q]
    [$gate findITerm A] connect $inverted_net
    [$gate findITerm Y] connect [dict get $nets Q]
    incr inverted
  }
  incr swapped
}
global_connect

puts "scan swap: $swapped flops swapped, $inverted with an output inverter, [llength $kept] kept"
foreach flop $kept {
  puts "  kept $flop"
}
check_supplies

save_stage 3_scan_swap
