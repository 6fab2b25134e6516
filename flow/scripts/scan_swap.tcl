# Scan insertion, first half: every flop becomes its scan twin, with SE on scan_en. The chains are
# stitched by location after global placement (scan_stitch.tcl).
# ASAP7's scan flops have QN only and no asynchronous reset, as do the DFFHQN/DFFLQN flops that
# synthesis maps to, so the swap is one to one.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(R|L|SL)$} $name -> edge size vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
      lappend left "[$inst getName] ($name)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]

  # odb swaps only between masters with the same pins, so the twin is a new instance.
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename "${inst_name}_unscanned"
  set twin [odb::dbInst_create $block $scan_master $inst_name]
  odb::dbInst_destroy $inst
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_en
  incr swapped
}

if {[llength $left]} {
  utl::error FLW 920 "Flops without a scan twin: [join [lrange $left 0 9] {, }]"
}
utl::info FLW 921 "Scan swap: $swapped flops."
global_connect
