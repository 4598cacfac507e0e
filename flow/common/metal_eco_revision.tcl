# Edits that set the revision of ULF_ID

source $::env(ULF_ROOT)/flow/common/metal_eco_procs.tcl

read_db $::env(ULF_METAL_START)
set revision [expr {$::env(ULF_REVISION)}]
set pins [dict create high L_HI low L_LO]

# Find both tie cells of each revision bit
set pairs [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp $::ulf_id_pattern [$inst getName] -> bit side] && [ulf_metal_class $inst] eq "id"} {
    dict set pairs $bit $side $inst
  }
}
if {[dict size $pairs] != 4} {
  utl::error FLW 985 "[dict size $pairs] revision bits in the database, not 4."
}

# Read each bit from the output that carries its net, and move the bits that differ
set current 0
set lines {}
foreach bit [lsort -integer [dict keys $pairs]] {
  if {[dict size [dict get $pairs $bit]] != 2} {
    utl::error FLW 986 "Revision bit $bit has one tie cell, not two."
  }
  set on {}
  dict for {side pin} $pins {
    if {[ulf_metal_joined [[dict get $pairs $bit $side] findITerm $pin]]} {
      lappend on $side
    }
  }
  if {[llength $on] != 1} {
    utl::error FLW 987 "Revision bit $bit is on [llength $on] of its two tie outputs, not one."
  }
  set value [expr {$on eq "high"}]
  set current [expr {$current | ($value << $bit)}]
  set wanted [expr {($revision >> $bit) & 1}]
  if {$wanted != $value} {
    set from [dict get $pairs $bit $on]
    set side [expr {$wanted ? "high" : "low"}]
    set to [dict get $pairs $bit $side]

    # Free the other tie's output from its own unloaded net first
    if {[[$to findITerm [dict get $pins $side]] getNet] ne "NULL"} {
      lappend lines "disconnect [$to getName]/[dict get $pins $side]"
    }
    lappend lines "move [$from getName]/[dict get $pins $on] [$to getName]/[dict get $pins $side]"
  }
}
if {$revision >> [dict size $pairs] != 0} {
  utl::error FLW 988 "Revision [format 0x%X $revision] does not fit in [dict size $pairs] bits."
}

# Write the edit file
set file [open $::env(ULF_METAL_EDITS) w]
puts $file "# Revision [format 0x%X $current] to [format 0x%X $revision] in ULF_ID"
puts $file [join $lines "\n"]
close $file
puts "revision: [format 0x%X $current] in the database, [llength [lsearch -all $lines move*]] bits move for\
  [format 0x%X $revision],\
  edits in $::env(ULF_METAL_EDITS)"
