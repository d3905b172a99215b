# ============================================================================
# floorplan.tcl : outline, macros, pins, taps and scan flops
# ============================================================================

source [file dirname [info script]]/load.tcl

set block    [ord::get_db_block]
set database [ord::get_db]
set micron   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The flops are swapped ahead of sizing, so that the core holds their area.
source [file dirname [info script]]/scan.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set tap_master [$database findMaster $::tech(tap_cell)]
set site       [$tap_master getSite]
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]
set tap_area   [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $micron / $micron}]

# Width on the site and vertical track grids, height on the row and
# horizontal track grids, so that macros and rows share one origin.
set width_step  [expr {$site_width * 8}]
set height_step [expr {$row_height * 8}]

# Taps stand every two tap distances in a row, staggered from row to row,
# with about four endcaps a row where the macros cut it. The height is
# rounded first and the width then takes up the rest of the area.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
for {set round 0} {$round < 4} {incr round} {
    set height    [expr {sqrt($core_area / $core_aspect)}]
    set width     [expr {$height * $core_aspect}]
    set taps      [expr {$height / $row_height * ($width / (2 * $tap_distance) + 4)}]
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $core_utilization}]
}
set core_height [expr {round(sqrt($core_area / $core_aspect) / $height_step) * $height_step}]
set core_width  [expr {round($core_area / $core_height / $width_step) * $width_step}]
puts [format "floorplan: %.3f x %.3f um core at %.0f%% from this netlist" \
    $core_width $core_height [expr {100 * $core_utilization}]]

# A fixed outline overrides the sizing, so the die stays put as the
# netlist changes by a few cells.
if {[info exists core_size]} {
    lassign $core_size core_width core_height
}

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site [$site getName] \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::tech(platform_dir)/openRoad/make_tracks.tcl
set_layers

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height]

# ----------------------------------------------------------------------------
# Macros and pins
# ----------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/floorplan.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# The halo cuts the rows around each macro, which keeps cells out of it.
tapcell -distance $tap_distance \
    -tapcell_master $::tech(tap_cell) \
    -endcap_master  $::tech(tap_cell) \
    -halo_width_x   $macro_halo_x \
    -halo_width_y   $macro_halo_y

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# A block script may keep stretches of an edge free, as edge:low-high.
set exclusions {}
foreach stretch [expr {[info exists pin_exclusions] ? $pin_exclusions : {}}] {
    lappend exclusions -exclude $stretch
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$exclusions

# A block whose boundary is already in a chip keeps every pin exactly where
# its committed abstract has it, since the pin placer follows the netlist and
# moved whole lanes by a few tracks when the logic changed.
if {[info exists pin_boundary]} {
    set stream [open $pin_boundary]
    set pin ""
    set placed 0
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
            set pin ""
        } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set shape_layer $layer
        } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
            if {[$block findBTerm $pin] eq "NULL"} {
                error "floorplan: $pin_boundary has pin $pin, which is no port of $design"
            }
            place_pin -pin_name $pin -layer $shape_layer -location [list [expr {($x1 + $x2) / 2.0}] \
                [expr {($y1 + $y2) / 2.0}]] -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
            incr placed
            set pin ""
        }
    }
    close $stream
    set ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr ports
        }
    }
    if {$placed != $ports} {
        error "floorplan: $pin_boundary places $placed pins of $ports signal ports"
    }
    puts "floorplan: $placed pins placed as in $pin_boundary"
}

# A block script may give every pin's place itself, as name, layer, centre
# and size in microns.
if {[info exists pin_places]} {
    set ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr ports
        }
    }
    foreach place $pin_places {
        lassign $place pin shape_layer x y width height
        if {[$block findBTerm $pin] eq "NULL"} {
            error "floorplan: pin $pin is no port of $design"
        }
        place_pin -pin_name $pin -layer $shape_layer -location [list $x $y] -pin_size [list $width $height]
    }
    if {[llength $pin_places] != $ports} {
        error "floorplan: [llength $pin_places] pins placed of $ports signal ports"
    }
    puts "floorplan: [llength $pin_places] pins placed by the block's own rule"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
puts [format "floorplan: utilization %.2f%% (cells, taps and macros over the core)" \
    [expr {100.0 * $used / ($core_width * $core_height)}]]

save_stage
