# Spare flop with scan pins

read_db $::env(CASE_DB)
set block [ord::get_db_block]

# Replace the spare flop of one cluster with a scan flop of the same name,
# its pins tied as the spare's were
set flop [$block findInst spare_4_3_dfrbp_0]
if {$flop eq "NULL"} {
  puts "case: no spare_4_3_dfrbp_0"
  exit 1
}
set tie_net [[$flop findITerm D] getNet]
set location [$flop getLocation]
$tie_net setDoNotTouch 0
odb::dbInst_destroy $flop
set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] spare_4_3_dfrbp_0]
foreach pin {D CLK RESET_B SCD SCE} {
  [$scan_flop findITerm $pin] connect $tie_net
}
$scan_flop setLocation {*}$location
$scan_flop setPlacementStatus FIRM
global_connect

file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
puts "case: wrote $::env(CASE_OUT) with spare_4_3_dfrbp_0 as an sg13g2_sdfrbpq_1"
