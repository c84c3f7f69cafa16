# Liberty model and min library of the block at one corner and in one mode, and the flat figures they are read back against
# Usage: VIEWS_DB=... VIEWS_SPEF=... VIEWS_LIBS="..." VIEWS_CORNER=SS VIEWS_SDC=... VIEWS_MODE=func
#        VIEWS_OUT=... VIEWS_WORK=... openroad -exit -no_splash flow/views/timing_model.tcl

proc fail {reason} {
  puts "VIEWS FAIL timing model: $reason"
  exit 1
}

foreach name {VIEWS_DB VIEWS_SPEF VIEWS_LIBS VIEWS_CORNER VIEWS_SDC VIEWS_MODE VIEWS_OUT VIEWS_WORK} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(VIEWS_DB) $::env(VIEWS_SPEF) $::env(VIEWS_SDC) $::env(VIEWS_LIBS)] {
  if {![file isfile $path]} {
    fail "'$path' names no file"
  }
}
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set stem tsu_${mode}_[string tolower $corner]
set work $::env(VIEWS_WORK)
source [file join [file dirname [info script]] timing.tcl]

# One corner only
# With a second corner loaded, write_timing_model gives the fast model the
# slow corner's clock-to-output delays.
suppress_message STA 1212
foreach path $::env(VIEWS_LIBS) {
  read_liberty $path
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# Constraints without the boundary's driver and load
# The SDC drives every input, the clocks included, with BUFx4 and loads
# every output with 5 fF. The model must describe the block alone, and
# OpenSTA has no command that removes a driving cell, so set_driving_cell
# does nothing while the SDC is read. write_timing_model sets the output
# loads aside itself, and set_load 0 keeps the flat figures alike.
set ::clock_tree_built 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_load 0 [all_outputs]

# Every register must see its clock, or the model silently loses its arcs
lassign [unclocked_registers] count names
if {$count} {
  fail "$count register clock pins get no clock arrival in $mode at $corner, for example [join $names {, }]"
}

# No driver delay at the pins
set probe [lindex [get_ports {fac_valid}] 0]
report_checks -from $probe -path_delay max -fields {slew cap} -digits 2
report_checks -to [get_ports {bus_out_valid}] -path_delay max -format full_clock -fields {slew cap} -digits 2

# Model
# OpenSTA sets the port delays, output loads and derates aside while it
# writes the model, so the arcs are nominal at this corner.
write_timing_model -library_name $stem -cell_name tsu $::env(VIEWS_OUT)/$stem.lib

# Supply pins as pg_pins
# OpenSTA writes the supply ports as plain inputs. They become pg_pins with a
# voltage map at the library's nominal voltage, as in the cell libraries.
set source [open $::env(VIEWS_OUT)/$stem.lib]
set text [read $source]
close $source
if {![regexp {nom_voltage\s*:\s*([\d.]+);} $text -> voltage]} {
  fail "the model has no nominal voltage"
}
set maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pin "pg_pin(\"$name\") {\n      voltage_name : \"$name\";\n      pg_type : primary_[string tolower $type];\n    }"
  if {![regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text $pin text]} {
    fail "the model has no pin $name"
  }
  append maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);\n"
}
regsub {(nom_voltage\s*:\s*[\d.]+;\n)} $text "\\1$maps" text
set model [open $::env(VIEWS_OUT)/$stem.lib w]
puts -nonewline $model $text
close $model
puts "model written to $::env(VIEWS_OUT)/$stem.lib"

# Pass-through from stage 1 to stage 2, inside the block
proc stage_paths {label} {
  set first [get_cells {pass_through.first_*}]
  set second [get_cells {pass_through.bus_out_* pass_through.crd_out*}]
  foreach side {max min} {
    set worst ""
    foreach end [find_timing_paths -from $first -to $second -path_delay $side -group_path_count 1 -sort_by_slack] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      }
    }
    if {$worst eq ""} {
      fail "no pass-through path from stage 1 to stage 2"
    }
    lassign $worst slack start finish
    puts [format "STAGE %s %s %s %s %.2f %s %s" $label $::mode $::corner $side $slack $start $finish]
  }
}

# Flat figures, with the SDC's derates and then nominal like the model
set flat [open $work/flat_${mode}_[string tolower $corner].txt w]
foreach line [boundary_paths flat_ocv] {
  puts $flat $line
}
stage_paths flat_ocv
unset_timing_derate
foreach line [boundary_paths flat] {
  puts $flat $line
}
stage_paths flat
foreach line [port_slacks flat] {
  puts $flat $line
}
close $flat

# Min library
# write_timing_model builds every clock-to-output table from the latest path
# to the output, so a min analysis on the model alone sees the block's outputs
# too late. The min library moves each of those tables earlier by the gap
# between the latest and the earliest nominal arrival from that clock edge,
# both read from the paths at the output that write_timing_model reads.
set clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict lappend clock_pins [get_name $clock] [get_full_name $source]
  }
}
set gaps {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set arrivals {}
  foreach rf {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]
            || ![dict exists $clock_pins $clock]} {
          continue
        }
        set key [list $clock [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}] $rf $side]
        set time [sta::time_sta_ui [$path arrival]]
        dict set arrivals $key [expr {[dict exists $arrivals $key] ? [tcl::mathfunc::$side $time [dict get $arrivals $key]] : $time}]
      }
      $paths finish
    }
  }
  dict for {key latest} $arrivals {
    lassign $key clock type rf side
    if {$side ne "max"} {
      continue
    }
    if {![dict exists $arrivals [list $clock $type $rf min]]} {
      fail "$name has a latest $rf arrival from $clock but no earliest"
    }
    set earliest [dict get $arrivals [list $clock $type $rf min]]
    if {$earliest > $latest + 1e-3} {
      fail "$name has its earliest $rf arrival from $clock after its latest ($earliest, $latest ps)"
    }
    foreach pin [dict get $clock_pins $clock] {
      dict set gaps [list $name $pin $type cell_$rf] [expr {$latest - $earliest}]
    }
  }
}

# Clock-to-output tables moved earlier
set moved {}
set lines {}
set pin ""
set related ""
set type ""
set group ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\([\w ]*\)\s*\{} $line -> group]} {
  } elseif {[regexp {^(\s*)values\((.*)$} $line -> indent values]
            && $group in {cell_rise cell_fall} && $type in {rising_edge falling_edge}} {
    set key [list $pin $related $type $group]
    if {![regexp {^"([-\d.eE, ]+)"\);$} $values -> numbers]} {
      fail "unparsed table in the model at $key: [string trim $line]"
    }
    if {![dict exists $gaps $key]} {
      fail "the model has a $group table at $key that no path to the output matches"
    }
    set gap [dict get $gaps $key]
    set numbers [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] - $gap}]}]
    set line "${indent}values(\"[join $numbers ,]\");"
    dict set moved $key $gap
  }
  lappend lines $line
}
dict for {key gap} $gaps {
  if {![dict exists $moved $key]} {
    fail "the model has no $key table for the paths that reach the output"
  }
}
if {![dict size $moved]} {
  fail "the model has no clock-to-output table"
}
set text [join $lines "\n"]
if {![regsub {^library \(\s*"?([\w]+)"?\s*\)} $text "library (${stem}_min)" text]} {
  fail "the model has no library line"
}
set model [open $::env(VIEWS_OUT)/${stem}_min.lib w]
puts -nonewline $model $text
close $model
set widest [lindex [lsort -real -stride 2 -index 1 -decreasing $moved] 0]
puts [format "MINIMUM %s %s: %d clock-to-output tables moved earlier by %.2f to %.2f ps (most on %s %s), in %s_min.lib" \
  $mode $corner [dict size $moved] [tcl::mathfunc::min {*}[dict values $moved]] [dict get $moved $widest] \
  [lindex $widest 0] [lindex $widest 3] $stem]

# Boundary paths that meet an SRAM, whose view is typical only
set sram_cells [get_cells -quiet * -filter "ref_name =~ fakeram*"]
set sram_inputs [get_pins -quiet -of_objects $sram_cells -filter "direction == input"]
set into [llength [find_timing_paths -from [all_inputs -no_clocks] -to $sram_inputs -path_delay min_max -group_path_count 1000]]
set from [llength [find_timing_paths -from $sram_cells -to [all_outputs] -path_delay min_max -group_path_count 1000]]
puts "SRAM $mode $corner: [llength $sram_cells] SRAMs, $into paths from inputs to their pins, $from from them to outputs"

# Clock insertion from each clock pin, nominal
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set flops {}
  set srams {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend srams $arrival
    } else {
      lappend flops $arrival
    }
  }
  set all [concat $flops $srams]
  puts [format "INSERTION %s %s %s: %d sinks, min %.1f, max %.1f, flop mean %.1f, budget reference %.1f ps (%d SRAM clock pins, %.1f to %.1f)" \
    $mode $corner $clock [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
    [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}] [mean_clock_arrival $clock] [llength $srams] \
    [expr {[llength $srams] ? [tcl::mathfunc::min {*}$srams] : 0}] [expr {[llength $srams] ? [tcl::mathfunc::max {*}$srams] : 0}]]
}

# Context for reading the model back
# The model has no registers to reference, so each port budget is moved from
# its reference register onto the clock edge at the pin, by that register's
# nominal clock arrival. Exceptions, drivers, loads and derates are left out.
set written $work/written_${mode}_[string tolower $corner].sdc
write_sdc -no_timestamp $written
set source [open $written]
set text [string map {"\\\n" " "} [read $source]]
close $source
set context [open $work/context_${mode}_[string tolower $corner].sdc w]
set moved 0
foreach line [split $text "\n"] {
  regexp {^(\S*)} $line -> name
  if {$name in {create_clock set_clock_uncertainty set_case_analysis}} {
    puts $context $line
  } elseif {$name in {set_input_delay set_output_delay}} {
    if {[regexp {^(\S+) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line -> name value options pin ports]} {
      set side [expr {[string match "*-min*" $options] ? "min" : "max"}]
      set arrival [get_property [get_pins $pin] arrival_${side}_rise]
      set value [expr {$name eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
      puts $context [format "%s %.4f %s %s" $name $value $options $ports]
      incr moved
    } else {
      puts $context $line
    }
  }
}
close $context
puts "context for the read-back: $moved port delays moved onto the clock pins"

puts "VIEWS DONE timing model $mode $corner"
