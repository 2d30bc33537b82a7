#!/usr/bin/env bash
# Final layout with the cells of an ECO and the spare cells marked
#
#   scripts/picture_marked.sh FINAL.odb START.odb OUT.png [PART_LEF]
#
# Cells of FINAL.odb that START.odb lacks are the ECO's (fill and spares aside) and are drawn red; cells named
# spare_* are drawn blue. PART_LEF is the partition's abstract, for a top level.
set -eu
cd "$(dirname "$0")/.."

final=$(realpath "$1")
start=$(realpath "$2")
out=$(realpath -m "$3")
part_lef=${4:-}
work=${out%.png}_work
mkdir -p "$work"

# Cells of the start
cat >"$work/start.tcl" <<TCL
read_db $start
set channel [open $work/start.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    puts \$channel [\$inst getName]
}
close \$channel
TCL
openroad -exit -no_init "$work/start.tcl" >"$work/start.log" 2>&1

# DEF and marker boxes of the final layout
cat >"$work/final.tcl" <<TCL
read_db $final
set block [ord::get_db_block]
set start {}
set channel [open $work/start.txt]
foreach name [split [read \$channel] "\n"] {
    dict set start \$name 1
}
close \$channel
set units [\$block getDbUnitsPerMicron]
set channel [open $work/markers.txt w]
set counts {spare 0 new 0}
foreach inst [\$block getInsts] {
    set name [\$inst getName]
    if {[string match spare_* \$name]} {
        set kind spare
    } elseif {![dict exists \$start \$name] && ![string match FILLER* \$name]} {
        set kind new
    } else {
        continue
    }
    dict incr counts \$kind
    set box [\$inst getBBox]
    puts \$channel [format "%s %.3f %.3f %.3f %.3f" \$kind [expr {[\$box xMin] / double(\$units)}] \
        [expr {[\$box yMin] / double(\$units)}] [expr {[\$box xMax] / double(\$units)}] [expr {[\$box yMax] / double(\$units)}]]
}
close \$channel
puts "picture: [dict get \$counts new] new cells, [dict get \$counts spare] spare cells"
write_def $work/final.def
TCL
openroad -exit -no_init "$work/final.tcl" >"$work/final.log" 2>&1
grep "^picture:" "$work/final.log"

# Layout and markers
lef_dir=/opt/orfs/flow/platforms/asap7/lef
lefs=$lef_dir/asap7_tech_1x_201209.lef
for vt in L R SL; do
    lefs=$lefs,$lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
done
for macro in fakeram_256x128 fakeregfile_128x64 fakeram7_256x32; do
    lefs=$lefs,$lef_dir/$macro.lef
done
[ -n "$part_lef" ] && lefs=$lefs,$(realpath "$part_lef")
klayout -b -r scripts/picture_marked.py -rd def="$work/final.def" -rd lefs="$lefs" -rd markers="$work/markers.txt" \
    -rd out="$out" -rd width="${PICTURE_WIDTH:-1600}"
echo "picture: $out"
