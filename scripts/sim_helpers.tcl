# Netlist simulation helpers

# Write the kit's cell models for every threshold into one run-time file
# The kit ships RVT models only, so each module is copied under the LVT and SLVT names. Flops and
# latches get 10 ps from clock to output, because a zero-delay clock tree would otherwise let a flop
# that is clocked a few delta cycles late capture the new value of its neighbour.
proc write_cell_models {out_dir} {
  set kit_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
  set sources [glob -nocomplain $kit_dir/asap7sc7p5t_*_RVT_*.v]
  lappend sources $kit_dir/empty.v
  if {[llength $sources] < 6} {
    error "cell models: the kit's models are missing in $kit_dir"
  }
  file mkdir $out_dir
  set path $out_dir/cells.v
  set out [open $path w]
  puts $out "`timescale 1ns/10ps"
  set primitives {}
  set modules 0
  foreach source [lsort $sources] {
    set in [open $source]
    set block {}
    set kind {}
    while {[gets $in line] >= 0} {
      if {$kind eq {}} {
        if {[regexp {^(primitive|module) +(\w+)} $line -> kind name]} {
          set block [list $line]
        }
        continue
      }
      regsub {buf \((QN?), (int_fwire_IQN?)\);} $line {buf #(0.01) (\1, \2);} line
      lappend block $line
      if {![regexp "^end$kind" $line]} {
        continue
      }
      set text [join $block \n]
      if {$kind eq "primitive" && ![dict exists $primitives $name]} {
        dict set primitives $name 1
        puts $out $text
      } elseif {$kind eq "module"} {
        foreach vt {R L SL} {
          puts $out [string map [list _ASAP7_75t_R _ASAP7_75t_$vt] $text]
          incr modules
        }
      }
      set kind {}
    }
    close $in
  }
  close $out
  puts "cell models: $modules modules and [dict size $primitives] primitives in $path"
  return $path
}

# Run the simulator on a file list and echo its output
# The command comes from an environment variable that the make include sets. The run passes only if
# the simulator exits with 0 and the bench printed its pass line.
proc run_simulation {command_variable file_list log_path pass_line} {
  if {![info exists ::env($command_variable)] || $::env($command_variable) eq ""} {
    puts "$command_variable is not set, so the simulator cannot be called; run the check through make"
    exit 1
  }
  set command [concat $::env($command_variable) [list $file_list]]
  set log [open $log_path w]
  set pipe [open "|$command 2>@1" r]
  set passed 0
  while {[gets $pipe line] >= 0} {
    puts $line
    puts $log $line
    if {$line eq $pass_line} {
      set passed 1
    }
  }
  set status 0
  if {[catch {close $pipe} message options]} {
    set status 1
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
      set status [lindex $code 2]
    }
  }
  close $log
  return [expr {$passed && $status == 0}]
}

proc require_file {path what} {
  if {![file exists $path]} {
    puts "$what: $path is missing"
    exit 1
  }
}
