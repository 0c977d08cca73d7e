# Spare buffer spliced into a scan chain

read_db $::env(CASE_DB)
set block [ord::get_db_block]

# Find a scan hop from one flop's output to the next flop's scan input
set hop ""
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    continue
  }
  set driver [[$scan_in getNet] getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] findMTerm SCD] ne "NULL"} {
    set hop $scan_in
    break
  }
}
if {$hop eq ""} {
  puts "case: no hop between two scan flops"
  exit 1
}

# Put the spare buffer on the hop, which the chain walks through as it does
# through a hold buffer, so the chain keeps its length
set buffer [$block findInst spare_4_3_buf_0]
if {$buffer eq "NULL"} {
  puts "case: no spare_4_3_buf_0"
  exit 1
}
$buffer setDoNotTouch 0
set input [$buffer findITerm A]
[$input getNet] setDoNotTouch 0
$input disconnect
set hop_net [$hop getNet]
$input connect $hop_net
set output [odb::dbNet_create $block spare_case_hop]
[$buffer findITerm X] connect $output
$hop disconnect
$hop connect $output
$buffer setDoNotTouch 1

file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
puts "case: wrote $::env(CASE_OUT) with spare_4_3_buf_0 in front of [[$hop getInst] getName]/SCD"
