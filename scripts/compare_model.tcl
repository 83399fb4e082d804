# ----------------------------------------------------------------------
# compare_model.tcl
# Timing model against the routed block at the ports
# ----------------------------------------------------------------------

# One session times one side at one corner and writes its port figures.
# The table step then compares the two sides in plain Tcl.

set step   $::env(COMPARE_STEP)
set out    $::env(COMPARE_DIR)
set views  $::env(VIEW_DIR)
set design mau_cluster
file mkdir $out

# A figure agrees when the two sides differ by at most this many ps.
set tolerance 5.0

set periods {clk_core 909 clk_cfg 5000}

# Port groups: name, direction, clock and ports
set groups {
    west    in  clk_core {w_*}
    reset   in  clk_core {rst_core_n}
    east    out clk_core {e_*}
    cfg_in  in  clk_cfg  {cfg_req cfg_we cfg_addr* cfg_wdata*}
    cfg_rst in  clk_cfg  {rst_cfg_n}
    cfg_out out clk_cfg  {cfg_ack cfg_rdata*}
}

# ----------------------------------------------------------------------
# Table of both sides
# ----------------------------------------------------------------------

proc read_figures {path} {
    set figures {}
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] == 4} {
            lassign $line group port kind value
            dict set figures $group $kind $port $value
        }
    }
    close $handle
    return $figures
}

if {$step eq "table"} {
    set rows {
        west    setup  "w_* setup"
        west    hold   "w_* hold"
        reset   setup  "rst_core_n setup"
        east    late   "e_* clock to output, late"
        east    early  "e_* clock to output, early"
        cfg_in  setup  "cfg_* input setup"
        cfg_in  hold   "cfg_* input hold"
        cfg_rst setup  "rst_cfg_n setup"
        cfg_out late   "cfg_* output, late"
        cfg_out early  "cfg_* output, early"
        latency_core max   "clk_core insertion, latest"
        latency_core min   "clk_core insertion, earliest"
        latency_cfg  max   "clk_cfg insertion, latest"
        latency_cfg  min   "clk_cfg insertion, earliest"
    }
    set table $out/model_vs_flat.txt
    set handle [open $table w]
    set header [format "%-30s %-6s %9s %9s %9s %8s  %s" Figure Corner Model Flat "Max diff" Ports Verdict]
    puts $handle $header
    puts $header
    set differing 0
    foreach corner $::env(COMPARE_CORNERS) {
        set model [read_figures $out/model_$corner.txt]
        set flat  [read_figures $out/flat_$corner.txt]
        foreach {group kind label} $rows {
            if {![dict exists $flat $group $kind]} continue
            set flat_ports [dict get $flat $group $kind]
            set model_ports [expr {[dict exists $model $group $kind] ? [dict get $model $group $kind] : {}}]
            set worst_flat ""
            set worst_model ""
            set difference 0.0
            set missing 0
            set over 0
            dict for {port value} $flat_ports {
                set worst_flat [expr {$worst_flat eq "" ? $value : max($worst_flat, $value)}]
                if {![dict exists $model_ports $port]} {
                    incr missing
                    continue
                }
                set modelled [dict get $model_ports $port]
                set worst_model [expr {$worst_model eq "" ? $modelled : max($worst_model, $modelled)}]
                set difference [expr {max($difference, abs($modelled - $value))}]
                if {abs($modelled - $value) > $tolerance} {
                    incr over
                }
            }
            set count [dict size $flat_ports]
            if {$missing == $count} {
                set verdict "not modelled"
                set worst_model "-"
                set difference "-"
                incr differing
            } elseif {$over || $missing} {
                set verdict "differs: $over over $tolerance ps, $missing not modelled"
                incr differing
            } else {
                set verdict "agrees"
            }
            foreach name {worst_model worst_flat difference} {
                if {[string is double -strict [set $name]]} {
                    set $name [format %.1f [set $name]]
                }
            }
            set line [format "%-30s %-6s %9s %9s %9s %8d  %s" $label $corner $worst_model $worst_flat \
                $difference $count $verdict]
            puts $handle $line
            puts $line
        }
    }
    close $handle
    if {$differing} {
        puts "MODEL COMPARE FAIL: $differing rows beyond $tolerance ps or not modelled, table $table"
        exit 1
    }
    puts "MODEL COMPARE PASS: every row within $tolerance ps, table $table"
    exit
}

# ----------------------------------------------------------------------
# Design of one side
# ----------------------------------------------------------------------

set corner $::env(COMPARE_CORNER)
set library_lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}

read_lef $::env(TECH_LEF)
if {$step eq "flat"} {
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    foreach library [concat $::env([dict get $library_lists $corner]) $::env(ADDITIONAL_LIBS)] {
        read_liberty $library
    }
    read_verilog $views/$design.v
    link_design $design
    read_spef $views/${design}_$corner.spef
} elseif {$step eq "model"} {
    read_lef $views/$design.lef
    read_liberty $views/${design}_$corner.lib

    # The stage sees the block as one instance whose pins are wired
    # straight to ports of the same names.
    set widths {}
    foreach port [get_lib_pins ${design}_$corner/$design/*] {
        if {[$port is_bus] || [$port is_pwr_gnd]} continue
        set name [get_full_name $port]
        set base $name
        set bit -1
        regexp {^(.*)\[(\d+)\]$} $name -> base bit
        dict set widths $base [expr {[dict exists $widths $base] ? max([dict get $widths $base], $bit) : $bit}]
        dict set directions $base [get_property $port direction]
    }
    set wrapper $out/stage_$corner.v
    set handle [open $wrapper w]
    puts $handle "module ${design}_stage ([join [dict keys $widths] {, }]);"
    dict for {base top} $widths {
        set range [expr {$top < 0 ? "" : "\[$top:0\] "}]
        puts $handle "  [dict get $directions $base] $range$base;"
    }
    set connections {}
    foreach base [dict keys $widths] {
        lappend connections ".$base\($base\)"
    }
    puts $handle "  $design u_block ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design ${design}_stage
} else {
    error "compare_model: unknown step $step (flat, model or table)"
}

# ----------------------------------------------------------------------
# Constraints of the comparison
# ----------------------------------------------------------------------

# Both sides get the same plain constraints: ports at the clock edge, no
# driver, no derate and no uncertainty, because the model is written
# without derates and its checks carry no uncertainty.
create_clock -name clk_core -period [dict get $periods clk_core] [get_ports clk_core]
create_clock -name clk_cfg  -period [dict get $periods clk_cfg]  [get_ports clk_cfg]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk_core -group clk_cfg
set_case_analysis 0 [get_ports scan_en]
foreach {group direction clock ports} $groups {
    if {$direction eq "in"} {
        set_input_delay 0 -clock $clock [get_ports $ports]
    } else {
        set_output_delay 0 -clock $clock [get_ports $ports]
        set_load 5 [get_ports $ports]
    }
}

# ----------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------

# With the ports at the clock edge, an input's setup requirement is the
# period less its setup slack and its hold requirement the negated hold
# slack. An output's late arrival is the period less its setup slack and
# its early arrival its hold slack.
set figures $out/${step}_$corner.txt
set handle [open $figures w]
foreach {group direction clock ports} $groups {
    set period [dict get $periods $clock]
    foreach port [get_ports $ports] {
        set name [get_full_name $port]
        set late  [get_property $port slack_max]
        set early [get_property $port slack_min]
        if {$direction eq "in"} {
            set figure_list [list setup [expr {$period - $late}] hold [expr {-$early}]]
        } else {
            set figure_list [list late [expr {$period - $late}] early $early]
        }
        foreach {kind value} $figure_list {
            if {[string is double -strict $value] && abs($value) < 1e6} {
                puts $handle [list $group $name $kind [format %.2f $value]]
            }
        }
    }
}

# Clock insertion, rising edge. On the model side it is what the model
# carries as its internal clock latency.
foreach {clock group} {clk_core latency_core clk_cfg latency_cfg} {
    tee -quiet -variable latency_report [list report_clock_latency -clocks $clock -include_internal_latency]
    if {![regexp -line {^\s*([-\d.]+)\s+([-\d.]+) latency$} $latency_report -> earliest latest]} {
        error "compare_model: no latency of $clock in\n$latency_report"
    }
    puts $handle [list $group $clock min $earliest]
    puts $handle [list $group $clock max $latest]
}
close $handle
puts "MODEL COMPARE: $step at $corner written to $figures"
