# Moved fill cell

read_db $::env(CASE_DB)
set block [ord::get_db_block]

# Shift the first fill cell one site to the right
set fill ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    set fill $inst
    break
  }
}
if {$fill eq ""} {
  puts "case: no fill cell found"
  exit 1
}
set site [[lindex [$block getRows] 0] getSite]
lassign [$fill getLocation] x y
$fill setLocation [expr {$x + [$site getWidth]}] $y

file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
puts "case: wrote $::env(CASE_OUT) with [$fill getName] one site to the right"
