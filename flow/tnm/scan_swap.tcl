# SCAN FLOP SWAP
# The kit's scan flop has only QN, as the plain DFFHQN does, so the swap keeps every functional
# connection. Flops with asynchronous set or clear (the reset synchronizer) have no scan twin and stay.
# The database swaps masters only between cells with the same pins, so each flop is built anew
# under its own name.
set db [ord::get_db]
set block [ord::get_db_block]

set twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 10 "no scan_en net"
}

set swapped 0
set left {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(DFF[A-Z]*x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> kind vt] } {
    continue
  }
  if { ![dict exists $twins $kind] } {
    lappend left "[$inst getName] ($master)"
    continue
  }
  set twin [$db findMaster "[dict get $twins $kind]_ASAP7_75t_$vt"]
  if { $twin == "NULL" } {
    utl::error FLW 11 "no scan twin for $master"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$iterm isSpecial] } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops now scan flops"
foreach name $left {
  puts "Scan swap: left alone $name"
}
if { [llength $left] > 2 } {
  utl::error FLW 12 "[llength $left] flops without a scan twin, only the two synchronizer stages may stay"
}
