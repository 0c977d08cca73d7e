# Spare cluster without its mux

read_db $::env(CASE_DB)
set block [ord::get_db_block]

# Remove one spare and leave its tie cell with a load fewer
set inst [$block findInst spare_9_2_mux2_0]
if {$inst eq "NULL"} {
  puts "case: no spare_9_2_mux2_0"
  exit 1
}
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}
odb::dbInst_destroy $inst

file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
puts "case: wrote $::env(CASE_OUT) without spare_9_2_mux2_0"
