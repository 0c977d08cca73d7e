# Spare tie cell over its fanout limit

read_db $::env(CASE_DB)
set block [ord::get_db_block]

# Move the flop's three pins onto the tie cell that already holds eight
set flop [$block findInst spare_4_3_dfrbp_0]
set full [$block findNet spare_4_3_low_1]
if {$flop eq "NULL" || $full eq "NULL"} {
  puts "case: no spare_4_3_dfrbp_0 or no spare_4_3_low_1"
  exit 1
}
$full setDoNotTouch 0
foreach pin {D CLK RESET_B} {
  set iterm [$flop findITerm $pin]
  [$iterm getNet] setDoNotTouch 0
  $iterm disconnect
  $iterm connect $full
}

file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
puts "case: wrote $::env(CASE_OUT) with [llength [$full getITerms]] pins on spare_4_3_low_1"
