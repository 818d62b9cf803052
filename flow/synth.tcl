yosys -import

set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set reports $results/reports
file mkdir $reports
source flow/platform.tcl
source flow/settings/$level.tcl
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  dict set parameters LANES $::env(LANES)
}

# libraries as black boxes
set liberty_files [concat [corner_libraries SS] $memory_libraries]
foreach lib $liberty_files {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# the behavioural clock gate and lockup latch give way to the kit's cells
set sources {}
foreach file $::env(FLOW_RTL) {
  if {[file tail $file] in {opu_clock_gate.sv opu_lockup_latch.sv}} {
    set file flow/[file tail $file]
  }
  lappend sources $file
}

set slang_arguments [list -D SYNTHESIS --top $top --threads 4 --ignore-assertions]
dict for {name value} $parameters {
  lappend slang_arguments -G $name=$value
}
foreach name [concat $memory_masters $blackbox_modules] {
  lappend slang_arguments --blackboxed-module $name
}
read_slang {*}$slang_arguments {*}$sources
setattr -unset init

hierarchy -check -top $top

# a register that drives a wire marked keep is one of several copies placed apart, so none may be merged
yosys proc
setattr -set keep 1 a:keep %ci1 t:\$*dff* %i

tee -o $reports/1_synth_hierarchy.txt stat -top $top

# coarse and fine synthesis, leaving the mapping to ABC
set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -flatten -noabc -extra-map $kogge_stone
renames -wire
opt -purge

# hardened partitions stand as plain cells, as the abstract has no parameters
foreach name $blackbox_modules {
  set dump_file $results/$name.il
  dump -o $dump_file t:$name
  set channel [open $dump_file]
  set cells [read $channel]
  close $channel
  foreach {line parameter} [regexp -all -inline -line {^ *parameter (?:signed )?(?:real )?\\(\S+)} $cells] {
    setparam -unset $parameter t:$name
  }
}

# flops to DFFHQN, whose scan twin is SDFH
set flop_dont_use {}
foreach cell $synthesis_dont_use {
  lappend flop_dont_use -dont_use $cell
}
dfflibmap -liberty [flop_library SS] {*}$flop_dont_use
opt
setundef -zero

# delay-driven mapping over all three flavours, no adder map
set constraint_file $results/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$primary_tag"
puts $channel "set_load 3.898"
close $channel
set abc_arguments [list -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $clock_period -constr $constraint_file]
foreach lib [corner_libraries SS] {
  lappend abc_arguments -liberty $lib
}
foreach cell $synthesis_dont_use {
  lappend abc_arguments -dont_use $cell
}
abc {*}$abc_arguments

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

tee -o $reports/1_synth_check.txt check
set stat_arguments {}
foreach lib $liberty_files {
  lappend stat_arguments -liberty $lib
}
tee -o $reports/1_synth_stat.txt stat {*}$stat_arguments
check -assert -mapped

write_verilog -noexpr -nohex -nodec $results/1_synth.v

set channel [open $reports/1_synth_stat.txt]
set statistics [read $channel]
close $channel
regexp {(\d+) +\S+ cells\n} $statistics -> cell_count
regexp {Chip area for module '[^']*': ([0-9.]+)} $statistics -> chip_area
regexp {of which used for sequential elements: ([0-9.]+)} $statistics -> sequential_area
log [format "1_synth: %d cells (macros included), %.0f um2 (%.0f um2 sequential), LANES %s" \
  $cell_count $chip_area $sequential_area [expr {[dict exists $parameters LANES] ? [dict get $parameters LANES] : "-"}]]
