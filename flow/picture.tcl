# ==============================================================================
# picture.tcl  Placed and routed layout pictures
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}

set picture_dir $out_dir/pictures
file mkdir $picture_dir
set kind [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "layout"}]

# Supply nets and the upper layers hide the cells, so both are left out
set options {}
foreach control {Nets/Power Nets/Ground Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9} {
    lappend options -display_option [list $control false]
}

switch $kind {
    placement {
        read_def $out_dir/3_place.def
        save_image -width 1400 {*}$options $picture_dir/placement.png
    }
    layout {
        read_def $out_dir/6_final.def
        save_image -width 1600 {*}$options $picture_dir/layout.png
    }
    default {
        error "picture: no picture of kind $kind"
    }
}
