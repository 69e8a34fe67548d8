# REBUFFER CHAINS
# Setup repair can string long chains of single-load rebuffer cells on one
# path and then give up on it: in run T18 a product register of the ellipse
# unit was reached through 24 of them (2.7 ns), and missed setup by
# 0.18 ns in the flat timing. Every rebuffer cell that drives nothing but
# one other rebuffer cell is removed; the last of each chain stays, and
# setup is repaired again afterwards by the caller.
#
# The removal runs after the tree's timing repair, on placement parasitics,
# where 62 of the 75 chained cells of run T22 already stood. After global
# routing it failed twice: in run T21 remove_buffers crashed inside the
# global router's incremental session (signal 11 in removeNet), and in T22
# a removal in the database itself left nets that the incremental
# parasitics could not estimate (EST-0104) and stopped the repair after it.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
      lappend names [$inst getName]
    }
  }
  puts "top_rebuffer_chains: [llength $names] chained rebuffer cells removed"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  return [llength $names]
}
