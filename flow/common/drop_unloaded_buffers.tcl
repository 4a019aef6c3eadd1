# UNLOADED BUFFERS
# A buffer whose every load has moved to another net (move_late_branches) drives nothing, and
# detailed routing stops on its output pin (DRT-0222, partition run of 23 December 01:11). Such
# buffers and their nets are removed, over again while removing one leaves another unloaded.
proc drop_unloaded_buffers {} {
  set block [ord::get_db_block]
  set dropped 0
  while {1} {
    set found {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![string match BUF* [$master getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        lappend found [list $inst NULL]
        continue
      }
      set loaded 0
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          set loaded 1
          break
        }
      }
      if {!$loaded && [llength [$output getBTerms]] == 0} {
        lappend found [list $inst $output]
      }
    }
    if {[llength $found] == 0} {
      break
    }
    foreach entry $found {
      lassign $entry inst net
      utl::info FLW 783 "Removed [$inst getName], which drives no load"
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr dropped
    }
  }
  return $dropped
}
