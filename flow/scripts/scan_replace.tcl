# Scan flops in place of the plain flops, shift enable on scan_en

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [[$block findBTerm scan_en] getNet]

# Each plain flop has a scan twin with the same clock edge, size, flavour and
# QN output; SI is stitched after global placement.
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_([A-Z]+)$} $master_name -> edge size flavour]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_${flavour}]
  if {$twin eq "NULL"} {
    utl::error FLW 601 "$master_name has no scan twin."
  }

  set name [$inst getName]
  set d_net [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set output_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  [$scan_flop findITerm D] connect $d_net
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm SE] connect $scan_enable_net
  if {$output_net ne "NULL"} {
    [$scan_flop findITerm QN] connect $output_net
  }
  incr replaced
}

# Anything sequential left over would stay off the chains. Synthesis keeps to
# the flops above (no Q-output or asynchronous-reset flop, no latch).
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    utl::error FLW 602 "[$inst getName] ($master_name) has no scan twin."
  }
}

# Placement would buffer scan_en by timing, where it is a constant. It is left
# alone until the tree by location is built after global placement.
$scan_enable_net setDoNotTouch 1

utl::info FLW 603 "Replaced $replaced flops by scan flops."
