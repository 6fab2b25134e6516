set block [ord::get_db_block]

# SRAM clock pins join the nearest leaf buffer of their own clock (the tree builder names its
# buffers after the root net).
foreach entry $::sram_clock_pins {
  lassign $entry name root
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best [$block findNet $root]
  set best_distance -1
  foreach inst [$block getInsts] {
    if {![string match "clkbuf_leaf_*_$root" [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    lassign [$output getAvgXY] found bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best [$output getNet]
      set best_distance $distance
    }
  }
  $pin connect $best
}

# Port budgets count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
# The hold repair may use the kit's delay cells (HB*), which the platform's *xp* pattern bars:
# one delay cell serves where two or three buffers would.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
estimate_parasitics -placement
global_connect
