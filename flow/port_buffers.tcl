# -----------------------------------------------------------------------------
# port_buffers.tcl : keep the port buffers through timing repair
# -----------------------------------------------------------------------------

# Timing repair removes buffers that it finds of no use, a port buffer among
# them, and the port then meets logic directly. Every buffer that alone
# loads an input port or alone drives an output port is therefore marked
# do-not-touch ahead of each repair. The clock ports are left to the tree.
proc keep_port_buffers {} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in {core_clk reg_clk}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$bterm getIoType] in {INPUT OUTPUT}} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "port buffers: $kept kept from repair"
}
