# Flop without a clock
# Expect: case_unclocked_flop/D

# Add a flop whose clock pin is left open, fed from the first data input
set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] case_unclocked_flop]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] eq "SIGNAL" && ![string match ck_* [$bterm getName]]} {
    [$flop findITerm D] connect [$bterm getNet]
    break
  }
}
$flop setLocation {*}[lrange [[$block getCoreArea] ll] 0 1]
$flop setPlacementStatus PLACED
global_connect
