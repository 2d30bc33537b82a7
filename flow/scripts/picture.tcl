# Layout picture of a stage (FLOW_PICTURE_STAGE, else the placed one), drawn by klayout from its DEF

source [file join [file dirname [info script]] load.tcl]
set stage 3_2_detail_place
if {[info exists ::env(FLOW_PICTURE_STAGE)]} {
    set stage $::env(FLOW_PICTURE_STAGE)
}
read_db [stage_file $stage.odb]
set def [stage_file reports/$stage.def]
write_def $def

set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
    lappend lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    if {[file exists $lef_dir/$macro.lef]} {
        lappend lefs $lef_dir/$macro.lef
    } else {
        lappend lefs [file join $part_build $macro.lef]
    }
}
set width 1600
if {[info exists ::env(FLOW_PICTURE_WIDTH)]} {
    set width $::env(FLOW_PICTURE_WIDTH)
}
exec klayout -b -r [file join $flow_root scripts picture.py] -rd def=$def -rd lefs=[join $lefs ,] \
    -rd out=[stage_file reports/${design}_$stage.png] -rd width=$width
puts "picture: [stage_file reports/${design}_$stage.png]"
