# Moved start cell

read_db $::env(CASE_DB)
set block [ord::get_db_block]

# Shift the first scan flop one site to the right
set flop ""
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  puts "case: no scan flop found"
  exit 1
}
set site [[lindex [$block getRows] 0] getSite]
lassign [$flop getLocation] x y
$flop setLocation [expr {$x + [$site getWidth]}] $y

file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
puts "case: wrote $::env(CASE_OUT) with [$flop getName] one site to the right"
