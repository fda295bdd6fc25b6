set check check_cells
source [file join [file dirname [info script]] load_netlists.tcl]

set slvt_share_limit [env_value SLVT_SHARE_LIMIT 0.32]
set hold_area_limit [env_value HOLD_AREA_LIMIT 0.07]
set hold_buffer_pattern [env_value HOLD_BUFFER_PATTERN hold*]
set slvt_suffix _ASAP7_75t_SL
set physical_cells {TAPCELL* FILLER* DECAP*}
set macro_cells {fakeram* fakeregfile* usw_port}

# sources of hold repair, first match wins: class, property of the worst hold path through the
# buffer, patterns
set hold_sources {
  {"scan shift"         end_pin     */SI}
  {"scan shift"         start_pin   scan_in*}
  {"SRAM launch"        start_cell  *_ASAP7_75t_SRAM}
  {"SRAM launch"        end_cell    fake*}
  {"RMMI inputs"        start_pin   *rmmi_rx_*}
  {"RMMI outputs"       end_pin     *rmmi_tx_*}
  {"reset"              start_pin   *rst_n}
  {"reset"              start_pin   *reset*}
  {"cfg_clk transfer"   start_clock cfg_clk}
  {"partition inputs"   start_pin   {gr_* xo_* cfg_*}}
  {"partition outputs"  end_pin     {bw_* rq_* cr_* st_*}}
  {"into partitions"    end_pin     u_port*}
  {"out of partitions"  start_pin   u_port*}
}

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the level's own standard cells; the partitions count at their own level
set cell_count 0
set cell_area 0.0
set slvt_count 0
set hold_buffers {}
set hold_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[matches $macro_cells $master] || [matches $physical_cells $master]} {
    continue
  }
  set area [get_property [get_lib_cells */$master] area]
  if {![string is double -strict $area]} {
    fail "no area for $master"
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match *$slvt_suffix $master]} {
    incr slvt_count
  }
  if {[string match $hold_buffer_pattern [get_full_name $cell]]} {
    lappend hold_buffers $cell
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cell_count == 0} {
  fail "no standard cells in $::env(NETLIST)"
  finish
}

# the source of each hold buffer, from the worst hold path through it
set by_source {}
foreach rule $hold_sources {
  dict set by_source [lindex $rule 0] {0 0.0}
}
dict set by_source other {0 0.0}
dict set by_source "no hold path" {0 0.0}
foreach cell $hold_buffers {
  set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
  set path [lindex [find_timing_paths -through $output -path_delay min -group_path_count 1] 0]
  set class "no hold path"
  if {$path ne ""} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_clock [get_property $path startpoint_clock]
    set facts [dict create start_pin [get_full_name $start] end_pin [get_full_name $end] \
      start_cell [expr {[get_property $start is_port] ? "" : [get_property [get_property $start instance] ref_name]}] \
      end_cell [expr {[get_property $end is_port] ? "" : [get_property [get_property $end instance] ref_name]}] \
      start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]]
    set class other
    foreach rule $hold_sources {
      lassign $rule rule_class kind pattern
      if {[matches $pattern [dict get $facts $kind]]} {
        set class $rule_class
        break
      }
    }
  }
  lassign [dict get $by_source $class] count area
  dict set by_source $class [list [incr count] [expr {$area + [get_property [get_lib_cells */[get_property $cell ref_name]] area]}]]
}

set slvt_share [expr {double($slvt_count) / $cell_count}]
set hold_share [expr {$hold_area / $cell_area}]
puts ""
puts [format "%-34s %12s %12s" figure value limit]
puts [format "%-34s %12d" "standard cells" $cell_count]
puts [format "%-34s %12.1f" "standard-cell area (um2)" $cell_area]
puts [format "%-34s %12d" "SLVT cells" $slvt_count]
puts [format "%-34s %11.1f%% %11.1f%%" "SLVT share by count" [expr {100 * $slvt_share}] [expr {100 * $slvt_share_limit}]]
puts [format "%-34s %12d" "hold buffers ($hold_buffer_pattern)" [llength $hold_buffers]]
puts [format "%-34s %12.1f" "hold-buffer area (um2)" $hold_area]
puts [format "%-34s %11.2f%% %11.1f%%" "hold-buffer share of area" [expr {100 * $hold_share}] [expr {100 * $hold_area_limit}]]
puts ""
puts [format "%-20s %8s %12s %10s" "hold source" buffers "area (um2)" "of cells"]
dict for {class figures} $by_source {
  lassign $figures count area
  puts [format "%-20s %8d %12.1f %9.2f%%" $class $count $area [expr {100 * $area / $cell_area}]]
}
puts "physical cells ($physical_cells), macros and partitions are not counted"
puts ""

if {$slvt_share > $slvt_share_limit} {
  fail [format "SLVT share %.1f%% over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_share_limit}]]
}
if {$hold_share >= $hold_area_limit} {
  fail [format "hold buffers take %.2f%% of the standard-cell area, the budget is under %.0f%%" \
    [expr {100 * $hold_share}] [expr {100 * $hold_area_limit}]]
}
if {[llength $hold_buffers] == 0} {
  puts "note: no cell is named $hold_buffer_pattern, so no hold repair has run on this netlist"
}

finish
