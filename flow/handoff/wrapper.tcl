# Chip-level wrapper of the block

# Write a top of the block's ports around one instance of it, as the chip
# instantiates the block, taking the ports from the hand-off netlist
proc write_wrapper {netlist path} {
  set channel [open $netlist]
  set ports {}
  set declarations {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range port]} {
      lappend ports $port
      lappend declarations "  $direction $range$port;"
    } elseif {[llength $ports] && ![regexp {^\s*$} $line]} {
      break
    }
  }
  close $channel
  if {![llength $ports]} {
    error "handoff: no port declarations in $netlist"
  }
  set channel [open $path w]
  puts $channel "module tsi_chip ([join $ports {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  tsi u_tsi ([join [lmap port $ports { string cat .$port ($port) }] {, }]);"
  puts $channel "endmodule"
  close $channel
  return $ports
}
