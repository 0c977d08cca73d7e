# Rerouted clock leaf net

read_db $::env(CASE_DB)
set block [ord::get_db_block]

# Find a routed leaf net of the tree, driven by a buffer and clocking flops
set leaf ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      incr flops
    }
  }
  if {$driver ne "" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]] && $flops > 4} {
    set leaf $net
    break
  }
}
if {$leaf eq ""} {
  puts "case: no routed clock leaf net found"
  exit 1
}

# Replace its wire with a star of Metal3 paths from the buffer to each sink
proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
odb::dbWire_destroy [$leaf getWire]
set wire [odb::dbWire_create $leaf]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
set metal3 [[[ord::get_db] getTech] findLayer Metal3]
lassign [center $driver] driver_x driver_y
foreach iterm [$leaf getITerms] {
  if {$iterm eq $driver} {
    continue
  }
  lassign [center $iterm] sink_x sink_y
  $encoder newPath $metal3 ROUTED
  $encoder addPoint $driver_x $driver_y
  $encoder addPoint $sink_x $driver_y
  $encoder addPoint $sink_x $sink_y
}
$encoder end

# List the net as changed but not as a clock leaf
file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
set channel [open $::env(CASE_NETS) w]
puts $channel "changed [$leaf getName]"
close $channel
puts "case: wrote $::env(CASE_OUT) with [$leaf getName] rerouted as a star on Metal3, listed only as changed"
