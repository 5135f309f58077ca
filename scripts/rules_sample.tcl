# SAMPLE NETS
# Two parallel met2 wires and one met5 wire, 100 um each, are extracted
# with the kit's rules and with the release's, corner by corner. Totals are
# in pF, and the resistance row adds up every resistor of the three nets.
set kit $::env(PDK_ROOT)/sky130A
read_lef $kit/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_def [file dirname [info script]]/../tests/cases/rc_sample.def
set out_dir $::env(SAMPLE_OUT)
file mkdir $out_dir

proc net_caps {spef} {
    set channel [open $spef r]
    set text [read $channel]
    close $channel
    set names [dict create]
    foreach {line index name} [regexp -all -inline -line {^(\*\d+)\s+(\S+)$} $text] {
        dict set names $index $name
    }
    set caps [dict create]
    foreach {line index total} [regexp -all -inline -line {^\*D_NET\s+(\S+)\s+(\S+)} $text] {
        dict set caps [dict get $names $index] $total
    }
    set ohms 0.0
    foreach {line value} [regexp -all -inline -line {^\d+\s+\S+\s+\S+\s+(\S+)$} [regsub -all {\*CAP.*?\*RES} $text ""]] {
        set ohms [expr {$ohms + $value}]
    }
    dict set caps resistance $ohms
    return $caps
}

set failed 0
foreach rc {max nom min} {
    set spefs {}
    foreach {source rules} [list kit $kit/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre \
                                 release $::env(RELEASE_DIR)/rules.openrcx.sky130A.$rc.calibre] {
        extract_parasitics -ext_model_file $rules
        write_spef $out_dir/${source}_$rc.spef
        dict set spefs $source [net_caps $out_dir/${source}_$rc.spef]
    }
    foreach {net expected} {low_a 1.12 low_b 1.12 top 1.0 resistance 1.0} {
        set before [dict get $spefs kit $net]
        set after [dict get $spefs release $net]
        set ratio [expr {$after / $before}]
        set verdict [expr {abs($ratio - $expected) < 0.001 ? "ok" : "WRONG"}]
        if {$verdict ne "ok"} {
            incr failed
        }
        puts [format "rules_sample: %-4s %-10s kit %.6g  release %.6g  ratio %.4f  expected %.2f  %s" \
            $rc $net $before $after $ratio $expected $verdict]
    }
}
if {$failed} {
    error "rules_sample: $failed nets off their expected ratio"
}
puts "rules_sample: PASS"
