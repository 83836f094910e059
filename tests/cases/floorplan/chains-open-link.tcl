# one scan input left open in the middle of a chain
set count 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]] && [incr count] == 100} {
    [$inst findITerm SI] disconnect
    break
  }
}
