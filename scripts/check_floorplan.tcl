# openroad -no_init -exit [-db DATABASE] scripts/check_floorplan.tcl

set failures 0

proc result {name value passed} {
    set verdict [expr {$passed ? "PASS" : "FAIL"}]
    puts [format "%-24s %-60s %s" $name $value $verdict]
    if {!$passed} {
        incr ::failures
    }
}

# A check that stops with an error fails.
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        result $name "not measured: $message" 0
    }
}

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

proc examples {names} {
    set shown [lrange $names 0 2]
    if {[llength $names] > 3} {
        lappend shown "..."
    }
    return [join $shown ", "]
}

# Share of the rectangle that the boxes ({x0 y0 x1 y1} each) cover, on a grid of their edges.
proc coverage {boxes x0 y0 x1 y1} {
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    set clipped {}
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set bx0 [expr {max($bx0, $x0)}]
        set by0 [expr {max($by0, $y0)}]
        set bx1 [expr {min($bx1, $x1)}]
        set by1 [expr {min($by1, $y1)}]
        if {$bx0 >= $bx1 || $by0 >= $by1} {
            continue
        }
        lappend clipped [list $bx0 $by0 $bx1 $by1]
        lappend xs $bx0 $bx1
        lappend ys $by0 $by1
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
            foreach box $clipped {
                lassign $box bx0 by0 bx1 by1
                if {$bx0 <= $left && $bx1 >= $right && $by0 <= $bottom && $by1 >= $top} {
                    set area [expr {$area + double($right - $left) * ($top - $bottom)}]
                    break
                }
            }
        }
    }
    return [expr {$area / (double($x1 - $x0) * ($y1 - $y0))}]
}

# the layers of a wire shape or special box, both ends of a via
proc shape_layers {shape} {
    if {![$shape isVia]} {
        return [list [[$shape getTechLayer] getName]]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL" && [string match *dbSBox* $shape]} {
        set via [$shape getBlockVia]
    } elseif {$via eq "NULL"} {
        set via [$shape getVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc below_m6 {shape} {
    foreach layer [shape_layers $shape] {
        if {$layer in $::low_layers} {
            return 1
        }
    }
    return 0
}

# signal pins of a master by direction, cached
proc signal_pins {master direction} {
    set key [list [$master getName] $direction]
    if {![info exists ::pins_of($key)]} {
        set ::pins_of($key) {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
                lappend ::pins_of($key) [$mterm getName]
            }
        }
    }
    return $::pins_of($key)
}

# the output pin or input port that drives a net
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    error "net [$net getName] has no driver"
}

# The port that clocks a register, back through buffers, inverters and clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    set visited {}
    while {![info exists ::clock_of([$net getName])]} {
        lappend visited [$net getName]
        set source [driver $net]
        if {[string match *dbBTerm* $source]} {
            set ::clock_of([$net getName]) [$source getName]
            break
        }
        set inst [$source getInst]
        set master [$inst getMaster]
        if {[$master findMTerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength [signal_pins $master INPUT]] == 1} {
            set net [[$inst findITerm [signal_pins $master INPUT]] getNet]
        } else {
            error "the clock of [[$iterm getInst] getName] passes through [$master getName]"
        }
        if {$net eq "NULL"} {
            error "the clock of [[$iterm getInst] getName] is not connected"
        }
    }
    set port $::clock_of([$net getName])
    foreach name $visited {
        set ::clock_of($name) $port
    }
    return $port
}

set project [file dirname [file dirname [file normalize [info script]]]]
set results [file join $project build teaberry results asap7 teaberry base]

# The database given with -db, else the build's global placement, legalized
# first, because global placement can leave a cell over the keep-out's
# placement blockage, which legalization moves out.
if {[ord::get_db_block] eq "NULL"} {
    set placed [file join $results 3_3_place_gp.odb]
    if {![file readable $placed]} {
        result database "no database (give openroad -db FILE)" 0
        exit 1
    }
    read_db $placed
    detailed_placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]

# process monitor keep-out: a quarter of the core width by a fifth of its height
set keepout_x0 [expr {[$core xMax] - $core_width / 4.0}]
set keepout_y0 [expr {[$core yMax] - $core_height / 5.0}]
set keepout_x1 [$core xMax]
set keepout_y1 [$core yMax]
set keepout [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

# outline
check utilization {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set percent [expr {100.0 * $area / (double($core_width) * $core_height)}]

    # The outline is sized from the placed cells, so the target holds before
    # the clock tree. Tree, hold and repair buffers add to it afterwards.
    set tree_buffers 0
    foreach inst [$block getInsts] {
        if {[string match clkbuf_* [$inst getName]]} {
            incr tree_buffers
        }
    }
    if {$tree_buffers > 0} {
        puts [format "%-24s %-60s %s" utilization \
            [format "%.2f%% of the core, not judged after the clock tree" $percent] -]
    } else {
        result utilization [format "%.2f%% of the core (53 +- 2)" $percent] [expr {abs($percent - 53.0) <= 2.0}]
    }
}

check die_aspect {
    set ratio [expr {double([$die dx]) / [$die dy]}]
    set text [format "%.4f (%s x %s um, 1.5 within 1%%)" $ratio [microns [$die dx]] [microns [$die dy]]]
    result die_aspect $text [expr {abs($ratio / 1.5 - 1.0) <= 0.01}]
}

# keep-out
check keepout_cells {
    set inside {}
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] {*}$keepout]} {
            lappend inside [$inst getName]
        }
    }
    set text [format "%d cells in %s %s to %s %s" [llength $inside] \
        [microns $keepout_x0] [microns $keepout_y0] [microns $keepout_x1] [microns $keepout_y1]]
    if {[llength $inside]} {
        append text " ([examples $inside])"
    }
    result keepout_cells $text [expr {[llength $inside] == 0}]
}

foreach layer_name {M1 M2 M3 M4 M5} {
    check keepout_blockage_$layer_name {
        set boxes {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq $layer_name} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set share [expr {100.0 * [coverage $boxes {*}$keepout]}]
        result keepout_blockage_$layer_name [format "%.1f%% covered" $share] [expr {$share >= 99.999}]
    }
}

set low_layers {M1 M2 M3 M4 M5}

# Before detailed routing no net has a wire, and only the special wires are measured.
check keepout_wires {
    set signal_shapes 0
    set special_shapes 0
    set wired 0
    set crossing {}
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        set found 0
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr wired

            # paths and vias
            set paths [odb::new_dbWirePathItr]
            $paths begin $wire
            while {[$paths getNextPath $path]} {
                while {[$paths getNextShape $path_shape]} {
                    set shape [$path_shape cget -shape]
                    if {[overlaps $shape {*}$keepout] && [below_m6 $shape]} {
                        incr found
                    }
                }
            }
            odb::delete_dbWirePathItr $paths

            # The path iterator skips the patches that detailed routing adds, so they are
            # read from the decoder, as offsets from the last point of their path.
            $decoder begin $wire
            while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {$opcode != $odb::dbWireDecoder_RECT || [[$decoder getLayer] getName] ni $low_layers} {
                    continue
                }
                set index [$decoder getJunctionId]
                lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx0 dy0 dx1 dy1
                lassign [$decoder getPoint] x y
                if {$x + min($dx0, $dx1) < $keepout_x1 && $x + max($dx0, $dx1) > $keepout_x0
                    && $y + min($dy0, $dy1) < $keepout_y1 && $y + max($dy0, $dy1) > $keepout_y0} {
                    incr found
                }
            }
        }
        incr signal_shapes $found

        # special wires
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[overlaps $box {*}$keepout] && [below_m6 $box]} {
                    incr special_shapes
                    incr found
                }
            }
        }
        if {$found} {
            lappend crossing [$net getName]
        }
    }
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
    odb::delete_dbWireDecoder $decoder

    if {$wired} {
        set text "$signal_shapes signal and $special_shapes special wire shapes below M6, $wired [expr {$wired == 1 ? "net" : "nets"}] wired"
    } else {
        set text "signal wires not measured (none yet), $special_shapes special wire shapes below M6"
    }
    if {[llength $crossing]} {
        append text " ([examples $crossing])"
    }
    result keepout_wires $text [expr {$signal_shapes == 0 && $special_shapes == 0}]
}

# pins
check pin_sides {
    set edges {
        west  {act_* wgt_* clk rst_n scan_en scan_in*}
        east  {res_* scan_out*}
        north {fault_* safety_clk safety_rst_n}
    }
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr count
        set name [$bterm getName]
        set wanted ""
        dict for {edge patterns} $edges {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set wanted $edge
                }
            }
        }
        set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
        if {$wanted eq "" || ![llength $boxes]} {
            lappend wrong $name
            continue
        }
        foreach box $boxes {
            switch $wanted {
                west {
                    set on_edge [expr {[$box xMin] == [$die xMin]}]
                }
                east {
                    set on_edge [expr {[$box xMax] == [$die xMax] && [$box yMax] <= $keepout_y0}]
                }
                north {
                    set on_edge [expr {[$box yMax] == [$die yMax] && [$box xMax] <= $keepout_x0}]
                }
            }
            if {!$on_edge} {
                lappend wrong $name
                break
            }
        }
    }
    set text "[expr {$count - [llength $wrong]}] of $count ports on their edges"
    if {[llength $wrong]} {
        append text " (not: [examples $wrong])"
    }
    result pin_sides $text [expr {$count > 0 && [llength $wrong] == 0}]
}

# macros
check macro_orientation {
    set accumulators {}
    set weights {}
    set wrong {}
    set count 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        set orientation [$inst getOrient]
        switch $master_name {
            fakeregfile_128x64 {
                lappend accumulators $inst
                set bank [lindex [regexp -all -inline {\[(\d+)\]} [string map {\\ {}} [$inst getName]]] end]
                set wanted [expr {$bank == 0 ? "MY" : "R0"}]
            }
            fakeram_256x64 - fakeregfile_64x64 {
                set wanted MY
            }
            fakeram7_64x256 {
                lappend weights [list [[$inst getBBox] xMin] $inst]
                continue
            }
            default {
                continue
            }
        }
        incr count
        if {$orientation ne $wanted} {
            lappend wrong "[$inst getName] $orientation"
        }
    }

    # weight banks: MY to the west, R0 to the east
    foreach item [lsort -integer -index 0 $weights] wanted {MY R0} {
        set inst [lindex $item 1]
        incr count
        if {$inst eq "" || [$inst getOrient] ne $wanted} {
            lappend wrong "weight bank [expr {$inst eq "" ? "missing" : [$inst getName]}]"
        }
    }
    if {[llength $accumulators] != 10 || [llength $weights] != 2} {
        lappend wrong "[llength $accumulators] accumulator and [llength $weights] weight macros"
    }
    set text "[expr {$count - [llength $wrong]}] of $count macros as planned"
    if {[llength $wrong]} {
        append text " (not: [examples $wrong])"
    }
    result macro_orientation $text [expr {[llength $wrong] == 0}]
}

# macro legality: placed and fixed, inside the core, clear of each other and of the keep-out
check macro_legal {
    set macros {}
    set wrong {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend wrong "[$inst getName] [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend wrong "[$inst getName] outside the core"
        }
        if {[overlaps $box {*}$keepout]} {
            lappend wrong "[$inst getName] in the keep-out"
        }
        foreach other $macros {
            if {[overlaps $box [[$other getBBox] xMin] [[$other getBBox] yMin] [[$other getBBox] xMax] [[$other getBBox] yMax]]} {
                lappend wrong "[$inst getName] on [$other getName]"
            }
        }
        lappend macros $inst
    }
    set text "[llength $macros] macros, [llength $wrong] faults"
    if {[llength $wrong] > 0} {
        append text ": [examples $wrong]"
    }
    result macro_legal $text [expr {[llength $macros] == 15 && [llength $wrong] == 0}]
}

# supplies: every power and ground pin of every instance on its net
check supply_connected {
    set open {}
    set pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            incr pins
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    set text "[expr {$pins - [llength $open]}] of $pins supply pins on their nets"
    if {[llength $open] > 0} {
        append text ": [examples $open]"
    }
    result supply_connected $text [expr {$pins > 0 && [llength $open] == 0}]
}

# flow settings
check max_routing_layer {
    set config [file join $project flow config.mk]
    if {[info exists ::env(TEABERRY_CONFIG)]} {
        set config $::env(TEABERRY_CONFIG)
    }
    set stream [open $config]
    set layer ""
    foreach line [split [read $stream] \n] {
        regexp {^\s*(?:override\s+)?(?:export\s+)?MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)} $line -> layer
    }
    close $stream
    result max_routing_layer "[expr {$layer eq "" ? "not set" : $layer}] in [file tail $config]" [expr {$layer eq "M7"}]
}

# the input port behind a net, back through buffers and inverters, or ""
proc source_port {net} {
    while 1 {
        set source [driver $net]
        if {[string match *dbBTerm* $source]} {
            return [$source getName]
        }
        set master [[$source getInst] getMaster]
        if {[llength [signal_pins $master INPUT]] != 1} {
            return ""
        }
        set net [[[$source getInst] findITerm [signal_pins $master INPUT]] getNet]
    }
}

# Scan chains are traced back from each scan output to its scan input, through buffers, inverters and the
# AND2 that gates the scan output with scan_en.
set chain_of [dict create]
set traced [dict create]
set chains_traced 0
check scan_chains {
    set lengths {}
    set wrong {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set port [$block findBTerm "scan_out\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "scan_out\[$chain\] is not connected"
        }
        set net [$port getNet]
        set wanted [expr {$chain == 15 ? "safety_clk" : "clk"}]
        set length 0
        while 1 {
            set source [driver $net]
            if {[string match *dbBTerm* $source]} {
                if {[$source getName] ne "scan_in\[$chain\]"} {
                    lappend wrong "chain $chain starts at [$source getName]"
                }
                break
            }
            set inst [$source getInst]
            set master [$inst getMaster]
            if {[$master findMTerm SI] ne "NULL"} {
                if {[dict exists $chain_of [$inst getName]]} {
                    error "[$inst getName] is on chain $chain and chain [dict get $chain_of [$inst getName]]"
                }
                dict set chain_of [$inst getName] $chain
                dict lappend traced $chain [$inst getName]
                incr length
                set domain [clock_port [$inst findITerm CLK]]
                if {$domain ne $wanted} {
                    lappend wrong "[$inst getName] ($domain) on chain $chain"
                }
                set net [[$inst findITerm SI] getNet]
            } elseif {[llength [signal_pins $master INPUT]] == 1} {
                set net [[$inst findITerm [signal_pins $master INPUT]] getNet]
            } elseif {[string match AND2* [$master getName]] && [source_port [[$inst findITerm B] getNet]] eq "scan_en"} {
                set net [[$inst findITerm A] getNet]
            } else {
                error "chain $chain passes through [$master getName] [$inst getName]"
            }
            if {$net eq "NULL"} {
                error "chain $chain is open at [$inst getName]"
            }
        }
        lappend lengths $length
    }
    set chains_traced 1
    set text "[dict size $chain_of] flops, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
    if {[llength $wrong]} {
        append text " (not: [examples $wrong])"
    }
    result scan_chains $text [expr {[dict size $chain_of] > 0 && [llength $wrong] == 0}]
}

# The flow's chain list gives each chain from its scan input.
check scan_chain_list {
    if {!$chains_traced} {
        error "the chains could not be traced"
    }
    set listing [file join $results scan_chains.txt]
    if {[info exists ::env(TEABERRY_CHAINS)]} {
        set listing $::env(TEABERRY_CHAINS)
    }
    set stream [open $listing]
    set listed [dict create]
    foreach line [split [read $stream] \n] {
        if {[regexp {^chain (\d+) } $line -> chain]} {
            dict set listed $chain {}
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            dict lappend listed $chain $name
        }
    }
    close $stream
    set differ {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set flops [expr {[dict exists $traced $chain] ? [lreverse [dict get $traced $chain]] : {}}]
        if {![dict exists $listed $chain] || [dict get $listed $chain] ne $flops} {
            lappend differ $chain
        }
    }
    set text "[expr {16 - [llength $differ]}] of 16 chains as listed in [file tail $listing]"
    if {[llength $differ]} {
        append text " (not: chains [examples $differ])"
    }
    result scan_chain_list $text [expr {[llength $differ] == 0}]
}

# Only synchronizer stages stay off the chains: a register named meta, and
# the register that it feeds through logic alone.
check scan_coverage {
    if {!$chains_traced} {
        error "the chains could not be traced"
    }
    set second_stages {}
    foreach inst [$block getInsts] {
        if {![string match *.meta* [$inst getName]]} {
            continue
        }
        set waiting [lmap iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
            $iterm getNet
        }]
        set seen {}
        while {[llength $waiting]} {
            set waiting [lassign $waiting net]
            if {[$net getName] in $seen} {
                continue
            }
            lappend seen [$net getName]
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[$iterm getIoType] ne "INPUT" || $load eq $inst} {
                    continue
                }
                if {[regexp {^(DFF|SDF|ASYNC_DFF)} [[$load getMaster] getName]]} {
                    lappend second_stages [$load getName]
                } elseif {[[$load getMaster] getType] ne "BLOCK"} {
                    foreach output [$load getITerms] {
                        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                            lappend waiting [$output getNet]
                        }
                    }
                }
            }
        }
    }
    set left_out {}
    set synchronizers 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]] || [dict exists $chain_of $name]} {
            continue
        }
        if {[string match *.meta* $name] || $name in $second_stages} {
            incr synchronizers
        } else {
            lappend left_out $name
        }
    }
    set text "[llength $left_out] flops off the chains, $synchronizers synchronizer stages aside"
    if {[llength $left_out]} {
        append text " ([examples $left_out])"
    }
    result scan_coverage $text [expr {[llength $left_out] == 0}]
}

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
