# Chain end on a synchronizer's first stage

read_db $::env(CASE_DB)
set block [ord::get_db_block]

# Find the ring flop that ends chain 7, the last ring scan flop by name
set ring_clock ""
foreach inst [$block getInsts] {
  if {[string match u_clock_mux_ring.* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_mux2_2"} {
    set ring_clock [[$inst findITerm X] getNet]
  }
}
set names {}
foreach iterm [$ring_clock getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend names [$inst getName]
  }
}
if {![llength $names]} {
  puts "case: no scan flop on the ring clock"
  exit 1
}
set end [$block findInst [lindex [lsort -dictionary $names] end]]

# Feed it from a core register, which makes it the first stage of a
# synchronizer from clk_core
set source [lmap inst [$block getInsts] { expr {[string match u_table_port.bridge_ack* [$inst getName]] ? $inst : [continue]} }]
if {[llength $source] != 1} {
  puts "case: no single u_table_port.bridge_ack register"
  exit 1
}
set data [$end findITerm D]
$data disconnect
$data connect [[[lindex $source 0] findITerm Q] getNet]

file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
puts "case: wrote $::env(CASE_OUT) with [$end getName] fed from [[lindex $source 0] getName]"
