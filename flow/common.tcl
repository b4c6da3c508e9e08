# Autoharp-NAT platform views and corners

source flow/config.tcl

# Read Liberty for each corner
# The standard cells come first, so that the session keeps their ps and fF.
# The macro has a typical view only, which the constraints derate by 10%.
# OpenSTA warns that this library already exists when the second corner
# reads it, and both corners then use the one view.
define_corners {*}$corners
foreach corner $corners {
    foreach vt $vt_flavours {
        foreach template $liberty_templates {
            read_liberty -corner $corner [string map [list <vt> $vt <corner> $corner] $template]
        }
    }
    read_liberty -corner $corner $macro_lib
}

# Read the technology, cell and macro LEFs
# A stage that continues from a database reads it after this file, which
# replaces these views with the same ones stored in the database.
read_lef $tech_lef
foreach vt $vt_flavours {
    read_lef [string map [list <vt> $vt] $cell_lef_template]
}
read_lef $macro_lef

# Set parasitics and usable cells once the design is linked
# Call this after link_design or read_db, because OpenSTA refuses both
# settings before a link and read_db drops the layer values. M8 and M9 get
# the resistance of the extraction rules, since the platform leaves them at
# zero and the drop analysis stops on that.
proc apply_platform_settings {} {
    source $::platform_dir/setRC.tcl
    foreach {layer resistance} $::upper_layer_resistance {
        set_layer_rc -layer $layer -resistance $resistance
    }
    set_wire_rc -clock -layer $::clock_wire_layer
    set_dont_use $::pnr_dont_use
    unset_dont_use $::pnr_dont_use_exceptions
}

# Tighten the tracker loop for repair only
proc apply_loop_margin {} {
    set clock_pins {}
    foreach pattern $::loop_endpoint_patterns {
        set cells [get_cells -quiet $pattern]
        if {[llength $cells] == 0} {
            error "no tracker loop endpoint matches $pattern"
        }
        set clock_pins [concat $clock_pins [get_pins -of_objects $cells -filter "is_clock==1"]]
    }
    set_clock_uncertainty -setup $::loop_setup_uncertainty_ps $clock_pins
    puts "Loop margin: [llength $clock_pins] endpoints at $::loop_setup_uncertainty_ps ps setup uncertainty"
}

# Check that a buffer stands between every port and the logic
# Clock ports are left to the tree, and unread inputs have nothing to buffer.
proc check_port_buffers {} {
    set block [ord::get_db_block]
    set bare {}
    set buffered 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {$net == "NULL" || [$net getSigType] != "SIGNAL" || $name in {clk_core clk_fabric}} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] == 0} {
            continue
        }
        set good [expr {[llength $iterms] == 1}]
        foreach iterm $iterms {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set good 0
            }
        }
        if {$good} {
            incr buffered
        } else {
            lappend bare $name
        }
    }
    puts "Port buffers: $buffered ports buffered, [llength $bare] bare"
    if {[llength $bare] > 0} {
        utl::error FLW 60 "ports without a buffer: [join [lrange $bare 0 19] {, }]"
    }
}

# Derate the routing layers for global routing
# M2 and M3 carry the pin access and the short hops, so they are derated further, which
# spreads those nets before the detailed router meets them. The M2 rails already take a
# quarter of the M2 capacity that global routing counts (one track in five, and a rail
# between two tracks blocks both). r11, without them, left half of the M2 tracks to pin
# access, so M2 keeps that reserve: (1 - 0.65) x 0.75 leaves about a quarter of the
# tracks to global routes, where r11 gave it half.
proc apply_routing_adjustments {} {
    set_global_routing_layer_adjustment M2-M7 0.25
    set_global_routing_layer_adjustment M2 0.65
    set_global_routing_layer_adjustment M3 0.4
}
