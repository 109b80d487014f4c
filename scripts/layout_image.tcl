source [file join [file dirname [info script]] .. flow kit.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach name $sram_macros {
  read_lef $sram_dir/lef/$name.lef
}
read_def $::env(DEF)

if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
} else {
  set width 1600
}
save_image -width $width $::env(IMAGE)
