lassign $argv macro_dir out_dir
if {$out_dir eq ""} {
    puts stderr "usage: tclsh flow/views.tcl SRAM_MACRO_DIR OUTPUT_DIR"
    exit 2
}
set name sky130_sram_2kbyte_1rw1r_32x512_8
file mkdir $out_dir

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.new w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.new $path
}

# LIBERTY
# The 0.04 ns max_transition on addr0, addr1 and wmask0 is met by no cell
# and stops slew repair, so it is dropped. The SDC's 0.75 ns limit and the
# macro pin entries of the sign-off configuration then apply.
set lib_name ${name}_TT_1p8V_25C.lib
set removed 0
set kept {}
foreach line [split [read_text [file join $macro_dir lib $lib_name]] \n] {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;\s*$} $line]} {
        incr removed
        continue
    }
    lappend kept $line
}
if {$removed != 3} {
    puts stderr "views: expected 3 max_transition lines of 0.04 ns in $lib_name, found $removed"
    exit 1
}
write_text [file join $out_dir $lib_name] [join $kept \n]

# LEF
# The macro LEF has no antenna data, so the router can't see the gate
# behind each input. Every input pin gets 0.06 um2 of gate area.
set lef_name $name.lef
set added 0
set lines {}
foreach line [split [read_text [file join $macro_dir lef $lef_name]] \n] {
    lappend lines $line
    if {[regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
        lappend lines "${indent}ANTENNAGATEAREA 0.06 ;"
        incr added
    }
}
if {$added == 0 || [string match "*ANTENNAGATEAREA*" [read_text [file join $macro_dir lef $lef_name]]]} {
    puts stderr "views: $lef_name has no input pins or already has antenna data"
    exit 1
}
write_text [file join $out_dir $lef_name] [join $lines \n]

puts "views: $lib_name without $removed slew limits, $lef_name with gate area on $added inputs"
