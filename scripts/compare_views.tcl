# Hand-off timing views against the block's own STA at the views' corner.
#
# COMPARE_CORNER=slow|fast COMPARE_LIBS="LIBERTY ..." COMPARE_ODB=6_final.odb
# COMPARE_SPEF=SPEF COMPARE_SDC=constraints/teaberry_func.sdc
# COMPARE_VIEWS="LABEL LIBERTY ..." openroad -no_init -exit scripts/compare_views.tcl
#
# Every figure is in ps. The clock-to-output of res_tvalid is the view's rising
# clk arc at the port's set_load (the larger of rise and fall for max, the
# smaller for min) against the block's arrival at the port. The input setup
# (slow) or hold (fast) of act_* and wgt_* is the view's largest constraint on
# a clk edge over the group's pins against the block's largest over every check
# reached from the group's inputs, in write_timing_model's terms: data delay
# from the port's external arrival, less (setup) or plus (hold) the capture
# clock latency, plus the library check.
#
# The block's clock is counted from its arrival at the loads of the clk port,
# so that the port's driving cell, which a top replaces with its own, is in no
# block figure (the port's wire goes with it). The block's figures are given
# with the constraints' derates unset, as write_timing_model writes arcs, and
# with them.

proc fail {message} {
    puts "compare_views: $message"
    puts "compare_views: FAIL"
    exit 1
}

# under the flow's run target the corner's Liberty list is at hand
if {![info exists ::env(COMPARE_LIBS)] && [info exists ::env(COMPARE_CORNER)]
    && [info exists ::env([string toupper $::env(COMPARE_CORNER)]_LIB_FILES)]} {
    set ::env(COMPARE_LIBS) $::env([string toupper $::env(COMPARE_CORNER)]_LIB_FILES)
}
foreach name {COMPARE_CORNER COMPARE_LIBS COMPARE_ODB COMPARE_SPEF COMPARE_SDC COMPARE_VIEWS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(COMPARE_CORNER)
if {$corner ni {slow fast}} {
    fail "COMPARE_CORNER must be slow or fast, not $corner"
}
if {[llength $::env(COMPARE_VIEWS)] % 2} {
    fail "COMPARE_VIEWS must pair each label with a Liberty file"
}
foreach path [concat $::env(COMPARE_LIBS) $::env(COMPARE_ODB) $::env(COMPARE_SPEF) $::env(COMPARE_SDC) \
                  [dict values $::env(COMPARE_VIEWS)]] {
    if {![file readable $path]} {
        fail "can't read $path"
    }
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# view Liberty: {units {key value} arcs {pin {timing ...}}}, where each timing
# is a dict of its attributes and its tables {name {index_1 values}}
proc read_view {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set units {}
    set arcs {}
    set stack {}
    foreach line $lines {
        set line [string trim $line]
        if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> group argument]} {
            set parent [lindex $stack end]
            lappend stack $group
            if {$group eq "pin"} {
                set pin [string trim $argument \"]
            } elseif {$group eq "timing"} {
                set timing [dict create tables {}]
            } elseif {$parent eq "timing"} {
                set table $group
                dict set timing tables $table {}
            }
        } elseif {$line eq "\}"} {
            if {[lindex $stack end] eq "timing"} {
                dict lappend arcs $pin $timing
            }
            set stack [lrange $stack 0 end-1]
        } elseif {[regexp {^(index_1|values)\s*\(\s*"([^"]*)"\s*\)\s*;$} $line -> key numbers]} {
            if {[lindex $stack end-1] eq "timing"} {
                dict set timing tables $table $key [lmap number [split $numbers ,] { string trim $number }]
            }
        } elseif {[regexp {^capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)} $line -> scale unit]} {
            dict set units capacitive_load_unit "$scale$unit"
        } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> key value]} {
            if {[lindex $stack end] eq "timing"} {
                dict set timing $key $value
            } elseif {[llength $stack] == 1} {
                dict set units $key $value
            }
        }
    }
    if {[dict size $arcs] == 0} {
        fail "$path: no timing arcs"
    }
    foreach {key expected} {time_unit 1ps capacitive_load_unit 1fF} {
        if {![dict exists $units $key] || [dict get $units $key] ne $expected} {
            fail "$path: $key is not $expected"
        }
    }
    return $arcs
}

# linear in the first index, as the timer reads a one-axis table
proc lookup {table x} {
    set values [dict get $table values]
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set index [dict get $table index_1]
    set last [expr {[llength $index] - 2}]
    for {set at 0} {$at < $last && $x > [lindex $index $at+1]} {incr at} {}
    lassign [lrange $index $at $at+1] x0 x1
    lassign [lrange $values $at $at+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc attribute {timing key} {
    return [expr {[dict exists $timing $key] ? [dict get $timing $key] : ""}]
}

proc view_clock_to_output {arcs port load side} {
    foreach timing [expr {[dict exists $arcs $port] ? [dict get $arcs $port] : {}}] {
        if {[attribute $timing related_pin] ne "clk" || [attribute $timing timing_type] ne "rising_edge"} continue
        set delays {}
        foreach name {cell_rise cell_fall} {
            if {![dict exists $timing tables $name values]} {
                return ""
            }
            lappend delays [lookup [dict get $timing tables $name] $load]
        }
        return [tcl::mathfunc::$side {*}$delays]
    }
    return ""
}

# {value pin}
proc view_input_check {arcs pattern type} {
    set worst {}
    dict for {pin timings} $arcs {
        if {![string match $pattern $pin]} continue
        foreach timing $timings {
            if {[attribute $timing related_pin] ne "clk" || [attribute $timing timing_type] ne $type} continue
            foreach name {rise_constraint fall_constraint} {
                if {![dict exists $timing tables $name values]} continue
                set value [lindex [dict get $timing tables $name values] 0]
                if {![llength $worst] || $value > [lindex $worst 0]} {
                    set worst [list $value $pin]
                }
            }
        }
    }
    return $worst
}

# the rising clock's arrival at the loads of its port, from its edge
proc port_load_arrival {clock side} {
    set edge [[sta::find_clock $clock] time rise]
    set port [sta::get_port_pin_error port $clock]
    set times {}
    set loads [$port connected_pin_iterator]
    while {[$loads has_next]} {
        set load [$loads next]
        if {$load eq $port} continue
        set paths [[lindex [$load vertices] 0] path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name] && $name eq $clock} {
                lappend times [expr {[$path arrival] - $edge}]
            }
        }
        $paths finish
    }
    $loads finish
    if {![llength $times]} {
        fail "no arrival of $clock at the loads of its port"
    }
    return [tcl::mathfunc::$side {*}$times]
}

proc block_clock_to_output {port side} {
    set edge [[sta::find_clock clk] time rise]
    set times {}
    foreach end [find_timing_paths -to [get_ports $port] -path_delay $side \
                     -group_path_count 1000 -endpoint_path_count 1000] {
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ } [[$end path] tag] -> clock] || $clock ne "clk"} continue
        if {[[[[$end path] start_path] pin] is_top_level_port]} continue
        lappend times [expr {[$end data_arrival_time] - $edge}]
    }
    if {![llength $times]} {
        fail "no path from a clk register to $port ($side)"
    }
    return [ps [expr {[tcl::mathfunc::$side {*}$times] - [port_load_arrival clk $side]}]]
}

# {value endpoint startpoint}
proc block_input_check {pattern side} {
    set ports [get_ports -quiet -filter "direction == input" $pattern]
    if {![llength $ports]} {
        fail "no input port matches $pattern"
    }
    set drive [port_load_arrival clk [expr {$side eq "max" ? "min" : "max"}]]
    set worst {}
    foreach end [find_timing_paths -from $ports -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
        if {![$end is_check] || [sta::get_name [$end target_clk]] ne "clk"} continue
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set clock [expr {[$end target_clk_delay] - $drive}]
        set value [expr {($side eq "max" ? $data - $clock : $clock - $data) + [$end margin]}]
        if {![llength $worst] || $value > [lindex $worst 0]} {
            set worst [list $value [get_full_name [$end pin]] [get_full_name [[[$end path] start_path] pin]]]
        }
    }
    if {![llength $worst]} {
        fail "no register check reached from $pattern ($side)"
    }
    return [lreplace $worst 0 0 [ps [lindex $worst 0]]]
}

# the views first, so that a view without a figure stops the script early;
# rows {figure {column value}}, notes {column text}
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set side [expr {$corner eq "slow" ? "max" : "min"}]
set rows {}
set notes {}
set views {}
foreach {label path} $::env(COMPARE_VIEWS) {
    set arcs [read_view $path]
    if {[view_clock_to_output $arcs res_tvalid 0.0 max] eq ""} {
        fail "$label view $path: no clk to res_tvalid arc with rise and fall tables"
    }
    foreach group {act wgt} {
        set worst [view_input_check $arcs "${group}_*" "${check}_rising"]
        if {![llength $worst]} {
            fail "$label view $path: no ${check}_rising arc on clk at ${group}_*"
        }
        dict set rows "${group}_* input $check" $label [lindex $worst 0]
        lappend notes $label "${group}_* $check at [lindex $worst 1]"
    }
    dict set views $label $arcs
}

# the block as sign-off times it
suppress_message STA 1212
foreach lib $::env(COMPARE_LIBS) {
    read_liberty $lib
}
read_db $::env(COMPARE_ODB)
read_spef $::env(COMPARE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
if {"[sta::unit_scale_abbreviation time][sta::unit_suffix time]" ne "ps"} {
    fail "the session's time unit is not ps, so the constraints' figures are misread"
}

# The constraints ask for arrivals, and the timer keeps each net's reduced
# model from then on, so the extraction is read again after the port loads.
read_spef $::env(COMPARE_SPEF)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

set load [expr {[sta::port_ext_pin_cap [get_ports res_tvalid] max] * 1e15}]
if {$load <= 0} {
    fail "the constraints put no load on res_tvalid"
}
dict for {label arcs} $views {
    foreach way {max min} {
        dict set rows "res_tvalid clock-to-output $way" $label [view_clock_to_output $arcs res_tvalid $load $way]
    }
}

foreach derating {derated underated} {
    if {$derating eq "underated"} {
        unset_timing_derate
    }
    set column "block $derating"
    foreach way {max min} {
        dict set rows "res_tvalid clock-to-output $way" $column [block_clock_to_output res_tvalid $way]
    }
    foreach group {act wgt} {
        set worst [block_input_check "${group}_*" $side]
        dict set rows "${group}_* input $check" $column [lindex $worst 0]
        lappend notes $column "${group}_* $check at [lindex $worst 1] from [lindex $worst 2]"
    }
    lappend notes $column [format "clk at its port's loads %.1f early, %.1f late" \
        [ps [port_load_arrival clk min]] [ps [port_load_arrival clk max]]]
}

set columns [concat [dict keys $views] {"block underated" "block derated"}]
puts [format "compare_views: corner %s, res_tvalid read at %.2f fF" $corner $load]
puts [format "%-34s%s" figure [join [lmap column $columns { format %17s $column }] ""]]
foreach figure [lsort [dict keys $rows]] {
    set values [dict get $rows $figure]
    puts [format "%-34s%s" $figure [join [lmap column $columns { format %17.1f [dict get $values $column] }] ""]]
}
foreach {column text} $notes {
    puts "compare_views: $column: $text"
}
puts "compare_views: done"
