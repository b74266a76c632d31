set views $::env(VIEWS_DIR)
set failures {}

foreach name {boundary_handler.lef boundary_handler_SS.lib boundary_handler_FF.lib
              boundary_handler.v boundary_handler.spef boundary_handler.sdc boundary_handler_shift.sdc} {
    if {![file exists $views/$name] || [file size $views/$name] == 0} {
        lappend failures "$name is missing or empty"
    }
}
if {[llength $failures]} { error "views: [join $failures {, }]" }

# pins and obstructions of the abstract
set channel [open $views/boundary_handler.lef]
set lines [split [read $channel] "\n"]
close $channel
set signal_pins {}
set supply_layers {}
set obstructions {}
set section ""
foreach line $lines {
    regexp {^\s+USE (\S+) ;} $line -> use
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
        set section pin
        set use SIGNAL
        set layers {}
    } elseif {[regexp {^  OBS} $line]} {
        set section obs
    } elseif {[regexp {^  END (\S+)} $line -> name] && $section eq "pin"} {
        if {$use in {POWER GROUND}} { dict lappend supply_layers $name {*}$layers } else { lappend signal_pins $name }
    } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        lappend layers $layer
    } elseif {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1] && $section eq "obs"} {
        dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
    }
}

if {![dict size $supply_layers]} { lappend failures "the abstract has no supply pins" }
dict for {name used} $supply_layers {
    if {[lsort -unique $used] ne "M9"} { lappend failures "supply pin $name is on [lsort -unique $used], not M9 alone" }
}

# layers blocked over the whole block
read_db $::env(BUILD_DIR)/final.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
foreach layer {M1 M2 M3 M4 M5 M6 M8} {
    set covered 0
    foreach rect [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= 0 && $y0 <= 0 && $x1 >= $width && $y1 >= $height} { set covered 1 }
    }
    if {!$covered} { lappend failures "$layer is not obstructed over the whole block" }
}

# M7 blocked outside the reserved bands
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
    lappend bands [list [expr {([$box xMin] - [$die xMin]) / $dbu}] [expr {([$box yMin] - [$die yMin]) / $dbu}] \
        [expr {([$box xMax] - [$die xMin]) / $dbu}] [expr {([$box yMax] - [$die yMin]) / $dbu}]]
}
if {![llength $bands]} { lappend failures "the database has no M7 bands" }
if {![dict exists $obstructions M7]} { lappend failures "M7 has no obstruction" }
set m7_rects [expr {[dict exists $obstructions M7] ? [dict get $obstructions M7] : {}}]
foreach rect $m7_rects {
    lassign $rect x0 y0 x1 y1
    foreach band $bands {
        lassign $band left bottom right top
        if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
            lappend failures "M7 obstruction $rect covers the reserved band $band"
        }
    }
}

# every signal pin of the abstract in each timing model, and no other
foreach corner {SS FF} {
    read_liberty $views/boundary_handler_$corner.lib
    set cell [get_lib_cells boundary_handler_$corner/boundary_handler]
    set ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} { lappend ports [get_name [$members next]] }
            $members finish
        } else {
            lappend ports [get_name $port]
        }
    }
    $iterator finish
    foreach pin $signal_pins {
        if {$pin ni $ports} { lappend failures "$corner model lacks pin $pin" }
    }
    foreach port $ports {
        if {$port ni $signal_pins} { lappend failures "$corner model has pin $port, which the abstract lacks" }
    }
    puts "views: $corner model has [llength $ports] pins"
}

puts "views: abstract has [llength $signal_pins] signal pins, [dict size $supply_layers] supply pins,\
    [llength $m7_rects] M7 obstructions and [llength $bands] free M7 bands"
if {[llength $failures]} {
    foreach failure $failures { puts "views: FAIL $failure" }
    error "views: [llength $failures] failures"
}
puts "views: pass"
