# Picture of the layout

source [file join [file dirname [info script]] settings.tcl]

# Read the views and the placed design
read_lef $tech_lef
read_lef $cell_lef
foreach memory $memories {
    read_lef $macro_view_dir/$memory.lef
}
read_def $::env(PICTURE_DEF)

# Draw the memories, the notch, the met5 grid and the cell density, without the lower layers
set resolution 3
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution \
    -display_option {Layers/li1 false} \
    -display_option {Layers/met1 false} \
    -display_option {Layers/met2 false} \
    -display_option {Layers/met3 false} \
    -display_option {Layers/met4 false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(PICTURE)
