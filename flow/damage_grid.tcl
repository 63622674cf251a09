source flow/settings.tcl
source flow/common.tcl

set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "final"}]
set ir_dir [expr {[info exists ::env(IR_DIR)] ? $::env(IR_DIR) : "build/ir"}]
set damaged_macro [dict get $macro_paths P1L].u_macro

set database $layout_dir/$stage.odb
if {![file exists $database]} {
    fail "$database is missing"
}
read_db $database
set block [ord::get_db_block]

# CUT
# Every via of VDD and VSS over one SRAM goes, which leaves the supply pins
# of that SRAM without a path to the met5 straps.
set inst [$block findInst $damaged_macro]
if {$inst eq "NULL"} {
    fail "$damaged_macro is not in the design"
}
set box [$inst getBBox]
set removed 0
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia] && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
                    [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                odb::dbSBox_destroy $shape
                incr removed
            }
        }
    }
}
if {$removed == 0} {
    fail "no supply vias over $damaged_macro"
}
puts "removed $removed supply vias over $damaged_macro"

file mkdir $ir_dir
write_db $ir_dir/damaged.odb
puts "wrote $ir_dir/damaged.odb"
