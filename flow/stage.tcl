# usage: tclsh flow/stage.tcl -name NAME -dir DIR -in FILES -out FILES [-env NAMES] -- COMMAND...

package require sha256

set options [dict create -env {}]
while {[llength $argv] > 0} {
    set argv [lassign $argv option]
    if {$option eq "--"} {
        break
    }
    set argv [lassign $argv value]
    dict set options $option $value
}
set command $argv
foreach option {-name -dir -in -out} {
    if {![dict exists $options $option]} {
        puts stderr "stage: $option is missing"
        exit 2
    }
}
if {[llength $command] == 0} {
    puts stderr "stage: no command after --"
    exit 2
}
set name [dict get $options -name]
set dir [dict get $options -dir]
file mkdir $dir/logs $dir/stamps
set log $dir/logs/$name.log
set stamp $dir/stamps/$name.sha256

# HASH
# tcllib's own sha256 code runs at some 0.4 MB/s without its C part, so
# larger files such as netlists and databases go to sha256sum.
proc file_hash {path} {
    if {[file size $path] < (1 << 20)} {
        return [sha2::sha256 -hex -filename $path]
    }
    return [lindex [exec sha256sum $path] 0]
}

set manifest [list "command: $command"]
foreach variable [dict get $options -env] {
    if {![info exists ::env($variable)]} {
        puts stderr "$name: environment variable $variable is not set"
        exit 1
    }
    lappend manifest "env $variable: $::env($variable)"
}
foreach path [dict get $options -in] {
    if {![file readable $path]} {
        puts stderr "$name: input $path is missing"
        exit 1
    }
    lappend manifest "[file_hash $path]  $path"
}
set digest [sha2::sha256 -hex [join $manifest \n]]

# SKIP
set current 1
foreach path [dict get $options -out] {
    if {![file exists $path]} {
        set current 0
    }
}
if {$current && [file exists $stamp]} {
    set channel [open $stamp]
    set old [string trim [read $channel]]
    close $channel
    if {$old eq $digest} {
        puts "$name: inputs unchanged, not run"
        exit 0
    }
}

# RUN
file delete -force $stamp
puts "$name: running, log in $log"
set start [clock milliseconds]
set status [catch {exec {*}$command >& $log} message]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
if {$status} {
    set channel [open $log]
    set lines [split [string trimright [read $channel]] \n]
    close $channel
    puts [join [lrange $lines end-30 end] \n]
    puts stderr [format "%s: failed after %.1f s" $name $seconds]
    exit 1
}
foreach path [dict get $options -out] {
    if {![file exists $path]} {
        puts stderr "$name: $path was not written"
        exit 1
    }
}
set channel [open $stamp w]
puts $channel $digest
close $channel
set channel [open $log a]
puts $channel [format "stage %s: %.1f s" $name $seconds]
close $channel
puts [format "%s: done in %.1f s" $name $seconds]
