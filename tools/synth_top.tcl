# ============================================================================
# synth_top.tcl   Top synthesis with partitions and SRAMs as macros
# ============================================================================
# Words: top NAME out FOLDER sdc {FILES} rtl {FILES} macros {LIBERTY FILES}
#        [include {FOLDERS}]

array set run {include {} macros {}}
array set run $argv
source flow/common/kit.tcl

set_thread_count 6

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# The macros come last, because the first library sets the time unit.
read_liberty -dont_use $kit_dont_use {*}[kit_liberty SS]
read_liberty {*}$run(macros)
read_lef $kit_tech_lef {*}$kit_cell_lefs

# The RTL places its clock gates as ICGx1 through the clock_gate wrapper.
# That one cell is freed, so that the netlist holds no barred cell, and the
# rest of ICG* stays barred, so that no gate is sized or inferred.
unset_dont_use ICGx1_ASAP7_75t_R

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------------------
# Sources and constraints
# ---------------------------------------------------------------------------
set include_options {}
foreach folder $run(include) { lappend include_options -include $folder }
read_rtl -top $run(top) {*}$include_options {*}$run(rtl)
foreach sdc $run(sdc) {
    read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc] $sdc
}

# Every placed clock gate stays, also one whose enable proves constant.
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *.u_cell]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }
puts "clock gates: [llength $clock_gates] kept"

# ---------------------------------------------------------------------------
# Build and reports
# ---------------------------------------------------------------------------
file delete -force $run(out)/stages
synthesize -stages $run(out)/stages
report_results
report_results > $run(out)/synth_results.txt
report_cell_usage -flat > $run(out)/synth_cells.txt
report_checks -path_count 20 > $run(out)/synth_paths.txt
write_netlist $run(out)/synth.v
