# Scan flop replacement of mwd
# The flow's own scan insertion fails on ASAP7. SI stays open until the chains are stitched after
# global placement, and flops with an asynchronous reset have no scan twin, so they stay out.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(SL|L|R)$} $master_name -> edge drive vt]} {
    if {[string match DFFASRHQN* $master_name]} {
      incr kept
    } elseif {[string match DFF* $master_name]} {
      error "[$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$vt"]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }
  # SDF cells have two more pins, so the flop is rebuilt rather than swapped
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops replaced, $kept flops with asynchronous reset kept"
if {$swapped == 0} {
  error "no flop was replaced"
}

# The scan flops are new instances, so the constraints that named the old ones are read again.
sta::clear_sta
read_sdc $::env(MWD_SDC)
