# Spare input on a clock net

read_db $::env(CASE_DB)
set block [ord::get_db_block]

# Move one spare input from its tie cell onto the core clock root
set clock ""
foreach inst [$block getInsts] {
  if {[string match u_clock_mux_core.* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_mux2_2"} {
    set clock [[$inst findITerm X] getNet]
  }
}
set spare [$block findInst spare_4_3_nand2_0]
if {$clock eq "" || $spare eq "NULL"} {
  puts "case: no core clock mux or no spare_4_3_nand2_0"
  exit 1
}
set input [$spare findITerm A]
$spare setDoNotTouch 0
[$input getNet] setDoNotTouch 0
$input disconnect
$input connect $clock
$spare setDoNotTouch 1

file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
puts "case: wrote $::env(CASE_OUT) with spare_4_3_nand2_0/A on [$clock getName]"
