set level $::env(LEVEL)
source [file join [file dirname [info script]] settings $level.tcl]

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# libraries, one set a corner where the stage is given several
if {[info exists ::env(LIB_FILES_TT)]} {
  define_corners {*}$corners
  foreach corner $corners {
    if {$corner eq "SS"} {
      set libs [concat $::env(LIB_FILES) [env_list ADDITIONAL_LIBS]]
    } else {
      set libs [concat $::env(LIB_FILES_$corner) [env_list ADDITIONAL_LIBS_$corner]]
    }
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $::env(LIB_FILES) [env_list ADDITIONAL_LIBS]] {
    read_liberty $lib
  }
}

# design
if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) [env_list ADDITIONAL_LEFS]] {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $level
}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set microns [$tech getDbUnitsPerMicron]

proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($::microns * $::microns)}]
  }
  return $area
}

proc guided_cells {patterns} {
  set members [dict create]
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
        dict set members $inst 1
        break
      }
    }
  }
  if {[dict size $members] == 0} {
    puts "guide: no cells match $patterns"
    exit 1
  }

  # the netlist is flat, so unnamed logic joins when every load of its output is already a member
  set logic {}
  foreach inst [$::block getInsts] {
    if {[dict exists $members $inst] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set clocked 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {!$clocked} {
      lappend logic $inst
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst $logic {
      if {[dict exists $members $inst]} {
        continue
      }
      set loads 0
      set inside 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {[llength [[$iterm getNet] getBTerms]] > 0} {
          set inside 0
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            incr loads
            if {![dict exists $members [$load getInst]]} {
              set inside 0
            }
          }
        }
      }
      if {$loads > 0 && $inside} {
        dict set members $inst 1
        set grown 1
      }
    }
  }
  return [dict keys $members]
}

# supplies of cells that the stage added or swapped, once the grid exists
proc save_stage {} {
  if {[llength [[ord::get_db_block] getGlobalConnects]] > 0} {
    global_connect
  }
  write_db $::env(OUT_DB)
  if {[info exists ::env(OUT_DEF)]} {
    write_def $::env(OUT_DEF)
  }
}

# worst setup and hold slack by corner, in ps
proc report_corners {stage} {
  foreach corner $::corners {
    set line "$stage: $corner"
    foreach {check min_max} {setup max hold min} {
      set slack ""
      foreach path [find_timing_paths -corner $corner -path_delay $min_max -group_path_count 1] {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
          set slack $value
        }
      }
      append line [format "  %s %.1f ps" $check $slack]
    }
    puts $line
  }
  puts [format "%s: tns setup %.1f ps  hold %.1f ps" $stage [sta::total_negative_slack_cmd max] \
    [sta::total_negative_slack_cmd min]]
}
