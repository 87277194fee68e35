read_db $::env(SOURCE_DB)

# The first lockup latch is bypassed: the scan pin that it fed is joined to
# the latch's input net, so the chain passes between clock trees without it.
set block [ord::get_db_block]
set latch ""
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]] && [[$inst getMaster] findMTerm GATE_N] ne "NULL"} {
    set latch $inst
    break
  }
}
if {$latch eq ""} {
  puts "damage_scan: no lockup latch found"
  exit 1
}
set input [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
set moved 0
foreach iterm [$output getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $input
    incr moved
  }
}
puts "damage_scan: [$latch getName] bypassed, $moved pins moved to [$input getName]"
write_db $::env(DAMAGED_DB)
