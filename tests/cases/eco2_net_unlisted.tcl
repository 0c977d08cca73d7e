# Rerouted net that the ECO's list leaves out

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set listed {}
set channel [open $::env(CASE_NETS)]
foreach name [split [read $channel] \n] {
  dict set listed [string trim $name] 1
}
close $channel

# Find a routed two-pin signal net that the list does not name
set victim ""
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [dict exists $listed [$net getName]]} {
    continue
  }
  if {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
    set victim $net
    break
  }
}
if {$victim eq ""} {
  puts "case: no routed two-pin signal net found"
  exit 1
}

# Replace its wire with one Metal3 path from pin to pin
proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [$victim getITerms] first second
lassign [center $first] x1 y1
lassign [center $second] x2 y2
odb::dbWire_destroy [$victim getWire]
set wire [odb::dbWire_create $victim]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer Metal3] ROUTED
$encoder addPoint $x1 $y1
$encoder addPoint $x2 $y1
$encoder addPoint $x2 $y2
$encoder end

file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
puts "case: wrote $::env(CASE_OUT) with [$victim getName] rerouted as one Metal3 path, not listed"
