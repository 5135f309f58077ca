read_db $::env(SUPPLY_DB)
set block [ord::get_db_block]
set faults {}

# SUPPLY PINS
# The grid check follows shapes only, so a cell whose supply pin is on no
# net, or on the wrong one, is found here.
set supply_net [dict create POWER VPWR GROUND VGND]
set pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {![dict exists $supply_net $type]} {
            continue
        }
        incr pins
        set net [$iterm getNet]
        set name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        if {$name ne [dict get $supply_net $type]} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on $name"
        }
    }
}
puts "supply: $pins supply pins of [llength [$block getInsts]] instances read"
if {$pins == 0} {
    lappend faults "no supply pin found"
}

# GRID
foreach net {VPWR VGND} {
    file delete $::env(SUPPLY_DIR)/$net.grid.rpt
    if {[catch {check_power_grid -net $net -error_file $::env(SUPPLY_DIR)/$net.grid.rpt} message]} {
        lappend faults "$net grid: $message"
    }
}

# RESULT
foreach fault [lrange $faults 0 19] {
    puts "MISS $fault"
}
if {[llength $faults] > 0} {
    puts "FAIL: supply connection, faults [llength $faults]"
    exit 1
}
puts "PASS: supply connection, VPWR and VGND"
