# Renamed clock trunk

read_db $::env(CASE_DB)
set block [ord::get_db_block]

# Rename the trunk nets as a rebuffering step would, which leaves the
# picture's trunk pattern with nothing to match
set renamed 0
foreach net [$block getNets] {
  if {[regexp {^clock_trunk_(\d+)_net$} [$net getName] -> index]} {
    $net rename case_trunk_net_$index
    incr renamed
  }
}
if {$renamed == 0} {
  puts "case: no clock_trunk_*_net in $::env(CASE_DB)"
  exit 1
}

file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
puts "case: wrote $::env(CASE_OUT) with $renamed trunk nets renamed"
