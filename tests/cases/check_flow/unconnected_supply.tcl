# Cell without its supply
# Expect: /VDD is unconnected

# Take the VDD pin of the first standard cell off its net
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
