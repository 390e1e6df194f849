# -----------------------------------------------------------------------------
# clock_sinks.tcl : register clock pins by domain and region
# -----------------------------------------------------------------------------

set ::regional_gates [dict create \
  u_iterator_gate/u_icg iterator \
  u_tables_gate/u_icg   tables \
  u_scatter_gate/u_icg  scatter \
  u_buffer_gate/u_icg   buffer]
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

# Domain, region and tree depth of a clock net, traced back through buffers,
# inverters and gates to a root mux
proc trace_clock_net {net} {
  if {[info exists ::traced($net)]} {
    return $::traced($net)
  }
  set region ungated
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
      if {$region ne "ungated"} {
        set domain "nested gate $name"
      } elseif {[dict exists $::regional_gates $name]} {
        set region [dict get $::regional_gates $name]
      } else {
        set region "gate $name"
      }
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
  set ::traced($net) [list $domain $region $depth]
  return $::traced($net)
}

# Flops and SRAMs with their clock pin: {pin_name kind domain region depth}
proc clock_sinks {} {
  set sinks {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind sram
      set iterm [$inst findITerm clk]
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set kind flop
      set iterm [$inst findITerm CLK]
    } else {
      continue
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      lappend sinks [list "[$inst getName]/?" $kind "unclocked" ungated 0]
      continue
    }
    lassign [trace_clock_net [$iterm getNet]] domain region depth
    lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $kind $domain $region $depth]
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
