# Scan flop locations and clock nets

read_db $::env(DATABASE)
set block [ord::get_db_block]

# List each flop of the chain order with its location and clock net
set input [open $::env(CHAINS)]
set output [open $::env(OUT) w]
gets $input header
while {[gets $input line] >= 0} {
    lassign [split $line " "] chain position name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "chain_order_dump: no instance $name"
    }
    lassign [$inst getLocation] x y
    set clock [[[$inst findITerm CLK] getNet] getName]
    puts $output "$chain $position $x $y $clock"
}
close $output
close $input
puts "chain_order_dump: wrote $::env(OUT)"
