# Probe of the global router across the lanes: three test nets from the hub's south edge to the
# south strip (two straight north-south, one with a jog), routed with the rest of the top, and
# their guides printed by layer. openroad -exit scripts/grt_lane_probe.tcl with PROBE_ODB set to
# a top's 4_cts.odb. A diagnostic, not a check: it writes nothing and judges nothing.
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set m [$db findMaster BUFx4_ASAP7_75t_R]
proc mk {name x y} {
  set i [odb::dbInst_create $::block $::m $name]
  $i setLocation [expr {int($x*1000)}] [expr {int($y*1000)}]
  $i setPlacementStatus PLACED
  return $i
}
set pairs {{250.0 150.12 250.0 20.25} {120.0 150.12 120.0 20.25} {300.0 160.11 240.0 25.11}}
set k 0
foreach p $pairs {
  lassign $p x1 y1 x2 y2
  set a [mk t_a$k $x1 $y1]; set b [mk t_b$k $x2 $y2]
  set n [odb::dbNet_create $block t_net$k]
  [$a findITerm Y] connect $n; [$b findITerm A] connect $n
  incr k
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 5 -allow_congestion
for {set k 0} {$k < 3} {incr k} {
  set n [$block findNet t_net$k]
  array unset L
  foreach g [$n getGuides] {
    set b [$g getBox]; set l [[$g getLayer] getName]
    lappend L($l) "[expr {[$b xMin]/1000.0}],[expr {[$b yMin]/1000.0}]-[expr {[$b xMax]/1000.0}],[expr {[$b yMax]/1000.0}]"
  }
  puts "t_net$k:"
  foreach l [lsort [array names L]] { puts "  $l [llength $L($l)]: [lrange $L($l) 0 6]" }
}
