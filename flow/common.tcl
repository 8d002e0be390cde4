set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports

proc flow_hook {name} {
  set hook $::env(FLOW_HOOKS_DIR)/$name.tcl
  if {[file exists $hook]} {
    source $hook
  }
}

# technology and cells
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

proc read_timing_setup {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  utl::report "routing layers: $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
}

# cells that repair and the clock tree add join no placement region, and the
# legalizer keeps them out of the regions, up to 60 um from the registers that
# they drive. A cell added in this stage joins a region when its loads and
# drivers all lie in it, or are new cells too, at their centre where it
# stands outside; a clock buffer joins where its sinks lie. A buffer on a wire
# into a region from outside stays out.
proc note_cells {} {
  set ::cells_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::cells_before [$inst getName] 1
  }
}

proc join_regions {} {
  set block [ord::get_db_block]
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[dict exists $::cells_before [$inst getName]] || [$inst getRegion] ne "NULL" || [$master isBlock] \
          || [$master getType] ne "CORE"} {
        continue
      }
      set clock 0
      set sinks {}
      set sources {}
      set outside 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        if {[llength [$net getBTerms]] > 0} {
          set outside 1
        }
        if {[$iterm isOutputSignal]} {
          if {[$net getSigType] eq "CLOCK"} {
            set clock 1
          }
          foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
              lappend sinks [$load getInst]
            }
          }
        } elseif {[$iterm isInputSignal] && [$net getFirstOutput] ne "NULL"} {
          lappend sources [[$net getFirstOutput] getInst]
        }
      }
      set members $sinks
      if {!$clock} {
        lappend members {*}$sources
      }
      set regions {}
      foreach member $members {
        set member_region [$member getRegion]
        if {$member_region ne "NULL"} {
          dict set regions $member_region 1
        } elseif {[dict exists $::cells_before [$member getName]] || [[$member getMaster] isBlock]} {
          set outside 1
        }
      }
      if {$outside || [dict size $regions] != 1} {
        continue
      }
      set region [lindex [dict keys $regions] 0]
      $region addInst $inst
      lassign [$inst getLocation] inst_x inst_y
      set inside 0
      foreach box [$region getBoundaries] {
        if {$inst_x >= [$box xMin] && $inst_x < [$box xMax] && $inst_y >= [$box yMin] && $inst_y < [$box yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        set x 0
        set y 0
        foreach member $members {
          lassign [$member getLocation] member_x member_y
          incr x $member_x
          incr y $member_y
        }
        $inst setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      }
      incr joined
      set changed 1
    }
  }
  utl::report "cells joined to placement regions: $joined"
}
