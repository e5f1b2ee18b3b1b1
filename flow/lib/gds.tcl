source flow/$::env(BLOCK)/setup.tcl

# The script is given every LEF by its full path, since a .lyt's own LEF paths count
# from the DEF's folder and a miss there only loses the vias with a warning.
set gds_files [concat $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    [lmap master $macro_masters { string cat $sram_dir/gds/$master.gds }]]
file mkdir $report_dir
exec $::env(PYTHON_EXE) flow/lib/gds.py --def $build_dir/6_final.def --top $design \
    --tech $platform_dir/sg13g2.lyt --map $platform_dir/sg13g2.map \
    --lef $tech_lef $cell_lef {*}$macro_lefs --gds {*}$gds_files \
    --report $report_dir/gds.txt --output $build_dir/6_final.gds >@ stdout 2>@ stderr
