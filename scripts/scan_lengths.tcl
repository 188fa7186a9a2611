# Chain lengths from the stitching reports, as plusargs of the scan shift benches

lassign $argv chains report partition_report instances

proc read_report {path} {
    set lengths {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {![string match "scan:*" $line]} continue
        if {![regexp {^scan: chain (\d+) \((\S+)\) has (\d+) flops, from \S+ to \S+$} $line -> chain clock flops]} {
            error "$path: unparsed line: $line"
        }
        if {[dict exists $lengths $chain]} { error "$path: chain $chain reported twice" }
        dict set lengths $chain $flops
    }
    close $file
    if {![dict size $lengths]} { error "$path: no chain reported" }
    return $lengths
}

set lengths {}
# Chain q of partition p is chain p * 4 + q of the top, with four chains a partition
if {$partition_report ne ""} {
    set partition [read_report $partition_report]
    set per_instance [dict size $partition]
    for {set instance 0} {$instance < $instances} {incr instance} {
        dict for {chain flops} $partition {
            dict set lengths [expr {$instance * $per_instance + $chain}] $flops
        }
    }
}
dict for {chain flops} [read_report $report] {
    if {[dict exists $lengths $chain]} { error "$report: chain $chain is also a partition's" }
    dict set lengths $chain $flops
}

for {set chain 0} {$chain < $chains} {incr chain} {
    if {![dict exists $lengths $chain]} { error "no length for chain $chain" }
    if {[dict get $lengths $chain] < 1} { error "chain $chain is empty" }
    puts "+length$chain=[dict get $lengths $chain]"
}
if {[dict size $lengths] != $chains} { error "[dict size $lengths] chains reported, $chains expected" }
