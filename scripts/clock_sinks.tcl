# -----------------------------------------------------------------------------
# clock_sinks.tcl : register clock pins by domain and region
# -----------------------------------------------------------------------------

# Regions in the order of the reports, named after their gates
set ::regions {iterator tables scatter buffer}
set ::clock_ports {core_clk reg_clk}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port reached from an input of a cell through buffers, which makes the
# cell a root mux. The repair may have cloned the mux and buffered the port,
# so roots are found by what feeds them rather than by name.
proc root_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal]} {
      continue
    }
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $::clock_ports} {
          return [$bterm getName]
        }
      }
      set driver [driver_iterm $net]
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  return ""
}

# Region of a regional gate, from its wrapper at the top (u_tables_gate/u_icg is
# the tables region, and each iterator's own gate gen_iterator[i].u_iterator_gate
# belongs to the iterator region), or "" for a gate inside a unit
proc regional_gate {name} {
  if {[regexp {^(?:gen_iterator\[\d+\]\.)?u_([a-z]+)_gate[./]u_icg$} [string map {\\ ""} $name] -> region]} {
    return $region
  }
  return ""
}

# Region of the outermost gate of a chain. A unit's own gate on the root, such
# as the descriptor response gate on the free clock, stays in the ungated region.
proc gate_region {name} {
  set region [regional_gate $name]
  return [expr {$region eq "" ? "ungated" : $region}]
}

proc is_iterator_gate {name} {
  return [string match *gen_iterator* $name]
}

# Domain, region, tree depth and gates of a clock net, traced back through
# buffers, inverters and any chain of gates to a root mux. The gates are
# listed from the root down, and the region is that of the outermost one.
proc trace_clock_net {net} {
  if {[info exists ::traced($net)]} {
    return $::traced($net)
  }
  set gates {}
  set depth 0
  set current $net
  set domain ""
  while {$domain eq ""} {
    set driver [driver_iterm $current]
    if {$driver eq ""} {
      set ports [lmap bterm [$current getBTerms] { $bterm getName }]
      set domain [expr {[llength $ports] ? "port [lindex $ports 0]" : "undriven [$current getName]"}]
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gates [linsert $gates 0 $name]
      set current [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      incr depth
      set current [[$inst findITerm A] getNet]
    } elseif {[set port [root_port $inst]] ne ""} {
      set domain $port
    } else {
      set domain "logic $name"
    }
    if {$current eq "NULL"} {
      set domain "open input of $name"
    }
  }
  set region [expr {[llength $gates] ? [gate_region [lindex $gates 0]] : "ungated"}]
  set ::traced($net) [list $domain $region $depth $gates]
  return $::traced($net)
}

# Spare cells carry this prefix and are not part of the function
proc is_spare {name} {
  return [string match spare_* [string map {\\ ""} $name]]
}

# Flops, spare flops and SRAMs with their clock pin:
# {pin_name kind domain region depth gates}
proc clock_sinks {} {
  set sinks {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind sram
      set iterm [$inst findITerm clk]
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set kind [expr {[is_spare [$inst getName]] ? "spare" : "flop"}]
      set iterm [$inst findITerm CLK]
    } else {
      continue
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      lappend sinks [list "[$inst getName]/?" $kind "unclocked" ungated 0 {}]
      continue
    }
    lassign [trace_clock_net [$iterm getNet]] domain region depth gates
    lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $kind $domain $region $depth $gates]
  }
  return $sinks
}

# Registers that drive output ports, found through buffers and inverters
proc output_registers {pattern} {
  set registers {}
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL" && [set driver [driver_iterm $net]] ne ""} {
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend registers [$inst getName]
        break
      }
      set input [$inst findITerm A]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
  }
  return [lsort -unique $registers]
}
