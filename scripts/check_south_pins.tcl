# South pin order check

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
    puts "check_south_pins: FAIL: set DATABASE to an existing .odb"
    exit 1
}
set order_file [expr {[info exists ::env(SOUTH_PINS)] ? $::env(SOUTH_PINS) : "flow/south_pins.txt"}]
if {![file exists $order_file]} {
    puts "check_south_pins: FAIL: missing $order_file"
    exit 1
}

# Read the expected order
set expected {}
set handle [open $order_file]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend expected $line
    }
}
close $handle
puts "check_south_pins: $order_file lists [llength $expected] pins"

# Collect the pins that touch the south edge of the die
read_db $::env(DATABASE)
set block [ord::get_db_block]
set die_bottom [[$block getDieArea] yMin]
set found {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box yMin] == $die_bottom} {
                lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName]]
            }
        }
    }
}
set actual {}
foreach entry [lsort -integer -index 0 $found] {
    lappend actual [lindex $entry 1]
}
puts "check_south_pins: $::env(DATABASE) has [llength $actual] pins on the south edge"

# Compare bit for bit, west to east
set errors 0
set count [expr {max([llength $expected], [llength $actual])}]
for {set index 0} {$index < $count} {incr index} {
    set want [lindex $expected $index]
    set have [lindex $actual $index]
    if {$want ne $have} {
        if {$errors < 20} {
            puts "check_south_pins: position $index: expected '$want', found '$have'"
        }
        incr errors
    }
}
if {$errors} {
    puts "check_south_pins: FAIL: $errors positions differ"
    exit 1
}
puts "check_south_pins: PASS: [llength $actual] pins in order"
