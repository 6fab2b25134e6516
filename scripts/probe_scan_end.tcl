# Diagnostic probe: for each scan output port that PORTS names, the net and cells that drive it, back
# through buffers to the chain's last flop, and each connected signal pin of the instances whose names
# match a pattern in INSTS, with the pins on the same net. Reads the database PROBE_ODB.
# openroad -threads 2 -no_init -no_splash -exit scripts/probe_scan_end.tcl
foreach name {PROBE_ODB PORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "probe: $name is not set"
  }
}
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

foreach port $::env(PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "probe: no port $port"
  }
  set net [$bterm getNet]
  set hops 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "probe: net [$net getName] of $port has no driver"
    }
    set inst [$driver getInst]
    puts "PORT $port: net [$net getName] driven by [pin_name $driver] ([[$inst getMaster] getName])"
    if {[$inst findITerm CLK] ne "NULL" || [incr hops] > 8} {
      break
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      error "probe: [$inst getName] has no connected input"
    }
    set net [$input getNet]
  }
}

foreach pattern [expr {[info exists ::env(INSTS)] ? $::env(INSTS) : ""}] {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    incr found
    puts "INST [$inst getName] [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set others [lmap other [$net getITerms] {pin_name $other}]
      set ports [lmap other [$net getBTerms] {$other getName}]
      puts "  [[$iterm getMTerm] getName] [$net getName]: [lsort $others] [lsort $ports]"
    }
  }
  if {!$found} {
    error "probe: no instance matches $pattern"
  }
}
