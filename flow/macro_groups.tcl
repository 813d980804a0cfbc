# Group name to the list of its macro instances, sorted by name.
proc macro_group_instances {block} {
  global macro_groups
  set found {}
  dict for {group spec} $macro_groups { dict set found $group {} }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    set owner ""
    dict for {group spec} $macro_groups {
      if {$master eq [dict get $spec master] && [string match [dict get $spec match] [$inst getName]]} {
        if {$owner ne ""} { error "macro [$inst getName] matches groups $owner and $group" }
        set owner $group
      }
    }
    if {$owner eq ""} { error "macro [$inst getName] ($master) belongs to no macro group" }
    dict lappend found $owner $inst
  }
  dict for {group insts} $found {
    set count [dict get [dict get $macro_groups $group] count]
    if {[llength $insts] != $count} { error "macro group $group has [llength $insts] instances, expected $count" }
    dict set found $group [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
  }
  return $found
}
