source flow/settings/common.tcl
source flow/settings/views.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $final_dir/$top.def
set image [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : "$final_dir/layout.png"}]
# Supply straps and stacks hide the cells and signal wires, so they are left out. Cells are
# drawn only at a fine scale, so the picture is taken large and reduced afterwards.
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $image
