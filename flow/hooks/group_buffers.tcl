# Repair and tree buffers join no group, so the legalizer may push them out of a full pair region, far from
# the logic they serve. Each ungrouped standard cell whose neighbours all belong to one pair joins that pair.

set block [ord::get_db_block]
set joined 0
for {set round 0} {$round < 8} {incr round} {
  set added 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "FIRM" || [$inst getPlacementStatus] eq "LOCKED"} {
      continue
    }
    set pairs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
        continue
      }
      foreach other [$net getITerms] {
        set group [[$other getInst] getGroup]
        if {$group ne "NULL"} {
          dict set pairs [$group getName] 1
        }
      }
    }
    if {[dict size $pairs] == 1} {
      [$block findGroup [lindex [dict keys $pairs] 0]] addInst $inst
      incr added
    }
  }
  incr joined $added
  if {$added == 0} {
    break
  }
}
puts "group_buffers: $joined cells joined their pair's region"
