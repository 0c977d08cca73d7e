# Spare cluster missing

read_db $::env(CASE_DB)
set block [ord::get_db_block]

# Remove every cell and tie net of one cluster, the one in the deck channel
# unless a case names another, first clearing dont_touch, which stops any
# change to them
if {![info exists cluster_name]} {
  set cluster_name spare_4_3
}
set cluster [lmap inst [$block getInsts] { expr {[string match ${cluster_name}_* [$inst getName]] ? $inst : [continue]} }]
if {![llength $cluster]} {
  puts "case: no cluster $cluster_name"
  exit 1
}
set nets {}
foreach inst $cluster {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
      [$iterm getNet] setDoNotTouch 0
    }
  }
}
foreach inst $cluster {
  odb::dbInst_destroy $inst
}
foreach net $nets {
  odb::dbNet_destroy $net
}
set removed [llength $cluster]

file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
puts "case: wrote $::env(CASE_OUT) without the $removed cells of $cluster_name"
