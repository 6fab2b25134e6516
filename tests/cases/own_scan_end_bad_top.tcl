# A placed top whose scan chain ends on the first stage of the sensor alarm's synchroniser, written
# from a good one, for scripts/check_floorplan.tcl. That flop samples the thermal sensor's alarm pin
# (on sens_clk) on hclk through buffers alone, so only a first-stage test that follows a macro's
# output pins finds it.
# openroad -exit tests/cases/own_scan_end_bad_top.tcl with CHECK_ODB (in) and BAD_ODB (out)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set first [$block findInst {u_tsens_if.u_alarm_sync.meta$_DFF_P_}]
if {$first eq "NULL"} {
  error "no flop u_tsens_if.u_alarm_sync.meta in $::env(CHECK_ODB)"
}

# The flop's place in its chain: P -> first -> S
set in_net [[$first findITerm SI] getNet]
set out_net [[$first findITerm QN] getNet]
set next_si ""
foreach iterm [$out_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
    set next_si $iterm
  }
}

# The chain's last flop: follow the SI links from the flop to the flop whose QN drives no SI
proc next_flop_si {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  # through the buffers of a lock-up or a hold repair
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match SDF* [[$inst getMaster] getName]] && ![$inst isBlock]} {
      set out [$inst findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        set found [next_flop_si [$out getNet]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}
if {$next_si eq ""} {
  error "the synchroniser's first stage already ends its chain"
}
set last [$next_si getInst]
while {1} {
  set si [next_flop_si [[$last findITerm QN] getNet]]
  if {$si eq ""} {
    break
  }
  set last [$si getInst]
}
set tail_net [[$last findITerm QN] getNet]
set tail_loads {}
foreach iterm [$tail_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tail_loads $iterm
  }
}

# P -> S; last -> first; first -> the scan output's buffers
$next_si disconnect
$next_si connect $in_net
[$first findITerm SI] disconnect
foreach iterm $tail_loads {
  $iterm disconnect
  $iterm connect $out_net
}
[$first findITerm SI] connect $tail_net
puts "chain now ends on [$first getName] after [$last getName]"
write_db $::env(BAD_ODB)
