# Ordered pin rows along one edge

# The bits of each named port in ascending order, ports in the order given.
proc port_bits {names} {
    set block [ord::get_db_block]
    set bits {}
    foreach name $names {
        set found {}
        foreach bterm [$block getBTerms] {
            set port [$bterm getName]
            regsub {\[[0-9]+\]$} $port {} base
            if {$base eq $name} {
                lappend found $port
            }
        }
        if {![llength $found]} {
            error "no port $name"
        }
        lappend bits {*}[lsort -dictionary $found]
    }
    return $bits
}

# Spreads the pins evenly from x_low to x_high on the north or south edge, west
# to east, on M5 tracks.
proc place_pin_row {bits edge x_low x_high} {
    set die [[ord::get_db_block] getDieArea]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set y [expr {$edge eq "north" ? [$die yMax] / double($units) : [$die yMin] / double($units)}]
    set count [llength $bits]
    set step [expr {($x_high - $x_low) / $count}]
    if {$step < 0.096} {
        error "[llength $bits] pins do not fit between $x_low and $x_high"
    }
    set index 0
    foreach bit $bits {
        set x [expr {$x_low + ($index + 0.5) * $step}]
        set x [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
        place_pin -pin_name $bit -layer M5 -location [list $x $y] -pin_size {0.024 0.216} -force_to_die_boundary
        incr index
    }
}
